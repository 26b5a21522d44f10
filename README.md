# rampion-ems: equirectangular environment-map sampler

The sampler turns view rays into filtered pixels from an equirectangular environment map, for
both eyes of a VR headset's display processor. Four mirrored slices (`ems_slice`, each with
eight 128x64 1R1W SRAMs) each take one ray stream and make one pixel per cycle, and a spine
(`ems_top`) carries rays and fill data in, merges the pixels into two eye streams, holds the
register file and roots the clock. It is built in ASAP7 for 1.351 GHz (740 ps), from
SystemVerilog to signed-off GDS. Release 3.0 is release 2.2's function (revision 3, `ID`
0x454D5303) laid out again from the RTL in a block a tenth smaller.

<img src="doc/images/ems_top_routed.png" alt="Routed top: four slices around the 24 um spine, with the keep-out a third of the way up" width="300">

| Target | Limit | Release 3.0 | Release 2.2 | From |
|---|---|---|---|---|
| Die area | slice at most 14,300 um2, block at most 72,000 um2 | 13,999 and 69,803 um2 | 14,640 and 77,826 um2 | sign-off goals |
| Power, workload at TT | slice at most 47.9 mW, block at most 195.7 mW | slice 41.09 mW, block 169.36 mW | 42.58 and 175.14 mW | sign-off goals |
| Core clock at SS, setup | 740 ps, slack >= 0 | slice +23.2 ps, top +45.8 ps, flat +19.9 ps | +20.3, +9.0, +10.5 ps | sign-off, flat timing |
| Hold at FF (and SS) | slack >= 0 | slice +10.8 ps, top +9.3 ps, flat +9.4 ps | +10.6, +8.5, +9.7 ps | sign-off, flat timing |
| Throughput | 4 pixels per cycle, at least 5.40 Gpixel/s | 4.00 per cycle, 5.4054 Gpixel/s | the same | top and slice bench, `workload` |
| Latency | 45 cycles, constant | 45 cycles, checked on every pixel | the same | both benches |
| Insertion delay from the `clk` pin, SS | at most 595 ps | 379 ps | 395 ps | clock arrival table |
| Skew over both levels, SRAM clock pins included | at most 100 ps | 37 ps | 38 ps | clock arrival table |
| Slices' port registers against the top's mean, SS and FF | 0 to 18 ps ahead | 9.7 to 12.0 and 5.7 to 10.1 ps ahead | 2.8 to 7.5 and 2.8 to 6.7 ps | clock arrival table |
| Hold buffers | under 10% of cell area | slice 3.0%, top 4.5% | 4.0%, 5.2% | layout shares |
| SLVT cells | at most 35% | slice 17.3%, top 7.7% | 20.4%, 8.8% | layout shares |
| Static IR drop | slice 0.5%, top 1.5% per rail | slice 0.47% (VDD) and 0.38% (VSS), top 1.25% and 1.17% | 0.36/0.39%, 0.93/0.99% | sign-off |
| Slice utilization and aspect | 52 to 54%, about 1.5:1 | 53.24%, 1.502 | 53.52%, 1.539 | layout shares |
| Spares | about 1% of the slice's cells, at most 3% of the spine's, every register within 30 um | 1.00% and 2.72%, reach 23.1 and 27.8 um | 0.93% and 2.99% | layout shares |
| Hand-off views | every port group within its budget at SS and FF, every constraint file alone, as declared | all pass | the same | check of the views |

Release 3.0's figures are from the whole sign-off runs S10 and T10 and the checks of run N4, on
the layouts that its release run M9 rebuilt (the table of runs names every run, with a record of
each). Release 2.2's are from its release run M8 at commit 896fb2b. Sign-off is the installed
`signoff` command, configured in `signoff/`, and only SIGNOFF PASS counts as signed off.

## Status

**Release 3.0 is commit f582c30, signed off by run M10**: `make signoff RELEASE=1` on a fresh clone
with an empty `build/` built both levels from the RTL, gave **SIGNOFF PASS** of `ems_slice` and
`ems_top` with sign-off's release bars, the power goals and the die-area goals, rebuilt release
2.2 from its commit with M8's GDS, and passed every project check (the run record Release 3.0),
in 76 min 46 s. The whole runs S10 and T10 recorded both levels' figures in `runs/signoff.csv`
before it, on the layouts of run N4, which M10 rebuilt byte for byte. Later commits change
documents and records only.

Release 3.0's GDS (SHA-256): slice 3fe0782a..., top b6edc47f.... Its hand-off views are written
into `build/handoff/`, and its interface (outlines, pins and constraints) is declared in
`flow/interface/`. Release 2.2 (commit 896fb2b, run M8) stays signed off: slice df15ea75..., top
cedf9b3e....

What changes for the integrator (the integration notes, Releases):

- The function, `ID`, the port budgets, clocks, resets, latency in cycles and throughput are
  release 2.2's, cycle for cycle at every port.
- The footprint is new: a block of 227.178 x 307.260 um (from 245.106 x 317.520) with slices of
  96.552 x 144.990 um and a 24 um spine. The 762 signal pins stand over the spine on M3, M5 and M7
  (465 north, 297 south), the north slices' chain ports (`scan_in[10:3]`, `scan_out[10:3]`) move
  to the north edge, and the keep-out moves with the spine to (113.589, 102.420) um.
- The declared clock latency of `clk` at the top is 329.8, 252.6 and 211.6 ps at SS, TT and FF.
  Take every view from `build/handoff/`, and place and balance the block again.
- Release 2.2 stays signed off and is the drop-in for release 2.1's footprint.

How release 3.0 was made (the run record Baseline of the area recovery, and the release record):

- The fold (commit abb96e8) put revision 3 into `rtl/` and `tb/` with the locked limits of the
  area recovery, and `make prove-fold` proves the RTL equal to release 2.2's changed netlists at
  both levels.
- The slice lost 6.8% of its cells against baseline A0 (5,501.7 to 5,127.8 um2): synthesis at
  high effort with registers that are equal or constant from reset on joined or dropped, and hold
  repair with the delay cells. Its outline follows at 53% and 1.5:1.
- The spine narrowed from 40 to 24 um with the north pins on three layers, and the top's spares,
  scan enable tree and bumps follow the new spine and die.
- The top GDS holds each library cell once (`make check-gds-cells`).

How to build each release:

- Release 3.0: `make synth-slice slice_layout synth-top top_layout handoff` writes its views into
  `build/handoff/`; `make signoff RELEASE=1` does all of it, signs both levels off and runs every
  check.
- Release 2.2 (commit 896fb2b, run M8): `make release-2.2-views` rebuilds it from its commit in
  `build/release-2.2/`, release 2.1 on the way, and checks its GDS against M8's (slice
  df15ea75..., top cedf9b3e...). Release 2.1 is commit ea66bdf (run M7).
- Release 2.0 (commit d559dc3, run M6): `make release-2.0-views`. Release 1.2 (commit 1dec5ff,
  run M5): `make release-1.2-views`. Release 1.1 (commit 432f727, run M3): `make
  release-1.1-views`. Release 1.0 is commit 52ed31b (run M2).

The benches and their cases are release 2.2's: those of release 1.1 with the bench patch of
revision 3, which rewrites the expected colour of a marked pixel at the compare and expects the
new `ID`, run at 740 ps with the project's own `resets_740` beside them. Sign-off's power
workload is the run `workload` at TT with extracted parasitics, each SRAM booked at 2 mW on top of
its Liberty power.

Closed:

- Both levels run from the RTL to GDS and hand-off views with `make signoff`, and give SIGNOFF PASS
  with the release bars, the power goals and the die-area goals. Nothing stands in a pending
  list.
- On release 3.0's layouts: flat timing in both modes at SS and FF, the clock arrival table and
  its window, scan shift through all 4 and 19 chains, the four-state run, the layout shares
  (spares, reach, tie pairs, with three failing copies), the views against release 3.0's
  declaration and interface (six failing copies), the top's floorplan check (two failing
  copies), the library cells of the GDS (a copy merged the old way fails), the slice in the top's
  GDS (a copy with release 2.2's slice fails), the mutant and counter proofs, the equivalence
  proofs of the placed and routed slice, the slice comparison and the aim of the reset case.
- The RTL is proved equal to release 2.2's changed netlists at both levels, and release 2.1's
  slice fails that proof. Release 2.2 is rebuilt from its commit with M8's GDS.

Open, with no check failing on them:

- The core scan ports' functional paths still set the top's worst setup slack, now +45.8 ps
  (`scan_in[15]` into `u_slice3`, from the south edge) against +9.0 ps in release 2.2.
- Sign-off's RTL check finds 114 registers of the RTL without a partner, because synthesis joins
  registers that are equal from reset on and drops constant ones. They are listed as retimed,
  so 709 of its 18,174 compare points rest on random runs; the equivalence proofs of the placed
  and routed slice are complete.
- Most of the slice's remaining hold buffers sit on scan shift paths between flops of different
  clock leaves. A chain order that follows the clock tree would save most of them; it is not
  done. The slice's cells are 6.8% under baseline A0, short of the plan's 7.5%, and the outline
  meets its aim of 14,000 um2 all the same.
- The top's first global route overflows in the strips beside the keep-out (328 gcell edges, most
  on M3 and M5); its repair and detailed routing end clean. The congestion maps are the open
  router's estimate, with the slices' M6 obstructions moved to region adjustments.
- The north ports' registers spill up to 8 um past the spine into the edge gaps; the top's spares
  reach them within 27.8 um of the 30 um bound. The top's `clk` pin stands on M3, where the pin
  placer put it.
- The slice's IR drop on VDD is 0.47% of its 0.5%, and the top's 1.25% of its 1.5%.
- The failure paths of the area table and of the congestion maps were shown by hand only.
- Older items stay: the SRAM timing and power rest on a typical-only model, sign-off counts no
  glitch power, DRC covers the windows that sign-off samples, ASAP7 has no LVS deck, the counter
  proofs on the netlist start at the reset synchronizer with `scan_en` at 0, the hand-off
  parasitics give the vias no resistance, and M5's GDS hashes were not recorded.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the plan (specification, floorplan, clocking and budgets), the interface description, the integration notes and the design review table |
| `rtl/` | SystemVerilog of both levels, one module per file |
| `model/` | bit-exact reference model, accuracy report and case generator |
| `tests/cases/` | generated bench cases (`make cases`) |
| `tb/` | slice and top testbenches (fixed at release 2.2), the bench that compares the slice with a reference commit, the probe that measures the aim of the reset case, the SRAM read count, the mutant and counter proofs, and the models of the SRAM, the clock gate and the tie cells |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, placement, spares, scan, clock tree, routing, clock balance, ECO and hand-off scripts (`flow/flow.mk`), the congestion maps, the metal-only ECO stage (`flow/common/eco_*.tcl`), the hand-off declaration and release 3.0's declared interface (`flow/interface/`) |
| `eco/` | the make rules of the metal-only ECO stage, keyed by change and level; no change is open |
| `scripts/` | own checks: floorplan, scan shift, four-state reset, flat timing, clock arrivals, layout shares, hand-off views and their check against the declaration and a reference release, the GDS comparisons and the mask table, the new paths of a change, the table of endpoints by path class; the power breakdown and the SRAM read estimate |
| `signoff/` | sign-off configurations of both levels and the locked limits; nothing is pending |
| `runs/` | the table of runs, their records and the recorded sign-off figures |
| `tools/` | the tools' commands, synthesis script and equivalence job, with their versions |

## Building and testing

You need the sign-off command `signoff` (version 1.6d), the tools listed in `tools/README.rst`,
OpenROAD, KLayout, Verilator and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`. Make
`build/` a link to a folder with room for a few GB.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: installs its packages and runs `make ci` two steps at a time (benches, coverage and mutants at both levels, synthesis, slice placement, equivalence of the placed slice, early sign-off at both levels, the floorplan check and its bad-input case, the mutant and counter proofs, the slice comparison and the aim of the reset case), about 12 minutes (698 s at commit f582c30) |
| `make signoff` | builds both levels from the RTL to GDS and hand-off views, signs off the slice while release 2.2 is rebuilt from its commit, signs off the top, runs the project's checks and proofs, proves the RTL against release 2.2's netlists, checks the GDS, and writes the area, path and congestion tables, the clock arrival table and the integration tables, about 77 minutes on 15 cores (run M10); `RELEASE=1` holds every sign-off to the release bars |
| `make top_layout` | both levels from the RTL to the routed top in `build/ems_top/final/`, with the routed pictures and those of the spare groups |
| `make checks` | the project's checks on the build, the check of the hand-off views among them |
| `make handoff` | writes the hand-off views into `build/handoff/` |
| `make check-release-views`, `make declare-interface` | holds the views to `flow/handoff_declaration.toml` and the declared interface in `flow/interface/`, with six changed copies that must fail, and writes that interface from a build's views |
| `make check-floorplan-top`, `make check-gds-cells`, `make check-slice-in-top` | the top's floorplan check with two faulty copies that must fail, every library cell of the GDS against the kit's with a copy merged the old way that must fail, and the slice in the top's GDS against the slice GDS with a copy merged with release 2.2's slice that must fail |
| `make area-classes`, `make path-classes`, `make slice_congestion`, `make top_congestion` | the standard-cell area by class at every stage of both levels, the endpoints by path class, and the congestion maps of both levels at global route |
| `make release-2.2-views`, `make prove-fold` | rebuilds release 2.2 from commit 896fb2b in `build/release-2.2/` and checks its GDS against M8's, and proves the RTL against its changed netlists at both levels, with release 2.1's slice failing the proof |
| `make release-2.0-views`, `make release-1.2-views`, `make release-1.1-views` | rebuild the earlier releases from their commits and print the SHA-256 of their GDS |
| `make check-reset-aim` | runs the top bench's `resets_740` with a probe that measures where the core reset lands in the counter read, and requires a broken copy to fail, about 10 seconds |
| `make compare-slice` | runs the slice RTL beside release 1.2's (`COMPARE_REFERENCE`, 1dec5ff) for 8,000,000 random cycles and a four-state run, expects grey where the reference's miss bit is set, fails on the first other difference at its ports, and checks that a broken copy, sign-off's slice mutant 6 and a copy whose misses stay black fail, about 10 seconds |
| `make estimate-sram-reads` | counts each SRAM's requested and real reads in the slice workload and prices them at the Liberty's read energy |
| `make power-breakdown` | tables of the last sign-off runs' power by unit, clock gate and idle load, into `build/power/` |
| `make cases` | regenerates the bench cases from the model |
