# CELLS
# Small cells are barred as in the kit's flow, to ease routing. Every flop must have a scan
# twin, so DFFHQx4 and DFFLQx4 are barred. Flops, latches and clock gates stay RVT, but for
# the partition's clock gate, which the tree stage makes SLVT.
# Synthesis leaves scan flops and clock gates to the swap and to the RTL.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFF*_SL SDF*_SL ICG*_SL DHL*_SL DLL*_SL}
set synthesis_dont_use [concat $dont_use {SDF* ICG*}]

# FLOORPLAN
set utilization 0.53                  ;# cells, taps and macros over the core, routed
set growth 0.08                       ;# cell area added from synthesis to routing, taps included
set aspect 1.6                        ;# width over height
set core_margin 1.08
set channel_width 6.0                 ;# on the pin (west) side of each SRAM column
set macro_halo 1.0
set sram_master fakeram_256x64
set sram_columns 4
set sram_orientations {R0 MX}         ;# bottom row, top row

# PINS
set pin_layer M5
set pin_edge north
set power_pin_layer M6
set pin_access_depth 0.3              ;# M6 kept clear along the pin edge for the top's vias

# ROUTING
set min_routing_layer M2              ;# M1 holds cell pins and rails only
set max_routing_layer M6

# SCAN
set scan_chains 15
set max_chain_length 450
