Flat timing against the slice alone
===================================

The flat timing check (``make check-flat-timing``) read +7.5 ps of setup at SS in functional mode
(run F2, and again at commit f10926c), while the slice's own sign-off (run M1) reads +21.4 ps. The
record of the first routed top put the 14 ps down to the 5% derate on the top's part of the clock
path. That is not the cause. Both sessions run on-chip variation with the same derates (0.95 early
and 1.05 late on every cell and net), both have clock reconvergence pessimism removal on in
``same_pin`` mode, and the removal credits the top's part of the clock path in full.

The worst flat path, ``u_slice0/u_angle.g_lon[3].u_stage.out_y[21]`` to
``u_angle.g_lon[4].u_stage.out_y[19]``, was reported in full (``full_clock_expanded``) in the flat
session. The same path was reported in the slice alone by sign-off's own timing script for the
functional mode at SS, run again outside the flow in a folder of its own, once on sign-off's
extraction and once on the slice view's SPEF that flat timing reads. All times are in ps, and the capture clock
is given without its period.

.. list-table::
   :header-rows: 1

   * - Line
     - Flat, before
     - Flat, after
     - Slice alone, view SPEF
     - Slice alone, sign-off
   * - Clock at the slice's first clock buffer, late / early
     - 188.5 / 162.1
     - 188.5 / 162.1
     - 10.1 / 7.1
     - 10.1 / 7.0
   * - Launch clock at ``out_y[21]``
     - 388.3
     - 388.3
     - 213.7
     - 212.9
   * - Capture clock at ``out_y[19]``
     - 328.6
     - 328.6
     - 176.4
     - 176.2
   * - Clock reconvergence pessimism
     - +38.2
     - +38.2
     - +15.8
     - +15.8
   * - Capture less launch, with the credit
     - -21.5
     - -21.5
     - -21.5
     - -20.9
   * - Data path, clock to D
     - 807.9
     - 798.7
     - 798.7
     - 794.1
   * - Full adder ``_1269_``, CI to CON
     - 40.9
     - 32.7
     - 32.7
     - 32.6
   * - Uncertainty / library setup
     - 27.0 / 25.1
     - 27.0 / 25.0
     - 27.0 / 25.0
     - 27.0 / 25.0
   * - Slack
     - +7.6
     - +16.8
     - +16.8
     - +22.2

Diagnosis
---------

The clock paths of launch and capture part at the slice's leaf buffer ``clkbuf_leaf_6_clk``, which
the late launch clock reaches at 276.0 ps and the early capture clock at 237.7 ps. The credit of
38.2 ps is exactly that difference, so the derate on the 188 ps of top clock tree is taken back.
After the credit, the clock costs this path 21.5 ps flat and 21.5 ps in the slice alone on the
same parasitics. The spine's reference pin for the port budgets does not enter either, because a
path inside a slice has no port delay. The 14.6 ps that this path loses has two other causes.

The full adder ``_1269_`` takes 40.9 ps flat against 32.6 ps alone, with the same input slew
(13.4 ps) and load (1.4 fF). The router's timer, which runs the flat check, counts inputs of a gate
that carry one signal as switching together by default, and adds 7.9 ps for it here (8.3 ps after
the derate). Sign-off's timer has no such term. With the inputs timed one by one, the flat session
gives exactly the figures of the slice alone on the same SPEF: +16.8 ps on this path, and +15.5 ps
at the worst endpoint of both, ``u_angle.height_copy[2]`` to ``u_angle.product_v_high[19]``
(credit 42.2 ps flat and 19.6 ps alone). This accounts for 9.2 ps of the path's loss.

The remaining 5.4 ps on this path (5.9 ps at the worst endpoint) come from the parasitics. The
slice view's SPEF, written by the router's extraction in the slice's final stage, holds 36.74 pF
of wire capacitance, 26.34 pF to ground and 10.40 pF coupled. Sign-off's own extraction of the
same layout holds 33.92 pF (16.37 pF and 17.55 pF), and its resistance is 2% higher. The extra
8.3% of capacitance slows each stage by 0.3 to 0.5 ps. This is a real difference between the
delivered view and sign-off's extraction, and the flat check keeps the view, which is the
pessimistic one and the one that integration receives.

Fix
---

``scripts/flat_timing.tcl`` calls the router procedure ``time_inputs_one_by_one`` (Tools,
section Layout) before it reports, and fails when ``LAYOUT_STEPS`` does not define it. Make passes
that file to the check. The credit and the derates are left as they were, so the flat check takes the
same credit as sign-off and no more. The check was run once with an empty procedure file and failed
with ``no router steps``.

.. list-table::
   :header-rows: 1

   * - Flat figure
     - Before (f10926c)
     - After (run C1, 8154748)
   * - Setup WNS, functional, SS / FF
     - +7.5 / +173.6 ps
     - +15.5 / +173.6 ps
   * - Setup WNS, scan shift, SS / FF
     - +304.1 / +614.2 ps
     - +304.1 / +614.2 ps
   * - Hold WNS, both modes, SS / FF
     - +25.0 / +11.4 ps
     - +25.0 / +11.4 ps
   * - TNS, setup and hold
     - 0
     - 0

Not checked
-----------

Only the worst functional setup paths at SS were compared stage by stage. Hold did not move, and
was not compared path by path. The layout steps also time with inputs switching together, which
leaves some setup pessimism in repair. Nothing here measures it. Why the two extractions split
capacitance so differently between ground and coupling was not traced.

On the 1.5:1 layout
-------------------

On the layout of 8ef30a3 (slices of run S5, top of run T5) the flat check reads setup +14.4 ps at
SS on ``u_slice1/u_angle.fold_ray_y[13]`` to ``g_lon[0].u_stage.out_side[17]``, the path that is
worst in the slice alone, where sign-off of the slice reads +18.8 ps (``fold_ray_y[10]`` to the
same endpoint). Hold at FF is +8.4 ps flat, on ``ray1_data[47]`` into its port register, against
+8.6 ps in sign-off of the top. Shift mode reads +308.8 ps of setup at SS and +615.5 ps at FF.
These paths were not compared stage by stage.
