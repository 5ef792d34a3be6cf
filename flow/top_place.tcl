source flow/top_settings.tcl
source flow/libraries.tcl
read_liberty $::env(PARTITION_LIB)
read_db $::env(RESULTS)/power_grid.odb

# The top is placed and repaired in the functional mode. Left free, as in the flow mode, the
# scan enable would be timed at the core clock from its pin to every flop and partition across
# the die, a path that only ever runs at the 10 ns shift clock; shift paths get their hold
# repair with the clock tree.
set ::env(EFA_MODE) func
source flow/constraints.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers

source flow/top_scan_swap.tcl

# CLIMBING PORTS
# The host pins lie on the south edge under partition 0, and their wires climb to the spine on
# M7 over the partition, where no cell can stand. Left to repair, the buffer at the top of a climb
# went wherever its other loads drew it, up to 100 um along the spine, and the stream inputs
# missed their budget behind chains of ten repair buffers. Each such port gets a buffer in the
# spine's lowest free rows straight above its pin: an input's buffer drives all its loads, an
# output's buffer drives the climb. Both stay where they are put, and the climbs are closed to
# repair.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spine_south 0
set partition_spans {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
        set box [$inst getBBox]
        lappend partition_spans [list [$box xMin] [$box xMax]]
        if {[$box yMin] < [[$block getDieArea] yMax] / 2} {
            set spine_south [expr {max($spine_south, [$box yMax])}]
        }
    }
}
proc over_partition {x} {
    foreach span $::partition_spans {
        if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
            return 1
        }
    }
    return 0
}

# Rows above the partitions' halo, lowest first, with the places that taps already take.
set climb_rows {}
foreach row [$block getRows] {
    set y [[$row getBBox] yMin]
    if {$y >= $spine_south + round($macro_halo_y * $dbu) && $y < $spine_south + round(6 * $row_height * $dbu)} {
        lappend climb_rows [list $y $row]
    }
}
set climb_rows [lsort -integer -index 0 $climb_rows]
set taken {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        foreach entry $climb_rows {
            if {[$box yMin] == [lindex $entry 0]} {
                dict lappend taken [lindex $entry 0] [list [$box xMin] [$box xMax]]
            }
        }
    }
}
proc free_at {y x0 x1} {
    if {[dict exists $::taken $y]} {
        foreach span [dict get $::taken $y] {
            if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
                return 0
            }
        }
    }
    return 1
}

# The first row with room at the pin's place takes the buffer; where none has, the nearest free
# place in any row, up to 10 um away.
proc plant_buffer {name master pin_x} {
    set width [$master getWidth]
    set site [expr {round($::site_width * $::dbu)}]
    set want [expr {round(($pin_x - $width / 2.0) / $site) * $site}]
    for {set shift 0} {$shift <= round(10.0 * $::dbu)} {incr shift $site} {
        foreach x [list [expr {$want + $shift}] [expr {$want - $shift}]] {
            foreach entry $::climb_rows {
                lassign $entry y row
                set box [$row getBBox]
                if {$x < [$box xMin] || $x + $width > [$box xMax] || ![free_at $y $x [expr {$x + $width}]]} {
                    continue
                }
                set inst [odb::dbInst_create $::block $master $name]
                $inst setOrient [$row getOrient]
                $inst setLocation $x $y
                $inst setPlacementStatus FIRM
                dict lappend ::taken $y [list $x [expr {$x + $width}]]
                return $inst
            }
        }
    }
    error "top placement: no free place for $name within 10 um of its pin"
}

set input_climb_buffer [$db findMaster BUFx6f_ASAP7_75t_SL]
set output_climb_buffer [$db findMaster BUFx12f_ASAP7_75t_SL]
set climbing {}
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$port getName] in {clk tck}} {
        continue
    }
    set box [[lindex [$port getBPins] 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[$box yMin] > [[$block getDieArea] yMin] || ![over_partition $pin_x]} {
        continue
    }
    set pins [$net getITerms]
    if {![llength [lsearch -all -inline -not [lmap pin $pins {[[$pin getInst] getMaster] isBlock}] 1]]} {
        continue
    }
    # The port keeps its own net, which becomes the climb, and the logic moves to a new net.
    set name [string map {[ _ ] {}} [$port getName]]
    set inner [odb::dbNet_create $block "${name}_inner"]
    foreach pin $pins {
        $pin disconnect
        $pin connect $inner
    }
    if {[$port getIoType] eq "INPUT"} {
        set buffer [plant_buffer "${name}_port_buffer" $input_climb_buffer $pin_x]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    } else {
        set buffer [plant_buffer "${name}_port_buffer" $output_climb_buffer $pin_x]
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $net
    }
    $buffer setDoNotTouch 1
    $net setDoNotTouch 1
    lappend climbing [$port getName]
}
puts "climbing ports buffered: [llength $climbing]"

# OTHER INPUT PORT BUFFERS
# An input that meets a gate other than a buffer gets a buffer of its own, which then drives all
# of the port's loads. Registers and the partitions' pins are left as they are; the clock ports
# have their trees.
set port_buffer BUFx4_ASAP7_75t_R
set port_buffers 0
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$port getName] in [concat {clk tck} $climbing]} {
        continue
    }
    set gates 0
    foreach load [$net getITerms] {
        set master [[$load getInst] getMaster]
        if {![$master isBlock] && ![$master isSequential] && ![string match BUF* [$master getName]]} {
            incr gates
        }
    }
    if {!$gates} {
        continue
    }
    set name [string map {[ _ ] {}} [$port getName]]
    set buffer [odb::dbInst_create $block [$db findMaster $port_buffer] "${name}_port_buffer"]
    set buffered [odb::dbNet_create $block "${name}_buffered"]
    foreach load [$net getITerms] {
        $load disconnect
        $load connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    incr port_buffers
}
puts "other input ports buffered: $port_buffers"
global_connect
source flow/top_regions.tcl

# GLOBAL PLACEMENT
# The spine and the west channel hold about 3,400 um2 of cells in 20,500 um2 of rows, most of
# them in the host region. A target density of 0.8 packs the result buffer tightly: at 0.6 it
# spread over the host region, and the buffer chain that carries m_ready to all its entries
# missed setup by 184 ps. Placement leaves the netlist alone: buffers that it would add belong
# to no region, and the placer closes every row to them.
global_placement -timing_driven -density 0.8 -keep_resize_below_overflow 0

source flow/top_scan_stitch.tcl
global_connect

# The clock trunk, its column buffers and the local taps stand on the spine's middle line, and
# the trunk's wires drop to them from M6. With a spare group under that line the router carried
# the west half's trunk 30 um on M2 and M3 and partition 0 came 55 ps late, so the spares keep
# six rows clear on each side of it.
set spine_middle [expr {$spine_south + round($spine_height * $dbu / 2)}]
set spare_keepout [list [list [[$block getDieArea] xMin] [expr {$spine_middle - round(6 * $row_height * $dbu)}] \
    [[$block getDieArea] xMax] [expr {$spine_middle + round(6 * $row_height * $dbu)}]]]
source flow/spares.tcl

# REPAIR AND LEGALIZATION
# Slew and load are repaired with a fifth of the limit in hand, as on the global routes, so that
# the routed database needs no slew repair. Setup is repaired at SS on ideal clocks, without pin
# swaps, so that the placed netlist keeps the logic of synthesis.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
join_regions
detailed_placement
fix_spares

# Buffers that stood over a partition have moved to their region's edge, which lengthens some
# wires again: they are repaired once more on the legal places.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
join_regions
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
join_regions
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -digits 1 > $::env(RESULTS)/place_paths.rpt
report_design_area

# Cells and their share of the spine's rows, and the SLVT share.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set fast 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {![string match TAPCELL* [$master getName]]} {
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr fast
        }
    }
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
puts [format "spine and west channel: %.0f um2 of cells and taps in %.0f um2 of rows (%.1f%%)" \
    $cell_area $row_area [expr {100.0 * $cell_area / $row_area}]]
puts [format "threshold share: %d of %d cells SLVT (%.1f%%)" $fast $cells [expr {100.0 * $fast / $cells}]]

source flow/top_checks.tcl

write_db $::env(RESULTS)/place.odb
write_def $::env(RESULTS)/place.def
write_verilog $::env(RESULTS)/place.v
