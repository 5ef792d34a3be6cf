source flow/settings.tcl
set corners {slow fast}
source flow/corners.tcl
read_db $::env(RESULTS)/place.odb
source flow/constraints.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# CLOCK WIRES
# The tree is estimated on M5, where its long wires run, and not at the platform's average for
# clock wires, which is more than twice as resistive.
set clock_estimate_layer M5
set_wire_rc -clock -layer $clock_estimate_layer

# CLOCK TREE
# One tree from the clock pin feeds the free registers and the clock gate, and continues behind
# the gate to the pipeline registers and the SRAMs, balanced against the free branch. The buffers
# are SLVT, as on the top's trunk: in RVT the latest register was 289 ps from the pin at this
# stage, 216 ps in SLVT, and the array missed its 600 ps. The skew bound is half the
# specification's 80 ps, the rest is left to routing and repair.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_max_skew 40
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew

# ROOT AND GATE
# The builder leaves the root buffer at the registers' centroid, so the port drives the 50 um wire
# from the pin, and it puts a buffer behind the gate only to drive the gate's branch. The root is
# moved under the pin to drive that wire itself, and the gate is sized up to drive its branch in
# place of that buffer. The free branch gives up the delay buffer nearest to it in delay, and the
# tree is evened out again.
proc clock_loads {net} {
    set loads {}
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} {
            lappend loads $pin
        }
    }
    return $loads
}

proc buffer_delay {buffer} {
    set name [$buffer getName]
    return [expr {[get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
}

proc bypass_clock_buffer {buffer} {
    set input_net [[$buffer findITerm A] getNet]
    set output_net [[$buffer findITerm Y] getNet]
    foreach pin [clock_loads $output_net] {
        $pin disconnect
        $pin connect $input_net
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output_net
}

set block [ord::get_db_block]
set clock_port [$block findBTerm clk]
set pin_box [$clock_port getBBox]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set root_buffer [[lindex [clock_loads [$clock_port getNet]] 0] getInst]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [[$root_buffer getMaster] getWidth] / 2}]
set root_y [expr {[$core yMax] - 2 * $row_height}]
$root_buffer setLocation $root_x $root_y

# The gate is SLVT like the buffers. With an RVT gate behind SLVT buffers, the free branch was
# balanced at SS and came 23 ps late at FF, and its port registers missed hold there.
set clock_gate_cell ICGx8DC_ASAP7_75t_SL
set gate [$block findInst [get_full_name [get_cells -hierarchical -filter "ref_name =~ ICG*"]]]
set gate_loads [clock_loads [[$gate findITerm GCLK] getNet]]
set gate_buffer [[lindex $gate_loads 0] getInst]
if {[llength $gate_loads] == 1 && [string match BUF* [[$gate_buffer getMaster] getName]]} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set removed_delay [buffer_delay $gate_buffer]
    set delay_buffers {}
    set root_loads [clock_loads [[$root_buffer findITerm Y] getNet]]
    set stage [[lindex [lsearch -all -inline -not $root_loads [$gate findITerm CLK]] 0] getInst]
    while {[string match BUF* [[$stage getMaster] getName]]} {
        set next_loads [clock_loads [[$stage findITerm Y] getNet]]
        if {[llength $next_loads] != 1} {
            break
        }
        lappend delay_buffers [list $stage [expr {abs([buffer_delay $stage] - $removed_delay)}]]
        set stage [[lindex $next_loads 0] getInst]
    }
    bypass_clock_buffer $gate_buffer
    $gate swapMaster [[ord::get_db] findMaster $clock_gate_cell]
    if {[llength $delay_buffers]} {
        bypass_clock_buffer [lindex [lsort -real -index 1 $delay_buffers] 0 0]
    }
}
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_tree -max_skew $clock_max_skew
report_clock_latency -corner slow -digits 1
report_clock_skew -digits 1

# TIMING REPAIR
# With the tree built, the constraints are read again, so that the port delays count from the
# registers' mean clock arrival as at sign-off. Setup is repaired at SS, hold at SS and FF.
set ::clock_tree_built 1
source flow/constraints.tcl
set_wire_rc -clock -layer $clock_estimate_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set hold_margin 10
repair_timing -setup -skip_pin_swap
repair_timing -hold -skip_pin_swap -hold_margin $hold_margin

# CLOCK CELL SUPPLY
# The SLVT tree's level-4 buffers held the partition's worst IR drop at commit b7c3106 (2.5 mV at
# 1.25 times the load, with 0.6 mV the median tile), most of it in the rails within half a micron
# of the buffer. The large clock cells are moved off shared rails and centred under an M5 strap
# pair, and after legalisation each gets its own short straps. They are then fixed, so that later
# legalisation keeps them under their straps.
source flow/clock_supply.tcl
set clock_supply_cells {BUFx12f|BUFx8|ICG}
spread_clock_cells $clock_supply_cells
align_clock_cells $clock_supply_cells
detailed_placement
check_placement -verbose

set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($macro_halo * $dbu)}]
set keep_out {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        set box [$inst getBBox]
        lappend keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}] \
            [expr {[$box yMin] - $halo}] [expr {[$box yMax] + $halo}]]
    }
}
# The signal pins' band along the north edge
set die [$block getDieArea]
lappend keep_out [list [$die xMin] [$die xMax] [expr {[$die yMax] - 2 * $dbu}] [$die yMax]]

# SRAM DRIVER SUPPLY
# The drivers of the SRAMs' inputs (write data, address and control, which every SRAM of a
# column reads) stand together at the end of the channel rows beside the pins and switch at
# every access. They held the partition's worst drop in the channels until they got the same
# short straps as the clock cells. Both sets are strapped in one pass, which reads the grid's
# pitch before any short strap is drawn.
set sram_drivers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} {
            continue
        }
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} {
                lappend sram_drivers [$driver getInst]
            }
        }
    }
}
set strapped [clock_cells $clock_supply_cells]
foreach inst [lsort -unique $sram_drivers] {
    if {$inst ni $strapped} {
        lappend strapped $inst
    }
}
cell_straps $strapped $keep_out M6 "clock cells and SRAM drivers"
pdngen -reset
define_pdn_grid -name clock_straps -existing
add_pdn_connect -grid clock_straps -layers {M2 M5}
add_pdn_connect -grid clock_straps -layers {M5 M6}
pdngen -dont_add_pins
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $::env(RESULTS)/cts_power_grid_$net.rpt
}
foreach inst [clock_cells $clock_supply_cells] {
    $inst setPlacementStatus FIRM
}

# REPORTS
estimate_parasitics -placement
report_clock_latency -corner slow -digits 1
report_clock_skew -digits 1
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
