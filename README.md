# rampion-ems: equirectangular environment-map sampler

The sampler turns view rays into filtered pixels from an equirectangular environment map, for
both eyes of a VR headset's display processor. Four mirrored slices (`ems_slice`, each with
eight 128x64 1R1W SRAMs) each take one ray stream and make one pixel per cycle, and a spine
(`ems_top`) carries rays and fill data in, merges the pixels into two eye streams, holds the
register file and roots the clock. It is built in ASAP7 for 1.351 GHz (740 ps), the speed grade of
release 2.0, from SystemVerilog to signed-off GDS. Release 1.2 is the same design at 1.125 GHz
(889 ps).

<img src="doc/images/ems_top_routed.png" alt="Routed top: four slices around the spine, with the keep-out a third of the way up" width="360">

## Status

**Release 2.0 is commit d559dc3, signed off by run M6**: `make signoff RELEASE=1` on a fresh
clone with an empty `build/` gave **SIGNOFF PASS** at 740 ps with sign-off's release bars on
`ems_slice` and on `ems_top`, the power goals of release 2.0 among them, and every project check
passed (the run record Release 2.0). The whole runs S7 and T7 renewed `runs/signoff.csv` before it,
and M6 gave the same figures and the same GDS. Later commits change documents, records and the
tool list only.

Release 2.0 is the sampler for two 4,320 x 4,320 panels at 144 Hz: each slice makes 1.35
Gpixel/s, so `clk` runs at 740 ps. Its function is release 1.2's, cycle for cycle, and its RTL is
release 1.2's, unchanged. Run G0 met 740 ps with that RTL at both levels and flat, because
synthesis builds faster adders and multipliers for the shorter clock, so none of the planned RTL
levers was needed. **The grade's RTL is frozen as it stands at commit 1dec5ff** (`rtl/` has no
change since), and `make compare-slice` compares the slice with 1dec5ff's over 8,000,000 random
cycles.

What changes for the integrator (the integration notes, Releases):

- `clk` at 740 ps. The budgets outside the block keep their share of the period: rays 300 ps,
  fill 400 ps, eye outputs 333 ps, and the core scan ports in the functional mode 333 ps (the
  eye stream's, since they run the length of the spine and use up to 338 ps inside). The register port
  keeps 4 ns on `cfg_clk`.
- The slice grew to 97.524 x 150.120 um at 53.3% utilization, because synthesis at 740 ps gives
  more area, and the die to 245.106 x 317.520 um (77,826 um2). The pins keep their names, order,
  edges and layers. The south pins keep their places, and the north pins move up 8.1 um with the
  north edge. The bump array keeps its pitch and count, centred on the taller die.
- The clock latency is the grade's own, declared per corner in `flow/handoff_declaration.toml`:
  `clk` 331.9, 247.6 and 200.1 ps at SS, TT and FF (release 1.2: 348.2, 259.7 and 209.3 ps).
  The padding that held release 1.1's latency is gone, and `make check-release-views` holds the
  views to this declaration and to release 1.2's pins.
- The workload power at TT stays within release 1.1's envelope, the goals of release 2.0:
  slice 42.7 mW and block 175.5 mW against goals of 47.9 and 195.7 mW (release 1.2: 37.2 and
  153.2 mW at 889 ps). With every SRAM read requested instead of the held words of release 1.2's lever, the
  slice would draw an estimated 13.0 mW more (`make estimate-sram-reads`: each avoided read priced
  at the SRAM Liberty's 2.69 pJ read-clock energy over the 1,598 ns workload), about 55.7 mW a
  slice and about 227.6 mW for the block.

Release 1.2 stays signed off against the 889 ps limits of its own commit, 1dec5ff (run M5).
`make release-1.2-views` rebuilds its layouts and views from that commit in `build/release-1.2/`
and prints the SHA-256 of its GDS, the same in M6 as in an earlier build (the run record Release
2.0). Earlier releases stay buildable from their own commits:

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

- Both levels run from RTL to GDS and hand-off views with `make signoff`, through a scripted
  timing ECO on each routed level. Both give SIGNOFF PASS with the release bars.
- The project's checks pass: scan shift through all 4 and 19 chains, the four-state reset run,
  flat timing of both levels in both modes at SS and FF, the clock arrival table, the layout
  shares, the floorplan check, the slice's equivalence proof, the mutant and counter proofs, the
  slice comparison with release 1.2, the aim of the reset case, the check of the hand-off views,
  and their check against the grade's declaration and release 1.2's pins.
- Nothing stands in a pending list.

Open, with no check failing on them:

- The SRAM timing and power rest on a typical-only model and are estimates. The read lever also
  rests on the SRAM output holding its last word until the next read, as the model does. The
  power at the full SRAM read rate is an estimate from counted reads, not a sign-off run.
- Sign-off counts no glitch power. The read lever's comparators add at most about 0.26 mW a slice
  by a bound, not a simulation with delays (the run record Power recovery).
- The slice comparison runs the RTL at `TAPS` = 3 with `scan_en` at 0, not the netlists.
- DRC covers only the windows that sign-off samples.
- ASAP7 has no LVS deck. Sign-off traces the metal and vias to the cells' pins only.
- The slice's aspect is 1.539, within the band of 1.45 to 1.55 but not 1.5, because the width
  was kept so that the spine and the top's pins keep their places.
- The slice balance of the clock tree holds the slices ahead of the top on the placement
  estimate. On routed wires the slices' registers read 17 to 23 ps after the top's mean, as in
  release 1.2. Flat hold at FF holds, with +26.9 ps on the slice ports (run G2).
- At placement, before the clock tree and repair, 154 slice endpoints miss 740 ps by up to 38.6
  ps (5.2% of the period), in the fold, the CORDIC stages, the weights and the filter. Global
  route and the routed slice meet with +18.9 and +18.1 ps.
- Mutants that survive sign-off's check, within its bars: top mutants 0, 90 and 92, which
  `make prove-mutants` proves unobservable at the interface, and slice mutant 6 (a held SRAM word
  kept through a write in one bank), which the benches fixed at release 1.1 miss and
  `make compare-slice` catches (the run record Mutant survivors).
- The counter proofs on the netlist start at the reset synchronizer and the eye stations'
  registers with `scan_en` at 0. No bench reads a counter at 0xFFFFFFFF through the register
  port.
- The hand-off parasitics come from the layout's extraction, which gives the vias no resistance.
  Sign-off and the check of the views extract with it (the run record Hand-off views).
- M5's GDS hashes were not recorded, so release 1.2's rebuild is compared with M5 by its clock
  latencies and register counts, which are equal, and its SHA-256 is recorded from now on.

The slice has 33,353 cells at `TAPS` = 3 and 740 ps, and the whole block about 139,000, against
the plan's 114,000.

## Targets and results

All figures of release 2.0 are from the release run M6 at commit d559dc3, and release 1.2's from
its release run M5 at commit 1dec5ff.

| Target | Limit (release 2.0) | Release 2.0 | Release 1.2 | From |
|---|---|---|---|---|
| Power, workload at TT | slice at most 47.9 mW, block at most 195.7 mW | slice 42.7 mW, block 175.5 mW | 37.2 and 153.2 mW | sign-off |
| Core clock at SS, setup | 740 ps (889 ps), slack >= 0 | slice +22.8 ps, top +41.8 ps, flat +19.5 ps | +23.3, +46.1, +18.4 ps | sign-off, flat timing |
| Hold at FF (and SS) | slack >= 0 | slice +10.9 ps, top +9.1 ps, flat +10.5 ps | +10.6, +5.6, +7.7 ps | sign-off, flat timing |
| Throughput | 4 pixels per cycle, at least 5.40 Gpixel/s (4.49) | 4.00 per cycle, 5.4054 Gpixel/s | 4.00, 4.4994 Gpixel/s | top and slice bench, `workload` |
| Latency | at most 56 cycles, constant | 45 cycles, checked on every pixel | the same | both benches |
| Insertion delay from the `clk` pin, SS | at most 595 ps | 406 ps | 418 ps | clock arrival tables |
| Skew over both levels, SRAM clock pins included | at most 100 ps | 39 ps | 42 ps | clock arrival tables |
| Clock latency of `clk`, SS, TT and FF | declared per corner, within 10 ps | 331.9, 247.6 and 200.1 ps | 348.2, 259.7 and 209.3 ps | check of the release views |
| Hold buffers | under 10% of cell area | slice 3.8%, top 4.5% | 3.5%, 5.5% | layout shares |
| SLVT cells | at most 35% | slice 19.8%, top 8.8% | 12.8%, 3.5% | layout shares |
| Static IR drop | slice 0.5%, top 1.5% per rail | slice 0.38% (VDD) and 0.41% (VSS), top 0.93% and 1.00% | 0.34% and 0.33%, 0.85% and 0.89% | sign-off |
| Slice utilization, aspect | 52 to 54%, about 1.5 | 53.3%, 1.539 | 53.1%, 1.498 | layout shares |
| Slice area | at most 15,400 um2 (14,400) | 14,640 um2 (97.524 x 150.120 um) | 14,245 um2 | sign-off |
| Die area | top at most 82,000 um2 (76,500) | 77,826 um2 (245.106 x 317.520 um) | 75,841 um2 | sign-off |
| Channels between slices and to the die edge | at most 10 um | 5.0 to 7.0 um | the same | floorplan check |
| Keep-out | 12 x 12 um, 2 um halo, a third up the spine | centred at (122.553, 105.840) um | (122.553, 103.140) um | floorplan check |
| Hand-off views | every port group within its budget at SS and FF, every constraint file alone | all 9 groups and all 12 files pass | the same | check of the views |

The table of runs names every run, with a record of each. Sign-off is the installed `signoff`
command, configured in `signoff/`, and only SIGNOFF PASS counts as signed off.

<img src="doc/images/ems_slice_routed.png" alt="Routed slice: the two SRAM columns on the west edge, the ports on the east edge" width="240">

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the plan (specification, floorplan, clocking and budgets), the interface description, the integration notes and the design review table |
| `rtl/` | SystemVerilog of both levels, one module per file |
| `model/` | bit-exact reference model, accuracy report and case generator |
| `tests/cases/` | generated bench cases (`make cases`) |
| `tb/` | slice and top testbenches (fixed at release 1.1), the bench that compares the slice with a reference commit, the probe that measures the aim of the reset case, the SRAM read count, the mutant and counter proofs, and the models of the SRAM and the clock gate cell |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, placement, scan, clock tree, routing, ECO and hand-off scripts (`flow/flow.mk`) |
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
| `bash .ci/run` | the test command: installs its packages and runs `make ci` two steps at a time (benches, coverage and mutants at both levels, synthesis, slice placement, equivalence of the placed slice, early sign-off at both levels, the floorplan check and its bad-input case, the mutant and counter proofs, the slice comparison and the aim of the reset case), about 12 minutes (679 s at 4fbe80b) |
| `make signoff` | rebuilds both levels from the RTL to GDS and their hand-off views, rebuilds release 1.2 from its commit, runs a whole sign-off of the slice and the top, the project's checks and proofs, the slice comparison, the aim of the reset case, the SRAM read estimate and the check of the views against the grade's declaration and release 1.2's pins, and records the figures in `runs/signoff.csv`, about 80 minutes; `RELEASE=1` holds every sign-off to the release bars |
| `make top_layout` | both levels from the RTL to the routed top in `build/ems_top/final/` |
| `make checks` | the project's checks on the build, the check of the hand-off views among them |
| `make handoff` | writes the hand-off views into `build/handoff/` |
| `make release-1.2-views`, `make check-release-views` | rebuilds release 1.2 from commit 1dec5ff in `build/release-1.2/` and prints the SHA-256 of its GDS, and holds this release's views to `flow/handoff_declaration.toml` and release 1.2's pins, with four changed copies that must fail |
| `make release-1.1-views` | rebuilds release 1.1 from commit 432f727 in `build/release-1.1/` |
| `make path-classes` | tables the endpoints of both levels by path class at placement, global route and routing, and flat, with a slack histogram |
| `make check-reset-aim` | runs the top bench's `resets_740` with a probe that measures where the core reset lands in the counter read, and requires a broken copy to fail, about 10 seconds |
| `make compare-slice` | runs the slice RTL beside that of a reference commit (`COMPARE_REFERENCE`, 1dec5ff, release 1.2) for 8,000,000 random cycles and a four-state run, fails on the first difference at its ports, and checks that a broken copy and sign-off's slice mutant 6 fail, about 10 seconds (`runs/slice_compare.rst`) |
| `make estimate-sram-reads` | counts each SRAM's requested and real reads in the slice workload and prices them at the Liberty's read energy |
| `make power-breakdown` | tables of the last sign-off runs' power by unit, clock gate and idle load, into `build/power/` |
| `make cases` | regenerates the bench cases from the model |
