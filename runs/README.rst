Runs
====

Each row is a run that decided something. Slack is at the slow corner (SS) for setup and at the
fast corner (FF) for hold, in ps, from the layout's own timer unless the row names sign-off.
Overflow is the global router's, DRC the detailed router's violation count. Area is the standard
cell area without the SRAMs, and utilization counts cells, taps and SRAMs over the core. A run
with a record has a file of its own in this folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Level, commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area, utilization
     - Record
   * - S1
     - slice, 4879580, ``TAPS`` 3 to 6
     - synthesis
     - +1 (estimate)
     - 0
     -
     -
     -
     - 4,365 um2 at ``TAPS`` 3
     - Synthesis cell counts
   * - S2
     - slice, 4879580
     - equivalence of the synthesized netlist
     -
     -
     -
     -
     -
     -
     - Slice equivalence
   * - P1
     - slice, 2b65dd8 (``TAPS`` 4)
     - detailed placement
     - +28.6
     - 0
     -
     -
     -
     - 53.0%, 102.1 x 134.5 um
     - First slice placement
   * - R1
     - slice, d843a9b
     - routed, views written
     - +14.8 (sign-off +20.1)
     - 0
     - +11.1 (sign-off +11.0)
     - 0
     - 0
     - 5,220 um2, 55.0%
     - First routed slice
   * - R2
     - slice, 1ca9f68
     - routed, whole sign-off: SIGNOFF PASS
     - +15.4 (sign-off +21.4)
     - 0
     - +11.4 (sign-off +11.1)
     - 0
     - 0
     - 5,219 um2, 53.0%
     - Slice at 53% utilization
   * - T1
     - top, 1ca9f68
     - routed, GDS merged
     - +47.1
     - 0
     - +3.8
     - 0
     - 0
     - 1,236 um2 of spine cells
     - First routed top
   * - F1
     - both levels flat, 1ca9f68
     - flat timing with parasitics, both modes
     - +7.5
     - 0
     - +4.5
     -
     -
     -
     - First routed top; Clock arrival table
   * - T2
     - top, 1ca9f68 layout, a8c1302 sign-off
     - whole sign-off: SIGNOFF PASS
     - +52.2 (sign-off)
     - 0
     - +4.3 (sign-off)
     - 0
     - 0
     - 1,236 um2 of spine cells
     - Top sign-off
   * - E1
     - both levels, d0fc093
     - timing ECO on the routed levels
     - +47.1 (top)
     - 0
     - +12.8 (top, was +3.8)
     - 0
     - 0
     - 1,266 um2 of spine cells, 510 hold buffers added
     - Timing ECO on the routed levels
   * - F2
     - both levels flat, d0fc093
     - flat timing with parasitics, both modes; clock arrival table; layout shares
     - +7.5
     - 0
     - +11.4
     -
     -
     - top hold buffers 6.1%
     - Timing ECO on the routed levels; Clock arrival table
   * - T3
     - top, d0fc093
     - whole sign-off: SIGNOFF FAIL (levels, record)
     - +52.4 (sign-off)
     - 0
     - +13.5 (sign-off)
     - 0
     - 0
     - 1,266 um2 of spine cells
     - Timing ECO on the routed levels
   * - S3
     - slice, 59a1402
     - whole sign-off: SIGNOFF PASS
     - +21.4 (sign-off)
     - 0
     - +11.1 (sign-off)
     - 0
     - 0
     - 5,219 um2, 53.0%
     - Timing ECO on the routed levels
   * - T4
     - top, 59a1402
     - whole sign-off: SIGNOFF PASS
     - +52.4 (sign-off)
     - 0
     - +13.5 (sign-off)
     - 0
     - 0
     - 1,266 um2 of spine cells
     - Timing ECO on the routed levels
   * - M1
     - both levels, 6d0b9f9
     - ``make signoff`` whole: SIGNOFF PASS at both levels, own checks pass
     - slice +21.4, top +52.4 (sign-off); flat +7.5
     - 0
     - slice +11.1, top +13.5 (sign-off); flat +11.4
     - 0
     - 0
     - 5,219 um2 slice, 1,266 um2 spine cells
     - Timing ECO on the routed levels
   * - C1
     - both levels flat, 8154748 (layout of M1)
     - flat timing with parasitics, both modes, gate inputs timed one by one as in sign-off
     - +15.5 (was +7.5)
     - 0
     - +11.4 (+25.0 at SS)
     -
     -
     -
     - Flat timing against the slice alone
   * - U1
     - both levels, a087c9c
     - bench, coverage and mutants of sign-off, and the mutant proofs
     -
     -
     -
     -
     -
     - slice 30 of 30 mutants caught; top 29 of 30 and 18 of 20 control (one proved unobservable,
       one open)
     - Mutant survivors
   * - U2
     - both levels, 9367d5e
     - bench, coverage and mutants of sign-off, and the mutant proofs
     -
     -
     -
     -
     -
     - slice 30 of 30; top 29 of 30 and 18 of 20, the survivors 0, 90 and 92 each proved
       unobservable
     - Mutant survivors
   * - H1
     - both levels, 10b3839 (layout of M1)
     - hand-off views and the user check of the top's views
     -
     -
     -
     -
     -
     - user check failed: ``ray*_ready`` at SS, a fault of the view writer
     - Hand-off views
   * - S4
     - slice, 8f74715, 97.524 x 146.070 um
     - whole sign-off: SIGNOFF FAIL (record alone, figures of the old outline)
     - +14.1 (sign-off +18.8)
     - 0
     - +10.9 (sign-off +10.8)
     - 0
     - 0
     - 5,212 um2, 52.9%
     - Slice at 1.5:1
   * - S5
     - slice, 8ef30a3, the same GDS as S4
     - whole sign-off: SIGNOFF PASS, figures equal to S4's
     - +14.1 (sign-off +18.8)
     - 0
     - +10.9 (sign-off +10.8)
     - 0
     - 0
     - 5,212 um2, 52.9%
     - Slice at 1.5:1
   * - H2
     - both levels, 8ef30a3, from an empty ``build/``
     - hand-off views and the user check of the top's views
     -
     -
     -
     -
     -
     - user check passes at SS and FF, ``ray_ready`` +212.9 at SS
     - Hand-off views
   * - C2
     - both levels, 8ef30a3 (layouts of S5 and T5)
     - own checks: flat timing in both modes, clock arrivals, layout shares, scan shift, four-state
       reset, user check of the views
     - +14.4 flat
     - 0
     - +8.4 flat
     -
     -
     - hold buffers 3.9% and 4.5%, SLVT 11.3% and 3.7%; insertion 422 ps, skew 42 ps
     - Flat timing against the slice alone, Clock arrival table
   * - T5
     - top, 8ef30a3, 245.106 x 309.420 um
     - whole sign-off: SIGNOFF FAIL (record alone, figures of the old die)
     - +31.2 (sign-off +28.8)
     - 0
     - +10.1 (sign-off +8.6)
     - 0
     - 0
     - 1,257 um2
     - Top on the 1.5:1 slices
   * - M2
     - both levels, 52ed31b, fresh clone with an empty ``build/``
     - release 1.0: ``make signoff RELEASE=1``, SIGNOFF PASS at both levels with the release bars,
       own checks and mutant proofs pass
     - slice +18.8, top +28.8 (sign-off); flat +14.4
     - 0
     - slice +10.8, top +8.6 (sign-off); flat +8.4
     - 0
     - 0
     - 5,212 um2 slice, 1,257 um2 spine cells
     - Release 1.0
   * - E1
     - top, ECO 1 stage on the routed database of M2, 944b7de
     - ECO layout: 57 gates placed and 212 nets routed, no repair
     - +31.2 (first gate choice +0.4 at ``misses[63]``, margin 5)
     - 0
     - +10.0
     - 0
     - 0
     - 1,263 um2, 83 fillers made way
     - ECO 1
   * - E2
     - ECO 1 top, 2aeb2a5
     - whole sign-off: SIGNOFF FAIL (record alone, no row yet)
     - +31.2 (sign-off +30.3)
     - 0
     - +10.0 (sign-off +8.6)
     - 0
     - 0
     - 1,263 um2
     - ECO 1
   * - H3
     - both levels, layouts of M2 (release 1.0) and of ECO 1 (release 1.1)
     - hand-off views of both releases with plain constraint files, the user check and the
       constraints check
     - top +22.0 (1.0), +23.9 (1.1)
     -
     - top +8.6 (both)
     -
     -
     - every reference pin equals sign-off's; all 12 constraint files of each release pass
     - Hand-off views
   * - M3
     - both levels and ECO 1, 432f727, fresh clone with an empty ``build/``
     - releases 1.0 and 1.1: ``make signoff RELEASE=1``, SIGNOFF PASS on the slice and both tops
       with the release bars, own checks on both tops, hand-off checks of both releases, mutant
       and counter proofs pass
     - slice +18.8, top +28.8 (1.0) and +30.3 (1.1) (sign-off); flat +14.4 (both)
     - 0
     - slice +10.8, top +8.6 (both) (sign-off); flat +8.4 (both)
     - 0
     - 0
     - 5,212 um2 slice, 1,257 (1.0) and 1,263 um2 (1.1) spine cells
     - Release 1.1

   * - P0
     - both levels, 9c7e0fe (release 1.1's function in the sources)
     - routed, sign-off's power check alone: slice 47.89 mW, spine 4.12 mW
     - slice +14.1, top +15.6
     - 0
     - slice +10.9, top +10.1
     - 0
     - 0
     - 5,212 um2 slice, top pins moved from release 1.1's
     - Power recovery
   * - P2
     - slice, a890825 (reads of held words skipped, outline fixed)
     - whole sign-off: SIGNOFF FAIL, ``ir`` 0.61% of VDD against 0.5%
     - +13.3 (sign-off +21.9)
     - 0
     - +10.0 (sign-off +9.9)
     - 0
     - 0
     - 53.0%, 37.17 mW
     - Power recovery
   * - P3
     - slice, a66a159 (east M5 pair)
     - routed, ``--only power,ir``: 0.34% and 0.33%
     - +15.5
     - 0
     - +10.8
     - 0
     - 0
     - 5,242 um2, 53.1%, 37.24 mW
     - Power recovery
   * - P4
     - top, f91b3c7 (pins from release 1.1's LEF)
     - routed, views: latency 46.7 ps late at SS
     - +46.5
     - 0
     - +10.1
     - 0
     - 0
     - all 764 pins equal to release 1.1's
     - Power recovery
   * - P5, P6
     - top, d0f0fac before its last change (gate heads per half, floor 430.9 and 441.0 ps)
     - routed, views: latency -10.3 and +1.4 ps
     - +3.9, +0.7
     - 0
     - +10.1
     - 0
     - 0
     - scan outputs of the slices the worst paths
     - Power recovery
   * - P7
     - top, d0f0fac
     - routed, views, own checks pass: latency +1.6 ps at SS, +7.5 ps at FF
     - +23.2; flat +18.4
     - 0
     - +10.3; flat +7.7
     - 0
     - 0
     - 1,292 um2
     - Power recovery
   * - S6
     - slice, d0f0fac
     - whole sign-off with a new record: SIGNOFF PASS, 37.24 mW (goal 43.1)
     - +15.5 (sign-off +23.3)
     - 0
     - +10.8 (sign-off +10.6)
     - 0
     - 0
     - 5,242 um2, 53.1%
     - Power recovery
   * - T6
     - top, d0f0fac, on the slice of S6
     - whole sign-off with a new record: SIGNOFF PASS, 153.24 mW (goal 176.1)
     - +23.2 (sign-off +46.1)
     - 0
     - +10.3 (sign-off +5.6)
     - 0
     - 0
     - 1,292 um2
     - Power recovery

   * - M4
     - both levels, abe79ed, fresh clone with an empty ``build/``
     - release 1.2, first start: slice SIGNOFF PASS with the release bars, then stopped in the
       rebuild of release 1.1 (its hand-off targets ran ahead of the ECO under two jobs)
     - slice +23.3 (sign-off)
     - 0
     - slice +10.6 (sign-off)
     - 0
     - 0
     - 5,242 um2 slice
     - Release 1.2
   * - M5
     - both levels, 1dec5ff, fresh clone with an empty ``build/``
     - release 1.2: ``make signoff RELEASE=1``, SIGNOFF PASS at both levels with the release bars
       and the power goals, every own check, proof, comparison and check of the views passes;
       release 1.1 rebuilt from 432f727 with M3's GDS
     - slice +23.3, top +46.1 (sign-off); flat +18.4
     - 0
     - slice +10.6, top +5.6 (sign-off); flat +7.7
     - 0
     - 0
     - 5,242 um2 slice (53.1%), 1,292 um2 spine cells; 37.24 and 153.24 mW
     - Release 1.2

   * - G0
     - both levels, f5f7077 (release 1.2's RTL and flow at the 740 ps constraints)
     - routed through the ECO stage, flat timing, arrival table, layout shares: slice utilization
       54.47% fails the band of 52 to 54%
     - slice +13.9, top +32.7; flat +14.1
     - 0
     - slice +10.9, top +10.1; flat +10.1
     - 0
     - 0
     - 5,434 um2 slice (54.47%), 1,304 um2 spine cells
     - Baseline at 740 ps
   * - G1
     - both levels, 3436086: slice outline 97.524 x 150.120 um, no latency floor
     - routed, views, own checks pass; sign-off then fails the top's fill port buffer
     - slice +18.1, top +49.1; flat +19.5
     - 0
     - slice +11.1, top +10.2; flat +9.2
     - 0
     - 0
     - 5,479 um2 slice (53.32%)
     - Release 2.0
   * - G2
     - top, 2aef5a1, on the slice of G1: the buffered input nets kept from repair
     - routed, views, own checks pass
     - top +47.4; flat +19.5
     - 0
     - top +10.2; flat +10.5
     - 0
     - 0
     - 1,267 um2 spine cells
     - Release 2.0
   * - S7
     - slice, 2aef5a1 (the slice of G1)
     - whole sign-off with a new record: SIGNOFF PASS, 42.71 mW (goal 47.9)
     - +18.1 (sign-off +22.8)
     - 0
     - +11.1 (sign-off +10.9)
     - 0
     - 0
     - 5,479 um2, 53.3%
     - Release 2.0
   * - T7
     - top, 2aef5a1, on the slice of S7
     - whole sign-off with a new record: SIGNOFF PASS, 175.54 mW (goal 195.7), 5.4054 Gpixel/s
     - +47.4 (sign-off +41.8)
     - 0
     - +10.2 (sign-off +9.1)
     - 0
     - 0
     - 1,267 um2
     - Release 2.0

   * - M6
     - both levels, d559dc3, fresh clone with an empty ``build/``
     - release 2.0: ``make signoff RELEASE=1``, SIGNOFF PASS at both levels at 740 ps with the
       release bars and the power goals, every own check, proof, comparison and check of the views
       passes; release 1.2 rebuilt from 1dec5ff
     - slice +22.8, top +41.8 (sign-off); flat +19.5
     - 0
     - slice +10.9, top +9.1 (sign-off); flat +10.5
     - 0
     - 0
     - 5,479 um2 slice (53.3%), 1,267 um2 spine cells; 42.71 and 175.54 mW
     - Release 2.0
   * - B1
     - both levels, fb78a0c: spare groups, revision tie pairs, SLVT clock cells at the top, routed
       clock balance aimed at 9 ps
     - routed, views, own checks pass; the top's sign-off passes timing with +3.3 ps on a core scan
       port into a slice
     - slice +15.9, top +8.6; flat +12.5
     - 0
     - slice +10.9, top +10.2; flat +9.7
     - 0
     - 0
     - 5,508 um2 slice (53.52%), 1,313 um2 spine cells
     - Runs B1 and B2
   * - B2
     - top, 5530af2, on the slice of B1: the balance aimed at 5 ps
     - routed, views, own checks pass
     - top +14.3; flat +10.5
     - 0
     - top +10.2; flat +9.7
     - 0
     - 0
     - 1,313 um2 spine cells
     - Runs B1 and B2
   * - S8
     - slice, 5530af2 (the slice of B1)
     - whole sign-off with a new record: SIGNOFF PASS, 42.58 mW (goal 47.9)
     - +15.9 (sign-off +20.3)
     - 0
     - +10.9 (sign-off +10.6)
     - 0
     - 0
     - 5,508 um2, 53.5%
     - Release 2.1
   * - T8
     - top, 5530af2 (B2), on the slice of S8
     - whole sign-off with a new record: SIGNOFF PASS, 175.12 mW (goal 195.7), 5.4054 Gpixel/s
     - +14.3 (sign-off +9.0)
     - 0
     - +10.2 (sign-off +8.5)
     - 0
     - 0
     - 1,313 um2
     - Release 2.1
   * - M7
     - both levels, ea66bdf, fresh clone with an empty ``build/``
     - release 2.1: ``make signoff RELEASE=1``, SIGNOFF PASS at both levels with the release bars
       and the power goals, every own check, proof, comparison and check of the views passes;
       release 2.0 rebuilt from d559dc3 with M6's GDS
     - slice +20.3, top +9.0 (sign-off); flat +10.5
     - 0
     - slice +10.6, top +8.5 (sign-off); flat +9.7
     - 0
     - 0
     - 5,508 um2 slice (53.52%), 1,313 um2 spine cells; 42.58 and 175.12 mW
     - Release 2.1
   * - R1
     - top, 7ec2fc9, on M7's routed top: metal-only change rev3
     - rehearsal: SIGNOFF PASS of ``ems_top-rev3`` with a new record
     - top +9.0 (sign-off); flat +9.9
     - 0
     - top +8.5 (sign-off); flat +9.7
     - 0
     - 0
     - no cell added, removed, resized or moved; 16 nets rerouted on M1 to M4
     - Metal-only ECO rehearsals
   * - R2
     - slice, 7ec2fc9, on M7's routed slice: metal-only change slice1
     - rehearsal: SIGNOFF PASS of ``ems_slice-slice1`` with a new record
     - +20.1 (sign-off); flat +10.5
     - 0
     - +10.6 (sign-off); flat +9.7
     - 0
     - 0
     - no cell added, removed, resized or moved; 18 nets rerouted on M1 to M5
     - Metal-only ECO rehearsals

   * - A1
     - top, 0a671ee, on M7's routed top and slices: release 2.2's top part alone
       (``make eco-grey-ems_top-alone``)
     - declaring V1 alone, stopped at the stage's layer check (M1 and M2 changed by the via's
       enclosures); declaring M1, V1 and M2, spliced with no net routed and no new router fault
     -
     -
     -
     - 0
     - 10 wiring faults and 7 violations, against the base's 12 and 8
     - no cell added, removed, resized or moved
     - Release 2.2
   * - S9
     - slice, 0a671ee, on M7's routed slice: release 2.2's slice part (change ``grey``)
     - whole sign-off of ``ems_slice-grey`` with a new record: SIGNOFF PASS, 42.58 mW (goal 47.9)
     - +20.3 (sign-off)
     - 0
     - +10.6 (sign-off)
     - 0
     - 0
     - no cell added, removed, resized or moved; 12 nets routed on M2 to M5
     - Release 2.2
   * - T9
     - top, 0a671ee, on M7's routed top with the slices of S9: release 2.2's top part
     - whole sign-off of ``ems_top-grey`` with a new record: SIGNOFF PASS, 175.14 mW (goal 195.7),
       5.4054 Gpixel/s
     - +9.0 (sign-off); flat +10.5
     - 0
     - +8.5 (sign-off); flat +9.7
     - 0
     - 0
     - no cell added, removed, resized or moved; one V1 moved, no net routed
     - Release 2.2
   * - M8
     - both levels, 896fb2b, fresh clone with an empty ``build/``
     - release 2.2: ``make signoff RELEASE=1``, release 2.1 rebuilt with M7's GDS and signed off,
       both parts of ``grey`` made and signed off, SIGNOFF PASS of ``ems_slice``, ``ems_top``,
       ``ems_slice-grey`` and ``ems_top-grey`` with the release bars and the power goals, every
       own check on both releases passes; release 2.0 rebuilt with M6's GDS; 87 min 2 s
     - slice +20.3, top +9.0 (sign-off); flat +10.5; new paths +201.7
     - 0
     - slice +10.6, top +8.5 (sign-off); flat +9.7; new paths +57.4
     - 0
     - 0
     - no cell added, removed, resized or moved; 42.58 and 175.14 mW
     - Release 2.2
   * - A0
     - both levels, abb96e8, fresh clone: the folded sources on release 2.2's outlines
     - baseline of the area recovery: routed, with the area table by class and the path classes
     - slice +15.8, top +23.2
     - 0
     - slice +11.1, top +7.1
     - 0
     - 0
     - slice 5,501.7 um2, 53.47%; spine 1,316.8 um2
     - Baseline of the area recovery
   * - N1
     - slice, abb96e8 with synthesis at high effort, registers free and delay cells for hold
     - routed on release 2.2's outline; sign-off's RTL check fails on 114 registers without a
       partner and passes with them listed as retimed; the placed slice is proved equal to its RTL
     - +16.9
     - 0
     - +11.0
     - 0
     - 0
     - 5,115.6 um2 (-7.0%), 50.84%
     - Baseline of the area recovery
   * - N2
     - both levels, 787d544: release 3.0's outlines, slice 96.552 x 144.990 um, 24 um spine
     - routed; slice: whole sign-off with a new record, SIGNOFF PASS (41.09 mW); top: the
       layout shares fail on a spare's reach (30.4 um), and sign-off's slew check on the south
       slices' ``scan_en`` pins (0.335 ns, at most 0.310)
     - slice +23.2 (sign-off); top +50.9
     - 0
     - slice +10.8 (sign-off); top +10.2
     - 0
     - 0
     - slice 5,127.8 um2, 53.24%, 13,999 um2; die 69,803 um2
     - Baseline of the area recovery
   * - N3
     - top, 6a7d02b: spare columns 4 um in from the slices' edges
     - routed; every project check passes (flat +19.9 setup, +9.2 hold; slices 4.1 to 11.2 ps
       ahead); spare reach 27.5 um
     - +51.7
     - 0
     - +10.2
     - 0
     - 0
     - spine 1,298.1 um2
     -
   * - N4
     - both levels, a3c384e: each slice's ``scan_en`` pin with a buffer of its own
     - routed; every project check passes; views and interface written, both GDS as M9's
     - slice +19.9, top +44.1; flat +19.9
     - 0
     - slice +10.9, top +10.2; flat +9.4
     - 328 at the top's first global route, 0 after repair
     - 0
     - slice 5,127.8 um2, 53.24%; spine 1,291.5 um2; die 69,803 um2
     - Release 3.0
   * - S10
     - slice, N4's layout
     - whole sign-off with a new record: SIGNOFF PASS, 41.09 mW (goal 47.9), 13,999 um2 (goal 14,300)
     - +23.2 (sign-off)
     - 0
     - +10.8 (sign-off)
     - 0
     - 0
     - 5,127.8 um2, 53.24%
     - Release 3.0
   * - T10
     - top, N4's layout with the slice of S10
     - whole sign-off with a new record: SIGNOFF PASS, 169.36 mW (goal 195.7), 69,803 um2 (goal
       72,000), 5.4054 Gpixel/s; an earlier run on the same layout failed only the check of the
       levels, because it started before S10 had written its report
     - +45.8 (sign-off)
     - 0
     - +9.3 (sign-off)
     - 0
     - 0
     - 1,291.5 um2
     - Release 3.0
   * - M9
     - both levels, df10230, fresh clone with an empty ``build/``
     - release run: SIGNOFF PASS of ``ems_slice`` and ``ems_top`` with the release bars, the power
       and die-area goals, release 2.2 rebuilt with M8's GDS, every own check passed; stopped at
       the last step, the integration tables, on the chain ports split over two edges; 69 min 31 s
     - slice +23.2, top +45.8 (sign-off); flat +19.9
     - 0
     - slice +10.8, top +9.3 (sign-off); flat +9.4
     - 0
     - 0
     - GDS as N4's; 41.09 and 169.36 mW
     - Release 3.0
   * - M10
     - both levels, f582c30, fresh clone with an empty ``build/``
     - release 3.0: ``make signoff RELEASE=1``, SIGNOFF PASS of ``ems_slice`` and ``ems_top`` with
       the release bars, the power and die-area goals, release 2.2 rebuilt with M8's GDS, every own
       check passed and the integration tables written; 76 min 46 s
     - slice +23.2, top +45.8 (sign-off); flat +19.9
     - 0
     - slice +10.8, top +9.3 (sign-off); flat +9.4
     - 0
     - 0
     - GDS as N4's; 41.09 and 169.36 mW
     - Release 3.0
   * - P1
     - top, 1bb71fa's pin plan with each stream's valid first and ready last
     - routed; top ports +24.4 at placement on ``ray0_ready``, +45.9 routed
     - +40.1
     - 0
     - +10.1
     - 464 at the first global route, 0 after repair
     - 0
     - not kept
     - Release 3.1
   * - P2
     - both levels, 1bb71fa with valid and ready at the inner end of each group
     - routed; the final stage stopped on a revision stub that an ECO net crossed, fixed in
       63a834d; whole sign-off of the top without a record: SIGNOFF PASS; every project check
       passed; views and interface written; slice GDS as release 3.0's
     - +56.7; top +56.2 (sign-off); flat +23.2
     - 0
     - +10.1; top +9.3 (sign-off); flat +9.3
     - 413 at the first global route, 0 after repair
     - 0
     - 1,291.9 um2
     - Release 3.1
   * - S11
     - slice, P2's layout (release 3.0's)
     - whole sign-off with a new record: SIGNOFF PASS, figures as S10's
     - +23.2 (sign-off)
     - 0
     - +10.8 (sign-off)
     - 0
     - 0
     - 5,127.8 um2, 53.24%
     - Release 3.1
   * - T11
     - top, P2's layout with the slice of S11
     - whole sign-off with a new record: SIGNOFF PASS, 169.34 mW (goal 195.7), 69,803 um2 (goal
       72,000), 5.4054 Gpixel/s
     - +56.2 (sign-off)
     - 0
     - +9.3 (sign-off)
     - 0
     - 0
     - 1,291.9 um2
     - Release 3.1
   * - M11
     - both levels, ef8810d, fresh clone with an empty ``build/``
     - release 3.1: ``make signoff RELEASE=1``, SIGNOFF PASS of ``ems_slice`` and ``ems_top`` with
       the release bars, the power and die-area goals, release 3.0 rebuilt with M10's GDS, the
       slice's GDS as release 3.0's, every own check passed and the integration tables written;
       53 min 52 s
     - slice +23.2, top +56.2 (sign-off); flat +23.2
     - 0
     - slice +10.8, top +9.3 (sign-off); flat +9.3
     - 0
     - 0
     - GDS as P2's; 41.09 and 169.34 mW
     - Release 3.1
   * - RT1
     - R64 top, 9a961e3, on the placed slice's abstract
     - route, and ``--only power,ir`` with the slices booked at 63.9 mW
     - +76.1 at placement
     - 0 at placement
     -
     - 483 tracks on 462 edges after repair
     - 0
     - die 248.238 x 338.580 um
     - R64 top: die, bump array and grid at placement
   * - D1
     - R64 slice, arrangement A, fa5f436 (``make r64-arrangements``)
     - global route, stopped with congestion (20% of the die over 100%, up to 144%)
     - +9.1 after the tree
     - 0
     -
     - 5 edges after 50 iterations
     -
     - logic 43.1% outside the band
     - Release 4.0, Arrangements A and B
   * - D2
     - R64 slice, arrangement B, the same
     - global route
     - +21.1 after the tree
     - 0
     -
     - 0
     -
     - logic 50.1% outside the band
     - Release 4.0, Arrangements A and B
   * - Q1
     - R64, both levels, 02dbae2
     - routed and signed off in trials: the slice's grid from 0.71% to 0.38% of VDD in three layouts,
       the top's scan enable slew repaired; layout shares failed on a channel spare group 30 um off
     - slice +23.7, top +36 (sign-off)
     - 0
     - slice +8.6 (sign-off)
     - 0
     - 0
     - 5,287.8 um2, 53.28%
     - Release 4.0, Grids and static drop
   * - Q2
     - R64, 8d1ff47
     - timing views from the delivered parasitics
     - as Q1
     - 0
     - as Q1
     - 0
     - 0
     - as Q1
     - Release 4.0, Clock
   * - Q3
     - R64, fc88e28, channel spares in their regions
     - routed; the check of the views read the eye outputs' hold at -0.6 ps at FF
     - slice +23.7 (sign-off)
     - 0
     - slice +11.2 (sign-off)
     - 0
     - 0
     - 5,314.4 um2, 53.44%, reach 24.3 um
     - Release 4.0, Other fixes on the way
   * - Q4
     - R64, 09fef5c, 18 ps more hold asked of the eye outputs
     - routed, every R64 check passed (``make r64-checks-all``)
     - top +36.0 (sign-off)
     - 0
     - top +8.8 (sign-off); views +18.5 at the eye outputs
     - 533 total congestion at first route
     - 0
     - top 1,298.0 um2
     - Release 4.0
   * - S12
     - R64 slice, Q3's and Q4's layout
     - whole sign-off with a new record: SIGNOFF PASS, 59.22 mW (goal 63.9), 17,203 um2 (goal 17,600)
     - +23.7 (sign-off)
     - 0
     - +11.2 (sign-off)
     - 0
     - 0
     - 5,314.4 um2, 53.44%
     - Release 4.0
   * - T12
     - R64 top, Q4's layout with the slice of S12
     - whole sign-off with a new record: SIGNOFF PASS, 241.91 mW (goal 259.7), 84,048 um2 (goal
       86,000), 5.4054 Gpixel/s
     - +36.0 (sign-off)
     - 0
     - +8.8 (sign-off)
     - 0
     - 0
     - 1,298.0 um2
     - Release 4.0
   * - M12
     - both products, 01ef493, fresh clone with an empty ``build/``
     - release 4.0: ``make signoff RELEASE=1``, SIGNOFF PASS of all four levels with the release
       bars, the power and die-area goals, the base's GDS as release 3.1's, every own check of both
       products passed; 84 min 24 s, the tables written after a fix of their script (dbe9ec9)
     - R64: slice +23.7, top +36.0 (sign-off); flat +23.7
     - 0
     - R64: slice +11.2, top +8.8 (sign-off); flat +8.8
     - 0
     - 0
     - base GDS as release 3.1's; R64 GDS as Q4's
     - Release 4.0

``signoff.csv`` holds the main figures of the last whole sign-off run of each level: S11 and T11,
which renewed it with ``--record`` for release 3.1, and S12 and T12, which added the R64
derivative's levels for release 4.0. Before them it held S10 and T10 of release 3.0,
S8 and T8 of release 2.1 and S9 and T9 of release 2.2's parts. The release run M11 gave the same
figures as S11 and T11, and M9 and M10 the same as S10 and T10.
The release runs M7 and M8 gave the same figures as S8 and T8, and M8 the same as S9 and T9. The rows of the rehearsals R1 and R2
(``ems_top-rev3`` and ``ems_slice-slice1``) left with them, and commit 91f6829 holds them. ``make signoff-figures``
writes it from the runs' reports, and sign-off's record check holds every later run to it within
its tolerances.
