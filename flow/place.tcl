source flow/settings.tcl
source flow/libraries.tcl
read_db $::env(RESULTS)/power_grid.odb
source flow/constraints.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

source flow/scan_swap.tcl
global_connect

# GLOBAL PLACEMENT
# The channel blockages hold only for global placement. The legalizer would take them as hard
# and empty the channels of the address drivers that belong there.
global_placement -timing_driven -density 0.65
foreach channel [[ord::get_db_block] getBlockages] {
    odb::dbBlockage_destroy $channel
}

source flow/scan_stitch.tcl
global_connect
source flow/spares.tcl

# REPAIR AND LEGALIZATION
# Setup is repaired here on ideal clocks, without pin swaps, so that the placed netlist keeps the
# logic of synthesis.
estimate_parasitics -placement
repair_design
detailed_placement
fix_spares
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -digits 1 > $::env(RESULTS)/place_paths.rpt
report_design_area

set cells 0
set fast 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match *_ASAP7_75t_* $master] && ![string match TAPCELL* $master]} {
        incr cells
        if {[string match *_SL $master]} {
            incr fast
        }
    }
}
puts [format "threshold share: %d of %d cells SLVT (%.1f%%)" $fast $cells [expr {100.0 * $fast / $cells}]]

source flow/checks.tcl

write_db $::env(RESULTS)/place.odb
write_def $::env(RESULTS)/place.def
write_verilog $::env(RESULTS)/place.v
