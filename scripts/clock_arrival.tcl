set flat_timing_load_only 1
source scripts/flat_timing.tcl

set core_limit [require CORE_LIMIT_PS]
set axi_limit [require AXI_LIMIT_PS]
set array_skew_limit [require ARRAY_SKEW_PS]
set partition_skew_limit [require PARTITION_SKEW_PS]
set table [require ARRIVAL_TABLE]

# SINKS
# Every register and SRAM clock pin, by clock and by partition. The late arrival (5% derate) at
# SS gives both the insertion delay and the skew, so that every sink carries the same derate.
# Arrivals count from the clk pin at time 0, and include the delay of the specification's port
# driver (about 15 ps), which errs on the safe side.
set faults {}
set groups {}
set out [open $table w]
puts $out "pin\tclock\tgroup\tlate_ps\tearly_ps"
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    if {"tck" in $clocks} {
        continue
    }
    # Spare flops have their clock pins tied low until an ECO uses them.
    if {![llength $clocks] && [regexp {(^|/)spare_[0-9]+_flop_[0-9]+/CLK$} $name]} {
        continue
    }
    if {[llength $clocks] != 1} {
        lappend faults "$name has clocks {$clocks}"
        continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
        lappend faults "$name has no arrival"
        continue
    }
    set group top
    if {$top eq "efa_part"} {
        set group efa_part
    } elseif {[regexp {^(gen_part\[\d+\]\.u_part)/} $name -> instance]} {
        set group $instance
    }
    set clock [lindex $clocks 0]
    dict lappend groups $clock,$group $late
    puts $out [format "%s\t%s\t%s\t%.1f\t%.1f" $name $clock $group $late $early]
}
close $out

# FIGURES
proc spread {values} {
    set sorted [lsort -real $values]
    list [llength $sorted] [lindex $sorted 0] [lindex $sorted end]
}
set core_all {}
set axi_all {}
puts [format "%-22s %-8s %7s %9s %9s %8s" group clock sinks min_ps max_ps skew_ps]
foreach key [lsort [dict keys $groups]] {
    lassign [split $key ,] clock group
    set values [dict get $groups $key]
    lassign [spread $values] count low high
    set skew [expr {$high - $low}]
    puts [format "%-22s %-8s %7d %9.1f %9.1f %8.1f" $group $clock $count $low $high $skew]
    switch -- $clock {
        clk {
            lappend core_all {*}$values
            if {$group ne "top" && $skew > $partition_skew_limit} {
                lappend faults [format "%s: skew %.1f ps, limit %s ps" $group $skew $partition_skew_limit]
            }
        }
        axi_clk {
            lappend axi_all {*}$values
        }
        default {
            lappend faults "$group: registers on clock $clock"
        }
    }
}
if {![llength $core_all]} {
    error "clock arrival: no register on clk"
}
lassign [spread $core_all] count low high
set array_skew [expr {$high - $low}]
puts [format "%-22s %-8s %7d %9.1f %9.1f %8.1f" all clk $count $low $high $array_skew]
if {$high > $core_limit} {
    lappend faults [format "core clock insertion %.1f ps, limit %s ps" $high $core_limit]
}
if {$array_skew > $array_skew_limit} {
    lappend faults [format "core clock skew %.1f ps across the array, limit %s ps" $array_skew $array_skew_limit]
}
set axi_text "-"
if {$top ne "efa_part"} {
    if {![llength $axi_all]} {
        error "clock arrival: no register on axi_clk"
    }
    lassign [spread $axi_all] count low axi_max
    puts [format "%-22s %-8s %7d %9.1f %9.1f %8.1f" all axi_clk $count $low $axi_max [expr {$axi_max - $low}]]
    set axi_text [format %.1f $axi_max]
    if {$axi_max > $axi_limit} {
        lappend faults [format "AXI clock insertion %.1f ps, limit %s ps" $axi_max $axi_limit]
    }
}

# VERDICT
set verdict [expr {[llength $faults] ? "FAIL" : "PASS"}]
puts [format "clock arrival %s %s: core insertion %.1f ps, skew %.1f ps, AXI insertion %s ps %s" \
    $top $corner $high $array_skew $axi_text $verdict]
foreach fault $faults {
    puts "  $fault"
}
if {$verdict ne "PASS"} {
    exit 1
}
