.. ==========================================================================
.. run_ab.rst - run AB, the late ECO from the threshold ECO
.. ==========================================================================

=============================================
Run AB: the late ECO from the threshold ECO
=============================================

1. The run
==========

Run AB takes the flow from an empty build/ on a new build machine of the
same kind (15 cores, 47 GB), on 2027-01-01, in the order of runs Z and
AA: the bank at 8 threads (``make bank-slew NUM_CORES=8``), the top at 12
from its synthesis on the placed bank's views, its placement and routed
stages on the views of the bank's ECO, and its late ECO (8 threads) on
those of the bank's slew ECO. The bank's stages are those of 54075da,
whose ECO scripts differ from run Z's only in where ``eco_same_pins`` is
defined. The top's stages to its threshold ECO are those of run Z; its
late ECO (``eco_patch``) is that of 54075da, which starts from the
threshold ECO (variant ``eco``) instead of the routed ECO round
(``eco_route``, no longer built), keeps the wires of cells that the
repair gives a threshold twin, and legalizes new and resized cells with a
site of padding.

The run went on from 12:29 on the same machine and build/, after the
session that had started it ended during the own checks: the top's
metal ECO at sign-off's one DRC marker (``eco_drc``, 17ab370), the top's
sign-off on it, the hand-off, the own checks and the release bars
(sections 7 to 10).

2. Steps
========

=============================================================  ===========  ==========================================
Step                                                           Times        Outcome
=============================================================  ===========  ==========================================
bank synthesis to placement                                    06:25-06:32
top synthesis on the placed bank's views                       06:33-06:34
bank clock tree, routing, fill and final report                06:32-07:22  no marker
bank ECO (repair, whole route, threshold passes)               07:22-08:08  20 nets split, 4 drivers upsized; func:
                                                                            setup +3.1 ps at SS
top floorplan and placement on the ECO's bank views            08:08-08:20  setup at SS: func -18.3 ps, half +20.0 ps
                                                                            (limit -55.6 ps)
bank slew ECO (grown driver, whole route, threshold passes)    08:08-08:58  ``_40704_`` AND2x2 to AND2x4 (325.3 to
                                                                            260.2 ps); func: setup +3.8 ps, hold
                                                                            +5.6 ps, no slew pin
``signoff run signoff/lsq_bank.toml -j 3 --record``            08:58-09:35  SIGNOFF PASS
top clock tree, routing, fill, final report, threshold ECO     08:20-09:33  func: -41.5 ps after the detailed route,
                                                                            +0.1 ps and +2.6 ps after ``eco``,
                                                                            7 slew pins
top late ECO (``eco_patch``)                                   09:33-10:49  stopped in its third routing round: the
                                                                            same markers after each (section 4)
top late ECO routed whole (``eco_patch_whole``)                10:43-11:42  no marker; func: setup -1.1 ps, hold
                                                                            +3.0 ps, no slew pin (section 5)
``signoff run signoff/freight_lsq.toml -j 10 --record``        11:46-12:14  SIGNOFF FAIL on ``drc`` alone, one
                                                                            V1.S.2 marker (section 6)
top routing ECO at the marker, beside the kept wiring          12:38-13:10  stopped: the router's markers on five
                                                                            clock trunk nets (section 7)
top metal ECO (``eco_drc``)                                    13:15-13:19  one via stack moved; func: setup
                                                                            -1.1 ps, hold +3.0 ps (section 7)
``signoff run signoff/freight_lsq.toml -j 10 --record``        13:20-13:44  no DRC marker; SIGNOFF FAIL on the
                                                                            stale pending row (section 8)
``make handoff NUM_CORES=4``                                   13:20-13:41  39 files
the same sign-off with the row removed                         13:46-14:09  SIGNOFF PASS (section 8)
own checks (``scripts/final_checks.sh``)                       13:41-14:23  16 passed, none failed (section 9)
``signoff run ... --release`` at both levels                   14:37-15:04  SIGNOFF PASS at both levels (section 10)
=============================================================  ===========  ==========================================

Every figure that run Z also gave came out equal: the bank's ECO and
slew ECO, the bank's sign-off, the top's placement, its detailed route
and its threshold ECO.

3. The bank
===========

Sign-off of the bank's slew ECO gave SIGNOFF PASS with 28 items passed
and the figures of runs Z and AA: setup +3.827 ps at SS, hold +6.134 ps
at FF, power 15.843 mW, 41,729 cells at synthesis, 29 of 30 and 20 of 20
mutants, DRC clean in 36 of 136 windows. Its ``--record`` left
runs/signoff.csv unchanged.

4. The top's late ECO
=====================

The late ECO's session read the threshold ECO's final extraction at
-10.2 ps setup at SS and -1.1 ps hold at FF in func, where that stage's
own report had read +0.1 ps and +2.6 ps: a new session of the same
wiring again read the worst path worse than the swaps had left it, here
by 10.3 ps. It found 40 pins over its 300 ps limit, split 2 nets
(net10423 with 34 loads by a BUFx16f, net11724 by a BUFx8) and grew 3
drivers of ``rsp0_data`` from BUFx2 to BUFx3. The repair fixed 158
endpoints below its 12 ps margin (15 cells resized, 9 of them threshold
twins that kept their wires, 2 buffers, 1 clone, 6 pin swaps) and added
15 hold buffers: +12.3 ps setup and +2.1 ps hold on its estimates. Its
29 new or changed cells were legalized with a site of padding, and 495
nets were routed beside the kept wiring.

The first routing round had no DRT-1231 stop. Its violations fell from
1,829 after the first iteration to 13 metal spacing markers on M2, and
its last iterations left 19: one metal spacing marker on VDD and
``clock_trunk_4``, and 18 "Rect Only" markers on the wires of five clock
trunk nets (``clock_trunk_2`` to ``clock_trunk_6``), which were not in
the set and which the router had reworked while it repaired the tiles
around them. The second round took those nets and every net within
1 um of the markers, 161 nets in all, and routed them again. It ended
with 22 markers: the 19 of the first round at the same coordinates, on
the same clock trunk nets, which it had routed again, and three more
"Rect Only" markers on ``clock_trunk_4`` at (191.26, 30.61). A round
that routes the clock trunks again gives them back the same shapes, so
the stage was stopped in its third round (210 nets) as not converging;
it would have stopped itself after its fourth. The top's clock trunks
were clean after the flow's own detailed route, which routes every net
from its guides; the route beside the kept wiring reworks them only
where it repairs the tiles around them.

5. The late ECO routed whole
============================

``eco_patch_whole`` ran from 10:43 to 11:42 on the same database with
the same mends (its session's figures equal section 4's to the routing
step), gave the changed nets fresh guides and routed the block whole
again from its guides at 12 threads: 14,076 violations after the first
iteration, none at the end (31 min 22 s). Its threshold passes then
ran on the flow's extraction in func:

==========================================  ==========  ==========  ==========  ==================
After                                       Setup (ps)  Endpoints   Hold (ps)   Slew pins over 320
==========================================  ==========  ==========  ==========  ==================
the whole route                             -5.7        9           +3.0        0
the threshold pass (8 cells to SLVT)        -5.7        4           +3.0        0
the pass with registers (4 registers)       -1.1        1           +3.0        0
the last pass, 5 ps margin (12 cells)       -1.1        1           +3.0        0
==========================================  ==========  ==========  ==========  ==================

The worst path left runs from ``rsp1_ready`` into
``u_return.g_buffer[3].u_buffer.offer_data[7]``, every gate on it SLVT
already:

.. code-block:: text

   clock network delay (propagated)                 491.7   the port budget's reference
   input external delay                     500.0   991.7
   input696/Y (BUFx4f)                       24.5  1019.1
   _26888_/Y (OR2x6) .. _37101_/Y (AO221x2)        1177.2
   rebuffer14791/Y (BUFx10)                  25.9  1203.2
   place10335/Y (BUFx12f, fanout 5)          77.3  1280.5
   place10334/Y (BUFx6f, fanout 24)          47.2  1327.7
   place10332/Y (BUFx4f, fanout 12)          41.9  1369.6
   _37624_/Y (AO21x1)                        52.8  1489.0
   capture clock network delay              425.0  1536.0
   slack                                             -1.1 (VIOLATED)

The capturing register's clock arrives 66.7 ps before the mean arrival
that the port budget is taken from, and the load enable's buffer tree
(fan-outs 5, 24 and 12) takes 166 ps of the path.

A run of sign-off's ``slack`` and ``electrical`` alone on this database
(``signoff run`` with ``--only slack,electrical``, no sign-off, on a copy
of signoff/freight_lsq.toml naming ``eco_patch_whole``) passed both:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 102 s
   figures: period_ns=1.111 setup_slack_ns=0.001126 hold_slack_ns=0.005939

Sign-off reads setup at +1.1 ps where the flow's session read -1.1 ps.

6. Sign-off of the top
======================

``signoff run signoff/freight_lsq.toml -j 10 --record`` ran from 11:46 to
12:14 on the top routed whole (``eco_patch_whole``, the configuration of
3b890b8) and the bank of section 3:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 622 s
   PASS  gatesim      22 of 22 items passed, 675 s
   PASS  ir           3 of 3 items passed, 689 s
   PASS  mutants      2 of 2 items passed, 1550 s
   FAIL  drc          3 of 4 items passed, 1605 s
         fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances—both with a 5 nm M2 end-cap : 23nm' at (14.25, 78.67) in freight_lsq; stock blocks have none
         note: the deck ran on 185 of the die's 924 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL freight_lsq (not signed off): 28 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults, record

=====================================  ================================================
Figure                                 Sign-off of run AB's top
=====================================  ================================================
setup at SS                            +1.126 ps in func, +1.443 ps in half
hold at FF (every mode)                +5.939 ps
slew, worst pin                        281.5 ps at SS (``_37191_/A``)
clock-pin slew at TT                   34.0 ps
port register skew at SS               17.1 ps (limit 55.6 ps)
drop                                   0.74% VDD, 0.95% VDD_SW, 1.30% VSS
power                                  81.875 mW
cell area (the top's own cells)        4,926.9 um2
synthesis cells (the top's own)        28,443
mutants                                30 of 30, control 20 of 20
DRC                                    one V1.S.2 marker in 185 of 924 windows
=====================================  ================================================

The only failing item is one via-spacing marker of the kit's deck, a
rule that the detailed router does not check, as in release 1.2 (one
V1.S.2 marker at 60.05, 68.41). ``--record`` wrote these figures into
runs/signoff.csv. ``make handoff`` ran beside it from 11:46 and passed; the
own checks of scripts/final_checks.sh then started and had passed only
``scan_bank`` when the run ended, so they give no verdict on this top.

7. The metal ECO at the marker
==============================

The marker lies between two V1 cuts: the VIA12 at (14.265, 78.651) by
which ``clock_branch_west_0_7`` reached the M1 part of the CLK pin of
``u_dispatch.g_queue[0].u_queue.g_entry[2].u_gate.u_icg_part1``
(ICGx8DC, FS), under a VIA23 and an M2 patch, and the V1 that the cell's
own CLK pin holds at (14.234, 78.678) to (14.252, 78.696): 4 nm apart
across and 18 nm apart upright, under the rule's 23 nm. The net's three
other clock-gate pins are reached by a VIA23 onto the pins' M2; of the
top's 65 ICGx8DC cells, this is the only one whose CLK is reached by a
VIA12 across a corner of that cut.

A first stage (12:38 to 13:10, stopped) took the net's wire off with a
routing blockage on the two cuts at the point and routed it again
beside the kept wiring. Its first round routed that one net and left 19
of the router's markers after its second iteration: 14 metal spacing
markers on M2, two minimum-width and three "Rect Only" markers on M3,
on the wires of ``clock_trunk_2`` to ``clock_trunk_6`` and one on VDD
with ``clock_trunk_2``, the places of section 4, none near the net. A
second round of 214 nets began, and the stage was stopped, since the
same markers had come back in every round of section 4.

The stage kept in the flow (``eco_drc``, flow/freight_lsq/eco_drc.tcl,
17ab370) changes the one net's wire instead: it reads the net's paths
from the flow's DEF of the same database and holds them to the
database's wire, takes out the via stack at (14.265, 78.651), runs the
net's M3 wire on along its track to (14.265, 78.687) and lands a VIA23
there on the CLK pin's M2, inside that shape, and checks that no cut of
the net is left at the first point and one V2 stands at the second. It
ran from 13:15:56 to 13:19:49 with the final report and GDS, and its
report on the flow's extraction in func equals that of
``eco_patch_whole``: setup -1.1 ps at SS, hold +3.0 ps at FF. The GDS at
the point holds no V1 of the net; the new VIA23's M3 runs 18 nm beside
the M3 of the neighbouring track, as the wire before it did. Entries
that do not match the database stop the stage: a point with no stack
(``14.265,78.700``), a landing off the pin's M2 (``14.265,78.723``) and an
unknown net were each seen to stop it.

8. Sign-off of the top after the metal ECO
==========================================

``signoff run signoff/freight_lsq.toml -j 10 --record`` on ``eco_drc``
(13:20 to 13:44) found no DRC marker, and failed on the pending row
``freight_lsq:drc`` alone, under which nothing failed any more. With
that row removed, the same command ran from 13:46 to 14:09:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 238 s
   PASS  slack        63 of 63 items passed, 240 s
   PASS  gatesim      22 of 22 items passed, 325 s
   PASS  lvs          7 of 7 items passed, 428 s
   PASS  routing      6 of 6 items passed, 438 s
   PASS  mutants      2 of 2 items passed, 1382 s
   PASS  drc          3 of 3 items passed, 1397 s
         note: the deck ran on 185 of the die's 924 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS freight_lsq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures equal those of section 6 (setup +1.126 ps in func and
+1.443 ps in half at SS, hold +5.939 ps at FF, power 81.875 mW, cell
area 4,926.9 um2), and its ``--record`` left runs/signoff.csv
unchanged. ``scripts/signoff_verdict.sh`` on this run's log and the
bank's of section 3 gives SIGNOFF PASS for both levels.

Two more draws of the deck's windows ran on the late ECO routed whole
before the metal ECO (``signoff run ... --only drc --seed N``, no
sign-off), each on 185 windows that favour those with more wires: seed
1 found no marker, and seed 2 only the V1.S.2 marker that the metal ECO
mended. Seeds 3 and 4 on the metal ECO (14:10 to 14:36) and seeds 5
and 6 (15:20 to 15:45) found no marker.

9. Hand-off and own checks
==========================

``make handoff NUM_CORES=4`` ran from 13:20 to 13:41 on ``eco_drc`` and
the bank's ``eco_slew`` and wrote 39 files. ``HANDOFF_DIR=build/handoff
scripts/final_checks.sh`` then ran on the same databases:

=====================================  ================================================
Own check                              Run AB, ``eco_slew`` and ``eco_drc``
=====================================  ================================================
scan shift                             3 chains in the bank and 15 at the top pass
flat clock, top at SS                  skew 74.5 ps, insertion 512.5 ps (limits 100, 595)
flat clock, top at FF                  skew 74.0 ps, insertion 397.6 ps
flat clock, bank alone                 skew 51.7 ps and 45.9 ps, insertion 257.6 ps and
                                       193.8 ps at SS and FF
flat timing, func and half             setup +3.83 ps at SS, hold +2.40 ps at FF
flat timing, shift                     setup +670.15 ps, hold +5.78 ps
SLVT share                             17.31% of cells (bank 18.38%, top's own 11.43%)
floorplans                             channels 10.152 um; bank 60.28% with macros
clamps                                 538 east outputs, 538 clamps
UPF names                              pass
power-off                              passes from a zero start and seeds 1 and 2
timing model                           every judged figure within 0.05 ps of flat timing
                                       (func and half, SS and FF)
=====================================  ================================================

All 16 passed, none failed. The own checks' figures in the README come
from this run.

10. The release bars
====================

With nothing left pending, ``signoff run signoff/lsq_bank.toml --release
-j 5`` and ``signoff run signoff/freight_lsq.toml --release -j 9`` ran
side by side from 14:37, each with its own ``--out``, on the databases
of sections 3 and 8:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS lsq_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS freight_lsq: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The bank's run ended at 15:00 and the top's at 15:04, with the figures
of sections 3 and 8; ``record`` held each figure to runs/signoff.csv.
