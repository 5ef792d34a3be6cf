# FLOW CHECKS
# The stage stops on an unconstrained endpoint, an illegal macro or an unconnected supply. The
# spare flops' clock pins are tied low, and are the only pins allowed in the list of unclocked
# registers.
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -generated_clocks
set setup_report [utl::teeStringEnd]
set gaps {}
set heading ""
set listed 0
foreach line [concat [split $setup_report "\n"] Warning:] {
    if {[string match Warning:* $line]} {
        if {$heading ne "" && !$listed} {
            lappend gaps $heading
        }
        set heading $line
        set listed 0
        continue
    }
    set item [string trim $line]
    if {$item eq ""} {
        continue
    }
    incr listed
    if {![string match "*unclocked register*" $heading] || ![string match spare_*_flop_*/CLK $item]} {
        lappend gaps "$heading $item"
    }
}
if {[llength $gaps]} {
    error "checks: the constraints leave gaps:\n[join $gaps \n]"
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        error "checks: macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "checks: macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        error "checks: macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "checks: macros $name and [$other getName] overlap"
        }
    }
    lappend macros $inst
}

set unconnected {}
foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
        if {[$pin getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
            lappend unconnected "[$inst getName]/[[$pin getMTerm] getName]"
        }
    }
}
if {[llength $unconnected]} {
    error "checks: [llength $unconnected] supply pins unconnected, such as [lrange $unconnected 0 4]"
}
foreach net {VDD VSS} {
    check_power_grid -net $net
}
