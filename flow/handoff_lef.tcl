source flow/top_settings.tcl
read_db $::env(TOP_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set microns [expr {double([$block getDbUnitsPerMicron])}]

# SUPPLY STRAPS
# Signals end on the top routing layer, so the power layers above it hold the supply straps
# alone. The straps of those layers become the supply pins of the abstract, in place of the
# short pieces at the die's edge that the abstract carries, and the layers lose their blockage.
set top_signal_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
foreach layer $power_layers {
    if {[[$tech findLayer $layer] getRoutingLevel] <= $top_signal_level} {
        error "handoff lef: power layer $layer is not above the signal layers"
    }
}
set straps {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {$layer in $power_layers} {
                dict lappend straps [$net getName] $layer [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
                    format %.3f [expr {$value / $microns}]
                }]
            }
        }
    }
}
foreach supply {VDD VSS} {
    foreach layer $power_layers {
        if {![dict exists $straps $supply] || $layer ni [dict get $straps $supply]} {
            error "handoff lef: no $supply strap on $layer"
        }
    }
}

# ABSTRACT WITH SUPPLY PINS
set file [open $::env(ABSTRACT_LEF)]
set lines [split [read $file] \n]
close $file
set written {}
set section ""
set skip 0
foreach line $lines {
    if {[regexp {^  PIN (VDD|VSS)$} $line -> supply]} {
        set section $supply
        set skip 0
    } elseif {$section in {VDD VSS}} {
        if {[regexp {^      LAYER (\S+) ;$} $line -> layer]} {
            set skip [expr {$layer in $power_layers}]
        } elseif {$line eq "    END"} {
            foreach layer $power_layers {
                lappend written "      LAYER $layer ;"
                foreach {strap_layer box} [dict get $straps $section] {
                    if {$strap_layer eq $layer} {
                        lappend written "        RECT  [join $box] ;"
                    }
                }
            }
            set skip 0
        } elseif {$line eq "  END $section"} {
            set section ""
        }
        if {!$skip} {
            lappend written $line
        }
        continue
    }
    if {$line eq "  OBS"} {
        set section obstruction
    } elseif {$line eq "  END"} {
        set section ""
    }
    if {$section eq "obstruction" && [regexp {^    LAYER (\S+) ;$} $line -> layer]} {
        set skip [expr {$layer in $power_layers}]
    }
    if {$section eq "obstruction" && $skip} {
        continue
    }
    lappend written $line
}

set out [open $::env(HANDOFF_LEF) w]
puts $out "# Written by flow/handoff_lef.tcl from $::env(ABSTRACT_LEF), with the supply straps of $::env(TOP_DB)."
puts -nonewline $out [join $written \n]
close $out
foreach supply {VDD VSS} {
    puts "handoff lef: $supply [expr {[llength [dict get $straps $supply]] / 2}] straps on [join $power_layers {, }]"
}
