source flow/settings.tcl
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
source flow/libraries.tcl
read_verilog $::env(NETLIST)
link_design $::env(TOP)
source flow/constraints.tcl

# OUTLINE
# The outline is frozen at its size at RTL freeze, so that closure work moves the utilization and
# not the outline that the top is built around. The estimate from the synthesized cells, their
# growth to routing and the SRAMs is printed beside it; it should stay within a point of 53%.
# Flops count at the size of the scan flops that replace them.
set core_width 194.022                ;# 3,593 sites
set core_height 121.500               ;# 450 rows
set row_height 0.27
set site_width 0.054
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_R$} [$master getName] -> drive]} {
        set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_R]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set estimate [expr {($cell_area * (1 + $growth) + $macro_area) / ($core_width * $core_height)}]
puts [format "outline: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um, estimated utilization %.1f%% (planned %.0f%%)" \
    $cell_area $macro_area $core_width $core_height [expr {100.0 * $estimate}] [expr {100.0 * $utilization}]]

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
        [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# SRAM CLUSTER
# Two rows of four against the south edge, in the west. Bank b goes to column b mod 4 and row
# b / 4; the upper row is mirrored so that both rows keep their pins on the west side, where
# each column has a channel for the address drivers and the first steering level.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        lappend srams [$inst getName]
    }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 2 * $sram_columns} {
    error "floorplan: found [llength $srams] instances of $sram_master, expected [expr {2 * $sram_columns}]"
}
set sram_master_db [[$block findInst [lindex $srams 0]] getMaster]
set sram_width [expr {double([$sram_master_db getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master_db getHeight]) / $dbu}]
set column_pitch [expr {$channel_width + $sram_width}]

# Each row is raised to the first height at which the SRAMs' M4 pins lie on M4 tracks, or the
# router finds no way into them. The upper row is mirrored, so its pins count from its top edge.
# The SRAMs' M4 obstructions are wide metal, so the rows stand at least 72 nm apart.
set wide_spacing [expr {round(0.072 * $dbu)}]
set m4_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set track_offset [lindex $m4_tracks 0]
set track_pitch [expr {[lindex $m4_tracks 1] - $track_offset}]
set pin_box [[lindex [[$sram_master_db findMTerm {rd_out[0]}] getMPins] 0] getBBox]
set pin_height [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set row_heights {}
set floor [expr {round($core_margin * $dbu)}]
foreach orientation $sram_orientations {
    set pin [expr {$orientation eq "MX" ? [$sram_master_db getHeight] - $pin_height : $pin_height}]
    set track [expr {($floor + $pin - $track_offset + $track_pitch - 1) / $track_pitch}]
    set y [expr {$track_offset + $track * $track_pitch - $pin}]
    lappend row_heights $y
    set floor [expr {$y + [$sram_master_db getHeight] + $wide_spacing}]
}

set index 0
foreach name $srams {
    set column [expr {$index % $sram_columns}]
    set row [expr {$index / $sram_columns}]
    set offset [expr {round(($channel_width + $column * $column_pitch) / $site_width) * $site_width}]
    set x [expr {$core_margin + $offset}]
    set y [expr {double([lindex $row_heights $row]) / $dbu}]
    place_macro -macro_name $name -location [list $x $y] -orientation [lindex $sram_orientations $row] -exact
    incr index
}
set cluster_north [expr {double([lindex $row_heights end] + [$sram_master_db getHeight]) / $dbu}]

# CHANNELS
# Global placement may put address drivers and steering cells into the channels, but not fill
# them, so that routes into the SRAM pins keep room at the channel mouths. The blockages stop
# short of the row ends, where the end caps stand.
set end_cap 0.216
for {set column 0} {$column < $sram_columns} {incr column} {
    set sram [$block findInst [lindex $srams $column]]
    set east [expr {double([[$sram getBBox] xMin]) / $dbu - $macro_halo - $end_cap}]
    if {$column > 0} {
        set neighbour [$block findInst [lindex $srams [expr {$column - 1}]]]
        set west [expr {double([[$neighbour getBBox] xMax]) / $dbu + $macro_halo + $end_cap}]
    } else {
        set west [expr {$core_margin + $end_cap}]
    }
    set channel [odb::dbBlockage_create $block \
        [expr {round($west * $dbu)}] [expr {round($core_margin * $dbu)}] \
        [expr {round($east * $dbu)}] [expr {round($cluster_north * $dbu)}]]
    $channel setMaxDensity 60
}

# TAPS
# Rows are cut with a halo around every SRAM. The end caps are tap cells too, so every row
# piece in a channel has taps of its own.
tapcell -distance 20 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# Every signal pin is on the north edge, which faces the spine: scan inputs at the west end,
# then the broadcast bus and reset over the west half, the clock at the middle, the results
# and busy over the east half, and the scan outputs at the east end.
proc place_row {names west east layer} {
    set count [llength $names]
    set step [expr {$count > 1 ? ($east - $west) / ($count - 1) : 0}]
    set y [expr {$::die_height - 0.04}]
    set index 0
    foreach name $names {
        set x [expr {0.012 + 0.048 * round(($west + $index * $step - 0.012) / 0.048)}]
        place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
        incr index
    }
}
proc port_names {pattern} {
    lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]
}
set middle [expr {$die_width / 2}]
set west_pins [concat [port_names scan_en] [port_names test_mode] [port_names scan_in*] \
    [port_names rst_n] [port_names bc_valid] [port_names bc_op*] [port_names bc_addr*] [port_names bc_data*]]
set east_pins [concat [port_names res_valid] [port_names res_data*] [port_names busy] [port_names scan_out*]]
place_row $west_pins [expr {$core_margin + 1}] [expr {$middle - 2}] $pin_layer
place_row [port_names clk] $middle $middle $pin_layer
place_row $east_pins [expr {$middle + 2}] [expr {$die_width - $core_margin - 1}] $pin_layer
set placed [llength [concat $west_pins $east_pins clk]]
if {$placed != [llength [get_ports *]]} {
    error "floorplan: placed $placed pins of [llength [get_ports *]] ports"
}

write_db $::env(RESULTS)/floorplan.odb
write_def $::env(RESULTS)/floorplan.def
