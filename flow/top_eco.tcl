source flow/top_settings.tcl
set corners {slow fast}
source flow/corners.tcl
foreach corner $corners {
    read_liberty -corner $corner $::env(PARTITION_VIEWS)/efa_part_$corner.lib
}
read_db $::env(RESULTS)/route.odb
set ::clock_tree_built 1
set ::env(EFA_MODE) func
source flow/constraints.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
source flow/top_join_regions.tcl
source flow/top_clock_procs.tcl
source flow/top_port_hold.tcl

# EXTRACTED PARASITICS
proc extract {name} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $::env(RESULTS)/$name.spef
    foreach corner $::corners {
        read_spef -corner $corner $::env(RESULTS)/$name.spef
    }
}
extract eco_before
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# CLOCK PADS
# The tree stage lines the taps up on global routes. On the routed wires the registers of some
# taps came out a pad later than the partitions' registers (the host's own registers at 611 ps
# against 594), so a tap whose registers arrive more than half a pad after the target loses the
# pad next to it. The target is the partitions' mean register arrival, as in the tree stage.
set block [ord::get_db_block]
set partition_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
        lappend partition_pins [$inst findITerm clk]
    }
}
set pin_slew [get_property [get_pins [[lindex $partition_pins 0] getName]] slew_max_rise]
set inside [partition_inside $pin_slew]
set target [expr {[arrival $partition_pins] + $inside}]
puts [format "registers aimed at %.1f ps (partition pins %.1f ps, %.1f ps inside)" $target [arrival $partition_pins] $inside]

proc pad_before {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match *_pad_* [[$driver getInst] getName]]} {
            return [$driver getInst]
        }
    }
    return NULL
}

# The pad's loads move to its input net, whose wires are then routed again.
set changed_nets {}
proc remove_pad {pad} {
    set feed [[$pad findITerm A] getNet]
    set output [[$pad findITerm Y] getNet]
    foreach load [$output getITerms] {
        if {[$load isInputSignal]} {
            $load disconnect
            $load connect $feed
        }
    }
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $output
    lappend ::changed_nets $feed
}

set taps {}
foreach inst [$block getInsts] {
    if {[string match clk_local_* [$inst getName]] && ![string match *_pad_* [$inst getName]]} {
        dict set taps $inst [list A [registers_below $inst] 0.0]
    } elseif {[string match ICG* [[$inst getMaster] getName]] && ![string match *u_clock_divider* [$inst getName]]} {
        dict set taps $inst [list CLK [registers_below $inst] 0.0]
    }
}
set late_pads {}
dict for {tap entry} $taps {
    lassign $entry pin registers offset
    if {![llength $registers]} {
        continue
    }
    set late [expr {[arrival $registers] + $offset - $target}]
    set pad [pad_before $tap $pin]
    if {$late > $pad_delay / 2.0 && $pad ne "NULL"} {
        puts [format "%s: %d registers %.1f ps late, pad %s removed" [$tap getName] [llength $registers] $late [$pad getName]]
        lappend late_pads $pad
    }
}

# TIMING REPAIR
# Unchanged cells are locked, so that only new and resized cells move in legalization, and the
# nets of every cell that is new, resized or moved are routed again.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental
foreach pad $late_pads {
    remove_pad $pad
}
puts "clock pads removed: [llength $late_pads]"

# PORT BUFFERS
# Every port that switches meets a buffer. The placement stage plants one at the top of each
# host port's climb and buffers the inputs that meet gates, and repair buffers most other long
# port nets, but not all: partitions' scan outputs, the TAP's outputs and trst_n, which meets
# the TAP's asynchronous reset, can reach this stage meeting a register or a partition's pin.
# Each gets a buffer here, placed at its pin and moved into the nearest region. scan_en and
# test_mode are held by case analysis in every mode.
set port_buffer BUFx4_ASAP7_75t_R
proc meets_buffers_only {net} {
    foreach pin [$net getITerms] {
        set master [[$pin getInst] getMaster]
        if {[$master isBlock] || !([string match BUF* [$master getName]] || [string match TIE* [$master getName]])} {
            return 0
        }
    }
    return 1
}
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$port getName] in {clk tck scan_en test_mode}
            || [meets_buffers_only $net]} {
        continue
    }
    set name [string map {[ _ ] {}} [$port getName]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] "${name}_port_buffer"]
    set inner [odb::dbNet_create $block "${name}_buffered"]
    foreach pin [$net getITerms] {
        $pin disconnect
        $pin connect $inner
    }
    if {[$port getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    } else {
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $net
    }
    set pin_box [[lindex [$port getBPins] 0] getBBox]
    $buffer setLocation [$pin_box xMin] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    lappend changed_nets $net $inner
    puts "port buffer added: [$port getName]"
}
global_connect
estimate_parasitics -placement
foreach corner $corners {
    read_spef -corner $corner $::env(RESULTS)/eco_before.spef
}
# Hold is repaired in the functional mode, then with the test inputs free, which times the
# shift paths through the clock gates. The ports' paths are left to the next step, which
# repairs them one corner at a time. Slew is left to the routing stage: repair_design here,
# even without a margin, rebuffered about 580 nets, and the 4,400 nets then to route again left
# 12,000 router violations.
repair_timing -setup -skip_pin_swap
leave_port_hold
repair_timing -hold -skip_pin_swap -hold_margin 5 -max_buffer_percent 10
set ::env(EFA_MODE) flow
source flow/constraints.tcl
set_propagated_clock [all_clocks]
leave_port_hold
repair_timing -hold -skip_pin_swap -hold_margin 5 -max_buffer_percent 10

# Setup is repaired once more, by sizing where it can.
set ::env(EFA_MODE) func
source flow/constraints.tcl
set_propagated_clock [all_clocks]
repair_timing -setup -skip_pin_swap
join_regions
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex [dict get $before [$inst getName]] 1] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
        foreach pin [$inst getITerms] {
            if {[$pin getNet] ne "NULL" && [[$pin getNet] getSigType] ni {POWER GROUND}} {
                lappend changed_nets [$pin getNet]
            }
        }
    }
}
set rerouted 0
foreach net [lsort -unique $changed_nets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "ECO: $rerouted nets routed again"
global_route -end_incremental -congestion_report_file $::env(RESULTS)/eco_congestion.rpt
check_placement -verbose

# DETAILED ROUTE
# As in the routing stage, up to two more calls are made while violations remain.
proc route_violations {} {
    set report [open $::env(RESULTS)/eco_drc.rpt]
    set count [regexp -all {violation type:} [read $report]]
    close $report
    return $count
}
detailed_route -output_drc $::env(RESULTS)/eco_drc.rpt -droute_end_iter 64 -verbose 1
for {set call 1} {$call <= 2 && [route_violations] > 0} {incr call} {
    puts "detailed route: [route_violations] violations, call [expr {$call + 1}]"
    detailed_route -output_drc $::env(RESULTS)/eco_drc.rpt -droute_end_iter 64 -verbose 1
}
puts "detailed route: [route_violations] violations left"
check_antennas -report_file $::env(RESULTS)/eco_antennas.rpt

# REPORTS
set ::env(EFA_MODE) func
source flow/constraints.tcl
set_propagated_clock [all_clocks]
extract eco_after
foreach corner $corners {
    puts "corner $corner"
    report_checks -path_delay max -corner $corner -digits 1 -format end -group_path_count 5
    report_checks -path_delay min -corner $corner -digits 1 -format end -group_path_count 5
}
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

write_db $::env(RESULTS)/eco_repair.odb
