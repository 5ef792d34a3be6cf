set corners {slow typical fast}
source flow/corners.tcl
set views $::env(HANDOFF)

# PARTITION NETLIST AND PARASITICS
read_verilog $views/efa_part.v
link_design efa_part
set nets [llength [get_nets -hierarchical *]]
set cells [llength [get_cells -hierarchical *]]
puts "netlist efa_part: $cells cells, $nets nets"

# Every corner's file is read at its own corner. Extraction leaves out a net that drives nothing,
# so a few drivers stay without parasitics; a file that misses most of them fails.
set faults {}
foreach corner $corners {
    read_spef -corner $corner $views/efa_part_$corner.spef
}
with_output_to_variable annotation { report_parasitic_annotation }
puts $annotation
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "handoff netlist: cannot read the annotation report"
}
if {$unannotated > 0.01 * $nets} {
    error "handoff netlist: $unannotated of $nets nets without parasitics"
}
