.. ==========================================================================
.. specification.rst - Freight-LSQ block specification
.. ==========================================================================

======================================
Freight-LSQ load-store ordering queue
======================================

1 Design
========

Freight-LSQ orders the memory operations of one memory cluster of a
dataflow accelerator. Operations arrive out of program order on two
144-bit ports, each tagged with a sequence number and a static operation
ID. Each load is ordered against the stores of its address, takes store
data by forwarding where it can, and otherwise reads the cache over a
credit link. Results return on two 96-bit ports. A store that finds a
younger load already answered squashes that load, and the squash trains a
store-set dependence predictor. The block runs at 900 MHz (1.111 ns) at the
slow corner (SS, 0.63 V, 100 C) in ASAP7.

The top level ``freight_lsq`` holds two ingress units, the predictor, the
dispatch crossbar, the ordering control, the return path and the
configuration ring. The hardened partition ``lsq_bank`` is placed four
times as ``u_bank0`` to ``u_bank3``. Banks 2 and 3 (the east pair) are on
the switched supply VDD_SW.

2 Normal operation
==================

2.1 Ingress and predictor
-------------------------

Each port registers the accepted operation (cycle 0). In cycle 1 the
operation is checked against the epoch and the pending squash point
(section 4.3), and a load reads the predictor SRAM of its port at its
``opid``. In cycle 2 the wait decision is made for a load: it waits when
the predictor word is valid with a non-zero confidence, the load is not at
the dispatch head, its predicted store is not in the list of
``RECENT_DEPTH`` recently dispatched stores with an older ``seq``, and the
port's wait buffer has room. Otherwise the load, like every store, goes to
the port's dispatch queue, which it bypasses when empty.

A waiting load leaves the wait buffer when a store with the predicted
``opid`` and an older ``seq`` is dispatched, or when the dispatch head
reaches the load. In the second case the port writes the word back with
its confidence lowered by one, and the valid bit cleared at zero.

2.2 Predictor word
------------------

Each port has one ``fakeram_256x64`` indexed by the load's ``opid``. Only
the low 11 bits of a word are used.

=========  =========  ===============================================
Field      Bits       Meaning
=========  =========  ===============================================
valid      [10]       the entry predicts a store
store      [9:2]      ``opid`` of the predicted store
conf       [1:0]      confidence, 0 to 3
=========  =========  ===============================================

A taken report (section 4) writes ``{1, store opid, 3}`` at the load's
``opid`` in both SRAMs in the cycle after the squash register is loaded;
each port skips its lookup in that cycle, and a load whose lookup is
skipped issues at once. After a core reset both SRAMs are cleared by a
256-cycle write walk, and the operation ports stay not ready until it
ends.

2.3 Dispatch
------------

Each port offers one candidate per cycle: the older of its wait-buffer
release and its dispatch-queue head. The bank is ``addr[4:3]`` in
four-bank mode and ``{0, addr[3]}`` in half-capacity mode. The top keeps a
free-entry credit count for each bank's store queue and load queue, and
dispatches an operation only against a credit of its kind. Each bank has
one crossbar register. When both candidates target one bank the older is
dispatched; otherwise both go in the same cycle. A bank receives at most
one operation per cycle.

The dispatch head is the oldest ``seq`` not yet dispatched. It advances
over every dispatched sequence number, using a bitmap of ``WINDOW`` bits
from the head. ``op_head`` is the head register.

2.4 Bank
--------

A bank registers an arriving operation (bank input register) and in the
next cycle compares it against its queues (compare stage). A load compares
its tag (``addr[44:4]``, 41 bits), mask and ``seq`` against every store
entry. The youngest older store whose bytes overlap the load becomes the
load's source. If that store covers every byte of the load, the load is
bound to the store entry and forwards from it. If it covers only some
bytes, the load waits for that store to reach the cache. With no older
overlapping store, the load is bound to the cache and sends a cache read.
A store compares against every load entry for violations (section 4.1).
A store accepted in the cycle before is already in the queue flops at
compare. Age within each queue is held in an age matrix written at
insertion, so the youngest-older pick is a one-level select.

Store data and byte masks are written into two ``fakeregfile_32x46``
macros at the store's entry. The load's ``seq``, ``opid`` and ``mask`` are
written into the third at the load's entry, and are read from there to
build each result. Tag, mask, ``seq`` and ``opid`` of both queues are also
kept in flops for comparison and for the squash report.

The response path of a bank forms one result per cycle. A cache response
is taken ahead of a forwarding load. A forwarding load reads the
store-data macros at its source entry and the load macro at its own entry
in one cycle, and the merged result is registered in the next. A bank
sends a result to the top only against a return credit.

2.5 Store release and entry release
-----------------------------------

The oldest store of a bank goes to the cache when all of these hold:

* its ``seq`` is older than the bank's safe head (section 4.4);
* no older load of the bank is waiting or has not yet sent its cache read;
* no load bound to its entry still has to read its data;
* the link has a request credit and the store-data read port is free.

Stores therefore leave a bank in program order. A load read and a store
write compete for the link's request register; the older goes first.

A load entry is freed once the load is answered, its ``seq`` is older than
the safe head, and no cache read of it is outstanding. A store entry is
freed when its write leaves for the cache. A waiting load becomes bound to
the cache when its store leaves, and then sends its cache read.

2.6 Return
----------

The top keeps ``RETURN_SLOTS`` entries for each bank and returns a credit
for each entry that it frees. Each cycle the two oldest waiting results
are moved into the two result registers, which the fabric drains through
``rsp0`` and ``rsp1``.

3 Pipeline
==========

The following table gives the uncontended timing. The cycle in which a
port accepts an operation is cycle 0.

=====  ============================================  ============================================
Cycle  Forwarded load                                Squashing store
=====  ============================================  ============================================
0      port accepts, ingress register                port accepts, ingress register
1      epoch check, predictor SRAM read              epoch check
2      wait decision, bank select, crossbar register bank select, crossbar register
3      south-strip wire, bank input register         south-strip wire, bank input register
4      compare and youngest-older pick, registered   load-queue compare, oldest violator registered
5      store-data and load SRAM read                 top picks the oldest report, flush and squash registers
6      byte merge, bank response register            ``squash_valid``
7      return wire, return arbiter, result register
8      ``rsp0_valid`` or ``rsp1_valid``
=====  ============================================  ============================================

The forwarded-load latency is 8 cycles and the squash latency 6, against
limits of 9 and 7.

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
wait to the arriving store. The bank registers one report per store: the
``seq`` and ``opid`` of the oldest violating load and the ``opid`` of the
store.

4.2 Squash and flush
--------------------

In the cycle after the reports, the ordering control picks the oldest.
It is taken when no squash is pending, or when it is older than the
pending squash point, and when it is not at or after the latest squash
point while that point's flush is still on its way to the banks. A taken
report loads the squash register and the flush register at the same edge.
A report that is older than a pending squash replaces it and flushes
again.

In the next cycle the flush removes every operation with ``seq`` at or
after the squash point from the ingress registers, the wait buffers, the
dispatch queues, the crossbar registers, the return buffers and the result
registers, and the banks register it. Each bank removes such operations
from its input register, its queues, its pipeline and its response register
one cycle later. A flushed load whose cache read is outstanding keeps its
entry until the response returns, which is then discarded. The return
path drops results at or after the squash point for three cycles after the
flush, until the banks have applied it. Freed entries return their credits
as usual. ``squash_valid`` is raised with the flush, so that no result of a
flushed load can follow the squash.

4.3 Epoch
---------

The block's 2-bit epoch advances once, on the edge at which the fabric
takes a squash, and the squash point is recorded with it. An arriving
operation is dropped at the epoch check if a squash is pending and its
``seq`` is at or after the pending point, or if its epoch is not the
block's and its ``seq`` is at or after the recorded point.

4.4 Heads
---------

``op_safe`` is the dispatch head delayed by ``SAFE_LAG`` cycles, and every
stage of that delay is lowered to the squash point when a flush is issued.
Each bank registers ``op_safe`` once more and uses it as its safe head. An
operation older than the safe head has passed its bank's compare stage,
and any squash that it raised has been flushed in every bank. The lag
covers dispatch, compare, report, pick and the banks' flush: five cycles,
plus one in the bank.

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
``rst_n``                 in    1      bank reset, active low: core reset or bank hold
``clk_ring``              in    1      ring clock
``rst_ring_n``            in    1      ring segment reset: ring reset or bank hold
``bank_odd``              in    1      ``addr[3]`` of every word of this bank (tied at the top)
``op_valid``              in    1      operation from the crossbar register
``op_data``               in    138    ``{seq, opid, is_store, tag[40:0], mask, data}``
``safe_seq``              in    16     the top's ``op_safe``
``flush_valid``           in    1      flush from the top's flush register
``flush_seq``             in    16     squash point
``sq_freed``              out   6      store entries freed in the last cycle, or dropped before allocation
``lq_freed``              out   6      load entries freed in the last cycle, or dropped before allocation
``report_valid``          out   1      violation report
``report_data``           out   32     ``{load seq, load opid, store opid}``
``rsp_valid``             out   1      result, one cycle per result
``rsp_data``              out   96     result format
``rsp_credit``            in    1      the top freed one return slot of this bank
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
``test_mode``             in    1      test mode
``scan_in``               in    3      chains 0 and 1 on ``clk``, chain 2 on ``clk_ring``
``scan_out``              out   3      as ``scan_in``
========================  ====  =====  ========================================================

Every output is driven from a flip-flop.

5.2 Idle
--------

``idle`` is high when both queues are empty, no operation is in the bank
pipeline, the response buffer is empty, the request credit count is
``REQ_CREDITS``, every response-buffer slot has been returned to the cache
and the return credit count is ``RETURN_SLOTS``. It is high during a bank
reset.

6 Clocks, modes and resets
==========================

6.1 Clocks
----------

``clk`` runs at 1.111 ns, and at 10 ns in scan shift. ``clk_ring`` runs at
10 ns and is asynchronous to ``clk``. Every crossing between them passes a
two-flop synchronizer or is a static configuration signal that changes
only while the block is drained.

6.2 Modes
---------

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
mode is idle.

6.3 Resets
----------

Each reset is asserted asynchronously and released through a
synchronizer in its domain. The logic uses the synchronized reset as a
synchronous reset, because ASAP7 scan flops have no reset pin.

=================  =========================  =========================================================
Reset              Minimum low time           Effect
=================  =========================  =========================================================
``rst_n``          3 ``clk_ring`` periods     clears every queue, stage and credit, restarts the predictor
                   (30 ns), both clocks        walk, sets the ring update registers to their reset values
                   running                     (half mode, east banks isolated and held)
``rst_ring_n``     3 ``clk_ring`` periods     clears the ring shift path and the SIBs only
bank hold          set by the ring             resets the bank and its ring segment; the bank stays in
                                               reset for ``BANK_HOLD`` cycles after the bit clears
=================  =========================  =========================================================

A core reset alone leaves the ring shift path and SIBs as they were; its
synchronized copy in the ring domain resets the update registers. A ring
reset alone changes no mode, clamp or bank hold. The cache and the fabric
must be reset with the core reset. No port accepts a transfer while the
logic behind it is in reset.

7 Power domains
===============

VDD feeds the top and banks 0 and 1. VDD_SW feeds banks 2 and 3, and VSS is
shared. Every output of an east bank passes an isolation clamp, an AND
gate to 0 built from a standard cell, placed at the top level. A clamp's
enable is its ring bit, forced off while ``test_mode`` is high so that scan
shift passes through powered east banks.

The off sequence is: select half mode and wait for ``drained`` and
``mode_half``; set ``clamp2`` and ``clamp3``; set ``hold2`` and ``hold3``;
remove the rail. The on sequence is: restore the rail with the holds set;
clear ``clamp2`` and ``clamp3`` while the holds are still set, so that the
outputs sit at their reset values; clear ``hold2`` and ``hold3`` (each bank
stays in reset for ``BANK_HOLD`` more cycles, counted in always-on logic);
select four-bank mode.
