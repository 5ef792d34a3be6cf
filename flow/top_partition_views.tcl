# PLACEHOLDER VIEWS OF THE PARTITION
# Until the routed partition writes its own abstract and timing views, the top is laid out
# against views of the placed partition: its outline, pins and obstructions as placed, and its
# port timing with ideal clocks, one corner to a session. The Makefile's PARTITION_LEF and
# PARTITION_LIB switch to the real views.
set corner $::env(CORNER)
set corners [list $corner]
source flow/corners.tcl
read_db $::env(PARTITION_DB)
source flow/constraints.tcl
estimate_parasitics -placement

set views $::env(RESULTS)/placeholder
write_timing_model -library_name efa_part_placeholder_$corner -cell_name efa_part $views/efa_part_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef $views/efa_part.lef
}
