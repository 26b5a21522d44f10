Top sign-off
============

Two whole sign-off runs of ``ems_top`` were made on the routed top of commit 1ca9f68, after the
slice's own whole run had given SIGNOFF PASS on the same GDS and RTL.

The first run (commit 3a67e93 less its bump array) passed 26 checks and failed three:

.. code-block:: text

   FAIL  structure    fail unread_input: 20 unread inputs not listed ...: reg_wdata[12] ...
   FAIL  crossings    fail unlisted/func: 200 crossings with no [[crossing]] entry ...
   FAIL  gatesim      fail synth/test=traffic: fails from ones: BENCH FAIL traffic:
                      cfg cycle 1: reg_ack without a request

No register is wider than 12 bits, so the upper write bits are unread by design and are now
listed with that reason. The crossings are the four handshake levels (synchronizers), the
handshake data held stable under them (qualified) and the two external resets, each now listed.
The gate-level runs start from all ones, and the top bench judged ``reg_ack`` before the power-up
reset had acted. It now watches ``reg_ack`` from the end of that reset (commit 0639a1c). The same
run also fed IR from every M9 strap end, which shows little, so the second run takes the bump
array of the plan.

The second run gave SIGNOFF PASS, 29 checks passed:

.. code-block:: text

   PASS  slack        36 of 36   setup +52.2 ps (scan_in[3] to u_slice0/scan_in[0]), hold +4.3 ps
   PASS  clocks       16 of 16   port skew 10.2 ps at SS (at most 44.5), clock slew 27.1 ps
   PASS  ir           2 of 2     VDD 1.37 %, VSS 1.27 % (at most 1.5), at 126 bump points each
   PASS  drc          3 of 3     157 of 783 windows; 113211 markers in 14 stock-block rules
   PASS  mutants      2 of 2     survivors: the latitude chain's shifted bit 6, reg_rdata's
                                 clear after an update, and update_start stuck at 1
   PASS  levels       1 of 1
   figures: power_mw=196.51 setup_slack_ns=0.052167 hold_slack_ns=0.004286 gpixel_per_s=4.4994
   SIGNOFF PASS ems_top

The top's drop of 1.37% leaves 0.13% of its 1.5% share, so a denser bump array or wider M9
straps would be the first change if the power grows. The hold margin of 4.3 ps is on the eye
output paths at FF. The mutant survivors stay within the bars: the first changes a bit that
inputs in [-2, 2) never set, the second only reg_rdata outside the cycle of reg_ack, which the
interface leaves undefined, and the third cannot act within the port protocol.
