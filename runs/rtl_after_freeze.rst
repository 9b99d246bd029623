.. ==========================================================================
.. rtl_after_freeze.rst - RTL changes allowed after the freeze
.. ==========================================================================

========================
RTL changes after freeze
========================

Two RTL changes were made after the freeze at 9863bc5, each called for by
a report of the first full pass. The bench, coverage and mutant checks of
both levels were run again on them (``signoff run --only
lock,design,bench,coverage,mutants``), and all passed with the figures of
the first pass (200 ops and 200 responses per 100 cycles, forward latency
8, squash latency 6, half mode 145). A third and a fourth change, both to
the top's return buffer, were called for by the top's global routes in the
closure pass (sections 3 and 4).

1. Register-file and SRAM clocks
================================

The bank's power run of the first full pass gave 15.0 of its 21.8 mW to
the three register files. Each takes 1.345 pJ at every edge of ``rclk`` and
``wclk`` by its Liberty view, whatever its enables are, and both clocks ran
every cycle:

.. code-block:: text

   u_store_queue.u_data_low.u_macro   fakeregfile_32x46  internal 4.853 mW  total 4.999 mW
   u_store_queue.u_data_high.u_macro  fakeregfile_32x46  internal 4.853 mW  total 4.996 mW
   u_load_queue.u_return_tags.u_macro fakeregfile_32x46  internal 4.838 mW  total 4.967 mW

``lsq_regfile_32x46`` now gates ``rclk`` with the read enable and ``wclk``
with the write enable, and ``lsq_ram_256x64`` gates the SRAM clock with its
access enable, each through ``lsq_clock_gate`` with ``scan_en`` opening the
gate in test. The macros keep their own enables, so the gate and the macro
agree in every cycle.

2. Unknown request data from an arbitrary start
===============================================

The power-off simulation passed from a zero start only. From a random start
(``+random_start +seed=3``) it failed at once:

.. code-block:: text

   ERROR:    48.9 ns [on sequence] unknown value in always-on state dut.u_bank0.u_request.cache_req_data
   ERROR:    50.0 ns [on sequence] cache0_req_data unknown
   POWER FAIL (502 errors) in 7 s

``data_valid`` could stand at 1 during reset, so the request data register
loaded the register file's unknown read data and kept it. The register's
clock gate now opens only outside reset, so the register loads only in
cycles that can set its valid. The simulation then passed from random
starts with seeds 3 and 7 and from a zero start, and CI runs it from a zero
start and from random starts with seeds 1 and 2.

3. Flush compare on the return path
===================================

At global route the top missed setup by 265.6 ps in ``func`` and 165.2 ps
in ``half`` at SS. The worst path leaves the response register of
``u_bank3``, passes its isolation clamp and crosses the die to
``lsq_return_buffer``, where the response's ``seq`` was compared with
``flush_seq`` (``dropped``). The compare then ran through ``offer_dead``,
``first_live`` and ``second_live`` to ``load0`` and ``load1``, the enables
of the result registers, about 15 logic levels after some 350 um of wire:

.. code-block:: text

   u_bank3/clk                  255.1
   u_bank3/rsp_data[89]         841.2
   ...                          XNOR/MAJ compare chain
   u_return.rsp1_data[38]/D    1819.6
   required                    1554.0
   slack                       -265.6 (VIOLATED)

A second group, from the ring's configuration bits through the clamp
enables into the same logic, missed its 1.111 ns bound by 105 ps.

The compare matters only while the flush guard (``guard_valid``) is high,
since ``dropped`` is 0 outside it. During the guard an arriving result is
no longer offered straight from the bank. It is stored in a free slot,
unless ``dropped`` removes it, and offered from the slot in the next
cycle. The offer is now

.. code-block:: systemverilog

   assign offer_valid = held | (in_valid & ~guard_valid);
   assign offer_dead  = held & |(killed & {~first_slot, first_slot});

so ``dropped`` feeds only registers (the slot valid bits, the slot order
and the return credits). A slot at or after the squash point is still
removed by ``killed`` in the flush cycle. The bank's two return credits
still match the buffer's two slots, so every arrival finds a free slot. A
result that arrives during the guard leaves one cycle later. No other
result is delayed.

A cone trace of the return stage alone (Yosys, combinational cells, from
bits 95 to 80 of every bank's response) reached ``offer_dead``,
``first_live``, ``second_live``, ``load0`` and ``load1`` before the change
and only ``dropped``, ``stored``, the credit count and the data
multiplexers after it.

The bench, coverage and mutant checks of the top were run on the change
(``signoff run signoff/freight_lsq.toml --only
lock,design,bench,coverage,mutants -j 3``) in a build folder, where the
lock check had no locked copy to compare with and was not applicable. The
power-off simulation was run from a zero start and from random starts with
seeds 1 and 2. All passed. Mutants were caught 27 of 30 and 18 of 20
(bars 26 of 30 and 14 of 20), and coverage reached 100% of lines and
99.6% of branches. The bench figures before the change (``make bench`` at
f75a596) and after it (the same, and the sign-off bench) are
listed below.

==============================  ======  ======  =====
Figure                          Limit   Before  After
==============================  ======  ======  =====
``ops_per_100_cycles``          >= 195  200     200
``responses_per_100_cycles``    >= 195  200     200
``forward_latency_cycles``      <= 9    8       8
``squash_latency_cycles``       <= 7    6       6
``half_ops_per_100_cycles``     stated  145     145
==============================  ======  ======  =====

Every directed case passed, among them ``r3_replaced_squash``,
``r4_result_flush``, ``model_same_edge_squash``, ``model_safe_head_flush``
and ``safe_lag_replay``. Two hand-made faults confirmed that the bench
reaches the new path: offering an arrival during the guard, and losing a
live arrival during the guard, each failed seven of the ten runs. The
surviving mutants are in the wait buffer, the predictor and the bank, none
in the return stage. The layout has not been rebuilt on this RTL, so the
setup figures above are still those of the closure pass.

4. Drop credit on the return path
=================================

At global route of run D the worst setup paths in ``func`` at SS include
the return buffers' credit counts, at
``u_return.g_buffer[3].u_buffer.owed[0]`` among others (*Top closure*,
section 4). The first reading of run D gave that endpoint -70.2 ps, but it
timed every wire at zero delay and was withdrawn, and the reading with the
flow's SPEF names the path without a figure of its own. After the change of
section 3 the drop compare still reached the credit count in the cycle of
the arrival. The path left a bank's response register, crossed the die,
compared the result's ``seq`` with ``flush_seq`` (``dropped``) and then ran
through ``in_freed``, the sum ``freed`` and the total ``total`` to ``owed``
and ``rsp_credit``.

A dropped result is now registered in ``drop_credit`` and counted in the
next cycle, beside the freed slots and the bypass:

.. code-block:: systemverilog

   drop_credit <= dropped;
   assign freed = {1'b0, slot_freed[0]} + {1'b0, slot_freed[1]} + {1'b0, bypass} + {1'b0, drop_credit};

The credit of a dropped result therefore reaches the bank one cycle later
than before. The credits of freed slots and bypassed results keep their
timing. The bank and the buffer share the two credits of ``RETURN_SLOTS``,
so the buffer's slots, ``drop_credit``, ``owed`` and ``rsp_credit`` hold at
most two between them. ``freed`` and ``total`` are then at most 2 and
``owed``, one less than a non-zero total, at most 1, and the 2-bit ``owed``
keeps its width. A bypass needs an empty buffer, so even in an unreachable
state ``freed`` is at most 3 and its two bits do not wrap.

The flush and power rules still hold. A credit held in ``drop_credit`` or
``owed`` is missing from the bank's return credit count, so the bank's
``idle`` stays low until it arrives. The drain before a change of mode, an
isolation or a bank hold therefore still waits for every return credit.
``drop_credit`` is cleared by the bank's reset with the rest of the buffer.

The arriving ``seq`` still feeds two registers of the buffer, the slot
order ``slot1_older`` through its own compare and the slot valid bits
through ``stored``. Both end a few gates after the compare and feed no
counter. The arrival's valid still reaches the credit count through the
offer, the arbiter's pop and the bypass, as before the change, but that
path holds no compare. A cone trace of the return stage alone (Yosys,
word-level cells, stopped at registers, from every bit of every bank's
response) reached ``owed`` and ``rsp_credit`` of each buffer before the
change. After it the trace reached only ``valid``, ``slot1_older``,
``slot_data``, ``drop_credit`` and the result data registers.

A proof of one buffer (SymbiYosys, induction, a script that is not part of
the repository) against a bank that sends
whenever it holds a credit, with any flush, guard and bank reset and a pop
whenever an offer stands, showed that the credits of bank and buffer always
add up to two, that ``owed`` stays at most 1 and that every stored result
finds a free slot. It failed when ``drop_credit`` was left out of ``freed``
and when the drop was also counted in its own cycle. The bench failed seven
of its ten runs on each of these two faults, so it reaches the delayed
credit.

The design, bench, coverage and mutant checks of the top were run on the
change one at a time (``signoff run signoff/freight_lsq.toml --only
design``, then ``bench``, ``coverage`` and ``mutants``, at 3 cores), each
in its own build folder. All passed:

.. code-block:: text

   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        14 of 14 items passed, 52 s
   PASS  coverage     3 of 3 items passed, 65 s
   PASS  mutants      2 of 2 items passed, 969 s

Coverage reached 100% of lines and 99.6% of branches. Mutants were caught
27 of 30 and 18 of 20 (bars 26 of 30 and 14 of 20). The draw and the
survivors are those of section 3, in the wait buffer, the predictor and the
bank, and no mutant was drawn in the new register. The bench figures before
the change (``make bench`` at c09bbb2) and after it (the same, and the
sign-off bench) are listed below.

==============================  ======  ======  =====
Figure                          Limit   Before  After
==============================  ======  ======  =====
``ops_per_100_cycles``          >= 195  200     200
``responses_per_100_cycles``    >= 195  200     200
``forward_latency_cycles``      <= 9    8       8
``squash_latency_cycles``       <= 7    6       6
``half_ops_per_100_cycles``     stated  145     145
==============================  ======  ======  =====

The top's synthesis in the flow (``make -f flow/freight_lsq/Makefile
cell_count``, in a build folder, on the placed bank's views) gave the
following counts of the top's own cells.

==============================  ======  =====
Figure                          Before  After
==============================  ======  =====
Own standard cells              24,874  24,848
Flops                           4,626   4,630
Flops of ``u_return``           988     992
Own cell area (um2)             3309.6  3303.4
==============================  ======  =====

The power-off simulation passed from a zero start and from random starts
with seeds 1, 2 and 7. From a random start with seed 3 it failed on the way
back on, while bank 3 was still in reset:

.. code-block:: text

   ERROR:  4369.0 ns [on again] cache3_req_data unknown
   POWER FAIL (501 errors) in 18 s

The same failure appears at c09bbb2, before the change, with seeds 4 and 6
(``cache3_req_data`` and ``cache2_req_data``), which the change passes.
Seeds 1, 2, 5, 7, 8, 9 and 10 and the zero start pass on both. The random
start draws every state element's value from one sequence in the order of
the state list, so the four new flops give each seed another start. At the
first unknown value the bank's ``cache_req_valid`` is 0 and the enable of
its request data register's clock gate is low. The failure lies outside the
return path and is left open. The layout has not been rebuilt on this RTL,
so run D was timed on the RTL before this change.
