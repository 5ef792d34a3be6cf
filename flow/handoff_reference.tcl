set corner $::env(CORNER)
set mode $::env(MODE)
set corners [list $corner]
source flow/corners.tcl
read_liberty -corner $corner $::env(PARTITION_LIB)
read_db $::env(TOP_DB)

# CONSTRAINTS OF THE MODE
# The parasitics are read before the constraints, so that the port delays count from the
# extracted clock arrival, and again after them, because a load set later is timed wrongly until
# the parasitics are read again.
read_spef $::env(TOP_SPEF)
set ::env(EFA_MODE) $mode
set ::clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]
read_spef $::env(TOP_SPEF)

set raw_sdc $::env(RAW_SDC)
write_sdc $raw_sdc
set file [open $raw_sdc]
set text [read $file]
close $file
set text [string range $text [string first "current_design" $text] end]

# REFERENCE REGISTERS OF SIGN-OFF
# The constraints take the register nearest the mean clock arrival, and several registers lie
# within a fraction of a ps of it. Sign-off, with its own extraction and timer session, can take
# another one, and the reconvergence credit of the output ports follows that register's place
# in the tree. Every port delay therefore counts from the register that sign-off's constraints,
# as it read them, count from for the same clock.
proc reference_pins {text} {
    set found {}
    foreach {-> clock pin} [regexp -all -inline {\-clock \[get_clocks \{(\S+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]*)\}\]} $text] {
        dict set found $clock $pin 1
    }
    return $found
}
set file [open $::env(SIGNOFF_SDC)]
set signoff_pins [reference_pins [read $file]]
close $file
set own_pins [reference_pins $text]
if {![dict size $own_pins]} {
    error "handoff reference: no port delay counts from a clock pin in mode $mode"
}
set replaced {}
dict for {clock pins} $own_pins {
    if {[dict size $pins] != 1} {
        error "handoff reference: port delays on $clock count from [dict size $pins] clock pins"
    }
    if {![dict exists $signoff_pins $clock] || [dict size [dict get $signoff_pins $clock]] != 1} {
        error "handoff reference: $::env(SIGNOFF_SDC) has no single reference pin for $clock"
    }
    set own [lindex [dict keys $pins] 0]
    set signoff [lindex [dict keys [dict get $signoff_pins $clock]] 0]
    if {![llength [get_pins -quiet $signoff]]} {
        error "handoff reference: sign-off's reference pin $signoff is not in $::env(TOP_DB)"
    }
    puts [format "handoff reference: %s %s %s: %s, sign-off %s (%+.1f ps late arrival)" $clock $mode $corner $own $signoff \
        [expr {[get_property [get_pins $signoff] arrival_max_rise] - [get_property [get_pins $own] arrival_max_rise]}]]
    lappend replaced "-reference_pin \[get_pins {$own}\]" "-reference_pin \[get_pins {$signoff}\]"
}

set out [open $::env(REFERENCE_SDC) w]
puts $out "# efa_top in mode $mode at corner $corner, the project's constraints as written by the timer, with"
puts $out "# the reference registers of sign-off's constraints."
set text [string map $replaced $text]
foreach {own signoff} $replaced {
    if {$own ne $signoff && [string first $own $text] >= 0} {
        error "handoff reference: '$own' was not replaced"
    }
}
puts $out $text
close $out
