Hand-off views
==============

``make handoff`` writes the views of release 1.1 into ``build/handoff/`` from the ECO'd top and
the slice's final routed database, and ``make handoff HANDOFF_RELEASE=1.0`` writes those of
release 1.0 into ``build/handoff-1.0/``. ``make check-handoff`` (with the same variable) places
``ems_top`` from its views alone and times its ports, then reads every constraint file alone and
times each level with it. Both releases are built and checked in ``make signoff``.

The figures below are from run H3, on the layouts of the release run M2 and of ECO 1
(``build/ems_top-eco1/final/``, DEF sha256 a9c18158...), with the constraint files that run H3
first wrote without the sign-off tool's procedures. Run H2, the layout of 8ef30a3 built from an
empty ``build/``, gave the same views and user check figures as release 1.0 does here. Run H1 at
10b3839, on the layout before the new floorplan, failed the user check on ``ray1_ready`` to
``ray3_ready``, and a later section gives its cause and fix.

What make handoff writes
------------------------

.. list-table::
   :header-rows: 1

   * - File in ``build/handoff/`` or ``build/handoff-1.0/``
     - Source
     - Corner
   * - ``ems_top/ems_top.gds`` (80.1 MB)
     - copy of ``ems_top.gds`` in ``build/ems_top-eco1/final/`` or ``build/ems_top/final/``, the
       top merged with the slices' and cells' layouts, the SRAMs empty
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
   * - ``*_{ss,tt,ff}.{func,shift}.sdc``
     - ``scripts/handoff_constraints.tcl``, one session a mode and corner on the final DEF, with
       the parasitics that ``scripts/handoff_parasitics.tcl`` extracts as sign-off does
     - SS, TT, FF
   * - ``*.modes.txt``
     - ``flow/handoff.mk``, the file of each mode and corner
     - 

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

Both releases
-------------

Release 1.0's views were built from the layouts of run M2 with
``make handoff HANDOFF_RELEASE=1.0`` and compared with the views that run M2 wrote. Every view is
the same file, byte for byte, except the constraints, which are new (next section). Release 1.1's
views differ from release 1.0's as follows:

.. list-table::
   :header-rows: 1

   * - Files
     - Release 1.1 against release 1.0
   * - ``ems_top.gds``, ``ems_top.v``, ``ems_top_{ss,tt,ff}.spef``, ``ems_top_{ss,tt,ff}.lib``
     - differ, from the ECO'd top
   * - ``ems_top_{ss,tt,ff}.{func,shift}.sdc``
     - differ in their reference pins and header line
   * - ``ems_top_ss_latency.txt``
     - ``cfg_clk`` 51.9 ps against 51.8 ps, ``clk`` the same
   * - ``ems_top_tt_latency.txt``, ``ems_top_ff_latency.txt``, ``ems_top.lef``, ``ems_top.modes.txt``
     - the same
   * - every file in ``ems_slice/``
     - the same

Plain constraints
-----------------

Until run H3 the hand-off constraint files were copies of ``constraints/``, which load the
sign-off tool's SDC procedures and take every port delay's reference pin from them. A timer
without that tool could not read them. The procedures pick, in the timing session, the register
clock pin nearest the mean clock arrival.

``scripts/handoff_constraints.tcl`` now runs that session once for each level, mode and corner,
reads the project's constraints with the procedures, finds the pin in the constraints as the timer
holds them, and writes a file with the shared part in line, the clocks propagated and every
reference written out as ``-reference_pin [get_pins {PIN}]``. It stops if anything of the
procedures is left in the file. Three things had to match sign-off's session before its pins
did:

- The timer. The router's timer takes another branch of the procedures and picked
  ``u_fill.slice_data[92]$_DFF_P_/CLK`` at SS on release 1.0, where sign-off names
  ``u_fill.slice_data[26]$_DFF_P_/CLK``. The sessions run the timer that sign-off runs.
- The parasitics. The layout's extraction leaves the vias without resistance, and on its files the
  SS session picked ``u_fill.slice_data[221]$_DFF_P_/CLK`` (mean 362.17 ps against sign-off's
  361.84 ps). ``scripts/handoff_parasitics.tcl`` gives the vias the kit's resistance, in ohms, and
  its files equal sign-off's parasitics of both levels and both releases line for line, the date
  aside.
- The clock gates. In the shift mode the SS session picked ``u_counters.misses[125]`` (mean
  363.99 ps), because with the kit's Liberty the timer left the registers behind the ICG cells
  unclocked. Sign-off drops the condition on the ICG cells' falling clock-to-output arc, and
  ``flow/handoff.mk`` writes copies of the kit's sequential Liberty without it (10 arcs a file),
  which then equal sign-off's copies but for blank lines.

With these, every pin equals the one in sign-off's constraints as read, for release 1.0 in run
M2's sign-off and for release 1.1 in the timing stage of the ECO's sign-off, and the means equal sign-off's
clock arrival figures. The functional and shift files of a corner name the same pin:

.. list-table:: Reference pins, each with ``/CLK``
   :header-rows: 1

   * - Level, clock
     - Corner
     - Release 1.0
     - Release 1.1
   * - ``ems_top``, ``clk``
     - SS
     - ``u_fill.slice_data[26]$_DFF_P_`` (361.84 ps)
     - ``u_config.u_station.out_valid$_SDFF_PP0_`` (362.10 ps)
   * -
     - TT
     - ``u_eye1.merged[9]$_SDFF_PP0_`` (265.00 ps)
     - ``u_eye1.merged[56]$_SDFF_PP0_`` (265.17 ps)
   * -
     - FF
     - ``g_ray[3].u_station.out_data[13]$_DFF_P_`` (210.35 ps)
     - ``g_ray[3].u_station.out_data[23]$_DFF_P_`` (210.46 ps)
   * - ``ems_top``, ``cfg_clk``
     - SS
     - ``u_registers.staging[29]$_DFFE_PP_`` (73.73 ps)
     - ``u_registers.footprint_scale[2]$_SDFFE_PP0P_`` (74.15 ps)
   * -
     - TT
     - ``u_registers.reg_rdata[18]$_DFFE_PP_`` (52.67 ps)
     - ``u_registers.address[12]$_DFF_P_`` (52.91 ps)
   * -
     - FF
     - ``u_registers.address[7]$_DFF_P_`` (40.98 ps)
     - ``u_registers.footprint_scale[10]$_SDFFE_PP0P_`` (41.16 ps)
   * - ``ems_slice``, ``clk``
     - SS
     - ``u_line_buffer.write_texels[45]$_DFF_P_`` (189.90 ps)
     - the same
   * -
     - TT
     - ``u_angle.g_lat[5].u_stage.out_side[27]$_DFF_P_`` (142.55 ps)
     - the same
   * -
     - FF
     - ``u_filter.tap_texel[50]$_DFF_P_`` (117.05 ps)
     - the same

The pin differs at every corner, so each mode has one file a corner. The means in parentheses
include the ``BUFx2`` driver on the clock input, which the latency files leave out.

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

Release 1.0 gives exactly these figures in run H3. Release 1.1 passes too, and no worst slack
moves by more than 1.8 ps (``register_in`` setup at SS, +5849.9 ps). ``ray_ready`` reads +211.8 ps
setup at SS and ``rays`` +5.4 ps hold at FF.

The input groups' hold rests on the ``BUFx2`` driver that the constraints assume at every input.
Run H1 found the top's own hold at ``ray3_data[30]`` 3.8 ps short at SS without that driver, so
the integration notes ask for at least that driver's delay ahead of each input.

The constraints check
---------------------

``scripts/handoff_timing.tcl`` (the second part of ``make check-handoff``) reads each constraint
file in a timer session that has nothing of the sign-off tool. It fails on a file whose first line
is not the generator's header or that names the sign-off tool or its procedures, reads the file
with every query bound to match something, and requires every clock to be propagated. With the
level's hand-off netlist, the parasitics that ``make handoff`` extracted as sign-off does and the
Liberty with the clock gates' arcs unconditional, it averages the midpoint of the early and late
arrival over every register of each clock, slices and SRAMs aside. The reference pin must be the
register nearest that mean within 0.1 ps. ``check_setup`` must then find no unconstrained endpoint
but an input that reaches nothing, and no worst slack may be negative.

All 12 files of each release pass. The worst slacks, in ps, from the router's timer:

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Corner
     - Setup 1.0
     - Hold 1.0
     - Setup 1.1
     - Hold 1.1
   * - ``ems_top``, func
     - SS
     - +22.0
     - +22.1
     - +23.9
     - +23.4
   * -
     - TT
     - +110.4
     - +15.5
     - +110.4
     - +15.5
   * -
     - FF
     - +160.6
     - +8.6
     - +160.7
     - +8.6
   * - ``ems_top``, shift
     - SS
     - +320.6
     - +22.1
     - +318.0
     - +23.4
   * -
     - TT
     - +517.7
     - +15.5
     - +516.1
     - +15.5
   * -
     - FF
     - +619.7
     - +8.6
     - +618.8
     - +8.6
   * - ``ems_slice``, func
     - SS, TT, FF
     - +18.8, +177.6, +231.4
     - +27.4, +16.9, +10.8
     - the same
     - the same
   * - ``ems_slice``, shift
     - SS, TT, FF
     - +4187.0, +4277.6, +4331.4
     - +27.4, +16.9, +10.8
     - the same
     - the same

Each reference lies within 0.06 ps of the mean on the check's own arrivals. The 20 unread
``reg_wdata`` bits are listed as inputs that reach nothing. With ``HANDOFF_TIMER="sta -no_splash"``
OpenSTA reads the same files, and every worst slack of release 1.0 then equals sign-off's in run
M2 (top +28.8, +137.2 and +180.5 setup, +22.1, +15.6 and +8.6 hold; slice +18.8 setup at SS and
+10.8 hold at FF). The router's timer counts the top's output delays from the early arrival at the
reference pin, so its worst setup slack of the top at SS is 6.8 ps lower (Tools notes, Hand-off
constraints).

On the hand-off parasitics, which give the vias no resistance, the sign-off pins lie up to
1.5 ps from the mean in release 1.0. In release 1.1 ``u_config.u_station.out_valid`` lies 5.35 ps
below the mean at SS, with 1,139 registers nearer, which is why the check reads the parasitics
that sign-off extracts.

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

The user check was run at 10b3839 on two altered copies of the ``ems_top.lef`` of that layout, with
``make check-handoff HANDOFF_USER_LEF=FILE HANDOFF_USER_DIR=DIR``. With the ``VDD`` pin removed it
stops before placement::

  handoff user: ems_top is 261.954 x 286.200 um with 762 signal pins and 1 supply pins
  handoff user: FAIL .../no_vdd.lef has no pin VDD of USE POWER

With a third supply pin ``VDDA`` that the global connections do not name::

  handoff user: FAIL supply pin u_sampler/VDDA is unconnected

Both exited non-zero, and a LEF that does not parse stops the router with an error.

The constraints check was run in H3 on altered copies of release 1.0's ``ems_top_ss.func.sdc``
and on other files, each with ``make check-handoff-constraints HANDOFF_CHECK_LEVELS=ems_top
HANDOFF_CHECK_MODES=func HANDOFF_CHECK_CORNERS=ss HANDOFF_CHECK_SDC=FILE``. Every run exited
non-zero with ``0 passed, 1 failed``:

.. list-table::
   :header-rows: 1

   * - File
     - Check's line
   * - a copy that sources the procedures again and takes the ray inputs' reference from them
     - ``FAIL ... line 2 holds 'signoff': source /opt/signoff/sdc.tcl``
   * - a copy with ``u_eye0.eye_data[51]$_SDFF_PP0_/CLK`` as the ``clk`` reference
     - ``FAIL clk reference u_eye0.eye_data[51]$_SDFF_PP0_/CLK: -9.20 ps from the mean of 1897
       registers (361.82 ps), 1799 registers nearer, by more than 0.1 ps``
   * - a copy without ``set_propagated_clock``
     - ``FAIL clk is an ideal clock, so the reference pins would arrive at the clock edge``
   * - ``constraints/ems_top.func.sdc``
     - ``FAIL constraints/ems_top.func.sdc does not begin with the generator's header line``
   * - release 1.0's file checked against release 1.1
     - ``FAIL clk reference u_fill.slice_data[26]$_DFF_P_/CLK: -0.20 ps from the mean of 1897
       registers (362.08 ps), 15 registers nearer, by more than 0.1 ps``
   * - release 1.1's SS file checked at FF
     - ``FAIL clk reference u_config.u_station.out_valid$_SDFF_PP0_/CLK: +7.44 ps from the mean
       of 1897 registers (210.47 ps), 1194 registers nearer, by more than 0.1 ps``

A timer that cannot be started (``HANDOFF_TIMER=no_such_timer``) and views that do not exist
(release 1.1 before the ECO's layout) fail the check too. The generator itself stopped on a copy of
``constraints/ems_slice.func.sdc`` with one more call of the procedures::

  handoff constraints: FAIL the written constraints still hold 'mean_clock_arrival': set_max_delay [mean_clock_arrival clk] -from [get_ports rst_n]

What was not read or timed
--------------------------

- The GDS files were copied but not read back. The netlists and SPEF files were read only by the
  constraints check, and the slice's LEF and timing views only as the top's slice model there.
- The user check places ``ems_top`` alone, at SS and FF and in the functional mode. The TT views
  were written but not placed, and the scan shift mode was timed only by the constraints check.
- ``clk`` and ``cfg_clk`` are the clock pins. ``rst_n`` and ``cfg_rst_n`` are asynchronous and
  synchronized inside the block, and ``scan_en`` is held low, so the user check times none of
  them.
- ``reg_wdata[12]`` to ``reg_wdata[31]`` have no arc in the view and reach nothing in the
  netlist, because no register reads them. Both checks list them and do not time them.
- The chip of the user check has no wires, so its ports sit at the block's pins with the driver
  and load alone.
- The interface description gives no table of the port budgets. The user check takes them from
  the specification, as the constraints do. The constraints check times the budgets as the files
  give them and does not compare them with the specification.
- The constraints check computes the mean arrival itself. It does not read sign-off's record, so
  the comparison of every pin with sign-off's constraints as read was made once, by hand, for
  this run. Release 1.1's sign-off had finished its timing stage, not its whole run.
- Release 1.1's views were built from a copy of the ECO's database, and release 1.0's from a copy
  of run M2's, not by ``make signoff`` from an empty ``build/``.
