source flow/top_settings.tcl
source flow/libraries.tcl
read_liberty $::env(PARTITION_LIB)
read_db $::env(RESULTS)/floorplan.odb
source flow/constraints.tcl

# The platform gives M8 and M9 no resistance; these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# The bumps feed an M9 and M8 mesh over the whole die: straps of 1.6 um, each net every 5.2 um,
# which is as close as the 1 um spacing of wide M8 and M9 wires allows. The grid is sized for the
# plan's 3.9 W/mm2 over the SRAM clusters at 1.25 times the load (6.2 A/mm2 at 0.63 V), which
# also covers the 2.9 W/mm2 elsewhere. At 0.4 ohm a square, each layer spreads as a sheet of
# 1.3 ohm a square, and a bump's 15.5 mA drops about 5 mV across its 50 um cell, a third of the
# top's share (2.6% of 0.63 V, 16.4 mV).
# In the spine and the west channel the cells' M1 and M2 rails join M5 straps, each net every
# 2.7 um, which reach M8 through stacked vias. M6 and M7 there are left to the buses. With the
# partitions at 2.9 W/mm2, an estimate on the placed top put VDD's worst drop at the dense west
# end of the spine: 6.6 mV with M5 straps every 5.4 um, 3.9 mV at 2.7 um.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
set strap_pitch 2.7
set strap_offset 0.3
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 1.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 1.0

# The host units and the clock tap of their registers fill the spine under column 0, and their
# leaf buffers gave the top's worst VDD drop at commit 1a27344 (4.8 mV at 1.25 times), much of it
# in the two-cut stacks from M5 to M8 and in the rails. A second set of M5 straps halfway between
# the first, there only, doubles the stacks and halves the rails' run to a strap. It takes M5
# tracks alone, because the new stacks' pads on M6 stand on the M6 tracks under the M8 straps,
# which the first set's pads already break every 2.7 um.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set host_west [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master && [[$inst getBBox] xMin] < $host_west} {
        set host_west [[$inst getBBox] xMin]
        set host_east [[$inst getBBox] xMax]
    }
}
set host_offset [expr {$strap_offset + $strap_pitch / 2}]
set host_first [expr {$host_offset + $strap_pitch * ceil((double($host_west) / $dbu - $host_offset) / $strap_pitch)}]
set host_straps [expr {int((double($host_east) / $dbu - $host_first) / $strap_pitch) + 1}]
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $host_first \
    -number_of_straps $host_straps
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# Two rows of cuts keep each stack's pads on M6 and M7 to a few tracks of the spine's buses.
# The cut pitch of 78 nm keeps V6 cuts 46 nm apart: pdngen's default array breaks the kit's
# 45 nm V6 spacing.
add_pdn_connect -grid top -layers {M5 M8} -max_rows 2 -cut_pitch {0.078 0.078}
# Denser V8 arrays break the kit's rules.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# PARTITION GRID
# The partitions' supply pins are M6 straps (0.288 um, each net every 5.4 um), which M7 straps of
# 0.544 um, the widest the kit allows, join to M8. M7 carries most of the current from the M8
# mesh down to the pins, and its straps set the drop at the partitions' pins: at commit b7c3106,
# with each net every 10.8 um, the far column's VSS pins dropped 6.4 mV at 1.25 times the load,
# and 4.0 mV with M7 made lossless. Partition 0 keeps M7 for the host wires that climb over it to
# the spine (about 17% of its tracks), so its straps stand each net every 5.4 um. Over the other
# partitions M7 carries a few scan wires only, and each net's straps stand every 1.8 um, 0.3 um
# apart in a pair, which leaves 0.3 and 0.4 um gaps for those wires.
# The halo, the rows' own, ends the spine's M5 straps short of the partitions' pin edges: ending
# at the edge, beside the pins' M5 wires, they broke M5 spacing there.
set host_partition {}
set other_partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
        # The grid commands read an instance name as a pattern twice over, so its escapes are
        # doubled twice.
        set name [string map {\\ \\\\\\} [$inst getName]]
        if {[[$inst getBBox] xMin] == $host_west && [[$inst getBBox] yMin] < [[$block getDieArea] yMax] / 2} {
            lappend host_partition $name
        } else {
            lappend other_partitions $name
        }
    }
}
if {[llength $host_partition] != 1 || [llength $other_partitions] != 7} {
    error "partition grid: found [llength $host_partition] host and [llength $other_partitions] other partitions"
}
foreach grid {host_partition other_partitions} pitch {5.4 1.8} spacing {0.6 0.3} {
    define_pdn_grid -name $grid -voltage_domains CORE -macro -instances [set $grid] -grid_over_pg_pins \
        -halo [list $macro_halo $macro_halo_y]
    add_pdn_stripe -grid $grid -layer M7 -width 0.544 -spacing $spacing -pitch $pitch -offset 2.0
    # V6 cuts closer than 45 nm break the kit's spacing rule, which pdngen's default arrays do.
    add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch {0.34 0.08}
    add_pdn_connect -grid $grid -layers {M7 M8}
}

pdngen

# SUPPLY CHECK
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $::env(RESULTS)/power_grid_$net.rpt
}

# BUMPS
# Each rail's bumps stand on a 50 um grid centred on the die, VSS half a pitch from VDD in x
# and y. Sign-off feeds each bump at points on the M9 straps of its net under its 16 um pad, at
# the middle and near both ends of the pad.
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
proc bump_positions {width shift} {
    set count [expr {int(($width - $::bump_pad) / $::bump_pitch) + 1}]
    set first [expr {($width - ($count - 1) * $::bump_pitch) / 2 + $shift}]
    set positions {}
    for {set index -1} {$index <= $count} {incr index} {
        set position [expr {$first + $index * $::bump_pitch}]
        if {$position >= $::bump_pad / 2 && $position <= $width - $::bump_pad / 2} {
            lappend positions $position
        }
    }
    return $positions
}
set half_pad [expr {$bump_pad / 2}]
set bumps {}
foreach net {VDD VSS} shift [list 0 [expr {$bump_pitch / 2}]] {
    foreach x [bump_positions $die_width $shift] {
        foreach y [bump_positions $die_height $shift] {
            dict lappend bumps $net [list $x $y]
        }
    }
}

set sources {}
foreach net {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
                lappend straps [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
            }
        }
    }
    set points {}
    foreach bump [dict get $bumps $net] {
        lassign $bump x y
        foreach strap [lsort -real -unique $straps] {
            if {abs($strap - $x) <= $half_pad} {
                foreach step {-0.75 0 0.75} {
                    lappend points [format {["M9", %.3f, %.3f]} $strap [expr {$y + $step * $half_pad}]]
                }
            }
        }
    }
    if {![llength $points]} {
        error "bumps: no M9 strap of $net under any bump"
    }
    dict set sources $net $points
}
set toml [open $::env(BUMPS) w]
puts $toml "# Generated by flow/top_power_grid.tcl (make LEVEL=efa_top power_grid): the bumps' feed points."
puts $toml "\[power\]"
dict for {net points} $sources {
    puts $toml "sources.$net = \[\n  [join $points ",\n  "],\n\]"
}
close $toml

write_db $::env(RESULTS)/power_grid.odb
write_def $::env(RESULTS)/power_grid.def
