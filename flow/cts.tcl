source flow/settings.tcl
set corners {slow fast}
source flow/corners.tcl
read_db $::env(RESULTS)/place.odb
source flow/constraints.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# CLOCK WIRES
# The tree is estimated on M5, where its long wires run, and not at the platform's average for
# clock wires, which is more than twice as resistive.
set clock_estimate_layer M5
set_wire_rc -clock -layer $clock_estimate_layer

# CLOCK TREE
# One tree from the clock pin feeds the free registers and the clock gate, and continues behind
# the gate to the pipeline registers and the SRAMs, balanced against the free branch. Buffers and
# the gate stay RVT. The skew bound is half the specification's 80 ps, the rest is left to
# routing and repair.
set clock_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_max_skew 40
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew
report_clock_latency -digits 1
report_clock_skew -digits 1

# TIMING REPAIR
# With the tree built, the constraints are read again, so that the port delays count from the
# registers' mean clock arrival as at sign-off. Setup is repaired at SS, hold at SS and FF.
set ::clock_tree_built 1
source flow/constraints.tcl
set_wire_rc -clock -layer $clock_estimate_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set hold_margin 10
repair_timing -setup -skip_pin_swap
repair_timing -hold -skip_pin_swap -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_clock_latency -digits 1
report_clock_skew -digits 1
foreach corner $corners {
    puts "corner $corner"
    report_checks -path_delay max -corner $corner -digits 1 -format end -group_path_count 5
    report_checks -path_delay min -corner $corner -digits 1 -format end -group_path_count 5
}
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -digits 1 > $::env(RESULTS)/cts_paths.rpt
report_checks -path_delay min -digits 1 >> $::env(RESULTS)/cts_paths.rpt
report_design_area

write_db $::env(RESULTS)/cts.odb
write_def $::env(RESULTS)/cts.def
