# PARTITIONS
# Eight copies of the hardened partition in two rows of four. The upper row is mirrored about
# the x axis, so that every partition has its pins on the edge that faces the spine.
set partition_master efa_part
set partition_columns 4
set partition_orientations {R0 MX}    ;# lower row (even partitions), upper row (odd)
set channel_width 10.0                ;# between columns and up the west edge of the lower row
set max_channel_width 12.0
set pin_grid 0.048                    ;# M5 pitch, so that the partitions' pins sit on the top's tracks

# SPINE
# The broadcast bus (about 140 bits east) and the result bus (about 130 bits west) run on M4 and
# M6 along the spine. 24 um held three times what the two buses take, but under column 0 the host
# units, their hold buffers and partition 0's pin escapes overflowed it, the router left 9 shorts
# there, and the clock trunk was pushed down to M2. 30 um gives a quarter more tracks.
set spine_height 29.97                ;# 111 rows
set row_height 0.27
set site_width 0.054
set macro_halo 1.0
set macro_halo_y 0.54                 ;# two rows between the spine's cells and the partitions' pins

# EDGE MARGIN
# The pins on the north and south edges rise on M7 over the partitions, where every horizontal
# layer is closed. Flush with the edge, the router had no room to reach the M7 tracks beside a
# pin, and overflowed along both edges; 8 rows of margin give it that room.
set edge_margin 2.16

# CELLS
# As in the partition: flops and latches stay RVT, and every flop needs a scan twin. The clock
# gates are RVT until the tree stage makes them SLVT.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFF*_SL SDF*_SL ICG*_SL DHL*_SL DLL*_SL}
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 20

# PINS
# The host interface and clock enter on the south edge at the southwest corner and rise on M7
# over partition 0. JTAG, scan control and the top's own chains enter on the west edge at the
# spine. Each partition's scan data pins sit on the die edge beside it.
set vertical_pin_layer M7
set horizontal_pin_layer M6
set pin_step 0.384                    ;# six M7 tracks between pins on an edge

# CLOCK
# The trunk and the taps are SLVT BUFx12f. Pads that line the taps up are RVT BUFx4, about 30 ps
# each at SS; the local trees below the taps and the clock gates are SLVT, as in the partition,
# whose registers otherwise arrived 60 ps before the top's gated ones. At the top
# the hold margin is 5 ps, half the partition's: each ps of it cost hundreds of buffers in the
# crowded host rows.
set trunk_buffer BUFx12f_ASAP7_75t_SL
set pad_buffer BUFx4_ASAP7_75t_R
set pad_delay 35.0
set local_root_buffer BUFx12f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_max_skew 30
set clock_estimate_layer M5

# ROUTING
set min_routing_layer M2              ;# M1 holds cell pins and rails only
set max_routing_layer M7
# The global router keeps clock nets without registers on them, the trunk and the taps, to this
# range. Left to M4 to M7 they took M4 through the crowded host spine, at 100 ps a column.
set clock_routing_layers M6-M7
set power_layers {M8 M9}              ;# power only

# POWER GRID
# Bumps at a 50 um pitch for each rail over the whole die, VSS offset by half a pitch from VDD.
set bump_pitch 50.0
set bump_pad 16.0

# SCAN
# The top's own chains follow the partitions' 8 x 15 in the scan ports.
set scan_chains 16
set first_scan_chain 120
set max_chain_length 450
