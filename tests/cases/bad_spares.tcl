read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# REGISTER NEAREST THE CORE'S CENTRE
set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
set register NULL
set best inf
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]
            || [string match spare_* [$inst getName]]} {
        continue
    }
    lassign [centre $inst] x y
    set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
    if {$distance < $best} {
        set best $distance
        set register $inst
    }
}
lassign [centre $register] register_x register_y

# EVERY SPARE GROUP WITHIN 45 UM OF IT DELETED
set groups {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_([0-9]+)_} [$inst getName] -> group]} {
        dict lappend groups $group $inst
    }
}
set removed {}
dict for {group members} $groups {
    set near 0
    foreach inst $members {
        lassign [centre $inst] x y
        if {abs($x - $register_x) + abs($y - $register_y) <= 45.0 * $dbu} {
            set near 1
        }
    }
    if {!$near} {
        continue
    }
    foreach inst $members {
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net ne "NULL" && [string match spare_* [$net getName]]} {
                $net setDoNotTouch 0
            }
        }
        $inst setDoNotTouch 0
    }
    foreach inst $members {
        if {[string match spare_*_tie* [$inst getName]]} {
            set net [$block findNet [$inst getName]]
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
        }
    }
    foreach inst $members {
        odb::dbInst_destroy $inst
    }
    lappend removed $group
}
puts "bad spares: groups [join $removed {, }] deleted around [$register getName]"
write_db $::env(BAD_DATABASE)
