# Extracted parasitics of the routed top at one corner

# The kit has one set of extraction rules, so every corner's file holds the
# same resistance and capacitance. Each is still written in a session of its
# own, as the lane's are.
read_db $::env(HANDOFF_ODB)
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(HANDOFF_SPEF)
