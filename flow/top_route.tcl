source flow/top_settings.tcl
set corners {slow fast}
source flow/corners.tcl
foreach corner $corners {
    read_liberty -corner $corner $::env(PARTITION_VIEWS)/efa_part_$corner.lib
}
read_db $::env(RESULTS)/cts.odb
set ::clock_tree_built 1
source flow/constraints.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
set_wire_rc -clock -layer $clock_estimate_layer
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers

source flow/top_join_regions.tcl
source flow/top_port_hold.tcl

# GLOBAL ROUTE
global_route -congestion_report_file $::env(RESULTS)/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR ON GLOBAL ROUTES
# Slew and load with the test inputs free, setup in the functional mode, then hold with the
# test inputs free, as after the clock tree.
set hold_margin 5
global_route -start_incremental
set ::env(EFA_MODE) flow
source flow/constraints.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
# The routed wires of the long repair-buffered nets are longer than placement guessed, and 12
# of them broke the 320 ps slew limit at SS; repair keeps a fifth in hand on the routes. With
# the test inputs held by case analysis, the timer gives their nets no slew, and partition 4's
# test_mode net came out of this step behind a BUFx2 at commit 2326bf0 plus these changes, at
# 290 ps at SS in sign-off against the pin's 257 ps limit.
repair_design -slew_margin 20 -cap_margin 20
set ::env(EFA_MODE) func
source flow/constraints.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_timing -setup -skip_pin_swap
set ::env(EFA_MODE) flow
source flow/constraints.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
leave_port_hold
repair_timing -hold -skip_pin_swap -hold_margin $hold_margin -max_buffer_percent 40
join_regions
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
set antenna_violations [check_antennas -report_file $::env(RESULTS)/route_antennas.rpt]
if {$antenna_violations > 0} {
    repair_antennas -jumper_only
}

# DETAILED ROUTE
# A call stops after a few rounds without progress; at the top further calls went on to fewer
# violations (833 to 356), so up to two more are made while any remain.
proc route_violations {} {
    set report [open $::env(RESULTS)/route_drc.rpt]
    set count [regexp -all {violation type:} [read $report]]
    close $report
    return $count
}
detailed_route -output_drc $::env(RESULTS)/route_drc.rpt -droute_end_iter 64 -verbose 1
for {set call 1} {$call <= 2 && [route_violations] > 0} {incr call} {
    puts "detailed route: [route_violations] violations, call [expr {$call + 1}]"
    detailed_route -output_drc $::env(RESULTS)/route_drc.rpt -droute_end_iter 64 -verbose 1
}
puts "detailed route: [route_violations] violations left"
check_antennas -report_file $::env(RESULTS)/route_antennas.rpt

write_db $::env(RESULTS)/route.odb
write_def $::env(RESULTS)/route.def
