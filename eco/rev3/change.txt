# Revision 3 of the top
layers M1 V1 M2 V2 M3 V3 M4

# Read revision 3: bit 0 takes the tie-high of its pair, the tie-low the load-free net
u_registers.g_revision[0].u_tie.u_tie_high/H   u_registers.g_revision[0].u_tie.u_tie_low/L
u_registers.g_revision[0].u_tie.u_tie_low/L    u_registers.g_revision[0].u_tie.u_tie_high/H

# Third stage of the update acknowledge on cfg_clk
spare_g17_inv_x1_0/A   u_registers.u_update_sync.q$_DFF_P_/QN
spare_g17_inv_x1_0/Y   rev3_update_settle
spare_g17_flop_0/D     rev3_update_settle
loads u_registers.u_update_sync.q$_DFF_P_/QN   spare_g17_flop_0/QN

# Third stage of the counter acknowledge on cfg_clk
spare_g17_inv_x1_1/A   u_registers.u_counter_sync.q$_DFF_P_/QN
spare_g17_inv_x1_1/Y   rev3_counter_settle
spare_g17_flop_1/D     rev3_counter_settle
loads u_registers.u_counter_sync.q$_DFF_P_/QN   spare_g17_flop_1/QN

# Third stage of the update request on clk
spare_g15_inv_x1_0/A   u_config.u_request_sync.q$_DFF_P_/QN
spare_g15_inv_x1_0/Y   rev3_update_request_settle
spare_g15_flop_0/D     rev3_update_request_settle
loads u_config.u_request_sync.q$_DFF_P_/QN     spare_g15_flop_0/QN

# Third stage of the counter request on clk
spare_g15_inv_x1_1/A   u_counters.u_request_sync.q$_DFF_P_/QN
spare_g15_inv_x1_1/Y   rev3_counter_request_settle
spare_g15_flop_1/D     rev3_counter_request_settle
loads u_counters.u_request_sync.q$_DFF_P_/QN   spare_g15_flop_1/QN
