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
8, squash latency 6, half mode 145). A third change, to the top's return
buffer, was called for by the top's global route in the closure pass
(section 3).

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
