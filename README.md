# rampion-ems: equirectangular environment-map sampler

The sampler turns view rays into filtered pixels from an equirectangular environment map, for
both eyes of a VR headset's display processor. Four mirrored slices (`ems_slice`, each with
eight 128x64 1R1W SRAMs) each take one ray stream and make one pixel per cycle, and a spine
(`ems_top`) carries rays and fill data in, merges the pixels into two eye streams, holds the
register file and roots the clock. It is built in ASAP7 for 1.351 GHz (740 ps), the speed grade of
release 2.0, from SystemVerilog to signed-off GDS. Release 2.1 is that grade laid out again as the
base for later changes in metal alone: spare cells in both levels, an `ID` revision field that
changes by one via per bit, and the slices' clock balanced on routed wires. Release 1.2 is the
same design at 1.125 GHz (889 ps).

<img src="doc/images/ems_top_routed.png" alt="Routed top: four slices around the spine, with the keep-out a third of the way up" width="360">

## Status

**Release 2.1 is commit ea66bdf, signed off by run M7**: `make signoff RELEASE=1` on a fresh
clone with an empty `build/` gave **SIGNOFF PASS** at 740 ps with sign-off's release bars on
`ems_slice` and on `ems_top`, the power goals among them, and every project check passed (the run
record Release 2.1). The whole runs S8 and T8 renewed `runs/signoff.csv` before it, and M7 gave
the same figures and the same GDS (SHA-256 slice d79ea3c3..., top cac8f52d...). Later commits
change documents, records, the metal-only ECO stage and its rehearsals only.

Release 2.1 has release 2.0's function, cycle for cycle, its grade, budgets, outlines and every
pin's name, order, edge, layer and place. Its one RTL change gives the revision bits of `ID` from
a tie pair per bit (`rtl/ems_tie_pair.sv`), with the same value, 0x454D5302.

What changes for the integrator (the integration notes, Releases):

- Only the clock latency, declared per corner in `flow/handoff_declaration.toml`: `clk` 341.4,
  262.2 and 220.2 ps at SS, TT and FF at the top (release 2.0: 331.9, 247.6 and 200.1 ps) and
  197.5, 150.6 and 125.7 ps in the slice. The top's clock cells are now SLVT like the slices'
  own, and the slices stand a few ps ahead of the top instead of behind. `make
  check-release-views` holds the views to this declaration and to release 2.0's outlines and pin
  shapes.
- Spare groups: 25 in each slice (51.4 um2, 0.93% of its cells' area) and 19 in the spine (39.2
  um2, 2.99%), each with four inverters, two NAND2, two NOR2, an AOI22, an OAI22, an XOR2, a BUFx4,
  two delay cells and two scan flops. The spine's group at the register file has its flops on
  `cfg_clk`. Every register has a group within 30 um (worst 23.8 um in the slice, 27.4 um in the
  spine). They draw about 0.08 mW a slice.
- A later metal-only release is made by the ECO stage in `eco/` and `flow/common/eco_*.tcl`: an
  RTL and bench patch with a list of spare reconnections, the changed nets routed in a session
  of their own with every other net held, and a sign-off configuration of its own with a frozen
  table. It was rehearsed on copies of both levels (runs R1 and R2, the run record Metal-only ECO
  rehearsals): `ID` to 0x454D5303 by one V1 with a handshake change on the top, and a pixel change
  on the slice, with no cell added, moved or resized.

Release 2.0 (commit d559dc3, run M6) stays signed off against the same limits. `make
release-2.0-views` rebuilds it from that commit in `build/release-2.0/` and prints the SHA-256 of
its GDS: slice c8a9fe1d..., top c0c1311b..., equal to M6's. Release 1.2 (commit 1dec5ff, run M5)
stays signed off against the 889 ps limits of its own commit, and `make release-1.2-views`
rebuilds it (slice 51fef836..., top 5ac1e7f9...). Earlier releases stay buildable from their own
commits:

- Release 1.1 is commit 432f727 (run M3): release 1.0 with ECO 1 on its routed top. In a clone
  at that commit, `make top_layout eco1-layout handoff` builds it. `make release-1.1-views` does
  that in `build/release-1.1/` and prints the SHA-256 of its three GDS files, which equal M3's.
- Release 1.0 is commit 52ed31b (run M2). In a clone at that commit, `make top_layout handoff`
  builds it.

The benches, their cases, the bench runs and their plusargs are those of release 1.1, run at 740
ps, with one run of the project's own beside them: `resets_740`, which aims a core reset at a
counter read at 740 ps (`make check-reset-aim`). Sign-off's power workload is the run `workload`,
whole, at TT with extracted parasitics at 740 ps, with each SRAM booked at 2 mW on top of its
Liberty power.

Closed:

- Both levels run from RTL to GDS and hand-off views with `make signoff`, through the routed
  clock balance of the top and a scripted timing ECO on each routed level. Both give SIGNOFF
  PASS with the release bars.
- The project's checks pass: scan shift through all 4 and 19 chains with the spare flops in
  them, the four-state reset run, flat timing of both levels in both modes at SS and FF, the
  clock arrival table with the slices' lead at SS and FF, the layout shares with the spares and
  tie pairs, the floorplan check, the slice's equivalence proof, the mutant and counter proofs,
  the slice comparison with release 1.2, the aim of the reset case, the check of the hand-off
  views and their check against the declaration and release 2.0's outlines and pins.
- Nothing stands in a pending list.

Open, with no check failing on them:

- The core scan ports' functional paths into the slices keep +9.0 ps at sign-off, against +41.8
  ps in release 2.0, because the slices now lead the top and their clock branches are shorter.
  The path from `scan_in[7]` on the south edge into `u_slice1` in the north is wire and repair
  buffers, and a routed ECO aimed at 20 ps did not shorten it.
- The spine's spares are 2.99% of its cells' area, at the plan's 3% bound, because repair sized
  nine of its spare flops up, which the tree builder needs them free for.
- The revision via sites are drawn after the timing ECO and judged by sign-off's sampled DRC
  and its LVS trace only.
- The SRAM timing and power rest on a typical-only model and are estimates. The read lever also
  rests on the SRAM output holding its last word until the next read, as the model does. The
  power at the full SRAM read rate is an estimate from counted reads, not a sign-off run.
- Sign-off counts no glitch power.
- The slice comparison runs the RTL at `TAPS` = 3 with `scan_en` at 0, not the netlists.
- DRC covers only the windows that sign-off samples.
- ASAP7 has no LVS deck. Sign-off traces the metal and vias to the cells' pins only.
- The slice's aspect is 1.539, within the band of 1.45 to 1.55 but not 1.5, because the width
  was kept so that the spine and the top's pins keep their places.
- At placement, before the clock tree and repair, slice endpoints miss 740 ps by up to 36.5 ps
  (run B1), in the fold, the CORDIC stages, the weights and the filter. Global route and the
  routed slice meet.
- Mutants that survive sign-off's check, within its bars: top mutants 0, 90 and 92, which
  `make prove-mutants` proves unobservable at the interface, top mutant 110, which the aim of the
  reset case catches, and slice mutant 6, which `make compare-slice` catches (the run record
  Mutant survivors).
- The counter proofs on the netlist start at the reset synchronizer and the eye stations'
  registers with `scan_en` at 0. No bench reads a counter at 0xFFFFFFFF through the register
  port.
- The hand-off parasitics come from the layout's extraction, which gives the vias no resistance.
- M5's GDS hashes were not recorded, so release 1.2's rebuild is compared with M5 by its clock
  latencies and register counts.

The slice has 33,353 cells at `TAPS` = 3 and 740 ps, and the whole block about 139,000, against
the plan's 114,000.

## Targets and results

All figures of release 2.1 are from the release run M7 at commit ea66bdf, and release 2.0's from
its release run M6 at commit d559dc3.

| Target | Limit | Release 2.1 | Release 2.0 | From |
|---|---|---|---|---|
| Power, workload at TT | slice at most 47.9 mW, block at most 195.7 mW | slice 42.6 mW, block 175.1 mW | 42.7 and 175.5 mW | sign-off |
| Core clock at SS, setup | 740 ps, slack >= 0 | slice +20.3 ps, top +9.0 ps, flat +10.5 ps | +22.8, +41.8, +19.5 ps | sign-off, flat timing |
| Hold at FF (and SS) | slack >= 0 | slice +10.6 ps, top +8.5 ps, flat +9.7 ps | +10.9, +9.1, +10.5 ps | sign-off, flat timing |
| Throughput | 4 pixels per cycle, at least 5.40 Gpixel/s | 4.00 per cycle, 5.4054 Gpixel/s | the same | top and slice bench, `workload` |
| Latency | at most 56 cycles, constant | 45 cycles, checked on every pixel | the same | both benches |
| Insertion delay from the `clk` pin, SS | at most 595 ps | 395 ps | 406 ps | clock arrival tables |
| Skew over both levels, SRAM clock pins included | at most 100 ps | 38 ps | 39 ps | clock arrival tables |
| Slices' port registers against the top's mean, SS and FF | 0 to 18 ps ahead | 2.8 to 7.5 and 2.8 to 6.7 ps ahead | 15.9 to 21.1 and 20.3 to 25.3 ps behind | clock arrival tables |
| Clock latency of `clk` at the top, SS, TT and FF | declared per corner, within 10 ps | 341.4, 262.2 and 220.2 ps | 331.9, 247.6 and 200.1 ps | check of the release views |
| Hold buffers | under 10% of cell area | slice 4.0%, top 5.2% | 3.8%, 4.5% | layout shares |
| SLVT cells | at most 35% | slice 20.4%, top 8.8% | 19.8%, 8.8% | layout shares |
| Static IR drop | slice 0.5%, top 1.5% per rail | slice 0.36% (VDD) and 0.39% (VSS), top 0.93% and 0.99% | 0.38% and 0.41%, 0.93% and 1.00% | sign-off |
| Spare cells | about 1% of a slice's cells, up to 3% of the spine's, every register within 30 um | 0.93% and 2.99%, worst 23.8 and 27.4 um | none | layout shares |
| Revision tie pairs | 8, side by side, one connected | 8 | none | layout shares |
| Slice utilization, aspect | 52 to 54% with the spares, about 1.5 | 53.5%, 1.539 | 53.3%, 1.539 | layout shares |
| Slice area | at most 15,400 um2 | 14,640 um2 (97.524 x 150.120 um) | the same | sign-off |
| Die area | top at most 82,000 um2 | 77,826 um2 (245.106 x 317.520 um) | the same | sign-off |
| Outlines and pins | release 2.0's: names, order, edges, layers and places | the same | | check of the release views |
| Channels between slices and to the die edge | at most 10 um | 5.0 to 7.0 um | the same | floorplan check |
| Keep-out | 12 x 12 um, 2 um halo, a third up the spine | centred at (122.553, 105.840) um | the same | floorplan check |
| Hand-off views | every port group within its budget at SS and FF, every constraint file alone | all 9 groups and all 12 files pass | the same | check of the views |

The table of runs names every run, with a record of each. Sign-off is the installed `signoff`
command, configured in `signoff/`, and only SIGNOFF PASS counts as signed off.

<img src="doc/images/ems_slice_routed.png" alt="Routed slice: the two SRAM columns on the west edge, the ports on the east edge" width="240"> <img src="doc/images/ems_top_spares.png" alt="Routed top with the spare groups in red and the revision ties in blue" width="300">

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the plan (specification, floorplan, clocking and budgets), the interface description, the integration notes and the design review table |
| `rtl/` | SystemVerilog of both levels, one module per file |
| `model/` | bit-exact reference model, accuracy report and case generator |
| `tests/cases/` | generated bench cases (`make cases`) |
| `tb/` | slice and top testbenches (fixed at release 1.1), the bench that compares the slice with a reference commit, the probe that measures the aim of the reset case, the SRAM read count, the mutant and counter proofs, and the models of the SRAM, the clock gate and the tie cells |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, placement, spares, scan, clock tree, routing, clock balance, ECO and hand-off scripts (`flow/flow.mk`), and the metal-only ECO stage (`flow/common/eco_*.tcl`) |
| `eco/` | the metal-only changes rehearsed on release 2.1: RTL and bench patches, spare reconnections and layers, and their make rules |
| `scripts/` | own checks: floorplan, scan shift, four-state reset, flat timing, clock arrivals, layout shares, hand-off views and their check against the grade's declaration, the table of endpoints by path class; the power breakdown and the SRAM read estimate |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | the table of runs, their records and the recorded sign-off figures |
| `tools/` | the tools' commands, synthesis script and equivalence job, with their versions |

## Building and testing

You need the sign-off command `signoff` (version 1.6d), the tools listed in `tools/README.rst`,
OpenROAD, KLayout, Verilator and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`. Make
`build/` a link to a folder with room for a few GB.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: installs its packages and runs `make ci` two steps at a time (benches, coverage and mutants at both levels, synthesis, slice placement, equivalence of the placed slice, early sign-off at both levels, the floorplan check and its bad-input case, the mutant and counter proofs, the slice comparison and the aim of the reset case), about 14 minutes (810 s at 91f6829) |
| `make signoff` | rebuilds both levels from the RTL to GDS and their hand-off views, rebuilds release 2.0 from its commit, runs a whole sign-off of the slice and the top, the project's checks and proofs, the slice comparison, the aim of the reset case, the SRAM read estimate and the check of the views against the declaration and release 2.0's outlines and pins, and records the figures in `runs/signoff.csv`, about 60 minutes (59 min 23 s in M7); `RELEASE=1` holds every sign-off to the release bars |
| `make top_layout` | both levels from the RTL to the routed top in `build/ems_top/final/`, with the routed pictures and those of the spare groups (`make spare_pictures`) |
| `make checks` | the project's checks on the build, the check of the hand-off views among them |
| `make handoff` | writes the hand-off views into `build/handoff/` |
| `make release-2.0-views`, `make check-release-views` | rebuilds release 2.0 from commit d559dc3 in `build/release-2.0/` and prints the SHA-256 of its GDS, and holds this release's views to `flow/handoff_declaration.toml` and release 2.0's outlines and pin shapes, with six changed copies that must fail |
| `make release-1.2-views` | rebuilds release 1.2 from commit 1dec5ff in `build/release-1.2/` and prints the SHA-256 of its GDS |
| `make release-1.1-views` | rebuilds release 1.1 from commit 432f727 in `build/release-1.1/` |
| `make path-classes` | tables the endpoints of both levels by path class at placement, global route and routing, and flat, with a slack histogram |
| `make eco-rev3`, `make eco-slice1` | apply a metal-only change of `eco/` to a copy of the routed top or slice and write its layout to `build/ems_top-rev3/final/` or `build/ems_slice-slice1/final/`; `signoff run signoff/ems_top-rev3.toml` judges it, and `make eco-rev3-checks` runs flat timing, the clock arrival table and scan shift on it |
| `make check-reset-aim` | runs the top bench's `resets_740` with a probe that measures where the core reset lands in the counter read, and requires a broken copy to fail, about 10 seconds |
| `make compare-slice` | runs the slice RTL beside that of a reference commit (`COMPARE_REFERENCE`, 1dec5ff, release 1.2) for 8,000,000 random cycles and a four-state run, fails on the first difference at its ports, and checks that a broken copy and sign-off's slice mutant 6 fail, about 10 seconds (`runs/slice_compare.rst`) |
| `make estimate-sram-reads` | counts each SRAM's requested and real reads in the slice workload and prices them at the Liberty's read energy |
| `make power-breakdown` | tables of the last sign-off runs' power by unit, clock gate and idle load, into `build/power/` |
| `make cases` | regenerates the bench cases from the model |
