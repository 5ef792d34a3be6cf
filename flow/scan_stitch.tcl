# SCAN STITCHING
# The flops are cut into bands of equal count from north to south, one chain each, and each band
# is chained from west to east, so that a chain runs from its input at the west end of the north
# edge to its output at the east end. Spare flops stay out of the chains.
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
}
set flops [lsort -integer -decreasing -index 2 $flops]
set count [llength $flops]
set chain_length [expr {($count + $scan_chains - 1) / $scan_chains}]
# The floorplan and scan rules judge the chain length; here it is only reported.
if {$chain_length > $max_chain_length} {
    puts "Warning: scan stitching: $count flops in $scan_chains chains give $chain_length a chain, over $max_chain_length"
}

proc output_net {inst} {
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $pin connect $net
    }
    return $net
}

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

set scan_port_buffer BUFx4_ASAP7_75t_R
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set band [lrange $flops [expr {$chain * $chain_length}] [expr {($chain + 1) * $chain_length - 1}]]
    set band [lsort -integer -index 1 $band]
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach flop $band {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
    }

    # The RTL ties the scan output low; its tie cell and port buffer go. The last flop may also
    # feed logic, so the port gets a buffer of its own, placed below the pin and kept by repair.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port disconnect
    remove_unread $tied
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_port_buffer] "scan_out_buffer_$chain"]
    set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    $port connect $port_net
    set pin_box [$port getBBox]
    $buffer setLocation [$pin_box xMin] [expr {[[$block getCoreArea] yMax] - [[$buffer getMaster] getHeight]}]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
}
puts "scan stitching: $count flops in $scan_chains chains of at most $chain_length"
