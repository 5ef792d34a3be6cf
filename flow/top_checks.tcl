# FLOW CHECKS
# The stage stops on an unconstrained endpoint, an illegal macro or an unconnected supply. The
# asynchronous resets are one exception to check_setup: they are bounded by set_max_delay
# instead of an input delay, so their ports and the synchronizer stages that they feed directly
# are allowed in its lists. The spare flops' clock pins, which are tied low, are the other.
set block [ord::get_db_block]
set resets {rst_n axi_rst_n trst_n}
set reset_loads [lmap pin [get_fanout -from [get_ports $resets] -endpoints_only -flat] {get_full_name $pin}]

utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -generated_clocks
set setup_report [utl::teeStringEnd]
set gaps {}
set heading ""
foreach line [split $setup_report "\n"] {
    if {[string match Warning:* $line]} {
        set heading $line
        continue
    }
    set item [string map {\\ {}} [string trim $line]]
    if {$item eq ""} {
        continue
    }
    if {[string match "*missing set_input_delay*" $heading] && $item in $resets} {
        continue
    }
    if {[string match "*unconstrained endpoints*" $heading] && $item in $reset_loads} {
        continue
    }
    if {[string match "*unclocked register*" $heading] && [string match spare_*_flop_*/CLK $item]} {
        continue
    }
    lappend gaps "$heading $item"
}
if {[llength $gaps]} {
    error "checks: the constraints leave gaps:\n[join $gaps \n]"
}

set die [$block getDieArea]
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
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        error "checks: macro $name lies outside the die"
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
