source flow/settings.tcl
set corners {slow fast}
source flow/corners.tcl
read_db $::env(RESULTS)/cts.odb
set ::clock_tree_built 1
source flow/constraints.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# PIN ACCESS STRIP
# The top reaches the M5 pins on the north edge with vias up to M6. A strip along that edge is
# kept free of the partition's own M6 wires, so that those vias land clear of the partition.
set block [ord::get_db_block]
set die [$block getDieArea]
set strip [expr {round($pin_access_depth * [$block getDbUnitsPerMicron])}]
odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M6] \
    [$die xMin] [expr {[$die yMax] - $strip}] [$die xMax] [$die yMax]

# The LEF gives the top every shape within 1 um of this edge as an obstruction, a pin's own wire
# too. A pin whose wire ran 2.2 um down its M5 track left the top's router a spacing violation
# beside it in every placement, so M5 is closed in that band below the strip, and each pin
# leaves on M4 within it.
set edge_detail [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M5] \
    [$die xMin] [expr {[$die yMax] - $edge_detail}] [$die xMax] [expr {[$die yMax] - $strip}]

# GLOBAL ROUTE
# The stage stops here on any overflow, before the detailed route is paid for.
global_route -congestion_report_file $::env(RESULTS)/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR ON GLOBAL ROUTES
# Wires now have their layers and lengths; the cells that repair adds are routed incrementally.
set hold_margin 10
global_route -start_incremental
repair_timing -setup -skip_pin_swap
repair_timing -hold -skip_pin_swap -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $::env(RESULTS)/route_congestion.rpt
check_placement -verbose
estimate_parasitics -global_routing
foreach corner $corners {
    puts "corner $corner"
    report_checks -path_delay max -corner $corner -digits 1 -format end -group_path_count 5
    report_checks -path_delay min -corner $corner -digits 1 -format end -group_path_count 5
}
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# ANTENNAS
# The kit's technology LEF gives no antenna rules and the library has no diode, so the check
# finds nothing; metal bridges would mend what a changed LEF showed.
set antenna_violations [check_antennas -report_file $::env(RESULTS)/route_antennas.rpt]
if {$antenna_violations > 0} {
    repair_antennas -jumper_only
}

# DETAILED ROUTE
detailed_route -output_drc $::env(RESULTS)/route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $::env(RESULTS)/route_antennas.rpt

write_db $::env(RESULTS)/route.odb
write_def $::env(RESULTS)/route.def
