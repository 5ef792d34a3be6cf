# A hand-off SDC whose outside core clock arrives 10 ps later, early and late alike, so that
# every stream port's slack moves by 10 ps against sign-off.
lassign $argv source target
set file [open $source]
set lines [split [read $file] \n]
close $file

set moved 0
set written {}
foreach line $lines {
    if {[regexp {^(set_clock_latency -source (?:-rise |-fall )?-(?:early|late) )(\S+)( \[get_clocks \{clk_outside\}\])$} $line -> head value tail]} {
        set line [format "%s%.4f%s" $head [expr {$value + 10.0}] $tail]
        incr moved
    }
    lappend written $line
}
if {$moved != 2} {
    error "bad handoff latency: moved $moved latencies of clk_outside, expected 2"
}

set file [open $target w]
puts -nonewline $file [join $written \n]
close $file
