proc require {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "flat timing: $name is not set"
    }
    return $::env($name)
}

proc require_file {path} {
    if {![file isfile $path] || ![file readable $path]} {
        error "flat timing: cannot read $path"
    }
    return $path
}

set corner [require CORNER]

# LIBRARIES
# One corner in this session, RVT and SLVT cells and the SRAM's only (typical) view.
set tags {slow SS fast FF}
if {![dict exists $tags $corner]} {
    error "flat timing: unknown corner $corner"
}
set tag [dict get $tags $corner]
set platform $::env(FLOW_HOME)/platforms/asap7
suppress_message STA 1122
foreach vt {RVT SLVT} {
    read_liberty [require_file $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib]
    read_liberty [require_file $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz]
    foreach group {AO OA SIMPLE} {
        read_liberty [require_file $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz]
    }
}
read_liberty [require_file $platform/lib/NLDM/fakeram_256x64.lib]

# ESTIMATED PARASITICS
# A top that is not yet routed has no extracted parasitics. This session then estimates them
# from the placement and writes them as SPEF, with the netlist of the same database, for the flat
# sessions, which read them as they would the final ones.
if {[info exists ::env(ESTIMATE_DB)]} {
    read_db [require_file $::env(ESTIMATE_DB)]
    source $platform/setRC.tcl
    estimate_parasitics -placement -spef_file [require ESTIMATE_SPEF]
    write_verilog [require ESTIMATE_NETLIST]
    require_file $::env(ESTIMATE_SPEF)
    exit 0
}

set top [require TOP]
set mode [require MODE]
set sdc [require_file [require SDC]]
set report [require REPORT]
set netlists [lmap file [require NETLISTS] { require_file $file }]
set top_spef [require_file [require TOP_SPEF]]
set partition_spef ""
if {[info exists ::env(PARTITION_SPEF)] && $::env(PARTITION_SPEF) ne ""} {
    set partition_spef [require_file $::env(PARTITION_SPEF)]
}

# TOP ALONE
# A session with the partition's timing view in place of its netlist counts the top's own
# unconstrained endpoints, which the flat sessions may not exceed.
set baseline_out ""
if {[info exists ::env(BASELINE_OUT)]} {
    set baseline_out $::env(BASELINE_OUT)
    read_liberty [require_file [require PARTITION_LIB]]
}

# NETLISTS
# The top's netlist comes first and names efa_part as a black box, so that each instance is
# linked to the partition's own netlist.
foreach file $netlists {
    read_verilog $file
}
link_design $top
set partitions {}
if {$top ne "efa_part"} {
    if {$baseline_out eq "" && $partition_spef eq ""} {
        error "flat timing: PARTITION_SPEF is not set"
    }
    set partitions [lsort [lmap cell [get_cells -quiet -hierarchical -filter "ref_name == efa_part"] { get_full_name $cell }]]
    if {[llength $partitions] != 8} {
        error "flat timing: found [llength $partitions] partition instances, expected 8"
    }
}

# PARASITICS
# Each partition's SPEF is read at its instance path. The file is read before the constraints,
# so that the port delays count from the extracted clock arrival, and again after them, because
# a load set later is timed wrongly until the parasitics are read again.
proc read_parasitics {} {
    utl::teeStringBegin
    read_spef $::top_spef
    if {$::partition_spef ne ""} {
        foreach instance $::partitions {
            read_spef -path $instance $::partition_spef
        }
    }
    set warnings [regexp -all -inline {\[WARNING [^\n]*} [utl::teeStringEnd]]
    if {[llength $warnings]} {
        error "flat timing: [llength $warnings] warnings reading parasitics, the first: [lindex $warnings 0]"
    }
}
read_parasitics

# CONSTRAINTS
set ::env(EFA_MODE) $mode
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $sdc
set sdc_messages [utl::teeStringEnd]
# The timer's count of nets without parasitics (STA-3366) is judged below, with the loads. In
# the top-alone session the partition's view cannot follow case analysis inside it (STA-3793).
set sdc_warnings [regexp -all -inline {\[WARNING (?!STA-3366)[^\n]*} $sdc_messages]
if {$baseline_out ne ""} {
    set sdc_warnings [lsearch -all -inline -not $sdc_warnings {*STA-3793*}]
}
if {[llength $sdc_warnings]} {
    error "flat timing: constraints: [join $sdc_warnings {; }]"
}
set_propagated_clock [all_clocks]

# The top's constraints derate no instance inside a partition. The SRAMs there have a typical
# view only, so they get the partition's own 10% each way here.
set srams [get_cells -quiet -hierarchical -filter "ref_name == fakeram_256x64"]
if {$top ne "efa_part" && [llength $srams]} {
    set_timing_derate -early -cell_delay 0.90 $srams
    set_timing_derate -late -cell_delay 1.10 $srams
}
read_parasitics

# ANNOTATION
# Extraction writes no net for an output that drives nothing (the spare carry of some adders),
# and estimation none for a tie cell's, so only drivers of a changing load count.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
set partial 0
set section ""
foreach row [split $annotation \n] {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $row -> count]} {
        set section none
        set listed_none $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $row -> count]} {
        set section part
        set listed_part $count
    } elseif {[regexp {^ (\S+)$} $row -> name] && $section ne ""} {
        set driver [get_pins -quiet $name]
        if {![llength $driver]} {
            set driver [get_ports $name]
        } elseif {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
            continue
        }
        set net [get_nets -of_objects $driver]
        set loads [get_pins -quiet -of_objects $net -filter "direction != output"]
        set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
        if {[llength $loads] || [llength $outputs]} {
            if {$section eq "none"} { incr unannotated } else { incr partial }
        }
    } elseif {[string trim $row] ne ""} {
        error "flat timing: unexpected line in the annotation report: $row"
    }
}
if {![info exists listed_none] || ![info exists listed_part]} {
    error "flat timing: cannot read the annotation report"
}

if {[info exists ::flat_timing_load_only]} {
    return
}

# UNCONSTRAINED ENDPOINTS
# The partition alone has none. The top may keep its own count, as timed alone, and no more.
with_output_to_variable setup_check { check_setup -verbose -unconstrained_endpoints }
set unconstrained 0
if {[string trim $setup_check] ne ""} {
    if {![regexp {Warning: There (?:is|are) (\d+) unconstrained endpoints?} $setup_check -> unconstrained]} {
        error "flat timing: cannot read check_setup: $setup_check"
    }
}
puts $setup_check

# BOUNDARY PATHS
# Worst setup and hold slack of each partition's boundary paths, for each group of its pins. With
# the partition's view they end at its input pins or pass its output pins. Flat they pass the same
# hierarchical pins into or out of its registers. Every pin but the clock is in one group.
set boundary_groups {
    broadcast {bc_* rst_n}
    results {res_* busy}
    scan_in {scan_in*}
    scan_out {scan_out*}
    test {scan_en test_mode}
}
suppress_message STA 3440

proc boundary_worst_slack {option pins delay} {
    set worst none
    foreach path_end [find_timing_paths $option $pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path_end slack]
        if {$worst eq "none" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc boundary_slacks {view} {
    set rows {}
    foreach instance $::partitions {
        set cell [get_cells $instance]
        set members [dict create]
        foreach pin [get_pins -of_objects $cell] {
            set name [get_property $pin name]
            if {$name eq "clk"} {
                continue
            }
            set found ""
            foreach {group patterns} $::boundary_groups {
                foreach pattern $patterns {
                    if {[string match $pattern $name]} {
                        set found $group
                    }
                }
            }
            if {$found eq ""} {
                error "flat timing: $instance/$name is in no group of boundary pins"
            }
            dict lappend members $found $pin
        }
        foreach {group patterns} $::boundary_groups {
            if {![dict exists $members $group]} {
                error "flat timing: $instance has no pin of the group $group"
            }
            set pins [dict get $members $group]
            set direction [lsort -unique [lmap pin $pins { get_property $pin direction }]]
            if {$direction eq "input" && $view} {
                set option -to
            } elseif {$direction in {input output}} {
                set option -through
            } else {
                error "flat timing: $instance group $group has pins of direction $direction"
            }
            lappend rows [list $instance $group [boundary_worst_slack $option $pins max] [boundary_worst_slack $option $pins min]]
        }
    }
    return $rows
}

# The top alone writes its count, its boundary slacks and its constraints as timed for the flat
# session.
if {$baseline_out ne ""} {
    set boundary [boundary_slacks 1]
    write_sdc -digits 4 $baseline_out.sdc
    set out [open $baseline_out w]
    puts $out "unconstrained $unconstrained"
    foreach row $boundary {
        puts $out "boundary [join $row]"
    }
    close $out
    exit 0
}
set max_unconstrained 0
set view_boundary {}
if {[info exists ::env(BASELINE)] && $::env(BASELINE) ne ""} {
    set file [open [require_file $::env(BASELINE)]]
    set rows [split [string trimright [read $file] \n] \n]
    close $file
    if {![regexp {^unconstrained (\d+)$} [lindex $rows 0] -> max_unconstrained]} {
        error "flat timing: cannot read $::env(BASELINE): [lindex $rows 0]"
    }
    foreach row [lrange $rows 1 end] {
        if {![regexp {^boundary (\S+) (\S+) (-?[0-9.]+|none) (-?[0-9.]+|none)$} $row -> instance group setup hold]} {
            error "flat timing: cannot read $::env(BASELINE): $row"
        }
        lappend view_boundary [list $instance $group $setup $hold]
    }
}

# SLACK
proc figure {command} {
    with_output_to_variable text { {*}$command -digits 3 }
    if {![regexp {^\s*(?:wns|tns|worst slack)?\s*(?:max|min)?\s*(-?[0-9.]+|INF|-INF)\s*$} $text -> value]} {
        error "flat timing: cannot read '$command': $text"
    }
    return $value
}
set setup_wns [figure {report_worst_slack -max}]
set setup_tns [figure {report_tns -max}]
set hold_wns [figure {report_worst_slack -min}]
set hold_tns [figure {report_tns -min}]

report_checks -path_delay max -digits 1 -group_path_count 5 -format end
report_checks -path_delay min -digits 1 -group_path_count 5 -format end
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1

# PORT REFERENCES
# The top's port delays count from the register nearest the mean clock arrival, which flat can be
# a partition's register, hidden by the view. For the comparison only, after the figures above,
# the flat session counts them from the top alone's reference registers, as written there.
set boundary {}
if {[llength $partitions]} {
    set file [open [require_file [require BASELINE].sdc]]
    set port_delays {}
    set port_rows {}
    foreach row [split [read $file] \n] {
        if {[regexp {^set_(input|output)_delay } $row]} {
            if {![regexp {^set_(input|output)_delay \S+ -clock \[get_clocks \{(\S+)\}\] (-clock_fall )?.*\[get_ports \{(\S+)\}\]$} $row -> direction clock fall port]} {
                error "flat timing: cannot read the port delay $row"
            }
            dict set port_delays [list $direction $clock [string trim $fall] $port] 1
            lappend port_rows $row
        }
    }
    close $file
    foreach key [dict keys $port_delays] {
        lassign $key direction clock fall port
        unset_${direction}_delay -clock $clock {*}$fall [get_ports $port]
    }
    foreach row $port_rows {
        eval $row
    }
    set boundary [boundary_slacks 0]
}

# VIEWS AGAINST FLAT
# A group with paths in one session and none in the other fails, as does a difference beyond the
# tolerance.
set view_faults {}
set view_table {}
set view_summary ""
if {[llength $boundary]} {
    set tolerance [require VIEW_TOLERANCE_PS]
    if {[llength $view_boundary] != [llength $boundary]} {
        error "flat timing: [llength $view_boundary] boundary groups timed with the view, [llength $boundary] flat"
    }
    set worst_difference -1
    set worst_place ""
    set compared 0
    set no_path 0
    lappend view_table [format "%-20s %-10s %10s %9s %10s %10s %9s %10s" partition group "setup view" flat difference "hold view" flat difference]
    foreach view_row $view_boundary flat_row $boundary {
        lassign $flat_row instance group flat_setup flat_hold
        if {[lrange $view_row 0 1] ne [list $instance $group]} {
            error "flat timing: boundary groups differ between the sessions: [lrange $view_row 0 1], $instance $group"
        }
        set cells [list $instance $group]
        foreach check {setup hold} view_slack [lrange $view_row 2 3] flat_slack [list $flat_setup $flat_hold] {
            if {$view_slack eq "none" && $flat_slack eq "none"} {
                lappend cells - - "no path"
                incr no_path
            } elseif {$view_slack eq "none" || $flat_slack eq "none"} {
                set missing [expr {$view_slack eq "none" ? "with the view" : "flat"}]
                lappend cells {*}[lmap slack [list $view_slack $flat_slack] {
                    expr {$slack eq "none" ? "none" : [format %.1f $slack]}
                }] "no path $missing"
                lappend view_faults "$instance $group $check has no path $missing"
            } else {
                set difference [expr {$view_slack - $flat_slack}]
                lappend cells [format %.1f $view_slack] [format %.1f $flat_slack] [format %+.1f $difference]
                incr compared
                if {abs($difference) > $worst_difference} {
                    set worst_difference [expr {abs($difference)}]
                    set worst_place "$check, $instance $group"
                }
                if {abs($difference) > $tolerance} {
                    lappend view_faults [format "%s %s %s view %.1f ps flat %.1f ps, %+.1f ps beyond %s ps" \
                        $instance $group $check $view_slack $flat_slack $difference $tolerance]
                }
            }
        }
        lappend view_table [format "%-20s %-10s %10s %9s %10s %10s %9s %10s" {*}$cells]
    }
    if {!$compared} {
        error "flat timing: no boundary path was timed in both sessions"
    }
    set view_summary [format "views against flat %s %s %s: worst difference %.1f ps (%s), tolerance %s ps, %d slacks compared, %d with no path in either session, %s" \
        $top $mode $corner $worst_difference $worst_place $tolerance $compared $no_path [expr {[llength $view_faults] ? "FAIL" : "PASS"}]]
}

# VERDICT
set faults {}
foreach {name value} [list setup_wns $setup_wns setup_tns $setup_tns hold_wns $hold_wns hold_tns $hold_tns] {
    if {$value eq "INF" || $value eq "-INF"} {
        lappend faults "$name is $value (nothing timed)"
    } elseif {$value < 0} {
        lappend faults "$name $value ps"
    }
}
if {$unannotated > 0 || $partial > 0} {
    lappend faults "$unannotated drivers without parasitics, $partial in part"
}
if {$unconstrained > $max_unconstrained} {
    lappend faults "$unconstrained unconstrained endpoints, $max_unconstrained with the levels timed alone"
}
lappend faults {*}$view_faults
set verdict [expr {[llength $faults] ? "FAIL" : "PASS"}]
set line [format "%-6s %-5s %-5s setup_wns %9s setup_tns %10s hold_wns %9s hold_tns %10s unconstrained %d (alone %d) unannotated %d %s" \
    $top $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $unconstrained $max_unconstrained [expr {$unannotated + $partial}] $verdict]
set out [open $report w]
puts $out $line
foreach fault $faults {
    puts $out "  $fault"
}
if {[llength $view_table]} {
    puts $out "boundary slacks of $mode at $corner (ps), with the partition's view and flat, difference view minus flat"
    puts $out [join $view_table \n]
    puts $out $view_summary
}
close $out
puts $line
foreach fault $faults {
    puts "  $fault"
}
if {$view_summary ne ""} {
    puts [join $view_table \n]
    puts $view_summary
}
if {$verdict ne "PASS"} {
    exit 1
}
