# SCAN STITCHING
# The core flops are cut into bands of equal count from west to east, one chain each. A chain
# runs east through the southern half of its band and back west through the northern half, so
# that it starts and ends near the west edge, where its ports are.
#
# The TAP's scanned flops (its status synchronizers) are clocked by tck. They form one run in
# the middle of the chain nearest to them, so that every chain begins and ends on clk and
# changes clock only twice. No chain ends on a synchronizer's first stage. Spare flops stay out
# of the chains.
set block [ord::get_db_block]
set core_flops {}
set test_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        lassign [$inst getLocation] x y
        if {[string match u_tap.* [$inst getName]]} {
            lappend test_flops [list $inst $x $y]
        } else {
            lappend core_flops [list $inst $x $y]
        }
    }
}
set core_flops [lsort -integer -index 1 $core_flops]
set count [expr {[llength $core_flops] + [llength $test_flops]}]
set band_size [expr {([llength $core_flops] + $scan_chains - 1) / $scan_chains}]

# CHAIN ORDER
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set band [lrange $core_flops [expr {$chain * $band_size}] [expr {($chain + 1) * $band_size - 1}]]
    set heights [lsort -integer [lmap flop $band {lindex $flop 2}]]
    set middle [lindex $heights [expr {[llength $heights] / 2}]]
    set south {}
    set north {}
    foreach flop $band {
        if {[lindex $flop 2] < $middle} {
            lappend south $flop
        } else {
            lappend north $flop
        }
    }
    lappend chains [concat [lsort -integer -index 1 $south] [lsort -integer -decreasing -index 1 $north]]
}

# CLOCK GROUPS
# A chain that steps between flops behind different clock gates needs hold buffers at every
# step, since the gated trees differ in depth: stitched by place alone, the result buffer's
# 32 gated entries took 5,400 of them. Within its band a chain therefore takes the flops behind
# each gate, and the free-running ones, as one run each, in the order of the band.
proc clock_group {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL"} {
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal] && [string match ICG* [[[$pin getInst] getMaster] getName]]} {
                return [[$pin getInst] getName]
            }
        }
    }
    return free
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set runs {}
    foreach flop [lindex $chains $chain] {
        dict lappend runs [clock_group [lindex $flop 0]] $flop
    }
    lset chains $chain [concat {*}[dict values $runs]]
}

# TEST CLOCK RUN
if {[llength $test_flops]} {
    set centre_x [expr {[tcl::mathop::+ {*}[lmap flop $test_flops {lindex $flop 1}]] / [llength $test_flops]}]
    set centre_y [expr {[tcl::mathop::+ {*}[lmap flop $test_flops {lindex $flop 2}]] / [llength $test_flops]}]
    set best_chain 0
    set best_position 1
    set best_distance inf
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set flops [lindex $chains $chain]
        for {set position 1} {$position < [llength $flops] - 1} {incr position} {
            lassign [lindex $flops $position] inst x y
            set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best_chain $chain
                set best_position $position
            }
        }
    }
    set test_flops [lsort -integer -index 1 $test_flops]
    lset chains $best_chain [linsert [lindex $chains $best_chain] $best_position {*}$test_flops]
}

# LAST FLOPS
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set flops [lindex $chains $chain]
    set last [expr {[llength $flops] - 1}]
    set swap $last
    while {$swap > 0 && [string match *meta* [[lindex $flops $swap 0] getName]]} {
        incr swap -1
    }
    if {$swap != $last} {
        set moved [lindex $flops $swap]
        lset flops $swap [lindex $flops $last]
        lset flops $last $moved
        lset chains $chain $flops
    }
}

# CONNECTIONS
proc port_net {name} {
    set port [$::block findBTerm $name]
    if {$port eq "NULL"} {
        error "scan stitching: no port $name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $port connect $net
    }
    return $net
}

proc output_net {inst} {
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan"]
        $pin connect $net
    }
    return $net
}

# The RTL ties the top's scan outputs low; tie cells and buffers that then drive nothing go.
proc remove_unread {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]] && [llength [$net getITerms]] == 1} {
        set driver [[lindex [$net getITerms] 0] getInst]
        set master [[$driver getMaster] getName]
        if {[string match BUF* $master]} {
            set input [[$driver findITerm A] getNet]
        } elseif {[string match TIE* $master]} {
            set input NULL
        } else {
            break
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input
    }
}

set longest 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set bit [expr {$first_scan_chain + $chain}]
    set previous [port_net "scan_in\[$bit\]"]
    foreach flop [lindex $chains $chain] {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
    }
    set port [$block findBTerm "scan_out\[$bit\]"]
    set tied [$port getNet]
    $port disconnect
    $port connect $previous
    remove_unread $tied
    set longest [expr {max($longest, [llength [lindex $chains $chain]])}]
}
# The floorplan and scan rules judge the chain length; here it is only reported.
if {$longest > $max_chain_length} {
    puts "Warning: scan stitching: $count flops in $scan_chains chains give $longest a chain, over $max_chain_length"
}
puts "scan stitching: $count flops in $scan_chains chains of at most $longest"
