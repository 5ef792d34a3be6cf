# Metal revision 1 of efa_top: ID 0x0EFA0101 and STATUS[10] result_stall, with the spares of
# groups 02 and 03. Each line moves one pin from its tie net (or its old net) to the net named.
# Nets are those of the base layout: the register outputs (QN, so complements), the port buffers
# and the register file's decodes, which scripts/eco_trace.py matched to their functions.
#
#   _06033_          ~out_valid (u_result_out.out_valid QN)
#   m_ready_inner    m_ready after its port buffer
#   axi_phase_inner  axi_phase
#   _13687_          a write to STATUS_CLEAR executes, outside an AXI reset
#   _01044_          ~write_data[10] (u_regfile.write_data[10] QN)
#   _08446_          the AXI domain is in reset
#   _09406_          ~(araddr == STATUS)
#   _09566_          araddr == ID
#   _09515_, _09398_ read data bits 10 and 0 ahead of the read data register's load
#   _16358_, _16242_ the load of read data bits 10 and 0 (A1 takes the read value)

# STALL EVENT (u_result_out.stall_event, clk)
# D = (out_valid & ~m_ready) | (stall_event & ~axi_phase); QN is ~stall_event. m_ready takes
# the group's two buffers in series: without them its hold at FF was 1.4 ps, since the flop's
# leaf arrives 43 ps after the port reference.
connect spare_02_buf_0 A m_ready_inner
connect spare_02_buf_0 Y eco_m_ready_delayed
connect spare_02_buf_1 A eco_m_ready_delayed
connect spare_02_buf_1 Y eco_m_ready_held
connect spare_02_oai22_0 A1 _06033_
connect spare_02_oai22_0 A2 eco_m_ready_held
connect spare_02_oai22_0 B1 eco_stall_event_n
connect spare_02_oai22_0 B2 axi_phase_inner
connect spare_02_oai22_0 Y eco_stall_next
connect spare_02_flop_0 D eco_stall_next
connect spare_02_flop_0 CLK clknet_leaf_13_clk_local_registers_0_out
connect spare_02_flop_0 QN eco_stall_event_n

# STICKY RESULT_STALL (u_regfile.sticky_result_stall, axi_clk)
# D = ~reset & (stall_event | (sticky & ~(clear write & write_data[10]))); QN is ~sticky
connect spare_02_inv_0 A _13687_
connect spare_02_inv_0 Y eco_clear_write_n
connect spare_02_nor2_0 A _01044_
connect spare_02_nor2_0 B eco_clear_write_n
connect spare_02_nor2_0 Y eco_clear_stall
connect spare_03_oai22_0 A1 eco_sticky_n
connect spare_03_oai22_0 A2 eco_clear_stall
connect spare_03_oai22_0 B1 eco_stall_event_n
connect spare_03_oai22_0 B2 eco_stall_event_n
connect spare_03_oai22_0 Y eco_sticky_kept
connect spare_02_inv_1 A eco_sticky_kept
connect spare_02_inv_1 Y eco_sticky_kept_n
connect spare_02_nor2_1 A _08446_
connect spare_02_nor2_1 B eco_sticky_kept_n
connect spare_02_nor2_1 Y eco_sticky_next
connect spare_02_flop_1 D eco_sticky_next
connect spare_02_flop_1 CLK clknet_leaf_2__07099_
connect spare_02_flop_1 QN eco_sticky_n

# READ DATA BIT 10: STATUS[10]
connect spare_03_nor2_0 A _09406_
connect spare_03_nor2_0 B eco_sticky_n
connect spare_03_nor2_0 Y eco_status_stall
connect spare_03_nor2_1 A _09515_
connect spare_03_nor2_1 B eco_status_stall
connect spare_03_nor2_1 Y eco_read_10_n
connect spare_03_inv_0 A eco_read_10_n
connect spare_03_inv_0 Y eco_read_10
connect _16358_ A1 eco_read_10

# READ DATA BIT 0: ID[0]
# The AOI22 with its inputs paired is a NOR2.
connect spare_03_aoi22_0 A1 _09398_
connect spare_03_aoi22_0 A2 _09398_
connect spare_03_aoi22_0 B1 _09566_
connect spare_03_aoi22_0 B2 _09566_
connect spare_03_aoi22_0 Y eco_read_0_n
connect spare_03_inv_1 A eco_read_0_n
connect spare_03_inv_1 Y eco_read_0
connect _16242_ A1 eco_read_0
