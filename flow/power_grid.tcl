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
# Rails on M1 and M2 under every row, M5 straps every 5.4 um and M6 straps every 5.4 um, which
# are also the partition's supply pins. At 2.3 W/mm2 (3.1 over the SRAMs) the rails and the M5
# straps drop about 0.5 mV, a fifth of the partition's share of the IR budget.
define_pdn_grid -name core -voltage_domains CORE -pins $power_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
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
