# revision 2 connection list of aloe_dms, written by scripts/eco_connections.py
# from the grade's release 1.3 netlist; do not edit, rerun make eco-connections
# existing nets used:
#   read     _012520_ (fanout 2)
#   read_n   net4872 (fanout 6)
#   zero     _012527_ (fanout 5)
#   zero_n   _012525_ (fanout 2)
#   address 7 = _012457_ & _012529_ & _012547_ & u_registers.port_address[0]
#   settings_pending Q _000075_ (inverted), settings_busy Q u_registers.settings_busy (true)
# not settings_busy: sg13g2_inv_1 in cluster grid_r10_c00
connect spare_grid_r10_c00_inv_1_0 A u_registers.settings_busy
connect spare_grid_r10_c00_inv_1_0 Y eco_settings_busy_n
# status address, first half: sg13g2_nand2_1 in cluster grid_r10_c00
connect spare_grid_r10_c00_nand2_1_0 A _012457_
connect spare_grid_r10_c00_nand2_1_0 B _012529_
connect spare_grid_r10_c00_nand2_1_0 Y eco_status_address_low_n
# status address, second half: sg13g2_nand2_1 in cluster grid_r10_c00
connect spare_grid_r10_c00_nand2_1_1 A _012547_
connect spare_grid_r10_c00_nand2_1_1 B u_registers.port_address[0]
connect spare_grid_r10_c00_nand2_1_1 Y eco_status_address_high_n
# address 0x07: sg13g2_nor2_1 in cluster grid_r10_c00
connect spare_grid_r10_c00_nor2_1_0 A eco_status_address_low_n
connect spare_grid_r10_c00_nor2_1_0 B eco_status_address_high_n
connect spare_grid_r10_c00_nor2_1_0 Y eco_status_address
# settings pending or busy: sg13g2_nand2_2 in cluster grid_r10_c00
connect spare_grid_r10_c00_nand2_2_0 A _000075_
connect spare_grid_r10_c00_nand2_2_0 B eco_settings_busy_n
connect spare_grid_r10_c00_nand2_2_0 Y eco_settings_busy
# not STATUS bit at 0x07: sg13g2_nand2_1 in cluster north_00
connect spare_north_00_nand2_1_0 A eco_status_address
connect spare_north_00_nand2_1_0 B eco_settings_busy
connect spare_north_00_nand2_1_0 Y eco_status_n
# read of a set STATUS bit: sg13g2_nor2_1 in cluster grid_r10_c00
connect spare_grid_r10_c00_nor2_1_1 A net4872
connect spare_grid_r10_c00_nor2_1_1 B eco_status_n
connect spare_grid_r10_c00_nor2_1_1 Y eco_status_read
# not the new bit 0: sg13g2_a21oi_1 in cluster grid_r10_c00
connect spare_grid_r10_c00_a21oi_1_0 A1 _012552_
connect spare_grid_r10_c00_a21oi_1_0 A2 _012525_
connect spare_grid_r10_c00_a21oi_1_0 B1 eco_status_read
connect spare_grid_r10_c00_a21oi_1_0 Y eco_rdata_0_next_n
# bit 0: ID 2 and STATUS: sg13g2_inv_1 in cluster grid_r10_c00
connect spare_grid_r10_c00_inv_1_1 A eco_rdata_0_next_n
connect spare_grid_r10_c00_inv_1_1 Y eco_rdata_0_next
# not the new bit 1: sg13g2_a21oi_1 in cluster north_00
connect spare_north_00_a21oi_1_0 A1 _012520_
connect spare_north_00_a21oi_1_0 A2 _012527_
connect spare_north_00_a21oi_1_0 B1 _012556_
connect spare_north_00_a21oi_1_0 Y eco_rdata_1_next_n
# bit 1: ID 2: sg13g2_inv_4 in cluster grid_r10_c00
connect spare_grid_r10_c00_inv_4_0 A eco_rdata_1_next_n
connect spare_grid_r10_c00_inv_4_0 Y eco_rdata_1_next
# the read-data flip-flops take the new values
connect u_registers.reg_rdata[0]$_DFF_PP0_ D eco_rdata_0_next
connect u_registers.reg_rdata[1]$_DFF_PP0_ D eco_rdata_1_next
