source $::env(SETTINGS)
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}
proc rule {ok text} {
    if {!$ok} {
        lappend ::failures $text
        puts "FAIL $text"
    } else {
        puts "pass $text"
    }
}
proc microns {value} {
    expr {double($value) / $::dbu}
}

# SETTINGS
rule [expr {$utilization <= 0.53}] "planned utilization $utilization is at most 0.53"
rule [expr {abs($aspect - 1.6) <= 0.05}] "planned aspect $aspect is 1.6"
rule [expr {$channel_width >= 5.0 && $channel_width <= 7.0}] "channel width $channel_width um is about 6 um"
rule [expr {$macro_halo > 0}] "macro halo $macro_halo um is kept"
rule [expr {$sram_orientations eq {R0 MX}}] "SRAM rows are R0 (bottom) and MX (top)"
rule [expr {$pin_layer eq "M5" && $pin_edge eq "north"}] "signal pins are planned on M5 at the north edge"
rule [expr {$power_pin_layer eq "M6"}] "power pins are planned on M6"
rule [expr {$min_routing_layer in {M1 M2} && $max_routing_layer eq "M6"}] "routing is planned on $min_routing_layer to $max_routing_layer"
rule [expr {$max_chain_length <= 450}] "scan is planned as $scan_chains chains of at most $max_chain_length flops, within 450"

# OUTLINE AND UTILIZATION
set core [$block getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set ratio [expr {$core_width / $core_height}]
rule [expr {abs($ratio - 1.6) <= 0.08}] [format "core %.1f x %.1f um has an aspect of %.2f, about 1.6" $core_width $core_height $ratio]
set used 0.0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set used [expr {$used + [microns [$box dx]] * [microns [$box dy]]}]
}
set placed_utilization [expr {$used / ($core_width * $core_height)}]
rule [expr {$placed_utilization <= 0.53}] [format "placed utilization %.1f%% (cells, taps and SRAMs) leaves room under 53%%" [expr {100 * $placed_utilization}]]

# SRAM CLUSTER
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams $inst
    }
}
rule [expr {[llength $srams] == 8}] "eight SRAMs are placed ([llength $srams])"
# The bottom row may stand up to 1 um above the core edge and the top row up to 1 um above
# it, so that the SRAM pins land on the M4 tracks.
set dbu_um [[ord::get_db_block] getDbUnitsPerMicron]
set bottom [lindex [lsort -integer [lmap inst $srams {[$inst getBBox] yMin}]] 0]
rule [expr {$bottom - [$core yMin] <= $dbu_um}] "the SRAM cluster stands against the south edge"
foreach inst $srams {
    set box [$inst getBBox]
    set name [$inst getName]
    set orient [$inst getOrient]
    set gap [expr {[$box yMin] - $bottom - [$box dy]}]
    if {[$box yMin] == $bottom} {
        rule [expr {$orient eq "R0"}] "$name in the bottom row is R0 ($orient)"
    } else {
        rule [expr {$orient eq "MX" && $gap >= 0 && $gap <= $dbu_um}] "$name in the top row is MX and stacked on the bottom row ($orient)"
    }

    # Channel on the pin side: nothing but the core edge or another SRAM's east side within it.
    set west_gap [microns [expr {[$box xMin] - [$core xMin]}]]
    foreach other $srams {
        set other_box [$other getBBox]
        if {$other ne $inst && [$other_box yMin] == [$box yMin] && [$other_box xMax] <= [$box xMin]} {
            set west_gap [expr {min($west_gap, [microns [expr {[$box xMin] - [$other_box xMax]}]])}]
        }
    }
    rule [expr {$west_gap >= 5.0 && $west_gap <= 7.5}] [format "$name has a %.2f um channel on its pin side" $west_gap]
}

# KEEP-OUTS
set halo [expr {round($macro_halo * $dbu) - 1}]
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach sram $srams {
        set keep [$sram getBBox]
        if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] &&
            [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
            lappend intruders [$inst getName]
        }
    }
}
rule [expr {![llength $intruders]}] "no cell within the SRAM keep-outs ([llength $intruders], such as [lrange $intruders 0 2])"

# PINS
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set west_end $middle
set east_end $middle
foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getSigType] in {POWER GROUND}} {
        set layers {}
        foreach pin [$port getBPins] {
            foreach shape [$pin getBoxes] {
                lappend layers [[$shape getTechLayer] getName]
            }
        }
        rule [expr {[lsort -unique $layers] eq $power_pin_layer}] "supply pin $name is on $power_pin_layer ([lsort -unique $layers])"
        continue
    }
    set pin [lindex [$port getBPins] 0]
    set shape [lindex [$pin getBoxes] 0]
    set layer [[$shape getTechLayer] getName]
    set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
    rule [expr {$layer eq $pin_layer && [$shape yMax] == [$die yMax]}] "pin $name is on $pin_layer at the north edge"
    if {[regexp {^(bc_|rst_n)} $name]} {
        rule [expr {$x < $middle}] "broadcast pin $name is in the west half"
        set west_end [expr {min($west_end, $x)}]
    } elseif {[regexp {^(res_|busy)} $name]} {
        rule [expr {$x > $middle}] "result pin $name is in the east half"
        set east_end [expr {max($east_end, $x)}]
    } elseif {$name eq "clk"} {
        rule [expr {abs($x - $middle) <= 5 * $dbu}] "clock pin is at the middle of the edge"
    }
}
foreach port [$block getBTerms] {
    set name [$port getName]
    set shape [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
    set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
    if {[regexp {^(scan_in|scan_en|test_mode)} $name]} {
        rule [expr {$x < $west_end}] "scan pin $name is at the west end"
    } elseif {[regexp {^scan_out} $name]} {
        rule [expr {$x > $east_end}] "scan pin $name is at the east end"
    }
}

# ROUTING LAYERS
set top_level [[[[ord::get_db] getTech] findLayer $max_routing_layer] getRoutingLevel]
set high {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach layer [odb::get_wire_layers $wire] {
            if {[$layer getRoutingLevel] > $top_level} {
                lappend high [$net getName]
            }
        }
    }
}
rule [expr {![llength $high]}] "no signal wire above $max_routing_layer ([llength $high])"

# SCAN CHAINS
# Each chain is traced from its input port through buffers and inverters to scan inputs of
# flops, and must end on its output port having passed each scan flop once.
proc next_stops {net} {
    set stops {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach port [$current getBTerms] {
            if {[string match scan_out* [$port getName]]} {
                lappend stops [list port [$port getName]]
            }
        }
        foreach pin [$current getITerms] {
            if {![$pin isInputSignal]} {
                continue
            }
            set inst [$pin getInst]
            set master [[$inst getMaster] getName]
            set pin_name [[$pin getMTerm] getName]
            if {[string match SDFH* $master] && $pin_name eq "SI"} {
                lappend stops [list flop $inst]
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $stops
}

# Spare flops stay out of the chains.
set flops {}
set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match spare_* [$inst getName]]} {
        continue
    }
    if {[string match SDFH* [$master getName]]} {
        lappend flops $inst
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        lappend plain [$inst getName]
    }
}
rule [expr {![llength $plain]}] "every flop is a scan flop ([llength $plain] are not, such as [lrange $plain 0 2])"

set chained 0
set longest 0
set chain_ports [lsort -dictionary [lmap port [$block getBTerms] {
    expr {[string match scan_in* [$port getName]] ? [$port getName] : [continue]}
}]]
rule [expr {[llength $chain_ports] == $scan_chains}] "there are $scan_chains scan inputs ([llength $chain_ports])"
foreach input $chain_ports {
    set chain [string map {scan_in scan_out} $input]
    set length 0
    set net [[$block findBTerm $input] getNet]
    set ended ""
    while {$ended eq ""} {
        set stops [next_stops $net]
        if {[llength $stops] != 1} {
            set ended "a branch or a break after $length flops ([llength $stops] next stops)"
            break
        }
        lassign [lindex $stops 0] kind item
        if {$kind eq "port"} {
            set ended $item
            break
        }
        incr length
        if {$length > [llength $flops]} {
            set ended "a loop"
            break
        }
        set net [[$item findITerm QN] getNet]
    }
    rule [expr {$ended eq $chain}] "$input leads to $chain ($ended, $length flops)"
    rule [expr {$length <= $max_chain_length}] "$input has $length flops, at most $max_chain_length"
    incr chained $length
    set longest [expr {max($longest, $length)}]
}
rule [expr {$chained == [llength $flops]}] "the chains pass all [llength $flops] scan flops ($chained)"

puts "floorplan and scan rules: [llength $failures] failed"
if {[llength $failures]} {
    exit 1
}
