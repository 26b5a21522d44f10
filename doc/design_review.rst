Design review
=============

The plan was reviewed before any design work by reviewers who had only the requirements and the
plan, a second time after the plan had grown, and a third time for the floorplan of the slice at
1.5:1 (DR16 to DR23), before that floorplan was signed off. The plan of the power recovery for
release 1.2 had a review of its own (PR1 to PR5), and so had the plan of the 1.35 GHz speed grade,
release 2.0 (SG1 to SG5), the spare-cell plan of release 2.1 (SC1 to SC5), the metal-only
revision 3 plan of release 2.2 (MR1 to MR7), the area recovery of release 3.0 (AR1 to AR3), the
integration footprint of release 3.1 (IF1 to IF5) and the R64 derivative of release 4.0 (RD1 to
RD6). Each finding below was shown with a failing case. The first plan of release 3.1 also took
the slice's joined registers out of the RTL, which IF1 and IF2 removed from it.
The table gives the case, its severity, the fix now in the plan or the interface description,
and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - At W = 256 and up, a tap on padded row 0 shifted by W/2 lands on the same ring column as
       the unshifted tap, so a pole row filled from the near-side window returns near-side texels.
     - serious
     - Each ring row holds its own 128-column window, and pole rows carry the window around the
       opposite longitude. Polar tiles are split by longitude at the ray port (DR15).
     - slice and top bench runs ``poles``
   * - DR2
     - Stale rows after a core reset, half-written rows and rows from another window of the map
       read as resident.
     - serious
     - A written bit per ring row and group, cleared by a core reset and on a tag change, and the
       window bits c[10:7] in every SRAM word, compared on each read.
     - top bench run ``misses``, with the miss counters read back
   * - DR3
     - A core reset during a counter read cleared the hold register that the configuration side
       was sampling, and a core reset returned the core configuration to its defaults.
     - serious
     - Only request, acknowledge and state are reset. The data registers of both handshakes and
       the core copy of the configuration keep their values.
     - top bench runs ``resets``, aimed at 889 ps, and ``resets_740``, aimed at 740 ps
   * - DR4
     - Sign-off books up to 8 mW per SRAM, which drops nearly twice the slice's IR budget through
       stock straps.
     - serious
     - Read and write clocks gated per bank, dense M5 straps over every SRAM with at least 30
       cuts per rail, grid sized for the booked current.
     - sign-off power and IR at both levels, with each SRAM's booked power in the slice's
       record (runs: Slice at 53% utilization)
   * - DR5
     - Four standing SRAMs did not fit a slice of 53% utilization at an aspect of 1.5.
     - serious
     - Outline from the measured cell area, 53% and an aspect of 1.5, with both SRAM columns
       spread over the height (97.524 x 146.070 um, aspect 1.498).
     - floorplan script's outline derivation, the floorplan check and the layout shares' aspect
       check (1.45 to 1.55)
   * - DR6
     - An update of the map size in mid-traffic tore rays between the old and new size.
     - moderate
     - Each ray uses one configuration, switched by a load marker (DR11).
     - top bench run ``update``, every pixel checked against one switch-over ray per slice
   * - DR7
     - Fill beats overtake rays by about 30 cycles, so a rule framed as "after" corrupted rays.
     - moderate
     - The interface states from the ray's side that a ray accepted in cycle a sees every beat
       accepted up to a + 30 and none later, equal for every slice.
     - slice and top bench runs ``visibility``
   * - DR8
     - scan_en registered at the slice port turned every shift into a capture after two cycles.
     - moderate
     - scan_en is buffered straight to the scan enables and clock-gate test enables, and held by
       case analysis.
     - scan shift simulation through every chain of both levels (``make check-scan-slice``,
       ``make check-scan-top``)
   * - DR9
     - A planned SRAM clock lead shrank at the fast corner and left no hold margin.
     - moderate
     - SRAM clock pins balanced with the registers, with delay cells on SRAM inputs where
       fast-corner hold needs them.
     - sign-off hold at the fast corner and the clock arrival table of the runs
   * - DR10
     - The 449 north-edge pins did not fit M5 within the 40 um spine.
     - moderate
     - North pins on M5 and M7 together.
     - floorplan check of pin sides and layers
   * - DR11
     - One epoch bit lost an update when no ray separated two updates, and a core reset returned
       the bit to zero while the units kept an older copy.
     - serious
     - A load marker runs down every slice pipeline at each update and after each core reset, on
       a new slice port ``cfg_load``. Units copy the configuration as it passes.
     - top bench runs ``update`` and ``resets``
   * - DR12
     - The fill rule relied on an SRAM read and a write of the same word on one edge returning
       the old word, which the macro does not promise.
     - serious
     - Each bank compares its read word with the fill word written on the same edge, suppresses
       the read and forwards the fill word. D = 30 includes that beat.
     - slice and top bench runs ``visibility``, with an SRAM model that returns X on a collision
   * - DR13
     - The port delays could not be met if referred to the clock pin, with the planned 550 ps of
       insertion delay.
     - serious
     - The constraints and the interface refer every port delay to the mean clock arrival at the
       port registers, and the integration notes state it.
     - constraints at both levels (``signoff run --early``)
   * - DR14
     - A core reset during a counter read let the core reload the hold register while the
       configuration side captured it.
     - moderate
     - The core takes neither handshake from edge t + 3 to r + 49 of a core reset (t and r as in
       the interface description, Clocks and resets), the last 48 cycles after the reset ends
       (42.7 ns at 889 ps, 35.5 ns at 740 ps). The hold register changes at edge r + 50 at the
       earliest, at least 49 cycles (36.3 ns at 740 ps) after edge t + 2, on which the reset
       clears the acknowledge, and the configuration side captures it at most 20 ns after.
     - top bench runs ``resets`` and ``resets_740``, and ``make check-reset-aim``
   * - DR15
     - The frame fetch was told to split polar tiles, but the rays and their order come from the
       view transform.
     - moderate
     - A rule of the ray port: polar tiles are sent in longitude passes, each after its fills,
       and pixels leave in that order.
     - slice and top bench runs ``poles``, whose rays follow the rule
   * - DR16
     - The bump array, laid from the die's corner, gave the 309 um die 18 VDD and 17 VSS bumps and
       left a band of about 53 um at the north edge without a bump.
     - serious
     - The array is centred on the die with as many 43.2 x 40 um rows and columns as fit: 24
       bumps a rail.
     - static IR drop at the top's sign-off (run M2)
   * - DR17
     - The plan gave an eye output 12 ps if its port delay were referred to the clock pin. It has
       462 ps from its register's clock, so with the planned 550 ps of insertion it would miss by
       88 ps.
     - minor
     - The plan gives the arithmetic, and the constraints keep the reference of DR13.
     - port budgets in sign-off timing at both levels (run M2)
   * - DR18
     - The outer column's registers drive and capture 584 SRAM signals, and the three gaps carry
       about 520 M2 and M4 tracks, so the gaps alone cannot take every route out of the channel.
     - moderate
     - The plan states that the routes cross the inner column in the gaps or over the SRAMs on M6.
     - routed slice with no overflow and no router violation (run M2)
   * - DR19
     - The keep-out, 16 um with its halo, stands beside the upper half of the south slices' edges
       and leaves strips of 12 um, through which the north-bound fill, the south clock branches and
       the ray stations pass.
     - moderate
     - The plan states the blocked square and the strips. The bus routes are judged at global
       route.
     - routed top with no overflow and no router violation, floorplan check (run M2)
   * - DR20
     - The slice's scan ports were placed but not named in the plan's port order.
     - minor
     - Scan ports stand with the ray, pixel and configuration ports in the upper half.
     - floorplan check of the placed slice (CI)
   * - DR21
     - Rays to the south pair and fill to the north pair run 158 to 231 um, not the 150 um the plan
       gave, and the pixels of the south pair as far.
     - moderate
     - The placed top's path report is read before routing. The worst port or station path has
       242 ps of slack at placement, so one station per stream stays.
     - placed path report of the top, sign-off timing (run M2)
   * - DR22
     - The trunk to the root in the pair channel is about 12 um longer on the taller die, and the
       south branches pass the keep-out.
     - minor
     - None needed: the four branches stay about 96 um long and mirror each other.
     - clock arrival table, insertion and skew against 595 and 100 ps (run M2)
   * - DR23
     - The plan still quoted clock arrivals, placement slacks and hold buffer counts of the
       previous outline.
     - minor
     - The plan's figures come from the runs on the new outline and name them.
     - run records of the 1.5:1 outline
   * - PR1
     - The record holds 47.9 mW for the slice and allows 2%, so a slice at 43.1 mW fails the
       record check of a clean release run, and a run with the release bars cannot record.
     - serious
     - A whole run with a new record at both levels is committed first, and the release run
       follows on that commit.
     - release record of release 1.2, which names both runs
   * - PR2
     - The layout shares hold the routed slice to 52 to 54% of its outline at 52.9%, so removing
       about 128 um2 of cells leaves the band.
     - serious
     - The outline and the band stay. The levers have about -125 to +150 um2 of cell area per
       slice, tracked run by run. The slice outline is now fixed in its settings, where it used
       to follow the netlist's area.
     - layout shares in every routed run of the power record and in the release run
   * - PR3
     - A recovery stage that stops at zero slack leaves flat setup and hold at FF negative, since
       flat timing reads several ps worse than each level alone.
     - serious
     - Any recovery stops at the ECO margins (5 ps setup, 10 ps hold) on the sign-off timer, and
       flat timing runs again after it. Release 1.2 has no recovery or downsizing stage.
     - flat timing of both levels in both modes at SS and FF in every routed run and in the
       release run
   * - PR4
     - A clock-tree lever that removes a buffer level moves the block's clock latency by 20 to
       30 ps while every check passes, and an integrator balanced to release 1.1 loses that
       margin at the ports.
     - serious
     - The latency at SS and FF stays within 10 ps of release 1.1's, or the new latency is
       declared as the one change at the interface.
     - ``make check-release-views`` against release 1.1's views rebuilt from commit 432f727
   * - PR5
     - Narrowing a register between units or moving work from one unit to the next changes a
       unit's port values while the pixels stay the same, so a proof at each unit's ports rules
       such levers out.
     - serious
     - The check is at the hardened level's ports, cycle for cycle: the slice's pixel data where
       pixel valid is set, and the top's outputs in full.
     - ``make compare-slice``, a random comparison of the slice RTL with that of release 1.1's
       function (runs: Slice comparison)
   * - SG1
     - In the functional mode the core scan ports are the top's tightest paths and run the length
       of the spine. At 740 ps, 480 ps outside the block leaves them -96.8 and -125.8 ps by
       release 1.2's layout, and 400 ps still -16.8 and -45.8 ps.
     - serious
     - The core scan ports get a budget from the measured spine paths, at most 333 ps, stated in
       the integration notes. They take the eye stream's 333 ps and use up to 338 ps inside the block.
     - path classes of runs G0 and G1 (core scan ports), sign-off's port budgets at both corners
       and flat timing in the release run
   * - SG2
     - A 300 ps latency target at the eye registers, against slice registers at 383 to 418 ps,
       breaks the skew limit, and trimming the slice branches instead leaves the slices up to
       100 ps behind the top, which costs hold on each of the 1,448 bits from the top into them.
     - serious
     - No absolute latency target. The slices stand up to two tolerances ahead of the top, never
       behind, as in release 1.2, and the latency that results is declared per corner.
     - the clock arrival table and the hold-buffer shares in the release run
   * - SG3
     - The release run's check of the views against release 1.1 requires equal outlines, pins,
       budgets and latency, all of which release 2.0 changes on purpose.
     - serious
     - The check holds the views to release 2.0's declaration: pin names, order, edges and layers
       as in release 1.2, the grade's budgets, and the latency declared per corner.
     - ``make check-release-views`` with its four changed copies, in the release run
   * - SG4
     - The plan named one near-critical path class, and three sit within a few ps of each other:
       the y-gain sum after the fold, the scale multiplier and a CORDIC stage.
     - minor
     - The plan names a lever for each class, and every run tables the endpoints by class.
     - ``make path-classes`` in runs G0 and G1
   * - SG5
     - The locked reset case aims its core reset at a counter read in lines counted at 889 ps, and
       at 740 ps it can miss the window between the configuration side's sample and its capture.
     - minor
     - A case of the project's own, ``resets_740``, aims it at 740 ps, and the quiet time after a
       core reset is stated for both periods.
     - top bench run ``resets_740`` and ``make check-reset-aim``
   * - SC1
     - The top's tree already reads the routed slice's views, and the slices still land 17 to 23
       ps behind the top's mean on routed wires, because the top's own tree is balanced on
       placement parasitics at SS only. Delay added at the top's head shrinks to about 60% at FF
       and takes the core scan ports' margin from +41.8 ps to about +13 ps.
     - serious
     - The routed top's stage ``7_balance`` times the slices' port registers flat at SS and FF
       with the slices' parasitics and sets the threshold voltage of the top head, the splits and
       the port buffers until each slice stands 0 to 18 ps ahead at both corners. The top's clock
       cells are SLVT like the slices' own, so that both levels track from SS to FF.
     - the clock arrival table's window per slice and corner, with a copy that has a slice 25 ps
       later failing it, and flat FF hold on the slice ports, in runs B1 and the release run
   * - SC2
     - The router moves neighbouring wires and clock trunks when it reroutes a net, whatever
       their wire type, so a reroute on the database is not metal-only in effect, and a revision
       bit needs more than a via while the unused tie's pin is on M1.
     - serious
     - The metal-only ECO stage routes the changed nets in a scratch session from the DEF with
       every other net held as special wiring and splices the wiring back. Both ties of a pair
       reach one V1 site, so a revision bit moves one via.
     - each rehearsal's frozen check with every layer outside the change listed, its clock
       arrival table and its flat hold
   * - SC3
     - A rehearsal judged by the frozen check alone uses no spare and skips what an ECO must pass:
       the patch in ``eco/``, equivalence against the patched RTL and the patched bench. The
       database refuses to disconnect a pin of a kept spare, and a group without delay cells
       leaves one buffer to mend hold.
     - serious
     - Each level's rehearsal is an ECO in full, with its own sign-off configuration, the stage
       clears ``dont_touch`` on the spares it uses, and every group has two delay cells.
     - the rehearsals' sign-off runs and records
   * - SC4
     - One column of groups on the spine's centre line leaves a station register at the spine's
       edge about 35 um from a group, and every spare flop on ``clk`` leaves a configuration fix
       no flop of its clock.
     - serious
     - Two staggered columns at a 40 um step each, with end groups and a ``cfg_clk`` group at
       the register file, reach every spine register within 30 um, and spare flops sit in the
       chains of their clock.
     - the layout shares' reach on the placed and routed levels, and scan shift through every
       chain with the spares in
   * - SC5
     - A spare clock gate with its enable tied and its output open stops the scan stage and the
       top's clock script, and a spare flop with its scan enable tied stops the scan stage's
       check.
     - serious
     - There are no spare clock gates, and spare flops have their scan enables on the scan
       enable tree.
     - the spare inventory in the layout shares, and the scan stages of both levels
   * - MR1
     - The stage's make rules key every variable by the change name alone, so a change with a
       part at each level has its top values overwritten by the slice's. The top's synthesis
       then reads the slice's design description and writes into the slice's folder, the slice
       session stops at the top's tie lines, and the joined layers lines make the top declare
       the slice's M1 to M5.
     - serious
     - One patched copy of ``rtl/`` and ``tb/`` in ``build/eco/grey/src`` serves both levels and
       both benches. Make variables, run folders and targets are keyed by change and level, and
       each level has its own reconnection list with its own layers line.
     - the release run, which builds both parts in one make, with each level's folders and
       sign-off configuration named in the release record
   * - MR2
     - The top part merges release 2.1's slice GDS and names its views, and every planned check
       passes with the old slices inside, because the change leaves the slice's LEF, port
       registers and clock alone. The block would read 0x454D5303 and still show black on a
       miss.
     - serious
     - The slice part's base and the slice that the top part reads are separate inputs. The top
       copies the changed slice's LEF and Liberty, merges its GDS and reads its netlist,
       parasitics and DEF in its checks.
     - the slice cell in the delivered top GDS compared layer by layer with the changed slice's
       GDS, with a copy merged from release 2.1's slice failing it, and the top configuration's
       ``[[macro]]`` naming the changed slice's views and sign-off report
   * - MR3
     - The layout shares require every spare output open, every spare input tied and the
       release's revision, so both changed layouts fail by design, and the folded-pair copy
       folds the tie that release 2.2 uses. A relaxed check would pass a stray spare connection.
     - serious
     - The check reads each level's reconnection list and the patched register file. Listed
       spares must be connected as listed, every other spare tied and open, and the revision
       must be the patched RTL's.
     - the layout shares on both changed layouts with both reconnection lists, and three copies
       that fail them: a spare group removed, a folded pair on bit 0's unused tie-low, and a
       changed slice with ``spare_g23_nor2_0/A`` wired onto ``cfg_load``
   * - MR4
     - A top part of one V1 declares no metal layer, and the routing session stops on that
       before it looks for nets to route. Declaring M1 and V1 gives an inverted layer range.
     - serious
     - The stage skips its routing session when no changed net is left. The top part declares
       M1, V1 and M2 and freezes every other layer.
     - the trial of the top part alone (``make eco-grey-ems_top-alone``), which found that V1
       alone changes M1 and M2 by slivers of the via's enclosures on release 2.1's wiring, and
       the top part's frozen check in the release run
   * - MR5
     - ORing the miss into colour bits 7, 17 and 27 takes the D pins of three output register
       bits, which are not spares, off their nets, and frozen exceptions written to the plan's
       rule fail the netlist item.
     - minor
     - The plan names the cut pins, and the slice part's frozen exceptions list them beside the
       six spares.
     - the slice part's frozen check, with the D pins of ``u_filter.out_data[7]``, ``[17]`` and
       ``[27]`` named
   * - MR6
     - The patched copy holds only ``rtl/`` and ``tb/`` and the bench reads the project's cases,
       so a patch of the model or the cases never reaches the bench. A grey case would also trip
       the locked top bench's check that a miss pixel has zero colour.
     - minor
     - The bench patch keeps the locked cases and rewrites the expected colour of a marked pixel
       to 0x08020080 at the compare, in both benches and on both words of the top bench, and the
       top bench expects 0x454D5303.
     - the patched benches on the patched RTL and netlist in sign-off, comparing 24 marked
       pixels in the slice bench and 105 in the top bench, and their failure on the release's
       RTL (``make eco-grey-bench-release``)
   * - MR7
     - Rehearsal R1 is named ``rev3`` and reads 0x454D5303 with a third synchronizer stage that
       release 2.2 does not have. Its configuration and recorded rows would outlive it, and a
       release 2.2 part of that name would take over its exceptions for cells that release 2.2
       must not touch.
     - minor
     - The change is named ``grey``, with configurations built from the release ones. The
       rehearsals' configurations and rows left the tree, and their record names the commit
       that builds them. The interface description states that only release 2.2 is revision 3.
     - the configuration names ``ems_slice-grey`` and ``ems_top-grey``, the rehearsals'
       configurations and rows removed, the rehearsals' record naming commit 7ec2fc9, and the
       interface description's table of revisions
   * - AR1
     - Release 2.2's slice holds 7,835 um2 at 53.52% (5,508 um2 of standard cells, 2,247 um2 of
       SRAMs and about 80 um2 of taps). With 5% off the standard cells it holds 7,560 um2, which
       needs 14,264 um2 at 53%, over a slice ceiling of 14,100 um2. With that slice at 1.5:1 and a
       28 um spine the die is about 72,250 um2, over a top ceiling of 71,500 um2.
     - serious
     - The die-area goals are at most 14,300 um2 for the slice (at least 4.6% off the standard
       cells at 53%) and 72,000 um2 for the top (7.5% under release 2.2). The plan aims at
       14,000 and 70,000 um2, from 7.5% off the slice's cells and a 24 um spine, and takes each
       lever from the area table by class of the baseline.
     - the area table by class of baseline A0 and of the release, and the die-area goals of
       both levels in the release run
   * - AR2
     - The north edge carries 449 ports, and about 465 with the north slices' chain ports. Two
       tracks apart on M5 and M7 alone, clear of the straps, a spine holds about 380 to 400 of
       them at 24 um and 450 to 467 at 28 um. The keep-out, with about 350 nets past it against
       about 470 vertical tracks in two 4 um strips, would allow a narrower spine than the pins.
     - serious
     - The north ports stand over the spine on M3, M5 and M7, two tracks apart, which gives
       about 700 places at 24 um. The pin placement and the floorplan check take the three
       layers.
     - the floorplan check on release 3.0's pins with its failing copy, and the congestion map
       of the spine at global route
   * - AR3
     - After the fold a miss pixel leaves the slice as 0x08020080, while the slice comparison
       compares the whole pixel word with release 1.2's slice and needs misses to occur, so
       every seed stops at its first miss pixel. The locked benches and the RTL must also change
       together, since the tree fails the new lock and the folded benches the old one.
     - serious
     - One commit folds the RTL, the benches and the locked limits. The comparison expects the
       grey colour wherever the reference pixel carries the miss bit and compares every other
       bit as before. Releases 2.1 and 2.2 are built from commit 896fb2b, and the die-area goals
       stand in the pending list until the new outline meets them.
     - CI on the fold commit (abb96e8), and the comparison's broken copy, mutant and copy with
       black misses, which all fail
   * - IF1
     - Releases 1.0 and 1.2 kept every register under its source name and still left 459 of
       18,169 and 466 of 18,361 compare points of sign-off's RTL check to random runs, from
       restructured arithmetic. Taking the slice's 114 joined or dropped registers out of the RTL
       would leave about 460 of release 3.0's 709 points, not a full proof.
     - serious
     - The RTL stays release 3.0's. The ``[[retimed]]`` list keeps its reason, and the project's
       equivalence job proves the placed and routed slice equal to the RTL in full.
     - the equivalence proofs of the placed and routed slice in the release run
   * - IF2
     - Synthesis removes 166 registers, of which the RTL check names 114. With every register
       kept the slice's cells would grow by about 126 um2 (baseline A0's trial), which puts the
       14,000 um2 slice at 54.14% against its 7,559.5 um2 at 54% (106.4 um2 of headroom).
     - serious
     - The slice keeps release 3.0's synthesis, RTL and layout, and its GDS must equal release
       3.0's.
     - the slice's SHA-256 against run M10's in the release run (``make check-slice-gds``)
   * - IF3
     - The M5 straps over the spine's centre line close 113.490 to 114.102 um with their margin,
       so ``clk`` cannot stand over the trunk at 113.589 um. The straps exist only after the
       grid, so a floorplan script that computes tracks finds none, and an M5 pin at 102.876 um
       would land on the strap at 102.84 to 102.96 um.
     - minor
     - The pins are placed in the power stage after the grid, and ``clk`` takes the M7 track
       nearest the trunk that is clear of the straps (113.360 um).
     - the floorplan check, with its copy that has ``clk`` 2 um off its trunk failing
   * - IF4
     - At ``TAPS`` = 3, ``address_read_enable[2]`` equals the inverse of bit 0 (and bits 3, 6
       and 7 of bits 1, 4 and 5), which is why synthesis joins them. At ``TAPS`` = 4 bank 2 is
       needed for columns 1 to 4, so an RTL that shared those bits would drop taps.
     - minor
     - None needed, because the RTL does not change (IF1).
     - not applicable
   * - IF5
     - A floorplan check that ignores contiguity, pin width or place would pass the two planned
       failing copies, two bits swapped and ``clk`` on M3.
     - minor
     - Three more copies: a foreign pin inside a group, ``clk`` on M7 at minimum width, and
       ``clk`` 2 um off its trunk.
     - the floorplan check's five failing copies (``make check-floorplan-top``)
   * - RD1
     - Four columns of 8.36 um arrays with three 7 um pin channels make a band about 54.4 um
       wide. Over the whole 160.65 um height it takes 8,740 um2, which leaves about 8,460 um2 for
       5,340 um2 of logic, 63% against release 3.1's 47%. A placement at 65% of the free area has
       lost 130 ps in legalisation, against the slice's +23 ps. The planned fallback had the same
       band.
     - serious
     - Each column is a stack that leaves rows at its ends for logic and for the wiring that
       crosses the band, and the outline counts the band. Arrangement A (two pairs of columns
       around shared channels) and arrangement B (four east-facing columns with a split gap) are
       laid out to global route. A overflows over the arrays, so the slice takes B, with a band
       of 54.53 x 128.7 um and the logic at about 50%.
     - the area table by class of the R64 slice and the congestion maps of A and B at global
       route (``make r64-arrangements``), in the slice's run record
   * - RD2
     - With release 3.1's grids the top reads about 1.50% against its 1.5%, and eight bump rows
       40 um apart leave about 21 um at the north and south edges without a bump. The slice's
       logic draws about a quarter more current per area while straps were re-pitched over the
       arrays only, and the slice's worst drop has stood at its east edge before (0.61%).
     - serious
     - The top has six columns by nine rows of bumps 39.3 um apart, 27 a rail, and M8 and M9
       straps of 2.0 um with each rail every 6.0 um. The slice gets one more M5 pair just east of
       the band, and its array grid keeps 0.2 um around each array instead of 1.0 um, each from
       the IR map of a routed layout. Sign-off's IR check needs routed nets, so each grid's drop
       is measured on its first detailed route, not at placement.
     - sign-off's IR check of both levels on the first routed layout of the final grids, in the
       run record, and at sign-off in the release run
   * - RD3
     - Sign-off times the slices at the top through their Liberty, and its skew and latency count
       only the top's own registers, so no sign-off table shows a slice's port registers against
       the top's mean. In release 3.1 the balance stage aimed at 5 ps on timing of its own while
       the clock arrival table read the south slices 1.3 ps ahead at FF.
     - serious
     - The 0 to 18 ps window is held on the project's clock arrival table, which times both
       levels flat on the delivered parasitics at SS and FF. The top's balance times the slices
       on the same parasitics (``BALANCE_PARASITICS=delivered``, which the derivative's build
       sets) and keeps its 5 ps aim, so that every slice stands at least 3 ps ahead.
     - the clock arrival table and its window in the release run
   * - RD4
     - The power limits of 63.9 mW for the slice and 259.7 mW for the block stood in the plan
       alone and in neither locked file, so no run would hold a level to them.
     - minor
     - They are the team's goals in the levels' sign-off configurations, as release 3.1's are.
       The locked limits fix the 2 mW booked for each array.
     - sign-off's goals in the release run
   * - RD5
     - The plan left open whether the bank or each array holds a word. With one held word for the
       bank, a select register loaded only on fetches holds the same value as one loaded on every
       served read, so that planned mutant cannot be killed.
     - minor
     - One held word for the bank, as in the base, and bit 6 of the held address selects the
       output. The mutants are the select inverted, a write to both arrays and a read clock on
       the wrong array.
     - the derivative's mutant run (``make r64-mutants``), which catches the three in 10, 7 and
       10 of the slice bench's ten runs
   * - RD6
     - Registers in the outer pin channels stand about 40 um from the nearest spare group in the
       logic, over the 30 um reach.
     - minor
     - Each pin channel that holds registers has a spare column of its own with five groups,
       beside four columns in the logic. The slice's spares may rise to about 1.5% of its cell
       area.
     - the layout shares' reach figure on the R64 slice in the release run
