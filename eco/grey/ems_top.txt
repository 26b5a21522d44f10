# Release 2.2, top part: revision 3
# Revision bit 0 takes the tie-high of its pair and the tie-low takes the load-free net. The
# bit's M2 already runs over both ties' M1 bars, so the via moves from one bar to the other and
# no wire is added. The via's own enclosures still reach 2 nm below the tie-high's M1 stub and
# 5 nm past the end of the M2, which release 2.1 drew with the wire's half-width extension, so
# M1 and M2 change by those two slivers and are declared with V1.
layers M1 V1 M2

u_registers.g_revision[0].u_tie.u_tie_high/H   u_registers.g_revision[0].u_tie.u_tie_low/L
u_registers.g_revision[0].u_tie.u_tie_low/L    u_registers.g_revision[0].u_tie.u_tie_high/H
