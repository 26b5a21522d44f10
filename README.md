# rampion-ems: equirectangular environment-map sampler

The sampler turns view rays into filtered pixels from an equirectangular environment map, for
both eyes of a VR headset's display processor. Four mirrored slices (`ems_slice`, each with
eight 128x64 1R1W SRAMs) each take one ray stream and make one pixel per cycle, and a spine
(`ems_top`) carries rays and fill data in, merges the pixels into two eye streams, holds the
register file and roots the clock. It is built in ASAP7 for 1.125 GHz (889 ps), from
SystemVerilog to signed-off GDS.

<img src="doc/images/ems_top_routed.png" alt="Routed top: four slices around the spine, with the keep-out a third of the way up" width="360">

## Status

**Release 1.1 is commit 432f727, signed off by run M3**: `make signoff RELEASE=1` on a fresh
clone with an empty `build/` gave **SIGNOFF PASS** with sign-off's release bars on `ems_slice`, on
release 1.0's top (`ems_top`) and on the ECO'd top (`ems_top-eco1`), and every project check
passed on both tops (the run records ECO 1 and Release 1.1). Later commits change documents and
add a make rule for the ECO's picture.

**Release 1.0 is commit 52ed31b, signed off by run M2** (the run record Release 1.0). Its RTL,
benches, constraints and layout scripts are unchanged in release 1.1, and `make` rebuilds its
databases byte for byte. Run M3 signed it off again.

You build release 1.0 with `make top_layout` and its views with `make handoff HANDOFF_RELEASE=1.0`,
and release 1.1 with `make eco1-layout` and its views with `make handoff`. Both start from the
same sources, and `make signoff` builds and signs off both.

Release 1.1 is release 1.0 with ECO 1, a scripted change of release 1.0's routed top (the run
record ECO 1). For the integrator it changes two things:

- Register behaviour. `ID` reads 0x454D5302, and `MISSES_n` stops at 0xFFFFFFFF instead of
  wrapping. `PIXELS_n` and `TILES_n` still wrap, and a core reset still clears every counter. The
  interface description gives revision 2 and, under Revisions, how revision 1 differs.
- The top's views. The layout, netlist, parasitics, timing views and constraint files come from
  the ECO'd database, and the hand-off constraint files of both releases are plain SDC that a
  timer reads alone. The outline, the pins, the port budgets, the clock tree and the slice are
  the same as in release 1.0 (the integration notes, Releases).

Closed:

- Both levels run from RTL to GDS and hand-off views with `make signoff`, through a scripted
  timing ECO on each routed level, and ECO 1 runs on release 1.0's routed top as a stage of its
  own. `ems_slice`, `ems_top` and `ems_top-eco1` each give SIGNOFF PASS.
- ECO 1 adds 57 gates and reroutes 212 nets (sign-off counts 214), against goals of 57 and 220.
  It moves and removes no cell of the release; 83 fillers made way. Its netlist is proved equal
  to the patched top's synthesis and to the patched RTL.
- The project's checks pass on both tops. They are scan shift through all 19 chains, the
  four-state reset run, flat timing of both levels in both modes at SS and FF, the clock arrival
  table, the layout shares, the mutant proofs, ECO 1's counter proofs, and the check of the
  hand-off views of both releases, which places `ems_top` from its LEF and Liberty alone, times
  every port group at SS and FF, and times every constraint file alone.
- Nothing stands in a pending list.

Open, with no check failing on them:

- The slice's static drop is 0.46% of its 0.5% share.
- Three top mutants survive sign-off's own mutant check, within its bars, in both releases.
  `make prove-mutants` proves that none of them can change what the interface description
  defines (the run record Mutant survivors).
- The SRAM timing and power rest on a typical-only model and are estimates.
- DRC covers only the windows that sign-off samples (36 of 150 in the slice, 155 of 775 in the
  top).
- Sign-off's comparison of the slice netlist with its RTL leaves 459 of 18,169 compare points to
  20,000 random cycles. The project's own equivalence proof of the placed slice is complete (CI).
- The hand-off parasitics come from the layout's extraction, which gives the vias no resistance.
  Sign-off and the check of the views extract with it (the run record Hand-off views).
- ECO 1's counter proofs on the netlist start at the reset synchronizer and the eye stations'
  registers with `scan_en` at 0. No bench reads a counter at 0xFFFFFFFF through the register
  port.
- The fillers that made way for ECO 1 cannot be listed as exceptions of the frozen table, because
  sign-off's placement comparison leaves fillers out. The ECO stage's log lists them.

The design differs from the plan's estimates in one place, written down in the plan. The slice
has 31,356 cells at `TAPS` = 3, the nearest value, against the estimated 26,000, and the whole
block about 130,700 against 114,000. The slice outline and the die follow from the measured area.

## Targets and results

All figures are from the release run M3 at commit 432f727. Where the two tops differ, release 1.0's
figure comes first and release 1.1's second. Release 1.0's figures equal those of its own run M2.

| Target | Limit | Measured | From |
|---|---|---|---|
| Core clock at SS, setup | 889 ps, slack >= 0 | slice +18.8 ps, top +28.8 and +30.3 ps, flat +14.4 ps in both | sign-off, flat timing |
| Hold at FF (and SS) | slack >= 0 | slice +10.8 ps, top +8.6 ps in both, flat +8.4 ps in both | sign-off, flat timing |
| Throughput | 4 pixels per cycle, 4.49 Gpixel/s | 4.00 per cycle, 4.4994 Gpixel/s (slice 1.00) | top and slice bench, `workload` |
| Latency | at most 56 cycles, constant | 45 cycles, checked on every pixel | both benches |
| Insertion delay from the `clk` pin, SS | at most 595 ps | 422 ps in both | clock arrival tables |
| Skew over both levels, SRAM clock pins included | at most 100 ps | 42 ps in both | clock arrival tables |
| Hold buffers | under 10% of cell area | slice 3.9%, top 4.5% in both | layout shares |
| SLVT cells | at most 35% | slice 11.3%, top 3.7% and 4.2% | layout shares |
| Static IR drop | slice 0.5%, top 1.5% per rail | slice 0.46% (VDD) and 0.43% (VSS), top 1.10% and 1.15%, fed from the bump array | sign-off |
| Slice utilization | 53% | 52.9% | layout shares |
| Slice aspect | about 1.5 | 1.498 (97.524 x 146.070 um) | layout shares |
| Die area | slice at most 14,400 um2, top at most 76,500 um2 | slice 14,245 um2, top 75,841 um2 (245.106 x 309.420 um) | sign-off |
| Channels between slices and to the die edge | at most 10 um | 5.0 to 7.0 um | floorplan check |
| Keep-out | 12 x 12 um, 2 um halo, a third up the spine | centred at (122.553, 103.140) um, 103.140 = 309.420 / 3 | floorplan check |
| Slice cells | about 26,000 | 31,356 (`TAPS` = 3) | synthesis |
| Power, workload at TT | | slice 47.9 mW, top 195.7 mW with the slices in both | sign-off |
| ECO 1 cells added and removed | goals 57 and 0 | 57 and 0 | sign-off, frozen |
| ECO 1 nets rerouted | goal at most 220 (212 needed) | 214 | sign-off, frozen |
| Hand-off views | every port group within its budget at SS and FF, every constraint file alone | all 9 groups and all 12 files pass in both releases | check of the views |

The table of runs names every run, with a record of each. Sign-off is the installed `signoff`
command, configured in `signoff/`, and only SIGNOFF PASS counts as signed off.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the plan (specification, floorplan, clocking and budgets), the interface description, the integration notes and the design review table |
| `rtl/` | SystemVerilog of both levels, one module per file |
| `model/` | bit-exact reference model, accuracy report and case generator |
| `tests/cases/` | generated bench cases (`make cases`) |
| `tb/` | slice and top testbenches, the bench that compares the slice with a reference commit, and the models of the SRAM and the clock gate cell |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, placement, scan, clock tree, routing, ECO and hand-off scripts (`flow/flow.mk`) |
| `eco/` | ECO 1: the RTL and bench patches, the layout stage on release 1.0's routed top and the counter proofs (`eco/eco1/eco.mk`) |
| `scripts/` | own checks: floorplan, scan shift, four-state reset, flat timing, clock arrivals, layout shares |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | the table of runs, their records and the recorded sign-off figures |
| `tools/` | the tools' commands, synthesis script and equivalence job, with their versions |

## Building and testing

You need the sign-off command `signoff` (version 1.6d), the tools listed in `tools/README.rst`,
OpenROAD, KLayout, Verilator and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`. Make
`build/` a link to a folder with room for a few GB.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: installs its packages, runs `make ci` two steps at a time (benches, coverage and mutants at both levels and on ECO 1's patched sources, synthesis, slice placement, equivalence of the placed slice, early sign-off at both levels, the floorplan check and its bad-input case, the mutant proofs, ECO 1's counter proofs on the synthesized netlists), about 17 minutes |
| `make signoff` | rebuilds both levels of release 1.0 from the RTL to GDS, applies ECO 1 to its routed top, writes the views of both releases, runs a whole sign-off of the slice and of both tops, the project's checks on both tops and the proofs, and records the figures in `runs/signoff.csv`, about 85 minutes; `RELEASE=1` holds every sign-off to the release bars |
| `make top_layout` | release 1.0: both levels from the RTL to the routed top in `build/ems_top/final/` |
| `make eco1-layout` | release 1.1: ECO 1 on release 1.0's routed top, into `build/ems_top-eco1/final/` |
| `make eco1-checks`, `make eco1-prove` | the project's checks on the ECO'd top, and ECO 1's counter proofs with their release 1.0 controls |
| `make checks` | the project's checks on release 1.0's build, and the check of release 1.1's views |
| `make handoff` | writes the hand-off views of release 1.1 into `build/handoff/`; with `HANDOFF_RELEASE=1.0`, those of release 1.0 into `build/handoff-1.0/` |
| `make check-handoff` | places the top from its views and times every hand-off constraint file alone, for the release that `HANDOFF_RELEASE` names (1.1 by default) |
| `make cases` | regenerates the bench cases from the model |
| `make compare-slice` | runs the slice RTL beside the slice RTL of a reference commit (`COMPARE_REFERENCE`, 432f727 by default) for 8,000,000 random cycles and fails on the first difference at its ports, then checks that a broken copy fails, about 10 seconds (`runs/slice_compare.rst`) |
