# LEVEL
# The partition and the top read their own settings, and the top its partition's views. Both
# write their reports in the mode that their finish stage uses.
set corners {slow fast}
if {$::env(TOP) eq "efa_top"} {
    source flow/top_settings.tcl
    source flow/corners.tcl
    foreach corner $corners {
        read_liberty -corner $corner $::env(PARTITION_VIEWS)/efa_part_$corner.lib
    }
    set ::env(EFA_MODE) func
    set level_checks flow/top_checks.tcl
    set clock_layers $clock_routing_layers
} else {
    source flow/settings.tcl
    source flow/corners.tcl
    set level_checks flow/checks.tcl
    set tap_master TAPCELL_ASAP7_75t_R
    set clock_layers M4-$max_routing_layer
}
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

read_db $::env(BASE)/final.odb
set ::clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
set block [ord::get_db_block]

# BASE SNAPSHOT
proc placement {block} {
    set cells {}
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}
proc connections {block} {
    set pins {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net ne "NULL"} {
                dict set pins $name/[[$pin getMTerm] getName] [$net getName]
            }
        }
    }
    foreach port [$block getBTerms] {
        if {[$port getNet] ne "NULL"} {
            dict set pins [$port getName] [[$port getNet] getName]
        }
    }
    return $pins
}
proc net_names {block} {
    return [lsort [lmap net [$block getNets] {$net getName}]]
}
set base_cells [placement $block]
set base_pins [connections $block]
set base_nets [net_names $block]

# CHANGE LIST
# One edit a line: connect INSTANCE PIN NET. Names are taken as written, with their escapes.
set changes {}
set edited {}
set list_file [open $::env(ECO_CHANGES)]
set line_number 0
foreach line [split [read $list_file] \n] {
    incr line_number
    set fields [regexp -all -inline {\S+} [regsub {#.*$} $line {}]]
    if {![llength $fields]} {
        continue
    }
    set where "$::env(ECO_CHANGES):$line_number"
    if {[llength $fields] != 4 || [lindex $fields 0] ne "connect"} {
        error "metal_eco: $where: expected 'connect INSTANCE PIN NET', read '[string trim $line]'"
    }
    lassign $fields -> inst_name pin_name net_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "metal_eco: $where: no instance $inst_name"
    }
    set pin [$inst findITerm $pin_name]
    if {$pin eq "NULL"} {
        error "metal_eco: $where: [[$inst getMaster] getName] $inst_name has no pin $pin_name"
    }
    if {[$pin getSigType] in {POWER GROUND}} {
        error "metal_eco: $where: $inst_name/$pin_name is a supply pin"
    }
    set net [$block findNet $net_name]
    # A spare flop takes its clock from a leaf net of the clock tree, so clock nets may be named.
    if {$net ne "NULL" && ([$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK})} {
        error "metal_eco: $where: $net_name is a [$net getSigType] net"
    }
    if {[dict exists $edited $inst_name/$pin_name]} {
        error "metal_eco: $where: $inst_name/$pin_name is edited twice"
    }
    dict set edited $inst_name/$pin_name $net_name
    lappend changes [list $pin $net_name]
}
close $list_file
if {![llength $changes]} {
    error "metal_eco: $::env(ECO_CHANGES) holds no edit"
}

# EDITS
global_route -start_incremental
set touched {}
set created {}
# The spares and their tie nets are dont_touch, so that no repair takes them. The edit lifts it
# for the pin's cell and nets and sets it again after, so that the used spares keep it.
set kept {}
foreach change $changes {
    lassign $change pin net_name
    set inst [$pin getInst]
    set old [$pin getNet]
    set net [$block findNet $net_name]
    foreach object [list $inst $old $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend kept $object
        }
    }
    if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        $pin disconnect
    }
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        $net setSigType SIGNAL
        lappend created $net_name
    }
    $pin connect $net
    dict set touched $net_name 1
}

# NET RULES
# Every touched net keeps one driver and, unless it is a tie net or a spare's open output, a
# load. A net left with no pin at all is removed.
set removed {}
set rerouted 0
foreach net_name [dict keys $touched] {
    set net [$block findNet $net_name]
    set drivers {}
    set loads 0
    set may_float 0
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            set inst [$pin getInst]
            lappend drivers [$inst getName]/[[$pin getMTerm] getName]
            set may_float [expr {[string match TIE* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]}]
        } elseif {[$pin isInputSignal]} {
            incr loads
        }
    }
    foreach port [$net getBTerms] {
        if {[$port getIoType] eq "INPUT"} {
            lappend drivers [$port getName]
        } else {
            incr loads
        }
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        odb::dbNet_destroy $net
        lappend removed $net_name
        continue
    }
    if {[llength $drivers] > 1} {
        error "metal_eco: net $net_name has [llength $drivers] drivers ([join $drivers {, }])"
    }
    if {![llength $drivers] && $loads} {
        error "metal_eco: net $net_name has $loads loads and no driver"
    }
    if {[llength $drivers] && !$loads && !$may_float} {
        error "metal_eco: net $net_name has a driver ([lindex $drivers 0]) and no load"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "metal ECO: [llength $changes] edits, [dict size $touched] nets touched, [llength $created] created\
    ([join $created {, }]), [llength $removed] removed ([join $removed {, }]), $rerouted unrouted"
global_route -end_incremental -congestion_report_file $::env(RESULTS)/metal_eco_congestion.rpt

# DETAILED ROUTE
# The router may move neighbouring wires to make way. Antennas are cured with metal bridges
# only, so that no cell is added. A pin that the router finds no way into stops the route; the
# nets of such pins lose their wires as well, and the route is run once more.
set route_options [list -output_drc $::env(RESULTS)/metal_eco_drc.rpt -droute_end_iter 64 -verbose 1 -bridge_antennas]
if {[catch {detailed_route {*}$route_options} message]} {
    set blocked {}
    if {[string match -nocase "*access point*" $message]} {
        foreach word [regexp -all -inline {\S+} $message] {
            set word [string trimright $word .,:;]
            set slash [string last / $word]
            if {$slash < 0} {
                continue
            }
            set inst [$block findInst [string range $word 0 [expr {$slash - 1}]]]
            if {$inst eq "NULL"} {
                continue
            }
            set pin [$inst findITerm [string range $word [expr {$slash + 1}] end]]
            if {$pin ne "NULL" && [$pin getNet] ne "NULL" && [[$pin getNet] getWire] ne "NULL"} {
                dict set blocked [[$pin getNet] getName] [[$pin getNet] getWire]
            }
        }
    }
    if {![dict size $blocked]} {
        error "metal_eco: detailed route failed: $message"
    }
    puts "metal ECO: the route stopped on pins without access; [dict size $blocked] more nets unrouted: [dict keys $blocked]"
    dict for {net_name wire} $blocked {
        odb::dbWire_destroy $wire
    }
    detailed_route {*}$route_options
}
set report [open $::env(RESULTS)/metal_eco_drc.rpt]
set violations [regexp -all {violation type:} [read $report]]
close $report
puts "detailed route: $violations violations left"
if {$violations} {
    error "metal_eco: the router left $violations violations, see metal_eco_drc.rpt"
}

# METAL ONLY
# Every cell, fill and taps included, keeps its master, place and orientation, and the only
# connections that differ from the base are the edits.
set cells [placement $block]
set moved {}
dict for {name entry} $base_cells {
    if {![dict exists $cells $name]} {
        lappend moved "$name removed"
    } elseif {[dict get $cells $name] ne $entry} {
        lappend moved "$name from {$entry} to {[dict get $cells $name]}"
    }
}
dict for {name entry} $cells {
    if {![dict exists $base_cells $name]} {
        lappend moved "$name added ($entry)"
    }
}
if {[llength $moved]} {
    error "metal_eco: [llength $moved] cells changed: [join [lrange $moved 0 9] {; }]"
}
set expected [dict merge $base_pins $edited]
set pins [connections $block]
set rewired {}
dict for {pin net_name} $expected {
    if {![dict exists $pins $pin] || [dict get $pins $pin] ne $net_name} {
        lappend rewired "$pin on [expr {[dict exists $pins $pin] ? [dict get $pins $pin] : {no net}}], not $net_name"
    }
}
dict for {pin net_name} $pins {
    if {![dict exists $expected $pin]} {
        lappend rewired "$pin newly on $net_name"
    }
}
if {[llength $rewired]} {
    error "metal_eco: [llength $rewired] connections differ from the change list: [join [lrange $rewired 0 9] {; }]"
}
set expected_nets [lsort [concat [lmap name $base_nets {if {$name in $removed} continue; set name}] $created]]
if {[net_names $block] ne $expected_nets} {
    error "metal_eco: nets other than those of the change list were added or removed"
}
puts "metal ECO: [dict size $cells] cells unchanged, [dict size $pins] connections as listed"

# FINAL CHECKS
# The base's fill stays where it is: no cell moved, so no gap opened.
check_placement -verbose
drt::check_drc -output_file $::env(RESULTS)/final_drc.rpt
check_antennas -report_file $::env(RESULTS)/final_antennas.rpt
source $level_checks

# The base's own check may list violations against obstructions that the flow draws on purpose
# (the partition's pin access strip); the ECO must add none.
proc drc_entries {path} {
    set report [open $path]
    set entries [regexp -all -inline {violation type:[^\n]*\n[^\n]*\n[^\n]*} [read $report]]
    close $report
    return [lmap entry $entries {regsub {srcs:[^\n]*} $entry {}}]
}
set base_violations [drc_entries $::env(BASE)/final_drc.rpt]
set new_violations [lmap entry [drc_entries $::env(RESULTS)/final_drc.rpt] {
    if {$entry in $base_violations} continue
    set entry
}]
if {[llength $new_violations]} {
    error "metal_eco: [llength $new_violations] design rule violations beyond the base's: [lindex $new_violations 0]"
}

# The spares and tie nets that the edits touched are kept from repair again.
foreach object $kept {
    if {![catch {$object getName}]} {
        $object setDoNotTouch 1
    }
}

# The database and the DEF are written ahead of extraction, which drops the router's patches.
write_db $::env(RESULTS)/final.odb
write_def $::env(RESULTS)/final.def
write_verilog -remove_cells [concat $filler_cells $tap_master] $::env(RESULTS)/final.v

# EXTRACTED TIMING
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(RESULTS)/final.spef
foreach corner $corners {
    read_spef -corner $corner $::env(RESULTS)/final.spef
}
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
report_checks -path_delay max -digits 1 -fields {fanout cap slew} > $::env(RESULTS)/final_paths.rpt
report_checks -path_delay min -digits 1 -fields {fanout cap slew} >> $::env(RESULTS)/final_paths.rpt
report_design_area

# PATHS THROUGH THE CHANGE
# The worst setup path at SS and hold path at FF through each net that the change list created.
set report [open $::env(RESULTS)/eco_paths.rpt w]
puts $report "net\tsetup_ps\thold_ps"
foreach net_name $created {
    set slacks {}
    foreach {delay corner} {max slow min fast} {
        set paths [find_timing_paths -through [get_nets $net_name] -path_delay $delay -corner $corner]
        if {![llength $paths]} {
            error "metal_eco: no $delay path through $net_name"
        }
        lappend slacks [format %.1f [get_property [lindex $paths 0] slack]]
    }
    puts $report "$net_name\t[join $slacks \t]"
}
close $report
file delete $::env(RESULTS)/eco_paths_full.rpt
foreach net_name $created {
    report_checks -through [get_nets $net_name] -path_delay max -corner slow -digits 1 -fields {fanout cap slew} \
        >> $::env(RESULTS)/eco_paths_full.rpt
    report_checks -through [get_nets $net_name] -path_delay min -corner fast -digits 1 -fields {fanout cap slew} \
        >> $::env(RESULTS)/eco_paths_full.rpt
}
