proc require {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "cell accounting: $name is not set"
    }
    return $::env($name)
}

proc require_file {path} {
    if {![file readable $path]} {
        error "cell accounting: cannot read $path"
    }
    return $path
}

# INPUTS
set script_folder [file dirname [file normalize [info script]]]
set netlist [require_file [require NETLIST]]
set databases {}
foreach pair [require DATABASES] {
    if {![regexp {^([a-z_]+)=(.+)$} $pair -> stage path]} {
        error "cell accounting: '$pair' in DATABASES is not stage=path"
    }
    lappend databases $stage [require_file $path]
}
set report [open [require REPORT] w]

# TIMING
# A timed stage is read at SS in the functional mode with its extracted parasitics.
set timing_stage ""
if {[info exists ::env(TIMING_STAGE)] && $::env(TIMING_STAGE) ne ""} {
    set timing_stage $::env(TIMING_STAGE)
    if {![dict exists $databases $timing_stage]} {
        error "cell accounting: TIMING_STAGE $timing_stage is not in DATABASES"
    }
    set timing_spef [require_file [require SPEF]]
    set timing_sdc [require_file [require SDC]]
    set timing_view [require_file [require PARTITION_LIB]]
    require FLOW_HOME
}
set timed 0

proc say {line} {
    puts $line
    puts $::report $line
}

proc plain {name} {
    string map {\\ {}} $name
}

# SYNTHESIZED CELLS
set synthesized {}
set file [open $netlist]
while {[gets $file line] >= 0} {
    if {[regexp {^\s+(\S+)\s+\\?(\S+)\s+\($} $line -> master name] && $master ne "efa_part"} {
        dict set synthesized $name $master
    }
}
close $file
if {![dict size $synthesized]} {
    error "cell accounting: no cells in $netlist"
}

# CELL KINDS
# Synthesis names survive the flow, and every later step names its cells by a prefix or suffix
# of its own. A new tie cell is a copy that repair made.
set kinds {synthesis tie_copy port_buffer clock_trunk clock_tap clock_pad clock_tree hold
    repair_load_slew repair_max_length repair_wire repair_rebuffer repair_split repair_clone
    unclassified}

proc kind {inst} {
    set id [$inst getId]
    if {[dict exists $::kind_memo $id]} {
        return [dict get $::kind_memo $id]
    }
    set master [$inst getMaster]
    set master_name [$master getName]
    set name [plain [$inst getName]]
    if {[$master isBlock]} {
        set kind partition
    } elseif {[string match FILLER* $master_name]} {
        set kind filler
    } elseif {[string match TAPCELL* $master_name]} {
        set kind tap
    } elseif {[dict exists $::synthesized $name]} {
        set kind synthesis
    } elseif {[regexp {_port_buffer$} $name]} {
        set kind port_buffer
    } elseif {[regexp {^clk_trunk_} $name]} {
        set kind clock_trunk
    } elseif {[regexp {_pad_[0-9]+$} $name]} {
        set kind clock_pad
    } elseif {[regexp {^clk_(partition_tap|local_[a-z]+)_[0-9]+$} $name]} {
        set kind clock_tap
    } elseif {[regexp {^clkbuf_} $name]} {
        set kind clock_tree
    } elseif {[regexp {^hold[0-9]+$} $name]} {
        set kind hold
    } elseif {[regexp {^(load_slew|max_length|wire|rebuffer|split|clone)[0-9]+$} $name -> prefix]} {
        set kind repair_$prefix
    } elseif {[string match TIE* $master_name]} {
        set kind tie_copy
    } else {
        set kind unclassified
    }
    dict set ::kind_memo $id $kind
    return $kind
}

# Traces look through the buffers added after synthesis and through the inverters and buffers
# of synthesis, which only restore the polarity behind a flop's inverted output.
proc added_buffer {inst} {
    set kind [kind $inst]
    expr {($kind in {port_buffer hold} || [string match repair_* $kind])
        && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]}
}

proc see_through {inst} {
    expr {[added_buffer $inst]
        || ([kind $inst] eq "synthesis" && [regexp {^(BUF|INV)} [[$inst getMaster] getName]])}
}

# PLACES
proc pin_xy {pin} {
    lassign [$pin getAvgXY] found x y
    if {!$found} {
        lassign [[$pin getInst] getLocation] x y
    }
    return [list [expr {$x / $::dbu}] [expr {$y / $::dbu}]]
}

proc port_xy {port} {
    set box [$port getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc column_at {x} {
    set column 0
    foreach bound $::column_bounds {
        if {$x >= $bound} {
            incr column
        }
    }
    return $column
}

# NET ENDS
# An end is told by where it is (port, partition pin, station register, host register, or a gate
# by its spine region) and by its role (data, scan or reset).
proc describe_port {port} {
    regsub {\[.*} [$port getName] {} base
    set role data
    if {$base in {scan_in scan_out scan_en test_mode}} {
        set role scan
    } elseif {$base in {rst_n axi_rst_n trst_n}} {
        set role reset
    }
    return [list port:$base $role {*}[port_xy $port]]
}

proc describe_pin {pin} {
    set inst [$pin getInst]
    set master [$inst getMaster]
    set pin_name [[$pin getMTerm] getName]
    set name [plain [$inst getName]]
    lassign [pin_xy $pin] x y
    if {[$master isBlock]} {
        regsub {\[.*} $pin_name {} base
        switch -glob -- $base {
            scan_* - test_mode {return [list part:scan scan $x $y]}
            rst_n {return [list part:rst reset $x $y]}
            bc_* {return [list part:bc data $x $y]}
            res_* - busy {return [list part:res data $x $y]}
            default {return [list part:$base data $x $y]}
        }
    }
    set role data
    if {$pin_name in {SI SE}} {
        set role scan
    } elseif {$pin_name in {RESETN SETN}} {
        set role reset
    }
    if {[string match clock_* [kind $inst]] || [string match ICG* [$master getName]]} {
        return [list clock $role $x $y]
    }
    if {[string match TIE* [$master getName]]} {
        return [list tie $role $x $y]
    }
    if {[regexp {^gen_station\[([0-9]+)\]\.u_station\.([a-z_]+)} $name -> column register]} {
        switch -- $register {
            part_rst_n {set what rst}
            west_res_valid - west_res_data - west_busy {set what res}
            default {set what bc}
        }
        return [list station$column:$what $role $x $y]
    }
    if {[$master isSequential]} {
        regexp {^([a-z_]+)} $name -> unit
        return [list host:$unit $role $x $y]
    }
    return [list gate:[column_at $x] $role $x $y]
}

# SOURCES AND LOADS
proc net_source {net} {
    set id [$net getId]
    if {[dict exists $::source_memo $id]} {
        return [dict get $::source_memo $id]
    }
    set result [list none data 0 0 $id]
    foreach pin [$net getITerms] {
        if {![$pin isOutputSignal]} {
            continue
        }
        set inst [$pin getInst]
        set input [$inst findITerm A]
        if {[see_through $inst] && $input ne "NULL" && [$input getNet] ne "NULL"} {
            set result [net_source [$input getNet]]
        } else {
            set result [list {*}[describe_pin $pin] $id]
        }
    }
    foreach port [$net getBTerms] {
        if {[$port getIoType] eq "INPUT"} {
            set result [list {*}[describe_port $port] $id]
        }
    }
    dict set ::source_memo $id $result
    return $result
}

proc loads {net} {
    set id [$net getId]
    if {[dict exists $::load_memo $id]} {
        return [dict get $::load_memo $id]
    }
    set result {}
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal] || [[$pin getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set inst [$pin getInst]
        set output [$inst findITerm Y]
        if {[see_through $inst] && $output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend result {*}[loads [$output getNet]]
        } elseif {![see_through $inst]} {
            lappend result [describe_pin $pin]
        }
    }
    foreach port [$net getBTerms] {
        if {[$port getIoType] eq "OUTPUT"} {
            lappend result [describe_port $port]
        }
    }
    dict set ::load_memo $id $result
    return $result
}

# NET GROUPS
# Scan comes first: a net whose loads are all scan inputs is a scan net whatever drives it. A
# buffer that feeds both partitions and the next station stands on the spine. The merge gates
# in front of a station's result register belong to the result bus, and the spine carries the
# broadcast from the host's head into station 0 and the results from station 0 into the result
# buffer.
set groups {bc res spine_east spine_west streams axi scan resets host}
set group_titles {
    bc "bc_* (station to partitions)"
    res "res_* (partitions to station registers)"
    spine_east "spine, broadcast east (station to station)"
    spine_west "spine, results west (station to station)"
    streams "streams s_* and m_*"
    axi "AXI4-Lite axi_*"
    scan "scan chains, scan_en, test_mode"
    resets "resets"
    host "other host logic"
}
set reset_units {core_rst_n core_reset_delay u_core_reset_sync u_axi_reset_sync}

proc group_of {source loads} {
    set where [lindex $source 0]
    set functional [lsearch -all -inline -not -index 1 $loads scan]
    set places [lsort -unique [lmap load $functional {lindex $load 0}]]
    if {[regexp {^port:(scan_in|scan_en|test_mode)$} $where] || $where eq "part:scan"
        || ([llength $loads] && ![llength $functional])} {
        return scan
    }
    set roles [lsort -unique [lmap load $functional {lindex $load 1}]]
    if {[regexp {^port:(rst_n|axi_rst_n|trst_n)$} $where] || [regexp {^station[0-9]+:rst$} $where]
        || [regexp {^host:(.*)$} $where -> unit] && $unit in $::reset_units || $roles eq "reset"} {
        return resets
    }
    if {[regexp {^station([0-9]+):bc$} $where -> column]} {
        if {"part:bc" in $places && ![llength [lsearch -all -regexp $places {^(station|gate:)}]]} {
            return bc
        }
        return spine_east
    }
    if {$where eq "part:res"} {
        return res
    }
    if {[string match gate:* $where] && [llength $places]} {
        if {![llength [lsearch -all -not -regexp $places {^station[0-9]+:res$}]]} {
            return res
        }
        if {![llength [lsearch -all -not -regexp $places {^station[0-9]+:bc$}]]} {
            return spine_east
        }
    }
    if {[regexp {^station[0-9]+:res$} $where]} {
        return spine_west
    }
    if {[regexp {^port:(s_|m_)} $where] || [llength [lsearch -all -regexp $places {^port:(s_|m_)}]]} {
        return streams
    }
    if {[regexp {^port:axi_} $where] || [llength [lsearch -all -regexp $places {^port:axi_}]]} {
        return axi
    }
    return host
}

proc median {values} {
    set values [lsort -real $values]
    set count [llength $values]
    if {!$count} {
        return 0
    }
    return [lindex $values [expr {$count / 2}]]
}

proc mean {values} {
    if {![llength $values]} {
        return 0
    }
    expr {double([tcl::mathop::+ {*}$values]) / [llength $values]}
}

# SPINE PATHS
# walk follows a net through added buffers and up to three gates to registers and partition pins.
# Each end keeps the repeaters and gates passed, the Manhattan length from pin to pin, the routed
# wire of the nets passed and, when timed, the worst slew on the way and the setup slack.
proc walk {net from repeaters gates length wire slew depth} {
    set ends {}
    if {[$net getWire] ne "NULL"} {
        set wire [expr {$wire + [[$net getWire] getLength] / $::dbu}]
    }
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal] || [[$pin getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set inst [$pin getInst]
        set master [$inst getMaster]
        set xy [pin_xy $pin]
        set reach [expr {$length + abs([lindex $xy 0] - [lindex $from 0]) + abs([lindex $xy 1] - [lindex $from 1])}]
        set worst $slew
        if {$::timed} {
            set worst [expr {max($slew, [get_property [get_pins [$pin getName]] slew_max])}]
        }
        if {[$master isBlock] || [$master isSequential]} {
            set slack 0
            if {$::timed} {
                set slack [get_property [get_pins [$pin getName]] slack_max]
            }
            lappend ends [list [plain [$inst getName]] [[$pin getMTerm] getName] $repeaters $gates $reach $wire $worst $slack]
            continue
        }
        set output NULL
        foreach candidate [$inst getITerms] {
            if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {
                set output $candidate
            }
        }
        if {$output eq "NULL"} {
            continue
        }
        if {[added_buffer $inst]} {
            lappend ends {*}[walk [$output getNet] [pin_xy $output] [expr {$repeaters + 1}] $gates $reach $wire $worst $depth]
        } elseif {$depth < 3} {
            lappend ends {*}[walk [$output getNet] [pin_xy $output] $repeaters [expr {$gates + 1}] $reach $wire $worst [expr {$depth + 1}]]
        }
    }
    return $ends
}

# HOLD ON SCAN PATHS
# A register's clock branch is the nearest clock gate or top-level tap above it.
proc clock_branch {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set level 0} {$level < 40 && $net ne "NULL"} {incr level} {
        set driver NULL
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq "NULL"} {
            return [$net getName]
        }
        if {[string match ICG* [[$driver getMaster] getName]] || [kind $driver] in {clock_tap clock_trunk}} {
            return [$driver getName]
        }
        set net [[$driver findITerm A] getNet]
    }
    return unknown
}

proc launching_register {net} {
    for {set level 0} {$level < 100} {incr level} {
        set driver NULL
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq "NULL" || ![see_through $driver]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    return NULL
}

proc capturing_registers {net} {
    set registers {}
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {[$pin isOutputSignal]} {
            continue
        }
        if {[added_buffer $inst]} {
            lappend registers {*}[capturing_registers [[$inst findITerm Y] getNet]]
        } elseif {[[$pin getMTerm] getName] eq "SI"} {
            lappend registers $inst
        }
    }
    return $registers
}

proc unit_of {inst} {
    regsub {[.$].*} [plain [$inst getName]] {} unit
    return $unit
}

proc register_output {inst} {
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            return $pin
        }
    }
    return NULL
}

# A bit that reaches its end on more than one path is counted by the path with the most
# repeaters.
proc keep_worst {rows_name key row} {
    upvar $rows_name rows
    if {![dict exists $rows $key] || [lindex $row 0] > [lindex [dict get $rows $key] 0]} {
        dict set rows $key $row
    }
}

# The column and register name of a spine station's register, or nothing.
proc station_register {name} {
    if {[regexp {^gen_station\[([0-9]+)\]\.u_station\.([a-z_]+(\[[0-9]+\])?)} $name -> column register]} {
        return [list $column $register]
    }
    return {}
}

# Each bit runs from a station's register to the register of the same name in the next station
# and to the partition pins of its own column.
proc span_rows {block stage} {
    set stations {}
    set registers {}
    foreach inst [$block getInsts] {
        set station [station_register [plain [$inst getName]]]
        if {[llength $station]} {
            lassign $station column register
            dict set registers $column $register $inst
            dict lappend stations $column [lindex [$inst getLocation] 0]
        }
    }
    say ""
    say "== $stage: spine stations (mean x of their registers) and partition columns, um"
    dict for {column xs} $stations {
        say [format "station %d: %.1f um, %d registers, column %d from %.1f to %.1f um" $column \
            [expr {[mean $xs] / $::dbu}] [llength $xs] $column [dict get $::column_west $column] [dict get $::column_east $column]]
    }
    set rows {}
    dict for {column members} $registers {
        dict for {register inst} $members {
            regexp {^([a-z_]+)} $register -> base
            set output [register_output $inst]
            if {$output eq "NULL"} {
                continue
            }
            set ends [walk [$output getNet] [pin_xy $output] 0 0 0.0 0.0 0.0 0]
            # The valid and target bits end at the next station's partition valids as well.
            set targets [list $register]
            if {$base in {east_valid east_target}} {
                lappend targets lower_valid upper_valid
            }
            if {$base in {west_res_valid west_res_data west_busy}} {
                set next [expr {$column - 1}]
                set bus results
            } else {
                set next [expr {$column + 1}]
                set bus [expr {$base eq "part_rst_n" ? "reset" : "broadcast"}]
            }
            foreach end $ends {
                lassign $end name pin
                lassign [station_register $name] end_column end_register
                if {$end_column eq $next && $end_register in $targets && $pin eq "D"} {
                    keep_worst rows "$bus|station $column to $next|$register" [lrange $end 2 end]
                } elseif {[regexp {^gen_part\[([0-9]+)\]} $name -> part] && $part / 2 == $column
                    && ![string match scan* $pin] && $pin ne "test_mode"} {
                    keep_worst rows "$bus to partition|station $column to part $part|$register" [lrange $end 2 end]
                }
            }
        }
    }

    # RESULTS FROM THE PARTITIONS
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        regexp {gen_part\\?\[([0-9]+)\\?\]} [$inst getName] -> part
        set column [expr {$part / 2}]
        foreach pin [$inst getITerms] {
            set pin_name [[$pin getMTerm] getName]
            if {![$pin isOutputSignal] || ![regexp {^(res_valid|res_data|busy)} $pin_name] || [$pin getNet] eq "NULL"} {
                continue
            }
            set register [string map {res_valid west_res_valid res_data west_res_data busy west_busy} $pin_name]
            set target [list $column $register]
            foreach end [walk [$pin getNet] [pin_xy $pin] 0 0 0.0 0.0 0.0 0] {
                lassign $end name end_pin
                if {[station_register $name] eq $target && $end_pin eq "D"} {
                    keep_worst rows "results from partition|part $part to station $column|$pin_name" [lrange $end 2 end]
                }
            }
        }
    }

    # SPAN TABLE
    # The gates are the polarity inverters and merge gates on the path. The slack is the end pin's
    # own, over every path into it.
    set summary {}
    dict for {key row} $rows {
        lassign [split $key |] bus span
        dict lappend summary "$bus|$span" $row
    }
    say ""
    say "== $stage: repeaters on the spine, per bit"
    set header [format "%-24s %-22s %5s %8s %8s %8s %6s %8s %8s %9s" bus span bits "rep min" "rep mean" "rep max" gates "path um" "wire um" "um/stage"]
    if {$::timed} {
        append header [format " %9s %9s" "slew ps" "slack ps"]
    }
    say $header
    foreach key [lsort [dict keys $summary]] {
        lassign [split $key |] bus span
        set bits [dict get $summary $key]
        set repeaters [lmap bit $bits {lindex $bit 0}]
        set stage_lengths [lmap bit $bits {expr {[lindex $bit 2] / ([lindex $bit 0] + 1.0)}}]
        set line [format "%-24s %-22s %5d %8d %8.2f %8d %6.2f %8.1f %8.1f %9.1f" $bus $span [llength $bits] \
            [tcl::mathfunc::min {*}$repeaters] [mean $repeaters] [tcl::mathfunc::max {*}$repeaters] \
            [mean [lmap bit $bits {lindex $bit 1}]] [mean [lmap bit $bits {lindex $bit 2}]] \
            [mean [lmap bit $bits {lindex $bit 3}]] [mean $stage_lengths]]
        if {$::timed} {
            append line [format " %9.1f %9.1f" [tcl::mathfunc::max {*}[lmap bit $bits {lindex $bit 4}]] \
                [tcl::mathfunc::min {*}[lmap bit $bits {lindex $bit 5}]]]
        }
        say $line
    }
    say ""
    say "== $stage: repeaters per bit, histogram (repeaters:bits)"
    foreach key [lsort [dict keys $summary]] {
        set histogram {}
        foreach bit [dict get $summary $key] {
            dict incr histogram [lindex $bit 0]
        }
        set cells [lmap count [lsort -integer [dict keys $histogram]] {format "%d:%d" $count [dict get $histogram $count]}]
        say [format "%-48s %s" [string map {| " "} $key] [join $cells " "]]
    }
}

# STAGES
foreach {stage path} $databases {
    read_db $path
    set timed [expr {$stage eq $timing_stage}]
    if {$timed} {
        source [file join $script_folder .. flow libraries.tcl]
        read_liberty $timing_view
        set ::env(EFA_MODE) func
        set ::clock_tree_built 1
        read_sdc $timing_sdc
        set_propagated_clock [all_clocks]
        read_spef $timing_spef
    }
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set kind_memo {}
    set source_memo {}
    set load_memo {}

    # SPINE REGIONS
    # The host holds the spine to the middle of column 1, and each later station reaches to the
    # middle of the channels beside its column.
    set column_west {}
    set column_east {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            regexp {gen_part\\?\[([0-9]+)\\?\]} [$inst getName] -> index
            dict set column_west [expr {$index / 2}] [expr {[[$inst getBBox] xMin] / $dbu}]
            dict set column_east [expr {$index / 2}] [expr {[[$inst getBBox] xMax] / $dbu}]
        }
    }
    set columns [dict size $column_west]
    if {$columns < 2} {
        error "cell accounting: $path holds [expr {$columns * 2}] partitions"
    }
    set column_bounds [list [expr {([dict get $column_west 1] + [dict get $column_east 1]) / 2}]]
    for {set column 2} {$column < $columns} {incr column} {
        lappend column_bounds [expr {([dict get $column_east [expr {$column - 1}]] + [dict get $column_west $column]) / 2}]
    }

    # CELLS BY KIND
    set counts {}
    set areas {}
    set present {}
    set resized 0
    set threshold_only 0
    set scan_flops 0
    set unclassified {}
    foreach inst [$block getInsts] {
        set kind [kind $inst]
        set master [$inst getMaster]
        dict incr counts $kind
        dict set areas $kind [expr {[dict exists $areas $kind] ? [dict get $areas $kind] : 0.0}]
        dict set areas $kind [expr {[dict get $areas $kind] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {$kind eq "unclassified"} {
            lappend unclassified [plain [$inst getName]]
        }
        if {$kind ne "synthesis"} {
            continue
        }
        set name [plain [$inst getName]]
        dict set present $name 1
        set before [dict get $synthesized $name]
        set now [$master getName]
        if {[regexp {^DFFHQNx([0-9]+)_ASAP7_75t_R$} $before -> drive] && [string match SDFH* $now]} {
            incr scan_flops
            set before SDFHx${drive}_ASAP7_75t_R
        }
        if {$now ne $before} {
            incr resized
            if {[regsub {_(R|SL)$} $now {}] eq [regsub {_(R|SL)$} $before {}]} {
                incr threshold_only
            }
        }
    }
    set removed [expr {[dict size $synthesized] - [dict size $present]}]

    say ""
    say "== $stage: cells by kind ($path)"
    say [format "%-28s %8s %12s" kind cells "area um2"]
    set cells 0
    foreach kind $kinds {
        set count [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
        set area [expr {[dict exists $areas $kind] ? [dict get $areas $kind] : 0.0}]
        incr cells $count
        say [format "%-28s %8d %12.1f" $kind $count $area]
    }
    say [format "%-28s %8d" "cells without taps" $cells]
    foreach kind {tap filler partition} {
        say [format "%-28s %8d" $kind [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]]
    }
    say [format "%-28s %8d" "cells with taps" [expr {$cells + ([dict exists $counts tap] ? [dict get $counts tap] : 0)}]]
    say [format "%-28s %8d" "synthesized cells" [dict size $synthesized]]
    say [format "%-28s %8d" "synthesized, removed" $removed]
    say [format "%-28s %8d" "synthesized, scan flops" $scan_flops]
    say [format "%-28s %8d" "synthesized, resized" $resized]
    say [format "%-28s %8d" "of these, threshold only" $threshold_only]
    if {[llength $unclassified]} {
        say "unclassified cells: [lrange $unclassified 0 19]"
    }

    # BUFFERS BY NET GROUP
    # A tree is all the repair buffers behind one source net.
    set table {}
    set trees {}
    foreach inst [$block getInsts] {
        set kind [kind $inst]
        if {!([string match repair_* $kind] || $kind in {hold port_buffer})} {
            continue
        }
        set input [$inst findITerm A]
        set output [$inst findITerm Y]
        if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} {
            error "cell accounting: [plain [$inst getName]] is not a buffer with A and Y connected"
        }
        set from [net_source [$input getNet]]
        set group [group_of $from [loads [$output getNet]]]
        dict incr table "$group $kind"
        if {[string match repair_* $kind]} {
            dict incr trees "$group [lindex $from 4]"
        }
    }

    say ""
    say "== $stage: added buffers by net group"
    say [format "%-46s %9s %10s %6s %8s %8s %6s %9s" group load_slew max_length wire rebuffer repair hold "port buf"]
    foreach group $groups {
        set values {}
        set repair 0
        foreach kind [concat [lsearch -all -inline $kinds repair_*] hold port_buffer] {
            set value [expr {[dict exists $table "$group $kind"] ? [dict get $table "$group $kind"] : 0}]
            dict set values $kind $value
            if {[string match repair_* $kind]} {
                incr repair $value
            }
        }
        say [format "%-46s %9d %10d %6d %8d %8d %6d %9d" [dict get $group_titles $group] \
            [dict get $values repair_load_slew] [dict get $values repair_max_length] [dict get $values repair_wire] \
            [dict get $values repair_rebuffer] $repair [dict get $values hold] [dict get $values port_buffer]]
    }

    # TREES
    # The extent is the half perimeter of the box of a source and its loads.
    say ""
    say "== $stage: repair buffer trees by net group"
    say [format "%-46s %6s %8s %9s %9s %12s %12s" group trees buffers "per tree" "loads med" "extent med" "extent max"]
    set tree_nets {}
    dict for {key count} $trees {
        lassign $key group net_id
        dict lappend tree_nets $group [list $net_id $count]
    }
    foreach group $groups {
        if {![dict exists $tree_nets $group]} {
            continue
        }
        set fanouts {}
        set extents {}
        set buffers 0
        foreach tree [dict get $tree_nets $group] {
            lassign $tree net_id count
            incr buffers $count
            set net [odb::dbNet_getNet $block $net_id]
            set source_end [net_source $net]
            set ends [lsearch -all -inline -not -index 1 [loads $net] scan]
            if {![llength $ends]} {
                set ends [loads $net]
            }
            lappend fanouts [llength $ends]
            set xs [concat [lindex $source_end 2] [lmap end $ends {lindex $end 2}]]
            set ys [concat [lindex $source_end 3] [lmap end $ends {lindex $end 3}]]
            lappend extents [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        }
        set tree_count [llength [dict get $tree_nets $group]]
        say [format "%-46s %6d %8d %9.2f %9d %12.1f %12.1f" [dict get $group_titles $group] $tree_count $buffers \
            [expr {double($buffers) / $tree_count}] [median $fanouts] [median $extents] [tcl::mathfunc::max {*}$extents]]
    }

    # REPEATER STAGES ON THE BUSES
    # Each repair buffer of the bus and spine groups by its master, with the routed wire that it
    # drives and the worst slew at its loads.
    if {$timed} {
        set stages {}
        foreach inst [$block getInsts] {
            if {![string match repair_* [kind $inst]]} {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            set group [group_of [net_source [[$inst findITerm A] getNet]] [loads $output]]
            if {$group ni {bc res spine_east spine_west} || [$output getWire] eq "NULL"} {
                continue
            }
            set slew 0.0
            foreach pin [$output getITerms] {
                if {![$pin isOutputSignal]} {
                    set slew [expr {max($slew, [get_property [get_pins [$pin getName]] slew_max])}]
                }
            }
            dict lappend stages [regsub {_ASAP7_75t} [[$inst getMaster] getName] {}] \
                [list [expr {[[$output getWire] getLength] / $dbu}] $slew]
        }
        say ""
        say "== $stage: repair buffer stages on bc, res and spine nets"
        say [format "%-12s %7s %10s %10s %10s %10s" master stages "wire mean" "wire max" "slew mean" "slew max"]
        foreach master [lsort [dict keys $stages]] {
            set rows [dict get $stages $master]
            set wires [lmap row $rows {lindex $row 0}]
            set slews [lmap row $rows {lindex $row 1}]
            say [format "%-12s %7d %10.1f %10.1f %10.1f %10.1f" $master [llength $rows] [mean $wires] \
                [tcl::mathfunc::max {*}$wires] [mean $slews] [tcl::mathfunc::max {*}$slews]]
        }
    }

    # HOLD BUFFERS ON SCAN PATHS
    set pairs {}
    set scan_hold 0
    set crossing 0
    foreach inst [$block getInsts] {
        if {[kind $inst] ne "hold"} {
            continue
        }
        set captures [capturing_registers [[$inst findITerm Y] getNet]]
        set launch [launching_register [[$inst findITerm A] getNet]]
        if {![llength $captures] || $launch eq "NULL" || ![[$launch getMaster] isSequential]} {
            continue
        }
        incr scan_hold
        set branch [clock_branch $launch]
        foreach capture $captures {
            if {[clock_branch $capture] ne $branch} {
                incr crossing
                break
            }
        }
        dict incr pairs "[unit_of $launch] to [unit_of [lindex $captures 0]]"
    }
    say ""
    say "== $stage: hold buffers on scan paths (register to scan input)"
    say "hold buffers on scan paths: $scan_hold, with launch and capture on different clock branches: $crossing"
    foreach {pair count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $pairs] 0 19] {
        say [format "%-46s %6d" $pair $count]
    }

    span_rows $block $stage
    ord::clear
}
close $report
