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
once raised it stays high with stable data until the transfer. Every output
is driven from a flip-flop or, for the east banks, from a flip-flop through
one isolation clamp.

Sequence numbers are 16 bits and wrap. ``a`` is older than ``b`` when
``(b - a) mod 2**16`` lies in ``[1, 2**15)``. The comparison is valid
because every live operation lies within ``2**14`` of ``op_head`` (see
section 6).

The following parameters fix the sizes used below.

=================  =======  =================================================
Parameter          Value    Meaning
=================  =======  =================================================
``SQ_DEPTH``       32       store-queue entries per bank (set at sizing)
``LQ_DEPTH``       32       load-queue entries per bank
``WINDOW``         32       ``min(SQ_DEPTH, LQ_DEPTH)``
``REQ_CREDITS``    4        cache request buffer depth per link
``RSP_CREDITS``    4        bank cache-response buffer depth
``RETURN_SLOTS``   2        top return buffer per bank
``WAIT_DEPTH``     4        predictor wait-buffer entries per port
``RECENT_DEPTH``   8        recently dispatched stores checked at the wait decision
``SAFE_LAG``       5        cycles from the dispatch head to ``op_safe``
``BANK_HOLD``      32       ``clk`` cycles a bank stays in reset after its hold bit clears
=================  =======  =================================================

2 Top-level ports
=================

The ports of ``freight_lsq`` are listed in the following table. The edge is
the side of the outline on which the pin is placed.

===========================  ====  =========  =====  ======================================
Port                         Dir   Width      Edge   Description
===========================  ====  =========  =====  ======================================
``clk``                      in    1          S (E)  core clock, 1.111 ns; enters at the south-east corner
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
``squash_data``              out   24         W      ``{seq, opid}`` of the oldest load to replay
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
``test_mode``                in    1          S      test mode; disables the isolation clamps
``scan_in``                  in    15         S      scan chain inputs
``scan_out``                 out   15         S      scan chain outputs
===========================  ====  =========  =====  ======================================

3 Formats
=========

3.1 Operation
-------------

==============  ===========  ================================================
Field           Bits         Meaning
==============  ===========  ================================================
``seq``         [143:128]    sequence number
``opid``        [127:120]    static operation ID, indexes the predictor
``epoch``       [119:118]    squash epoch of the fabric when it sent the operation
``is_store``    [117]        1 for a store
``addr``        [116:72]     45-bit byte address; ``addr[2:0]`` is ignored
``mask``        [71:64]      byte enables within the 8-byte word
``data``        [63:0]       store data, ignored for a load
==============  ===========  ================================================

3.2 Result
----------

A result is returned for every load that is not flushed, and never for a
store. Bytes outside the load's mask read as zero.

==============  ===========  ================================================
Field           Bits         Meaning
==============  ===========  ================================================
``seq``         [95:80]      the load's sequence number
``opid``        [79:72]      the load's operation ID
``mask``        [71:64]      the load's byte enables
``data``        [63:0]       load data, zero outside ``mask``
==============  ===========  ================================================

3.3 Cache link
--------------

==============  ===========  ================================================
Request field   Bits         Meaning
==============  ===========  ================================================
``is_store``    [119]        1 for a store write, 0 for a load read
``addr``        [118:77]     word address ``addr[44:3]``
``mask``        [76:69]      byte enables; a read returns the whole word
``data``        [68:5]       store data, zero for a read
``lq_index``    [4:0]        load-queue entry of a read, zero for a write
==============  ===========  ================================================

==============  ===========  ================================================
Response field  Bits         Meaning
==============  ===========  ================================================
``lq_index``    [68:64]      load-queue entry given in the read
``data``        [63:0]       the whole 8-byte word
==============  ===========  ================================================

The cache answers every read with exactly one response and writes every
store; a write gets no response. It serves the requests of one link in
the order received.

4 Transfer rules
================

4.1 Operation ports
-------------------

``opP_ready`` is low during a core reset, during the predictor clear walk
that follows it, while a mode change waits for the block to drain, and
while the port's dispatch queue is full. The fabric sends an operation only
if its ``seq`` lies in ``[op_head, op_head + WINDOW)`` and only once per
epoch. Both ports may carry operations in any order and in the same cycle.

An accepted operation is dropped without effect, and must be sent again by
the fabric, in two cases: a squash is pending and ``seq`` is at or after
the pending squash point; or ``epoch`` differs from the block's epoch and
``seq`` is at or after the squash point that the block recorded when it
last advanced its epoch.

``op_head`` is 0 after a core reset. ``op_safe`` follows ``op_head`` by
``SAFE_LAG`` cycles and is lowered at once to the squash point of any new
flush. Every operation with ``seq`` older than ``op_safe`` is final: it will
not be squashed, and the fabric may drop its replay copy. The fabric must
be able to resend every operation from ``op_safe`` onward.

4.2 Results
-----------

The two result ports are independent, and results leave in any order. A
load is answered exactly once unless a squash covers it. The fabric
discards every result with ``seq`` at or after a squash point that it took
before taking that squash. No result of a flushed load is presented in the
cycle after the fabric takes the squash or later.

4.3 Squash
----------

``squash_valid`` rises once the flush for the squash point has been issued
to every stage. A pending squash can be replaced by an older one before it
is taken, and ``squash_data`` then changes while ``squash_valid`` stays
high; this is the only case in which a valid output changes before its
transfer. The block advances its 2-bit epoch and records the squash point
on the edge that takes the squash. The fabric advances its own epoch on
each squash that it takes, and takes a squash only when no operation of
the epoch before its current one is still in flight.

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

4.5 Where requests meet
-----------------------

The following table gives the outcome wherever two requests can meet on
one address or resource.

=================================================  ===================================================
Case                                               Outcome
=================================================  ===================================================
Two operations for one bank in one cycle           the older is dispatched first
Load and older store to overlapping bytes,         load takes the youngest older overlapping store;
store already compared                             full cover forwards, partial cover waits for that
                                                   store to reach the cache and then reads the cache
Older store compared after a younger overlapping   squash at the load when its bound source is older
load (answered, reading or in the pipeline)        than the store; a waiting load moves its wait
Two violations in one cycle or before the squash   the oldest load is squashed; an older report
is taken                                           replaces the pending squash
Two stores to one word in one bank                 written to the cache in program order
Load read and younger store write on one link      the read is sent first
Results of two banks for one port                  free order
Forwarding read and store release on one bank's    forwarding read first
store-data read port
Cache response and forwarded load for one bank's   cache response first
response path
Squash training and predictor lookup               training write first; that cycle's lookup is skipped
=================================================  ===================================================

5 Configuration ring
====================

The ring is a shift path from ``ring_si`` to ``ring_so`` clocked by
``clk_ring``. With ``ring_shift`` high each edge moves the path one bit
towards ``ring_so``. ``ring_capture`` loads every capture value into the
path, and ``ring_update`` loads every update register from the path. At
most one of the three is high in a cycle. The path runs through the top
segment, then through four segment insertion bits (SIB0 to SIB3) in that
order. A SIB that is open inserts its bank's segment ahead of its own bit.

5.1 Top segment
---------------

The top segment is 16 bits. Bit 0 is nearest ``ring_so``. The update
registers are reset by the core reset, taken into the ring domain through
a reset synchronizer. A ring reset clears only the shift path and the SIBs.

=====  =================  =======  ======  ===========================================
Bit    Name               Access   Reset   Meaning
=====  =================  =======  ======  ===========================================
0      ``half_mode``      update   1       1 selects half-capacity interleave
1      ``clamp2``         update   1       isolate bank 2 outputs
2      ``clamp3``         update   1       isolate bank 3 outputs
3      ``hold0``          update   0       hold bank 0 in reset
4      ``hold1``          update   0       hold bank 1 in reset
5      ``hold2``          update   1       hold bank 2 in reset
6      ``hold3``          update   1       hold bank 3 in reset
7      reserved           update   0       reads back as written
8      ``drained``        capture          block drained in the applied mode
9      ``mode_half``      capture          the interleave mode now applied
10     ``walk_done``      capture          predictor clear walk finished
11-14  ``bank_reset``     capture          bank 0 to 3 now in reset
15     ``squash_pending`` capture          a squash is pending
=====  =================  =======  ======  ===========================================

Bits 0 to 7 capture the values of their update registers. Status bits are
brought into the ring domain through two-flop synchronizers.

5.2 Segment insertion bits
--------------------------

Each SIB is one bit, reset to 0 (closed) by a ring reset. A SIB is treated
as closed while its bank is held in reset, and SIB2 and SIB3 also while the
bank's clamp is enabled, whatever value it holds. This keeps the ring
working with east banks unpowered.

5.3 Bank segment
----------------

A bank segment is 4 capture-only bits, reset by the bank's own reset and
by a ring reset. Each is a level in the ``clk`` domain, brought into the
ring domain through a two-flop synchronizer in the bank.

=====  ====================  ============================================
Bit    Name                  Meaning
=====  ====================  ============================================
0      ``idle``              bank idle
1      ``sq_empty``          store queue empty
2      ``lq_empty``          load queue empty
3      ``link_quiet``        every cache-link credit is home
=====  ====================  ============================================

6 Limits on use
===============

Every cache link returns credits, so that no store stays in a bank for
``2**14`` sequence numbers; otherwise age comparison wraps. A mode change,
a clamp change and a bank hold change are made only while the block is
drained.
