# Slice change 1
layers M1 V1 M2 V2 M3 V3 M4 V4 M5

# Copy the reset register for the filter, whose valid registers take it through their AND gates
spare_g17_flop_0/D     reset_n$_DFF_P_/D
spare_g17_inv_x2_0/A   spare_g17_flop_0/QN
spare_g17_inv_x2_0/Y   slice1_filter_reset_n
u_filter._15354_/B     slice1_filter_reset_n
u_filter._15353_/B     slice1_filter_reset_n
u_filter._15352_/B     slice1_filter_reset_n
u_filter._15351_/B     slice1_filter_reset_n
u_filter._15349_/B     slice1_filter_reset_n
u_filter._15410_/B     slice1_filter_reset_n

# Dark grey on a ring miss: bits 7, 17 and 27 of the pixel also take the miss
spare_g23_inv_x1_0/A   u_filter.out_data[7]$_DFF_P_/D
spare_g23_inv_x1_0/Y   slice1_blue7_n
spare_g23_nand2_0/A    slice1_blue7_n
spare_g23_nand2_0/B    u_filter.colour_miss$_DFF_P_/QN
spare_g23_nand2_0/Y    slice1_blue7
u_filter.out_data[7]$_DFF_P_/D    slice1_blue7

spare_g23_inv_x1_1/A   u_filter.out_data[17]$_DFF_P_/D
spare_g23_inv_x1_1/Y   slice1_green7_n
spare_g23_nand2_1/A    slice1_green7_n
spare_g23_nand2_1/B    u_filter.colour_miss$_DFF_P_/QN
spare_g23_nand2_1/Y    slice1_green7
u_filter.out_data[17]$_DFF_P_/D   slice1_green7

spare_g18_inv_x1_0/A   u_filter.out_data[27]$_DFF_P_/D
spare_g18_inv_x1_0/Y   slice1_red7_n
spare_g18_nand2_0/A    slice1_red7_n
spare_g18_nand2_0/B    u_filter.colour_miss$_DFF_P_/QN
spare_g18_nand2_0/Y    slice1_red7
u_filter.out_data[27]$_DFF_P_/D   slice1_red7
