# rampion-ems: equirectangular environment-map sampler

The sampler turns view rays into filtered pixels from an equirectangular environment map, for
both eyes of a VR headset's display processor. Four mirrored slices (`ems_slice`, each with
eight 128x64 1R1W SRAMs) each take one ray stream and make one pixel per cycle, and a spine
(`ems_top`) carries rays and fill data in, merges the pixels into two eye streams, holds the
register file and roots the clock. It is built in ASAP7 for 1.351 GHz (740 ps), from
SystemVerilog to signed-off GDS. Release 2.2 is revision 3, made from release 2.1's routed
layouts in metal alone: a pixel whose ring miss bit is set shows a dim grey (0x08020080) in
place of black, and `ID` reads 0x454D5303.

<img src="doc/images/ems_top_routed.png" alt="Routed top: four slices around the spine, with the keep-out a third of the way up" width="300">

| Target | Limit | Release 2.2 | Release 2.1 | From |
|---|---|---|---|---|
| Power, workload at TT | slice at most 47.9 mW, block at most 195.7 mW | slice 42.58 mW, block 175.14 mW | 42.58 and 175.12 mW | sign-off |
| Core clock at SS, setup | 740 ps, slack >= 0 | slice +20.3 ps, top +9.0 ps, flat +10.5 ps | the same | sign-off, flat timing |
| Hold at FF (and SS) | slack >= 0 | slice +10.6 ps, top +8.5 ps, flat +9.7 ps | the same | sign-off, flat timing |
| New paths of the change, setup at SS and hold at FF | slack >= 0 | +201.7 and +57.4 ps | | flat timing of the new paths |
| Throughput | 4 pixels per cycle, at least 5.40 Gpixel/s | 4.00 per cycle, 5.4054 Gpixel/s | the same | top and slice bench, `workload` |
| Latency | 45 cycles, constant | 45 cycles, checked on every pixel | the same | both benches |
| Insertion delay from the `clk` pin, SS | at most 595 ps | 395 ps | 395 ps | clock arrival tables |
| Skew over both levels, SRAM clock pins included | at most 100 ps | 38 ps | 38 ps | clock arrival tables |
| Slices' port registers against the top's mean, SS and FF | 0 to 18 ps ahead | 2.8 to 7.5 and 2.8 to 6.7 ps ahead | the same | clock arrival tables |
| Clock latency of `clk` at the top, SS, TT and FF | release 2.1's declaration, within 10 ps | 341.4, 262.2 and 220.2 ps | the same | check of the release views |
| Hold buffers | under 10% of cell area | slice 4.0%, top 5.2% | the same | layout shares |
| SLVT cells | at most 35% | slice 20.4%, top 8.8% | the same | layout shares |
| Static IR drop | slice 0.5%, top 1.5% per rail | slice 0.36% (VDD) and 0.39% (VSS), top 0.93% and 0.99% | the same | sign-off |
| Cells added, removed, resized or moved | none | none at either level | | sign-off goals |
| Spares used | from release 2.1's groups | slice: 6 of its 350 spare gates (3 INVx1 and 3 NAND2 of groups 18 and 23), none of its 50 spare flops; spine: none of its 266 gates and 38 flops, and revision bit 0's tie pair | | layout shares |
| Outlines, pins, die | release 2.1's | the same, the slice LEF byte for byte | | check of the release views |
| Slice area, die area | at most 15,400 and 82,000 um2 | 14,640 and 77,826 um2 | the same | sign-off |
| Hand-off views | every port group within its budget at SS and FF, every constraint file alone | all 9 groups and all 12 files pass (after M8) | the same | check of the views |

Figures of release 2.2 are from its release run M8 at commit 896fb2b, and release 2.1's from M7
at commit ea66bdf. The table of runs names every run, with a record of each. Sign-off is the
installed `signoff` command, configured in `signoff/`, and only SIGNOFF PASS counts as signed off.

## Status

**Release 2.2 is commit 896fb2b, signed off by run M8**: `make signoff RELEASE=1` on a fresh
clone with an empty `build/` rebuilt release 2.1 byte for byte (M7's GDS), signed it off, made
release 2.2 from its routed layouts and gave **SIGNOFF PASS** with sign-off's release bars and
the power goals on `ems_slice`, `ems_top`, `ems_slice-grey` and `ems_top-grey`, and every project
check passed on both releases (the run record Release 2.2). The whole runs S9 and T9 recorded the
parts' figures in `runs/signoff.csv` before it. Later commits change documents and records, and
add the check of the hand-off views to `make eco-grey-checks` (4928a98), which passed on release
2.2's views after M8, on the same layouts.

Release 2.2's GDS (SHA-256): slice df15ea75..., top cedf9b3e.... Release 2.1 (commit ea66bdf, run
M7) stays signed off, and the flow builds it as the base of 2.2: slice d79ea3c3..., top
cac8f52d....

What changes for the integrator (the integration notes, Releases):

- `ID` reads 0x454D5303, and a pixel whose ring miss bit is set has the colour 0x08020080 (128
  in each channel) in place of zero. Its valid bit and `line_last`, invalid pixels, the miss
  counters, the latency, the throughput, resets and the register map are release 2.1's.
- The slice's LEF is release 2.1's byte for byte, and the outlines, pins, port budgets and
  declared clock latency per corner are release 2.1's. The GDS of both levels and the other views
  are new: take them all from `build/handoff-2.2/`.
- Masks that change from release 2.1: M2 to M5 and V1 to V4 in the slice, M1, M2 and V1 in the
  spine, so M1 to M5 and V1 to V4 for the block as delivered. The front end and M6 to M9 are
  release 2.1's.

How release 2.2 is made: the change `grey` in `eco/grey/` holds one RTL patch, one bench patch
and a reconnection list per level. Its slice part gives bits 7, 17 and 27 of the filter's output
register the miss through an inverter and a NAND2 each, from six spares of groups 18 and 23,
routed on M1 to M5 with every other net held. Its top part moves revision bit 0's V1 from the
tie-low to the tie-high. The top reads and merges the changed slice. Each part has its own
sign-off configuration with a frozen table on release 2.1's layout.

How to build each release:

- Release 2.2: `make slice_layout top_layout handoff`, then `make eco-grey eco-grey-handoff`,
  which writes `build/handoff-2.2/` and prints the SHA-256 of its GDS. `make signoff RELEASE=1`
  does all of it and signs both releases off.
- Release 2.1: `make slice_layout top_layout handoff` at this commit, in `build/handoff/`; `make
  check-release-2.1-gds` compares its GDS with M7's.
- Release 2.0 (commit d559dc3, run M6): `make release-2.0-views` rebuilds it in
  `build/release-2.0/` (slice c8a9fe1d..., top c0c1311b..., equal to M6's). Release 1.2 (commit
  1dec5ff, run M5): `make release-1.2-views`. Release 1.1 (commit 432f727, run M3): `make
  release-1.1-views`. Release 1.0 is commit 52ed31b (run M2).
- The rehearsals R1 and R2 of release 2.1 left the tree with release 2.2; commit 7ec2fc9 builds
  them (`make eco-rev3 eco-slice1`).

The benches, their cases and runs are those of release 1.1, run at 740 ps, with the project's
own `resets_740` beside them. Release 2.2's benches are the same with the change's bench patch,
which rewrites the expected colour of a marked pixel at the compare (24 in the slice bench, 105
in the top bench) and expects the new `ID`. Sign-off's power workload is the run `workload` at
TT with extracted parasitics, each SRAM booked at 2 mW on top of its Liberty power.

Closed:

- Both releases run from RTL to GDS and hand-off views with `make signoff`, and every level and
  part gives SIGNOFF PASS with the release bars. Nothing stands in a pending list.
- On release 2.2's layouts: flat timing in both modes at SS and FF, the clock arrival table and
  its window, scan shift through all 4 and 19 chains, the four-state run on the patched RTL, the
  layout shares with both reconnection lists (a removed group, a folded pair and a wired spare
  must fail), the views against release 2.1's outlines, pins and declared latency (six changed
  copies must fail), the slice cell in the top's GDS against the changed slice's (a top merged
  with release 2.1's slice must fail), the new paths' slack, and the table of masks.
- The patched benches pass on the patched RTL and netlists in sign-off and fail on the
  release's RTL on the grey and the `ID` alone (`make eco-grey-bench-release`, in CI).
- On release 2.1: every check of its release run M7 again, the floorplan check, the mutant and
  counter proofs, the slice's equivalence proof, the slice comparison and the aim of the reset
  case.

Open, with no check failing on them:

- The top part is not one V1 alone as the plan of release 2.2 first had it. The via's enclosures
  reach 2 nm below the tie-high's M1 stub and 5 nm past the end of the M2 wire, which release 2.1
  drew with the wire's half-width extension, so M1 and M2 change by slivers of 36 and 90 nm2, and
  the part declares M1, V1 and M2 (run A1). The other revision bits have the same geometry.
- The slice part declares M1, whose mask does not change, because its new M1 wiring in the DEF
  lies inside the cells' pins.
- The reconnection lists and the top's frozen exception name cells that synthesis named
  (`u_registers._384_`, `u_filter.colour_miss$_DFF_P_`) and spare group numbers, so the change
  holds for release 2.1's layouts only.
- The top's GDS holds each library cell's shapes twice, because the merge reads the slice's GDS
  into cells of the same name. Geometry is unchanged, and the comparisons merge shapes, but
  shape counts in the top are doubled. Mending the merge would change release 2.1's GDS.
- The new paths' check was seen to fail only by hand, on a 520 ps clock (-18.3 ps).
- No marked pixel of the locked cases falls inside a switch window, so the patched top bench
  never rewrites an alternate word that differs from its primary word.
- The core scan ports' functional paths into the slices keep +9.0 ps at sign-off, against +41.8
  ps in release 2.0, because the slices lead the top. The path from `scan_in[7]` into `u_slice1`
  is wire and repair buffers.
- The spine's spares are 2.99% of its cells' area, at the plan's 3% bound.
- The revision via sites are judged by sign-off's sampled DRC and its LVS trace only, and the
  router counts the revision stubs as dead ends (10 wiring faults and 7 violations in release
  2.2, 12 and 8 in 2.1).
- The SRAM timing and power rest on a typical-only model and are estimates. Sign-off counts no
  glitch power. DRC covers only the windows that sign-off samples. ASAP7 has no LVS deck, so
  sign-off traces the metal and vias to the cells' pins only.
- The slice's aspect is 1.539, within the band of 1.45 to 1.55 but not 1.5.
- At placement, slice endpoints miss 740 ps by up to 36.5 ps (run B1); global route and the
  routed slice meet.
- Mutants that survive sign-off's check, within its bars, at both releases: top mutants 0, 90 and
  92, which `make prove-mutants` proves unobservable at the interface, top mutant 110, which the
  aim of the reset case catches, and slice mutant 6, which `make compare-slice` catches.
- The counter proofs on the netlist start at the reset synchronizer with `scan_en` at 0. The
  hand-off parasitics come from the layout's extraction, which gives the vias no resistance. M5's
  GDS hashes were not recorded.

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
| `eco/` | the metal-only change `grey` of release 2.2 (RTL and bench patches, a reconnection list per level with its layers) and the stage's make rules |
| `scripts/` | own checks: floorplan, scan shift, four-state reset, flat timing, clock arrivals, layout shares, hand-off views and their check against the declaration and a reference release, the GDS comparisons and the mask table, the new paths of a change, the table of endpoints by path class; the power breakdown and the SRAM read estimate |
| `signoff/` | sign-off configurations of both levels and of release 2.2's parts (`ems_slice-grey`, `ems_top-grey`), the locked limits and the pending list |
| `runs/` | the table of runs, their records and the recorded sign-off figures |
| `tools/` | the tools' commands, synthesis script and equivalence job, with their versions |

## Building and testing

You need the sign-off command `signoff` (version 1.6d), the tools listed in `tools/README.rst`,
OpenROAD, KLayout, Verilator and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`. Make
`build/` a link to a folder with room for a few GB.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: installs its packages and runs `make ci` two steps at a time (benches, coverage and mutants at both levels, synthesis, slice placement, equivalence of the placed slice, early sign-off at both levels, the floorplan check and its bad-input case, the mutant and counter proofs, the slice comparison, the aim of the reset case, and release 2.2's patched benches on the patched RTL and on the release's RTL), about 14 minutes (839 s at 964ec44) |
| `make signoff` | rebuilds release 2.1 from the RTL to GDS and its hand-off views and holds its GDS to M7's, rebuilds release 2.0 from its commit, signs off the slice and the top, runs the project's checks and proofs, makes release 2.2 by the change `grey`, signs off both changed levels, runs every check on them with the GDS comparisons and the mask table, and records the figures in `runs/signoff.csv`, about 90 minutes (87 min 2 s in M8); `RELEASE=1` holds every sign-off to the release bars |
| `make top_layout` | both levels from the RTL to the routed top in `build/ems_top/final/`, with the routed pictures and those of the spare groups (`make spare_pictures`) |
| `make checks` | the project's checks on the build, the check of the hand-off views among them |
| `make handoff` | writes the hand-off views into `build/handoff/` |
| `make release-2.0-views`, `make check-release-views` | rebuilds release 2.0 from commit d559dc3 in `build/release-2.0/` and prints the SHA-256 of its GDS, and holds release 2.1's views to `flow/handoff_declaration.toml` and release 2.0's outlines and pin shapes, with six changed copies that must fail |
| `make release-1.2-views` | rebuilds release 1.2 from commit 1dec5ff in `build/release-1.2/` and prints the SHA-256 of its GDS |
| `make release-1.1-views` | rebuilds release 1.1 from commit 432f727 in `build/release-1.1/` |
| `make path-classes` | tables the endpoints of both levels by path class at placement, global route and routing, and flat, with a slack histogram |
| `make eco-grey` | makes release 2.2's slice and top parts from the routed release layouts into `build/ems_slice-grey/` and `build/ems_top-grey/`; `make eco-grey-handoff` writes their views into `build/handoff-2.2/`, `make eco-grey-checks` and `make eco-grey-gds` run the project's checks, the GDS comparisons and the mask table on them, `make eco-grey-ems_top-alone` tries the top part on release 2.1's top, and `signoff run signoff/ems_slice-grey.toml` and `signoff/ems_top-grey.toml` judge them |
| `make eco-grey-bench`, `make eco-grey-bench-release` | runs the patched benches on the patched RTL, counting the marked pixels, and requires them to fail on the release's RTL on the change alone, under a minute |
| `make check-reset-aim` | runs the top bench's `resets_740` with a probe that measures where the core reset lands in the counter read, and requires a broken copy to fail, about 10 seconds |
| `make compare-slice` | runs the slice RTL beside that of a reference commit (`COMPARE_REFERENCE`, 1dec5ff, release 1.2) for 8,000,000 random cycles and a four-state run, fails on the first difference at its ports, and checks that a broken copy and sign-off's slice mutant 6 fail, about 10 seconds (`runs/slice_compare.rst`) |
| `make estimate-sram-reads` | counts each SRAM's requested and real reads in the slice workload and prices them at the Liberty's read energy |
| `make power-breakdown` | tables of the last sign-off runs' power by unit, clock gate and idle load, into `build/power/` |
| `make cases` | regenerates the bench cases from the model |
