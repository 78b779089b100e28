# Layout tool settings of the top, kept in its database from the floorplan on

# The repair also buffers nets over the hardened lanes against noise from
# their neighbours, which no limit of the design asks for: at the first global
# route it put 10,829 buffers on the buses over the lanes.
set_signoff_parts -noise_cures 0
