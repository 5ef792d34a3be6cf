source flow/settings.tcl
source flow/libraries.tcl
read_db $::env(RESULTS)/floorplan.odb
source flow/constraints.tcl

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 under every row, M5 straps about every 2.8 um and M6 straps every 5.4 um,
# which are also the partition's supply pins. The drop is set by the thin rails between M5
# straps. The worst of it is at the clock and address drivers of each SRAM, which stand at the
# ends of the channel rows beside its pins, so the M5 straps repeat eight times in each column
# pitch of the cluster and every channel has a strap pair over those row ends.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set columns {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        lappend columns [[$inst getBBox] xMin]
    }
}
set columns [lsort -integer -unique $columns]
set column_pitch [expr {double([lindex $columns 1] - [lindex $columns 0]) / $dbu}]
set strap_pitch [expr {round($column_pitch / 8 * 1000) / 1000.0}]
set strap_width 0.12
set strap_spacing 0.072
set row_end [expr {double([lindex $columns 0]) / $dbu - $macro_halo}]
set core_west [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set core_south [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set first_strap [expr {$row_end - 0.3 - $strap_width - $strap_spacing}]
set strap_offset [expr {round(fmod($first_strap - $core_west, $strap_pitch) * 1000) / 1000.0}]
puts "power grid: M5 straps every $strap_pitch um from $strap_offset um"

define_pdn_grid -name core -voltage_domains CORE -pins $power_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Both SRAM rows have their clock pins at the seam between the rows, so the tree puts two leaf
# buffers of each channel in the abutting rows there, on one shared rail. One more pair of M6
# straps along the seam feeds them from above. Like the others, it is a pair of supply pins.
set seam [expr {double([[$block getDieArea] yMax]) / $dbu}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master && [$inst getOrient] eq "MX"} {
        set seam [expr {min($seam, double([[$inst getBBox] yMin]) / $dbu)}]
    }
}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 \
    -offset [expr {$seam - $core_south - (0.288 + 0.096) / 2}] -number_of_straps 1
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# The SRAMs' M4 supply rails join the M5 straps that cross them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# HOT SPOT STRAPS
# Short M5 straps halfway between the grid's own, over the tiles that dropped most in the run
# of commit 1a27344 (the rule and the list are in Static IR drop, under Hot spots). Each runs
# between the M6 straps of its net just south and north of its tile, which keeps it clear of
# the pin band, and none is drawn over an SRAM or its halo. The tiles hold leaf clock buffers
# and drivers that placement moves, so the list follows the hot spots of the last full run.
set hot_tiles {
    {130 110 155 120 "leaf clock buffers of the accumulators, under the result pins"}
    {75 90 80 95 "a leaf clock buffer north of the SRAM cluster"}
    {45 40 55 55 "address drivers and leaf clock buffers in the channel of SRAM column 2"}
    {70 40 75 45 "leaf clock buffers in the channel of SRAM column 3"}
    {150 45 160 50 "clock tree buffers of the Newtonian unit"}
    {100 20 105 25 "a clock tree buffer of the corner registers"}
}
set halo [expr {round($macro_halo * $dbu)}]
set sram_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        set box [$inst getBBox]
        lappend sram_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}] \
            [expr {[$box yMin] - $halo}] [expr {[$box yMax] + $halo}]]
    }
}

# The M6 straps are pins, which pdngen keeps as pin shapes and not as wires.
proc strap_centres {net layer axis} {
    set net [[ord::get_db_block] findNet $net]
    set boxes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                lappend boxes $box
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            lappend boxes {*}[$bpin getBoxes]
        }
    }
    set centres {}
    foreach box $boxes {
        if {[[$box getTechLayer] getName] eq $layer} {
            lappend centres [expr {$axis eq "x" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
        }
    }
    return [lsort -integer -unique $centres]
}

set m5 [[ord::get_db_tech] findLayer M5]
set half_width [expr {round($strap_width * $dbu / 2)}]
set m6_half_width [expr {round(0.288 * $dbu / 2)}]
set hot_straps 0
foreach net {VDD VSS} {
    set m5_straps [strap_centres $net M5 x]
    set m6_straps [strap_centres $net M6 y]
    set swire [lindex [[$block findNet $net] getSWires] 0]
    foreach tile $hot_tiles {
        lassign [lmap value [lrange $tile 0 3] {expr {round($value * $dbu)}}] west south east north
        set bottom [lindex $m6_straps 0]
        set top [lindex $m6_straps end]
        foreach y $m6_straps {
            if {$y <= $south} {
                set bottom $y
            }
            if {$y >= $north && $y < $top} {
                set top $y
            }
        }
        foreach left [lrange $m5_straps 0 end-1] right [lrange $m5_straps 1 end] {
            set x [expr {($left + $right) / 2}]
            if {$x < $west || $x > $east} {
                continue
            }
            set over_sram 0
            foreach sram $sram_boxes {
                lassign $sram sram_west sram_east sram_south sram_north
                if {$x + $half_width > $sram_west && $x - $half_width < $sram_east
                        && $top > $sram_south && $bottom < $sram_north} {
                    set over_sram 1
                }
            }
            if {!$over_sram} {
                odb::dbSBox_create $swire $m5 [expr {$x - $half_width}] [expr {$bottom - $m6_half_width}] \
                    [expr {$x + $half_width}] [expr {$top + $m6_half_width}] STRIPE
                incr hot_straps
            }
        }
    }
}
puts "power grid: $hot_straps M5 straps over the hot spots"

# A second pass over the existing wires joins the new straps to the rails and to the M6 straps.
# The other crossings have their vias already, and it adds none there.
pdngen -reset
define_pdn_grid -name hot_spots -existing
add_pdn_connect -grid hot_spots -layers {M2 M5}
add_pdn_connect -grid hot_spots -layers {M5 M6}
pdngen -dont_add_pins

# SUPPLY CHECK
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $::env(RESULTS)/power_grid_$net.rpt
}

write_db $::env(RESULTS)/power_grid.odb
write_def $::env(RESULTS)/power_grid.def
