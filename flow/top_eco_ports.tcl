source flow/top_settings.tcl
set corner $::env(CORNER)
set corners [list $corner]
source flow/corners.tcl
read_liberty -corner $corner $::env(PARTITION_VIEWS)/efa_part_$corner.lib
read_db $::env(RESULTS)/$::env(ECO_INPUT).odb
set ::clock_tree_built 1
set ::env(EFA_MODE) func
source flow/constraints.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
source flow/top_join_regions.tcl

# EXTRACTED PARASITICS
set spef $::env(RESULTS)/eco_ports_$corner.spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef $spef

proc report_port_hold {} {
    report_checks -from [all_inputs -no_clocks] -path_delay min -digits 1 -format end -group_path_count 5
    report_checks -to [all_outputs] -path_delay min -digits 1 -format end -group_path_count 5
}

# PORT HOLD
# The ports' hold, which the two-corner repairs leave out, is repaired here with this corner
# alone, as sign-off times it, in each of sign-off's modes. Every other path was repaired with
# both corners loaded and meets the same margin here.
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental

# PORT DELAY BUFFERS
# Left to repair_timing, the stream inputs' hold buffers went in at the head registers' D pins,
# which s_valid's long path also passes, and its setup at SS fell to +7.6 ps in sign-off. An
# input whose hold misses here gets its delay on its own net instead: a buffer after the port
# (and after its port buffer), taking all of the net's loads, in rounds until every path from
# the port meets the margin. repair_timing then mends what is left.
set hold_margin 5.0
set delay_buffer BUFx2_ASAP7_75t_R
proc port_hold_slack {port} {
    set worst 1e9
    foreach path [find_timing_paths -from $port -path_delay min -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}
proc port_load_net {port} {
    set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
    while {1} {
        set loads {}
        foreach pin [$net getITerms] {
            if {[$pin isInputSignal]} {
                lappend loads [$pin getInst]
            }
        }
        if {[llength $loads] != 1 || ![string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
            return $net
        }
        set net [[[lindex $loads 0] findITerm Y] getNet]
    }
}
set delay_buffers 0
for {set round 1} {$round <= 4} {incr round} {
    set late_ports {}
    foreach mode {func bist shift} {
        set ::env(EFA_MODE) $mode
        source flow/constraints.tcl
        set_propagated_clock [all_clocks]
        foreach port [all_inputs -no_clocks] {
            if {[port_hold_slack $port] < $hold_margin} {
                dict set late_ports [get_full_name $port] $port
            }
        }
    }
    if {![dict size $late_ports]} {
        break
    }
    dict for {name port} $late_ports {
        set net [port_load_net $port]
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $delay_buffer] "port_hold_${delay_buffers}"]
        set output [odb::dbNet_create $block "port_hold_${delay_buffers}_out"]
        set driver_box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver_box [[$pin getInst] getBBox]
            }
        }
        foreach pin [$net getITerms] {
            if {[$pin isInputSignal]} {
                $pin disconnect
                $pin connect $output
            }
        }
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $output
        $inst setLocation [$driver_box xMin] [$driver_box yMin]
        $inst setPlacementStatus PLACED
        incr delay_buffers
    }
    puts "port hold at $corner, round $round: [dict size $late_ports] inputs take a delay buffer"
    # The extracted parasitics no longer fit the changed nets, and from here the wires are
    # estimated from the placement until the router has run.
    global_connect
    estimate_parasitics -placement
}
puts "port hold at $corner: $delay_buffers delay buffers on input nets"

foreach mode {func bist shift} {
    set ::env(EFA_MODE) $mode
    source flow/constraints.tcl
    set_propagated_clock [all_clocks]
    puts "mode $mode, corner $corner, before repair"
    report_port_hold
    repair_timing -hold -skip_pin_swap -hold_margin 5 -max_buffer_percent 10
}

# SLEW ON THE ROUTED WIRES
# The routing stage repairs slew on global routes with a fifth of the limit in hand, and a
# routed wire can still come out longer than its estimate. At SS, the driver of each pin over
# its limit on the extracted wires is sized up to at least twice its drive, in place, with the
# test inputs free so that their nets are timed. Buffers are not added here, since rebuffering
# on the routed database broke the routing (see the ECO stage).
if {$corner eq "slow"} {
    set ::env(EFA_MODE) flow
    source flow/constraints.tcl
    set_propagated_clock [all_clocks]
    with_output_to_variable slew_report { report_check_types -max_slew -violators -digits 4 }
    set buffer_sizes {2 3 4 4f 5 6f 8 10 12 12f 16f}
    set resized 0
    foreach line [split $slew_report \n] {
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> pin_name] || [llength [get_ports -quiet $pin_name]]} {
            continue
        }
        set driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin_name]] -filter "direction == output"]
        set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
        set master [[$inst getMaster] getName]
        if {![regexp {^BUFx([0-9]+f?)_ASAP7_75t_(R|SL)$} $master -> size flavor]} {
            puts "slew: $pin_name is driven by $master, which is not sized here"
            continue
        }
        set drive [string trimright $size f]
        foreach bigger $buffer_sizes {
            if {[string trimright $bigger f] >= 2 * $drive} {
                $inst swapMaster [[ord::get_db] findMaster BUFx${bigger}_ASAP7_75t_$flavor]
                puts "slew: $pin_name over its limit, [$inst getName] sized from $master to BUFx${bigger}_ASAP7_75t_$flavor"
                incr resized
                break
            }
        }
    }
    puts "slew: $resized drivers sized up"
}

# Only new and resized cells move in legalization, and the nets of every cell that is new,
# resized or moved are routed again.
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
set changed_nets {}
set changed_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
        incr changed_cells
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
puts "port hold at $corner: $changed_cells cells new, resized or moved, $rerouted nets routed again"
global_route -end_incremental -congestion_report_file $::env(RESULTS)/eco_ports_${corner}_congestion.rpt
check_placement -verbose

# DETAILED ROUTE
# The router runs even when no cell changed: a repair that finds nothing to do can still take
# the wires off a net that it tried.
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
    }
}
puts "detailed route: $unrouted signal nets without wires"
detailed_route -output_drc $::env(RESULTS)/eco_ports_${corner}_drc.rpt -droute_end_iter 64 -verbose 1
set report [open $::env(RESULTS)/eco_ports_${corner}_drc.rpt]
set violations [regexp -all {violation type:} [read $report]]
close $report
puts "detailed route: $violations violations left"
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef $spef

# REPORTS
foreach mode {func shift} {
    set ::env(EFA_MODE) $mode
    source flow/constraints.tcl
    set_propagated_clock [all_clocks]
    puts "mode $mode, corner $corner, after repair"
    report_port_hold
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_db $::env(RESULTS)/$::env(ECO_OUTPUT).odb
