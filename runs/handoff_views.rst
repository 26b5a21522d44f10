Hand-off views
==============

``make handoff`` writes the views of both levels into ``build/handoff/`` from the final routed
databases, and ``make check-handoff`` then places ``ems_top`` from these views alone and times its
ports. Both run in ``make signoff``. The figures below are from run H2, the layout of 8ef30a3 on
the 1.5:1 slices, built from an empty ``build/``. Run H1 at 10b3839, on the layout before the new
floorplan, failed the user check on ``ray1_ready`` to ``ray3_ready``, and the last section gives
its cause and fix.

What make handoff writes
------------------------

.. list-table::
   :header-rows: 1

   * - File in ``build/handoff/``
     - Source
     - Corner
   * - ``ems_top/ems_top.gds`` (80.1 MB)
     - copy of ``build/ems_top/final/ems_top.gds``, the top merged with the slices' and cells'
       layouts, the SRAMs empty
     -
   * - ``ems_slice/ems_slice.gds`` (59.5 MB)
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
     - 245.106 x 309.420 um
     - 97.524 x 146.070 um
   * - Signal pins
     - 762, 429 on M5 and 333 on M7
     - 415, on M4
   * - Supply pins
     - ``VDD`` (USE POWER) and ``VSS`` (USE GROUND), M9 straps of 1.6 um over the whole height
     - ``VDD`` and ``VSS``, 87 M6 shapes each
   * - Obstructions over the whole outline
     - M1 to M9 and the Vt layers
     - M1 to M6 and the Vt layers
   * - Liberty pins at each corner
     - 762 and 2 supply pins
     - 415 and 2 supply pins
   * - ``clk`` latency at SS, TT, FF
     - 346.6, 253.9, 201.8 ps
     - 177.5, 134.3, 110.8 ps
   * - ``cfg_clk`` latency at SS, TT, FF
     - 51.8, 38.8, 31.6 ps
     -

The supply pins come out of ``write_abstract_lef`` as required, so no step was added for them.

The timing views have no option for a comment, so the latency stands in a file next to each view.
It is the mean register arrival, midway between early and late, after an ideal edge at the clock
pin, and leaves out the ``BUFx2`` driver of the constraints, as the views do.

The user check
--------------

``scripts/handoff_user.tcl`` (``make check-handoff``) reads the kit's technology and cell LEFs,
``ems_top.lef``, ``ems_top_ss.lib``, ``ems_top_ff.lib`` and their latency files, and the kit's
``BUFx2`` Liberty as the port driver. It writes a chip netlist with one port for each signal pin
of the LEF, makes a die of 345.106 x 409.420 um (50 um round the block), places ``u_sampler`` at
(50, 50) um, and connects ``VDD`` and ``VSS`` with ``add_global_connection`` and
``global_connect``. Both supply pins were connected.

The clocks are defined at the chip's ``clk`` and ``cfg_clk`` pins and reach the block's pins with
no delay. The registers that drive and capture the block's ports are clocked by a clock of their
own with the latency file's figure as its latency, derated by 5% either way. The port delays are
the specification's budgets (rays 360 ps, fill 480 ps, eye streams 400 ps, register port 4 ns,
scan ports on the fill or register budget of their chain, 0 ps for hold), with 27 and 8 ps of
uncertainty, the ``BUFx2`` driver on every input, 4 fF on every output and 5% OCV on the cells.
Every group passes. The figures are worst slacks in ps, from run H2:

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
     - +208.0
     - +18.5
     - +356.5
     - +5.5
   * - ``ray*_ready``
     - 4
     - +212.9
     - +161.4
     - +333.2
     - +91.8
   * - Fill in
     - 273
     - +126.9
     - +42.1
     - +249.5
     - +11.9
   * - ``fill_ready``
     - 1
     - +108.7
     - +148.3
     - +231.3
     - +80.1
   * - Eye streams
     - 130
     - +252.0
     - +26.3
     - +354.3
     - +6.3
   * - Register port in
     - 50 (30 timed)
     - +5851.7
     - +18.6
     - +5913.1
     - +3.7
   * - Register port out
     - 33
     - +5745.4
     - +96.6
     - +5867.2
     - +40.5
   * - Scan in
     - 19
     - +67.2
     - +54.4
     - +220.7
     - +16.9
   * - Scan out
     - 19
     - +25.4
     - +67.9
     - +166.3
     - +24.8

::

  handoff user: PASS, every port group meets its budget at ss and ff

The input groups' hold rests on the ``BUFx2`` driver that the constraints assume at every input.
Run H1 found the top's own hold at ``ray3_data[30]`` 3.8 ps short at SS without that driver, so
the integration notes ask for at least that driver's delay ahead of each input.

The ray_ready views of run H1
-----------------------------

Run H1 failed on ``ray1_ready`` to ``ray3_ready`` at SS::

  ss     ray_ready         4     4     -169.0  ray1_ready            146.1  ray0_ready       missed
  handoff user: FAIL 1 port groups missed their budgets or were left untimed

The top's own timing on that final database left +172.9 ps on ``ray1_ready`` at SS, while the
view's late clock-to-output arc read 946 ps at 4 fF against the block's 629 ps before its derate.
In that layout the ``ray0_ready`` port's net also fed the core reset and, through buffers, the
other three ``ray*_ready`` ports, and the view writer tied the ports together. The scan stage now
gives every output that also feeds logic a net of its own, driven by a buffer beside the port
(35 ports, commit 8ef30a3), and run H2 passes with ``ray_ready`` at +212.9 ps. The Tools notes
(Timing views) give the figures of the old arcs.

Failure on a bad input
----------------------

The check was run at 10b3839 on two altered copies of the ``ems_top.lef`` of that layout, with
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
