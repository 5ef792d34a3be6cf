source flow/top_settings.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set views $::env(HANDOFF)
set corners {slow typical fast}
set blocks {efa_top efa_part}

# A mode's session reads the partition's views of that mode (efa_part_MODE_CORNER.lib) in place
# of the layout mode's.
set view_names {efa_top efa_top efa_part efa_part}
if {$::env(VIEW_MODE) ne "layout"} {
    dict set view_names efa_part efa_part_$::env(VIEW_MODE)
}

# ABSTRACTS AND TIMING VIEWS
read_lef $platform/lef/asap7_tech_1x_201209.lef
define_corners {*}$corners
foreach block $blocks {
    read_lef $views/$block.lef
    foreach corner $corners {
        read_liberty -corner $corner $views/[dict get $view_names $block]_$corner.lib
    }
}

# One instance of each block, as the integration would place them.
set wrapper $::env(REPORTS)/handoff_views_$::env(VIEW_MODE).v
set file [open $wrapper w]
puts $file "module handoff_views ();"
foreach block $blocks {
    puts $file "  $block u_$block ();"
}
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design handoff_views

# PINS, SUPPLIES AND BLOCKAGES
set faults {}
set db [ord::get_db]
foreach block $blocks {
    set master [$db findMaster $block]
    set signals {}
    set supply_layers {}
    foreach terminal [$master getMTerms] {
        if {[$terminal getSigType] in {POWER GROUND}} {
            foreach pin [$terminal getMPins] {
                foreach box [$pin getGeometry] {
                    dict set supply_layers [$terminal getName] [[$box getTechLayer] getName] 1
                }
            }
        } else {
            lappend signals [$terminal getName]
        }
    }
    set blocked {}
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {[$layer getType] eq "ROUTING"} {
            dict set blocked [$layer getName] 1
        }
    }
    set blocked [lsort -dictionary [dict keys $blocked]]
    set width [expr {[$master getWidth] / double([$db getDbuPerMicron])}]
    set height [expr {[$master getHeight] / double([$db getDbuPerMicron])}]
    puts [format "lef %s: %.3f x %.3f um, %d signal pins, blockages on %s" $block $width $height [llength $signals] [join $blocked {, }]]
    dict for {supply layers} $supply_layers {
        puts "lef $block: $supply on [join [dict keys $layers] {, }]"
    }

    # The top's signals end on M7 and its straps above are supply pins, never blockages.
    if {$block eq "efa_top"} {
        foreach layer $power_layers {
            if {$layer in $blocked} {
                lappend faults "$block: blockage on $layer"
            }
            foreach supply {VDD VSS} {
                if {![dict exists $supply_layers $supply $layer]} {
                    lappend faults "$block: no $supply pin on $layer"
                }
            }
        }
        foreach level {1 2 3 4 5 6 7} {
            if {"M$level" ni $blocked} {
                lappend faults "$block: no blockage on M$level"
            }
        }
    }

    foreach corner $corners {
        set library [dict get $view_names $block]_$corner
        set cell [get_lib_cells -quiet $library/$block]
        if {![llength $cell]} {
            lappend faults "$block: no cell in $library"
            continue
        }
        set timing_pins [lsort [lmap pin [get_lib_pins -of_objects $cell] { get_name $pin }]]
        set missing [lmap name $signals { expr {$name in $timing_pins ? [continue] : $name} }]
        puts "lib $library: [llength $timing_pins] pins, [llength $missing] LEF signal pins without a timing pin"
        if {[llength $missing]} {
            lappend faults "$block: $corner view lacks [llength $missing] pins, the first [lindex $missing 0]"
        }
    }
    set instance [get_cells u_$block]
    puts "link $block: [get_full_name $instance] of [get_property $instance ref_name]"

    # Arcs at the test inputs
    # Only the layout mode's view, written with the test inputs free, has checks on them. The
    # instance is linked to the first corner's view.
    if {$block eq "efa_part"} {
        set edges [get_timing_edges -of_objects $instance]
        foreach port {scan_en test_mode} {
            set pin [get_full_name [get_pins u_$block/$port]]
            set roles {}
            foreach edge $edges {
                if {$pin in [list [get_full_name [get_property $edge from_pin]] [get_full_name [get_property $edge to_pin]]]} {
                    lappend roles [$edge role]
                }
            }
            puts "arcs [dict get $view_names $block]_slow: $port has [llength $roles] ([join [lsort -unique $roles] {, }])"
        }
    }
}

if {[llength $faults]} {
    error "handoff views: [join $faults {; }]"
}
