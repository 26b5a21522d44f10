Hand-off views
==============

``make handoff`` wrote the views of both levels into ``build/handoff/`` at 9012c96, from the
routed databases of f10926c (the layout before the new floorplan). It rebuilt nothing of the
layout but the top's final stage, which now also writes the typical parasitics, and the top's GDS
merge behind it. The top's final timing stayed as it was (setup +47.1 ps at SS, hold +12.8 ps at
FF). ``make check-handoff`` at 10b3839 then placed ``ems_top`` from these views alone and timed
its ports.

What make handoff wrote
-----------------------

.. list-table::
   :header-rows: 1

   * - File in ``build/handoff/``
     - Source
     - Corner
   * - ``ems_top/ems_top.gds`` (81.5 MB)
     - copy of ``build/ems_top/final/ems_top.gds``, the top merged with the slices' and cells'
       layouts, the SRAMs empty
     -
   * - ``ems_slice/ems_slice.gds`` (61.2 MB)
     - copy of ``build/ems_slice/final/ems_slice.gds``
     -
   * - ``ems_top/ems_top.lef``
     - written from the final database in the slow session of ``flow/ems_top/views.tcl``
     -
   * - ``ems_slice/ems_slice.lef``
     - copy of the slice's view, ``build/ems_slice/views/ems_slice.lef``
     -
   * - ``ems_top/ems_top_{ss,tt,ff}.lib``
     - ``flow/ems_top/views.tcl``, one session a corner on the final database and that corner's
       SPEF, functional constraints without driving cells
     - SS, TT, FF
   * - ``ems_slice/ems_slice_{ss,tt,ff}.lib``
     - copies of the slice's views, written the same way by ``flow/ems_slice/views.tcl``
     - SS, TT, FF
   * - ``*_{ss,tt,ff}_latency.txt``
     - ``flow/common/clock_latency.tcl``, one session a corner, set up as the view's
     - SS, TT, FF
   * - ``ems_top/ems_top.v``, ``ems_slice/ems_slice.v``, ``ems_slice/ems_slice.lvs.v``
     - copies of the final netlists
     -
   * - ``ems_top/ems_top_{ss,tt,ff}.spef``, ``ems_slice/ems_slice_{ss,tt,ff}.spef``
     - copies of the final stages' parasitics, one extraction under three names
     - SS, TT, FF
   * - ``*.func.sdc``, ``*.shift.sdc``, ``*.sdc``, ``*.modes.txt``
     - copies of ``constraints/`` and a list of the files of each mode
     - func, shift

The views hold:

.. list-table::
   :header-rows: 1

   * - View
     - ``ems_top``
     - ``ems_slice``
   * - LEF size
     - 261.954 x 286.200 um
     - 105.948 x 134.460 um
   * - Signal pins
     - 762, 432 on M5 and 330 on M7
     - 415, on M4
   * - Supply pins
     - ``VDD`` (USE POWER) and ``VSS`` (USE GROUND), 24 M9 straps each
     - ``VDD`` and ``VSS``, 25 M6 straps each
   * - Obstructions over the whole outline
     - M1 to M9 and the Vt layers
     - M1 to M6 and the Vt layers
   * - Liberty pins at each corner
     - 762 and 2 supply pins
     - 415 and 2 supply pins
   * - ``clk`` latency at SS, TT, FF
     - 339.5, 248.0, 196.4 ps
     - 182.0, 138.2, 114.6 ps
   * - ``cfg_clk`` latency at SS, TT, FF
     - 49.9, 37.8, 31.2 ps
     -

The supply pins came out of ``write_abstract_lef`` as required, so no step was added for them.
The top's M9 supply pins reach 9 nm past the outline at the south and north edges, as the straps
do in the database, and lie inside the M9 obstruction.

The timing views have no option for a comment, so the latency stands in a file next to each view.
It is the mean register arrival, midway between early and late, after an ideal edge at the clock
pin. At SS this is 339.5 ps for ``clk``, where the integration notes' Clock section gives about
380 ps. That figure is the late arrival behind the ``BUFx2`` driver of the constraints, which the
views leave out.

The user check
--------------

``scripts/handoff_user.tcl`` (``make check-handoff``) reads the kit's technology and cell LEFs,
``ems_top.lef``, ``ems_top_ss.lib``, ``ems_top_ff.lib`` and their latency files, and the kit's
``BUFx2`` Liberty as the port driver. It writes a chip netlist with one port for each signal pin
of the LEF, makes a die of 361.954 x 386.200 um (50 um round the block), places ``u_sampler`` at
(50, 50) um, and connects ``VDD`` and ``VSS`` with ``add_global_connection`` and
``global_connect``. Both supply pins were connected.

The clocks are defined at the chip's ``clk`` and ``cfg_clk`` pins and reach the block's pins with
no delay. The registers that drive and capture the block's ports are clocked by a clock of their
own with the latency file's figure as its latency, derated by 5% either way. The port delays are
the specification's budgets (rays 360 ps, fill 480 ps, eye streams 400 ps, register port 4 ns,
scan ports on the fill or register budget of their chain, 0 ps for hold), with 27 and 8 ps of
uncertainty, the ``BUFx2`` driver on every input, 4 fF on every output and 5% OCV on the cells.
The figures below are worst slacks in ps:

.. list-table::
   :header-rows: 1

   * - Port group
     - Ports
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - Rays in
     - 228
     - +215.4
     - +38.9
     - +360.9
     - +15.5
   * - ``ray*_ready``
     - 4
     - **-169.0**
     - +146.1
     - +167.8
     - +88.6
   * - Fill in
     - 273
     - +129.2
     - +49.2
     - +251.7
     - +15.5
   * - ``fill_ready``
     - 1
     - +130.6
     - +132.9
     - +228.0
     - +82.3
   * - Eye streams
     - 130
     - +263.2
     - +32.9
     - +367.0
     - +14.5
   * - Register port in
     - 50 (30 timed)
     - +5858.1
     - +31.6
     - +5916.2
     - +7.7
   * - Register port out
     - 33
     - +5787.7
     - +96.4
     - +5886.2
     - +40.7
   * - Scan in
     - 19
     - +92.8
     - +80.2
     - +232.5
     - +20.1
   * - Scan out
     - 19
     - +43.4
     - +62.2
     - +169.2
     - +20.8

The check fails on ``ray1_ready`` to ``ray3_ready`` at SS::

  ss     ray_ready         4     4     -169.0  ray1_ready            146.1  ray0_ready       missed
  handoff user: FAIL 1 port groups missed their budgets or were left untimed

The fault is in the view, not in the block. The top's own timing on the final database, with the
view's constraints, leaves +172.9 ps on ``ray1_ready`` at SS. The view's late clock-to-output arc
for ``ray1_ready`` to ``ray3_ready`` reads 946 ps at 4 fF, where the block's path takes 629 ps
before its derate, while ``ray0_ready`` and ``fill_ready``, driven by the same reset synchronizer,
read right. At FF the same arcs cost 147 ps against the top's own timing and still pass. The
Tools notes (Timing views) give the figures. No fix is in place, and the check stays failing until
the view is written correctly.

The other groups agree with the top's own timing, read in sessions set up as the views'. The output groups read
within 17 ps of it. The input groups' setup reads within 8 ps, and their hold reads 4 to 43 ps
better, because the views hold their setup and hold checks without the 5% derate and the check
adds the ``BUFx2`` driver that the view sessions leave out. Without that driver the top's own
hold at ``ray3_data[30]`` is -3.8 ps at SS and -0.6 ps at FF, so these ports depend on the port
driver that the constraints assume.

Failure on a bad input
----------------------

The check was run on two altered copies of ``ems_top.lef``, with
``make check-handoff HANDOFF_USER_LEF=FILE HANDOFF_USER_DIR=DIR``. With the ``VDD`` pin removed it
stops before placement::

  handoff user: ems_top is 261.954 x 286.200 um with 762 signal pins and 1 supply pins
  handoff user: FAIL .../no_vdd.lef has no pin VDD of USE POWER

With a third supply pin ``VDDA`` that the global connections do not name::

  handoff user: FAIL supply pin u_sampler/VDDA is unconnected

Both exited non-zero, and a LEF that does not parse stops the router with an error.

What was not read or timed
--------------------------

- The GDS, netlists, SPEF and constraint files were copied but not read back. The slice's views
  were not read by the check, because the integration team places ``ems_top`` alone.
- The TT views were written but not timed, and the scan shift mode was not timed.
- ``clk`` and ``cfg_clk`` are the clock pins. ``rst_n`` and ``cfg_rst_n`` are asynchronous and
  synchronized inside the block, and ``scan_en`` is held low, so none of them was timed.
- ``reg_wdata[12]`` to ``reg_wdata[31]`` have no arc in the view, because no register reads them.
  The check lists them and does not time them.
- The chip has no wires, so its ports sit at the block's pins with the driver and load alone.
- The interface description gives no table of the port budgets. The check takes them from the
  specification, as the constraints do.
