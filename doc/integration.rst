.. ==========================================================================
.. integration.rst - Freight-LSQ integration notes
.. ==========================================================================

======================================
Freight-LSQ integration notes
======================================

1 Block in the accelerator
==========================

The accelerator holds eight Freight-LSQ blocks, one for each memory
cluster. Each block connects to the dataflow fabric on its west edge, to
four cache links on its north edge, and to the configuration ring, the
scan chains and the resets on its south edge. ``clk`` enters at the
south-east corner from the accelerator's spine tap. The block's partners
are listed below.

==========================  =====  ==============================================
Partner                     Edge   Ports
==========================  =====  ==============================================
Dataflow fabric             W      ``op*``, ``rsp*``, ``squash*``
Cache, links 0 to 3         N      ``cache0_*`` to ``cache3_*``, above banks 0 to 3
Ring host                   S      ``clk_ring``, ``rst_ring_n``, ``ring_*``
Tester                      S      ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
Clock and reset             S      ``clk`` at the south-east corner, ``rst_n``
Board regulator             bumps  VDD_SW bumps over banks 2 and 3
==========================  =====  ==============================================

The ports, formats and transfer rules are given in *Freight-LSQ
interface*, and the design in *Freight-LSQ load-store ordering queue*.

2 Resets
========

The cache and the fabric must be reset together with the core reset
``rst_n``. The block forgets all outstanding cache reads and credits,
the pending squash and its epoch, so a partner that kept its state would
count credits twice, land a response in a reused entry or drop every
replay as stale. At the core reset:

* the fabric sets its epoch to 0, drops its replay copies and starts again
  at sequence number 0,
* the cache empties the request buffers of all four links, sets its
  response credit count of each link to ``RSP_CREDITS`` and sends no credit
  and no response for a request made before the reset.

``rst_n`` and ``rst_ring_n`` are held low for at least the minimum length
of *Freight-LSQ load-store ordering queue*, section 6.3, with both clocks
running, and can be released in either order. The block's valid outputs
and operation readies fall as soon as ``rst_n`` asserts, so no transfer is
offered or accepted while it is low. After the core reset the
operation ports stay not ready for the predictor walk, and the block comes
up in half-capacity mode with banks 2 and 3 isolated and held. The ring
host brings the east pair in with the on sequence of section 5.3.

A ring reset alone can be given at any time. It clears only the ring, so
the fabric and the cache see no change.

3 Cache links
=============

Each link carries requests from its bank and responses to it, with credits
in both directions. The cache holds ``REQ_CREDITS`` request-buffer slots
for each link and the bank holds ``RSP_CREDITS`` response-buffer slots. The
cache must meet these rules:

* It serves the requests of one link in the order received.
* It answers every read with exactly one response and writes every store
  without a response.
* It returns a request credit only once the request is ordered against
  every later request on every link. The drain before a mode change
  relies on this, because a word moves from one link to another when the
  interleave changes.
* It sends a response only against a response credit, and pulses no
  credit because of a reset.
* It returns every request credit of a link within the limit of section 7.

While an east bank is isolated, every output of its link reads 0. Every
credit of that link is home before isolation. The cache then has no
request or response outstanding on it, and it must send none until the
bank is back.

4 Fabric
========

The fabric sends operations, takes results and takes squashes. Its
obligations follow from *Freight-LSQ interface*, sections 4.1 to 4.3.

* **Window.** An operation is sent only if its ``seq`` lies in
  ``[op_head, op_head + WINDOW)``, and only once in each epoch.
* **Replay copies.** A copy of every operation whose ``seq`` is not older
  than ``op_safe`` is kept. ``op_head`` may pass a load that is later
  squashed, so copies must not be freed against ``op_head``.
* **Replay.** After taking a squash with point P, the fabric advances its
  epoch and sends again, in the new epoch, every operation at or after P
  that it had sent. An operation accepted while a squash is pending at or
  before its ``seq`` is dropped and is sent again in the same way.
* **Discard.** Every result with ``seq`` at or after P that was taken
  before the squash, or at the same edge, is discarded. A result is final
  once ``op_safe`` has passed its ``seq``.
* **Taking a squash.** A squash is taken only when no operation of the
  epoch before the current one is still in flight, that is, offered on a
  port or on its way to one.
* **Drain.** Results and squashes keep being taken while the operation
  ports are not ready, because a mode change waits for the block to drain.
* **Mode change.** Before the ring host requests a mode change, the fabric
  has sent every operation below the highest ``seq`` that it has sent. The
  block drains only the operations that it holds, and a hole below them
  would hold ``op_head`` and the drain for good. Both operation ports
  close and reopen together.

The block sustains two operations and two results per cycle when they map
to different banks. Results leave in any order.

5 Configuration ring
====================

5.1 Writes and reads
--------------------

The ring host drives ``ring_si``, ``ring_shift``, ``ring_capture`` and
``ring_update`` and samples ``ring_so`` on ``clk_ring``, with at most one
control high in a cycle. The path layout is given in *Freight-LSQ
interface*, section 5.4. With every SIB closed the path is 20 bits long. A
write shifts in, in this order, the four SIB bits (SIB3 first) and then top
bits 0 to 15, and ends with ``ring_update``. A read starts with
``ring_capture`` and shifts the path out in the same order, so top bit k
is the (k + 5)th bit read. Every write also sets the state of every SIB,
so the host shifts the SIB values that it wants to keep.

5.2 Update values
-----------------

Each write of the top segment sets all eight update bits. The values used
in the sequences below are given in the following table, with bit 0
(``half_mode``) on the right.

==========================  ==============  ==================================
Write                       Bits 7 to 0     Meaning
==========================  ==============  ==================================
*East held*                 0110 0001       half mode, east pair held, clamps off
*Half mode*                 0000 0001       half mode, east pair running
*Four banks*                0000 0000       every bank in use
*East clamped*              0000 0111       half mode, east pair clamped
*East off*                  0110 0111       half mode, east pair clamped and held
==========================  ==============  ==================================

*East off* is also the value after a core reset.

5.3 Sequences
-------------

The on sequence brings the east pair into use. It is run after every core
reset, whether or not VDD_SW was on.

1. Have the regulator restore VDD_SW and wait until the rail is within
   its tolerance. The holds and clamps are set.
2. Write *East held*.
3. Write *Half mode*. Read until ``bank_reset`` shows banks 2 and 3 out
   of reset.
4. Write *Four banks*. Read until ``drained`` is 1 and ``mode_half`` is 0.

The off sequence takes the east pair out of use.

1. Write *Half mode*. Read until ``drained`` is 1 and ``mode_half`` is 1.
2. Write *East clamped*.
3. Write *East off*.
4. Have the regulator remove VDD_SW.

Between two writes the host shifts at least 20 bits, which is longer than
any synchronizer and the ``BANK_HOLD`` tail. No wait is needed beyond the
reads above.

5.4 Bank segments
-----------------

A bank segment is read by opening its SIB, which adds 4 bits to the path.
A SIB is opened only while its bank is out of reset and, for banks 2 and
3, unclamped, and it is closed before the bank is held or clamped. A SIB
of a held or clamped bank is treated as closed whatever its state, and the
path length then changes without a write.

6 Power switching
=================

VDD_SW feeds banks 2 and 3 and is switched by the board regulator, with no
switch on the die. The UPF describes the two domains. Every output of an
east bank is clamped to 0 at the top level, in the always-on region, by a
clamp whose enable comes from an always-on ring register. The regulator
removes VDD_SW only after step 3 of the off sequence and restores it
before step 2 of the on sequence (section 5.3). The fabric needs to do
nothing for a switch beyond the drain of section 4, because the block
holds its operation ports not ready during the mode change.

7 Stalled links
===============

A cache link may stall, but no store may stay in a bank while ``2**14``
sequence numbers are dispatched, or age comparison wraps (*Freight-LSQ
interface*, section 6). At two operations per cycle that is 8,192 ``clk``
cycles. The cache must therefore return the request credits of every link
well within 8,192 cycles of the request, even while the fabric keeps
sending operations to the other banks. A stalled link also stalls the
dispatch to its bank once that bank's queues are full, and ``op_head``
then stops at the first operation for that bank.

8 Clocks
========

``clk`` runs at 900 MHz and enters at the south-east corner. The block's
own tree carries it to every register and SRAM of both levels within its
insertion limit (*Freight-LSQ load-store ordering queue*, section 8.7).
The port budgets of *Freight-LSQ interface*, section 7, count from the
mean clock arrival at the port registers. The chip's clock tree must
therefore deliver the partners' clocks aligned with that arrival. The
spine tap to this block then leads the partners' taps by the block's insertion
delay as given in its timing model, or the difference comes out of the
partners' share of each budget. ``clk_ring`` runs at 100 MHz from the ring
host and is asynchronous to ``clk``.

9 Supplies and bumps
====================

The block uses VDD, VDD_SW and a common VSS. Bumps are on a 40 um pitch
at the sites of *Freight-LSQ load-store ordering queue*, section 8.6. The
trial floorplan's outline of 417.312 x 213.570 um holds 10 x 5 sites,
which are counted below.

==========================================  =====  ===========================
Region                                      Sites  Supplies
==========================================  =====  ===========================
Over banks 2 and 3                          16     8 VDD_SW and 8 VSS
Rest of the outline                         34     17 VDD and 17 VSS
==========================================  =====  ===========================

VDD_SW bumps sit only over the east pair. The always-on strips under and
over the east pair are fed by VDD straps from the rest of the grid.

10 Test
=======

The 15 scan chains are shifted at 100 MHz with ``scan_en`` and
``test_mode`` high (*Freight-LSQ interface*, section 8). ``test_mode``
turns the east clamps off, so VDD_SW must be on during a scan test.
``scan_en`` and ``test_mode`` are held low in functional use.
