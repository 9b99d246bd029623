.. ==========================================================================
.. specification.rst - Freight-LSQ block specification
.. ==========================================================================

======================================
Freight-LSQ load-store ordering queue
======================================

1 Design
========

Freight-LSQ orders the memory operations of one memory cluster of a
dataflow accelerator, which has eight of these blocks. Operations arrive
out of program order on two 144-bit ports, each tagged with a sequence
number and a static operation ID. Each load is ordered against the stores
of its address, takes store data by forwarding where it can, and otherwise
reads the cache over a credit link. Results return on two 96-bit ports. A
store that finds a younger load already answered squashes that load, and
the squash trains a store-set dependence predictor. The block runs at
900 MHz (1.111 ns) at the slow corner (SS, 0.63 V, 100 C) in ASAP7.

The top level ``freight_lsq`` holds two ingress units, the predictor, the
dispatch crossbar, the ordering control, the return path and the
configuration ring. The hardened partition ``lsq_bank`` is placed four
times as ``u_bank0`` to ``u_bank3``. Banks 2 and 3 (the east pair) are on
the switched supply VDD_SW, which the board removes in half-capacity mode.

The size of each level is given in the following table, as planned and
as counted at the first synthesis. The bank was counted by generic
synthesis at 24 store entries, and the top's own cells, banks and macros
excluded, by its first synthesis in the flow. The limit of the top's own
cells is 34,000.

======================  =======  ================  ==================================================
Level                   Planned  First synthesis   Macros
======================  =======  ================  ==================================================
``lsq_bank``, each      25,000   54,520            3 ``fakeregfile_32x46`` (1R1W, 6.08 x 16.8 um)
``freight_lsq`` logic   17,000   25,877            2 ``fakeram_256x64`` (single port, 16.72 x 42 um)
Whole block             117,000  243,957           14
======================  =======  ================  ==================================================

The store queue of a bank has ``SQ_DEPTH`` entries, set at trial
synthesis to the setting between 24 and 40 that comes nearest 25,000 cells
a bank. Generic synthesis of the bank gave the counts below. Every setting
is above the plan, so ``SQ_DEPTH`` is 24, and ``WINDOW`` follows at 24.

==========  ============  =========
SQ_DEPTH    Cells         Flops
==========  ============  =========
24          54,520        6,625
32          61,200        7,390
40          72,610        8,829
==========  ============  =========

Most of a bank's area is flops, and the per-entry compare and age logic of
both queues scales with the entries. The SRAMs are 32 words deep, so a
depth above 32 would keep the store data of the upper entries in flops,
which is not used at 24. The other sizes are parameters of the interface
(*Freight-LSQ interface*, section 1).

2 Normal operation
==================

2.1 Ingress and predictor
-------------------------

Each port registers the accepted operation in cycle 0. In cycle 1 the
operation is checked against the epoch and the pending squash point
(section 4.3), and a load reads the predictor SRAM of its port at its
``opid``. In cycle 2 the wait decision is made. A load waits when all of
these hold:

* the predictor word is valid with a non-zero confidence,
* the load is not at the dispatch head,
* its predicted store is not in the list of ``RECENT_DEPTH`` recently
  dispatched stores with an older ``seq``,
* the port's wait buffer has room.

Otherwise the load, like every store, goes to the port's dispatch queue,
which it bypasses when the queue is empty. A predicted load that finds its
wait buffer full therefore goes on at once, and the wait buffer never stalls
a port.

A waiting load leaves the wait buffer when a store with the predicted
``opid`` and an older ``seq`` is dispatched, or when the dispatch head
reaches the load. In the second case the port writes the word back with
its confidence lowered by one, and with the valid bit cleared at zero.

2.2 Predictor word
------------------

Each port has one ``fakeram_256x64`` indexed by the load's ``opid``. Only
the low 11 bits of a word are used, with the fields given below.

=========  =========  ===============================================
Field      Bits       Meaning
=========  =========  ===============================================
valid      [10]       the entry predicts a store
store      [9:2]      ``opid`` of the predicted store
conf       [1:0]      confidence, 0 to 3
=========  =========  ===============================================

A taken report (section 4) writes ``{1, store opid, 3}`` at the load's
``opid`` in both SRAMs in the cycle after the squash register is loaded.
Each port skips its lookup in that cycle, and a load whose lookup is
skipped does not wait. After a core reset both SRAMs are cleared by a
256-cycle write walk, and the operation ports stay not ready until it
ends.

2.3 Dispatch
------------

Each port offers one candidate per cycle, the older of its wait-buffer
release and its dispatch-queue head. The bank is ``addr[4:3]`` in four-bank
mode and ``{0, addr[3]}`` in half-capacity mode. The top keeps a free-entry
credit count for the store queue and the load queue of each bank, and
dispatches an operation only against a credit of its kind. A bank therefore
never overflows. The counts of a held bank are zero, and they are filled at
the second ``clk`` edge after its reset ends. The first operation then
reaches the bank at the fourth edge, the first at which the bank runs even
when its reset synchronizer misses edge 1. Each bank has one crossbar
register. When both candidates target one bank the older is dispatched, and
otherwise both go in the same cycle. A bank receives at most one operation
per cycle.

Dispatch is speculative. The arbitration assumes that a candidate does
not wait and is not flushed, so it needs neither the predictor read nor
the flush compare. A load that turns out to wait, or an operation at or
after a flush point, then cancels only its own dispatch slot.

The dispatch head is the oldest ``seq`` not yet dispatched. It advances
over dispatched sequence numbers, using a bitmap of ``WINDOW`` bits from
the head, by at most 8 sequence numbers per cycle. ``op_head`` is the head
register. Because ``WINDOW`` is no larger than either queue depth, the
operation at the head always finds an entry once older entries drain.

2.4 Bank
--------

A bank registers an arriving operation in its bank input register and in
the next cycle compares it against its queues (compare stage). A load
compares its tag (``addr[44:4]``, 41 bits), mask and ``seq`` against every
store entry. The youngest older store whose bytes overlap the load becomes
the load's source. If that store covers every byte of the load, the load
is bound to the store entry and forwards from it. If it covers only some
bytes, the load waits for that store to reach the cache. With no older
overlapping store, the load is bound to the cache and sends a cache read.
A store compares against every load entry for violations (section 4.1).
A store accepted in the cycle before is already in the queue flops at
compare. Age within each queue is held in an age matrix written at
insertion, so the youngest-older pick is a one-level select.

Store data and byte masks are written into two ``fakeregfile_32x46``
macros at the store's entry. The load's ``seq``, ``opid`` and ``mask`` are
written into the third at the load's entry, and are read from there to
build each result. Tag, mask and ``seq`` of both queues, and the ``opid``
of each load, are also kept in flops for comparison and for the squash
report. Store entries keep no ``opid``, because the store ``opid`` of a
report is taken from the arriving store at compare.

The response path of a bank forms one result per cycle. A cache response
is taken ahead of a forwarding load. A forwarding load reads the
store-data macros at its source entry and the load macro at its own entry
in one cycle, and the merged result is registered in the next. A bank
sends a result to the top only against a return credit. The credit is
taken when the result is selected and given back if a flush removes the
result. A response-buffer slot is
credited back to the cache when its head is taken into the response path.

Each bank reports on ``sq_freed`` and ``lq_freed`` the entries that it
freed two cycles earlier, because the freed entries are registered and
then counted. ``idle`` waits until the count has gone out (section 5.2).

2.5 Store release and entry release
-----------------------------------

The oldest store of a bank goes to the cache when all of these hold:

* its ``seq`` is older than the bank's safe head (section 4.4),
* no older load of the bank is waiting or has not yet sent its cache read,
* no load bound to its entry still has to read its data,
* the link has a request credit and the store-data read port is free.

Stores therefore leave a bank in program order. The oldest store and the
oldest load that has not sent its cache read are picked a cycle ahead, and
the older of the two goes to the link's request register first. A release
takes two cycles, the store-data read and the request register, and cache
reads wait while a release is in flight. The next store is held while
loads wait on the store that is leaving, and for one cycle after they have
become cache reads, so that their reads go ahead of it. A load compared
while a store is leaving does not bind to that store, and is bound as if
the store were already in the cache.

The store-data read port serves both forwarding loads and store release.
With four banks at two operations per cycle a bank needs half a read per
cycle. In half-capacity mode a store-heavy forwarding stream needs a full
read per cycle, and release then takes each read slot that no forward
uses.

A load entry is freed once the load is answered, its ``seq`` is older than
the safe head, and no cache read of it is outstanding. A store entry is
freed when its write leaves for the cache. A waiting load becomes bound to
the cache when its store leaves, and then sends its cache read.

2.6 Return
----------

A bank sends a result to the top only against one of its return credits.
The top keeps a return buffer for each bank, made of an offer register and
its spares. The sizes are given in the following table.

==================  =====  ====================================================
Parameter           Value  Meaning
==================  =====  ====================================================
``RETURN_SLOTS``    2      return credits of each bank
``RETURN_SPARES``   3      spares behind the offer register of each bank
``RETURN_ENTRIES``  4      entries of each return buffer, the offer register
                           and the spares
==================  =====  ====================================================

Every arriving result is registered before it is offered. It goes to the
offer register when that register is free or leaving and no spare is held,
and otherwise to the free spare of lowest index. The offer register
refills from the oldest spare in order of arrival, so it is empty only
while every spare is. Each cycle the return stage fills the free result
registers from the offer registers in a rotating order, so that every bank
is served in turn. The fabric drains the two result registers through
``rsp0`` and ``rsp1``, and the order of results is free.

Every arriving result brings its credit to the buffer's owed count. A
credit goes back to the bank on ``rsp_credit`` while the entries held,
together with every credit that the bank may still spend, fit in the
``RETURN_ENTRIES`` entries. One credit is sent in a cycle in which a result
arrives or the owed count is above zero, and in which the registered count
of entries held plus ``RETURN_SLOTS``, less the owed count, is below
``RETURN_ENTRIES``. The rule reads neither the arbiter nor the fabric's
ready, and every arriving result finds a free entry. A result that arrives
while at most one entry is held returns its credit at the arrival edge, so
each bank's two credits carry half a result per cycle. With no entry held,
every owed credit goes back within two cycles, and the bank's ``idle``
(section 5.2) waits for it.

3 Pipeline
==========

The following table gives the uncontended timing. The cycle in which a
port accepts an operation is cycle 0.

=====  ==============================================  =======================================================
Cycle  Forwarded load                                  Squashing store
=====  ==============================================  =======================================================
0      port accepts, ingress register                  port accepts, ingress register
1      epoch check, predictor SRAM read                epoch check
2      wait decision, bank select, crossbar register   bank select, crossbar register
3      south-strip wire, bank input register           south-strip wire, bank input register
4      compare and youngest-older pick, registered     load-queue compare, oldest violator registered
5      store-data and load SRAM read                   report wire, top's report register
6      byte merge, bank response register              top picks the oldest report, flush and squash registers
7      return wire, return buffer's offer register     ``squash_valid``
8      return arbiter, result register
9      ``rsp0_valid`` or ``rsp1_valid``
=====  ==============================================  =======================================================

The forwarded-load latency is 9 cycles and the squash latency 7, both at
their limits. The top registers each bank's report where it arrives and
picks from the registers, because the pick's sequence compares do not fit
in the cycle of the wire from the east banks. Each bank's result is also
registered where it arrives, because the return pick and its fan-out to the
result registers do not fit after that wire either. The squash reads the
load's ``seq`` and ``opid`` from the load-queue flops, because a read of
the load SRAM would add a cycle.

4 Ordering and squash
=====================

4.1 Violation
-------------

At compare, a store checks every load entry that is younger and whose
bytes overlap it. Such a load is a violation when it is bound to the cache,
or bound to a store entry whose ``seq`` is older than the arriving store.
This holds whether the load is answered, is reading the cache or is still
in the response pipeline. Each load entry keeps its source store's
``seq``, so the check is right even after that store's entry has been
reused. A waiting load whose store is older than the arriving one moves its
wait to the arriving store. The bank registers one report per store, which
holds the ``seq`` and ``opid`` of the oldest violating load and the
``opid`` of the store.

4.2 Squash and flush
--------------------

The ordering control registers the report of each bank as it arrives and
picks the oldest of the registered reports in the next cycle.
It is taken when no squash is pending or when it is older than the pending
squash point, and only if it is not at or after the latest squash point
while that point's flush is still on its way to the banks. A taken report
loads the squash register and the flush register at the same edge. A
report that is older than a pending squash replaces it and flushes again.

In the next cycle the flush removes every operation with ``seq`` at or
after the squash point from the ingress registers, the wait buffers, the
dispatch queues, the crossbar registers, the return buffers and the result
registers, and the banks register it. Each bank removes such operations
from its input register, its queues, its pipeline and its response register
one cycle later. A flushed load whose cache read is outstanding keeps its
entry until the response returns, and the response is then discarded. The
return path drops arriving results at or after the squash point in the
flush cycle and the two cycles after it, until the banks have applied it.
The drop's sequence compare sets only the valid bits of the return buffer,
so that no sequence compare lies between a bank's response register and
the result registers. A dropped result returns its credit by the rule of
section 2.6, as a stored one does. Nothing is offered in the flush cycle.
An offer register at or after the squash point is marked dead in the flush
cycle and leaves in the next cycle without a flush, without reaching a
result register. Spares at or after the squash point are freed in the
flush cycle. A flush therefore costs the return stage one cycle of offers.
A result register that holds a flushed load drops its valid without a
transfer. ``squash_valid`` is raised with the flush, so that no result of
a flushed load can follow the squash.

4.3 Epoch
---------

The block's 2-bit epoch advances once, on the edge at which the fabric
takes a squash, and the squash point is recorded with it. An arriving
operation is dropped at the epoch check if a squash is pending and its
``seq`` is at or after the pending point, or if its epoch is not the
block's and its ``seq`` is at or after the recorded point. The fabric takes
a squash only when no operation of the epoch before its current one is
still in flight, so two epoch bits are enough.

4.4 Heads
---------

``op_safe`` is the dispatch head delayed by ``SAFE_LAG`` cycles. The
output stage of the delay line is lowered to the squash point at the edge
that loads the flush register. The other stages, and the head value that
enters the line, are lowered one edge later, while the flush register
holds the point. Each bank registers ``op_safe`` once more and uses it as its
safe head. An operation older than the safe head has passed its bank's
compare stage, and any squash that it raised has been flushed in every
bank. ``op_head`` passes an operation two cycles after its crossbar
register is loaded, so the safe head of its bank passes it ``SAFE_LAG``
plus three cycles, 8 cycles, after dispatch. The bank input register,
compare, the top's report register, the pick and the banks' flush take six
cycles after dispatch, which leaves two cycles of margin. The values seen
at the port are given in *Freight-LSQ interface*, section 4.1.

5 Bank partition
================

5.1 Ports
---------

``lsq_bank`` has the following ports. The top's crossbar register drives
``op_*`` and the bank registers them on arrival.

========================  ====  =====  ========================================================
Port                      Dir   Width  Description
========================  ====  =====  ========================================================
``clk``                   in    1      core clock
``rst_n``                 in    1      bank reset, active low, core reset or held-bank flop
``clk_ring``              in    1      ring clock
``rst_ring_n``            in    1      ring segment reset, ring reset or hold bit
``bank_odd``              in    1      ``addr[3]`` of every word of this bank (tied at the top)
``op_valid``              in    1      operation from the crossbar register
``op_data``               in    138    ``{seq, opid, is_store, tag[40:0], mask, data}``
``safe_seq``              in    16     the top's ``op_safe``
``flush_valid``           in    1      flush from the top's flush register
``flush_seq``             in    16     squash point
``sq_freed``              out   6      store entries freed two cycles earlier, or dropped before allocation
``lq_freed``              out   6      load entries freed two cycles earlier, or dropped before allocation
``report_valid``          out   1      violation report
``report_data``           out   32     ``{load seq, load opid, store opid}``
``rsp_valid``             out   1      result, one cycle per result
``rsp_data``              out   96     result format
``rsp_credit``            in    1      one return credit from the top
``idle``                  out   1      bank drained (section 5.2)
``cache_req_valid``       out   1      cache request
``cache_req_data``        out   120    request format
``cache_req_credit``      in    1      cache request credit
``cache_rsp_valid``       in    1      cache response
``cache_rsp_data``        in    69     response format
``cache_rsp_credit``      out   1      cache response credit
``ring_si``               in    1      segment serial input
``ring_so``               out   1      segment serial output
``ring_shift``            in    1      shift, already gated by the SIB
``ring_capture``          in    1      capture, already gated by the SIB
``scan_en``               in    1      scan shift enable
``test_mode``             in    1      reserved, not used in the bank
``scan_in``               in    3      chains 0 and 1 on ``clk``, chain 2 on ``clk_ring``
``scan_out``              out   3      as ``scan_in``
========================  ====  =====  ========================================================

Every output is driven from a flip-flop. ``report_data`` and
``cache_req_data`` can change in cycles in which their valid is low. The
top-side ports are placed on the south edge of the bank and the cache
ports on its north edge. Data
therefore flows upward through the bank from the input register to the
queues, the SRAMs and the cache link.

5.2 Idle
--------

``idle`` is high when both queues are empty, no operation is in the bank
pipeline, the response buffer is empty, the request credit count is
``REQ_CREDITS``, every response-buffer slot has been returned to the cache,
the return credit count is ``RETURN_SLOTS`` and the count of freed entries
has gone out on ``sq_freed`` and ``lq_freed``. ``idle`` is registered. It
is high during a bank reset.

The ring bit ``link_quiet`` is high when every request credit is home, the
response buffer and the arrival register of the cache response are empty,
and no response credit pulse is pending.

5.3 Outputs in reset
--------------------

The bank's ``rst_n`` is the core reset or a flop that holds the bank's
hold state, and its ``rst_ring_n`` is the ring reset or the hold bit. The
outputs take the values below at the first ``clk`` edge of a bank reset
(``clk_ring`` edge for ``ring_so``) and keep them until the reset ends. Data outputs are not reset and are not defined while their valid is
low.

========================  =====================================================
Output                    Value in reset
========================  =====================================================
``sq_freed``              0
``lq_freed``              0
``report_valid``          0
``rsp_valid``             0
``idle``                  1
``cache_req_valid``       0
``cache_rsp_credit``      0
``ring_so``               0
========================  =====================================================

5.4 Port timing
---------------

The bank's port budgets are derived from the top's timing. As at the top,
they count from the mean clock arrival at the bank's port registers. The
minimum delay of every port is 0 but that of the cache inputs, which is
55 ps. The figures are read at the slow corner from the LVT views. A
top-side path starts or ends at a top register in the west column (clock
to Q about 105 ps) and crosses up to 350 um of the south strip (about
470 ps with repeaters and derate). A cache path passes only the north
strip, with a pin buffer and, for the east banks, a clamp. The budgets are
given in the following table.

=========================  ========  ========================================================
Ports                      Delay     Reasoning
=========================  ========  ========================================================
top-side inputs            700 ps    top register and strip wire, about 470 ps
top-side outputs           750 ps    strip wire, east clamp and the top's report pick or
                                     credit count, about 620 ps with setup
cache inputs and outputs   600 ps    the top's 555 ps plus the north strip's pin buffer and
                                     clamp, about 45 ps
ring and ring-domain scan  4 ns      the top's ring budget on ``clk_ring``
every port in scan shift   4 ns      10 ns clocks in shift
=========================  ========  ========================================================

The top-side inputs are ``op_*``, ``flush_*``, ``safe_seq``,
``rsp_credit`` and ``bank_odd``, and the top-side outputs are the bank's
other outputs to the top. With these budgets the bank keeps 378 ps of a
top-side input path and 328 ps of an output path. The scan ports on
``clk`` take the top-side budgets in ``func``.

6 Clocks, modes and resets
==========================

6.1 Clocks
----------

The block has the two clocks listed below. They are asynchronous to each
other.

=============  ===========================  ===========================================
Clock          Period                       Use
=============  ===========================  ===========================================
``clk``        1.111 ns, 10 ns in shift     core, scan shift of chains on ``clk``
``clk_ring``   10 ns                        configuration ring, scan chains on ``clk_ring``
=============  ===========================  ===========================================

Every crossing between them passes a two-flop synchronizer or is a static
configuration signal that changes only while the block is drained. Each
crossing and asynchronous input is bounded to one ``clk`` period
(1.111 ns) in the constraints.

6.2 Modes
---------

The sign-off modes are set as follows.

=========  =====================================================================
Mode       Setting
=========  =====================================================================
``func``   four banks, ``scan_en`` and ``test_mode`` low
``half``   east clamps enabled and half-capacity interleave, ``scan_en`` and ``test_mode`` low
``shift``  ``scan_en`` and ``test_mode`` high, both clocks at 10 ns
=========  =====================================================================

A change of ``half_mode`` reaches ``clk`` through a synchronizer. The block
then holds both operation ports not ready until it is drained, applies the
new interleave and reopens the ports. Drained means that no squash is
pending, every top stage is empty and every bank in use in the applied
mode is idle. Because ``idle`` is registered, the new interleave is
applied only after the block has read drained for 3 consecutive cycles.
Because ``idle`` includes the request credits, every store sent under the
old interleave has been taken by the cache before a load can be sent under
the new one. The two operation ports are closed and reopened together,
and the fabric's part in the change is given in *Freight-LSQ interface*,
section 4.1.

6.3 Resets
----------

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its domain. The logic uses the synchronized reset as a
synchronous reset, because ASAP7 scan flops have no reset pin. The valid
outputs and the operation port readies are gated with the synchronizer's
output, so they fall as soon as ``rst_n`` asserts, before the first edge.
The ring update registers take their reset values at the first
``clk_ring`` edge after ``rst_n`` asserts. The resets
and their minimum lengths are given in the following table.

=================  =========================  =========================================================
Reset              Minimum low time           Effect
=================  =========================  =========================================================
``rst_n``          3 ``clk_ring`` periods     clears every queue, stage and credit, restarts the predictor
                   (30 ns), both clocks        walk, sets the ring update registers to their reset values
                   running                     (half mode, east banks isolated and held)
``rst_ring_n``     3 ``clk_ring`` periods     clears the ring shift path and the SIBs only
bank hold          set by the ring             resets the bank and its ring segment, and the bank stays
                                               in reset for ``BANK_HOLD`` cycles after the bit clears
=================  =========================  =========================================================

The minimum of 30 ns covers three edges of the slower clock while the
input is low. Each synchronous flop of both domains is thus cleared at an
edge before release, whatever the phase between the clocks. The release
then holds each domain in reset for two more edges of its own clock. A
bank hold lasts at least one ring write, which is 20 ``clk_ring`` cycles or
more, and the bank stays in reset for ``BANK_HOLD`` cycles (35.6 ns at
1.111 ns) after the bit clears, which is longer than the 30 ns minimum of
the other resets.

``clk_ring`` may stop while both resets are high, and the block keeps the
values last written.

6.4 Reset of one domain alone
-----------------------------

A core reset alone clears the whole ``clk`` domain, all banks included,
and its synchronized copy in the ring domain resets the update registers.
The ring segments of banks 2 and 3 are reset through their holds. The
block then runs in half-capacity mode with the east banks isolated and
held, whatever the ring held before. The ring shift path and
the SIBs keep their values and a ring transfer in progress goes on, but a
SIB of a held or clamped bank is treated as closed (*Freight-LSQ
interface*, section 5.2). The cache and the fabric must be reset with the
core reset, because the block forgets all outstanding reads and credits,
the pending squash and the epoch.

A ring reset alone clears only the ring shift path, the SIBs and the ring
segments of the banks. It changes no mode, clamp or bank hold, and traffic
on the operation, result and cache ports goes on without a break. A ring
transfer in progress is lost and must be started again.

A bank hold resets one bank and its ring segment and leaves the rest of
the block running. Its SIB is treated as closed while the hold is set and
until its ring segment has left reset (*Freight-LSQ interface*, section
5.2). A hold is set or cleared only while the block is drained.

No port accepts a transfer while the logic behind it is in reset. The
cycles after release are given in *Freight-LSQ interface*, section 4.6.

7 Power domains
===============

7.1 Domains
-----------

The supplies are assigned as follows. The UPF describes both domains, with
no switch on the die.

=========  ===========================================  ========================
Supply     Feeds                                        State
=========  ===========================================  ========================
VDD        top level, ``u_bank0``, ``u_bank1``          always on
VDD_SW     ``u_bank2``, ``u_bank3``                     removed by the board in half-capacity mode
VSS        all cells, common to both domains            always on
=========  ===========================================  ========================

7.2 Isolation
-------------

Every output of an east bank passes an isolation clamp, an AND gate to 0
built from a standard cell, placed at the top level in the always-on
region. A clamp's enable is its ring bit, forced off while ``test_mode`` is
high so that scan shift passes through powered east banks. The clamps of
one bank are counted below. The cache-side clamps sit in the north strip
and the others in the south strip (section 8.1).

======================================================  =====  =============
Outputs                                                 Bits   Placed in
======================================================  =====  =============
``cache_req_valid``, ``cache_req_data``                 121    north strip
``cache_rsp_credit``                                    1      north strip
``rsp_valid``, ``rsp_data``                             97     south strip
``report_valid``, ``report_data``                       33     south strip
``sq_freed``, ``lq_freed``                              12     south strip
``idle``, ``ring_so``                                   2      south strip
``scan_out``                                            3      south strip
Total for one bank                                      269
======================================================  =====  =============

A clamped output reads 0 even when the bank behind it drives an unknown
value. No unknown then reaches a block output or an always-on flop while
VDD_SW is off.

7.3 Off and on sequences
------------------------

The east pair is switched off in this order:

1. Select half mode and wait for ``drained`` and ``mode_half``.
2. Set ``clamp2`` and ``clamp3``.
3. Set ``hold2`` and ``hold3``.
4. Remove the rail.

The east pair is switched on in this order:

1. Restore the rail with the holds set.
2. Clear ``clamp2`` and ``clamp3`` while the holds are still set, so that
   the outputs sit at their reset values. The clamps open at the
   ``clk_ring`` edge of the ring update.
3. Clear ``hold2`` and ``hold3``. Each bank stays in reset for
   ``BANK_HOLD`` more cycles, counted in always-on logic.
4. Select four-bank mode.

Steps 3 and 4 may be one write, and operations for banks 2 and 3 then wait
until the banks leave reset.

All cache-link credits of an east bank are back at their senders before
step 2 of the off sequence, because the drain before the change to half
mode waits for the east banks to be idle, and no operation reaches them
after it. The ring writes are given in *Freight-LSQ integration notes*,
section 5.

8 Floorplan and clocking
========================

8.1 Arrangement
---------------

Data flows from west to east along the south of the die and upward through
each bank to the cache. The fabric ports are on the west edge, the cache
links on the north edge above their banks, and the ring, scan and reset
pins on the south edge. The regions are listed below. Their sizes are
those of the trial placement of the top, which the flow computes from the
bank outline and the bank's ports.

==============  ========================  =========================================================
Region          Size                      Contents
==============  ========================  =========================================================
West column     69.984 um, full height    fabric pins, ingress, predictor SRAMs, dispatch and
                                          crossbar registers, ordering control, return buffers and
                                          result registers
Bank row        4 x 76.734 x 170.1 um     ``u_bank0`` to ``u_bank3`` from west to east, all R0,
                                          with a 10.098 um channel east of each bank
North strip     8.64 um                   cache pin buffers, clamps of the east banks' cache outputs
South strip     34.83 um                  op and return buses with their repeaters, clamps of the
                                          east banks' other outputs, top ring segment and SIBs,
                                          ring and scan pins, clock trunk
==============  ========================  =========================================================

8.2 Bank outline
----------------

The bank flow sets the bank outline from the bank's synthesized cell and
macro area at 54% utilization, with a height of 2.25 times the width. At
``SQ_DEPTH`` 24 this gives a core of 73.224 x 164.700 um inside a die of
75.384 x 166.860 um (run R8 of the bank's placement record). The top's
flow takes the bank outline from the bank's abstract, so the top outline
follows the bank.

8.3 South strip
---------------

Banks block M1 to M6 and the top's M7 runs north to south only. Each
signal between the west column and a bank therefore runs east in the south
strip. The strip is widest at its west end, where the signals of all four
banks cross. They are counted from the bank ports of section 5.1 in the
following table. The crossbar register of each bank is fed by both port
candidates, so the two operation buses run the length of the strip and
every bank takes them. The flush and the safe head are the same for all
banks and run as one bus. ``bank_odd`` is tied beside each bank, and the
resets, ring, scan and clock pins enter the strip from the south.

=====================================================  ========  ============
Ports                                                  Per bank  At west end
=====================================================  ========  ============
``op_valid``, ``op_data`` (two port candidates)        139       278
``flush_valid``, ``flush_seq``, ``safe_seq``           33        33
``sq_freed``, ``lq_freed``                             12        48
``report_valid``, ``report_data``                      33        132
``rsp_valid``, ``rsp_data``                            97        388
``rsp_credit``, ``idle``                               2         8
Total                                                            887
=====================================================  ========  ============

The east-west layers of ASAP7 below the grid are M2, M4 and M6. M2 is
kept for local wiring of the strip's own cells, and the buses use M4 and
M6. The usable tracks are given in the following table. Both layers lose
the global router's adjustment of 0.25, and M6 also loses 13 tracks in
every 5.4 um to the supply straps.

=======  ========  ==========  ===========
Layer    Pitch     Tracks/um   Usable/um
=======  ========  ==========  ===========
M4       48 nm     20.8        15.6
M6       64 nm     15.6        9.9
Total                          25.5
=======  ========  ==========  ===========

The strip is 887 / 25.5 = 34.8 um wide, rounded up to 34.83 um (129
rows). Global route on the placed top used 19.8% of M4 and 16.2% of M6,
with no overflow on any layer.

8.4 Top outline
---------------

The top outline follows from the bank outline, the channels and the strips::

    W_top = W_west + 4 * (W_bank + W_channel)
    H_top = H_south + H_bank + H_north

Bank origins sit on a 0.432 um grid, a common multiple of the site width
and the M4 and M5 pitches, so the bank pitch is 85.536 um and each channel
10.152 um. The north strip keeps two full M6 strap pitches (10.8 um) above
the banks, because over the east pair the grid's M7 stops at the halo and
the strip above the east pair reaches the grid only through M6. The outline
is 412.128 x 212.490 um, an aspect ratio of 1.94. The placement of each
region is given in the following table, with the origin at the south-west
corner of the die.

=============  ====================  ====================
Region         x (um)                y (um)
=============  ====================  ====================
West column    0 to 69.984           0 to 212.490
``u_bank0``    69.984 to 145.368     34.830 to 201.690
``u_bank1``    155.520 to 230.904    34.830 to 201.690
``u_bank2``    241.056 to 316.440    34.830 to 201.690
``u_bank3``    326.592 to 401.976    34.830 to 201.690
North strip    69.984 to 412.128     201.690 to 212.490
South strip    69.984 to 412.128     0 to 34.830
=============  ====================  ====================

The channel between ``u_bank2`` and ``u_bank3`` lies inside the VDD_SW
region and has no rows, so every always-on cell stays outside it.

The top's own logic came to 25,877 cells at its first synthesis (section
1), and the west column holds it together with the two predictor SRAMs.

8.5 Macros and halos
--------------------

The two ``fakeram_256x64`` are stacked in the north-west corner of the
west column and mirrored (MY). Their pins, on the west edge of the macro,
then face east toward the ingress and dispatch logic. The three
``fakeregfile_32x46`` of a bank sit above its queues with their pin edges
facing the queue logic. Each SRAM keeps a halo in the floorplan for the
hold buffers that its 50 ps hold time needs at the fast corner. The hold
buffers are inserted after the clock tree.

8.6 Routing, power grid and bumps
---------------------------------

The partitions route on M1 to M6 and have their supply pins on M6. The top
routes on M1 to M7. The grid of the top is M8 and M9, joined to the bank
pins and the top's rails through M7. VDD_SW straps run only over the east
pair, and VSS is common to both domains and joined in metal. The
always-on strips under and over the east pair are fed by VDD straps.

Bumps are on a 40 um pitch, centred on the outline. The 417.312 x
213.570 um outline holds 10 columns and 5 rows of bump sites
(x = 28.656 + 40i, y = 26.785 + 40j), 50 in all. VDD and VSS alternate as
a checkerboard, and a power bump whose pad lies over the east pair is
VDD_SW. The counts are given in the following table.

=========  =====  ==========================================
Supply     Bumps  Placed
=========  =====  ==========================================
VDD        17     outside the east pair
VDD_SW     8      over ``u_bank2`` and ``u_bank3`` only
VSS        25     every other site
=========  =====  ==========================================

8.7 Clock distribution
----------------------

``clk`` enters at the south-east corner from the accelerator's spine tap,
far from the west column that holds the fabric and predictor logic. A
trunk in the south strip is fed from its middle: the root buffer at the
port drives a centre node, which feeds one node between the clock pins of
the two east banks and one between those of the two west banks, and the
west pair's node feeds a node in the west column. Each bank's tap, on its
south edge, and the register tap of each bank's region hang on its pair's
node, and the west column's register and SRAM taps on the column's node,
so every bank pin is four trunk stages from the root. The taps are padded after the tree so that the top's registers and
each bank's mean register arrive together, with each bank's mean taken
from its views. The bank clock pins are so balanced to each other.
``clk_ring`` enters on the south edge and feeds the ring segment and SIBs
in the strip and the ring clock pin of each bank, on a tree of its own.

The clock targets are given in the following table. Both are measured from
the ``clk`` port to every register and SRAM clock pin of both levels, at
SS and at FF.

=====================  ===========
Figure                 Limit
=====================  ===========
Clock skew             100 ps
Insertion delay        595 ps
=====================  ===========

Both levels build the stages below a tap in the same way. Every clock gate
is split by the placement of its registers into parts of at most 28
registers within 22 um, each part driving its registers directly, and the
free registers get leaf buffers of at most 24 within 20 um. The gates and
leaves of a band hang on taps of at most eight within 25 um, and the taps
on band buffers of at most eight within 40 um. In the bank a root buffer
above the pin feeds two spine buffers at half height, which feed the band
buffers of the south and the north three of six bands 27.5 um high,
placed on the centre line, so that every register is five stages from
the pin. The register files' gates sit beside their clock pins and hang
on a buffer of their own from the north spine buffer, a stage above the
band taps. At the top each register tap feeds band buffers along the
longer side of its region, so that every register is four stages below its trunk
node. After the tree, the gates and leaves of each level are padded
toward the arrival that nine in ten of them reach, and the register files
toward the bank's mean register.

The skew and insertion are divided between the levels as in the following
table, beside the figures measured in run X (the bank after its ECO, the
top routed before its ECO, flat through both levels; runs/top_closure.rst,
section 14). The margin for extraction is the largest shift of a tap's
mean arrival from the tree step's estimate to the extracted layout that
``make tap_arrivals`` accepts.

==================================================  ==========  ==========  ============  ============
Segment                                             SS budget   FF budget   SS, run X     FF, run X
==================================================  ==========  ==========  ============  ============
Bank, earliest register before its mean register    25 ps       15 ps       22.4 ps       18.3 ps
Bank, latest sink after its mean register           25 ps       15 ps       30.1 ps       30.7 ps
Top, earliest register or SRAM before its mean      25 ps       15 ps       41.1 ps       47.9 ps
Top, latest register or SRAM after its mean         25 ps       15 ps       29.7 ps       26.9 ps
Each bank's mean register against the top's mean    5 ps        5 ps        41.1 ps       19.9 ps
Margin for extraction                               25 ps       15 ps       34.4 ps       31.7 ps
``clk`` port to the top's mean register             540 ps      380 ps      489.2 ps      343.2 ps
==================================================  ==========  ==========  ============  ============

With these budgets the flat skew is at most 25 + 25 + 5 + 25 = 80 ps at
SS and 50 ps at FF, and the latest sink is at most 540 + 25 + 5 + 25 =
595 ps at SS and 415 ps at FF. Run X met the flat limits before its ECO
(89.5 ps of skew at SS and 86.7 ps at FF, 518.9 ps of insertion) while
missing five of the rows at SS and six at FF. The bank's late end, which routing moves about
11 ps past the tree step's estimate, and the alignment of the banks, which
the estimate of the trunk's pair nodes misplaced by up to 34 ps, are the
rows that hold the budget open.

8.8 Timing budgets
------------------

Port delays are given in *Freight-LSQ interface*, section 7. They count
from the mean clock arrival at the port registers, not from the ideal
clock at the ``clk`` port, so the insertion delay does not come out of
them. The registers of each interface, the cache-link registers of all
four banks among them, must arrive within the sign-off band of their mean.
Each cache request output comes from a flop in the top rows of its bank,
never straight from an SRAM output.

Clock uncertainty is 33 ps for setup and 8 ps for hold in every mode.
Timing uses 5% OCV derates, and 10% on the SRAMs, whose views are typical
only. Setup and hold are closed in every mode at the slow corner, and hold
also at the fast corner. SLVT cells are at most 32% of the cells at each
level.

8.9 IR drop
-----------

Static IR drop must stay within 3% of the supply at 1.25 times the peak
power, which is 2.4% at the power of the peak workload. Drops of the two
levels add, so the budget is divided as 0.5% inside a bank (from its M6
pins to its cells) and 1.9% from the bumps to the bank pins and the top's
cells. The peak workload is a store-heavy stream at two operations per
cycle with every load forwarding. SRAM power for the analysis is an
estimate of 1.5 mW for each ``fakeregfile_32x46`` and 3 mW for each
``fakeram_256x64``, 24 mW for the 14 macros.

9 Performance
=============

The testbench measures the following figures, which are held to these
goals.

==================================  ===================================================  ===========
Figure                              Run                                                  Goal
==================================  ===================================================  ===========
``ops_per_100_cycles``              store-heavy stream, two operations per cycle to      at least 195
                                    different banks, every load forwarding
``responses_per_100_cycles``        load stream to different banks                       at least 195
``forward_latency_cycles``          one forwarded load, no contention                    at most 9
``squash_latency_cycles``           one squash, no contention                            at most 7
``half_ops_per_100_cycles``         half-capacity run (``+test=modes``), two operations  stated, 145
                                    per cycle, six full-word stores and two loads in
                                    every eight operations, every load forwarding
==================================  ===================================================  ===========

Latencies count from the cycle in which the port accepts the operation
(cycle 0) to the first cycle of ``rsp0_valid``, ``rsp1_valid`` or
``squash_valid``. The half-capacity rate is limited by the store-data read
port (section 2.5).

10 Protocol models
==================

The ordering rules are checked by two Murphi models at the smallest sizes
at which requests collide (*Freight-LSQ protocol models*, sections 1 to
3). The message model covers the window, both heads, the epoch, squash
replacement, the flush, the fabric's discard rule, queue credits, the
cache-link credits and a bank power cycle. The pipeline model follows one
bank cycle by cycle, from its input register to its cache link and
response register, with the top's dispatch head, ``op_safe`` delay line,
report pick, flush and return buffer around it. Both check that no queue,
buffer or credit counter overflows and credits are conserved, that every
load returns its value in program order, that stores reach the cache in
program order, and that every state can still reach a state with every
operation complete.

The models fixed the following rules of this specification
(*Freight-LSQ protocol models*, section 4):

* A result taken at the same edge as its squash counts as taken before it
  (*Freight-LSQ interface*, section 4.2).
* A load compared while its overlapping store leaves must not bind to the
  leaving entry (section 2.5).
* A wait moved to an arriving store in the cycle in which the old store
  leaves stays on the new store (section 4.1).
* The head value of the flush cycle is lowered on its way into the
  ``op_safe`` delay line (section 4.4).

The models also confirmed that ``SAFE_LAG`` of 5 passes with two cycles of
margin, that the flush window of 3 cycles passes with one cycle of margin,
that the queue credits bound every bank queue with a stalled link, and
that a bank power cycle that presets its counters and grants no credit is
safe. Each counterexample that led to a rule is a directed case of the
testbench.
