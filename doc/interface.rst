.. ==========================================================================
.. interface.rst - ports, ring registers and transfer rules
.. ==========================================================================

======================================
Freight-LSQ interface
======================================

1 Conventions
=============

Every port of the block is synchronous to ``clk`` except the configuration
ring (``clk_ring``) and the two reset inputs. A valid/ready transfer takes
place on a rising edge of ``clk`` at which both ``valid`` and ``ready`` are
high. A valid output never depends combinationally on its ready input, and
once raised it stays high with stable data until the transfer, except in
the cases of section 4.3 and in reset (section 4.6). The cache
links have no ready. A request or response is transferred at every edge at
which its valid is high, and a credit input or output returns one credit at
every edge at which it is high. Every output is driven from a flip-flop
or, for the east banks, from a flip-flop through one isolation clamp. The
valid outputs and the two ready outputs also pass one gate that forces them
low in a core reset.

Sequence numbers are 16 bits and wrap. ``a`` is older than ``b`` when
``(b - a) mod 2**16`` lies in ``[1, 2**15)``, and ``b`` is at or after
``a`` when ``b`` equals ``a`` or ``a`` is older. The comparison is valid
because every live operation lies within ``2**14`` of ``op_head`` (see
section 6).

The following parameters fix the sizes used below.

=================  =======  =================================================
Parameter          Value    Meaning
=================  =======  =================================================
``SQ_DEPTH``       24       store-queue entries per bank (set at sizing)
``LQ_DEPTH``       32       load-queue entries per bank
``WINDOW``         24       ``min(SQ_DEPTH, LQ_DEPTH)``
``REQ_CREDITS``    4        cache request buffer depth per link
``RSP_CREDITS``    4        bank cache-response buffer depth
``RETURN_SLOTS``   2        return credits per bank
``WAIT_DEPTH``     4        predictor wait-buffer entries per port
``RECENT_DEPTH``   8        recently dispatched stores checked at the wait decision
``SAFE_LAG``       5        cycles from the dispatch head to ``op_safe``
``BANK_HOLD``      32       ``clk`` cycles a bank stays in reset after its hold bit clears
=================  =======  =================================================

2 Top-level ports
=================

The ports of ``freight_lsq`` are listed in the following table. The edge is
the side of the outline on which the pin is placed.

===========================  ====  =========  =====  ======================================================
Port                         Dir   Width      Edge   Description
===========================  ====  =========  =====  ======================================================
``clk``                      in    1          S (E)  core clock, 1.111 ns, enters at the south-east corner
``rst_n``                    in    1          S      core reset, active low
``clk_ring``                 in    1          S      ring clock, 10 ns, asynchronous to ``clk``
``rst_ring_n``               in    1          S      ring reset, active low
``op0_valid``                in    1          W      operation offered on port 0
``op0_ready``                out   1          W      port 0 accepts
``op0_data``                 in    144        W      operation (section 3.1)
``op1_valid``                in    1          W      as port 0
``op1_ready``                out   1          W      as port 0
``op1_data``                 in    144        W      as port 0
``op_head``                  out   16         W      oldest sequence number not yet dispatched
``op_safe``                  out   16         W      every operation older than this is final
``rsp0_valid``               out   1          W      load result on port 0
``rsp0_ready``               in    1          W      fabric takes the result
``rsp0_data``                out   96         W      result (section 3.2)
``rsp1_valid``               out   1          W      as port 0
``rsp1_ready``               in    1          W      as port 0
``rsp1_data``                out   96         W      as port 0
``squash_valid``             out   1          W      squash offered
``squash_ready``             in    1          W      fabric takes the squash
``squash_data``              out   24         W      ``{seq, opid}`` of the oldest load to replay (section 3.4)
``cacheB_req_valid``         out   1          N      request on link B (B = 0 to 3)
``cacheB_req_data``          out   120        N      request (section 3.3)
``cacheB_req_credit``        in    1          N      one request-buffer slot freed by the cache
``cacheB_rsp_valid``         in    1          N      response on link B
``cacheB_rsp_data``          in    69         N      response (section 3.3)
``cacheB_rsp_credit``        out   1          N      one response-buffer slot freed by the bank
``ring_si``                  in    1          S      ring serial input
``ring_so``                  out   1          S      ring serial output
``ring_shift``               in    1          S      shift one bit per ``clk_ring`` edge
``ring_capture``             in    1          S      load capture values into the shift path
``ring_update``              in    1          S      load update registers from the shift path
``scan_en``                  in    1          S      scan shift enable
``test_mode``                in    1          S      test mode, disables the isolation clamps
``scan_in``                  in    15         S      scan chain inputs (section 8)
``scan_out``                 out   15         S      scan chain outputs
===========================  ====  =========  =====  ======================================================

The pins of link B are placed on the north edge above bank B.

3 Formats
=========

3.1 Operation
-------------

An operation has the following fields.

==============  ===========  ================================================
Field           Bits         Meaning
==============  ===========  ================================================
``seq``         [143:128]    sequence number
``opid``        [127:120]    static operation ID, indexes the predictor
``epoch``       [119:118]    squash epoch of the fabric when it sent the operation
``is_store``    [117]        1 for a store
``addr``        [116:72]     45-bit byte address, ``addr[2:0]`` is ignored
``mask``        [71:64]      byte enables within the 8-byte word
``data``        [63:0]       store data, ignored for a load
==============  ===========  ================================================

``mask`` may be 0. Such a load returns 0, and such a store is written with
no byte enabled and overlaps nothing.

3.2 Result
----------

A result is returned for every load that is not flushed, and never for a
store. Bytes outside the load's mask read as zero. Its fields are listed
below.

==============  ===========  ================================================
Field           Bits         Meaning
==============  ===========  ================================================
``seq``         [95:80]      the load's sequence number
``opid``        [79:72]      the load's operation ID
``mask``        [71:64]      the load's byte enables
``data``        [63:0]       load data, zero outside ``mask``
==============  ===========  ================================================

The data of a byte in the mask is that of the youngest store older than the
load that writes the byte, or the cache's content if no older store writes
it.

3.3 Cache link
--------------

A request has the following fields.

==============  ===========  ================================================
Request field   Bits         Meaning
==============  ===========  ================================================
``is_store``    [119]        1 for a store write, 0 for a load read
``addr``        [118:77]     word address ``addr[44:3]``
``mask``        [76:69]      byte enables, a read carries the load's mask
                             and returns the whole word
``data``        [68:5]       store data, zero for a read
``lq_index``    [4:0]        load-queue entry of a read, zero for a write
==============  ===========  ================================================

A response has these fields.

==============  ===========  ================================================
Response field  Bits         Meaning
==============  ===========  ================================================
``lq_index``    [68:64]      load-queue entry given in the read
``data``        [63:0]       the whole 8-byte word
==============  ===========  ================================================

The cache answers every read with exactly one response and writes every
store, and a write gets no response. It serves the requests of one link in
the order received. Bits of a write outside ``mask`` are left unchanged in
the cache.

3.4 Squash
----------

A squash has the following fields. Its ``seq`` is the squash point.

==============  ===========  ================================================
Field           Bits         Meaning
==============  ===========  ================================================
``seq``         [23:8]       sequence number of the oldest load to replay
``opid``        [7:0]        that load's operation ID
==============  ===========  ================================================

4 Transfer rules
================

4.1 Operation ports
-------------------

``opP_ready`` is low during a core reset, during the predictor clear walk
that follows it, and while a mode change waits for the block to drain.
The two ports always open and close together, and both are low while
either port's dispatch queue is full. ``opP_valid`` and the operation are
free at every edge at which ``opP_ready`` is low, and an offer may be
withdrawn or changed before it is taken. Before a mode change is requested,
every operation below the highest ``seq`` that the block has accepted has
been accepted, because the drain ends with the operations that the block
holds and a hole below them would stop ``op_head`` for good.

The fabric sends an operation only if its ``seq`` lies in
``[op_head, op_head + WINDOW)`` and only once per epoch. The window applies
when an operation is first offered. Both ports may carry operations in any
order and in the same cycle, but never the same ``seq`` in one epoch.

An accepted operation is dropped without effect, and must be sent again by
the fabric, in two cases. The first is that a squash is pending and ``seq``
is at or after the pending squash point. The second is that ``epoch``
differs from the block's epoch and ``seq`` is at or after the squash point
that the block recorded when it last advanced its epoch. A dropped
operation is not dispatched, so ``op_head`` does not pass it.

``op_head`` is 0 after a core reset. ``op_safe`` follows ``op_head`` by
``SAFE_LAG`` cycles and is lowered at once to the squash point of any new
flush. Every operation with ``seq`` older than ``op_safe`` is final. It
will not be squashed, and the fabric may drop its replay copy. The fabric
must be able to resend every operation from ``op_safe`` onward.

The two heads are exactly as follows. Let F be a flush cycle, the first
cycle in which ``squash_data`` shows a new squash point P. This is the
cycle in which ``squash_valid`` rises, or in which a replacement changes
``squash_data`` while ``squash_valid`` stays high.

* ``op_head`` moves forward only, by at most 8 in a cycle, except in the
  cycle after a flush cycle. In cycle F + 1 it shows P if it had passed P,
  and otherwise the older of P and the value it would have shown without
  the flush.
* ``op_safe`` in cycle t shows ``op_head`` of cycle t - ``SAFE_LAG``. If
  some flush cycle F lies in cycles t - ``SAFE_LAG`` to t and that value is
  after P, it shows P instead, the oldest such P where there are several.
* In reset, and until the first operation is dispatched, both show 0.

It follows that ``op_safe`` is never ahead of ``op_head``, and that it
never passes the ``seq`` of a load that is later squashed.

4.2 Results
-----------

The two result ports are independent, and results leave in any order. A
load is answered exactly once unless a squash covers it. The fabric
discards every result with ``seq`` at or after a squash point that it took
before taking that squash. A result taken at the same edge as the squash
counts as taken before it. No result of a flushed load is presented in the
cycle after the fabric takes the squash or later.

A result with ``seq`` at or after P can be presented in the flush cycle F,
and in no later cycle until an operation at or after P has been accepted
again after the squash was taken. A result becomes final once ``op_safe``
has passed its ``seq``.

4.3 Squash
----------

``squash_valid`` rises once the flush for the squash point has been sent
to every stage. A pending squash can be replaced by an older one before it
is taken, and ``squash_data`` then changes while ``squash_valid`` stays
high. Outside reset, a valid output changes before its transfer in only
these cases:

* ``squash_data`` changes to an older squash point that replaces the
  pending one,
* ``rsp0_valid`` or ``rsp1_valid`` falls without a transfer when the
  flush removes a flushed load from its result register.

The block advances its 2-bit epoch and records the squash point on the
edge that takes the squash. The fabric advances its own epoch on
each squash that it takes, and takes a squash only when no operation of
the epoch before its current one is still in flight. An operation is in
flight from when the fabric sends it towards a port up to and including
the edge at which a port accepts it. After taking a squash with point P,
the fabric sends again, in its new epoch, every operation at or after P
that it had sent. A replay keeps its ``seq``, ``opid`` and kind, and may
carry another address, mask and data. Both epochs are 0 after a core
reset.

4.4 Cache links
---------------

A bank sends a request only against a request credit. Its counter is
``REQ_CREDITS`` after any reset of the bank, and the cache pulses
``cacheB_req_credit`` for one cycle for each request-buffer slot that it
frees. The cache sends a response only against a response credit. Its
counter is ``RSP_CREDITS`` after a core reset, and the bank pulses
``cacheB_rsp_credit`` for one cycle for each response-buffer slot that it
frees. No credit is granted because of a reset. Before a bank is isolated,
every credit of its link in both directions is back at its sender.

Stores of one bank reach its link in program order. A store's write
appears on its link only in a cycle after ``op_safe`` has passed the
store, so a store that is later flushed never reaches the cache, and only
its replay does. While an east bank is clamped, every output of its link
reads 0.

Each bank pulses ``cacheB_rsp_credit`` when the head of its response
buffer is taken into the response path. ``cacheB_req_data`` is not defined,
and can change, in cycles in which ``cacheB_req_valid`` is low.

4.5 Where requests meet
-----------------------

The following table gives the outcome wherever two requests can meet on
one address or resource.

+------------------------------------------+----------------------------------------------------------+
| Case                                     | Outcome                                                  |
+==========================================+==========================================================+
| Two operations for one bank in one cycle | The older is dispatched first and the other a cycle      |
|                                          | later.                                                   |
+------------------------------------------+----------------------------------------------------------+
| Wait-buffer release and dispatch-queue   | The older is offered.                                    |
| head of one port                         |                                                          |
+------------------------------------------+----------------------------------------------------------+
| Load and older store to overlapping      | The load takes the youngest older overlapping store.     |
| bytes, store already compared            | Full cover forwards. Partial cover waits for that store  |
|                                          | to reach the cache and then reads the cache.             |
+------------------------------------------+----------------------------------------------------------+
| Store compared in the cycle before an    | The store is already in the queue flops, so the load     |
| overlapping younger load                 | sees it as above.                                        |
+------------------------------------------+----------------------------------------------------------+
| Older store compared after a younger     | Squash at the load when its bound source is older than   |
| overlapping load (answered, reading or   | the store, judged by the source store's ``seq``. A       |
| in the pipeline)                         | waiting load moves its wait to the store.                |
+------------------------------------------+----------------------------------------------------------+
| Two violations in one cycle or before    | The oldest load is squashed. An older report replaces    |
| the squash is taken                      | the pending squash.                                      |
+------------------------------------------+----------------------------------------------------------+
| Report at or after the latest squash     | Discarded.                                               |
| point while its flush is on its way to   |                                                          |
| the banks                                |                                                          |
+------------------------------------------+----------------------------------------------------------+
| Operation at or after a pending squash   | Accepted and dropped.                                    |
| point                                    |                                                          |
+------------------------------------------+----------------------------------------------------------+
| Two stores to one word in one bank       | Written to the cache in program order.                   |
+------------------------------------------+----------------------------------------------------------+
| Load read and younger store write on one | The read is sent first.                                  |
| link                                     |                                                          |
+------------------------------------------+----------------------------------------------------------+
| Load compared while an older store to    | The load does not bind to the leaving store. It is       |
| the same bytes leaves for the cache      | bound as if the store were already in the cache.         |
+------------------------------------------+----------------------------------------------------------+
| Store release and a load bound to that   | Release waits until every bound load has read the data.  |
| store entry that has not read it         |                                                          |
+------------------------------------------+----------------------------------------------------------+
| Forwarding read and store release on one | Forwarding read first.                                   |
| bank's store-data read port              |                                                          |
+------------------------------------------+----------------------------------------------------------+
| Cache response and forwarded load for    | Cache response first.                                    |
| one bank's response path                 |                                                          |
+------------------------------------------+----------------------------------------------------------+
| Flushed load with its cache read         | The entry waits for the response, which is discarded.    |
| outstanding                              |                                                          |
+------------------------------------------+----------------------------------------------------------+
| Results of two banks for one port, or    | Free order.                                              |
| two results in one cycle                 |                                                          |
+------------------------------------------+----------------------------------------------------------+
| Result at or after P and the squash in   | A result taken at or before the edge that takes the      |
| flush cycle F                            | squash is discarded by the fabric.                       |
+------------------------------------------+----------------------------------------------------------+
| Squash training and predictor lookup     | Training write first, and that cycle's lookup is         |
|                                          | skipped.                                                 |
+------------------------------------------+----------------------------------------------------------+
| Confidence write-back and predictor      | Write-back first, and the lookup is skipped. Its load    |
| lookup                                   | does not wait.                                           |
+------------------------------------------+----------------------------------------------------------+
| Squash training and confidence           | Training first. A write-back for the trained ``opid`` is |
| write-back                               | dropped, and any other waits.                            |
+------------------------------------------+----------------------------------------------------------+
| Credit pulse and a request or response   | Both are counted.                                        |
| in one cycle                             |                                                          |
+------------------------------------------+----------------------------------------------------------+
| Mode change and operations on the ports  | Ports not ready until drained, then the new interleave.  |
+------------------------------------------+----------------------------------------------------------+
| Mode change and a pending squash         | The drain waits until the squash is taken.               |
+------------------------------------------+----------------------------------------------------------+

4.6 Reset values and the first cycles
-------------------------------------

The outputs take the values below and keep them while the logic is in
reset. The valid outputs and ``op0_ready`` and ``op1_ready`` are forced low
from the moment ``rst_n`` falls, through the asynchronous assertion of the
reset synchronizer, so no transfer is offered or accepted in a core reset.
The other outputs take their values at the first edge of their clock after
the reset input falls. Data outputs are not reset and are not defined
while their valid is low.

==================================  ===========  ==================================================
Output                              Value        Reset by
==================================  ===========  ==================================================
``op0_ready``, ``op1_ready``        0            core reset at once, then low for the walk
``op_head``                         0            core reset
``op_safe``                         0            core reset
``rsp0_valid``, ``rsp1_valid``      0            core reset at once
``squash_valid``                    0            core reset at once
``cacheB_req_valid``                0            core reset at once, hold of bank B, clamp for B = 2, 3
``cacheB_rsp_credit``               0            core reset at once, hold of bank B, clamp for B = 2, 3
``ring_so``                         0            ring reset, unchanged by a core reset
``scan_out``                        undefined    defined only in shift
==================================  ===========  ==================================================

Edge 1 is the first rising edge of a domain's clock after its reset input
rises. The logic is in reset at edges 1 and 2 and runs from edge 3. A
transfer or ring control at edge 1 or 2 is ignored, and one at edge 3
takes effect. In the circuit the synchronizer can miss edge 1, which
delays this by one edge.

After a core reset:

* ``op0_ready`` and ``op1_ready`` stay low until the walk has written all
  256 words of both predictor SRAMs. The first operation can be accepted at
  ``clk`` edge 259 at the earliest and edge 262 at the latest, and
  ``walk_done`` is then set.
* The block is in half-capacity mode (bank ``{0, addr[3]}``) with banks 2
  and 3 clamped and held, and stays so until the ring selects four banks.
* The update registers of the ring take their reset values at the first
  ``clk_ring`` edge after ``rst_n`` falls. They are released at
  ``clk_ring`` edge 3 after ``rst_n`` rises, so a ``ring_update`` at edge 1
  or 2 leaves them at their reset values.
* The cache sends no credit and no response, since no request is
  outstanding. A credit or response for a request made before the reset is
  an error.

After a ring reset alone, the ring path is 20 bits long (every SIB closed),
every bit of it reads 0, and the first shift, capture or update takes
effect at ``clk_ring`` edge 3. Nothing on the ``clk`` side changes.

A core reset in the middle of a configuration change leaves both the
update register and its ``clk`` copy at their reset values, whichever edge
the reset meets, and the status bits show the state after the reset from a
capture at ``clk_ring`` edge 5 after ``rst_n`` rises. A ring reset in the
middle of a configuration change leaves the update registers and their
``clk`` copies as they were, and the change completes.

5 Configuration ring
====================

The ring is a shift path from ``ring_si`` to ``ring_so`` clocked by
``clk_ring``, in the style of an IEEE 1687 network. With ``ring_shift``
high each edge moves the path one bit towards ``ring_so``.
``ring_capture`` loads every capture value into the path, and
``ring_update`` loads every update register from the path. At most one of
the three is high in a cycle. The path runs through the top segment, then
through four segment insertion bits (SIB0 to SIB3) in that order. A SIB
that is open inserts its bank's segment ahead of its own bit.

5.1 Top segment
---------------

The top segment is 16 bits. Bit 0 is nearest ``ring_so``. The update
registers are reset by the core reset, taken into the ring domain through
a reset synchronizer. A ring reset clears only the shift path and the SIBs.
The bits are listed below.

=====  ==================  =======  ======  ===========================================
Bit    Name                Access   Reset   Meaning
=====  ==================  =======  ======  ===========================================
0      ``half_mode``       update   1       1 selects half-capacity interleave
1      ``clamp2``          update   1       isolate bank 2 outputs
2      ``clamp3``          update   1       isolate bank 3 outputs
3      ``hold0``           update   0       hold bank 0 in reset
4      ``hold1``           update   0       hold bank 1 in reset
5      ``hold2``           update   1       hold bank 2 in reset
6      ``hold3``           update   1       hold bank 3 in reset
7      reserved            update   0       reads back as written
8      ``drained``         capture          block drained in the applied mode
9      ``mode_half``       capture          the interleave mode now applied
10     ``walk_done``       capture          predictor clear walk finished
11-14  ``bank_reset``      capture          bank 0 to 3 now in reset (bit 11 is bank 0)
15     ``squash_pending``  capture          a squash is pending
=====  ==================  =======  ======  ===========================================

Bits 0 to 7 capture the values of their update registers. Status bits are
brought into the ring domain through two-flop synchronizers. A capture
therefore shows the ``clk`` side as it was about two ``clk_ring`` cycles
before.

5.2 Segment insertion bits
--------------------------

Each SIB adds one bit to the shift path and holds a state, open or
closed, which a ring reset clears to 0 (closed). ``ring_update`` loads the
state from the SIB's bit, and ``ring_capture`` loads the state back into
the bit. A SIB is treated as closed while its bank's hold bit is set, and
SIB2 and SIB3 also while the bank's clamp bit is set, whatever state it
holds. This keeps the ring working with east banks unpowered. A segment
therefore joins or leaves the path only at an update or when its bank's
hold or clamp bit changes, and does so at the next ``clk_ring`` edge,
except when its hold ends.

When a hold bit clears, by an update or a core reset, the segment's reset
ends through its bank's own synchronizer. The SIB therefore stays closed
for the next three ``clk_ring`` edges, and the segment joins the path at
the fourth, holding 0. A pass that runs across that edge reads the segment's
four bits of 0 from there, ahead of the bits that had not yet reached its
SIB.

5.3 Bank segment
----------------

A bank segment is 4 capture-only bits, reset by the bank's own reset and
by a ring reset. Bit 0 is nearest ``ring_so``. Each bit is a level in the
``clk`` domain, brought into the ring domain through a two-flop
synchronizer in the bank. The bits are listed below.

=====  ====================  ============================================
Bit    Name                  Meaning
=====  ====================  ============================================
0      ``idle``              bank idle
1      ``sq_empty``          store queue empty
2      ``lq_empty``          load queue empty
3      ``link_quiet``        every request credit home, response buffer and arrival
                             register empty, no response credit pulse pending
=====  ====================  ============================================

5.4 Path and access
-------------------

The path from ``ring_si`` to ``ring_so`` runs through the following bits.
A bank segment is present only while its SIB is open and not forced
closed.

=====  ==========================================  =======
Order  Bits                                        Length
=====  ==========================================  =======
1      top segment, bit 15 down to bit 0           16
2      bank 0 segment, bit 3 down to bit 0         4
3      SIB0                                        1
4      bank 1 segment, bit 3 down to bit 0         4
5      SIB1                                        1
6      bank 2 segment, bit 3 down to bit 0         4
7      SIB2                                        1
8      bank 3 segment, bit 3 down to bit 0         4
9      SIB3                                        1
=====  ==========================================  =======

The path length is therefore 20 bits plus 4 for each present segment.
``ring_so`` shows the bit of SIB3. The host reads ``ring_so`` before each
shift edge and so sees the path from the ``ring_so`` end, SIB3 first and top
bit 15 last. A bit shifted in at ``ring_si`` moves one place per shift, so
after as many shifts as the path is long the first bit shifted in sits in
SIB3 and the last in top bit 15. A write is a shift of the whole path
followed by ``ring_update``, and a read is ``ring_capture`` followed by a
shift of the whole path. Both can be done in one pass. Values shifted into
capture-only bits are ignored.

An update takes effect at its ``clk_ring`` edge for the clamps and the
SIBs. ``half_mode`` and the hold bits reach ``clk`` through two-flop
synchronizers and act two or three ``clk`` edges later. A bank leaves reset
``BANK_HOLD`` cycles after its cleared hold bit has arrived, and a mode
change then waits for the drain (*Freight-LSQ load-store ordering
queue*, section 6.2).

6 Limits on use
===============

Every cache link returns credits, so that no store stays in a bank for
``2**14`` sequence numbers, or age comparison wraps. At the full rate of
two operations per cycle this is 8,192 ``clk`` cycles. A clamp change and
a bank hold change are made only while the block is drained, and a mode
change drains the block itself (section 4.1). The fabric must keep taking
results and squashes during a drain, or the drain does not end. A bank in
use in the applied mode must not be held while operations can reach it.
``scan_en`` and ``test_mode`` stay low outside scan.

7 Port timing
=============

The port budgets are given in the following table. They count from the
mean clock arrival at the port registers of the interface, and the minimum
delay of every port is 0.

=========================================  =====  ========  =========  ==========
Ports                                      Edge   Input     Output     Clock
=========================================  =====  ========  =========  ==========
``op*`` (``op_head`` and ``op_safe`` too)  W      500 ps    450 ps     ``clk``
``rsp*``                                   W      500 ps    450 ps     ``clk``
``squash*``                                W      500 ps    450 ps     ``clk``
``cache*``                                 N      555 ps    555 ps     ``clk``
``ring_*``                                 S      4 ns      4 ns       ``clk_ring``
every port in scan shift                   any    4 ns      4 ns       either
=========================================  =====  ========  =========  ==========

Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output drives
5 fF. Other ports without a listed budget get 500 ps in and 450 ps out
against ``clk``. The resets are asynchronous at the pin and bounded to one
``clk`` period (1.111 ns).

8 Scan
======

The block has 15 full-scan chains, shifted at 10 ns on both clocks with
``scan_en`` and ``test_mode`` high. The chains are assigned as follows.

==================  ========================================================
Chains              Contents
==================  ========================================================
0 to 2              the top's own flops
3 + 3b              chain 0 of bank b (``clk``)
4 + 3b              chain 1 of bank b (``clk``)
5 + 3b              chain 2 of bank b (``clk_ring``)
==================  ========================================================

With ``test_mode`` high the clamps pass, so VDD_SW must be on for a scan
test. The chain lengths are set when the flow stitches the chains.
