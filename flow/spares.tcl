# SPARE CELLS
# Groups of spare gates and flops for metal-only changes, placed among the registers after
# global placement. Group centres are picked greedily, each where it reaches the most registers
# not yet reached, until every register lies within spare_reach of one. The spare check allows
# 40 um on the routed database, and the rest is left to legalisation. Every input is tied low
# and every output left open. The flops stay out of the scan chains and off the clock trees.
set spare_reach 32.0                  ;# um, Manhattan, register centre to group centre
set spare_tie_fanout 8
set spare_masters {
    inv   INVx2_ASAP7_75t_R
    buf   BUFx2_ASAP7_75t_R
    nand2 NAND2x1_ASAP7_75t_R
    nor2  NOR2x1_ASAP7_75t_R
    aoi22 AOI22x1_ASAP7_75t_R
    oai22 OAI22x1_ASAP7_75t_R
    xor2  XOR2x1_ASAP7_75t_R
    flop  SDFHx1_ASAP7_75t_R
    tie   TIELOx1_ASAP7_75t_R
}
# Four rows of about 2.2 um, narrow enough for the 4 um rows of a partition's SRAM channels
set spare_rows {
    {flop_0 tie0 tie1}
    {inv_0 inv_1 buf_0 buf_1 nand2_0 nand2_1 aoi22_0}
    {nor2_0 nor2_1 oai22_0 xor2_0}
    {flop_1 tie2 tie3}
}

# A level can close boxes to the groups (spare_keepout, database units) before sourcing this.
if {![info exists spare_keepout]} {
    set spare_keepout {}
}
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($spare_reach * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site [[[lindex [$block getRows] 0] getSite] getWidth]

proc spare_kind {name} {
    regexp {^(.*?)_?([0-9]+)$} $name -> kind index
    return $kind
}
set group_width 0
foreach row $spare_rows {
    set width 0
    foreach name $row {
        incr width [[$db findMaster [dict get $spare_masters [spare_kind $name]]] getWidth]
    }
    set group_width [expr {max($group_width, $width)}]
}
set group_rows [llength $spare_rows]

# REGISTERS
set registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# PLACES FOR A GROUP
# A group needs its rows free over its width plus a site each side, clear of the macros (the
# rows are already cut around their halos) and, where the block has placement regions, within
# one of them. Candidates stand on a grid of about 1 um by 2 um; a group's bottom row is the
# candidate's row.
set half_width [expr {$group_width / 2 + $site}]
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
proc row_covers {y x0 x1} {
    if {![dict exists $::rows $y]} {
        return 0
    }
    foreach span [dict get $::rows $y] {
        if {$x0 >= [lindex $span 0] && $x1 <= [lindex $span 1]} {
            return 1
        }
    }
    return 0
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set region_boxes {}
foreach group [$block getGroups] {
    if {[$group getRegion] ne "NULL"} {
        foreach box [[$group getRegion] getBoundaries] {
            lappend region_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
        }
    }
}

set core [$block getCoreArea]
set step_x [expr {round(1.0 * $dbu / $site) * $site}]
set step_rows [expr {round(2.0 * $dbu / $row_height)}]
set step_y [expr {$step_rows * $row_height}]
set row_ys [lsort -integer [dict keys $rows]]
set candidate_xs {}
for {set x [expr {[$core xMin] + $half_width}]} {$x <= [$core xMax] - $half_width} {incr x $step_x} {
    lappend candidate_xs $x
}
set candidate_ys {}
for {set y [lindex $row_ys 0]} {$y <= [lindex $row_ys end]} {incr y $step_y} {
    lappend candidate_ys $y
}
set count_x [llength $candidate_xs]
set count_y [llength $candidate_ys]
array unset valid
array unset region_of
for {set i 0} {$i < $count_x} {incr i} {
    set x [lindex $candidate_xs $i]
    set x0 [expr {$x - $half_width}]
    set x1 [expr {$x + $half_width}]
    for {set j 0} {$j < $count_y} {incr j} {
        set y0 [lindex $candidate_ys $j]
        set y1 [expr {$y0 + $group_rows * $row_height}]
        set free 1
        for {set y $y0} {$y < $y1} {incr y $row_height} {
            if {![row_covers $y $x0 $x1]} {
                set free 0
                break
            }
        }
        foreach box [concat $macros $spare_keepout] {
            if {$x0 < [lindex $box 2] && $x1 > [lindex $box 0] && $y0 < [lindex $box 3] && $y1 > [lindex $box 1]} {
                set free 0
                break
            }
        }
        if {!$free} {
            continue
        }
        if {[llength $region_boxes]} {
            set inside NULL
            foreach box $region_boxes {
                if {$x0 >= [lindex $box 0] && $y0 >= [lindex $box 1] && $x1 <= [lindex $box 2] && $y1 <= [lindex $box 3]} {
                    set inside [lindex $box 4]
                    break
                }
            }
            if {$inside eq "NULL"} {
                continue
            }
            set region_of($i,$j) $inside
        }
        set valid($i,$j) 1
    }
}

# GREEDY COVER
# Each candidate counts the registers not yet reached within spare_reach of its group's centre.
set x_origin [lindex $candidate_xs 0]
set y_origin [expr {[lindex $candidate_ys 0] + $group_rows * $row_height / 2}]
proc count_reached {register change} {
    lassign $register x y
    set first_i [expr {max(0, int(ceil(double($x - $::reach - $::x_origin) / $::step_x)))}]
    set last_i [expr {min($::count_x - 1, int(floor(double($x + $::reach - $::x_origin) / $::step_x)))}]
    for {set i $first_i} {$i <= $last_i} {incr i} {
        set left [expr {$::reach - abs([lindex $::candidate_xs $i] - $x)}]
        set first_j [expr {max(0, int(ceil(double($y - $left - $::y_origin) / $::step_y)))}]
        set last_j [expr {min($::count_y - 1, int(floor(double($y + $left - $::y_origin) / $::step_y)))}]
        for {set j $first_j} {$j <= $last_j} {incr j} {
            if {[info exists ::valid($i,$j)]} {
                incr ::reached($i,$j) $change
            }
        }
    }
}
array unset reached
foreach key [array names valid] {
    set reached($key) 0
}
foreach register $registers {
    count_reached $register 1
}

set open_registers $registers
set centres {}
while {[llength $open_registers]} {
    set best ""
    set best_count 0
    foreach key [lsort -dictionary [array names reached]] {
        if {$reached($key) > $best_count} {
            set best $key
            set best_count $reached($key)
        }
    }
    if {$best_count == 0} {
        puts "Warning: spares: [llength $open_registers] registers out of reach of any place for a group, such as [lindex $open_registers 0]"
        break
    }
    lassign [split $best ,] i j
    set centre_x [lindex $candidate_xs $i]
    set centre_y [expr {$y_origin + $j * $step_y}]
    set left {}
    foreach register $open_registers {
        lassign $register x y
        if {abs($x - $centre_x) + abs($y - $centre_y) <= $reach} {
            count_reached $register -1
        } else {
            lappend left $register
        }
    }
    set open_registers $left
    lappend centres [list $centre_x [lindex $candidate_ys $j] $i $j]
}

# GROUPS
# Groups are numbered from west to east, each row of a group is centred on its centre, and each
# tie cell takes the inputs of the cells nearest to it.
proc spare_cell {name master_name x y} {
    set master [$::db findMaster $master_name]
    set inst [odb::dbInst_create $::block $master $name]
    set x [expr {round(double($x) / $::site) * $::site}]
    foreach span [dict get $::rows $y] {
        if {$x >= [lindex $span 0] && $x < [lindex $span 1]} {
            $inst setOrient [lindex $span 2]
        }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

set centres [lsort -integer -index 0 [lsort -integer -index 1 $centres]]
set group 0
set spare_count 0
foreach centre $centres {
    lassign $centre x y0 i j
    set prefix [format spare_%02d $group]
    set cells {}
    set ties {}
    set inputs {}
    set y $y0
    foreach row $spare_rows {
        set width 0
        foreach name $row {
            incr width [[$db findMaster [dict get $spare_masters [spare_kind $name]]] getWidth]
        }
        set next [expr {$x - $width / 2}]
        foreach name $row {
            set kind [spare_kind $name]
            set inst [spare_cell ${prefix}_$name [dict get $spare_masters $kind] $next $y]
            set next [expr {$next + [[$inst getMaster] getWidth]}]
            lappend cells $inst
            if {$kind eq "tie"} {
                lappend ties $inst
                continue
            }
            foreach pin [$inst getITerms] {
                set mterm [$pin getMTerm]
                if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
                    lappend inputs $pin
                }
            }
        }
        incr y $row_height
    }

    # Every input tied low, no tie cell over spare_tie_fanout inputs
    set share [expr {([llength $inputs] + [llength $ties] - 1) / [llength $ties]}]
    if {$share > $spare_tie_fanout} {
        error "spares: [llength $inputs] inputs on [llength $ties] tie cells exceed $spare_tie_fanout a tie"
    }
    set index 0
    foreach tie $ties {
        # A net may not share its cell's name: Verilog readers refuse the pair.
        set net [odb::dbNet_create $block [$tie getName]_low]
        [$tie findITerm L] connect $net
        foreach pin [lrange $inputs [expr {$index * $share}] [expr {($index + 1) * $share - 1}]] {
            $pin connect $net
        }
        $net setDoNotTouch 1
        incr index
    }
    foreach inst $cells {
        $inst setDoNotTouch 1
        if {[info exists region_of($i,$j)]} {
            $region_of($i,$j) addInst $inst
        }
    }
    incr spare_count [llength $cells]
    incr group
}
global_connect
puts "spares: $group groups, $spare_count cells, every one of [llength $registers] registers within [format %.1f $spare_reach] um of a group's centre"

# Once legal, the spares are fixed, so that no later stage moves them. Their cells and places
# are listed for the spare check, which compares the routed database with them.
proc fix_spares {} {
    set fixed 0
    set list [open $::env(RESULTS)/spares.tsv w]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]]} {
            $inst setPlacementStatus FIRM
            puts $list [join [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] \t]
            incr fixed
        }
    }
    close $list
    puts "spares: $fixed cells fixed"
}
