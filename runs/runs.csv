run,commit,level,stage reached,WNS ns,TNS ns,hold WNS ns,overflow,DRC count,area um2,note
synth_1,3e968d9,efa_part,synthesis,,,,,,,"42,709 cells at N_I = 4, 6,847 flops; synthesis estimate met by 4 ps"
place_0,3e968d9,efa_part,global placement,-1.260,,,,,,"no setup repair in the place stage; SRAM address paths; 30.6% SLVT in synthesis"
synth_2,5b53908,efa_part,synthesis,,,,,,"5,770 cells + 5,618 SRAM","41,435 cells at N_I = 2, 6,407 flops, 14.8% SLVT"
synth_2,5b53908,efa_top,synthesis,,,,,,,"12,850 cells with efa_part as a black box, 6,108 flops"
place_1,5b53908,efa_part,detailed placement,0.0226,0.0,,,,12300,"ideal clocks, 50.1% utilization, 21.6% SLVT, 12 chains of 534 flops (over the limit)"
place_2,8e78fb8,efa_part,detailed placement,0.0246,0.0,,,,12298,"CI run: ideal clocks, 50% utilization, 20.2% SLVT, 15 chains of at most 428 flops, placed netlist equivalent to the RTL"
route_1,8e78fb8+,efa_part,whole sign-off,0.0214,0.0,0.0066,0,0,12452,"first routed database; SRAM rows moved onto M4 tracks; fails port_buffers (8 scan_out), IR 0.64%, rtl (2 registers)"
route_2,8e78fb8+,efa_part,whole sign-off,0.0236,0.0,0.0110,0,0,12462,"scan_out port buffers, M5 straps at 2.842 um placed at the SRAM channels; IR 0.22%; only rtl (2 registers) and record open"
route_3,5969849,efa_part,whole sign-off,0.0237,0.0,0.0109,0,0,12469,"tree trimmed: latest clock pin 258.2 ps (was 285.0); FAIL only on a stale pending row"
signoff_1,fed309e,efa_part,whole sign-off,0.0237,0.0,0.0109,0,0,12469,"SIGNOFF PASS; IR 0.219%, skew 18.5 ps, 59.1 mW at TT"
signoff_2,4b2aff4,efa_part,whole sign-off,0.0224,0.0,0.0094,0,0,12480,"SIGNOFF PASS after the M6 strip along the pin edge; IR 0.230%, skew 20.5 ps"
top_place_2,8d4a59a,efa_top,detailed placement,0.0304,0.0,,,,,"real partition views, host out of the west channel, 8-row edge margin"
top_route_1,8d4a59a,efa_top,whole sign-off,0.0041,0.0,0.0040,0,406,4080,"SIGNOFF FAIL: 400 router violations, 9 shorts, 9,071 V6 markers, port skew, slew, TAP busy crossing"
efa_part_outline_1,0cb60ba,efa_part,whole sign-off,0.0185,0.0,0.0056,0,0,12302,"SIGNOFF PASS at the core sized for 8% growth: 52.78% utilization, die 196.2 x 123.7 um; own tree 266.1 ps against 260"
top_route_2,55d7a30,efa_top,whole sign-off,0.0058,0.0,-0.0223,0,0,4331,"SIGNOFF FAIL: 0 router violations, DRC and LVS clean; hold -22.3 ps on 35 scan inputs into the partitions, 5 slew pins, trst_n port buffer; insertion 611.0 ps, skew 67.6 ps"
top_route_3,1a27344,efa_top,whole sign-off,-0.0152,-0.0380,0.0039,0,0,4367,"SIGNOFF FAIL after the ECO stage: setup -15.2 ps on 6 stream inputs, port skew 48.4 ps at 1 register, 5 slew pins; insertion 596.7 ps, skew 51.8 ps, flat setup -25.4 ps"
efa_part_grid_1,cfbfda2,efa_part,whole sign-off,0.0208,0.0,0.0062,0,0,12483,"SIGNOFF PASS on the hot-spot grid (seam M6 pair, M5 straps): 52.95% utilization, own tree 252.6 to 272.9 ps against 260, IR 1.25x VDD 0.296% VSS 0.280%"
top_route_4,cfbfda2,efa_top,whole sign-off,0.0414,0.0,0.0068,0,0,3810,"SIGNOFF PASS on 7046325: balanced trunk, planted climb buffers, ECO port buffers; flat setup +9.3 ps, hold +6.4 ps; core insertion 604.8 ps against 600 (pending), skew 51.9 ps"
efa_part_tree_1,918a978,efa_part,"sign-off slack, clocks, electrical",0.0243,0.0,0.0089,0,,12426,"SLVT clock buffers and gate: own tree 160.5 to 176.9 ps (was 252.6 to 272.9), skew 16.4 ps; an SLVT tree behind an RVT gate missed hold at FF by 2.6 ps in the flow"
top_route_5,11a204d,efa_top,"sign-off slack, clocks, electrical",0.0812,0.0,0.0048,0,,3710,"SLVT local trees and clock gates, shift hold pass at the ECO: core insertion 517.5 ps (was 604.8), skew 56.2 ps, flat setup +17.5 ps, hold +8.9 ps"
release_1,b7c3106,efa_part,whole sign-off at the release bars,0.0243,0.0,0.0089,0,0,12426,"release 1.0 from a clean checkout: SIGNOFF PASS, 29 checks; IR 1.25x VDD 0.351% VSS 0.326%; 52.71% utilization"
release_1,b7c3106,efa_top,whole sign-off at the release bars,0.0812,0.0,0.0048,0,0,3710,"release 1.0 from a clean checkout: SIGNOFF PASS, 29 checks; own checks pass; make release 93 min"
release_2,2326bf0,efa_part,whole sign-off at the release bars,0.0229,0.0,0.0094,0,0,,"SIGNOFF PASS, 29 checks; clock cells on their own M5 straps; IR 1.25x VDD 0.241% VSS 0.239%; 18 of 18 hot spots of b7c3106 cleared"
release_2,2326bf0,efa_top,whole sign-off at the release bars,0.0088,0.0,0.0056,0,0,3634,"SIGNOFF PASS, 29 checks; M7 over the partitions every 1.8 um; IR 1.25x VDD 0.419% VSS 0.514%; 22 of 24 hot spots cleared; make release exit 2 (activity step killed out of memory, redone by the IR step)"
release_3,72b8e01,efa_part,whole sign-off at the release bars,0.0229,0.0,0.0094,0,0,,"SIGNOFF PASS, 29 checks; databases as at 2326bf0; IR 1.25x VDD 0.241% VSS 0.239%; 18 of 18 hot spots of b7c3106 cleared"
release_3,72b8e01,efa_top,whole sign-off at the release bars,0.0558,0.0,0.0043,0,0,3642,"SIGNOFF PASS, 29 checks; own checks pass; register tree leaves spread, port hold one corner to a session with delay buffers on the inputs' nets; flat setup +16.2 ps; IR 1.25x VDD 0.392% VSS 0.515%; 24 of 24 top hot spots cleared; make release exit 0 in 127 min"
straps_a,442bf96,efa_part,whole sign-off,0.0208,0.0,0.0109,0,0,,"short straps over the SRAMs' address and control drivers by query; SIGNOFF PASS; IR 1.25x worst VDD 2.023 mV at a write-data driver; release 1.0 list cleared"
straps_a,442bf96,efa_top,routed (slack clocks electrical),0.0226,0.0,0.0033,0,0,,"before the partition's M5 pin band (0aea1d1) the router left 8 M5 spacing violations, one at bc_data[120] of each placement; levels PASS; command IR 1x VSS 2.004% (limit 2.08)"
straps_drive8,working tree,efa_top,routed (slack clocks electrical),-0.0135,,0.0030,0,0,,"straps also over every cell of drive 8 and more: partition IR 1.976 mV; top setup fails at s_valid; with a setup repair at SS in the ECO +5.8 ps; not kept"
release_4,3e641d0,efa_part,whole sign-off at the release bars,0.0193,0.0,0.0086,0,0,,"SIGNOFF PASS, 28 checks (lock not applicable in the clone); straps over every SRAM input driver"
release_4,3e641d0,efa_top,whole sign-off at the release bars,0.0457,0.0,0.0031,0,0,3633,"SIGNOFF PASS, 29 checks with levels (lock not applicable in the clone); own checks pass; flat setup +11.5 ps, views against flat 8.3 ps; IR 1.25x VDD 0.376% VSS 0.524%; command IR 1x 1.616%, 2.001%; hand-off SDC within 0.1 ps; make release exit 0 in 125 min"
release_5,1024eed,efa_part,whole sign-off at the release bars,0.0235,0.0,0.0102,0,0,,"SIGNOFF PASS, 29 checks with lock; 18 spare groups (306 cells), worst register 31.9 um from a spare flop; utilization 52.86%; own IR 1.25x VDD 0.309% VSS 0.340%"
release_5,1024eed,efa_top,whole sign-off at the release bars,0.0393,0.0,0.0037,0,0,3627,"SIGNOFF PASS, 30 checks with levels and lock; base layout with 17 spare groups (289 cells); core insertion 527.0 ps, array skew 55.4 ps; own IR 1.25x VDD 0.417% VSS 0.537%; hot spot 315,125 VSS 3.756 mV over its release 1.0 bar"
release_5,1024eed,efa_top_eco,metal-only ECO and whole sign-off at the release bars,0.0394,0.0,0.0037,0,0,3627,"SIGNOFF PASS, 31 checks with frozen; 15 spares, 47 edits, 33 nets rewired, 158 neighbours moved; check-metal-only PASS; make release exit 2 at the hand-off compare's input rule, mended in 05bb9a0 and passed on rerun (0.1 ps)"
release_6,9ed691b,efa_part,whole sign-off at the release bars,0.0235,0.0,0.0102,0,0,,"SIGNOFF PASS, 29 checks with lock; every sign-off figure and input hash as in release_5 (GDS equal without its date records)"
release_6,9ed691b,efa_top,whole sign-off at the release bars,0.0393,0.0,0.0037,0,0,3627,"SIGNOFF PASS, 30 checks with levels and lock; every sign-off figure as in release_5"
release_6,9ed691b,efa_top_eco,metal-only ECO and whole sign-off at the release bars,0.0394,0.0,0.0037,0,0,3627,"SIGNOFF PASS, 31 checks with frozen; check-metal-only PASS; hand-off within 0.1 ps of sign-off; make release exit 0 in 218 min"
efa_top_resets_1,e2eb19a,efa_top,routed; sign-off timing only,-0.0495,,-0.0003,0,0,,"reset and request repairs; 64 input-stream registers miss setup at SS through s_valid's hold delay buffer and hold buffers at their D pins; not carried further"
efa_top_resets_2,59aefb3,efa_top,routed; sign-off timing only,0.0258,0.0,0.0042,0,0,3660,"s_valid drives only the valid flags; every mode and corner met; figures recorded in runs/signoff.csv"
release_7,a345162,efa_part,whole sign-off at the release bars,0.0235,0.0,0.0102,0,0,,"SIGNOFF PASS, 29 checks with lock; RTL and scripts as at release 1.2, every sign-off figure equal"
release_7,a345162,efa_top,whole sign-off at the release bars,0.0258,0.0,0.0042,0,0,3660,"SIGNOFF PASS, 30 checks with levels and lock; design 0x0EFA02 base; own checks pass; 42 of 42 release 1.0 hot spots cleared; hand-off within 0.1 ps; make release exit 0 in 137 min"
