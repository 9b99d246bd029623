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

The resets are asserted asynchronously and can be released in either
order. Their minimum low times, from *Freight-LSQ load-store ordering
queue*, section 6.3, are given in the following table.

================  ======================================  ==============================
Reset             Minimum low time                        Condition
================  ======================================  ==============================
``rst_n``         3 ``clk_ring`` periods (30 ns)           both clocks running
``rst_ring_n``    3 ``clk_ring`` periods (30 ns)           both clocks running
================  ======================================  ==============================

The block's valid outputs and operation readies fall as soon as ``rst_n``
asserts, so no transfer is offered or accepted while it is low. After the
core reset the operation ports stay not ready for the predictor walk, and
the block comes up in half-capacity mode with banks 2 and 3 isolated and
held. The ring
host brings the east pair in with the on sequence of section 5.3.

A ring reset alone can be given at any time. It clears only the ring, so
the fabric and the cache see no change.

``clk_ring`` may stop while both resets are high, and the block keeps the
values last written.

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
* **Mode change.** Before a mode change is requested, every operation
  below the highest ``seq`` that the block has accepted has been accepted.
  The block drains only the operations that it holds, and a hole below them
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

Steps 3 and 4 may be one write, and operations for banks 2 and 3 then wait
until the banks leave reset.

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

The UPF names each isolation strategy's enable and clamp cell. On the
final netlist of the first full pass those names do not all bind
(section 14), so an integrating flow must not read the UPF against that
netlist without the corrections listed there.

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

``clk`` runs at 900 MHz and enters on the south edge at its east end
(x = 408.108 um), from the accelerator's spine tap. A trunk in the south
strip, fed from its middle, carries it to the clock pin of each bank and
into the west column.
``clk_ring`` runs at 100 MHz from the ring host, enters on the south edge
and is asynchronous to ``clk``.

The latency from the ``clk`` port to the clock pin of each bank is given in
the following table. It was read at the first full pass on the routed top
with the extracted parasitics and the banks' own timing views, rising edge,
earliest to latest.

===========  ====================  ====================  =======================
Bank         ``clk`` at SS (ps)    ``clk`` at FF (ps)    ``clk_ring`` at SS (ps)
===========  ====================  ====================  =======================
``u_bank0``  260.6 to 267.3        186.1 to 191.1        171.7 to 175.7
``u_bank1``  244.6 to 252.8        166.8 to 171.9        154.6 to 158.6
``u_bank2``  232.5 to 240.9        149.2 to 153.8        148.7 to 153.6
``u_bank3``  252.6 to 261.7        152.5 to 156.8        162.2 to 167.0
===========  ====================  ====================  =======================

The insertion delay from the ``clk`` port to the registers and SRAM clock
pins of both levels is given in the next table, from
``scripts/clock_report.sh`` on the final netlists and SPEFs of the top's
run T after both post-route ECO stages (commit 1abb2e6) and the bank's run
T, at SS. The limits are 595 ps of insertion and 100 ps of skew
(*Freight-LSQ load-store ordering queue*, section 8.7), and insertion is
missed at SS (section 14).

=========================  =======  =========  =========  =========
Sinks                      Pins     Min (ps)   Mean (ps)  Max (ps)
=========================  =======  =========  =========  =========
top registers              5512     529.3      550.0      595.6
predictor SRAMs            2        539.2      539.3      539.4
``u_bank0`` registers      6612     519.9      553.9      589.8
``u_bank1`` registers      6612     535.8      569.8      605.6
``u_bank2`` registers      6612     513.3      547.3      583.2
``u_bank3`` registers      6612     523.2      557.2      593.1
register files, 4 banks    24       579.2      598.6      616.4
=========================  =======  =========  =========  =========

At SS the skew is 99.6 ps and the insertion 616.4 ps; at FF 90.4 ps and
424.7 ps, within both limits. The port budgets of
*Freight-LSQ interface*, section 7, count from the mean clock arrival at the
port registers, not from the ideal clock at the ``clk`` port. The chip's
clock tree must therefore deliver the partners' clocks aligned with that
arrival, so the spine tap to this block leads the partners' taps by about
the mean arrival above, or the difference comes out of the partners'
share of each budget. The timing model, written from the flat design,
carries clock-tree arcs to the registers of both levels (445.1 to
594.3 ps on ``clk`` at SS on run R).

9 Supplies, bumps and IR drop
=============================

The block uses VDD, VDD_SW and a common VSS, all on M9 pins under the bumps
(section 12). Bumps are on a 40 um pitch at the sites of *Freight-LSQ
load-store ordering queue*, section 8.6, 10 columns by 5 rows on the final
outline of 412.128 x 212.490 um. The sites are counted below.

==========================================  =====  ===========================
Region                                      Sites  Supplies
==========================================  =====  ===========================
Over banks 2 and 3                          16     8 VDD_SW and 8 VSS
Rest of the outline                         34     17 VDD and 17 VSS
==========================================  =====  ===========================

VDD_SW bumps sit only over the east pair. The always-on strips under and
over the east pair are fed by VDD straps from the rest of the grid. Each
bump feeds the M9 straps of its net under its 16 um pad, which are the
block's supply pins in the LEF.

Static IR drop must stay within 3% of the supply at 1.25 times the peak
workload's power. That is 2.4% at the workload's own power, shared as 0.5%
inside a bank and 1.9% from the bumps to the bank pins and the top's
cells. Sign-off
solves each rail at the workload's power only and offers no scale for the
1.25 times case. A static drop on a resistive grid with fixed supplies is
linear in the load currents, so the drop at 1.25 times the power is 1.25
times the drop below, which is how the last column is derived. The top's
drops come from sign-off's power and IR checks on the databases of its run
T after both post-route ECO stages (the release 1.1 databases), with the
configuration of commit de54719 and the predictor SRAMs' adder of 2.410 mW
on top of it (*Freight-LSQ power intent*, section 5.2). The bank's drops
are those of its run T. Both are read from sign-off's per-rail pin
voltages (0.7 V supply, typical corner), as given in the following table.

=========  =======  ==========  ==========  ============  =========  =========================================  ===========
Level      Rail     Power (mW)  Drop (mV)   Drop (%)      Limit (%)  Worst pin                                  x1.25 (%)
=========  =======  ==========  ==========  ============  =========  =========================================  ===========
top        VDD      73.72       5.20        0.74          1.9        ``u_predictor.g_port[1].u_table.u_macro``  0.93
top        VDD_SW   73.72       5.85        0.84          1.9        ``u_bank2`` pin at (278.7, 117.8) um       1.05
top        VSS      73.72       9.06        1.29          1.9        ``u_predictor.g_port[0].u_table.u_macro``  1.62
bank       VDD      13.94       1.89        0.27          0.5        ``u_store_queue.u_data_low``               0.34
bank       VSS      13.94       2.61        0.37          0.5        ``clkbuf_leaf_104_clk_regs``               0.47
=========  =======  ==========  ==========  ============  =========  =========================================  ===========

The top's power column is the whole block's, of which each bank instance
draws the 13.94 mW of the bank's own run at its pins. Each predictor
SRAM draws the specification's 3 mW at its pins, which puts the worst
drop of VDD and VSS at the SRAMs in the west column. With the earlier
adder of 0.44 mW the same databases gave 69.78 mW and drops of 0.69% on
VDD, 0.84% on VDD_SW and 0.93% on VSS, worst at the clock trunk's taps.
Through the hierarchy the drop is at most 1.01% on VDD and 1.67% on VSS
at the workload's power, the sum of the two levels' worst drops, and
1.27% and 2.08% at 1.25 times, within the specification's 2.4% and 3%.
The east banks' current reaches VDD_SW only, which its own bumps over the
east pair feed. The figures rest on the register files' typical-only
views and the SRAM power of the specification, and are estimates. The
drop maps of the top's VDD and VSS rails, runs/top_ir_vdd.png and
runs/top_ir_vss.png (generated files), were drawn by
``scripts/ir_report.py --map freight_lsq`` from the sign-off run of run T
with the earlier adder. The grey boxes are the bank instances and the
SRAM column, whose current enters at their pins, and the worst drops there
lie along the south strip under the clock trunk's taps and the banks'
south edges. No map of VDD_SW is kept, because its run has two pins, the
supply pins of the two east banks.

10 Test
=======

The 15 scan chains are shifted at 100 MHz with ``scan_en`` and
``test_mode`` high (*Freight-LSQ interface*, section 8). ``test_mode``
turns the east clamps off, so VDD_SW must be on during a scan test.
``scan_en`` and ``test_mode`` are held low in functional use.

11 Hand-off views
=================

``make handoff`` writes the views of both levels from their final
databases into ``build/handoff/`` (``HANDOFF_DIR``), one folder a level,
with ``manifest.csv`` naming every file, its size, its SHA-256 and the
files that it came from. These are the database for the GDS, the LEF, the
netlist and the SPEF, the database and its SPEF for a bank model or an SDC
file, the final netlists and SPEF of both levels for a model or early view
of the top (section 13.2), and the repository's file for the UPF.
The databases are the ``6_final`` of each level's ``eco`` flow variant by
default, and ``HANDOFF_TOP_VARIANT`` and ``HANDOFF_BANK_VARIANT`` select
another variant. Nothing is rebuilt, and none of the views is kept in
the repository. The views are listed in the following table, for
``freight_lsq``. The bank's folder holds the same views for ``lsq_bank``,
with the modes ``func`` and ``shift``.

======================================  =============================================================
File                                    Content
======================================  =============================================================
``freight_lsq.gds``                     layout with the banks' GDS merged; the kit's SRAM cells are empty
``freight_lsq.lef``                     abstract: every signal pin on its edge and layer, supply pins
                                        on M9, obstructions over the outline on every layer in use
``freight_lsq_MODE_CORNER.lib``         timing model, modes ``func``, ``half``, ``shift``, corners
                                        ``slow``, ``typ``, ``fast`` (section 13.2)
``freight_lsq_MODE_CORNER_early.lib``   early view of the timing model, modes ``func``, ``half``,
                                        corners ``slow``, ``typ``, ``fast`` (section 13.2)
``freight_lsq.v``                       final netlist, without supply ports
``freight_lsq_CORNER.spef``             parasitics, corners ``slow``, ``typ``, ``fast``
``freight_lsq_MODE.sdc``                constraints of one mode as sign-off reads them
``freight_lsq.upf``                     power intent, a copy of the repository's
======================================  =============================================================

The kit has one set of extraction rules, so the three SPEF files are one
extraction under three names (the manifest shows one checksum). Each SDC
file is written by the timer from the project's constraints of that mode
with the clock tree built, so its port delays carry the reference pin of
the mean clock arrival and it needs no other file. The script stops if a
view is not written, if a signal pin of a LEF is off the outline, if
the top's GDS does not hold four banks whose layout matches the bank's
own GDS, or if flat timing has an output path from a clock that the
top's model has no arc from.

12 Outline and pins
===================

At the first full pass the top's outline is 412.128 x 212.490 um and the
bank's 75.384 x 166.860 um. The pins of the top are listed by edge in the
following table, ordered along each edge from its south or west end. The
wide buses are spread over two layers.

.. table generated by scripts/pin_table.py from freight_lsq.lef

=====  ==========================  =========  ====  ================  ===================
Edge   Port                        Direction  Pins  Layers (pins)     Along the edge (um)
=====  ==========================  =========  ====  ================  ===================
west   ``rsp1_data[95:0]``         output     96    M4                14.796 to 24.108
west   ``rsp1_valid``              output     1     M4                19.980
west   ``rsp1_ready``              input      1     M4                20.460
west   ``rsp0_data[95:0]``         output     96    M4 (30), M6 (66)  24.204 to 32.784
west   ``rsp0_ready``              input      1     M6                32.528
west   ``rsp0_valid``              output     1     M6                32.656
west   ``squash_data[23:0]``       output     24    M4                46.284 to 48.684
west   ``squash_ready``            input      1     M4                48.492
west   ``squash_valid``            output     1     M4                48.588
west   ``op_head[15:0]``           output     16    M4                52.140 to 55.116
west   ``op_safe[15:0]``           output     16    M4                53.580 to 55.020
west   ``op1_data[143:0]``         input      144   M4 (87), M6 (57)  59.340 to 92.172
west   ``op1_ready``               output     1     M4                67.308
west   ``op1_valid``               input      1     M4                67.404
west   ``op0_data[143:0]``         input      144   M4 (86), M6 (58)  92.268 to 125.196
west   ``op0_ready``               output     1     M4                100.140
west   ``op0_valid``               input      1     M4                100.236
north  ``cache0_req_data[119:0]``  output     120   M5 (75), M7 (45)  100.716 to 144.204
north  ``cache0_req_credit``       input      1     M7                107.920
north  ``cache0_rsp_valid``        input      1     M7                110.736
north  ``cache0_req_valid``        output     1     M7                111.632
north  ``cache0_rsp_credit``       output     1     M5                112.236
north  ``cache0_rsp_data[68:0]``   input      69    M5 (44), M7 (25)  114.348 to 141.996
north  ``cache1_req_data[119:0]``  output     120   M5 (75), M7 (45)  186.252 to 229.740
north  ``cache1_req_credit``       input      1     M7                193.424
north  ``cache1_rsp_valid``        input      1     M7                196.368
north  ``cache1_req_valid``        output     1     M7                197.264
north  ``cache1_rsp_credit``       output     1     M5                197.772
north  ``cache1_rsp_data[68:0]``   input      69    M5 (44), M7 (25)  199.884 to 227.532
north  ``cache2_req_data[119:0]``  output     120   M5 (74), M7 (46)  271.020 to 316.428
north  ``cache2_req_credit``       input      1     M7                278.928
north  ``cache2_rsp_valid``        input      1     M7                282.000
north  ``cache2_req_valid``        output     1     M7                282.896
north  ``cache2_rsp_credit``       output     1     M5                283.308
north  ``cache2_rsp_data[68:0]``   input      69    M5 (44), M7 (25)  285.420 to 313.068
north  ``cache3_req_data[119:0]``  output     120   M5 (77), M7 (43)  355.692 to 401.964
north  ``cache3_req_credit``       input      1     M7                364.560
north  ``cache3_rsp_valid``        input      1     M7                367.504
north  ``cache3_req_valid``        output     1     M7                368.272
north  ``cache3_rsp_credit``       output     1     M5                368.844
north  ``cache3_rsp_data[68:0]``   input      69    M5 (44), M7 (25)  370.956 to 398.604
south  ``scan_out[14:0]``          output     15    M5 (11), M7 (4)   48.012 to 343.952
south  ``scan_en``                 input      1     M5                64.716
south  ``scan_in[14:0]``           input      15    M5 (10), M7 (5)   73.740 to 388.880
south  ``test_mode``               input      1     M5                78.828
south  ``clk_ring``                input      1     M5                117.228
south  ``rst_n``                   input      1     M5                143.340
south  ``ring_si``                 input      1     M5                145.068
south  ``rst_ring_n``              input      1     M5                147.468
south  ``ring_capture``            input      1     M5                147.756
south  ``ring_shift``              input      1     M5                150.060
south  ``ring_update``             input      1     M5                150.636
south  ``ring_so``                 output     1     M5                152.652
south  ``clk``                     input      1     M5                408.108
=====  ==========================  =========  ====  ================  ===================

======  ======  ======  ======
Supply  Use     Layers  Shapes
======  ======  ======  ======
VDD     power   M9      34
VDD_SW  power   M9      16
VSS     ground  M9      25
======  ======  ======  ======

The bank's signal pins are all on M5, 193 on its north edge (cache link)
and 333 on its south edge, and its supply pins are M6 straps.

13 Port timing and the timing model
===================================

13.1 Budgets
------------

The port budgets are those of *Freight-LSQ interface*, section 7. They are
the partner's part of each path, counted from the mean clock arrival at
the block's port registers, and the minimum delay of every port is 0. They
are repeated below as the partner sees them.

================================  =====  =====================  ======================  ============
Ports                             Edge   Partner's input part   Partner's output part   Clock
================================  =====  =====================  ======================  ============
``op*``, ``rsp*``, ``squash*``    W      500 ps                 450 ps                  ``clk``
``cache*``                        N      555 ps                 555 ps                  ``clk``
``ring_*``                        S      4 ns                   4 ns                    ``clk_ring``
every port in scan shift          any    4 ns                   4 ns                    either
================================  =====  =====================  ======================  ============

The budgets assume a ``BUFx4_ASAP7_75t_R`` driving each input and 5 fF on
each output. The resets are asynchronous and are bounded inside the block
to one ``clk`` period (1.111 ns) from the pin.

13.2 Timing model
-----------------

The Liberty model of each level is written by ``write_timing_model`` with
extracted parasitics, propagated clocks and no source latency, in one
session for each mode and corner. The bank's model is written from its
routed database and SPEF. The top's model is written from the flat design,
in which the final top netlist reads the bank netlist under each bank
instance and each instance reads the bank's SPEF. The bank's own models
are not used for the top's, because they take every input constraint at
an ideal edge at the bank pin. A top model written on them put the hold
requirement of five scan inputs, which reach a bank's hold buffers through
an input buffer of the top, up to 14.2 ps later than flat timing at SS on
run R. The models are listed below.

=========  =============================  ====================================================
Level      Modes                          Corners
=========  =============================  ====================================================
top        ``func``, ``half``, ``shift``  ``slow`` (SS, 0.63 V, 100 C), ``typ`` (TT, 0.70 V),
                                          ``fast`` (FF, 0.77 V)
bank       ``func``, ``shift``            the same
=========  =============================  ====================================================

The constraints are read without ``set_driving_cell`` and without
``set_timing_derate`` at both levels, because a driving cell on the clock
port would be counted into every arc and the integrating level derates the
model like any other cell. Each input has a setup and a hold constraint to
its clock, each output one clock-to-output table over its load, and each
clock pin an earliest and a latest arc to its sinks. The model has no
power tables.

The writer gives the wire of an output net to the pin as its capacitance
and times the driver into that capacitance, so an output arc misses the
wire's own delay to the port. Written as the first command of its session,
the top's model had output tables up to 10.9 ps early at SS on run R, at
the falling edge of ``rsp1_data[51]``. The session that writes the top's
model therefore first takes the earliest and the latest arrival at each
output from each clock in flat timing, at the constraints' load of 5 fF,
and ``scripts/output_arcs.py`` moves each delay table of the written model
by the latest arrival less the table's value at the pin's capacitance and
5 fF. Each output arc then gives flat timing at 5 fF and keeps the
writer's slope over the load, and the transition tables are kept. The
arrivals are taken before the model is written, because writing the model
leaves the output nets of the session up to 22.5 ps faster at SS. The
timing update for the arrivals in turn makes the writer's output tables
later by a constant, so on run R the tables were moved by -15.2 to -2.0 ps
at SS, -10.0 to -1.4 ps at TT and -7.1 to -1.1 ps at FF in ``func``.

Each output arc of the model carries the delay of its latest path. The
earliest change of an output comes sooner, on run R by up to 187.4 ps at
SS (``op0_ready``), 132.2 ps at TT and 103.5 ps at FF (``rsp0_valid``),
so a receiver's hold check on the model is optimistic. The top therefore
has an early view at every corner in ``func`` and ``half``,
``freight_lsq_MODE_CORNER_early.lib``, written in the same session as the
model of that mode and corner. It has the model's cell, pins, input
constraints, clock-tree arcs and transition tables, and each delay table
of an output arc is moved to the earliest arrival in the same way. The
early view is therefore as accurate at 5 fF as the model. Arrivals are
read at the port by clock, so an arc from a clock whose hold check to the
port is declared false, such as ``clk_ring`` to the cache requests, is
moved as well. The manifest names the final netlists and SPEF of both
levels as the source of each model and early view of the top.

The integrating level times each corner with the two views as listed in
the following table. The input constraints of both views are the same.

=====================================  ======================  =======================================
Check at the integrating level         Corners                 View
=====================================  ======================  =======================================
setup at the block's inputs and at     ``slow``, ``typ``,      ``freight_lsq_MODE_CORNER.lib``
the receivers of its outputs           ``fast``
hold at the block's inputs and at      ``slow``, ``typ``,      ``freight_lsq_MODE_CORNER_early.lib``
the receivers of its outputs           ``fast``
=====================================  ======================  =======================================

The ``shift`` models have no early view, so a receiver's hold check on
them in scan shift is optimistic. The views cannot carry the following
either, which the integrating level must take from this section instead.

* Input constraints are taken at an ideal input edge, so a slow edge at
  a pin is not charged to the first stage inside.
* An output arc gives flat timing at 5 fF only. Away from that load it
  follows the driver into the pin's lumped capacitance, and its
  transition table is the driver's edge, not the edge at the port after
  the wire. The longest output wires, on ``rsp1_data[49]`` and
  ``rsp1_data[51]``, give a rising edge of 189 and 208 ps at the port at
  FF in flat timing on run R, against 62.8 and 69.9 ps in the model.
* The resets are bounded by a maximum delay from the pin that ignores
  clock latency. The model turns them into setup arcs, which allow
  209.7 ps (``rst_n``) and 210.2 ps (``rst_ring_n``) more at SS than the
  block's own bound on run R.
* The clock-tree arcs run from each clock pin to the registers and SRAM
  clock pins of both levels. At SS on run R they give a rising edge
  445.1 to 594.3 ps after ``clk`` and 209.7 to 267.1 ps after
  ``clk_ring``.

13.3 Check against flat timing
------------------------------

``scripts/check_timing_model.sh`` compares the top's models and early
views in ``func`` and ``half`` with flat timing of the routed top, in
which the final top netlist reads the bank netlist under each bank
instance, with the SPEF of each. This is the design that the top's model
is written from (section 13.2), so the check confirms the writer's input
constraints and the move of the output arcs, and it finds a model written
from another database, mode or corner. It compares SS and FF by default,
and TT as well when it is named with ``-c``. Both sides read the mode's
constraints as the model was written. For every port and every clock that
launches a path to it, the check compares the latest and the earliest
arrival that an input may have (input delay plus setup slack, and input
delay less hold slack), and the latest and the earliest arrival at an
output. The earliest outputs are compared with the early view of the
corner and every other figure with the model.

Output arrivals are read at the port by clock, as for the early view, and
the later edge is taken for the latest output and the earlier edge for the
earliest. A path end would not serve here. It leaves the clock tree out of
a maximum delay that ignores clock latency, and it names only the clock
of the worst slack, which is not the same clock on the two sides for the
cache requests of banks 2 and 3. Those outputs change from ``clk`` through
the request registers and from ``clk_ring`` through the isolation clamps.

The tolerance is 1% of the period of the capturing clock, which is 11.1 ps
on ``clk`` and 100 ps on ``clk_ring``. An error of 1% of the period stays
below a third of the 33 ps setup uncertainty. The resets are listed and
not judged, for the reason of section 13.2. The check fails if a model or
an early view is missing, if a line of figures cannot be read, or if a
port has a figure from a clock on one side only. With ``--self-test`` the
script also times a copy of the first model with the setup arc of
``op0_valid`` 50 ps longer and a copy of the first early view with both
delay tables of ``squash_valid`` 50 ps later, and each must fail.

The results of run R after its post-route ECO, on bank run O2, are given
in the following table at all three corners, with the number of figures
(setup, hold, latest and earliest output) and the worst difference (model
less flat) over both clocks. The last column gives, for comparison, the
misses of a top model written on the bank's own views from the same
databases.

=============  ======================  ================  ========  =======================
Mode, corner   Figures                 Worst difference  Misses    Misses on bank views
=============  ======================  ================  ========  =======================
func, SS       590, 590, 1005, 1005    0.01 ps           none      5 hold
func, TT       590, 590, 1005, 1005    0.01 ps           none      2 latest, 2 earliest
func, FF       590, 590, 1005, 1005    0.01 ps           none      2 latest, 2 earliest
half, SS       590, 590, 507, 507      0.01 ps           none      5 hold
half, TT       590, 590, 507, 507      0.01 ps           none      2 latest, 2 earliest
half, FF       590, 590, 507, 507      0.01 ps           none      2 latest, 2 earliest
=============  ======================  ================  ========  =======================

The check therefore passes on run R. The figures are written to 0.01 ps,
so the two sides agree to their rounding. The resets, listed and not
judged, allow 209.7 and 210.2 ps more in the model than in flat timing at
SS, 169.6 and 170.0 ps at TT and 147.5 and 148.0 ps at FF. The earlier
misses had the two causes of section 13.2. The five hold misses were
``scan_in[3]``, ``[4]``, ``[6]``, ``[7]`` and ``[10]`` at SS (+11.4 to
+14.2 ps, pessimistic), each reaching a bank's hold buffers through an
input buffer of the top. The bank's model takes its hold constraints at an
ideal edge, at which the first hold buffer behind the bank's
``scan_in[1]`` takes 68.7 ps against 84.4 ps at a 44.6 ps edge (bank run
O2 alone, SS). The output misses were ``rsp1_data[49]`` and
``rsp1_data[51]``, each driven by a ``BUFx2_ASAP7_75t_L`` through 17.8 and
20.4 fF of wire with 58.1 and 63.8 ps of wire delay at FF. Their arcs,
with the wire as the pin's capacitance, came 12.6 and 12.8 ps early at FF.
With ``--self-test`` the altered setup arc of ``op0_valid`` differs from
flat timing by -39.1 ps and the altered early arcs of ``squash_valid`` by
+50.0 ps at SS in ``func``, and both fail as they must.

14 Checks and open items
========================

14.1 Checks of the hand-off
---------------------------

The project's own checks of the hand-off are listed below with their last
results. Each was seen to fail on a bad input.

=================================  ====================================================  ==================
Check                              What it requires                                      Last result
=================================  ====================================================  ==================
``make handoff``                   every view written, every signal pin of each LEF on   passes, run R on
                                   the outline, four banks in the top's GDS matching     bank run O2
                                   the bank's own GDS, an output arc of the top's
                                   model for every clock that changes the output in
                                   flat timing
``scripts/check_timing_model.sh``  the top's models and early views within 1% of the     passes, run R on
                                   period of flat timing at every port (section 13.3)    bank run O2
``scripts/check_upf.py``           the UPF's names against the final top netlist and     fails, first full
                                   its DEF (below)                                       pass
``scripts/ir_report.py``           each rail's drop from sign-off's pin voltages, equal  reports, first
                                   to sign-off's own figure (section 9)                  full pass
=================================  ====================================================  ==================

``scripts/check_upf.py UPF TOP.v BANK.v TOP.def`` reads the UPF commands
and requires that every supply port is a supply pin of the DEF on the net
that the UPF connects, every supply net is a special net, every domain
element is an instance joined to its domain's power net and that net joins
nothing else, every isolation signal is a net or port of the netlist, and
every lib cell of ``use_interface_cell`` is used. Every output of
``u_bank2`` and ``u_bank3`` must fall under exactly one isolation rule, and
each of its bits must reach a clamp of that rule's cells whose other input
comes from the rule's signal through buffers only. With ``--self-test`` it
renames one isolation element in a copy of the UPF, which must fail. It
does not check the following:

* the placement and supply pins of the clamps, which
  ``scripts/check_clamps.sh`` checks on the layout,
* that a clamp cell's function, value and enable sense match the rule, or
  the logic behind the enable, which the power-off simulation covers,
* the power states and the state table,
* the supply pins of any cell other than the domain elements,
* any UPF command other than those named above, or the UPF's syntax as a
  UPF reader would see it.

On the first full pass it fails. The isolation signals name
``u_power_control/clamp_pass[b]`` and ``clamp_pass_north[b]``, which
synthesis flattens away, while each group's enable reaches its clamps as
the net ``u_isoB_GROUP.pass`` (``u_iso2_north.pass``, for example).
Repair also resized or changed the threshold voltage of 22 of the 538
clamps (``AND2x2_ASAP7_75t_SL``, ``AND2x4_ASAP7_75t_SL`` and
``AND2x6_ASAP7_75t_SL``), which the UPF's ``-lib_cells`` does not list.
A copy of the UPF with those two changes passes.

14.2 Not checked
----------------

* No tool on this machine reads the UPF as a whole.
* The SPEF files of the three corners are one extraction.
* The SDC files were written by the timer and not read back by another
  tool.
* The ``shift`` models are not compared with flat timing, and the typical
  models only when ``-c`` names them, as it did for run R.
* The transition tables of the top's output arcs are not compared with
  the edge at the port (section 13.2).
* The LEF obstructions cover the whole outline on every layer that the
  block uses, and they were not compared with the GDS.

14.3 Open items
---------------

The top's drop, timing and clock figures come from its run T after both
post-route ECO stages (commit 1abb2e6), which signs off; the timing model's
figures from runs R, S and T. The bank's drop and power come from its run
T, which signs off. The items below are open.

* Timing signs off at both levels on run T, which repeats the stages of
  ``make signoff`` from release 1.0's clean bank build. Release 1.0 itself
  (commit ca90507) does not sign off: its bank misses setup by 6.0 ps at
  one endpoint with 2 slew pins, and its top had no routed ECO round yet.
  Flat, the clock misses insertion (616.4 ps) at SS (section 8), flat setup
  misses by 5.2 ps at ``rsp0_ready`` and flat hold by 0.1 ps at bank 0's
  cache response inputs.
* The UPF's isolation signals and clamp cells must match the final netlist
  (section 14.1).
* The ``shift`` models have no early view, and the transition tables of
  the top's output arcs give the driver's edge rather than the edge at the
  port (section 13.2).
* The top's GDS holds the bank layout of the top's own run. After a change
  of the bank, the top must be built again, and ``make handoff`` stops
  while the two differ.
