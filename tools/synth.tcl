lassign $argv top out_dir sdc blackboxes
set sources [lrange $argv 4 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count 8

# LIBRARIES
# RVT first, SLVT beside it; the SRAM's Liberty comes last, since the first file sets the units.
foreach vt {RVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group {INVBUF_ AO_ OA_ SIMPLE_} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}${vt}_SS_nldm_*.lib.gz]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef

# CELLS
source flow/settings.tcl
set_dont_use $synthesis_dont_use

# REGISTERS AND CLOCK GATES
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SOURCES
set boxes {}
foreach box $blackboxes {
    lappend boxes -blackbox $box
}
read_rtl -top $top {*}$boxes {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# Port budgets count from the registers' mean clock arrival, as at sign-off, so no clock tree
# depth is charged to port paths. SLVT cells are priced up to keep their share near a quarter.
set_clock_latency 0 [all_clocks]
set_layout_estimate -figures {leak_price 0.3}

# The instantiated clock gates stay even where their enable is constant.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}

synthesize -effort high -stages $out_dir/stages
report_results > $out_dir/synth_results.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
report_estimate > $out_dir/synth_estimate.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
write_register_record -flat $out_dir/registers.tsv
write_netlist -flat $out_dir/$top.v

# THRESHOLD SHARE
set cells 0
set fast 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[string match *_ASAP7_75t_* $master]} {
        incr cells
        if {[string match *_SL $master]} {
            incr fast
        }
    }
}
set report [open $out_dir/synth_vt.txt w]
puts $report [format "cells %d slvt %d share %.1f%%" $cells $fast [expr {100.0 * $fast / $cells}]]
close $report
