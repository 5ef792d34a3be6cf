source flow/top_settings.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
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
proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

# SETTINGS
rule [expr {$channel_width <= $max_channel_width && $max_channel_width <= 12.0}] "planned channels of $channel_width um are at most 12 um"
rule [expr {$partition_orientations eq {R0 MX}}] "partition rows are planned as R0 (lower) and MX (upper)"
rule [expr {$min_routing_layer in {M1 M2} && $max_routing_layer eq "M7"}] "signals are planned on $min_routing_layer to $max_routing_layer"
rule [expr {$power_layers eq {M8 M9}}] "M8 and M9 are planned for power only"
rule [expr {$max_chain_length <= 450}] "the top is planned as $scan_chains chains of at most $max_chain_length flops, within 450"

# PARTITIONS
# Partition p stands in column p / 2, even ones in the lower row by the south edge and odd ones
# in the upper row by the north edge, each the edge margin away.
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
        regexp {gen_part\[([0-9]+)\]} [plain_name $inst] -> index
        dict set partitions $index $inst
    }
}
rule [expr {[dict size $partitions] == 2 * $partition_columns}] "[expr {2 * $partition_columns}] partitions are placed ([dict size $partitions])"
set column_west {}
set column_east {}
set spine_south [$die yMin]
set spine_north [$die yMax]
dict for {index inst} [lsort -stride 2 -integer $partitions] {
    set box [$inst getBBox]
    set row [expr {$index % 2}]
    set column [expr {$index / 2}]
    set orient [$inst getOrient]
    rule [expr {[$inst getPlacementStatus] in {FIRM LOCKED}}] "partition $index is fixed"
    rule [expr {$orient eq [lindex $partition_orientations $row]}] "partition $index in row $row is [lindex $partition_orientations $row] ($orient)"
    if {$row} {
        set margin [microns [expr {[$die yMax] - [$box yMax]}]]
        rule [expr {abs($margin - $edge_margin) < 0.005}] [format "partition %d stands %.2f um (8 rows) from the north edge (%.3f um)" $index $edge_margin $margin]
        set spine_north [expr {min($spine_north, [$box yMin])}]
    } else {
        set margin [microns [expr {[$box yMin] - [$die yMin]}]]
        rule [expr {abs($margin - $edge_margin) < 0.005}] [format "partition %d stands %.2f um (8 rows) from the south edge (%.3f um)" $index $edge_margin $margin]
        set spine_south [expr {max($spine_south, [$box yMax])}]
    }
    if {$row} {
        rule [expr {[$box xMin] == [dict get $column_west $column]}] "partition $index stands over partition [expr {$index - 1}]"
    } else {
        dict set column_west $column [$box xMin]
        dict set column_east $column [$box xMax]
    }
}

# CHANNELS AND SPINE
set west_gap [microns [expr {[dict get $column_west 0] - [$die xMin]}]]
rule [expr {$west_gap >= 8.0 && $west_gap <= 12.0}] [format "the west channel is %.3f um, 8 to 12 um" $west_gap]
for {set column 1} {$column < $partition_columns} {incr column} {
    set gap [microns [expr {[dict get $column_west $column] - [dict get $column_east [expr {$column - 1}]]}]]
    rule [expr {$gap >= 8.0 && $gap <= 12.0}] [format "the channel west of column %d is %.3f um, 8 to 12 um" $column $gap]
}
set east_gap [microns [expr {[$die xMax] - [dict get $column_east [expr {$partition_columns - 1}]]}]]
rule [expr {$east_gap >= 0 && $east_gap <= 12.0}] [format "the east margin is %.3f um, at most 12 um" $east_gap]
set spine [microns [expr {$spine_north - $spine_south}]]
rule [expr {$spine >= 24.0 && $spine <= 32.0}] [format "the spine is %.2f um tall, about 30 um" $spine]

# CELLS
# Standard cells stand only in the spine and in the lower row's west channel; station c stays
# under column c, within half a channel and the legalizer's reach of a micron (station 0 also in
# the west channel), and the host units west of column 1.
set tolerance [expr {round($macro_halo * $dbu)}]
set astray {}
set stations {}
set host_east [dict get $column_west 1]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set cell_area [expr {$cell_area + [microns [$box dx]] * [microns [$box dy]]}]
    set in_spine [expr {[$box yMin] >= $spine_south && [$box yMax] <= $spine_north}]
    set in_channel [expr {[$box xMax] <= [dict get $column_west 0] && [$box yMax] <= $spine_south}]
    if {!$in_spine && !$in_channel} {
        lappend astray [$inst getName]
    }
    set name [plain_name $inst]
    if {[regexp {^gen_station\[([0-9])\]\.} $name -> column]} {
        set half [expr {([dict get $column_west 1] - [dict get $column_east 0]) / 2 + $tolerance}]
        set west [expr {$column ? [dict get $column_west $column] - $half : [$die xMin]}]
        set east [expr {[dict get $column_east $column] + $half}]
        if {[$box xMin] < $west || [$box xMax] > $east} {
            lappend stations $name
        }
    } elseif {[regexp {^(u_stream_in|u_result_out|u_regfile|u_loader|u_mbist|u_tap|u_clock_divider)\.} $name]} {
        if {[$box xMax] > $host_east} {
            lappend stations $name
        }
    }
}
rule [expr {![llength $astray]}] "cells stand only in the spine and the west channel ([llength $astray] astray, such as [lrange $astray 0 2])"
rule [expr {![llength $stations]}] "stations stand under their columns and host units at the west end ([llength $stations] do not, such as [lrange $stations 0 2])"
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
puts [format "cells and taps take %.0f of %.0f um2 of rows (%.1f%%)" $cell_area $row_area [expr {100 * $cell_area / $row_area}]]

# PINS
# Host interface and clock on the south edge at the southwest corner, JTAG, scan control and the
# top's own chains on the west edge at the spine, each partition's scan pins on the die edge
# beside it. Pins on the south and north edges are on M7, those on the west edge on M6.
set part_chains [expr {$first_scan_chain / (2 * $partition_columns)}]
foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getSigType] in {POWER GROUND}} {
        continue
    }
    set pin [lindex [$port getBPins] 0]
    set shape [lindex [$pin getBoxes] 0]
    set layer [[$shape getTechLayer] getName]
    set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
    set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
    set edge ""
    if {[$shape yMin] == [$die yMin]} {
        set edge south
    } elseif {[$shape yMax] == [$die yMax]} {
        set edge north
    } elseif {[$shape xMin] == [$die xMin]} {
        set edge west
    } elseif {[$shape xMax] == [$die xMax]} {
        set edge east
    }
    if {[regexp {^(clk|rst_n|axi_rst_n|s_|m_|axi_)} $name]} {
        rule [expr {$edge eq "south" && $x <= [dict get $column_east 0] && $layer eq $vertical_pin_layer}] \
            "pin $name is on $vertical_pin_layer at the southwest corner ($edge, $layer)"
    } elseif {[regexp {^(tck|tms|tdi|tdo|tdo_en|trst_n|scan_en|test_mode)$} $name]} {
        rule [expr {$edge eq "west" && $y > $spine_south && $y < $spine_north && $layer eq $horizontal_pin_layer}] \
            "pin $name is on $horizontal_pin_layer on the west edge at the spine ($edge, $layer)"
    } elseif {[regexp {^scan_(in|out)\[([0-9]+)\]$} $name -> direction bit]} {
        if {$bit >= $first_scan_chain} {
            rule [expr {$edge eq "west" && $y > $spine_south && $y < $spine_north && $layer eq $horizontal_pin_layer}] \
                "pin $name of the top's own chains is on the west edge at the spine ($edge, $layer)"
        } else {
            set index [expr {$bit / $part_chains}]
            set column [expr {$index / 2}]
            set side [expr {$index % 2 ? "north" : "south"}]
            rule [expr {$edge eq $side && $x >= [dict get $column_west $column] && $x <= [dict get $column_east $column] && $layer eq $vertical_pin_layer}] \
                "pin $name is on the $side edge beside partition $index ($edge, $layer)"
        }
    } else {
        rule 0 "pin $name has a planned place"
    }
}

# ROUTING LAYERS
# No signal wire or pin above M7, and M8 and M9 hold both supplies' straps.
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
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
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
                lappend high [$net getName]
            }
        }
    }
}
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$port getBPins] {
        foreach shape [$pin getBoxes] {
            if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
                lappend high [$port getName]
            }
        }
    }
}
rule [expr {![llength $high]}] "no signal wire or pin above $max_routing_layer ([llength $high], such as [lrange $high 0 2])"
foreach net {VDD VSS} {
    set layers {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia]} {
                lappend layers [[$shape getTechLayer] getName]
            }
        }
    }
    foreach layer $power_layers {
        rule [expr {$layer in $layers}] "$net has straps on $layer"
    }
}

# SCAN CHAINS
# Each of the top's chains is traced from its input port through buffers and inverters to scan
# inputs of flops, and must end on its output port having passed each scan flop once, and not
# on a synchronizer's first stage. Only the TAP's asynchronously reset flops and its status
# synchronizers on tck stay unscanned.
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
set test_clock [[$block findBTerm tck] getNet]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match spare_* [$inst getName]]} {
        continue
    }
    if {[string match SDFH* [$master getName]]} {
        lappend flops $inst
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        set tap_flop [string match u_tap.* [plain_name $inst]]
        set on_tck [expr {[[$inst findITerm CLK] getNet] eq $test_clock}]
        if {!($tap_flop && ([string match DFFASR* [$master getName]] || $on_tck))} {
            lappend plain [plain_name $inst]
        }
    }
}
rule [expr {![llength $plain]}] "every flop but the TAP's asynchronously reset ones and its synchronizers on tck is a scan flop ([llength $plain] are not, such as [lrange $plain 0 2])"

set chained 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set bit [expr {$first_scan_chain + $chain}]
    set input "scan_in\[$bit\]"
    set output "scan_out\[$bit\]"
    set length 0
    set last ""
    set net [[$block findBTerm $input] getNet]
    set ended ""
    while {$ended eq "" && $net ne "NULL"} {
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
        set last [plain_name $item]
        if {$length > [llength $flops]} {
            set ended "a loop"
            break
        }
        set net [[$item findITerm QN] getNet]
    }
    if {$net eq "NULL"} {
        set ended "an open net after $length flops"
    }
    rule [expr {$ended eq $output}] "$input leads to $output ($ended, $length flops)"
    rule [expr {$length <= $max_chain_length}] "$input has $length flops, at most $max_chain_length"
    rule [expr {![string match *meta* $last]}] "$input does not end on a synchronizer's first stage ($last)"
    incr chained $length
}
rule [expr {$chained == [llength $flops]}] "the chains pass all [llength $flops] scan flops ($chained)"

puts "top floorplan and scan rules: [llength $failures] failed"
if {[llength $failures]} {
    exit 1
}
