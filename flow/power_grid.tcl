source flow/settings.tcl
source flow/libraries.tcl
read_db $::env(RESULTS)/floorplan.odb
source flow/constraints.tcl

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 under every row, M5 straps about every 2.8 um and M6 straps every 5.4 um,
# which are also the partition's supply pins. The drop is set by the thin rails between M5
# straps. The worst of it is at the clock and address drivers of each SRAM, which stand at the
# ends of the channel rows beside its pins, so the M5 straps repeat eight times in each column
# pitch of the cluster and every channel has a strap pair over those row ends.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set columns {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        lappend columns [[$inst getBBox] xMin]
    }
}
set columns [lsort -integer -unique $columns]
set column_pitch [expr {double([lindex $columns 1] - [lindex $columns 0]) / $dbu}]
set strap_pitch [expr {round($column_pitch / 8 * 1000) / 1000.0}]
set strap_width 0.12
set strap_spacing 0.072
set row_end [expr {double([lindex $columns 0]) / $dbu - $macro_halo}]
set core_west [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set core_south [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set first_strap [expr {$row_end - 0.3 - $strap_width - $strap_spacing}]
set strap_offset [expr {round(fmod($first_strap - $core_west, $strap_pitch) * 1000) / 1000.0}]
puts "power grid: M5 straps every $strap_pitch um from $strap_offset um"

define_pdn_grid -name core -voltage_domains CORE -pins $power_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Both SRAM rows have their clock pins at the seam between the rows, so the tree puts two leaf
# buffers of each channel in the abutting rows there, on one shared rail. One more pair of M6
# straps along the seam feeds them from above. Like the others, it is a pair of supply pins.
set seam [expr {double([[$block getDieArea] yMax]) / $dbu}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master && [$inst getOrient] eq "MX"} {
        set seam [expr {min($seam, double([[$inst getBBox] yMin]) / $dbu)}]
    }
}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 \
    -offset [expr {$seam - $core_south - (0.288 + 0.096) / 2}] -number_of_straps 1
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# The SRAMs' M4 supply rails join the M5 straps that cross them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# SUPPLY CHECK
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $::env(RESULTS)/power_grid_$net.rpt
}

write_db $::env(RESULTS)/power_grid.odb
write_def $::env(RESULTS)/power_grid.def
