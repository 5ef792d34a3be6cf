source flow/settings.tcl
set corner $::env(CORNER)
set corners [list $corner]
source flow/corners.tcl
if {[info exists ::env(PARTITION_VIEWS)]} {
    read_liberty -corner $corner $::env(PARTITION_VIEWS)/efa_part_$corner.lib
}
read_db $::env(RESULTS)/final.odb
set ::clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]
set views $::env(RESULTS)/abstract

# TIMING VIEW OF ONE MODE
# A test or functional mode's view holds that mode's case analysis, so that the scan and test
# inputs carry the checks that the layout mode's view leaves out. It reads the parasitics that
# the layout mode's session of the same corner wrote.
if {$::env(EFA_MODE) ne "flow"} {
    read_spef $views/$::env(TOP)_$corner.spef
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    write_timing_model -library_name $::env(TOP)_$::env(EFA_MODE)_$corner -cell_name $::env(TOP) \
        $views/$::env(TOP)_$::env(EFA_MODE)_$corner.lib
    exit
}

# PARASITICS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/$::env(TOP)_$corner.spef
read_spef $views/$::env(TOP)_$corner.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REGISTER CLOCK ARRIVAL
# The view's clock tree path arcs carry no derate, and the top aims its own registers at the
# partition's registers with its derates on. The mean late and early arrival at the partition's
# registers, derated and extracted, from an ideal edge at the clock pin, goes beside the view.
set late 0.0
set early 0.0
set registers 0
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
        continue
    }
    set late [expr {$late + [get_property $pin arrival_max_rise]}]
    set early [expr {$early + [get_property $pin arrival_min_rise]}]
    incr registers
}
if {!$registers} {
    error "abstracts: no register on the clock"
}
set arrival [open $views/$::env(TOP)_$corner.clock w]
puts $arrival [format "registers %d\nlate_mean %.2f\nearly_mean %.2f" $registers [expr {$late / $registers}] [expr {$early / $registers}]]
close $arrival

# HAND-OFF CONSTRAINTS
# The port delays count from the mean clock arrival at this corner's registers; written out, they
# carry that latency as numbers for the integration's own timing.
write_sdc $views/$::env(TOP)_$corner.sdc

# TIMING VIEW
# One corner in this session, so that the view has its own corner's clock-to-output.
write_timing_model -library_name $::env(TOP)_$corner -cell_name $::env(TOP) $views/$::env(TOP)_$corner.lib

# LEF AND NETLIST
# The partition's signal pins lie on M5 along the north edge and its supply pins are the M6
# straps; the top's pins lie on M6 and M7 and its supply on M9. Each layer is closed over the
# die but for its real shapes within 1 um of the edge: closed up to the edge, M6 left the top's
# vias onto the pins no landing, and 237 of them shorted to the partition's outline.
set abstract_edge_detail 1.0
if {$corner eq "slow"} {
    write_abstract_lef -edge_detail $abstract_edge_detail $views/$::env(TOP).lef
    write_verilog -remove_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL TAPCELL_ASAP7_75t_R} $views/$::env(TOP).v
}
