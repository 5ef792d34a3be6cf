set corner $::env(CORNER)
set mode $::env(MODE)
set corners [list $corner]
source flow/corners.tcl
read_liberty -corner $corner $::env(PARTITION_LIB)
read_db $::env(TOP_DB)

# CONSTRAINTS OF THE MODE
# The project's constraints with sign-off's reference registers, as flow/handoff_reference.tcl
# wrote them. The parasitics are read again after them, because a load set later is timed
# wrongly until the parasitics are read again.
read_spef $::env(TOP_SPEF)
read_sdc $::env(REFERENCE_SDC)
read_spef $::env(TOP_SPEF)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set file [open $::env(REFERENCE_SDC)]
set text [read $file]
close $file

# Reconvergence credit of each port under the project's constraints, from its timing session
set credits {}
set file [open $::env(CREDITS)]
foreach line [split [string trim [read $file]] \n] {
    if {[llength $line] != 4 || ![string is double -strict [lindex $line 3]]} {
        error "handoff sdc: cannot read '$line' in $::env(CREDITS)"
    }
    dict set credits [lrange $line 0 2] [lindex $line 3]
}
close $file

# One command a line while it is edited: continued lines are joined by a mark, and split again
# when written.
set text [string map [list "\\\n" \x01] [string range $text [string first "current_design" $text] end]]
set commands [split $text \n]

# OUTSIDE CLOCKS
# Each clock whose port delays count from a register's clock pin gets a virtual twin for the
# registers outside. Its source latency is that register's early and late arrival for each edge,
# so that an input delay counts from the late arrival in a setup check and from the early one in
# a hold check, as at the reference pin. An output delay at a reference pin counts from the
# reference's late arrival in a setup check and from its early arrival in a hold check, the side
# of the data path, where a virtual clock takes the other. Each output's maximum delay is
# therefore lowered, and its minimum raised, by the reference's early to late spread. A port on
# whose paths the timer also gave reconvergence credit against the reference gets that credit in
# the same way.
set reference_pins {}
foreach command $commands {
    if {[regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^\}]*)\}\]} $command -> clock pin]} {
        dict lappend reference_pins $clock $pin
    }
}
if {![dict size $reference_pins]} {
    error "handoff sdc: no port delay counts from a clock pin in mode $mode"
}

set outside_clocks [dict keys $reference_pins]
set outside_block {}
lappend outside_block "###############################################################################"
lappend outside_block "# Outside clocks"
lappend outside_block "###############################################################################"
foreach name $outside_clocks {
    set pins [lsort -unique [dict get $reference_pins $name]]
    if {[llength $pins] != 1} {
        error "handoff sdc: port delays on $name count from [llength $pins] clock pins"
    }
    set pin [get_pins [lindex $pins 0]]
    set latency {}
    foreach edge {rise fall} {
        foreach {side property} {early min late max} {
            set value [get_property $pin arrival_${property}_$edge]
            if {![string is double -strict $value]} {
                error "handoff sdc: no $side $edge arrival at [get_full_name $pin]"
            }
            if {$edge eq "fall"} {
                set value [expr {$value - [sta::time_sta_ui [lindex [[get_clocks $name] waveform] 1]]}]
            }
            dict set latency $edge $side $value
        }
    }
    puts [format "handoff sdc: %s %s %s %s early %.1f late %.1f" $name $mode $corner \
        [get_full_name $pin] [dict get $latency rise early] [dict get $latency rise late]]
    foreach edge {rise fall} {
        dict set spreads $name $edge [expr {[dict get $latency $edge late] - [dict get $latency $edge early]}]
    }

    set clock [get_clocks $name]
    set period [sta::time_sta_ui [$clock period]]
    set waveform [lmap edge [$clock waveform] { format %.4f [sta::time_sta_ui $edge] }]
    lappend outside_block [format "# %s: counted from %s" $name [get_full_name $pin]]
    lappend outside_block [format "create_clock -name %s_outside -period %.4f -waveform {%s}" $name $period $waveform]
    foreach command [lsearch -all -inline $commands set_clock_uncertainty*] {
        if {![regexp {^set_clock_uncertainty (-setup|-hold) (\S+) (\S+)$} $command -> check value target]} {
            error "handoff sdc: cannot carry over '$command'"
        }
        if {$target eq $name} {
            lappend outside_block "set_clock_uncertainty $check $value ${name}_outside"
        }
    }
    # The falling edge gets numbers of its own only where a port delay counts from it.
    set edges {{} rise}
    if {[lsearch -regexp $commands "^set_(input|output)_delay .*-clock \\\[get_clocks \\{$name\\}\\\] -clock_fall"] >= 0} {
        set edges {-rise rise -fall fall}
    }
    foreach {option edge} $edges {
        foreach side {early late} {
            lappend outside_block [format "set_clock_latency %s %.4f \[get_clocks {%s_outside}\]" \
                [concat -source $option -$side] [dict get $latency $edge $side] $name]
        }
    }
}

# HAND-OFF FILE
# Port delays move from the reference pin to the outside clock, and every exception that names a
# clock names its outside twin too, so that it keeps the paths it had from the ports.
set exceptions {set_max_delay set_min_delay set_false_path set_multicycle_path set_clock_groups}
set moved 0
set written {}
foreach command $commands {
    set verb [lindex [split $command] 0]
    if {$outside_block ne "" && ($verb in $exceptions || $verb in {set_input_delay set_output_delay})} {
        lappend written {*}$outside_block
        set outside_block ""
    }
    if {$verb in {set_input_delay set_output_delay} && [string match *-reference_pin* $command]} {
        regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $command {} command
        if {![regexp {^\S+ (\S+) -clock \[get_clocks \{(\S+)\}\](.*) \[get_ports \{([^\} ]+)\}\]$} $command -> value name options port]} {
            error "handoff sdc: cannot move '$command'"
        }
        # A delay given for both sides is split into its two sides.
        set sides [lsearch -all -inline -regexp $options {^-(max|min)$}]
        set options [lsearch -all -inline -not -regexp $options {^-(max|min)$}]
        if {![llength $sides]} {
            set sides {-max -min}
        }
        set spread 0.0
        if {$verb eq "set_output_delay"} {
            set spread [dict get $spreads $name [expr {"-clock_fall" in $options ? "fall" : "rise"}]]
        }
        foreach side $sides {
            set key [list $port [dict get {-max max -min min} $side] $name]
            set shift [expr {$spread + ([dict exists $credits $key] ? [dict get $credits $key] : 0.0)}]
            set delay [expr {$side eq "-max" ? $value - $shift : $value + $shift}]
            lappend written [format "%s %.4f -clock \[get_clocks {%s_outside}\] %s %s \[get_ports {%s}\]" \
                $verb $delay $name $side [join $options] $port]
        }
        incr moved
        continue
    } elseif {$verb in $exceptions} {
        foreach name $outside_clocks {
            set command [string map [list "\[get_clocks {$name}\]" "\[get_clocks {$name ${name}_outside}\]"] $command]
        }
    }
    lappend written $command
}
set text [string map [list \x01 "\\\n"] [join $written \n]]
if {[regexp -line {^.*(-reference_pin|/opt/|^\s*source\s).*$} $text line]} {
    error "handoff sdc: not plain SDC: $line"
}

set out [open $::env(HANDOFF_SDC) w]
puts $out "# efa_top in mode $mode at corner $corner ([dict get $corner_tags $corner]), written by flow/handoff_sdc.tcl"
puts $out "# from $::env(TOP_DB)."
puts $out "# Port budgets count from the outside clocks (NAME_outside). Their source latency is the early"
puts $out "# and late clock arrival, at this corner, of the register nearest the mean arrival of efa_top"
puts $out "# that sign-off counted the port budgets from."
puts $out "# An output's maximum delay is lower, and its minimum delay higher, than its budget by that"
puts $out "# register's early to late spread, because sign-off times an output delay against the"
puts $out "# register's late arrival for setup and its early arrival for hold. A port to whose paths"
puts $out "# sign-off gives reconvergence credit against that register (the AXI inputs) moves by that"
puts $out "# credit in the same way."
puts $out $text
close $out
puts "handoff sdc: $moved port delays on [join $outside_clocks {, }] in $::env(HANDOFF_SDC)"
