.. ==========================================================================
.. top_closure.rst - top-level layout fixes judged at global route
.. ==========================================================================

===========
Top closure
===========

The top was rebuilt from synthesis on the RTL of commit 37651b5 and taken
through placement, the clock tree and global route on views of the first
full pass's routed bank, at 4 threads (runs A to C). The bank's outline and
pins are those of the rebuilt bank, so the floorplan stands for it. Timing
was read in single-corner sessions per mode, with placement parasitics up
to the tree and the flow's global-route parasitics after it; the clock
figures are from ``scripts/clock_report.sh``, flat with the first pass's
bank netlist and SPEF. Detailed routing was not started, because setup is
far from met.

1. Changes
==========

East clamps
   Each clamp takes the nearest legal site beside its bank pin at the
   floorplan and is set FIRM. Repair may size a clamp up, so the clamps are
   set PLACED around each legalization and FIRM again after it. Only their
   input nets keep dont_touch, so the enable nets are buffered.

Bank abstract
   The obstructions of the writer's ``-bloat_occupied_layers`` cover are
   widened to the whole outline on every covered layer, from the routed
   bank's database. Every stage from the floorplan on reads the views of
   the bank stage it was built on and leaves a stamp, and a stage whose
   input carries another stamp is refused.

Clock
   Each clock gate is split by its sinks into clusters of at most 60 um
   and 80 sinks, with copies that share the enables (16 gates became 56).
   The predictor SRAM gates stand at the SRAM pins as ICGx8DC, the trunk
   runs in hops of up to 150 um at double width and spacing, each bank's
   ``clk_ring`` pin has its own buffer, and early gates get pads.

2. Results
==========

The following table compares the first pass's routed top with this
layout at each stage.

==============================  ===================  ===============  ==============  ===============
Figure                          First pass, routed   Placement        Tree (run C)    Global route (C)
==============================  ===================  ===============  ==============  ===============
Setup func SS                   -215.2 ps (748)      -58.2 ps         -132.4 (633)    -265.6 (1000)
Setup half SS                   -71.0 ps (228)       -58.2 ps         -116.0 (257)    -165.2 (586)
Hold FF, every mode             met                  n/a              >= +5.9         >= +9.3
Slew over 320 ps at SS          125 pins             2                19              30
Clock-pin slew at TT            261 ps, 127 pins     n/a              37.5 ps, none   49.0 ps, none
Clamp to its bank pin           up to 265 um         <= 9.1 um        <= 9.1 um       <= 9.1 um
Flat skew / insertion, SS       155.5 / 719.4 ps     n/a              99.2 / 677.4    107.8 / 635.7
Flat skew / insertion, FF       n/a                  n/a              90.7 / 463.6    92.8 / 439.0
==============================  ===================  ===============  ==============  ===============

Global route has no overflow (M2 at 23.3%), and ``scripts/check_clamps.sh``
passes on the global-routed database.

3. Open
=======

- Setup. The worst paths run from ``rsp_data`` of ``u_bank3`` and
  ``u_bank2`` through their clamps to ``u_return.rsp1_data``: 615 ps from
  the bank's clock pin to its output by the first pass's view, then about
  15 logic levels across the die, with single nets of 114 to 145 ps after
  global route. A second group runs from the ring's configuration bits
  through the clamp enables into the same logic and misses its 1,111 ps
  bound by 105 ps.
- Insertion. The bank pins are reached at about 255 ps and the first
  pass's bank adds about 310 ps to its registers and 375 ps to its
  register files. With the rebuilt bank's tree (330 ps to its registers,
  376 ps to its register files, runs/bank_closure.rst) the balance stays
  above 595 ps; the west column's gated branch (554 ps before padding) is
  the next limit.
- Slew. 19 of the 30 misses are the gate copies' scan-enable pins on one
  branch (70 loads, up to 824 ps), which the copies added and repair after
  global route did not mend.
- Hold buffers after the tree rose from 910 (run A) to 1,299 (run C).
- Not seen to fail on a bad input: the abstract's obstruction checks.

4. Return path and placement repair
===================================

The result registers' enables no longer depend on the arriving seq (RTL
change of runs/rtl_after_freeze.rst, section 3). The top was then placed
again on the first pass's routed bank views, at 3 threads (run D). Its
placement repair stopped at once:

.. code-block:: text

   [INFO RSZ-0100] Repair move sequence: UnbufferMove VTSwapSpeed SizeUpMove SwapPinsMove BufferMove CloneMove SplitLoadMove
   [ERROR ODB-0373] Attempt to connect iterm to dont_touch net bank_north_raw\[472\]

The flow's SKIP_PIN_SWAP and SKIP_GATE_CLONING do not reach the placement
hook, so a clone of an east clamp was connected to the clamp's input net,
which may not be touched. The hook now always leaves out pin swaps and
clones. Repair then took placement setup from -157.0 ps to the figures
below in under a minute.

The following table gives run D's placed setup in func at SS, with ideal
clocks and each bank pin 315 ps early (single-corner session).

=========================================  ===========
Endpoints                                  Worst slack
=========================================  ===========
Top registers and outputs                  -0.4 ps
``u_bankN/cache_rsp_data`` (bank inputs)   -57.0 ps
=========================================  ===========

The bank-input figure is a reading of the ideal clock only. With ideal
clocks the bank view's early clock-tree arc (259 ps on the first pass's
view) is taken off the capture edge. With the tree built the same inputs
read +128.6 ps, as sign-off's +122.6 ps in the first full pass.

Run D then went through the tree and global route (no overflow, M2 at
22.5%). Its first reading at global route disagreed with the flow's own
hold repair, which reported +15.0 ps, by reading -76.6 ps. The reading
script loaded the router's guides and then asked for global-route
parasitics, which OpenROAD refuses with a warning, so every wire was timed
at zero delay:

.. code-block:: text

   [WARNING GRT-0008] The read_guides command does not allow parasitics estimation from the guides file.

Without wires, the port budgets' reference register, behind the long
trunk, arrived about 96 ps early and each bank's clock pin about 27 ps
early, so every port path into the banks looked short, and setup looked
better than it is. Stage timing is now read by ``scripts/stage_timing.sh``,
which reads the SPEF that the flow writes at global route
(``5_1_grt_<corner>.spef``) ahead of the SDC, one mode and corner per
session, and fails if a clock net has no wire capacitance. It was seen to
fail on a truncated SPEF, on a SPEF without the banks' clock nets and on a
missing SPEF. Run D was read again so, and the same two-corner and one-corner
sessions then agree (hold +14.3 ps in func at FF in both).

The following table gives run D as first read and as read again, both on
the first pass's bank views.

================================  ==========================  ==========================
Figure                            First reading               With the SPEF
================================  ==========================  ==========================
Setup func SS                     -80.6 ps (10)               -90.2 ps (176)
Setup half SS                     +1.5 ps                     -54.2 ps (73)
Setup shift SS                    +876.6 ps                   +641.2 ps
Hold FF, func / half / shift      -76.6 / -76.6 / -59.5 ps    +14.3 / +14.3 / +14.5 ps
Slew and capacitance over limit   1                           64
Clock-pin slew at TT              60.1 ps, 1 pin > 60         59.1 ps, none > 60
================================  ==========================  ==========================

The worst setup paths are ``cache3_req_data[97]`` (from the bank's cache
request flop through its clamp to the north port) and the return buffers'
credit counts (``u_return.g_buffer[3].u_buffer.owed[0]``), still fed by the
arrival's drop compare. The 64 slew misses are, as in run C, the gate
copies' scan-enable pins (up to 575 ps). Run C's database was not kept,
so its global-route column in section 2 was not read again.
These figures rest on the first pass's bank views, whose clock-to-output
arcs carry that bank's tree, so the top must be judged again on the rebuilt
bank's views.

5. Run K on the rebuilt bank
============================

The top was built again from synthesis at commit c21ff82, with the
registered drop credit (runs/rtl_after_freeze.rst, section 4), on the views
of the bank's run K (runs/bank_closure.rst, sections 6 and 7). The views
were written from run K's routed database, one session per view. Each bank
tap is made early by 258 ps, the mean arrival of run K's registers on
``clk`` behind the bank's clock pin at SS (257.5 ps extracted), instead of
315 ps. The run used 4 threads and stopped at global route. The figures
below are from ``scripts/stage_timing.sh`` on the flow's global-route SPEF.

The repair after the tree took 16 minutes against 105 in run D, from
-318.1 ps at the dispatch gate copies' enables to -59.5 ps. The trunk's
taps were balanced at 481 to 510 ps, so the bank pins are reached at about
252 ps.

==================================  ==========================  ==========================
Figure at global route              Run D (first pass's bank)   Run K (rebuilt bank)
==================================  ==========================  ==========================
Setup func SS                       -90.2 ps (176)              -94.0 ps (745)
Setup half SS                       -54.2 ps (73)               -49.6 ps (86)
Setup shift SS                      +641.2 ps                   +561.1 ps
Hold FF, func / half / shift        +14.3 / +14.3 / +14.5 ps    +11.8 / +11.8 / +14.0 ps
Slew and capacitance over limit     64                          44
Clock-pin slew at TT                59.1 ps, none > 60          98.8 ps, 2 pins > 60
==================================  ==========================  ==========================

The credit counts no longer appear among the worst paths. The worst path
in func runs from ``u_bank3/report_data[16]``, which the bank's view
gives 513.5 ps after its clock pin, through its clamp and about 150 ps of
wire to the violation compare and ``u_order_control.flush_seq[0]``, whose
clock arrives at 452.7 ps, about 50 ps before the bank's registers. The
other groups among the worst hundred paths are the east bank's
``cache3_req_data`` outputs (launched at ``u_ring_top.north_pass``), the
ring's shift registers from ``ring_shift``, and ``u_dispatch.bank_op_data``.
The two clock pins over 60 ps are the ring's status synchronizers. The
top was not routed on run K's views, since setup is far from met.

The slew misses were traced on run D's database. From the tree step on,
the flow's session holds ``scan_en`` and ``test_mode`` at 0, because
``flow/common/post_cts.tcl`` reads the SDC in func for setup repair and
then in the flow's mode again, and the second read does not take func's
case analysis back (``4_cts.sdc`` keeps both ``set_case_analysis`` lines).
``repair_design`` leaves a constant net alone, so the scan-enable net that
``clock_trunk.tcl`` extends to the gate copies (50 pins, 46.5 fF of wire
from one BUFx3) kept its 575 ps slew. On the same database, with the case
analysis taken off, ``repair_design`` split that net with 2 buffers and
left 1 miss against 52. The same leak means that hold repair after the
tree and after global route ran with the scan controls held. A second slew
repair with the controls free, added to the top's global-route hook, left
no miss in a stand-alone session on run D, but stopped the flow's own step
twice with ``[ERROR EST-0104] inconsistent parasitics state``, so it is not
in the flow. Both faults are open for the top's next run.

6. Run P: scan controls free after the tree
===========================================

The top was built again at commit ddd1ad4, on the RTL of 2d9201c (bank
reports registered on arrival), on the views of bank run O. Three flow
changes went in together:

* Setup repair in func holds ``scan_en`` and ``test_mode`` at 0 for that
  repair only (``flow/common/setup_repair.tcl``), instead of reading the
  func SDC, whose case analysis had stayed in the session and in
  ``4_cts.sdc``. Slew and hold repair after the tree and after global
  route now run with the scan controls free. ``4_cts.sdc`` of run P holds
  no ``set_case_analysis`` line, against 2 in run K.
* The bank taps are made early by 254 ps, run O's mean register arrival
  behind the bank's clock pin at SS (253.3 ps extracted).
* The top's wire capacitance is scaled by 1.13, as the bank's is
  (``LSQ_WIRE_CAP_SCALE``).

The run used 6 threads. The tree step took 11 minutes, with 1,383 hold
buffers, most of them on the scan links that hold repair now sees; global
route took 32 minutes and detailed routing 107 minutes, which ended with
no marker. Stage timing at global route and sign-off of the routed top are
given below (``scripts/stage_timing.sh`` on the flow's global-route SPEF,
then ``signoff run --only slack,corners,electrical,clocks,ir,power,routing``).

======================  =====================  =====================  ================================
Figure                  Run K, global route    Run P, global route    Run P, routed, sign-off
======================  =====================  =====================  ================================
Setup func SS           -94.0 ps (745)         -68.1 ps (208)         -32.4 ps (145)
Setup half SS           -49.6 ps (86)          -39.5 ps (77)          -16.4 ps (58)
Output setup func SS    n/a                    n/a                    -11.4 ps (1, ``squash_valid``)
Hold FF, every mode     +11.8 ps               +3.5 ps                -10.5 ps (9 input ports)
Slew over the limit     44                     7                      30 pins, up to 350.2 ps
Clock-pin slew at TT    98.8 ps, 2 > 60        68.9 ps, 11 > 60       67.1 ps, 12 > 60
Router markers          n/a                    n/a                    0
======================  =====================  =====================  ================================

At global route the worst paths ran from ``u_bank3/rsp_valid``, which the
bank's view gives 486 ps after its clock pin, across the die through the
return buffer's offer and pick to ``u_return.rsp1_data`` (-68.1 ps), from
the slot order ``slot1_older`` to the same registers (-39.5 ps), from
``rsp1_ready`` to the return credit (-26.0 ps), from
``u_power_control.bank_held`` to ``u_dispatch.bank_op_data`` (-33.3 ps),
from ``flush_seq`` to the predictor's wait buffers (-25.1 ps), and from
the ring's ``north_pass`` to ``cache3_req_data`` (-16 to -10 ps). The
first four groups led to the RTL change of 57f971c (runs/rtl_after_freeze.rst,
section 7). The routed top's worst setup path runs from a dispatch
queue's ``count`` to ``u_dispatch.bank_op_data[294]``. Its hold misses are
fabric inputs (``op1_data[111]`` to ``g_ingress[1].u_ingress.ingress_op``),
which the flow repaired 15 ps above zero on global-route parasitics. The
clock-pin slew misses are on ``u_dispatch.sent_seq``. Power and IR were
not judged on run P, since the sign-off configuration already named the
bank's ECO database, which did not exist yet. DRC, LVS and the full
sign-off were not run on run P.

7. Run Q: results registered on arrival
=======================================

Run Q was built at commit f33ba8e, with the return buffer of 57f971c
(each bank's result registered on arrival, runs/rtl_after_freeze.rst,
section 7), on the views of the bank's post-route ECO (runs/bank_closure.rst,
section 12, the fifth attempt), with run P's flow at 8 threads. The tree
step took 16 minutes (1,433 hold buffers) and global route 21 minutes.
Stage timing at global route is compared with run P's below.

================================  ==================  ==================
Figure at global route            Run P               Run Q
================================  ==================  ==================
Setup func SS                     -68.1 ps (208)      -17.5 ps (26)
Setup half SS                     -39.5 ps (77)       -17.5 ps (16)
Hold FF, every mode               +3.5 ps             +13.1 ps
Slew over the limit               7                   11
Clock-pin slew at TT              68.9 ps, 11 > 60    46.9 ps, none > 60
Overflow                          0                   0
================================  ==================  ==================

The return paths left the worst hundred. What remains runs from the
predictor's wait-buffer offers and the dispatch's ``store_sent`` to
``u_dispatch.bank_op_data`` (-17.5 to -5.3 ps), and from ``rsp0_ready`` to
the new offer registers' load enable (``u_return.g_buffer[3].u_buffer.offer_data``,
-6.5 ps), which is the new path named in section 7 of the RTL record.

Detailed routing of run Q was started at 10 threads and stopped after
25 minutes, in its second pass, to free the machine for the bank's ECO.
Its first pass left 15,238 markers. Run P's log gives 14,310 after its
first pass and 2,414 after its second (an earlier version of this record
set Q's first pass against P's second and read it as congestion); the
router's load was therefore about that of run P. Run Q has no routed
figures.

8. Run R: the top on the signed-off bank
========================================

Run R was built at commit dbda8f9 (the RTL of 57f971c) on the views of
bank run O2, the bank's signed-off ECO, at 12 threads. Three flow changes
answer run P's sign-off.

* Fabric, cache and scan inputs are repaired for hold 20 ps beyond their
  budget (``LSQ_PORT_HOLD_MARGIN``, flow mode of the SDC only). The flow
  reads the port budgets once the tree is built and keeps the reference
  register chosen then, while sign-off chooses the register nearest the
  mean arrival of the routed layout. In run P these were
  ``u_dispatch.g_queue[0].u_queue.g_entry[0].payload[64]`` and
  ``u_predictor.g_port[1].u_wait.g_entry[2].payload[44]``, and inputs that
  the flow had left at +15 ps read -10.5 ps at sign-off.
* ``repair_design`` aims 12% under the slew limit (``SLEW_MARGIN``), since
  run P's slews rose by up to 9% from global to detailed routing.
* The clock trunk is drawn at three times the minimum width on M4 to M7.
  The deck forbids a width of an even multiple of the minimum there
  (M4.W.3, M5.W.3), and run P's 26 width markers lay at the trunk's wire
  ends beside its buffers.

Run P's GDS was traced by ``signoff run --only lvs`` with its own merged
bank (run O) named as the bank layout, and showed no fault, so the
full-outline abstract holds at the bank edges.

The tree step took 16 minutes, with 1,517 hold buffers (1,383 in run P).
The first 280 of them went to the inputs' first registers
(``g_ingress[*].u_ingress.ingress_op``), which the margin adds. Global
route took 14 minutes, with no overflow. Stage timing at global route is compared with run Q's
below.

================================  ==================  ==================
Figure at global route            Run Q               Run R
================================  ==================  ==================
Setup func SS                     -17.5 ps (26)       -17.4 ps (8)
Setup half SS                     -17.5 ps (16)       +2.9 ps
Hold FF, every mode               +13.1 ps            +14.0 ps
Slew over the limit               11                  3
Clock-pin slew at TT              46.9 ps, none > 60  42.3 ps, none > 60
Overflow                          0                   0
================================  ==================  ==================

Every failing path in func runs from
``u_predictor.g_port[0].u_wait.offer[1]`` to ``u_dispatch.bank_op_data``.
Two of the three slew pins (343.5 ps) are the loads of one net that runs
172 um from a repair buffer in the south strip to the north edge, between
the east banks, where repair found no site for a buffer along its route.

Detailed routing took 37 minutes at 12 threads and ended with no marker.
Sign-off of the routed top (``signoff run --only
slack,corners,parasitics,electrical,clocks`` and ``--only drc,lvs,routing``)
gives the following, against global route.

================================  ==================  ==============================
Figure                            Global route        Routed, sign-off
================================  ==================  ==============================
Setup func SS                     -17.4 ps (8)        -76.8 ps (147)
Setup half SS                     +2.9 ps             -21.8 ps (38)
Hold FF, every mode               +14.0 ps            -2.8 ps (2, ``scan_in[2]``)
Slew over the limit               3                   4 pins, up to 346.1 ps
Clock-pin slew at TT              42.3 ps             passes
LVS and routing check             n/a                 pass
DRC (185 of 924 windows)          n/a                 no marker judged
================================  ==================  ==============================

The fabric inputs' hold, the clock-pin slew and DRC are met; the trunk's
width markers of run P are gone with the odd multiple of the width. The worst setup
path runs from ``u_predictor.g_port[1].u_wait.offer[0]``, clocked from the
west tap at 563.9 ps, to ``u_dispatch.bank_op_data[525]``, clocked from
tap 0 at 458.9 ps (early arrival with the 5% derate). At global route the
same pair was 520.7 and 440.7 ps apart. ``make tap_arrivals``
(``flow/freight_lsq/tap_arrivals.tcl``) compares each tap's mean register
arrival under the placement estimate that ``balance_clock_taps`` uses
with its extracted arrival on the routed top.

===================  ===========  ===========  ========
Tap                  Estimate     Extracted    Shift
===================  ===========  ===========  ========
clock_tap_west       491.6 ps     564.4 ps     72.8 ps
clock_tap_3          508.7 ps     576.8 ps     68.1 ps
clock_tap_2          501.9 ps     549.6 ps     47.6 ps
clock_tap_1          520.4 ps     551.0 ps     30.6 ps
clock_tap_0          519.2 ps     526.3 ps     7.2 ps
clock_tap_u_bank0    501.8 ps     561.2 ps     59.4 ps
clock_tap_u_bank3    505.4 ps     512.1 ps     6.7 ps
clock_tap_sram       506.3 ps     572.3 ps     66.0 ps
===================  ===========  ===========  ========

The shift grows with the distance along the trunk from the ``clk`` port
at the east end. The trunk net ``clock_trunk_1`` (129 um, mostly M4) is
extracted at 2,773 ohm, about the minimum-width resistance, while the
balance assumes 10.2 ohm/um for the wider trunk. Leaf nets run on M2 and
M3 (``clknet_leaf_29_clock_tap_west_regs``: 56 um, 3,424 ohm), which the
single estimate wire does not see either. The four slew pins are
``BUFx2`` drivers of ``flush_seq`` nets that reach three banks over about
210 um of M5 and M6.

Two fixes follow. The top's post-route ECO (``make -f
flow/freight_lsq/Makefile eco``) swaps cells to their SLVT or slower
twins, which keep every wire, and now also the drivers of nets over the
slew limit. On run R it swapped 118 cells for setup, 2 for hold and the 4
slew drivers (346.1 to 299.2 ps), which left setup at -74.7 ps on 40
endpoints, hold at +3.0 ps and no slew pin by its own timing in func. The
skew is not an ECO's to mend, so the tree step now balances the taps on
the estimate corrected by each tap's and each clock sink's measured shift
(``flow/freight_lsq/clock_route_shift.txt``, written by ``make
tap_arrivals`` on run R), and pads leaf buffers, as well as clock gates,
whose registers come more than 15 ps early. A tree built again from run
R's placement has the same buffers, so run S starts from run R's
placement.

The project's own clock report and flat timing were run on run R's ECO
database (``scripts/clock_report.sh --level top --corner slow`` and
``scripts/flat_timing.sh -p`` with both levels' SPEF). The clock reaches
the top's registers between 525.5 and 590.0 ps and the banks' between
495.7 and 623.7 ps, each bank's registers spread over 71.6 ps and its
register files 55 ps behind their mean, so the skew is 131.3 ps and the
insertion 634.8 ps (``u_bank0/u_load_queue.u_return_tags.u_macro/rclk``),
against 100 and 595 ps. Flat timing reads func setup -74.7 ps at SS,
hold -7.4 ps at FF (``scan_in[1]`` and ``op0_data[122]`` into the
ingress registers, whose reference register moves once the banks'
registers join the mean), half setup +2.8 ps and shift hold -1.1 ps.

9. Run S: taps balanced on the measured shift
=============================================

Run S started from run R's placement at commit 55ba853 and built the tree
again, with the taps balanced on the placement estimate plus each tap's
shift from ``flow/freight_lsq/clock_route_shift.txt``. The balance now
aims all taps at 565 to 581 ps on the corrected estimate (491.6 to 520.4
ps uncorrected in run R), and two clock sinks got a pad each. The tree
step took 10 minutes with 1,715 hold buffers, global route 12 minutes,
and detailed routing 48 minutes with no marker. Stage timing of the
routed database (``scripts/stage_timing.sh`` on ``6_final.spef``) is
compared with run R below.

================================  ==================  ==================
Routed, before the ECO            Run R               Run S
================================  ==================  ==================
Setup func SS                     -76.8 ps (147)      -46.8 ps (110)
Setup half SS                     -21.8 ps (38)       -10.5 ps (28)
Hold FF, every mode               -2.8 ps             -2.1 ps (1)
Slew over the limit               4                   7
Clock-pin slew at TT              passes              38.7 ps
================================  ==================  ==================

The worst path still runs from ``u_predictor.g_port[1].u_wait.offer[2]``
to ``u_dispatch.bank_op_data[531]``. Its launch clock arrives at 556.1 ps
and its capture clock at 473.6 ps (late and early arrivals with the 5%
derates, 16.6 ps of reconvergence pessimism given back). The tree shares
only the first trunk buffer between the two, so the derates alone cost
about 50 ps over the 500 ps of unshared tree, and the data path takes
1,022 ps. The ECO therefore also moves the clock: each delay pad on the
worst path's capture clock may go to its slower threshold twin and each
on its launch clock to its faster twin, one at a time, kept only if the
worst setup slack rises and hold holds.

The ECO on run S swapped 134 cells to SLVT and 2 to slower twins for
hold, then 10 delay pads of one tap's chain from LVT to RVT
(``clock_delay_49`` to ``clock_delay_57`` and ``clock_delay_83``, about
5 ps each), which took its own timing in func from -45.8 to +0.9 ps, then
4 more SLVT swaps and 5 slew drivers. Sign-off of the ECO database
(``signoff run --only slack,electrical,clocks,corners,parasitics``) reads
the following.

================================  ====================  =====================
Figure                            Run S, before ECO     Run S, ECO, sign-off
================================  ====================  =====================
Setup func SS                     -46.8 ps (110)        -4.0 ps (12)
Setup half SS                     -10.5 ps (28)         -4.0 ps (12)
Hold FF, every mode               -2.1 ps (1)           +4.8 ps
Slew over the limit               7                     3 pins, up to 330.6 ps
Port register skew at SS          n/a                   61.1 ps at 9 of 978
================================  ====================  =====================

The delayed tap also clocks the return buffer's offer registers, which
are port registers (``rsp0_ready`` reaches their load enable), so nine of
them now sit 61.1 ps after the mean arrival, against the band of 5% of the
period, and the mean itself moved, so sign-off's reference register for
the port budgets moved with it. The remaining setup misses are
``rsp0_ready`` to ``u_return.g_buffer[0].u_buffer.offer_data``, which the
ECO's session, with the reference register of the routed database before
the swaps, read as met. The three slew pins hang on ``place9601``, already
SLVT, whose net needs a larger driver and so a route. The pad swaps now
keep every port register within 50 ps of the mean (``eco_port_band`` in
``flow/common/eco.tcl``).

The ECO was run again on run S with that change (commit a2ecd30, saved as
the variant ``eco2`` beside the first ECO's ``eco``). It found 975 port
registers on ``clk``, at most 14.4 ps from the mean before the swaps, and
stopped the capture tap's pads at six (port band 48.6 ps), then took one
launch pad to SLVT (49.6 ps). Sign-off of ``eco2`` (``signoff run --only
slack,clocks,electrical``, the configuration pointed at ``eco2`` in a
scratch tree) reads the following.

================================  =====================  =====================
Sign-off                          ``eco`` (cd493c6)      ``eco2`` (a2ecd30)
================================  =====================  =====================
Setup func SS                     -4.0 ps (12)           -4.7 ps (8)
Setup half SS                     -4.0 ps (12)           -3.7 ps (7)
Hold FF, every mode               +4.8 ps                +4.8 ps
Port register skew at SS          61.1 ps at 9           passes
Slew over the limit               3 pins                 3 pins
================================  =====================  =====================

The port band and the worst setup path now bind each other: the capture
tap of ``u_dispatch.bank_op_data`` also clocks port registers, so the
useful skew that path needs pushes them out of the band. The next top
run should give the dispatch's payload registers a leaf of their own, or
retime the predictor's offer select, and size the slew driver before
routing.

A whole sign-off run of ``eco2`` (``signoff run --record``, from a scratch
tree with the configuration pointed at ``eco2``, so the lock check was not
applicable there) gives SIGNOFF OPEN: 26 checks pass, DRC, LVS, levels,
IR (0.66% on VDD, 0.84% on VDD_SW, 0.90% on VSS) and every function check
among them, and slack and electrical are open as above. ``eco2`` has since
been renamed ``eco`` in the build folder and the first ECO's database
``eco_cd493c6``, since ``make eco`` at a2ecd30 builds the former. The
timing model check (``scripts/check_timing_model.sh --self-test``) passes
on the hand-off views of the first ECO's database, every figure within
0.01 ps, with both altered views failing as they must; the views were not
written again for ``eco2``.

10. Run S: a second ECO round with a route
==========================================

The threshold ECO leaves one path that swaps alone can't mend: from the
dispatch queues' counts and the predictor's wait offers to
``u_dispatch.bank_op_data[531]``, whose last two wires (16.9 fF from
``_43955_`` to ``place9052`` and 26.1 fF on to the register) put 119 ps
of slew on the register's D pin and 37 ps of setup time on it. The three
slew pins need a larger driver or a split net. Both need new cells and so
a route. ``make -f flow/freight_lsq/Makefile eco_route`` therefore takes
the threshold ECO's database (variant ``eco``) through a second round,
saved as the variant ``eco_route``:

1. the repair step of ``flow/common/eco.tcl``, timed in func on the
   flow's extraction: a buffer at the slow loads of each net over the slew
   limit, repair_timing for setup, hold repair, every unchanged cell
   locked around the placer;
2. routing. Only the changed nets were routed at first, beside the kept
   wires. That stopped with DRT-1231, a pin without an access point, on
   nets that the ECO had not touched: ``u_predictor.g_port[1].u_wait.
   g_entry[1].payload[36]/SE`` after 15 minutes, then, with that net's
   wires taken off, ``g_ingress[1].u_ingress.ingress_op[104]/SE`` and
   ``u_return.rsp1_data[11]/SE``, then ``u_predictor.g_port[1].u_wait.
   g_entry[0].payload[4]/D`` in the router's second iteration (488 and 323
   markers after its first two). The block is therefore routed whole again
   from its guides, as the bank's ECO does;
3. threshold swaps on the routed round, which keep every wire, with the
   clock pads held within the port band.

The first trial repaired setup 2 ps above zero (1 net split, 4 cells
resized, 1 pin swap; -4.7 ps to +2.3 ps on the repair's estimate). The
whole route took 74 minutes at 8 threads and ended with no marker. The
whole route moved the worst path by 14.4 ps, more than that margin, so the
round was run again with setup repaired 15 ps above zero (1 net split, 5
delay cells downsized, 31 cells resized, 28 of them to SLVT, 1 pin swap;
+15.6 ps on the estimate, 18 nets changed) and the clock pads in the
swaps after the route. Its whole route took 68 minutes with no marker.
The flow's extraction of each step read as follows (func, ps; the clock
pad trial on the first round was a scratch variant, not a stage).

===================================  ============  ===========  ===========
Step                                 Setup SS      Hold FF      Slew pins
===================================  ============  ===========  ===========
Threshold ECO (``eco``)              -4.7 (2)      +4.8         3
Round 1, repair (2 ps margin)        +2.3 (est.)   n/a          n/a
Round 1, whole route                 -12.1 (3)     +4.4         0
Round 1, swaps                       -11.4 (1)     +4.4         0
Round 1, swaps with clock pads       -6.3 (1)      +4.4         0
Round 2, repair (15 ps margin)       +15.6 (est.)  n/a          n/a
Round 2, whole route                 -11.8 (7)     +4.3         0
Round 2, swaps with clock pads       -4.4 (1)      +4.3         0
Round 2, register swaps              +3.4          +4.3         0
===================================  ============  ===========  ===========

Both whole routes moved the worst endpoint by 14 to 27 ps, so a repair
margin alone does not carry it through a route. What was left after the
second round was the same endpoint, ``u_dispatch.bank_op_data[531]``,
whose last two wires put 115 ps of slew on its D pin and 37.2 ps of setup
time on an LVT register, with every gate before it already SLVT. The
threshold step now lets registers take part (``LSQ_ECO_FLOP_SWAPS``,
``make -f flow/freight_lsq/Makefile eco_route_flops``, the last pass of
``eco_route``): a register on a failing path takes its SLVT twin if hold
through its outputs and at its data pins stays above the margin. The one
swap, that register to ``SDFHx1_ASAP7_75t_SL``, took the endpoint from
-4.4 to +3.4 ps with hold unchanged. The cause stays in the placement: the
register sits 155 um east of the last gate of its logic (``_43955_`` at
x = 157.5 um, ``place9052`` at 214.8 um, the register at 312.8 um, all in
the south strip), so the next top run should keep the dispatch's payload
registers nearer their logic.

A whole sign-off run of the result (``signoff run --record`` at commit
2a63d28, with the lock compared and bank run O2's whole run under
``levels``) signs the top off:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 414 s
   PASS  slack        63 of 63 items passed, 418 s
   PASS  lvs          7 of 7 items passed, 622 s
   PASS  ir           3 of 3 items passed, 771 s
   PASS  drc          3 of 3 items passed, 2570 s
   PASS  mutants      2 of 2 items passed, 2625 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS freight_lsq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

================================  =====================  =====================
Sign-off                          ``eco`` (a2ecd30)      ``eco_route`` (2a63d28)
================================  =====================  =====================
Setup func SS                     -4.7 ps (8)            +3.4 ps
Setup half SS                     -3.7 ps (7)            +4.7 ps
Hold FF, every mode               +4.8 ps                +4.3 ps
Slew over the limit               3 pins, 330.6 ps       none
IR VDD / VDD_SW / VSS             0.66 / 0.84 / 0.90%    0.66 / 0.84 / 0.90%
Power at the workload             69.76 mW               69.76 mW
Cell area of the top              4,952.1 um2            4,952.2 um2
Verdict                           SIGNOFF OPEN           SIGNOFF PASS
================================  =====================  =====================

The project's own checks on it (``scripts/final_checks.sh``, with
``make handoff`` of the same database): scan shift through every chain,
the clock report at FF (skew 84.9 ps, insertion 427.9 ps), SLVT share
(bank 18.7%, top 11.3%, whole block 17.6%), floorplan, clamps, UPF names
and the power-off simulation from a zero and two random starts pass; the
clock report at SS (skew 102.0 ps, insertion 644.3 ps) and flat setup at
SS (-21.2 ps at bank 3's cache response inputs and ``rsp0_ready``) miss,
as listed in ``signoff/pending``; flat hold is met everywhere (+3.1 ps at
FF). The timing model check on that hand-off passes, each worst
difference between the models and flat timing printed as 0.0 ps in func
and half at SS and FF.

11. Run T: the top on the clean bank build
==========================================

Run T is the top built from synthesis at commit a928f9c (taps balanced on
24890b9's shifts, its routed ECO round as at 86d5af4) on the views of bank
run T (runs/bank_closure.rst, section 13), at 12 threads throughout, so it
repeats what ``make top-final`` does on a clean checkout. Two changes to
the tree came from run S:

* The trunk and tap buffers are SLVT. The clock enters at the south-east
  corner, so the path to the west bank and the west column sets the
  insertion; on run S's routed database the SLVT twins of its 15 trunk and
  tap buffers took the clock at ``u_bank0/clk`` from 298.3 to 265.7 ps at
  SS.
* The taps are balanced on the shifts measured on run S (``make
  tap_arrivals``), since run S's taps, balanced on run R's, came out of
  extraction at 548.5 to 575.8 ps against 561 to 581 ps aimed at.

The tree step took 6 minutes with 1,412 hold buffers (1,715 in run S) and
aimed every tap at 522 to 549 ps on the corrected estimate (565 to 581 in
run S). Repair at global route took func setup from -118.5 ps to +0.1 ps
in the flow's view with 111 more hold buffers and no overflow, and
detailed routing took 38 minutes with no marker. The flow's extraction of
each step read as follows (func, ps).

===================================  ===========  ===========  ===========
Step                                 Setup SS     Hold FF      Slew pins
===================================  ===========  ===========  ===========
Routed, before the ECO               -38.4 (106)  +1.5         5
Threshold ECO (``eco``)              +2.1         +2.8         2
Round, repair (15 ps margin)         +6.3 (est.)  n/a          n/a
Round, whole route                   -3.7 (5)     +5.3         1
Round, swaps with clock pads         +0.8         +5.3         0
Round, register swaps                +2.1         +5.3         0
Last swaps at a 5 ps margin          +5.3         +5.3         0
===================================  ===========  ===========  ===========

The threshold ECO swapped 121 gates to SLVT, 3 to slower twins for hold,
8 clock pads and 4 slew drivers, and left two loads of ``net10914`` at
493.7 ps. That net runs 195 um west from its driver, the placement repair
buffer ``place10916`` at x = 262 um, to its two loads at x = 67 um. The
routed round's first trial split every net with a load over 265 ps at its
slow loads, as the bank's ECO does: 68 nets, with 30 drivers upsized. The
buffer then sat beside the loads with the whole wire in front of it, and
after the route 9 of the new buffers had 321 to 558 ps at their inputs, so
the trial was discarded. The round that was kept splits only the nets over
the limit and puts each buffer halfway between the driver and its slow
loads (``LSQ_ECO_SPLIT_MIDPOINT``); it split ``net10914`` at (164.7, 36.9)
um, resized 59 cells (56 of them to SLVT) and added 2 buffers, and its
whole route took 44 minutes with no marker.

A first whole sign-off run of that round failed ``slack`` by 0.3 ps at one
endpoint in func and half, ``rsp0_ready`` to ``u_return.rsp1_data[4]``,
which the swaps had read at +2.1 ps. The path kept two RVT gates
(``_34394_``, NAND2x1, 108 ps, and ``_34395_``, OA211x2). A new session of
the same swaps read +2.1 ps too, so the difference does not come from the
session's reference register. The round therefore ends with a pass of the
swaps at a 5 ps margin (``eco_route_fresh``, commit 1abb2e6), which took
15 gates on the return buffer's result paths and the register
``u_dispatch.bank_op_data[501]`` to SLVT. A whole sign-off run at commit
1abb2e6 (``signoff run --record``, with bank run T's whole run under
``levels``) then signs the top off:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 418 s
   PASS  slack        63 of 63 items passed, 421 s
   PASS  lvs          7 of 7 items passed, 679 s
   PASS  ir           3 of 3 items passed, 1001 s
   PASS  mutants      2 of 2 items passed, 1972 s
   PASS  drc          3 of 3 items passed, 2236 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS freight_lsq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The table compares it with run S.

================================  =====================  =====================
Sign-off                          Run S (2a63d28)        Run T (1abb2e6)
================================  =====================  =====================
Setup func SS                     +3.4 ps                +3.4 ps
Setup half SS                     +4.7 ps                +3.4 ps
Hold FF, every mode               +4.3 ps                +3.6 ps
Slew over the limit               none                   none (worst 317.2 ps)
IR VDD / VDD_SW / VSS             0.66 / 0.84 / 0.90%    0.69 / 0.84 / 0.93%
Power at the workload             69.76 mW               69.78 mW
Cell area of the top              4,952.2 um2            4,930.1 um2
Clock power                       3.7 mW                 3.8 mW
Mutants                           26 of 30, 19 of 20     30 of 30, 20 of 20
Verdict                           SIGNOFF PASS           SIGNOFF PASS
================================  =====================  =====================

The worst drops are at ``clkbuf_leaf_9_clock_tap_3`` (VDD, 4.85 mV), a
``u_bank2`` pin at (278.7, 117.8) um (VDD_SW, 5.85 mV) and
``clock_tap_u_bank0_buffer`` (VSS, 6.54 mV).


The project's own checks on run T (``scripts/final_checks.sh``, after
``make handoff`` of the same databases) pass scan shift through every
chain, the clock at FF (skew 90.4 ps, insertion 424.7 ps), SLVT share
(bank 18.4%, top 11.3%, whole block 17.3% of cells), both floorplans, the
clamps, the UPF names, the power-off simulation from a zero and two
random starts, and the timing model check on the hand-off (every worst
difference 0.0 ps). Flat, the clock at SS has 99.6 ps of skew, within the
limit for the first time, and 616.4 ps of insertion against 595 ps (run
S: 102.0 and 644.3 ps). The latest sink is a register file of
``u_bank1``, whose clock pin the trunk reaches at about 264 ps and whose
register files sit about 41 ps behind its registers. Flat setup misses by
5.2 ps at ``rsp0_ready`` into ``u_return.rsp1_data[10]`` (run S: 21.2 ps,
at bank 3's cache response inputs), and flat hold by 0.1 ps at
``cache0_rsp_data[8]`` into bank 0's arrival register. Both stay in
``signoff/pending``.

12. Trial U: the top's own clock stages
=======================================

Run T's register taps each fed a tree of the tree builder, about 240 ps
deep below the west column's tap, and the taps were balanced on a
placement estimate corrected by the shifts of an earlier routed run.
Extracted, the top's registers spread from 529.3 to 595.6 ps, since the
taps came out of routing up to 45 ps apart (tap 1 at 586.6 ps, the west
column at 541.5 ps). Trial U builds the stages below each register tap
with the bank's method (*Freight-LSQ load-store ordering queue*, section
8.7): the 16 clock gates became 179 parts (60 of them ICGx8DC), the free
registers 238 leaves, on 62 branches in bands of 27.5 um, and every
register is four stages below its trunk node. The balance reads the clock
on the estimate of flow/freight_lsq/clock_estimate.tcl, whose wire RC of
each class of clock net was fitted to the extraction of runs S, T and
release 1.0, and it takes each bank's mean register arrival from the
bank's views (228.0 ps for bank run U).

The trial ran the flow of 3896050 from synthesis on the views of bank run
U before its ECO, at 7 threads beside other runs. At the tree step, on
the calibrated estimate at SS, the gates and leaves of each register tap
spread as follows before they were levelled.

==================  ======================  ============
Register tap        Gates and leaves (ps)   Target (ps)
==================  ======================  ============
``clock_tap_west``  417.6 to 455.4          445.4
``clock_tap_3``     374.4 to 379.6          378.1
``clock_tap_2``     316.6 to 328.2          322.9
``clock_tap_1``     259.3 to 268.5          266.9
``clock_tap_0``     181.9 to 185.9          181.9
==================  ======================  ============

The latest tap was bank 0's, at 514.7 ps with its mean register. After the
pads and two rounds of swaps between the pads' threshold twins, every tap
and every bank's mean register lay between 505.0 and 511.5 ps, and the
gates and leaves between 487.2 and 527.0 ps, with 82 pads. Hold repair
added 1,456 buffers after the tree and 67 after global route, against
run T's 1,412 and 111. Global routing had no overflow.

The trial's detailed route stood at 12 to 24 markers in its repair
passes after an hour at 7 threads and was stopped there, with the route of
the bank's current spine beside it, so neither was extracted. The flat
clock through both levels, ``make tap_arrivals`` against its 25 ps limit
and flat timing on the new stages have not been measured yet, and the
calibrated estimate's residual on this structure is unknown.
