# rampion-ems: equirectangular environment-map sampler

The sampler turns view rays into filtered pixels from an equirectangular environment map, for
both eyes of a VR headset's display processor. Four mirrored slices (`ems_slice`, each with
eight 128x64 1R1W SRAMs) each take one ray stream and make one pixel per cycle, and a spine
(`ems_top`) carries rays and fill data in, merges the pixels into two eye streams, holds the
register file and roots the clock. It is built in ASAP7 for 1.125 GHz (889 ps), from
SystemVerilog to signed-off GDS.

<img src="doc/images/ems_top_routed.png" alt="Routed top: four slices around the spine, with the keep-out a third of the way up" width="360">

## Status

**Release 1.2 is commit 1dec5ff, signed off by run M5**: `make signoff RELEASE=1` on a fresh
clone with an empty `build/` gave **SIGNOFF PASS** with sign-off's release bars on `ems_slice` and
on `ems_top`, the power goals of release 1.2 among them, and every project check passed (the run
records Power recovery and Release 1.2). The whole runs S6 and T6 renewed `runs/signoff.csv`
before it, and M5 gave the same figures. Later commits change documents and records only.

Release 1.2 is a drop-in replacement for release 1.1 that draws 22% less power in the workload:
37.2 mW for each slice and 153.2 mW for the block, against 47.9 and 195.7 mW and goals of 43.1
and 176.1 mW. The SRAM wrapper no longer reads a word that the SRAM output already holds, which
leaves 465 of the workload's 8,192 SRAM reads in each slice. For the integrator nothing changes at
the interface:

- The function is the same cycle for cycle at every port: the register map (`ID` 0x454D5302,
  saturating `MISSES_n`), the latency of 45 cycles and one pixel per cycle per slice.
  `make compare-slice` compares the slice with that of 9c7e0fe, the first commit with release
  1.1's function, over 8,250,400 random cycles, and the benches, fixed at release 1.1, pass.
- The outlines, every pin of both levels, the bump array, the clock pin and the port budgets are
  those of release 1.1, and the clock latency of `clk` is 348.2 ps at SS and 209.3 ps at FF
  against 346.6 and 201.8 ps. `make check-release-views` holds the views to release 1.1's.
- Every other view (layout, netlists, parasitics, timing views and the reference pins of the
  constraint files) comes from the new layout of both levels, so take all of them from one
  release (the integration notes, Releases).

The benches, their cases, the bench runs and their plusargs in the design descriptions are those
of release 1.1. Sign-off's power workload is the run `workload`, whole, at TT with extracted
parasitics at 889 ps, with each SRAM booked at 2 mW on top of its Liberty power, as in release 1.1.

Earlier releases stay buildable from their own commits:

- Release 1.1 is commit 432f727 (run M3): release 1.0 with ECO 1 on its routed top. In a clone
  at that commit, `make top_layout eco1-layout handoff` builds it. `make release-1.1-views` does
  that in `build/release-1.1/` and prints the SHA-256 of its three GDS files, which equal M3's.
- Release 1.0 is commit 52ed31b (run M2). In a clone at that commit, `make top_layout handoff`
  builds it.

Closed:

- Both levels run from RTL to GDS and hand-off views with `make signoff`, through a scripted
  timing ECO on each routed level. Both give SIGNOFF PASS with the release bars.
- The project's checks pass: scan shift through all 4 and 19 chains, the four-state reset run,
  flat timing of both levels in both modes at SS and FF, the clock arrival table, the layout
  shares, the floorplan check, the slice's equivalence proof, the mutant and counter proofs, the
  slice comparison, the check of the hand-off views, and their comparison with release 1.1's.
- Nothing stands in a pending list.

Open, with no check failing on them:

- The SRAM timing and power rest on a typical-only model and are estimates. The read lever also
  rests on the SRAM output holding its last word until the next read, as the model does.
- Sign-off counts no glitch power. The read lever's comparators add at most about 0.26 mW a slice
  by a bound, not a simulation with delays (the run record Power recovery).
- The slice comparison runs the RTL at `TAPS` = 3 with `scan_en` at 0, not the netlists.
- DRC covers only the windows that sign-off samples.
- Sign-off's comparison of the slice netlist with its RTL leaves 466 of 18,361 compare points to
  20,000 random cycles. The project's own equivalence proof of the placed slice is complete (CI).
- ASAP7 has no LVS deck. Sign-off traces the metal and vias to the cells' pins only.
- The slice's static drop is 0.34% of its 0.5% share (0.46% in release 1.1).
- Mutants that survive sign-off's check, within its bars: top mutants 0, 90 and 92, which
  `make prove-mutants` proves unobservable at the interface, and slice mutant 6 (a held SRAM word
  kept through a write in one bank), which the benches fixed at release 1.1 miss and
  `make compare-slice` catches (the run record Mutant survivors).
- The counter proofs on the netlist start at the reset synchronizer and the eye stations'
  registers with `scan_en` at 0. No bench reads a counter at 0xFFFFFFFF through the register
  port.
- The hand-off parasitics come from the layout's extraction, which gives the vias no resistance.
  Sign-off and the check of the views extract with it (the run record Hand-off views).

The slice has 31,653 cells at `TAPS` = 3, against the plan's estimate of 26,000, and the whole
block about 132,000 against 114,000. The outline and the die were derived from the measured area at
RTL freeze and are kept since.

## Targets and results

All figures are from the release run M5 at commit 1dec5ff, and release 1.1's from run M3.

| Target | Limit | Release 1.2 | Release 1.1 | From |
|---|---|---|---|---|
| Power, workload at TT | slice at most 43.1 mW, block at most 176.1 mW | slice 37.2 mW, block 153.2 mW | 47.9 and 195.7 mW | sign-off |
| Core clock at SS, setup | 889 ps, slack >= 0 | slice +23.3 ps, top +46.1 ps, flat +18.4 ps | +18.8, +30.3, +14.4 ps | sign-off, flat timing |
| Hold at FF (and SS) | slack >= 0 | slice +10.6 ps, top +5.6 ps, flat +7.7 ps | +10.8, +8.6, +8.4 ps | sign-off, flat timing |
| Throughput | 4 pixels per cycle, 4.49 Gpixel/s | 4.00 per cycle, 4.4994 Gpixel/s (slice 1.00) | the same | top and slice bench, `workload` |
| Latency | at most 56 cycles, constant | 45 cycles, checked on every pixel | the same | both benches |
| Insertion delay from the `clk` pin, SS | at most 595 ps | 418 ps | 422 ps | clock arrival tables |
| Skew over both levels, SRAM clock pins included | at most 100 ps | 42 ps | 42 ps | clock arrival tables |
| Clock latency of `clk`, SS and FF | within 10 ps of release 1.1's | 348.2 and 209.3 ps | 346.6 and 201.8 ps | check of the release views |
| Hold buffers | under 10% of cell area | slice 3.5%, top 5.5% | 3.9%, 4.5% | layout shares |
| SLVT cells | at most 35% | slice 12.8%, top 3.5% | 11.3%, 4.2% | layout shares |
| Static IR drop | slice 0.5%, top 1.5% per rail | slice 0.34% (VDD) and 0.33% (VSS), top 0.85% and 0.89% | 0.46% and 0.43%, 1.10% and 1.15% | sign-off |
| Slice utilization | 52 to 54% | 53.1% | 52.9% | layout shares |
| Slice outline | unchanged | 97.524 x 146.070 um (aspect 1.498) | the same | check of the release views |
| Die area | top at most 76,500 um2 | 75,841 um2 (245.106 x 309.420 um) | the same | sign-off |
| Channels between slices and to the die edge | at most 10 um | 5.0 to 7.0 um | the same | floorplan check |
| Keep-out | 12 x 12 um, 2 um halo, a third up the spine | centred at (122.553, 103.140) um | the same | floorplan check |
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
| `tb/` | slice and top testbenches (fixed at release 1.1), the bench that compares the slice with a reference commit, the SRAM read count, the mutant and counter proofs, and the models of the SRAM and the clock gate cell |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, placement, scan, clock tree, routing, ECO and hand-off scripts (`flow/flow.mk`) |
| `scripts/` | own checks: floorplan, scan shift, four-state reset, flat timing, clock arrivals, layout shares, hand-off views and their comparison with release 1.1's; the power breakdown and the SRAM read estimate |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | the table of runs, their records and the recorded sign-off figures |
| `tools/` | the tools' commands, synthesis script and equivalence job, with their versions |

## Building and testing

You need the sign-off command `signoff` (version 1.6d), the tools listed in `tools/README.rst`,
OpenROAD, KLayout, Verilator and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`. Make
`build/` a link to a folder with room for a few GB.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: installs its packages and runs `make ci` two steps at a time (benches, coverage and mutants at both levels, synthesis, slice placement, equivalence of the placed slice, early sign-off at both levels, the floorplan check and its bad-input case, the mutant and counter proofs and the slice comparison), about 15 minutes |
| `make signoff` | rebuilds both levels from the RTL to GDS and their hand-off views, rebuilds release 1.1 from its commit, runs a whole sign-off of the slice and the top, the project's checks and proofs, the slice comparison, the SRAM read estimate and the comparison of the views with release 1.1's, and records the figures in `runs/signoff.csv`, about 80 minutes; `RELEASE=1` holds every sign-off to the release bars |
| `make top_layout` | both levels from the RTL to the routed top in `build/ems_top/final/` |
| `make checks` | the project's checks on the build, the check of the hand-off views among them |
| `make handoff` | writes the hand-off views into `build/handoff/` |
| `make release-1.1-views`, `make check-release-views` | rebuilds release 1.1 from commit 432f727 in `build/release-1.1/`, and compares this release's views with it |
| `make compare-slice` | runs the slice RTL beside that of a reference commit (`COMPARE_REFERENCE`, 9c7e0fe) for 8,000,000 random cycles and a four-state run, fails on the first difference at its ports, and checks that a broken copy and sign-off's slice mutant 6 fail, about 10 seconds (`runs/slice_compare.rst`) |
| `make estimate-sram-reads` | counts each SRAM's requested and real reads in the slice workload and prices them at the Liberty's read energy |
| `make power-breakdown` | tables of the last sign-off runs' power by unit, clock gate and idle load, into `build/power/` |
| `make cases` | regenerates the bench cases from the model |
