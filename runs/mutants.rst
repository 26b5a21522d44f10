Mutant survivors
================

The sign-off run at f10926c left four mutants that no bench run caught: three at the top and one
in the slice. Each is listed below with the test that now catches it, or with the proof that it
cannot change anything that the interface description defines. The mutant records are in the
sign-off run's ``mutants/mutants.csv``.

Slice: latitude stage 5, bit 6 of x
-----------------------------------

Mutant 20 of ``ems_slice`` inverts bit 6 of ``in_x + y_shifted`` in ``ems_cordic_step.sv`` line 47
(the branch taken for y >= 0) of ``u_angle.g_lat[5].u_stage.u_step_first``, which is latitude
iteration 11. The latitude chain uses x only to update y, so an error of 64 in x reaches y only
where x crosses a multiple of 2^12 to 2^16 in iterations 12 to 16, and then changes the result only
where y is 0 or -1 in a later iteration. A search over 10^6 random directions against the model
with the same fault found eight rays whose row fraction changes by one.

The clamp run of both benches now ends with these eight rays (``LATE_LATITUDE_RAYS`` in the case
generator). On a copy of the RTL with the fault applied to that one instance, the slice bench fails
and the unchanged RTL passes::

   signoff run signoff/ems_slice.toml --only bench -j 2 --out build/bench_mut/slice
   FAIL  bench        12 of 13 items passed, 17 s
           fail run/test=clamp: BENCH FAIL clamp: line 2309: pix_data miss 0 marks a1 rgb 1ccafdd4,
           expected miss 0 marks a1 rgb 1c9b09d5 (ray of line 2269)

   signoff run signoff/ems_slice.toml --only bench -j 2 --out build/bench_real/slice
   PASS  bench        13 of 13 items passed, 17 s

Top: latitude stage 6, bit 6 of the shifted x
---------------------------------------------

Mutant 0 of ``ems_top`` holds bit 6 of ``x_shifted`` at 0 in ``in_y + x_shifted``
(``ems_cordic_step.sv`` line 49) of ``u_slice0.u_angle.g_lat[6].u_stage.u_step_first``. That
operand is x shifted right by 13, so its bit 6 is bit 19 of the latitude x. The longitude chain
starts at iteration 1, so its gain is 1.1644 and not 1.6468, and the largest latitude x, for a ray
of (-2, -2, -2), is 307,834, well below 2^19 = 524,288. Every ray component is a 16-bit Q1.14
value, so no input of any kind sets the bit, and the mutant changes no output.

``make prove-mutants`` proves this on the RTL of ``ems_angle`` with every register clocked on
every step: 16 steps after any state, for any ray inputs, bits 21 to 19 of
``g_lat[5].u_stage.out_x`` (the x that enters stage 6) are zero. The solver finishes in about
45 seconds (``SAT proof finished - no model found: SUCCESS!``). The same proof of bits 21 to 18
fails with a counterexample, as it must, since the latitude x exceeds 2^18.

Synthesis keeps the bits. The slice's register list of the sign-off netlist shows
``u_angle/g_lat[5].u_stage/out_x[19]`` to ``[21]`` as kept flip-flops behind the stage's clock
gate, and likewise in the other latitude stages, because synthesis cannot derive the range of x.

Top: read data cleared after an update
--------------------------------------

Mutant 90 of ``ems_top`` holds ``state == UPDATE_DONE && !update_sync`` at 1 in
``ems_reg_file.sv`` line 197, so ``reg_rdata`` is cleared in every cycle in which no access
captures it. The interface description defines ``reg_rdata`` only in the cycle of ``reg_ack``,
and every acknowledge is set on the same edge as the read data by the same branch, so the value
there is unchanged.

``make prove-mutants`` writes the mutant as a second copy of the register file and proves with an
unbounded property check (``abc pdr``) that both copies give the same ``reg_ack``, the same
``reg_rdata`` whenever ``reg_ack`` is high, and the same update and counter handshakes, for any
inputs after a reset. The proof converges in under a second. The same harness fails on a mutant
that returns the register contents for a write, as it must.

Top: update start in the blocked request
----------------------------------------

Mutant 92 of ``ems_top`` holds ``update_start`` at 1 in ``update_start && update_sync``
(``ems_reg_file.sv`` line 94), so every request, not only an update, waits while the synchronized
update acknowledge is high. That acknowledge is never high when the idle register file can take a
request. A core reset during an update can make the core copy the same update twice, but the
second acknowledge falls as soon as the configuration side drops the update request. The next
request is taken only after ``reg_req`` has been seen low for one cycle, and by then the
synchronized acknowledge is low again. A configuration reset of at least three cycles drains it
as well.

``make prove-mutants`` proves this on both clocks for the register file and its mutant, the core
side of the update handshake and both reset synchronizers. The clock ``clk`` changes on every step
and each level of ``cfg_clk`` lasts 11 steps or more, which covers every configuration clock
period of 11 core cycles or more (10 ns against 889 ps is 11.25). Each reset may start at any step
and is held for three edges of its clock, and the requester holds a request until ``reg_ack``, as
the register port protocol requires. Both copies give the same ``reg_ack``, the same
``reg_rdata`` whenever ``reg_ack`` is high, and the same update and counter handshakes. The proof
(``abc pdr``) passed in 9 to 14 minutes in three runs, which is most of the time of ``make
prove-mutants``. The same harness fails in under 20 seconds on a mutant that returns the register
contents for a write, as it must.

No bench can catch the mutant, but the top bench now checks the answer time that it would change.
The registers run starts a core reset of four cycles 0 to 63 core cycles after an UPDATE request
rises, in steps of one, and up to 124 in steps of four, which puts the reset in every phase of
the update handshake and under the reads that follow. After each update's ``reg_ack`` it reads
``ID`` and ``MAP_WIDTH`` as early as the protocol allows. Every plain read and write of every run
must now be answered within the two cycles that the interface description gives. Before, a plain
read was allowed 41 cycles in most checks and three in the timed ones, and a write eleven.

The unchanged RTL and the mutant both pass, as the proof predicts. A copy of the RTL whose plain
accesses answer one cycle late (``take`` also waits for ``request`` of the cycle before) fails,
and the bench before this change passed it. The second run below is in a copy with mutant 92
applied, the third in a copy with the late answer::

   signoff run signoff/ems_top.toml --only bench -j 2 --out build/bench_real/top
   PASS  bench        15 of 15 items passed, 18 s
   [top] core resets during an update: plain reads after it in at most 2 cfg cycles

   signoff run signoff/ems_top.toml --only bench -j 2 --out build/bench_mut/top
   PASS  bench        15 of 15 items passed, 18 s
   [top] core resets during an update: plain reads after it in at most 2 cfg cycles

   signoff run signoff/ems_top.toml --only bench -j 2 --out build/bench_late/top
   FAIL  bench        0 of 11 items passed, 17 s
           fail run/test=registers: BENCH FAIL registers: access to 0x0000 (write 0): no reg_ack
           within 2 cfg cycles

.. list-table::
   :header-rows: 1

   * - Bench
     - Registers run
     - Bench check
   * - before
     - 0.04 s
     - 17 s
   * - after
     - 0.16 s
     - 18 s

The bench check's time is mostly the simulator's build. The counter read limit is 40
cycles. The interface description gives about six for a counter read, and every counter read of
the bench takes five, but a core reset holds a read off for its own length and 48 core cycles more,
so no exact bound can be checked.

Sign-off mutant counts
----------------------

The counts come from sign-off's own mutant check at commit 9367d5e::

   signoff run signoff/ems_slice.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff_mut/slice
   signoff run signoff/ems_top.toml --only lock,design,bench,coverage,mutants -j 3 --out build/signoff_mut/top

.. list-table::
   :header-rows: 1

   * - Level
     - Group
     - Survivors at f10926c
     - Survivors at 9367d5e
   * - ``ems_slice``
     - all (30)
     - 1
     - 0
   * - ``ems_slice``
     - control (20)
     - 0
     - 0
   * - ``ems_top``
     - all (30)
     - 1 (mutant 0, unobservable, proved)
     - 1 (the same)
   * - ``ems_top``
     - control (20)
     - 2 (mutants 90 and 92)
     - 2 (90 and 92, both proved unobservable)

Both mutant checks pass their bars. The top's run was repeated after the bench change, with
``--out build/ci/top_function``, and caught 29 of 30 and 18 of 20, as before. Its lock, design,
bench and coverage groups passed. Sign-off's own check still lists mutant 92 as a survivor,
because its proof of about a minute does not decide it. The slice's run was not repeated, since
nothing of the slice changed.

Slice, release 1.2: held SRAM word kept through a write
-------------------------------------------------------

Mutant 6 of ``ems_slice`` in the whole sign-off run S6 inverts ``write_enable`` in
``write_enable && write_address == held_address`` (``ems_sram.sv`` line 32) of
``u_line_buffer.u_bank_p1_b2``. That wrapper then keeps its held word when a fill beat rewrites
it, and a later read of the word returns the old texels, so the mutant does change the pixels. No
run of the benches, which are fixed at release 1.1, catches it. The comparison bench reads a held
word after a beat has rewritten it 627,790 times in 8,000,320 cycles, and ``make compare-slice`` runs this mutant, in that bank alone, as a copy that
must fail. It fails in cycle 52 (the record Slice comparison). Sign-off's mutant check passes its
bars with the survivor: 29 of 30 caught in all and 20 of 20 in control logic.

Top: quiet time after a core reset, release 2.0
-----------------------------------------------

The sign-off run T7 at 740 ps left one more control mutant at the top. Mutant 110 holds bit 5 of
``quiet_count - 6'd1`` at 0 (``ems_config_core.sv`` line 43), so the count drops from 48 to 15 at
its first step and the core opens both handshakes 16 cycles after a core reset instead of 48. The
interface description states the 48 cycles. In the locked runs the shorter quiet time changes the
hold register only after the configuration side has captured it (1.27 ns after, in
``resets_740``), so no bench run fails.

The probe of ``make check-reset-aim`` checks the stated quiet time: after each core reset neither
acknowledge may rise and neither handshake may load within 48 cycles. The target runs
``resets_740`` on the RTL, which passes with the handshakes opening after 48 cycles, and on a copy
with mutant 110, which must fail the check::

   reset-aim: resets_740 at 0.740 ns on a copy whose handshakes open 16 cycles after a core reset
   QUIET FAIL core reset released at 786.990 ns: counter copy after 17 cycles, inside the 48 quiet cycles

Mutants 0, 90 and 92 survive T7 as they did before, with the proofs above. A quiet time between 18
and 47 cycles would pass ``resets_740``, because the next request of that run comes later. The
locked ``registers`` run catches a quiet time of 47 cycles when the probe is bound into it, but
``make check-reset-aim`` runs ``resets_740`` alone.
