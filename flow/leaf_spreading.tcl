# LEAF SPREADING
# The tree builder puts a leaf buffer at the middle of its registers, so in logic packed near
# the rows' limit the leaves draw their loads' current from rails that the logic already loads.
# Densest first, a leaf whose surroundings are fuller than dense moves by up to max_move um,
# in whole microns and in pairs of rows so that it keeps its orientation: to the nearest place
# under sparse, or else to the sparsest place within reach, between south and north and no
# nearer than leaf_gap um to a leaf already placed. The surroundings are a window of 10 um by
# 10 rows, and the cells are counted by their area in bins of one row by one micron.
proc leaf_bins_add {bins_name inst sign row_height row_origin dbu} {
    upvar $bins_name bins
    set box [$inst getBBox]
    set row [expr {([$box yMin] - $row_origin) / $row_height}]
    for {set x [expr {[$box xMin] / $dbu}]} {$x * $dbu < [$box xMax]} {incr x} {
        set overlap [expr {min([$box xMax], ($x + 1) * $dbu) - max([$box xMin], $x * $dbu)}]
        foreach height_row [lrange {0 1 2 3} 0 [expr {[$box dy] / $row_height - 1}]] {
            dict incr bins "[expr {$row + $height_row}] $x" [expr {$sign * $overlap}]
        }
    }
}

# Rows outside first_allowed to last_allowed hold no cells and are left out of the window.
proc leaf_density {bins row x window_width window_rows first_allowed last_allowed dbu} {
    set area 0
    set rows 0
    set first_row [expr {max($first_allowed, $row - $window_rows / 2)}]
    set last_row [expr {min($last_allowed, $row - $window_rows / 2 + $window_rows - 1)}]
    set first_x [expr {$x - $window_width / 2}]
    for {set r $first_row} {$r <= $last_row} {incr r} {
        incr rows
        for {set column $first_x} {$column < $first_x + $window_width} {incr column} {
            if {[dict exists $bins "$r $column"]} {
                incr area [dict get $bins "$r $column"]
            }
        }
    }
    return [expr {double($area) / ($window_width * $dbu * $rows)}]
}

proc spread_leaves {leaves south north dense sparse max_move leaf_gap} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set row_origin [expr {[lindex [[lindex [$block getRows] 0] getOrigin] 1] % $row_height}]
    set window_width 10
    set window_rows 10
    set first_allowed [expr {($south - $row_origin + $row_height - 1) / $row_height}]
    set last_allowed [expr {($north - $row_origin) / $row_height - 1}]
    set bins {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || ![$inst isPlaced]} {
            continue
        }
        leaf_bins_add bins $inst 1 $row_height $row_origin $dbu
    }
    set ranked {}
    foreach inst $leaves {
        set box [$inst getBBox]
        set row [expr {([$box yMin] - $row_origin) / $row_height}]
        set x [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
        lappend ranked [list $inst [leaf_density $bins $row $x $window_width $window_rows $first_allowed $last_allowed $dbu]]
    }
    # Candidate places, nearest first: whole rows in pairs and whole microns.
    set offsets {}
    set max_rows [expr {int($max_move * $dbu / $row_height) / 2 * 2}]
    for {set rows -$max_rows} {$rows <= $max_rows} {incr rows 2} {
        for {set microns -$max_move} {$microns <= $max_move} {incr microns} {
            set distance [expr {hypot($rows * $row_height / double($dbu), $microns)}]
            if {$distance > 0 && $distance <= $max_move} {
                lappend offsets [list $rows $microns $distance]
            }
        }
    }
    set offsets [lsort -real -index 2 $offsets]

    set placed_at {}
    set moved 0
    foreach entry [lsort -real -decreasing -index 1 $ranked] {
        lassign $entry inst density
        set box [$inst getBBox]
        set row [expr {([$box yMin] - $row_origin) / $row_height}]
        set x [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
        set target [list $row 0]
        if {$density > $dense} {
            set best $density
            foreach offset $offsets {
                lassign $offset rows microns
                set candidate [expr {$row + $rows}]
                set bottom [expr {$row_origin + $candidate * $row_height}]
                if {$bottom < $south || $bottom + [$box dy] > $north} {
                    continue
                }
                set near 0
                foreach other $placed_at {
                    lassign $other other_x other_row
                    if {hypot($other_x - $x - $microns, ($other_row - $candidate) * $row_height / double($dbu)) < $leaf_gap} {
                        set near 1
                        break
                    }
                }
                if {$near} {
                    continue
                }
                set candidate_density [leaf_density $bins $candidate [expr {$x + $microns}] $window_width $window_rows $first_allowed $last_allowed $dbu]
                if {$candidate_density < $best} {
                    set best $candidate_density
                    set target [list $candidate $microns]
                    if {$candidate_density < $sparse} {
                        break
                    }
                }
            }
        }
        lassign $target target_row microns
        if {$target_row != $row || $microns != 0} {
            leaf_bins_add bins $inst -1 $row_height $row_origin $dbu
            $inst setLocation [expr {[$box xMin] + $microns * $dbu}] [expr {$row_origin + $target_row * $row_height}]
            leaf_bins_add bins $inst 1 $row_height $row_origin $dbu
            incr moved
        }
        lappend placed_at [list [expr {$x + $microns}] $target_row]
    }
    puts "clock supply: $moved of [llength $leaves] leaf buffers moved out of dense logic"
    return $moved
}
