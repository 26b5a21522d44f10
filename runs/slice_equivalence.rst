Slice equivalence
=================

The synthesized slice is proved equal to its RTL by ``make prove-slice``, with ``scan_en``
held at 0 and ``scan_out`` removed from both sides. The first setting of the proof did not end,
and the runs below decided the present one.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL, ``TAPS``
     - Setting
     - Result
   * - 1
     - before 4879580, 4
     - from power-up, no reset named
     - no answer after 4 minutes: no relation between the registers was found
   * - 2
     - before 4879580, 4
     - two cycles of ``rst_n`` low, unreset registers fixed
     - no answer at the 24-minute budget
   * - 3
     - 4879580, 3
     - two cycles of ``rst_n`` low, unreset registers free after the reset
     - equal, in 16 seconds
   * - 4
     - 4879580, 3, one XNOR of the filter made an XOR in the netlist
     - as run 3
     - no answer at the budget (21 minutes), with the changed gate named as the suspect, so the
       target failed

The data registers of the pipeline have no reset, by design, so the proof has to let them take
any value once the reset has been seen. Runs 1 and 2 also left about 50 registers of the
reference without a partner, which synthesis had dropped as unread, and that RTL still had a
read past the end of an array in the line buffer. Which of the two changes made run 3 succeed
was not separated.

Run 4 shows that a wrong netlist fails the target, but also that the checker named the fault
without proving it, so a faulty netlist costs the whole budget before it fails.
