set corner $::env(CORNER)
set mode $::env(MODE)
set corners [list $corner]

# DESIGN
# The session runs in the timer that sign-off runs, which links a netlist only over LEF masters.
set lefs $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lefs/asap7_tech_1x_201209.lef
foreach library {asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram_256x64} {
    read_lef $lefs/$library.lef
}
read_lef $::env(PARTITION_LEF)

# LIBRARIES
# Sign-off reads its own copy of the sequential views, whose clock gate has a clock arc without
# the stock view's condition on the enables. With the stock view the timer gives the gate's
# output no clock while test_mode holds it open, and in shift the registers behind the top's
# clock gates drop out of the timing. The session therefore reads each view that sign-off's
# liberty folder holds a copy of from there, and the others from the kit.
rename read_liberty read_kit_liberty
proc read_liberty {args} {
    set copy [file join $::env(SIGNOFF_LIBERTY) [string trimleft [file normalize [lindex $args end]] /]]
    if {[file exists $copy]} {
        puts "handoff timing: sign-off's $copy"
        incr ::signoff_copies
        lset args end $copy
    }
    read_kit_liberty {*}$args
}
set signoff_copies 0
source flow/corners.tcl
rename read_liberty {}
rename read_kit_liberty read_liberty
if {!$signoff_copies} {
    error "handoff timing: $::env(SIGNOFF_LIBERTY) holds no view of corner $corner"
}
read_liberty -corner $corner $::env(PARTITION_LIB)
read_verilog $::env(NETLIST)
link_design efa_top

# CONSTRAINTS
# The hand-off constraints are read alone, as an integrator would, with no flow script around
# them. The project's own constraints, as written out with sign-off's reference registers, are
# read for reference after the parasitics, as sign-off reads them. A warning while either is
# read fails the session, but for the timer's note that case analysis reaches the partitions'
# pins.
utl::teeStringBegin
if {[info exists ::env(PROJECT_SDC)]} {
    read_spef $::env(SPEF)
    read_sdc $::env(PROJECT_SDC)
} else {
    read_sdc $::env(HANDOFF_SDC)
}
set sdc_messages [utl::teeStringEnd]
set sdc_warnings [regexp -all -inline {\[WARNING (?!STA-3793)[^\n]*} $sdc_messages]
if {[llength $sdc_warnings]} {
    error "handoff timing: [join $sdc_warnings {; }]"
}
read_spef $::env(SPEF)

# RECONVERGENCE CREDIT AT THE PORTS
# With the project's constraints, the timer takes back on some port paths the early and late
# difference of the clock path that the port's register shares with the reference (on input
# delays of the divided clock, whose reference path starts at the clock port). The hand-off file
# gives each port that credit back, measured here as the port's worst slack with reconvergence
# pessimism removed less its worst slack without.
if {[info exists ::env(CREDITS)]} {
    set slacks {}
    foreach enabled {1 0} {
        sta::set_crpr_enabled $enabled
        foreach side {max min} {
            foreach {direction arguments} [list input [list -from [all_inputs] -endpoint_path_count 32 -unique_paths_to_endpoint] \
                    output [list -to [all_outputs] -endpoint_path_count 1]] {
                foreach path [find_timing_paths -path_delay $side {*}$arguments -group_path_count 1000000] {
                    if {$direction eq "input"} {
                        set clock [get_property $path startpoint_clock]
                        set port [get_full_name [get_property $path startpoint]]
                    } else {
                        set clock [get_property $path endpoint_clock]
                        set port [get_full_name [get_property $path endpoint]]
                    }
                    if {$clock in {"" NULL}} {
                        continue
                    }
                    set key [list $port $side [get_name $clock]]
                    set slack [get_property $path slack]
                    if {![dict exists $slacks $enabled $key] || $slack < [dict get $slacks $enabled $key]} {
                        dict set slacks $enabled $key $slack
                    }
                }
            }
        }
    }
    sta::set_crpr_enabled 1
    set out [open $::env(CREDITS) w]
    dict for {key slack} [dict get $slacks 1] {
        if {[dict exists $slacks 0 $key]} {
            puts $out [format "%s %.3f" [join $key] [expr {max(0.0, $slack - [dict get $slacks 0 $key])}]]
        }
    }
    close $out
}

# PORT GROUPS
# Every port but the clocks belongs to exactly one group, so that a port added later is not left
# out of the comparison.
set groups {
    stream_in {s_*}
    stream_out {m_*}
    axi {axi_aw* axi_w* axi_b* axi_ar* axi_rvalid axi_rready axi_rdata[*] axi_rresp[*] axi_phase}
    scan {scan_en test_mode scan_in[*] scan_out[*]}
    jtag {tms tdi tdo tdo_en}
    resets {rst_n axi_rst_n trst_n}
}
set clock_ports {clk tck}
set port_group {}
foreach {group patterns} $groups {
    foreach port [get_ports -quiet $patterns] {
        set name [get_full_name $port]
        if {[dict exists $port_group $name]} {
            error "handoff timing: port $name is in groups [dict get $port_group $name] and $group"
        }
        dict set port_group $name $group
    }
}
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
        dict set port_group $name clock
    } elseif {![dict exists $port_group $name]} {
        error "handoff timing: port $name is in no group"
    }
}

# WORST PATH OF EACH ENDPOINT
# The same query as sign-off's own table of endpoints, so that the comparison groups both sides
# by one rule.
set out [open $::env(REPORT) w]
dict for {name group} $port_group {
    puts $out [format "%s %s port %s %s" $mode $corner $name $group]
}
foreach {check side} {setup max hold min} {
    set count 0
    foreach path [find_timing_paths -path_delay $side -group_path_count 10000000] {
        set slack [get_property $path slack]
        if {![string is double -strict $slack]} {
            error "handoff timing: $check slack '$slack' at [get_full_name [get_property $path endpoint]]"
        }
        puts $out [format "%s %s %s %.3f %s %s" $mode $corner $check $slack \
            [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
        incr count
    }
    if {!$count} {
        error "handoff timing: no $check path"
    }
    puts "handoff timing: $mode $corner $count $check endpoints"
}
close $out

report_checks -path_delay max -digits 1 -group_path_count 3 -format end
report_checks -path_delay min -digits 1 -group_path_count 3 -format end
