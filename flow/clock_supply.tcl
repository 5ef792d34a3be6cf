# CLOCK BUFFER SPREADING
# Two large clock cells on one shared rail draw the clock's current into the same short run of
# rail. The upper one moves up two rows (the lower one down, if the upper one is fixed), which
# keeps its orientation, and the legaliser then finds it a free site there.
proc clock_cells {pattern} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[$inst isPlaced] && [regexp $pattern $master]
                && ([string match clkbuf* [$inst getName]] || [string match clk_* [$inst getName]] || [string match ICG* $master])} {
            lappend cells $inst
        }
    }
    return $cells
}

proc spread_clock_cells {pattern} {
    set block [ord::get_db_block]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set cells [clock_cells $pattern]
    set moved 0
    foreach lower $cells {
        foreach upper $cells {
            set low [$lower getBBox]
            set up [$upper getBBox]
            if {[$up yMin] != [$low yMax] || [$up xMin] >= [$low xMax] || [$low xMin] >= [$up xMax]} {
                continue
            }
            if {![$upper isFixed]} {
                $upper setLocation [$up xMin] [expr {[$up yMin] + 2 * $row_height}]
                incr moved
            } elseif {![$lower isFixed]} {
                $lower setLocation [$low xMin] [expr {[$low yMin] - 2 * $row_height}]
                incr moved
            }
        }
    }
    puts "clock supply: $moved clock cells moved off a shared rail"
    return $moved
}

# CLOCK BUFFER STRAPS
# Each large clock cell gets an M5 strap pair straight over it, from the strap of each net on
# the layer above (M6 in a partition, M8 at the top) below it to the one above it, so that its
# current leaves the thin M1 and M2 rails at once. The pairs stand on quarters of the grid's M5
# strap pitch, so a quarter pitch or more from any other pair, and a strap already on that track
# is extended over the cell instead. No strap is drawn over the keep-out areas, the macros and
# their halos. The caller joins the new straps to the grid.
proc m5_strap_boxes {net} {
    set boxes {}
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
                lappend boxes $box
            }
        }
    }
    return $boxes
}

proc strap_centres {net layer} {
    set boxes {}
    set net [[ord::get_db_block] findNet $net]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            lappend boxes $box
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            lappend boxes {*}[$bpin getBoxes]
        }
    }
    set centres {}
    foreach box $boxes {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
            lappend centres [expr {([$box yMin] + [$box yMax]) / 2}]
            set ::strap_half_width [expr {[$box dy] / 2}]
        }
    }
    return [lsort -integer -unique $centres]
}

proc m5_quarter_grid {} {
    set tracks {}
    foreach net {VDD VSS} {
        set centres {}
        foreach box [m5_strap_boxes $net] {
            lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
        }
        dict set tracks $net [lsort -integer -unique $centres]
    }
    set steps {}
    foreach left [lrange [dict get $tracks VSS] 0 end-1] right [lrange [dict get $tracks VSS] 1 end] {
        dict incr steps [expr {$right - $left}]
    }
    set pitch [lindex [lsort -stride 2 -index 1 -integer -decreasing $steps] 0]
    set first_vss [lindex [dict get $tracks VSS] 0]
    set vdd_offset [expr {[lindex [dict get $tracks VDD] 0] - $first_vss}]
    while {abs($vdd_offset) > $pitch / 4} {
        set vdd_offset [expr {$vdd_offset > 0 ? $vdd_offset - $pitch : $vdd_offset + $pitch}]
    }
    return [list $first_vss $pitch $vdd_offset]
}

# The pair nearest to a cell's centre, as the x of its VSS strap.
proc pair_for_cell {grid inst} {
    lassign $grid first_vss pitch vdd_offset
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set quarter [expr {round(double($centre - $first_vss - $vdd_offset / 2.0) / ($pitch / 4.0))}]
    return [expr {$first_vss + round($quarter * $pitch / 4.0)}]
}

proc align_clock_cells {pattern} {
    set block [ord::get_db_block]
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set grid [m5_quarter_grid]
    set vdd_offset [lindex $grid 2]
    set moved 0
    foreach inst [clock_cells $pattern] {
        if {[$inst isFixed]} {
            continue
        }
        set box [$inst getBBox]
        set pair_centre [expr {[pair_for_cell $grid $inst] + $vdd_offset / 2}]
        set x [expr {$site * round(double($pair_centre - [$box dx] / 2) / $site)}]
        if {$x != [$box xMin]} {
            $inst setLocation $x [$box yMin]
            incr moved
        }
    }
    puts "clock supply: $moved clock cells centred under their strap pair"
}

proc clock_buffer_straps {pattern keep_out upper_layer} {
    cell_straps [clock_cells $pattern] $keep_out $upper_layer "clock cells"
}

proc cell_straps {cells keep_out upper_layer label} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set m5 [[ord::get_db_tech] findLayer M5]

    # The grid's own pitch is the most common step between the M5 straps of a net.
    set tracks {}
    foreach net {VDD VSS} {
        set centres {}
        foreach box [m5_strap_boxes $net] {
            lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
            set width [$box dx]
        }
        dict set tracks $net [lsort -integer -unique $centres]
    }
    set steps {}
    foreach left [lrange [dict get $tracks VSS] 0 end-1] right [lrange [dict get $tracks VSS] 1 end] {
        dict incr steps [expr {$right - $left}]
    }
    set pitch [lindex [lsort -stride 2 -index 1 -integer -decreasing $steps] 0]
    set first_vss [lindex [dict get $tracks VSS] 0]
    set vdd_offset [expr {[lindex [dict get $tracks VDD] 0] - $first_vss}]
    while {abs($vdd_offset) > $pitch / 4} {
        set vdd_offset [expr {$vdd_offset > 0 ? $vdd_offset - $pitch : $vdd_offset + $pitch}]
    }
    set half_width [expr {$width / 2}]
    set upper [dict create VDD [strap_centres VDD $upper_layer] VSS [strap_centres VSS $upper_layer]]
    set upper_half_width $::strap_half_width
    set m5_boxes [dict create VDD [m5_strap_boxes VDD] VSS [m5_strap_boxes VSS]]

    set added 0
    set extended 0
    set covered 0
    set blocked 0
    foreach inst $cells {
        set box [$inst getBBox]
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        set quarter [expr {round(double($centre - $first_vss - $vdd_offset / 2.0) / ($pitch / 4.0))}]
        set vss_x [expr {$first_vss + round($quarter * $pitch / 4.0)}]
        foreach net {VSS VDD} x [list $vss_x [expr {$vss_x + $vdd_offset}]] {
            set bottom ""
            set top ""
            foreach y [dict get $upper $net] {
                if {$y <= [$box yMin]} {
                    set bottom $y
                }
                if {$y >= [$box yMax] && $top eq ""} {
                    set top $y
                }
            }
            # Beside a macro, or past the outermost strap above, the strap may end at the cell on
            # one side, fed by the strap above on the other.
            set rail_margin [expr {round(0.054 * $dbu)}]
            set spans {}
            if {$bottom ne "" && $top ne ""} {
                lappend spans [list [expr {$bottom - $upper_half_width}] [expr {$top + $upper_half_width}]]
            }
            if {$top ne ""} {
                lappend spans [list [expr {[$box yMin] - $rail_margin}] [expr {$top + $upper_half_width}]]
            }
            if {$bottom ne ""} {
                lappend spans [list [expr {$bottom - $upper_half_width}] [expr {[$box yMax] + $rail_margin}]]
            }
            set span ""
            foreach candidate $spans {
                lassign $candidate south north
                set over_keep_out 0
                foreach area $keep_out {
                    lassign $area west east area_south area_north
                    if {$x + $half_width > $west && $x - $half_width < $east && $north > $area_south && $south < $area_north} {
                        set over_keep_out 1
                    }
                }
                if {!$over_keep_out} {
                    set span $candidate
                    break
                }
            }
            if {$span eq ""} {
                incr blocked
                continue
            }
            lassign $span south north
            set on_track 0
            set over_cell 0
            foreach strap [dict get $m5_boxes $net] {
                if {abs(([$strap xMin] + [$strap xMax]) / 2 - $x) <= 1} {
                    set on_track 1
                    if {[$strap yMin] <= [$box yMin] && [$strap yMax] >= [$box yMax]} {
                        set over_cell 1
                    }
                }
            }
            if {$over_cell} {
                incr covered
                continue
            }
            dict lappend m5_boxes $net [odb::dbSBox_create [lindex [[$block findNet $net] getSWires] 0] $m5 \
                [expr {$x - $half_width}] $south [expr {$x + $half_width}] $north STRIPE]
            if {$on_track} {
                incr extended
            } else {
                incr added
            }
        }
    }
    puts "supply straps: $added M5 straps added and $extended extended over [llength $cells] $label, $covered already over them, $blocked kept out"
}
