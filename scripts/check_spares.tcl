proc require {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "spares: $name is not set"
    }
    return $::env($name)
}

set level [require LEVEL]
set database [require DATABASE]
set max_distance [require MAX_DISTANCE_UM]
if {![file readable $database]} {
    error "spares: cannot read $database"
}
read_db $database

# USED SPARES
# After a metal-only ECO, the spares that its change list names are used: their pins may be on
# any net, and the rest must still be as placed. The distances to the remaining spares are then
# printed, not judged, since the rule holds for the base layout.
set used {}
if {[info exists ::env(USED)] && $::env(USED) ne ""} {
    set file [open $::env(USED)]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*connect\s+(spare_\S+)\s} $line -> name]} {
            dict set used $name 1
        }
    }
    close $file
    if {![dict size $used]} {
        error "spares: $::env(USED) names no spare"
    }
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}

# CONTENT OF A GROUP
set group_kinds {
    inv   {2 {^INV}}
    buf   {2 {^BUF}}
    nand2 {2 {^NAND2}}
    nor2  {2 {^NOR2}}
    aoi22 {1 {^AOI22}}
    oai22 {1 {^OAI22}}
    xor2  {1 {^X(N)?OR2}}
    flop  {2 {^SDFH}}
    tie   {1 {^TIELO}}
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# SPARES AND REGISTERS
set groups {}
set registers {}
set spare_area 0.0
set spare_count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[regexp {^spare_([0-9]+)_([a-z0-9]+?)_?([0-9]+)$} $name -> group kind index]} {
        if {![dict exists $group_kinds $kind]} {
            lappend faults "$name is of no known kind"
            continue
        }
        if {![regexp [lindex [dict get $group_kinds $kind] 1] [$master getName]]} {
            lappend faults "$name is a [$master getName], not a $kind"
        }
        dict lappend groups $group $kind $inst
        set box [$inst getBBox]
        set spare_area [expr {$spare_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
        incr spare_count
        continue
    }
    if {[string match spare_* $name]} {
        lappend faults "$name does not follow the spare names"
        continue
    }
    if {![$master isBlock] && [$master isSequential] && ![string match ICG* [$master getName]]} {
        lappend registers $inst
    }
}
if {![dict size $groups]} {
    error "spares: no spare cell in $database"
}
if {![llength $registers]} {
    error "spares: no register in $database"
}

# GROUPS, TIES AND PINS
# Every input of a spare is on a net driven by one of the group's tie cells, every output is
# open, and every spare is fixed and kept from repair.
set flops {}
set gate_centres {}
dict for {group members} $groups {
    set counts {}
    set gate_x 0.0
    set gate_y 0.0
    set gates 0
    foreach {kind inst} $members {
        dict incr counts $kind
        set name [$inst getName]
        if {![$inst isFixed]} {
            lappend faults "$name is [$inst getPlacementStatus], not fixed"
        }
        if {![$inst isDoNotTouch]} {
            lappend faults "$name is not dont_touch"
        }
        if {[dict exists $used $name]} {
            dict set used $name [$inst getMaster]
            continue
        }
        foreach pin [$inst getITerms] {
            set mterm [$pin getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            set net [$pin getNet]
            set pin_name "$name/[$mterm getName]"
            if {[$mterm getIoType] eq "OUTPUT" && $kind ne "tie" && $net ne "NULL"} {
                lappend faults "$pin_name is connected to [$net getName]"
            }
            if {[$mterm getIoType] ne "INPUT"} {
                continue
            }
            set tied 0
            if {$net ne "NULL"} {
                foreach other [$net getITerms] {
                    set driver [$other getInst]
                    if {[$other isOutputSignal] && [string match spare_${group}_tie* [$driver getName]]
                            && [string match TIELO* [[$driver getMaster] getName]]} {
                        set tied 1
                    }
                }
            }
            if {!$tied} {
                lappend faults "$pin_name is not on a tie net of its group"
            }
        }
        lassign [centre $inst] x y
        if {$kind eq "flop"} {
            lappend flops [list $x $y $name]
        } elseif {$kind ne "tie"} {
            set gate_x [expr {$gate_x + $x}]
            set gate_y [expr {$gate_y + $y}]
            incr gates
        }
    }
    dict for {kind entry} $group_kinds {
        set have [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
        if {$have < [lindex $entry 0]} {
            lappend faults "group $group has $have $kind, needs [lindex $entry 0]"
        }
    }
    if {$gates} {
        lappend gate_centres [list [expr {$gate_x / $gates}] [expr {$gate_y / $gates}] "group $group"]
    }
}

# PLACED LIST
# With the list that the placement stage wrote, every spare must still be there, of the same
# cell and at the same place.
if {[info exists ::env(PLACED)] && $::env(PLACED) ne ""} {
    set file [open $::env(PLACED)]
    set listed 0
    foreach line [split [read $file] "\n"] {
        if {$line eq ""} {
            continue
        }
        if {![regexp {^(spare_\S+)\t(\S+)\t(-?\d+)\t(-?\d+)\t(\S+)$} $line -> name master x y orient]} {
            close $file
            error "spares: cannot read $::env(PLACED): $line"
        }
        incr listed
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend faults "$name is missing"
            continue
        }
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {$now ne [list $master $x $y $orient]} {
            lappend faults "$name is now $now, placed as [list $master $x $y $orient]"
        }
    }
    close $file
    if {$listed != $spare_count} {
        lappend faults "$spare_count spare cells in the database, $listed placed"
    }
    puts "$level: $listed placed spares compared"
}

# DISTANCES
# Manhattan, from each register's centre to the nearest spare flop's centre and to the nearest
# centre of a group's gates.
proc nearest {x y places} {
    set best inf
    set best_name ""
    foreach place $places {
        lassign $place px py name
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance < $best} {
            set best $distance
            set best_name $name
        }
    }
    list $best $best_name
}
set worst [dict create flop [list -1 "" ""] gates [list -1 "" ""]]
set limit [expr {$max_distance * $dbu}]
set far [dict create flop 0 gates 0]
foreach register $registers {
    lassign [centre $register] x y
    foreach {kind places} [list flop $flops gates $gate_centres] {
        lassign [nearest $x $y $places] distance name
        if {$distance > [lindex [dict get $worst $kind] 0]} {
            dict set worst $kind [list $distance [$register getName] $name]
        }
        if {$distance > $limit && ![dict size $used]} {
            dict incr far $kind
        }
    }
}

set core_area [expr {double([[$block getCoreArea] dx]) * [[$block getCoreArea] dy] / $dbu / $dbu}]
puts [format "%s: %d groups, %d spare cells (%d flops), %.1f um2, %.3f%% of the core" \
    $level [dict size $groups] $spare_count [llength $flops] $spare_area [expr {100.0 * $spare_area / $core_area}]]
foreach {kind label} {flop "spare flop" gates "spare gate group"} {
    lassign [dict get $worst $kind] distance register place
    puts [format "%s: worst register to %s %.1f um, %s to %s" $level $label [expr {$distance / $dbu}] $register $place]
    if {[dict get $far $kind]} {
        set faults [linsert $faults 0 [format "%d registers farther than %s um from a %s, the worst %s at %.1f um" \
            [dict get $far $kind] $max_distance $label $register [expr {$distance / $dbu}]]]
    }
}

if {[dict size $used]} {
    dict for {name master} $used {
        if {$master eq 1} {
            lappend faults "$name is named by the ECO but is not in the database"
        } else {
            puts "$level: used $name ([$master getName])"
        }
    }
    puts [format "%s: %d spare cells used, %d flops and %d gates remain" $level [dict size $used] \
        [llength $flops] [expr {$spare_count - [dict size $used] - [llength $flops] - 4 * [dict size $groups]}]]
}

# VERDICT
foreach fault [lrange $faults 0 19] {
    puts "  $fault"
}
if {[llength $faults] > 20} {
    puts "  and [expr {[llength $faults] - 20}] more"
}
if {[llength $faults]} {
    puts "spares $level FAIL"
    exit 1
}
puts "spares $level PASS"
