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
