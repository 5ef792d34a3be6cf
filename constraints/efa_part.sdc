# MODE (func, shift, bist, or flow for the layout steps, which leave the test inputs free)
set mode func
if {[info exists ::env(EFA_MODE)]} {
    set mode $::env(EFA_MODE)
}
if {$mode ni {func shift bist flow}} {
    error "efa_part.sdc: unknown mode $mode"
}

# CORE CLOCK (ps; loads in fF)
set period 941
if {$mode eq "shift"} {
    set period 10000
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# OCV DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has a typical view only, so its own delays carry 10% each way.
set srams [get_cells -hierarchical -filter "ref_name == fakeram_256x64"]
if {[llength $srams] != 8} {
    error "efa_part.sdc: found [llength $srams] SRAMs, expected 8"
}
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay 1.10 $srams

# TEST MODES
# Scan shift holds both test inputs high and functional modes hold them low. The flow
# leaves them free (mode flow), so that shift paths get hold repair with the rest.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
} elseif {$mode in {func bist}} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# BROADCAST AND RESET
# They come from a spine-station register of the top, which takes 60% of the core period.
set broadcast [get_ports {rst_n bc_valid bc_op[*] bc_addr[*] bc_data[*]}]
set_input_delay {*}$outside -max [expr {0.60 * 941}] $broadcast
set_input_delay {*}$outside -min 0 $broadcast

# RESULTS AND STATUS
# They go to a spine-station merge register of the top, which takes 60% of the core period.
set results [get_ports {res_valid res_data[*] busy}]
set_output_delay {*}$outside -max [expr {0.60 * 941}] $results
set_output_delay {*}$outside -min 0 $results

# SCAN
set scan_inputs [get_ports {scan_en test_mode scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max [expr {0.50 * $period}] $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max [expr {0.50 * $period}] $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
