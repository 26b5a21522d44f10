# rampion-ems: equirectangular environment-map sampler

The sampler turns view rays into filtered pixels from an equirectangular environment map, for
both eyes of a VR headset's display processor. Four mirrored slices (`ems_slice`, each with
eight 128x64 1R1W SRAMs) each take one ray stream and make one pixel per cycle, and a spine
(`ems_top`) carries rays and fill data in, merges the pixels into two eye streams, holds the
register file and roots the clock. It is built in ASAP7 for 1.125 GHz (889 ps), from
SystemVerilog to signed-off GDS.

<img src="doc/images/ems_top_routed.png" alt="Routed top: four slices around the spine, with the keep-out a third of the way up" width="360">

## Status

The figures below come from the whole `make signoff` at commit 6d0b9f9 (run M1), which equal
those of runs S3, T4 and F2 at commit 59a1402. Later commits change only documents. The
slice's layout is byte-identical to that of commit 1ca9f68 (run R2).
runs/README.rst names each run. The RTL is frozen at commit 4879580 (see the plan's RTL freeze).

- **Closed.** Both levels run from RTL to GDS and hand-off views with `make signoff`, through a
  scripted timing ECO on each routed level (runs/top_eco.rst). `ems_slice` gives **SIGNOFF
  PASS** in a whole sign-off run, and `ems_top` gives **SIGNOFF PASS** in a whole sign-off run on
  those slices. The own checks pass: scan shift through all 19 chains, the four-state reset run,
  flat timing of both levels in both modes at SS and FF, the clock arrival table and the layout
  shares. CI passes in about 11 minutes.
- **Open.** Nothing stands in signoff/pending. Weak points that no check fails on: the top's IR
  drop is 1.37% of its 1.5% share; the slice's aspect is 1.27 against about 1.5; three mutants
  survive at the top and one in the slice, within the bars (runs/top_signoff.rst); the SRAM
  timing and power rest on a typical-only model and are estimates; DRC covers the sampled windows
  that sign-off draws; sign-off's equivalence of the slice leaves 467 of 18,169 compare points
  to 20,000 random cycles, where the project's own proof of the placed slice is complete (CI).

The design differs from the plan's estimates in two places, both written down in the plan. The
slice has 31,356 cells at `TAPS` = 3, the nearest value, against the estimated 26,000, and the
whole block about 130,700 against 114,000. At 53% utilization and a height fixed by the SRAM
column, the slice's aspect is therefore 1.27, not the 1.5 of the requirements.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, setup | 889 ps, slack >= 0 | slice +21.4 ps, top +52.4 ps, flat +7.5 ps | sign-off S3, sign-off T4, flat F2 |
| Hold at FF (and SS) | slack >= 0 | slice +11.1 ps, top +13.5 ps, flat +11.4 ps | sign-off S3, T4, flat F2 |
| Throughput | 4 pixels per cycle, 4.49 Gpixel/s | 4.00 per cycle, 4.4994 Gpixel/s (slice 1.00) | top and slice bench, `workload` |
| Latency | at most 56 cycles, constant | 45 cycles, checked on every pixel | both benches |
| Insertion delay from the `clk` pin, SS | at most 595 ps | 406 ps | clock arrival table (F2) |
| Skew over both levels, SRAM clock pins included | at most 100 ps | 35 ps | clock arrival table (F2) |
| Hold buffers | under 10% of cell area | slice 3.9%, top 6.1% | layout shares (F2) |
| SLVT cells | at most 35% | slice 12.4%, top 3.0% | layout shares (F2) |
| Static IR drop | slice 0.5%, top 1.5% per rail | slice 0.34%, top 1.37% (VDD) and 1.27% (VSS), fed from the bump array | sign-off S3, T4 |
| Slice utilization | 53% | 53.0% | layout shares (F2) |
| Slice aspect | about 1.5 | 1.27 (see above) | layout shares (F2) |
| Channels between slices and to the die edge | at most 10 um | 5.0 to 7.0 um | floorplan check (T1) |
| Keep-out | 12 x 12 um, 2 um halo, a third up the spine | centred at (130.98, 95.40) um, 95.40 = 286.2 / 3 | floorplan check (T1) |
| Slice cells | about 26,000 | 31,356 (`TAPS` = 3) | synthesis (S1) |
| Power, workload at TT | | slice 48.1 mW, top 196.5 mW | sign-off S3, T4 |

Runs are listed in `runs/README.rst`, with a record of each. Sign-off is the installed `signoff`
command, configured in `signoff/`; only SIGNOFF PASS counts as signed off.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the plan (specification, floorplan, clocking and budgets), the interface description, the integration notes and the design review table |
| `rtl/` | SystemVerilog of both levels, one module per file |
| `model/` | bit-exact reference model, accuracy report and case generator |
| `tests/cases/` | generated bench cases (`make cases`) |
| `tb/` | slice and top testbenches, and the models of the SRAM and the clock gate cell |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, placement, scan, clock tree, routing, ECO and hand-off scripts (`flow/flow.mk`) |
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
| `bash .ci/run` | the test command: installs its packages, runs `make ci` (benches, coverage and mutants at both levels, synthesis, slice placement, equivalence of the placed slice, early sign-off at both levels, the floorplan check and its bad-input case), about 11 minutes |
| `make signoff` | rebuilds both levels from the RTL to GDS and views, runs a whole sign-off of each and the own checks, and records the figures in `runs/signoff.csv`, about 70 minutes |
| `make checks` | the own checks on the last build |
| `make cases` | regenerates the bench cases from the model |
