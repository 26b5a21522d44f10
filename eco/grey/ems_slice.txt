# Release 2.2, slice part: a pixel whose ring miss bit is set shows 128 in each channel
# Bits 7, 17 and 27 of the filter's output register take D | miss, built from an inverter and a
# NAND2 each: NAND2(INV(D), QN of the miss register). The other 27 colour bits already read zero
# on a miss, which 0x08020080 keeps. The three D pins leave their nets for the NAND2 outputs.
layers M1 V1 M2 V2 M3 V3 M4 V4 M5

spare_g23_inv_x1_0/A   u_filter.out_data[7]$_DFF_P_/D
spare_g23_inv_x1_0/Y   grey_blue7_n
spare_g23_nand2_0/A    grey_blue7_n
spare_g23_nand2_0/B    u_filter.colour_miss$_DFF_P_/QN
spare_g23_nand2_0/Y    grey_blue7
u_filter.out_data[7]$_DFF_P_/D    grey_blue7

spare_g23_inv_x1_1/A   u_filter.out_data[17]$_DFF_P_/D
spare_g23_inv_x1_1/Y   grey_green7_n
spare_g23_nand2_1/A    grey_green7_n
spare_g23_nand2_1/B    u_filter.colour_miss$_DFF_P_/QN
spare_g23_nand2_1/Y    grey_green7
u_filter.out_data[17]$_DFF_P_/D   grey_green7

spare_g18_inv_x1_0/A   u_filter.out_data[27]$_DFF_P_/D
spare_g18_inv_x1_0/Y   grey_red7_n
spare_g18_nand2_0/A    grey_red7_n
spare_g18_nand2_0/B    u_filter.colour_miss$_DFF_P_/QN
spare_g18_nand2_0/Y    grey_red7
u_filter.out_data[27]$_DFF_P_/D   grey_red7
