.. ==========================================================================
.. run_z.rst - run Z, the flow of 4efd956 from an empty build
.. ==========================================================================

===================================
Run Z: the flow from an empty build
===================================

1. The run
==========

Run Z takes the flow from an empty build/ on a new build machine (15
cores, 47 GB), on 2026-12-29. Its steps were started one after another in
the order that ``make signoff NUM_CORES=8`` gives them: the bank at 8
threads (``make bank-slew NUM_CORES=8``), the top at 12 from its
synthesis on the placed bank's views, its placement and routed stages on
the views of the bank's ECO, and its late ECO on those of the bank's slew
ECO. The bank's stages are those of 4efd956; the top's those of 4efd956
up to its routed ECO round, and its late ECO that of 70d9180, which adds
only a branch that the stage ``eco_patch`` does not take.

Every stage whose figures run Y also gave came out equal to them, figure
for figure: the bank's ECO (20 nets split, 4 drivers upsized, 34 hold
swaps, ``_40704_`` at 325.3 ps), its slew ECO (setup +3.8 ps, hold
+5.6 ps), the top's placement (-18.3 ps in func, +20.0 ps in half), its
threshold ECO (+0.1 ps, +2.6 ps, 7 slew pins) and the repair of its
routed ECO round (32 cells added, 41 changed, 105 nets). The flow repeats
at a fixed thread count on another machine of the same kind.

2. Steps
========

=============================================================  ===========  ==========================================
Step                                                           Times        Outcome
=============================================================  ===========  ==========================================
bank synthesis to placement                                    14:43-14:53
bank clock tree, routing, fill and final report                14:53-16:00  detailed route 39:16, no marker
top synthesis on the placed bank's views                       14:55-15:05
bank ECO (repair, whole route, threshold passes)               16:00-16:48  detailed route 33:57, no marker
bank slew ECO (grown driver, whole route, threshold passes)    16:48-17:46  detailed route 45:08, no marker
top floorplan and placement on the ECO's bank views            16:48-17:03  setup at SS: func -18.3 ps, half +20.0 ps
                                                                            (limit -55.6 ps)
top clock tree, global route with its repair                   17:03-17:34  tree 12:47, global route 18:30
top detailed route, fill and final report                      17:34-18:13  detailed route 35:22, no marker
``signoff run signoff/lsq_bank.toml -j 3 --record``            17:46-18:47  SIGNOFF PASS
top threshold ECO (``eco``)                                    18:13-18:19  func: setup +0.1 ps at SS, hold +2.6 ps at
                                                                            FF, 7 pins over the slew limit
top routed ECO round (``eco_route``)                           18:19-19:18  -9.0 ps (6 endpoints), 2 slew pins
top late ECO (``eco_patch``)                                   19:18-19:45  stopped by DRT-1231 in its route
=============================================================  ===========  ==========================================

This machine routed the bank in about a third of run Y's time (39
minutes against about 1 hour 45 for the base route), so the whole flow
to the top's late ECO took about four and a half hours.

3. The bank
===========

The slew ECO grew ``_40704_`` from AND2x2 to AND2x4 (slowest load 325.3
to 260.2 ps on the flow's extraction), gave the 40 nets around it fresh
guides and routed the bank whole again; its threshold passes made 4 hold
swaps. Its final report in func: setup +3.8 ps at SS, hold +5.6 ps at FF,
no pin over the slew limit; in shift +966.2 ps and +6.2 ps.

Sign-off of that bank (``eco_slew``), from its log:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 631 s
   PASS  slack        42 of 42 items passed, 631 s
   PASS  ir           2 of 2 items passed, 1233 s
   PASS  gatesim      20 of 20 items passed, 1723 s
   PASS  drc          3 of 3 items passed, 1760 s
         note: the deck ran on 36 of the die's 136 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 2214 s
         note: survivor 12 (all): rtl/common/lsq_regfile_32x46.sv:38: u_load_queue.u_return_tags.u_read_gate.enable stuck at 1 at pin ren_in of u_load_queue.u_return_tags.u_macro
   SIGNOFF PASS lsq_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================================  ================================================
Figure                                 Sign-off of run Z's bank
=====================================  ================================================
setup at SS (func)                     +3.827 ps
hold at FF (func and shift)            +6.134 ps
slew, worst pin                        309.9 ps at SS (u_source_side_gate.u_icg_part3/SE)
clock-pin slew                         50.2 ps
clock skew                             51.7 ps
drop                                   0.31% VDD, 0.40% VSS (2.83 mV)
power                                  15.843 mW
cell area                              6,907.96 um2
wire length                            488,176 um
mutants                                96.7% (29 of 30), control 100%
DRC                                    no marker in 36 of 136 windows
=====================================  ================================================

The run was made with ``--record``, and wrote the same figures into
runs/signoff.csv as run Y's bank had, so the file did not change.

4. The top
==========

The top repeated run Y's stages figure for figure up to the end of its
routed ECO round. Its final report before the ECO stages, its threshold
ECO and its routed ECO round, each in func on the flow's extraction:

=========================================  ==========  ==========  ==========  ===========================================
After                                      Setup (ps)  Endpoints   Hold (ps)   Slew (pins over 320 ps)
=========================================  ==========  ==========  ==========  ===========================================
the detailed route                         -41.5       216         -1.5        7
the threshold ECO (``eco``)                +0.1        0           +2.6        7, up to 324.4 ps (``_35042_/A2``)
``eco_route``: whole route                 -69.1       231         +1.5        2: place9967/A 379.6 ps, place9966/A 372.4 ps
``eco_route``: threshold pass              -20.2       11          +4.0        2
``eco_route``: pass with registers         -13.4       7           +4.0        2
``eco_route``: last pass, read afresh      -14.9       8           +5.4        2
``eco_route``: last pass, after its swaps  -9.0        6           +5.4        2
=========================================  ==========  ==========  ==========  ===========================================

The round's repair added 32 cells, changed 41 and gave 105 nets to
route; the whole route after it took the worst path to -69.1 ps at
``u_dispatch.bank_op_data[173]``, from ``u_dispatch.store_sent[2]``, whose
clock arrives 56.8 ps later than the capturing register's (493.8 against
437.0 ps at SS). Each new session of the same wiring read the worst path
1.5 to 5.9 ps worse than the swaps had left it.

The late ECO (``eco_patch``) read the round's final extraction at
-12.7 ps setup at SS and +7.9 ps hold at FF, and found 8 pins over its
300 ps limit. It split 3 nets (net10105, ``_03271_``, net9966), grew 3
output drivers of ``rsp0_data`` from BUFx2 to BUFx3 and repaired setup to
+12.4 ps on its estimates, with 23 cells new or changed and 571 nets to
route beside the kept wiring.

Its route beside the kept wiring did not finish. The detailed router's
first iteration went from 3,282 violations to 200, and its second
stopped at once:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 3282.
   [INFO DRT-0199]   Number of violations = 200.
   [INFO DRT-0195] Start 2nd optimization iteration.
   [ERROR DRT-1231] Pin u_dispatch.bank_op_data\[283\]$_DFF_P_/SE does not have access point
   Error: eco_patch.tcl, 328 DRT-1231

The pin belongs to a register that the stage did not change, on the scan
enable, as in the three stops of the routed ECO round's earlier local
route that made that round route the block whole (flow/freight_lsq/Makefile,
eco_route). A second try of the stage, with the local route reading the router's
log for such a pin and taking its net into the set, caught the same stop
after the same first iteration, but did not find the register under the
name with its escapes taken off, and stopped; the lookup now tries the
name as the log prints it too, which has not run. The top therefore has
no final database, and its sign-off,
``make handoff`` and the own checks did not run. Two ways on are open:
the same stage with the nets of each pin that loses its access points
taken into the set and routed again, or ``eco_patch_whole`` (70d9180),
which routes the block whole after the same mends and then needs the
threshold passes, since each whole route of this top has moved the worst
path by tens of ps.
