# Mean arrival at a list of pins.
proc arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property [get_pins [$pin getName]] arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# The partition's timing view gives the clock's path from its pin to its registers, earliest and
# latest, against the slew at the pin.
proc clock_tree_path {kind slew} {
    set library [open $::env(PARTITION_VIEWS)/efa_part_slow.lib]
    set text [read $library]
    close $library
    if {![regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\((\\w+)\\)\\s*\{\\s*values\\(\"(\[^\"\]+)\"\\)" $text -> template values]} {
        error "top clock tree: no $kind clock tree path in the partition's timing view"
    }
    regexp "lu_table_template\\($template\\)\\s*\{\[^\}\]*index_1\\s*\\(\"(\[^\"\]+)\"\\)" $text -> slews
    set slews [split [string map {" " ""} $slews] ,]
    set values [split [string map {" " ""} $values] ,]
    set last [expr {[llength $slews] - 1}]
    for {set i 0} {$i < $last} {incr i} {
        if {$slew <= [lindex $slews [expr {$i + 1}]]} {
            break
        }
    }
    set i [expr {min($i, $last - 1)}]
    lassign [lrange $slews $i [expr {$i + 1}]] s0 s1
    lassign [lrange $values $i [expr {$i + 1}]] v0 v1
    return [expr {$v0 + ($v1 - $v0) * ($slew - $s0) / ($s1 - $s0)}]
}

# The partition's registers arrive, on average, this long after its clock pin: the mean late
# arrival measured on the partition's extracted database from an ideal edge, plus the growth of
# the view's clock tree path with the pin's slew. The view's own arcs carry no derate.
proc partition_inside {slew} {
    set file [open $::env(PARTITION_VIEWS)/efa_part_slow.clock]
    set text [read $file]
    close $file
    if {![regexp {late_mean ([0-9.]+)} $text -> late_mean]} {
        error "top clock tree: no late_mean in the partition's clock arrival file"
    }
    return [expr {$late_mean + 1.05 * ([clock_tree_path max $slew] - [clock_tree_path max 0.0])}]
}

# The registers below a clock buffer or gate, through buffers, inverters and clock gates.
proc registers_below {inst} {
    set registers {}
    set nets {}
    set seen {}
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            lappend nets [$pin getNet]
        }
    }
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                continue
            }
            set sink [$pin getInst]
            set master [$sink getMaster]
            if {[$master isSequential] && ![string match ICG* [$master getName]]} {
                if {[[$pin getMTerm] getName] eq "CLK"} {
                    lappend registers $pin
                }
            } elseif {[string match {BUF*} [$master getName]] || [string match {INV*} [$master getName]] \
                || ([string match {ICG*} [$master getName]] && [[$pin getMTerm] getName] eq "CLK")} {
                foreach output [$sink getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $registers
}
