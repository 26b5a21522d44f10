# rampion-ems: equirectangular environment-map sampler

The sampler turns view rays into filtered pixels from an equirectangular environment map, for
both eyes of a VR headset's display processor. Four mirrored slices (`ems_slice`) each take one
ray stream and make one pixel per cycle, and a spine (`ems_top`) carries rays and fill data in,
merges the pixels into two eye streams, holds the register file and roots the clock. It is built
in ASAP7 for 1.351 GHz (740 ps), from SystemVerilog to signed-off GDS, as two products:

- the base design, release 3.1, whose slice holds eight 128x64 register files
  (`fakeregfile_128x64`), and
- R64, release 4.0, for a memory set with only the 64-word register file: each line-buffer bank
  is two 64x64 arrays (`fakeregfile_64x64`) split by bit 6 of the word address, 16 a slice.

Both have the same function cycle for cycle at every port (`ID` 0x454D5303, latency 45 cycles,
the same register map and resets). Take R64 only where the 128-word file is not offered: its
block is 20% larger and its power goal 64 mW higher.

<img src="doc/images/ems_top_routed.png" alt="Routed base top: four slices around the 24 um spine, with the keep-out a third of the way up" width="250"> <img src="doc/images/ems_top_r64_routed.png" alt="Routed R64 top: the same floorplan grown with the taller slices" width="272"> <img src="doc/images/ems_slice_r64_routed.png" alt="Routed R64 slice: sixteen arrays in four east-facing columns split by a gap, with the logic east of them" width="160">

| Target | Limit, base / R64 | Base, release 3.1 | R64, release 4.0 | From |
|---|---|---|---|---|
| Die area, slice and block | 14,300 and 72,000 / 17,600 and 86,000 um2 | 13,999 and 69,803 um2 | 17,203 and 84,048 um2 | sign-off goals |
| Power, workload at TT, slice and block | 47.9 and 195.7 / 63.9 and 259.7 mW | 41.09 and 169.34 mW | 59.22 and 241.91 mW | sign-off goals |
| Core clock at SS, setup: slice, top, flat | 740 ps, slack >= 0 | +23.2, +56.2, +23.2 ps | +23.7, +36.0, +23.7 ps | sign-off, flat timing |
| Hold at FF: slice, top, flat | slack >= 0 | +10.8, +9.3, +9.3 ps | +11.2, +8.8, +8.8 ps | sign-off, flat timing |
| Throughput | 4 pixels per cycle, at least 5.40 Gpixel/s | 5.4054 Gpixel/s | 5.4054 Gpixel/s | benches, `workload` |
| Insertion delay from the `clk` pin, SS | at most 595 ps | 374 ps | 420 ps | clock arrival table |
| Skew over both levels, SRAM clock pins included | at most 100 ps | 32 ps | 47 ps (128 SRAM pins) | clock arrival table |
| Slices' port registers ahead of the top's mean, SS and FF | 0 to 18 ps | 3.4 to 9.0 and 1.3 to 9.0 ps | 5.1 to 7.0 and 3.2 to 7.1 ps | clock arrival table |
| Static IR drop, VDD and VSS | slice 0.5%, top 1.5% per rail | slice 0.47/0.38%, top 1.30/1.17% | slice 0.38/0.38%, top 0.91/1.00% | sign-off |
| Hold buffers, slice and top | under 10% of cell area | 3.0%, 5.0% | 3.8%, 5.1% | layout shares |
| SLVT cells, slice and top | at most 35% | 17.3%, 5.7% | 29.5%, 8.8% | layout shares |
| Slice utilization and aspect | 52 to 54%, about 1.5:1 | 53.24%, 1.502 | 53.44%, 1.500 | layout shares |
| Spares, slice and spine, and reach | about 1% (R64 up to 1.5%), at most 3%, 30 um | 1.00%, 2.56%, 23.1 and 25.5 um | 1.35%, 2.86%, 24.3 and 20.5 um | layout shares |
| Hand-off views | every port group within its budget at SS and FF, as declared | all pass | all pass | check of the views |

The base's figures are from the whole sign-off runs S11 and T11 and release run M11, R64's from
S12, T12 and the checks of release run M12 (the table of runs names every run, with a record of
each). Sign-off is the installed `signoff` command, configured in `signoff/`, and only SIGNOFF
PASS counts as signed off.

## Status

**Release 4.0 is commit 01ef493, signed off by run M12**: `make signoff RELEASE=1` on a fresh
clone with an empty `build/` built both products from the RTL, gave **SIGNOFF PASS** of
`ems_slice`, `ems_top`, `ems_slice-r64` and `ems_top-r64` with sign-off's release bars, the power
goals and the die-area goals, held the base's GDS of both levels to release 3.1's, and passed
every project check of both products (the run record Release 4.0), in 84 min 24 s. Its table
step was completed after a fix of the table script (dbe9ec9); later commits change documents and
records only.

GDS (SHA-256): the base (release 3.1) slice 3fe0782a..., top 73b50b96...; R64 slice e1ea225b...,
top b67078bf..., as layout run Q4 and the record runs S12 and T12. The base's views are written
into `build/handoff/` and its interface is declared in `flow/interface/`. Release 3.1 (commit
ef8810d, run M11) stays the signed-off base.

What R64 changes for the integrator (the integration notes, R64 derivative): the outlines
(block 248.238 x 338.580 um, slice 107.082 x 160.650 um), the pin places (release 3.1's pin plan,
groups and order, on the taller die), the power feed (six by nine bumps at 43.2 x 39.3 um, M8 and
M9 straps 2.0 um wide every 6.0 um a rail) and the declared latency (top `clk` 356.9, 273.9 and
229.7 ps at SS, TT and FF, slice 197.1, 150.2 and 125.4 ps). Its views are in
`build/r64/build/handoff/`, with the cell names `ems_slice` and `ems_top` of the base's, so the
two products' views cannot share one library without renaming. Its interface is declared in
`flow/interface-r64/`.

How to build each product and release:

- Release 4.0, both products: `make signoff RELEASE=1` builds, signs off and checks both.
- The base (release 3.1): `make synth-slice slice_layout synth-top top_layout handoff` writes its
  views into `build/handoff/`.
- R64: `make r64-layout` builds it in a source tree of its own under `build/r64/` (the committed
  files, with the derivative's design files, derates, slice scripts, top settings and declaration
  in place of the base's, see `flow/r64.mk`); any base target runs on it as `make r64-TARGET`.
- Release 3.0 (commit f582c30, run M10): `make release-3.0-views`. Release 2.2 (commit 896fb2b,
  run M8): `make release-2.2-views`, then `make prove-fold`. Release 2.0 (d559dc3, M6), 1.2
  (1dec5ff, M5) and 1.1 (432f727, M3): `make release-2.0-views`, `release-1.2-views`,
  `release-1.1-views`. Release 2.1 is commit ea66bdf (M7), 1.0 commit 52ed31b (M2).

The benches and their cases are release 2.2's, run at 740 ps with the project's own `resets_740`
beside them, unchanged on both products. Sign-off's power workload is the run `workload` at TT
with extracted parasitics, each SRAM booked at 2 mW on top of its Liberty power.

Closed:

- All four levels run from the RTL to GDS and hand-off views with `make signoff` and give SIGNOFF
  PASS with the release bars, the power goals and the die-area goals. Nothing stands in a pending
  list.
- On both products' layouts: flat timing in both modes at SS and FF, the clock arrival table and
  its window, scan shift through every chain, the four-state run, the layout shares (spares,
  reach, tie pairs, with their failing copies), the views against each product's declaration and
  interface (six failing copies), the floorplan checks (the top's seven failing copies, the base
  slice's one, the R64 slice's three), the library cells of the GDS, the slice in the top's GDS,
  the mutant and counter proofs, the equivalence proofs of the placed and routed slice, the slice
  comparison (R64 against release 3.1 at every output in every cycle) and the aim of the reset
  case. The base's GDS of both levels is release 3.1's byte for byte.
- R64's bank mutants (select inverted, a write to both arrays, a read clock on the wrong array)
  are each caught by the locked benches (`make r64-mutants`).

Open, with no check failing on them:

- Sign-off's IR check needs routed nets, so both products' drops were measured on the first
  detailed route of each grid and not at placement.
- R64's south slices stand 3.2 ps ahead of the top's mean at FF, just above the plan's 3 ps; the
  base's stand 1.3 and 1.5 ps ahead.
- The top's first global route reads a total congestion of 533 in R64 and 413 in the base, beside
  the keep-out; repair and detailed routing end clean.
- The R64 slice's SLVT share is 29.5% of its 35%, and the spine's spares 2.86% of its 3%.
- R64's flow files are whole copies of the base's with their changes (`flow/ems_slice-r64/`,
  `flow/ems_top-r64/`), so a change to the base's must be made to them too.
- The base's timing views are written from the layout's extraction and its parasitics files from
  sign-off's (0.4 ps apart on the slice's latency); R64 writes both from sign-off's extraction.
- Releases 2.2 and 3.0 are not rebuilt in the release run, so the proof of the RTL against
  release 2.2's netlists last ran in M10; the RTL of the base has not changed since.
- Sign-off's RTL check finds 114 registers of the RTL without a partner (synthesis joins
  registers equal from reset on), so 709 of its compare points rest on random runs; the
  equivalence proofs of the placed and routed slice are complete (design review IF1).
- Older items stay for both products: the SRAM timing and power rest on a typical-only model,
  sign-off counts no glitch power, DRC covers the windows that sign-off samples, ASAP7 has no LVS
  deck, the counter proofs on the netlist start at the reset synchronizer with `scan_en` at 0,
  and M5's GDS hashes were not recorded.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the plan (specification, floorplan, clocking and budgets), the interface description, the integration notes and the design review table |
| `rtl/` | SystemVerilog of both levels, one module per file, and R64's bank wrapper (`rtl/r64/`) |
| `model/` | bit-exact reference model, accuracy report and case generator |
| `tests/cases/` | generated bench cases (`make cases`) |
| `tb/` | slice and top testbenches (fixed at release 2.2), the bench that compares the slice with a reference commit, the probe that measures the aim of the reset case, the SRAM read count, the mutant and counter proofs, and the models of the SRAM, the clock gate and the tie cells |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, placement, spares, scan, clock tree, routing, clock balance, ECO and hand-off scripts (`flow/flow.mk`), the congestion maps, the metal-only ECO stage (`flow/common/eco_*.tcl`), the hand-off declarations and declared interfaces of the base (`flow/interface/`) and R64 (`flow/interface-r64/`), and R64's own scripts and build (`flow/ems_slice-r64/`, `flow/ems_top-r64/`, `flow/r64.mk`) |
| `eco/` | the make rules of the metal-only ECO stage, keyed by change and level; no change is open |
| `scripts/` | own checks: floorplan, scan shift, four-state reset, flat timing, clock arrivals, layout shares, hand-off views and their check against the declaration and a reference release, the GDS comparisons and the mask table, the new paths of a change, the table of endpoints by path class; the power breakdown and the SRAM read estimate |
| `signoff/` | sign-off configurations of the four levels (`ems_slice`, `ems_top`, `ems_slice-r64`, `ems_top-r64`) and the locked limits; nothing is pending |
| `runs/` | the table of runs, their records and the recorded sign-off figures |
| `tools/` | the tools' commands, synthesis script and equivalence job, with their versions |

## Building and testing

You need the sign-off command `signoff` (version 1.6d), the tools listed in `tools/README.rst`,
OpenROAD, KLayout, Verilator and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`. Make
`build/` a link to a folder with room for a few GB.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: installs its packages and runs `make ci` two steps at a time (benches, coverage and mutants at both levels of both products, synthesis, slice placement, equivalence of the placed slice, early sign-off at both levels, the floorplan checks with their bad-input cases, R64's comparison with release 3.1 and its bank mutants, R64's synthesis, the mutant and counter proofs, the slice comparison and the aim of the reset case), about 21 to 26 minutes (1,245 s at commit d3e8a31 and 1,557 s at 01ef493, each with a release run beside it) |
| `make signoff` | builds both products from the RTL to GDS and hand-off views side by side, signs off their slices side by side and their tops one after the other, runs the project's checks and proofs on both, holds the base's GDS to release 3.1's, and writes the area, path and congestion tables, the clock arrival tables and the integration tables of both, about 85 minutes on 15 cores (run M12); `RELEASE=1` holds every sign-off to the release bars |
| `make top_layout` | both levels from the RTL to the routed top in `build/ems_top/final/`, with the routed pictures, those of the spare groups and those of each edge's pins |
| `make checks` | the project's checks on the build, the check of the hand-off views among them |
| `make handoff` | writes the hand-off views into `build/handoff/` |
| `make check-release-views`, `make declare-interface` | holds the views to `flow/handoff_declaration.toml` and the declared interface in `flow/interface/`, with six changed copies that must fail, and writes that interface from a build's views |
| `make check-floorplan-top`, `make check-gds-cells`, `make check-slice-in-top`, `make check-slice-gds` | the top's floorplan check with the pin plan and seven faulty copies that must fail, every library cell of the GDS against the kit's with a copy merged the old way that must fail, the slice in the top's GDS against the slice GDS with a copy merged with a changed slice that must fail, and the slice's GDS against release 3.0's SHA-256 |
| `make r64-layout`, `make r64-TARGET`, `make r64-checks-all`, `make r64-declare-interface` | builds R64 to its hand-off views in `build/r64/`, runs any base target on it, runs all of R64's checks and proofs, and declares its interface into `flow/interface-r64/` |
| `make compare-slice-r64`, `make r64-mutants` | R64's slice beside release 3.1's (ef8810d) at every output in every cycle with five failing copies, and the three bank-select mutants under the locked slice bench |
| `make r64-arrangements` | lays the R64 slice's arrangements A and B out to global route in trees of their own and maps their congestion |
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
