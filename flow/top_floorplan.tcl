source flow/top_settings.tcl
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $::env(PARTITION_LEF)
source flow/libraries.tcl
read_liberty $::env(PARTITION_LIB)
read_verilog $::env(NETLIST)
link_design $::env(TOP)
source flow/constraints.tcl

# PARTITION INSTANCES
# Partition p sits in column p / 2, in the lower row when p is even and the upper row when odd.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
        if {![regexp {gen_part\\?\[([0-9]+)\\?\]} [$inst getName] -> index]} {
            error "floorplan: partition [$inst getName] has no index in its name"
        }
        dict set partitions $index $inst
    }
}
if {[dict size $partitions] != 2 * $partition_columns} {
    error "floorplan: found [dict size $partitions] partitions, expected [expr {2 * $partition_columns}]"
}
set partition_master_db [[dict get $partitions 0] getMaster]
set partition_width [expr {double([$partition_master_db getWidth]) / $dbu}]
set partition_height [expr {double([$partition_master_db getHeight]) / $dbu}]

# OUTLINE
# Columns start on the M5 pin grid, so the partitions' pins land on the top's tracks, with the
# channels as close to the planned width as that grid allows. The die ends at the east edge of
# the last column, rounded up to a whole site.
proc on_grid {value grid} {
    expr {round($value / $grid) * $grid}
}
set west_channel [on_grid $channel_width $pin_grid]
set column_pitch [on_grid [expr {$partition_width + $channel_width}] $pin_grid]
set spine_south [expr {$edge_margin + $partition_height}]
set spine_north [expr {$spine_south + $spine_height}]
set die_width [expr {ceil(($west_channel + ($partition_columns - 1) * $column_pitch + $partition_width) / $site_width) * $site_width}]
set die_height [expr {$spine_north + $partition_height + $edge_margin}]
puts [format "outline: die %.3f x %.3f um, west channel %.3f um, channels %.3f um, spine %.2f um" \
    $die_width $die_height $west_channel [expr {$column_pitch - $partition_width}] $spine_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source $platform/openRoad/make_tracks.tcl

# PARTITIONS
dict for {index inst} $partitions {
    set column [expr {$index / 2}]
    set row [expr {$index % 2}]
    set x [expr {$west_channel + $column * $column_pitch}]
    set y [expr {$row ? $spine_north : $edge_margin}]
    place_macro -macro_name [$inst getName] -location [list $x $y] \
        -orientation [lindex $partition_orientations $row] -exact
}

# ROWS
# Standard cells stand only in the spine and in the west channel of the lower row, where the
# clock and resets climb with their buffers. Rows beside the partitions elsewhere are removed,
# and those of the lower row are cut back to the west channel.
set west_row_sites [expr {int(($west_channel - $macro_halo) / $site_width)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    if {$y >= round($spine_south * $dbu) && $y < round($spine_north * $dbu)} {
        continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    if {$y < round($spine_south * $dbu)} {
        odb::dbRow_create $block $name $site 0 $y $orient HORIZONTAL $west_row_sites [$site getWidth]
    }
}

# TAPS
# Rows keep a halo from the partitions, which leaves the partitions' pin edges to the wires and
# every remaining rail within reach of the spine's M5 straps.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo_y

# PINS
# Pins are spread from a start point along an edge, one every step, on the given layer.
proc place_along {names edge start step layer} {
    set index 0
    foreach name $names {
        set offset [expr {$start + $index * $step}]
        switch $edge {
            south {set location [list $offset 0]}
            north {set location [list $offset $::die_height]}
            west {set location [list 0 $offset]}
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
    return [expr {$start + $index * $step}]
}
proc port_names {pattern} {
    lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]
}
proc scan_ports {direction first count} {
    set names {}
    for {set bit $first} {$bit < $first + $count} {incr bit} {
        lappend names "${direction}\[$bit\]"
    }
    return $names
}

# Clock and resets in the west channel, the streams and AXI4-Lite over partition 0.
set placed {}
set clock_pins [concat [port_names clk] [port_names rst_n] [port_names axi_rst_n]]
place_along $clock_pins south [expr {$west_channel / 2 - $pin_step}] $pin_step $vertical_pin_layer
set host_pins [concat \
    [port_names s_valid] [port_names s_ready] [port_names s_last] [port_names s_data*] \
    [port_names m_valid] [port_names m_ready] [port_names m_last] [port_names m_data*] \
    [lsearch -all -inline -not [port_names axi_*] axi_rst_n]]
set host_end [place_along $host_pins south [expr {$west_channel + 1.0}] $pin_step $vertical_pin_layer]
lappend placed {*}$clock_pins {*}$host_pins

# Each partition's scan inputs below or above its west end and its outputs at its east end;
# partition 0 keeps both east of the host pins.
set part_chains [llength [lsearch -all -regexp [lmap term [$partition_master_db getMTerms] {$term getName}] {^scan_in\[}]]
dict for {index inst} $partitions {
    set column [expr {$index / 2}]
    set edge [expr {$index % 2 ? "north" : "south"}]
    set west [expr {$west_channel + $column * $column_pitch}]
    set inputs [scan_ports scan_in [expr {$index * $part_chains}] $part_chains]
    set outputs [scan_ports scan_out [expr {$index * $part_chains}] $part_chains]
    if {$index == 0} {
        set next [place_along $inputs $edge [expr {$host_end + 2.0}] $pin_step $vertical_pin_layer]
        place_along $outputs $edge [expr {$next + 1.0}] $pin_step $vertical_pin_layer
    } else {
        place_along $inputs $edge [expr {$west + 2.0}] $pin_step $vertical_pin_layer
        place_along $outputs $edge [expr {$west + $partition_width - 2.0 - $part_chains * $pin_step}] $pin_step $vertical_pin_layer
    }
    lappend placed {*}$inputs {*}$outputs
}

# JTAG, scan control and the top's own chains on the west edge at the spine.
set west_pins [concat [port_names tck] [port_names tms] [port_names tdi] [port_names tdo] \
    [port_names tdo_en] [port_names trst_n] [port_names scan_en] [port_names test_mode]]
foreach chain [scan_ports scan_in $first_scan_chain $scan_chains] output [scan_ports scan_out $first_scan_chain $scan_chains] {
    lappend west_pins $chain $output
}
set west_step [expr {($spine_height - 2.0) / ([llength $west_pins] - 1)}]
place_along $west_pins west [expr {$spine_south + 1.0}] $west_step $horizontal_pin_layer
lappend placed {*}$west_pins

if {[llength [lsort -unique $placed]] != [llength [get_ports *]]} {
    error "floorplan: placed [llength [lsort -unique $placed]] pins of [llength [get_ports *]] ports"
}

write_db $::env(RESULTS)/floorplan.odb
write_def $::env(RESULTS)/floorplan.def
