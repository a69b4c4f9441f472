# Cell mirroring
# The mirroring step breaks ties by the order of objects in memory, which
# follows the threads of the steps before it. In a session that only reads the
# database it gives the same result in every run.

source [file join [file dirname [info script]] common.tcl]
load_libraries
read_db $::env(MIRROR_INPUT)

# Mirror and check
optimize_mirroring
check_placement -verbose
connect_supplies
write_db $::env(MIRROR_OUTPUT)
