# Spare cells of the 1.1 GHz levels: the files of their layout step (make include)

SPARE_FILES := flow/spares/insert.tcl flow/spares/group.txt
