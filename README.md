# rampion-ems: equirectangular environment-map sampler

The sampler turns view rays into filtered pixels from an equirectangular environment map, for
both eyes of a VR headset's display processor. Four mirrored slices (`ems_slice`, each with
eight 128x64 1R1W SRAMs) each take one ray stream and make one pixel per cycle, and a spine
(`ems_top`) carries rays and fill data in, merges the pixels into two eye streams, holds the
register file and roots the clock. It is built in ASAP7 for 1.351 GHz (740 ps), from
SystemVerilog to signed-off GDS. Release 3.1 is release 3.0 (release 2.2's function, revision 3,
`ID` 0x454D5303, in a block a tenth smaller) with a planned pin footprint at the top: every port
group contiguous and in bit order, wide M7 clock pins at planned places, and hand-off parasitics
as sign-off extracts them.

<img src="doc/images/ems_top_routed.png" alt="Routed top: four slices around the 24 um spine, with the keep-out a third of the way up" width="300">

| Target | Limit | Release 3.1 | Release 3.0 | From |
|---|---|---|---|---|
| Die area | slice at most 14,300 um2, block at most 72,000 um2 | 13,999 and 69,803 um2 | the same | sign-off goals |
| Power, workload at TT | slice at most 47.9 mW, block at most 195.7 mW | slice 41.09 mW, block 169.34 mW | 41.09 and 169.36 mW | sign-off goals |
| Core clock at SS, setup | 740 ps, slack >= 0 | slice +23.2 ps, top +56.2 ps, flat +23.2 ps | +23.2, +45.8, +19.9 ps | sign-off, flat timing |
| Hold at FF (and SS) | slack >= 0 | slice +10.8 ps, top +9.3 ps, flat +9.3 ps | +10.8, +9.3, +9.4 ps | sign-off, flat timing |
| Throughput | 4 pixels per cycle, at least 5.40 Gpixel/s | 4.00 per cycle, 5.4054 Gpixel/s | the same | top and slice bench, `workload` |
| Latency | 45 cycles, constant | 45 cycles, checked on every pixel | the same | both benches |
| Insertion delay from the `clk` pin, SS | at most 595 ps | 374 ps | 379 ps | clock arrival table |
| Skew over both levels, SRAM clock pins included | at most 100 ps | 32 ps | 37 ps | clock arrival table |
| Slices' port registers against the top's mean, SS and FF | 0 to 18 ps ahead | 3.4 to 9.0 and 1.3 to 9.0 ps ahead | 9.7 to 12.0 and 5.7 to 10.1 ps | clock arrival table |
| Hold buffers | under 10% of cell area | slice 3.0%, top 5.0% | 3.0%, 4.5% | layout shares |
| SLVT cells | at most 35% | slice 17.3%, top 5.7% | 17.3%, 7.7% | layout shares |
| Static IR drop | slice 0.5%, top 1.5% per rail | slice 0.47% (VDD) and 0.38% (VSS), top 1.30% and 1.17% | 0.47/0.38%, 1.25/1.17% | sign-off |
| Slice utilization and aspect | 52 to 54%, about 1.5:1 | 53.24%, 1.502 | the same | layout shares |
| Spares | about 1% of the slice's cells, at most 3% of the spine's, every register within 30 um | 1.00% and 2.56%, reach 23.1 and 25.5 um | 1.00% and 2.72%, 23.1 and 27.8 um | layout shares |
| Top pins | every group contiguous and in bit order, clock pins on M7 at their places | as planned, five faulty copies fail | bits interleaved, `clk` on M3 | floorplan check |
| Hand-off views | every port group within its budget at SS and FF, every constraint file alone, as declared | all pass | the same | check of the views |

Release 3.1's figures are from the whole sign-off runs S11 and T11 and the checks of layout run
P2, which its release run M11 rebuilt byte for byte (the table of runs names every run, with a
record of each). Release 3.0's are from S10, T10 and its release run M10 at commit f582c30.
Sign-off is the installed `signoff` command, configured in `signoff/`, and only SIGNOFF PASS
counts as signed off.

## Status

**Release 3.1 is commit ef8810d, signed off by run M11**: `make signoff RELEASE=1` on a fresh clone
with an empty `build/` built both levels from the RTL, gave **SIGNOFF PASS** of `ems_slice` and
`ems_top` with sign-off's release bars, the power goals and the die-area goals, held the slice's
GDS to release 3.0's, rebuilt release 3.0 from its commit with M10's GDS, and passed every project
check (the run record Release 3.1), in 53 min 52 s. Later commits change documents and records only.

Release 3.1's GDS (SHA-256): slice 3fe0782a... (release 3.0's), top 73b50b96.... Its hand-off
views are written into `build/handoff/`, and its interface is declared in `flow/interface/` (the
top's from run P2, the slice's kept from release 3.0). Release 3.0 (commit f582c30, run M10)
stays signed off: slice 3fe0782a..., top b6edc47f....

What changes for the integrator (the integration notes, Releases):

- The top's pin places: each port group (a stream, an eye stream, the register port, a slice's
  chain ports) stands contiguous along its edge in bit order, in the order of the pin plan
  (the plan, Top pins). Route to the new places.
- `clk` is a 0.16 um M7 pin at x 113.360 um, on the M7 track nearest the clock trunk, and
  `cfg_clk` a 0.16 um M7 pin at 117.904 um beside the register port, each with four M7 tracks to
  the next M7 pin.
- The top's GDS, LEF, netlist, timing views, latency files and constraints are new. The declared
  latency of `clk` at the top is 325.5, 249.6 and 209.3 ps at SS, TT and FF, and of `cfg_clk`
  47.2, 36.9 and 31.4 ps.
- The parasitics files of both levels are the extraction that sign-off runs, with the kit's via
  resistance.

What does not change: the outlines (227.178 x 307.260 um, slices 96.552 x 144.990 um), the slice
places and the keep-out at (113.589, 102.420) um, every view of the slice but its parasitics, the
function cycle for cycle at every port, the port budgets and every target.

How to build each release:

- Release 3.1: `make synth-slice slice_layout synth-top top_layout handoff` writes its views into
  `build/handoff/`; `make signoff RELEASE=1` does all of it, signs both levels off and runs every
  check.
- Release 3.0 (commit f582c30, run M10): `make release-3.0-views` rebuilds it from its commit in
  `build/release-3.0/` and checks its GDS against M10's.
- Release 2.2 (commit 896fb2b, run M8): `make release-2.2-views` rebuilds it from its commit in
  `build/release-2.2/`, release 2.1 on the way, and checks its GDS against M8's (slice
  df15ea75..., top cedf9b3e...); `make prove-fold` then proves the RTL against its changed
  netlists. Release 2.1 is commit ea66bdf (run M7).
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
- On release 3.1's layouts: flat timing in both modes at SS and FF, the clock arrival table and
  its window, scan shift through all 4 and 19 chains, the four-state run, the layout shares
  (spares, reach, tie pairs, with three failing copies), the views against release 3.1's
  declaration and interface (six failing copies), the top's floorplan check with the pin plan
  (seven failing copies), the library cells of the GDS, the slice in the top's GDS (a copy with a
  changed slice fails), the slice's GDS against release 3.0's, the mutant and counter proofs, the
  equivalence proofs of the placed and routed slice, the slice comparison and the aim of the reset
  case. Release 3.0 is rebuilt from its commit with M10's GDS.

Open, with no check failing on them:

- The south slices stand 1.3 and 1.5 ps ahead of the top's mean at FF, inside the 0 to 18 ps
  window but near its edge (release 3.0: at least 5.7 ps).
- The top's first global route overflows in the strips beside the keep-out on 413 gcell edges
  (release 3.0: 328); its repair and detailed routing end clean.
- The timing views are written from the layout's extraction and the parasitics files from the
  one that sign-off runs; the slice's clock latency differs by 0.4 ps between them at SS.
- Release 2.2 is not rebuilt in the release run, so the proof of the RTL against its netlists
  last ran in M10; the RTL has not changed since.
- Sign-off's RTL check finds 114 registers of the RTL without a partner, because synthesis joins
  registers that are equal from reset on and drops constant ones. They are listed as retimed,
  so 709 of its 18,174 compare points rest on random runs; the equivalence proofs of the placed
  and routed slice are complete (design review IF1).
- The slice's cells are 6.8% under baseline A0, short of release 3.0's 7.5% aim; most of its
  remaining hold buffers sit on scan shift paths between flops of different clock leaves.
- The slice's IR drop on VDD is 0.47% of its 0.5%, and the top's 1.30% of its 1.5%.
- Older items stay: the SRAM timing and power rest on a typical-only model, sign-off counts no
  glitch power, DRC covers the windows that sign-off samples, ASAP7 has no LVS deck, the counter
  proofs on the netlist start at the reset synchronizer with `scan_en` at 0, the failure paths of
  the area table and congestion maps were shown by hand only, and M5's GDS hashes were not
  recorded.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the plan (specification, floorplan, clocking and budgets), the interface description, the integration notes and the design review table |
| `rtl/` | SystemVerilog of both levels, one module per file |
| `model/` | bit-exact reference model, accuracy report and case generator |
| `tests/cases/` | generated bench cases (`make cases`) |
| `tb/` | slice and top testbenches (fixed at release 2.2), the bench that compares the slice with a reference commit, the probe that measures the aim of the reset case, the SRAM read count, the mutant and counter proofs, and the models of the SRAM, the clock gate and the tie cells |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, placement, spares, scan, clock tree, routing, clock balance, ECO and hand-off scripts (`flow/flow.mk`), the congestion maps, the metal-only ECO stage (`flow/common/eco_*.tcl`), the hand-off declaration and release 3.1's declared interface (`flow/interface/`) |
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
| `bash .ci/run` | the test command: installs its packages and runs `make ci` two steps at a time (benches, coverage and mutants at both levels, synthesis, slice placement, equivalence of the placed slice, early sign-off at both levels, the floorplan check and its bad-input case, the R64 slice's floorplan check and its three, the mutant and counter proofs, the slice comparison and the aim of the reset case), about 12 minutes (698 s at commit f582c30) |
| `make signoff` | builds both levels from the RTL to GDS and hand-off views, signs off the slice while release 3.0 is rebuilt from its commit, signs off the top, runs the project's checks and proofs, checks the GDS with the slice held to release 3.0's, and writes the area, path and congestion tables, the clock arrival table and the integration tables, about 54 minutes on 15 cores (run M11); `RELEASE=1` holds every sign-off to the release bars |
| `make top_layout` | both levels from the RTL to the routed top in `build/ems_top/final/`, with the routed pictures, those of the spare groups and those of each edge's pins |
| `make checks` | the project's checks on the build, the check of the hand-off views among them |
| `make handoff` | writes the hand-off views into `build/handoff/` |
| `make check-release-views`, `make declare-interface` | holds the views to `flow/handoff_declaration.toml` and the declared interface in `flow/interface/`, with six changed copies that must fail, and writes that interface from a build's views |
| `make check-floorplan-top`, `make check-gds-cells`, `make check-slice-in-top`, `make check-slice-gds` | the top's floorplan check with the pin plan and seven faulty copies that must fail, every library cell of the GDS against the kit's with a copy merged the old way that must fail, the slice in the top's GDS against the slice GDS with a copy merged with a changed slice that must fail, and the slice's GDS against release 3.0's SHA-256 |
| `make check-floorplan-slice-r64` | places the R64 slice (`make r64-slice_place`) and holds it to its floorplan, arrangement B unless `SRAM_ARRANGEMENT=A`, with three faulty copies that must fail: an array turned, an array off its M4 tracks and two arrays of one bank in different columns; `make ci` runs it |
| `make area-classes`, `make path-classes`, `make slice_congestion`, `make top_congestion` | the standard-cell area by class at every stage of both levels, the endpoints by path class, and the congestion maps of both levels at global route |
| `make release-3.0-views` | rebuilds release 3.0 from commit f582c30 in `build/release-3.0/` and checks its GDS against M10's |
| `make release-2.2-views`, `make prove-fold` | rebuilds release 2.2 from commit 896fb2b in `build/release-2.2/` and checks its GDS against M8's, and proves the RTL against its changed netlists at both levels, with release 2.1's slice failing the proof |
| `make release-2.0-views`, `make release-1.2-views`, `make release-1.1-views` | rebuild the earlier releases from their commits and print the SHA-256 of their GDS |
| `make check-reset-aim` | runs the top bench's `resets_740` with a probe that measures where the core reset lands in the counter read, and requires a broken copy to fail, about 10 seconds |
| `make compare-slice` | runs the slice RTL beside release 1.2's (`COMPARE_REFERENCE`, 1dec5ff) for 8,000,000 random cycles and a four-state run, expects grey where the reference's miss bit is set, fails on the first other difference at its ports, and checks that a broken copy, sign-off's slice mutant 6 and a copy whose misses stay black fail, about 10 seconds |
| `make estimate-sram-reads` | counts each SRAM's requested and real reads in the slice workload and prices them at the Liberty's read energy |
| `make power-breakdown` | tables of the last sign-off runs' power by unit, clock gate and idle load, into `build/power/` |
| `make cases` | regenerates the bench cases from the model |
