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
closure pass (sections 3 and 4). A fifth and a sixth, to the top's report
pick and its bank credits, were called for by run K's global route, and
the squash latency is now 7 (section 5). The power-off simulation's
failure on the way back on, left open in section 4, came from the bench's
start state and was mended in the bench, with no RTL change (section 6).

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

5. Report register and credit charges
=====================================

At global route of run K (*Top closure*, section 5) the top missed setup
by 94.0 ps in ``func`` at SS, with 745 failing endpoints, and by 49.6 ps in
``half``, with 86. The worst path to every failing endpoint was listed in a
single-corner session per mode that loads run K's database, its slow SPEF
and the bank's views as ``scripts/stage_timing.sh`` does, and gives the same
worst slacks and counts. The paths were grouped by start and end. Two
groups hold logic right after a long wire that can be registered without
moving a figure past its limit, and both were changed. The other groups are
listed in section 5.3.

5.1 Report register
-------------------

The worst group leaves a bank's report register and reaches the ordering
control's squash, flush, training and safe-head registers through the
east clamp, the wire to the ordering control and the whole report pick in
one cycle:

.. code-block:: text

   u_bank3/clk                                      247.5
   u_bank3/report_data[16]                  513.5   761.1
   u_iso3_south.g_bit[118].u_and/Y           22.8   784.2
   rebuffer11746/Y                                  968.0
   ...                                              MAJ chain of the seq compares
   u_order_control.flush_seq[0]/D                  1594.3
   required                                        1500.3
   slack                                            -94.0 (VIOLATED)

The report's 513.5 ps include the bank's tree of about 258 ps, so the bank
sends its report about 255 ps after its register clock, inside its 750 ps
output budget. Outside the bank the path takes the clamp (22.8 ps), 264 ps
of wire and repeaters over about 200 um, and 546 ps of logic in 18 levels,
mostly the 16-bit sequence compares between the four reports and against
the pending and latest squash points. The bank's budget (*Freight-LSQ
load-store ordering queue*, section 5.4) left the top about 200 ps for the
pick. The capture clock arrives about 53 ps before the bank's registers.
The group holds 52 endpoints, from ``u_bank3`` and ``u_bank2``, listed
below.

==================================  =====  ===========
Endpoints                           Count  Worst slack
==================================  =====  ===========
``flush_seq``                       16     -94.0 ps
``squash_valid``                    1      -85.4 ps
``train_load_opid``                 7      -76.4 ps
``train_store_opid``                8      -72.7 ps
``guard_count``                     2      -59.5 ps
``squash_data``                     1      -56.7 ps
``op_safe`` (output stage)          16     -54.7 ps
``flush_valid``                     1      -51.3 ps
==================================  =====  ===========

``lsq_order_control`` now registers each bank's report valid and data
where they arrive (``held_valid`` and ``held_data``), and the pick, the
acceptance compares and the safe-head compare read the registers. The data
register loads only with its valid, because a bank's report data has no
reset and is unknown after power-on once its clamp opens. The pick and the
squash, flush and training registers move from cycle 5 to cycle 6, and
``squash_valid`` rises in cycle 7, the specification's limit. The bank is
unchanged.

The flush guard keeps its three cycles. A bank applies a flush one cycle
after the flush register is loaded, so only reports from compares up to
the flush cycle can name a flushed load. They reach the pick in the second
and third guard cycles and are discarded there. The output stage of the
safe-head delay line is still lowered at the edge that loads the flush
register, so ``op_safe`` keeps its exact values relative to the flush
cycle. ``op_head`` passes a store two cycles after dispatch, so the banks'
safe head passes it eight cycles after dispatch, while its squash takes
effect in every bank six cycles after dispatch, one cycle later than
before.

5.2 Credit charges
------------------

The largest group, 423 endpoints from -87.3 ps, runs from the crossbar
valid of bank 3 to the crossbar data registers of all four banks. The
valid register was placed in the west column, beside the dispatch head
that also reads it, and the credit check of bank 3 sat by its counter near
the bank, where the bank's freed counts arrive. The path crosses the die
three times, as the x positions of its cells in run K's database show:

.. code-block:: text

   u_dispatch.bank_op_valid[3]/CLK                  510.8   x  47 um
   u_dispatch.bank_op_valid[3]/QN            56.9   567.6
   _30896_/A (credit check of bank 3)               779.1   x 348 um
   _31040_/Y (end of the arbitration)              1254.3   x  67 um
   u_dispatch.bank_op_data[441]/D                  1583.9   x 248 um
   required                                        1496.6
   slack                                            -87.3 (VIOLATED)

Wire and repeaters take 642 ps of the path and logic 375 ps in 13 levels,
and the launch clock arrives 53.5 ps after the capture clock. The first
crossing alone, from the valid register to the credit check, takes
211.5 ps over about 300 um. Three clock-gate enables of the dispatch
queues (down to -56.7 ps) go through the same check.

``lsq_dispatch`` now keeps the charges of each bank's credit counters in
registers of their own (``store_sent`` and ``load_sent``), loaded at the
edge that loads the crossbar register from the same arbitration, in place
of the crossbar valid and kind bit. The counters and their checks read
only these registers and their bank's freed counts, so the check can sit
by its counter without the wire from the valid register. Every value is
as before. A 1-step induction (Yosys ``sat -tempinduct``, on the dispatch
with every input free) proved that ``store_sent`` and ``load_sent`` always
equal the crossbar valid and'ed with the kind bit, and it failed when the
kind was left out of ``load_sent``.

5.3 Other groups
----------------

The following table lists every group of run K's failing endpoints in
both modes. Logic, wire and skew are those of each group's worst path, and
skew is the launch register's clock arrival less the capture register's
(for a bank, its pin plus the bank's 258 ps). Two return endpoints are
counted twice, because the configuration bits reach them as well.

==================================================  =====  =====  ========  =====  =====  =====  ========================================
Start and end                                       Func   Half   Worst     Logic  Wire   Skew   Cause
==================================================  =====  =====  ========  =====  =====  =====  ========================================
bank reports to the ordering control (5.1)          52     0      -94.0 ps  546    264    53     RTL, pick after the wire, changed
bank 3 crossbar valid via its credit check (5.2)    426    0      -87.3 ps  375    642    54     RTL and placement, one valid read at
                                                                                                 both ends, changed
bank responses to the return registers              79     0      -56.8 ps  385    425    57     RTL, return offer and arbiter after the
                                                                                                 wire, left
flush point, predictor SRAM, valid to clock gates   33     34     -49.6 ps  499    384    129    flow, gates early in the tree
wait-buffer offers to the crossbar data             2      35     -39.8 ps  636    331    57     RTL, logic depth of the arbitration
crossbar valid to the dispatch head                 7      7      -38.0 ps  510    473    74     placement, the head reads crossbar
                                                                                                 registers placed toward the banks
north clamp enables to ``cache2_*``, ``cache3_*``   137    0      -31.5 ps  11     454    n/a    flow, one enable tree of fanout 111 from
                                                                                                 the south strip
reset synchronizer to ``op0_ready``, ``op1_ready``  2      2      -20.9 ps  50     539    1      flow, port gate at the end of the reset
                                                                                                 tree
``rsp0_ready`` to ``rsp1_data``                     0      1      -10.9 ps  232    267    70     port budget and the return arbiter
flush point to the wait buffers' decay registers    7      7      -10.6 ps  533    389    70     RTL and skew, flush compare
configuration bits via the clamps to ``rsp1_data``  2      0      -4.2 ps   473    500    n/a    flow, clamp enables into the return path
==================================================  =====  =====  ========  =====  =====  =====  ========================================

The return group was left because registering a bank's response on
arrival adds a cycle to every forwarded load (8 to 9, the limit) and to
the loop of each bank's two return credits, which are fixed in the bank.
Neither was tried. Its two slot-order endpoints (-54.3 ps) carry 748 ps
of logic after a short wire. The gate group would pass with its clock
gates at their registers' arrival. The two clamp-enable groups are bound
by 1.111 ns across the clocks and carry a single gate after their wire.
The ring's shift registers, fed from ``ring_shift``, meet their 4 ns
budget with +5465.4 ps and are not among the failing endpoints.

5.4 Verification
----------------

The bench (``tb/run_bench.sh``, 10 runs, 3 threads) passed on the RTL of
commit 43b4dcd, after the report register alone and after both changes.
The sign-off bench on both changes gave the same figures as the last
column.

==============================  ======  ======  ===========  =====
Figure                          Limit   Before  Report only  Both
==============================  ======  ======  ===========  =====
``ops_per_100_cycles``          >= 195  200     200          200
``responses_per_100_cycles``    >= 195  200     200          200
``forward_latency_cycles``      <= 9    8       8            8
``squash_latency_cycles``       <= 7    6       7            7
``half_ops_per_100_cycles``     stated  145     145          145
==============================  ======  ======  ===========  =====

Every directed case passed, among them ``r3_replaced_squash``,
``r4_result_flush``, ``model_same_edge_squash`` and
``model_safe_head_flush``. The power-off simulation passed from a zero
start and from random starts with seeds 1 and 2, after the report register
alone and after both changes. The design, bench, coverage and mutant checks
of the top were run one at a time (``signoff run signoff/freight_lsq.toml
--only design``, then ``bench``, ``coverage`` and ``mutants``, at 3 cores),
each in its own build folder, after the report register alone and again
after both changes. All passed. The second set gave:

.. code-block:: text

   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        14 of 14 items passed, 46 s
   PASS  coverage     3 of 3 items passed, 66 s
   PASS  mutants      2 of 2 items passed, 917 s

Coverage reached 100% of lines (828 of 828) and 99.6% of branches (283 of
284). The branch left is the safe-head lowering at the pick, as before the
change. Mutants were caught 27 of 30 and 18 of 20 (bars 26 of 30 and 14 of
20), and the survivors lie in the wait buffer, the predictor and the bank,
as in section 4. One mutant was drawn in the report data register and
was caught, and none in the charge registers. After a comment was
reworded in ``lsq_order_control``, the design and bench checks were run
once more and passed with the same figures.

A hand-made fault confirmed that the bench reaches the late reports: with
the pick's guard cut to its first two cycles, five of the ten runs failed,
the first with ``squash at seq 1436, which is not in flight``. Loading the
report data in every cycle passed the power-off simulation, which restores
the east banks' state with known values, so the simulation does not reach
the unknown report data.

By run K's figures, and not measured, the worst report path would have
about +180 ps of slack with the report register beside the bank and about
+360 ps with it beside the pick. The credit path gains up to the 211.5 ps
of its first crossing where the charge registers are placed by their
counters.
``func`` would then be limited by the return group (-56.8 ps) and ``half``
is unchanged at -49.6 ps.

The layout has not been rebuilt on this RTL. The protocol pipeline model
still picks a bank's report in the cycle after the bank registers it, so it
does not include the top's report register and was not run again. The
design review's cover for the squash latency and the README's table still
give 6 cycles. The top's synthesis in the flow was not run, so its cell
count is not given here. The RTL adds 140 flops, 132 for the reports and 8
for the charges.

6. Unknown request data on the way back on
==========================================

Section 4 left open a failure of the power-off simulation from random
starts. It appears on the way back on, while the east pair is still held in
reset. At f3e4fd8 it came from a random start with seed 5, and from 8 of
the 30 seeds 11 to 40. The seed that fails moves whenever the state list
changes (section 4). Seed 5 gave:

.. code-block:: text

   ERROR:  4349.0 ns [on again] cache2_req_data unknown
   ERROR:  4350.1 ns [on again] cache2_req_data unknown
   POWER FAIL (501 errors) in 22 s

6.1 Cause
---------

When the rail returns, the bench deposits a value in every flop, latch and
register-file word of the east pair, and then starts the pair's clocks. In
seed 5 the held read index of bank 2's store queue
(``read_entry_held``, 5 bits) came up at 25, beyond the last of the 24
payload entries, so the store tag read through it (``read_tag``, 41 bits)
is unknown in simulation. The request register would take that tag only at
an edge that its clock gate passes. The gate's enable,
``(data_valid | send_valid) & ~reset``, was 0, because the bank was held
in reset, but the deposit had left the gate's latch at 1. The bank's clock
was low, so the latch was transparent and should have followed its enable.
Icarus evaluates a latch only when one of its inputs changes, and none did,
so the gate passed the first edge and ``cache_req_data`` took the unknown
tag in bits 118 to 78. The register loads again only with a request. The
unknown therefore stayed through the hold and until the bank's first
request, and reached the port when the *East held* write opened the north
clamps.

The trace of seed 5 at f3e4fd8 gives the following values for bank 2. The
last two rows come from a run in a build folder that kept the bench going
past its error limit.

==========  ==================================================================
Time (ns)   Event
==========  ==================================================================
4123.7      VDD_SW restored, deposit with ``reset`` 1, ``data_valid`` 1, gate
            enable 0, gate latch 1 and ``read_entry_held`` 25
4123.852    first edge, ``cache_req_data`` bits 118 to 78 unknown
4348.7      ``clamp_pass_north`` 11 at the *East held* update
4349.0      first error at ``cache2_req_data``
4617.6      ``bank_reset`` of banks 2 and 3 falls
5741.8      first request of bank 2, ``cache_req_data`` known again
==========  ==================================================================

In the other failures that were traced the deposit left a bank's reset
synchronizer released (``stage2_n`` at 1) although its ``rst_n`` was low.
The bank then counted as out of reset until the first edge, and the gate
passed that edge with its enable at 1. Seed 3 at 5a1ff93 (bank 3, index
28) and seed 6 at c09bbb2 (bank 2, index 27) failed this way, and seed 4
at c09bbb2 (bank 3, index 29) through a latch, as seed 5 does. In seed 21
at f3e4fd8 a released synchronizer let the result register of bank 3 take
an unknown register-file read at the second edge. The return buffer's free
slot follows the bank's output, so the unknown entered always-on state when
the south clamps opened:

.. code-block:: text

   ERROR:  4350.1 ns [on again] unknown value in always-on state dut.u_return.g_buffer[3].u_buffer.slot_data[0]

Neither state can arise in the silicon. The bank's reset synchronizer
clears asynchronously, and ``bank_rst_n`` is low from the *East off* write
until after the rail returns, so the bank's reset is asserted as soon as it
has supply. A transparent latch follows its input, so the request gate stays
closed. The request register then holds 0s and 1s from power-up until its
first request, which the interface allows while ``cacheB_req_valid`` is
low. The design and the on sequence do what the architecture asks (hold
the bank in reset, open the clamps while it is held, then release it). The
check follows the requirement that a four-state simulation shows no unknown
at any block output, and was not changed. The bench's start state was at
fault.

No change at the top would remove the failure. Opening the clamps later
or holding the banks longer does not help, because the unknown stays until
the bank's first request, 1,124.2 ns after the reset's release in seed 5.
Masking the east pair's ``cache_req_data`` with its valid would add 240
AND2 cells and a fan-out of 120 from each valid on the cache-port path, to
hide a value that the silicon cannot produce.

6.2 Fix
-------

``power_state.py`` now also writes the tasks ``settle_always_on`` and
``settle_east``. Each sets every flop with an asynchronous reset to its
reset value while that reset is asserted, in two passes because a bank's
reset comes from the top's synchronizer. Each then sets every clock-gate
latch whose clock is low to its input, ``ENA | SE``. The bench calls both
after the deposit at time zero, and ``settle_east`` after the deposit at
the rail's return, while the east pair's clocks are still stopped. The
design holds 22 flops with an asynchronous reset and 558 clock-gate
latches, 8 and 270 of them in the east pair. Every other value keeps its
random draw.

.. code-block:: text

   power_state: 2726 always-on flops and latches (18341 bits), 8 macro read registers, 2490 east-pair elements, 14 memories, 24 without deposit, 22 asynchronous resets and 558 latches settled
    5949.8 ns [four banks again] 250 operations, 297 loads answered in all
   checked 5723 cycles, 2726 always-on flops and latches (18341 bits), 8 always-on memories
   POWER PASS in 27 s

6.3 Verification
----------------

The power-off simulation was run at f3e4fd8 before and after the change.
The results are listed below.

======================  =========================================  ========
Start                   Before                                     After
======================  =========================================  ========
zero                    pass                                       pass
seeds 1 to 4            pass                                       pass
seed 5                  fail, ``cache2_req_data`` at 4349.0 ns     pass
seeds 6 to 10           pass                                       pass
seeds 11 to 40          8 fail (13, 19, 21, 22, 23, 29, 36, 38)    30 pass
======================  =========================================  ========

Three faults confirmed that the bench still reaches the cause. The request
gate's enable without ``~reset``, the fault that section 2 mended, in a
copy of the bank RTL in a build folder, failed seeds 1, 2, 4, 5, 6 and 7,
at 40.0 ns in bank 0 or 1, at 549.3 ns in bank 2 and at 4349.0 and
4359.0 ns on the way back on. The zero start and seeds 3, 8, 9 and 10
passed. The bench without ``settle_east`` at the rail's return is the bench
of f3e4fd8, which fails as listed above. Each clamp group forced open
(``+bad_clamp``, zero start) failed at 3283.7 ns, when VDD_SW went off.
``power_state.py`` stopped with an error on a copy of the design's JSON
with one latch's enable polarity inverted, and on another with a constant
reset value replaced by a net.

The held index of the store queue can still stand beyond its 24 entries
after power-up and read unknown in simulation. It reaches no output while
the request gate is closed in reset, and the bank was not changed. No RTL
was changed, so the bench, coverage, mutants and sign-off were not run
again, and the top's cell count is unchanged. CI now runs the power-off
simulation from a zero start and from random starts with seeds 1, 2, 5 and
21, the last two of which failed before the change. No gate-level
power-off simulation was run.

7. Return entries and held banks
================================

At global route of run P (the flow of ddd1ad4 on the RTL of 2d9201c,
with bench changes only after it) the top missed setup by 68.1 ps in
``func`` at SS, with 208 failing endpoints, and by 39.5 ps in ``half``,
with 77. The figures come from the stage timing reports of that global
route, one session for each mode with the flow's SPEF. Three groups end in
the return stage and one in the crossbar data, and these four were changed
on the RTL of ba8549a. Two other groups were left (section 7.4).

7.1 Cause
---------

The worst group leaves the response register of ``u_bank3``, crosses the
die and then passes the return buffer's offer and the rotating pick before
the result register. The pick's one-hot select fans out to the 96 bits of
both result registers:

.. code-block:: text

   u_bank3/clk                                       254.6
   u_bank3/rsp_valid                         486.3   741.0
   u_iso3_south.g_bit[101].u_and/Y            20.9   761.9
   ...                                               offer and pick, 6 levels
   place10264/Y (fanout 15)                   92.5  1197.3
   _25411_/Y (AO222x2)                        73.2  1307.1
   u_return.rsp1_data[69]/D                         1575.8
   required                                         1507.6
   slack                                             -68.1 (VIOLATED)

The bank sends its result 741.0 ps after the edge, inside its 750 ps
output budget, so the top keeps about 770 ps for the clamp, the wire, the
offer, the pick and the fan-out. The second group starts at a slot order
register of the return buffer and runs through the buffer's slot select,
with fan-out trees of 26 and 12, to the same result registers. The third
starts at the result port's ready and reaches the return credit through
the arbiter's pop and the sum of freed slots:

.. code-block:: text

   u_return.g_buffer[2].u_buffer.slot1_older/CLK            538.3
   place10521/Y (slot select, fanout 26)                   1023.8
   _26113_/Y (AO222x2)                             143.0   1286.9
   u_return.rsp1_data[40]/D                                1561.2
   slack                                                    -39.5 (VIOLATED)

   rsp1_ready (500 ps input delay)                         1016.5
   _30019_/Y (AO22x2, pop of bank 3)                       1223.0
   u_return.g_buffer[3].u_buffer.rsp_credit/D              1547.9
   slack                                                    -26.0 (VIOLATED)

Section 5.3 left the return group because a register on arrival adds a
cycle to every forwarded load, 8 to 9, the limit, and to the loop of each
bank's two return credits. That loop is 4 cycles from the bank's select to
the credit's return to its count, so two credits carry exactly the half
result per cycle and bank that the load stream needs for 200 results per
100 cycles. A fifth cycle would cap the block at 160.

7.2 Return entries
------------------

Each return buffer now registers every arrival. It has an offer register
and ``RETURN_SPARES`` (3) spares, ``RETURN_ENTRIES`` (4) entries in all. An
arrival goes to the offer register when that register is free or leaving
and no spare is held, and otherwise to the free spare of lowest index. The
offer register refills from the oldest spare by an arrival-order matrix, so
it is empty only while every spare is. The arbiter and the result
registers read only the offer registers, and the data of a free spare
follows the bank output as before. The bank and its interface are
unchanged.

The return credit no longer waits for the result to leave. Every arrival,
kept or dropped, brings its credit to the buffer's ``owed`` count. A
credit goes back while the entries held, together with every credit that
the bank may still spend, fit in the four entries. The rule reads only
registered counts and the arrival's valid:

.. code-block:: systemverilog

   assign offer_valid = head_valid & ~head_dead & ~flush_valid;
   assign head_leave  = pop | (head_dead & ~flush_valid);
   assign head_take   = ~head_valid | head_leave;

   assign send = (in_valid | (owed != '0))
               & (SUM_WIDTH'(occupied) + SUM_WIDTH'(RETURN_SLOTS) < SUM_WIDTH'(RETURN_ENTRIES) + SUM_WIDTH'(owed));

A result arriving while at most one entry is held returns its credit at
the arrival edge, as a bypassed result did before, so the credit loop keeps
its 4 cycles and each bank its half result per cycle. The results leave one
cycle later than before. With one spare (two entries) the rule can return
no credit on arrival, and the load stream fell to 133 results per 100
cycles. With two spares it reached 200 on the bench, but a bank's second
result of two in consecutive cycles would wait a cycle for its credit. The
port's ready and the arbiter's pop now reach only the offer register's load
and the valid bits, and no longer the credit. The drop credit register of
section 4 is removed, since a dropped result's credit comes home with its
arrival.

Nothing is offered in the flush cycle. An offer register that the flush
covers is marked dead and leaves in the next cycle without reaching a
result register, and the spares that it covers are freed. Arrivals in the
flush cycle and the two cycles after it are still dropped by their
sequence compare, which now feeds only the valid bits. A flush therefore
costs the return stage one cycle of offers. With no entry held every owed
credit goes back in the next two cycles, so the bank's idle, which waits for
all its return credits, still holds the drain before a change of mode, an
isolation or a bank hold. The bank's reset clears the buffer, ``owed`` and
``rsp_credit`` as before.

7.3 Held banks
--------------

The held-bank group runs from ``u_power_control.bank_held[3]`` through the
bank reset into the credit checks of the dispatch and the arbitration to
the crossbar data of ``u_dispatch`` (-33.3 ps at ``bank_op_data[321]``,
-25.2 ps at ``bank_op_data[357]``). A held bank is now closed by its
credit counters. The power control gives the hold bit's next value
(``bank_hold_next``), and the counters are emptied at the edge that raises
the hold and filled at the edge that ends it:

.. code-block:: systemverilog

   assign sq_open[bank] = (sq_credit[bank] != {{(COUNT_WIDTH - 1){1'b0}}, store_sent[bank]}) & (sq_credit[bank] != '0);

   if (bank_hold_next[bank] && !reset) begin
     sq_credit[bank] <= '0;
     lq_credit[bank] <= '0;
   end else if (bank_reset[bank]) begin
     sq_credit[bank] <= COUNT_WIDTH'(SQ_DEPTH);

The checks no longer read the bank reset. In the core reset the counters
stay full and the checks may open, but every register that a pick loads is
reset in the same cycle. Outside the core reset the checks open in exactly
the cycles in which they opened before.

7.4 Other groups
----------------

The flush group, from ``u_order_control.flush_seq[5]`` to
``u_predictor.g_port[1].u_wait.decay_opid[7]`` (-25.1 ps), was not
changed. The flush compare removes a killed entry from the one-hot select
of the confidence decay. Taking it out of the select and applying it to
``decay_valid`` alone would let a killed entry that matches the head
overwrite a pending decay's ``opid`` in the flush cycle. That pending decay
would then have to be dropped, which changes the predictor's training in a
case that the bench does not cover. The path spends 318 ps in four
buffers on the fan-out of ``flush_seq`` before its first compare gate,
which a copy of the flush register beside the wait buffers would shorten.

The north clamp group, from ``u_ring_top.north_pass[1]`` to
``cache3_req_data`` (-16.1 ps to -10.7 ps), was not changed. The ring's
north pass bit reaches the clamps of bank 3 through a tree of fan-out 111
and one AND gate, against the 1.111 ns crossing bound less the port's
555 ps budget. A longer bound on these paths would be functionally safe.
The cache reads ``cacheB_req_data`` only with ``cacheB_req_valid``, and
that valid and ``cacheB_rsp_credit`` pass the same clamps, so while the
bank drives both at 0 the clamped values are 0 with the clamp open or
closed and cannot glitch. The off sequence closes the clamps after the
drain, with no request or response credit outstanding, and the on sequence
opens them while the bank is held in reset, which holds both at 0. The
next ring write, which releases the bank or removes the rail, follows
only after another shift of the ring at 10 ns a bit. Nothing in the RTL enforces this order for the north
pass bits, unlike the interleave mode, which waits for the drain. The
bound is also the one that the specification gives to every crossing
(section 10), so an exception would need that section changed for these
paths, with the sequence as its written reason.

Such an exception would be proved by a bench check at the ports. For each
ring update that changes a north pass bit of bank B, the bench would check
that ``cacheB_req_valid`` and ``cacheB_rsp_credit`` are 0 at every ``clk``
edge from N cycles before the update to N cycles after it, where N is the
bound in ``clk`` cycles. The power-off bench could also check the bank's
own outputs inside the clamps over the same window, and that the bank is
held in reset when its clamps open. The check should fail on a sequence
that opens the clamps after the bank's reset is released with traffic
running. No SDC was added and no such check was written.

7.5 Verification
----------------

The bench (``tb/run_bench.sh``, 10 runs, 3 threads) passed at ba8549a
before the change, after the return entries alone and after both changes.
The sign-off checks of the top (``signoff run signoff/freight_lsq.toml
--only lock,design,bench,coverage,mutants -j 3``, each set in its own build
folder) passed after the return entries alone and again after both
changes. The second set gave:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        14 of 14 items passed, 104 s
   PASS  coverage     3 of 3 items passed, 148 s
   PASS  mutants      2 of 2 items passed, 981 s

Coverage reached 100% of lines (845 of 845) and 99.7% of branches (286 of
287), with the same branch left as in section 5. Mutants were caught 26 of
30 and 19 of 20 (bars 26 of 30 and 14 of 20), so the first draw now stands
at its bar, against 27 of 30 before. The new code moved the draw. Six
mutants fell on the return stage and all were caught. The survivors
lie in the wait buffer, the predictor and the bank. The bench figures
before (``make bench`` at ba8549a) and after both changes (the same, and
the sign-off bench) are listed below.

==============================  ======  ======  =====
Figure                          Limit   Before  After
==============================  ======  ======  =====
``ops_per_100_cycles``          >= 195  200     200
``responses_per_100_cycles``    >= 195  200     200
``forward_latency_cycles``      <= 9    8       9
``squash_latency_cycles``       <= 7    7       7
``half_ops_per_100_cycles``     stated  145     145
==============================  ======  ======  =====

The power-off simulation passed from a zero start and from random starts
with seeds 1, 2, 5 and 21, after the return entries alone and after both
changes. Its state list grew from 2726 to 2738 always-on elements and from
18,341 to 19,149 bits.

A proof of one return buffer (SymbiYosys, induction, a script that is not
part of the repository) against a bank that selects whenever it holds a
credit, with any flush, drop and pop, showed that the credits of the bank,
its pipeline and the buffer always add up to two, that every arrival finds
a free entry, that the held entries and the credits that the bank can
still spend never exceed four, and that no result at or after the flush
point is offered in the three cycles after the flush cycle. It failed when
every arrival returned its credit at once and when the offer register was
not marked dead. A second proof, of the dispatch with its queues left
free, showed that outside the core reset the new checks equal the former
ones on shadow copies of the former counters, and that the counters are
empty while the hold stands. It failed with the emptying left out.

Three hand-made faults were run on the bench. Offering in the flush cycle
failed seven of the ten runs, the first with ``rsp0 presents seq 99 after
the flush at 19``. Returning every credit on arrival failed the pressure
and cases runs with results lost. The held-bank counters left full passed
every run, because the bench never sends an operation toward a held bank,
so only the proof covers that change.

A generic synthesis of the return stage alone (Yosys ``synth``) gave the
following counts. The held-bank change adds no register.

==============================  ======  =====
Figure                          Before  After
==============================  ======  =====
Cells of ``u_return``           4,954   7,777
Flops of ``u_return``           992     1,788
==============================  ======  =====

The layout has not been rebuilt on this RTL, so the slacks above are still
those of run P, and the top's synthesis in the flow was not run. Gate-level
simulation and the equivalence check need netlists and were not run. The
protocol pipeline model still holds the return buffer of section 4, with
its bypass and delayed drop credit, and was neither changed nor run. The
table in section 3 of the specification now gives the forwarded load 9
cycles, the limit. The return paths that start at ``rsp1_ready`` in
``half`` (-19.5 ps at ``rsp1_data[83]``) still pass the loads of the
result registers, now without the dead-offer terms, and were not
otherwise changed.

The protocol models were brought to this RTL afterwards (f623ba7,
protocol/README.rst, section 9), and top run Q took it to global route,
where setup reads -17.5 ps in func against run P's -68.1 ps
(runs/top_closure.rst, section 7).
