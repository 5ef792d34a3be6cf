source flow/top_settings.tcl
set corners {slow fast}
source flow/corners.tcl
foreach corner $corners {
    read_liberty -corner $corner $::env(PARTITION_VIEWS)/efa_part_$corner.lib
}
read_db $::env(RESULTS)/place.odb
source flow/constraints.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
set_wire_rc -clock -layer $clock_estimate_layer
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# CLOCK GATES
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG*_ASAP7_75t_R $master]} {
        $inst swapMaster [$db findMaster [string map {_75t_R _75t_SL} $master]]
    }
}

# PARTITION CLOCK PINS AND LOCAL SINKS
# Every sink of the core clock is sorted by column: the partitions by their index, the top's own
# registers and clock gates by the region that holds them.
set clock_net [[$block findBTerm clk] getNet]
set sinks [$clock_net getITerms]
set partition_pins {}
set local_sinks {}
set spine_south 0
set spine_north [[$block getDieArea] yMax]
foreach pin $sinks {
    set inst [$pin getInst]
    if {[[$inst getMaster] getName] eq $partition_master} {
        regexp {gen_part\\?\[([0-9]+)\\?\]} [$inst getName] -> index
        dict lappend partition_pins [expr {$index / 2}] $pin
        set box [$inst getBBox]
        if {$index % 2} {
            set spine_north [expr {min($spine_north, [$box yMin])}]
        } else {
            set spine_south [expr {max($spine_south, [$box yMax])}]
        }
        continue
    }
    if {[$inst getGroup] eq "NULL"} {
        error "top clock tree: [$inst getName] belongs to no region"
    }
    set region [[$inst getGroup] getName]
    set column [expr {$region eq "host" ? 0 : [string range $region end end]}]
    set kind registers
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set kind [expr {[string match *u_clock_divider* [$inst getName]] ? "divider" : "gates"}]
    }
    dict lappend local_sinks "$column $kind" $pin
}
foreach pin $sinks {
    $pin disconnect
}

# REGIONS
# The units' regions have served placement. The tree's buffers and the repairs need free rows near
# their loads in every column, so they go, and the clock's root gets the west channel as a region
# of its own.
foreach group [$block getGroups] {
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}
set lower_west [[$block findInst {gen_part\[0\].u_part}] getBBox]
set die [$block getDieArea]
set root_region [odb::dbRegion_create $block clock_root]
$root_region setRegionType INCLUSIVE
odb::dbBox_create $root_region [$die xMin] [$die yMin] [$lower_west xMin] [$lower_west yMax]
odb::dbGroup_create $root_region clock_root
source flow/top_join_regions.tcl
source flow/top_clock_procs.tcl
source flow/top_port_hold.tcl
source flow/clock_supply.tcl
source flow/leaf_spreading.tcl

# TRUNK
# The clock rises from its pin up the west channel to the spine, runs east along the spine's
# middle to the middle of the array, and there splits into a branch for each half of the array
# and a leaf for each column. Every column is reached through the same buffers and about the same
# length of wire, so the columns stay in line at every corner. A trunk with a buffer under each
# column and pads ahead of the nearer ones was lined up at SS only: at FF its far column came
# 60 ps after the first, since pads speed up with the corner and wire does not.
proc place_buffer {name master x y input_net} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    set x [expr {round($x * $::dbu)}]
    set y [expr {round($y * $::dbu)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    set output [odb::dbNet_create $::block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    return $output
}

if {$partition_columns != 4} {
    error "top clock tree: the trunk is laid out for four columns, not $partition_columns"
}
set spine_middle [expr {($spine_south + $spine_north) / 2.0 / $dbu}]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set west_x [expr {$channel_width / 2.0}]
set column_x {}
for {set column 0} {$column < $partition_columns} {incr column} {
    set pin [lindex [dict get $partition_pins $column] 0]
    dict set column_x $column [expr {[lindex [$pin getAvgXY] 1] / double($dbu)}]
}
set array_middle [expr {([dict get $column_x 1] + [dict get $column_x 2]) / 2.0}]

set trunk [place_buffer clk_trunk_root $trunk_buffer $pin_x 1.0 $clock_net]
set trunk [place_buffer clk_trunk_west $trunk_buffer $west_x [expr {$spine_middle - 2.0}] $trunk]
set trunk [place_buffer clk_trunk_east $trunk_buffer [expr {($west_x + $array_middle) / 2.0}] $spine_middle $trunk]
set trunk [place_buffer clk_trunk_middle $trunk_buffer $array_middle $spine_middle $trunk]
foreach half {0 1} {
    set west_column [expr {2 * $half}]
    set east_column [expr {$west_column + 1}]
    set x [expr {([dict get $column_x $west_column] + [dict get $column_x $east_column]) / 2.0}]
    set branch [place_buffer clk_trunk_half_$half $trunk_buffer $x [expr {$spine_middle + 1.08}] $trunk]
    dict set half_nets $half $branch
    foreach column [list $west_column $east_column] {
        dict set trunk_nets $column [place_buffer clk_trunk_$column $trunk_buffer [dict get $column_x $column] $spine_middle $branch]
    }
}

# TAPS
# Each column's leaf drives its two partitions' clock pins and the local taps beside it: one for
# the column's own registers, one for its clock gates, since the registers behind a gate arrive
# later than those beside it, and one for the AXI clock's gate, whose tree is the deepest. Pads
# ahead of a local tap bring its registers in line with the partitions' registers, which arrive
# a partition's tree after the pins. The trees behind the result buffer's 31 clock gates reach
# registers spread over the whole buffer and came 50 ps after the partitions' registers, so the
# host's gate taps take the clock one buffer and 100 um of wire ahead of the leaf, from the
# branch that feeds it. Fed from further up the trunk instead, with pads to make up, they ran
# 80 ps ahead of the leaf's registers at FF, since pads speed up with the corner and the trunk's
# wire does not.
for {set column 0} {$column < $partition_columns} {incr column} {
    set x [dict get $column_x $column]
    set leaf [dict get $trunk_nets $column]
    foreach pin [dict get $partition_pins $column] {
        $pin connect $leaf
    }
    set offset 3.0
    foreach kind {registers gates divider} {
        if {![dict exists $local_sinks "$column $kind"]} {
            continue
        }
        set feed $leaf
        if {$column == 0 && $kind ne "registers"} {
            set feed [dict get $half_nets 0]
        }
        set tap [place_buffer clk_local_${kind}_$column $trunk_buffer [expr {$x + $offset}] $spine_middle $feed]
        foreach pin [dict get $local_sinks "$column $kind"] {
            $pin connect $tap
        }
        lappend local_nets $tap
        dict set local_taps $column $kind [$block findInst clk_local_${kind}_$column]
        set offset [expr {$offset + 3.0}]
    }
}
global_connect
join_regions
detailed_placement
foreach inst [$block getInsts] {
    if {[string match clk_trunk_* [$inst getName]] || [string match clk_*_tap_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

# The trunk's long wires are routed at twice the width and spacing, which halves their resistance.
create_ndr -name clock_trunk -width {M4:M7 *2} -spacing {M4:M7 *2}
foreach net [$block getNets] {
    if {[string match clk_trunk_* [$net getName]]} {
        assign_ndr -ndr clock_trunk -net [$net getName]
    }
}

# CLOCK ESTIMATES
# Arrivals are judged on global routes, which price the trunk's wide wires on the layers that
# they take; set_wire_rc prices every clock wire as M5 of the normal width. Balanced on that, the
# far column came out about 100 ps ahead of the host's registers at global route, and hold repair
# there added 3,400 buffers.
proc route_estimates {} {
    global_route -allow_congestion
    estimate_parasitics -global_routing
}

# DELAY PADS
# A pad is a buffer put in front of a local tap or a clock gate, until its registers arrive with
# the partitions' registers. pad_ahead inserts one between the tap and its feed.
set pad_count {}
proc pad_ahead {tap {pin A}} {
    set input [$tap findITerm $pin]
    set feed [$input getNet]
    set count [expr {[dict exists $::pad_count $tap] ? [dict get $::pad_count $tap] : 0}]
    dict set ::pad_count $tap [expr {$count + 1}]
    if {$count >= 40} {
        error "top clock tree: more than 40 pads ahead of [$tap getName]"
    }
    set name "[string map {\\ {} [ _ ] _ . _} [$tap getName]]_pad_$count"
    lassign [$tap getLocation] x y
    $input disconnect
    set output [place_buffer $name $::pad_buffer [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}] $feed]
    $input connect $output
}

# pad_to adds pads ahead of a tap or gate until the mean arrival at its registers comes within
# half a pad of the target. Each round adds the number of pads nearest to the gap, since every
# estimate needs a new global route, and then measures what a pad added there. A round that
# overshoots by more than half a pad takes its last pad out again.
proc unpad {tap pin} {
    set input [$tap findITerm $pin]
    set output [$input getNet]
    foreach driver [$output getITerms] {
        if {[$driver isOutputSignal]} {
            set pad [$driver getInst]
        }
    }
    set feed [[$pad findITerm A] getNet]
    $input disconnect
    $input connect $feed
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $output
}
proc pad_to {tap pin registers target} {
    set delay $::pad_delay
    set before [arrival $registers]
    set first 1
    while {[set gap [expr {$target - $before}]] > $delay / 2.0} {
        # The first pad behind a long wire takes up to twice the others' delay, so the first
        # round leaves one pad out.
        set count [expr {$first ? max(1, int($gap / $delay) - 1) : max(1, round($gap / $delay))}]
        set first 0
        for {set index 0} {$index < $count} {incr index} {
            pad_ahead $tap $pin
        }
        route_estimates
        set after [arrival $registers]
        set delay [expr {max($::pad_delay / 2.0, ($after - $before) / $count)}]
        if {$after - $target > $delay / 2.0} {
            unpad $tap $pin
            route_estimates
            return
        }
        set before $after
    }
}

route_estimates
foreach column [dict keys $partition_pins] {
    puts [format "partition clock pins, column %d: %.1f ps" $column [arrival [dict get $partition_pins $column]]]
}

# LOCAL TREES
# The tree builder buffers only the local nets, the nets behind the clock gates and the test
# clock; the trunk and the partitions' pins stay as placed.
set tree_nets $local_nets
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend tree_nets [[$inst findITerm GCLK] getNet]
    }
}
set test_clock_net [[$block findBTerm tck] getNet]
lappend tree_nets $test_clock_net
foreach pin [$test_clock_net getITerms] {
    set master [[$pin getInst] getMaster]
    if {![$master isSequential]} {
        foreach output [[$pin getInst] getITerms] {
            if {[$output isOutputSignal]} {
                lappend tree_nets [$output getNet]
            }
        }
    }
}
set tree_net_names [lmap net $tree_nets {$net getName}]

# Each result buffer entry's registers are spread over the whole buffer, and placement left some
# of their clock gates at its edge, 60 um from the middle of their registers. A gate moves to the
# middle of the registers that it drives before its tree is built.
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set sinks [lsearch -all -inline -not [[[$inst findITerm GCLK] getNet] getITerms] [$inst findITerm GCLK]]
    if {![llength $sinks]} {
        continue
    }
    set x 0.0
    set y 0.0
    foreach pin $sinks {
        lassign [$pin getAvgXY] found pin_x pin_y
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
    }
    $inst setLocation [expr {round($x / [llength $sinks])}] [expr {round($y / [llength $sinks])}]
}
join_regions
detailed_placement

# The local trees keep the same number of levels through the clock gates as beside them. Sink
# clusters may span 100 um, so that the trees behind the result buffer's gates, whose registers
# are spread over it, need no more levels than a partition's tree.
clock_tree_synthesis -clk_nets $tree_net_names -root_buf $local_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew -balance_levels -sink_clustering_max_diameter 100
join_regions
detailed_placement

# PARTITION INSERTION
# The top's registers are aimed at the mean late arrival of the partitions' registers: the mean
# of the partition pins plus the partition's own mean, measured on its extracted database.
route_estimates
set all_partition_pins [concat {*}[dict values $partition_pins]]
set pin_slew [get_property [get_pins [[lindex $all_partition_pins 0] getName]] slew_max_rise]
set inside [partition_inside $pin_slew]
set target [expr {[arrival $all_partition_pins] + $inside}]
puts [format "partition registers: pin slew %.1f ps, %.1f ps inside, aimed at %.1f ps" $pin_slew $inside $target]

# LOCAL PADS
# The gates' common tap takes the pads that bring the latest gate's registers to the target, and
# the gated trees, which differ in depth, then take their own at each gate's clock input. The
# other local taps follow. The AXI registers behind the divider's gate may arrive later, within
# their own limit.

proc show_arrival {label registers} {
    set arrivals [lsort -real [lmap pin $registers {get_property [get_pins [$pin getName]] arrival_max_rise}]]
    puts [format "%s: %d registers at %.1f ps (%.1f to %.1f)" $label [llength $registers] \
        [arrival $registers] [lindex $arrivals 0] [lindex $arrivals end]]
}

set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set registers [registers_below $inst]
        if {[llength $registers]} {
            dict set gates $inst $registers
            if {![string match *u_clock_divider* [$inst getName]] && [arrival $registers] > $target} {
                set target [arrival $registers]
                puts [format "registers behind %s arrive at %.1f ps" [$inst getName] $target]
            }
        }
    }
}
puts [format "registers aimed at %.1f ps" $target]
dict for {column kinds} $local_taps {
    if {[dict exists $kinds gates]} {
        set latest {}
        set latest_arrival -1e9
        dict for {gate registers} $gates {
            if {![string match *u_clock_divider* [$gate getName]] && [arrival $registers] > $latest_arrival} {
                set latest $registers
                set latest_arrival [arrival $registers]
            }
        }
        pad_to [dict get $kinds gates] A $latest $target
    }
}
dict for {gate registers} $gates {
    pad_to $gate CLK $registers $target
}
dict for {column kinds} $local_taps {
    dict for {kind tap} $kinds {
        set registers [registers_below $tap]
        pad_to $tap A $registers $target
        show_arrival "local $kind, column $column" $registers
    }
}
global_connect
join_regions
detailed_placement
report_clock_latency -digits 1
report_clock_skew -digits 1

# TIMING REPAIR
# With the tree built, the constraints are read again, so that the port delays count from the
# registers' mean clock arrival as at sign-off. Setup is repaired at SS in the functional mode.
# Hold is repaired at SS and FF with the test inputs free, which times the shift paths with the
# clock through the gates; with test_mode held high the timer stops the clock at every gate and
# would take the registers behind them for unclocked.
set ::clock_tree_built 1
set hold_margin 5
set ::env(EFA_MODE) func
source flow/constraints.tcl
set_wire_rc -clock -layer $clock_estimate_layer
set_propagated_clock [all_clocks]
route_estimates
repair_timing -setup -skip_pin_swap
set ::env(EFA_MODE) flow
source flow/constraints.tcl
set_wire_rc -clock -layer $clock_estimate_layer
set_propagated_clock [all_clocks]
route_estimates
leave_port_hold
repair_timing -hold -skip_pin_swap -hold_margin $hold_margin -max_buffer_percent 40

# LEAF SPREADING
# The host units are packed along the south edge of the spine under column 0 (over 90% of the
# rows there, with the spine's upper half nearly empty), and the leaf buffers of their register
# tap held the top's worst VDD drops at commit 2326bf0 (2.93 mV at 1.25 times the load, against
# a median of 0.75 mV). Once timing repair has added its cells, the buffers of the register
# taps' trees move out of windows over 85% full, by up to 10 um, to the nearest place under 80%
# full and 5 um or more from each other.
set register_tree_buffers {}
foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_.*_clk_local_registers_[0-9]+_out$} [$inst getName]]} {
        lappend register_tree_buffers $inst
    }
}
spread_leaves $register_tree_buffers [expr {$spine_south + round($macro_halo_y * $dbu)}] \
    [expr {$spine_north - round($macro_halo_y * $dbu)}] 0.85 0.80 10 5

# CLOCK CELL SUPPLY
# The trunk's middle buffer and the leaves of the host's register tap held the top's worst VDD
# drops at commit b7c3106 (3.7 and 3.2 mV at 1.25 times the load). The large clock cells are moved
# off shared rails and centred under an M5 strap pair, and after legalisation each gets its own
# short M5 straps, joined to the rails of the rows they cross. They are then fixed, so that the
# ECO keeps them under their straps. The straps get no stacks to M8: their pads on M6 and M7 lay
# in the trunk's path along the spine and made it 17 ps slower, for 0.05 mV less drop.
set clock_supply_cells {BUFx12f|BUFx8|BUFx6f|ICG}
spread_clock_cells $clock_supply_cells
align_clock_cells $clock_supply_cells
global_connect
join_regions
detailed_placement
check_placement -verbose

set dbu [$block getDbUnitsPerMicron]
set keep_out {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
        set box [$inst getBBox]
        lappend keep_out [list [expr {[$box xMin] - round($macro_halo * $dbu)}] [expr {[$box xMax] + round($macro_halo * $dbu)}] \
            [expr {[$box yMin] - round($macro_halo_y * $dbu)}] [expr {[$box yMax] + round($macro_halo_y * $dbu)}]]
    }
}
clock_buffer_straps $clock_supply_cells $keep_out M8
pdngen -reset
define_pdn_grid -name clock_straps -existing
add_pdn_connect -grid clock_straps -layers {M2 M5}
pdngen -dont_add_pins
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $::env(RESULTS)/cts_power_grid_$net.rpt
}
foreach inst [clock_cells $clock_supply_cells] {
    $inst setPlacementStatus FIRM
}

# REPORTS
route_estimates
foreach corner $corners {
    puts "corner $corner"
    report_checks -path_delay max -corner $corner -digits 1 -format end -group_path_count 5
    report_checks -path_delay min -corner $corner -digits 1 -format end -group_path_count 5
}
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -digits 1 > $::env(RESULTS)/cts_paths.rpt
report_checks -path_delay min -digits 1 >> $::env(RESULTS)/cts_paths.rpt
report_design_area

write_db $::env(RESULTS)/cts.odb
write_def $::env(RESULTS)/cts.def
