set corner $::env(CORNER)
set mode $::env(MODE)
set corners [list $corner]
source flow/corners.tcl
read_liberty -corner $corner $::env(PARTITION_LIB)
read_verilog $::env(NETLIST)
link_design efa_top

# CONSTRAINTS
# The hand-off constraints are read alone, as an integrator would, with no flow script around
# them. The project's own constraints, read for reference in the same way as the flow reads
# them, count port budgets from the extracted clock arrival, so the parasitics come first there
# and are read again after the loads. A warning while either is read fails the session, but for
# the timer's note that case analysis reaches the partitions' pins.
utl::teeStringBegin
if {[info exists ::env(PROJECT_SDC)]} {
    read_spef $::env(SPEF)
    set ::env(EFA_MODE) $mode
    set ::clock_tree_built 1
    read_sdc $::env(PROJECT_SDC)
    set_propagated_clock [all_clocks]
} else {
    read_sdc $::env(HANDOFF_SDC)
}
set sdc_messages [utl::teeStringEnd]
set sdc_warnings [regexp -all -inline {\[WARNING (?!STA-3793)[^\n]*} $sdc_messages]
if {[llength $sdc_warnings]} {
    error "handoff timing: [join $sdc_warnings {; }]"
}
read_spef $::env(SPEF)

# SLACK
proc worst {side} {
    with_output_to_variable text { report_worst_slack -$side -digits 3 }
    if {![regexp {worst slack (?:max|min) (-?[0-9.]+)\s*$} $text -> value]} {
        error "handoff timing: cannot read the worst $side slack: $text"
    }
    return $value
}
set setup [worst max]
set hold [worst min]

# Output ports apart: there the outside clocks get no reconvergence credit against the
# launching register, where a reference pin inside the tree did.
proc worst_output {side} {
    set paths [find_timing_paths -path_delay $side -to [all_outputs] -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        error "handoff timing: no $side path to an output"
    }
    set path [lindex $paths 0]
    puts "worst output $side: [get_full_name [get_property $path endpoint]] [format %.3f [get_property $path slack]]"
    return [format %.3f [get_property $path slack]]
}
set output_setup [worst_output max]
set output_hold [worst_output min]
report_checks -path_delay max -digits 1 -group_path_count 3 -format end
report_checks -path_delay min -digits 1 -group_path_count 3 -format end
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1

set out [open $::env(REPORT) w]
puts $out [format "%s %s setup_ps %s hold_ps %s output_setup_ps %s output_hold_ps %s" $mode $corner $setup $hold $output_setup $output_hold]
close $out
puts [format "handoff timing: %s %s setup %s ps, hold %s ps, at outputs %s ps and %s ps" $mode $corner $setup $hold $output_setup $output_hold]
