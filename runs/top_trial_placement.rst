.. ==========================================================================
.. top_trial_placement.rst - freight_lsq floorplan, grid and placement
.. ==========================================================================

=========================================
Top-level trial floorplan and placement
=========================================

Every run used ORFS on ASAP7 with ``flow/freight_lsq``, four or six
threads, and the bank as a hardened block timed by views that
``scripts/bank_abstract.sh`` wrote from the bank's placed database, one
session a view. The views have ideal clocks, so every slack across the
bank boundary is an estimate until the bank is routed. Timing is at SS
with placement parasitics, judged against 5% of the period (-55.6 ps).

1 Outline and grid
==================

With the views of the placed bank (76.734 x 170.1 um) the grid first
stopped in the north strip:

.. code-block:: text

  [WARNING PDN-0178] Remaining channel (234.0080, 207.0020) - (416.2320, 210.0690) on M7 for nets: VSS
  [ERROR PDN-0179] Unable to repair all channels.

Over the east pair the core grid's M7 stops at the banks' halo, so the
6.21 um north strip had no M6 strap of both nets. The strip now keeps a
full M6 strap pitch above the halo (8.64 um), and all three nets check
clean (``[INFO PSM-0040] All shapes on net VDD_SW are connected``). The
outline is 417.312 x 213.570 um (aspect 1.95), with 10.1 um channels and
a 34.83 um south strip sized for 887 signals at 25.5 usable M4 and M6
tracks per um. Bumps are 10 x 5 at 40 um: 17 VDD, 8 VDD_SW and 25 VSS.

Findings that shaped the grid script: the first matching
``add_global_connection`` rule decides, so the VDD_SW rule comes first; a
second strap set on M8 or M9 is silently not built, so VDD_SW takes every
third slot of the mesh and is clipped to the east pair after ``pdngen``;
a connect-only macro grid does not connect a pin on the secondary net, so
the east pair has its own macro grid.

2 Placement
===========

The first placement with real views (C2) missed by 384 ps in ``func``.
The worst path was the static clamp enable (a ``clk_ring`` register)
through a chain of slew buffers to about 270 clamps and
``cache3_req_data``: 939.9 ps against the 556 ps left by the 555 ps
output delay. ``repair_timing`` after detailed placement, in the
``func`` mode (C3, then D2 inside the flow), met the margin. A first try
in the flow's own mode (D1) spent its effort on the ring chains' scan
outputs, whose 4 ns output delay against the 1.111 ns bound from ``clk``
no repair can meet. Global route on the C3 database had no overflow:

.. code-block:: text

  M4   970188   192140   19.80%   0 / 0 / 0
  M6   636666   103004   16.18%   0 / 0 / 0
  M7   616352     3480    0.56%   0 / 0 / 0

so the south strip's track budget holds at this stage.

3 Figures
=========

The placed runs are listed below.

=====  ======================  =====  ==========  ==========  ==========  ========  ===========
Run    Bank views              Mode   WNS (ps)    TNS (ps)    Violations  GPL ovfl  Cells
=====  ======================  =====  ==========  ==========  ==========  ========  ===========
C2     placed bank, 32         func   -383.9      -104,780    931         0.0995    27,786
C2     placed bank, 32         half   -54.2       -6,042      215         0.0995    27,786
C3     C2 and repair           func   -2.0        -4.8        4           n/a       27,756
D2     placed bank, 32         func   -4.1        -13.5       7           0.0997    28,252
D2     placed bank, 32         half   +5.9        0.0         0           0.0997    28,252
=====  ======================  =====  ==========  ==========  ==========  ========  ===========

E      placed bank, 24     func   -83.7       -11,980     451         0.194       27,736
E      placed bank, 24     half   -56.5       -3,074      110         0.194       27,736

Hold, routing, DRC and IR were not run at this stage.

4 Run E, views of the 24-entry bank
===================================

With the bank at 24 entries (75.384 x 166.860 um) the one-pitch north
strip stopped the grid again:

.. code-block:: text

  [WARNING PDN-0178] Remaining channel (234.0080, 203.7620) - (407.3520, 209.2590) on M7 for nets: VSS
  [ERROR PDN-0179] Unable to repair all channels.

Three floorplans were tried to the grid only: north strips of 10.8 and
13.5 um, and the bank row raised by 3.24 um so that the strip met the
strap grid at the same phase as before. All three built the grid; the
rule kept is the plainer one, a north strip of at least two M6 strap
pitches (10.8 um). The outline is 412.128 x 212.490 um (aspect 1.94),
with 10.152 um channels.

Placement with repair then missed the margin (commit of this record):

.. code-block:: text

  placement judgement of 3_place (mode func, slow corner, placement parasitics)
    WNS                               -83.7 ps
    TNS                            -11979.5 ps
    violating endpoints                 451
  [WARNING RSZ-0062] Unable to repair all setup violations.
  placement judgement of 3_place (mode half, slow corner, placement parasitics)
    WNS                               -56.5 ps

The worst func path is the static clamp enable of bank 2
(``u_ring_top.config_bits[1]``) through 480 ps of fan-out buffering to
about 270 clamps, then a second AND gate to ``cache2_rsp_credit`` (-83.7
ps against the 1.111 ns bound less the 555 ps output delay). The second
gate, and the -59.9 ps path from the core reset synchronizer to
``cache3_req_valid``, come from the change that holds the cache-link
valid outputs low from the moment the core reset asserts: the gate sits at
the north edge, 340 um from the synchronizer in the west column. In run
D2, before that change, repair had met the clamp path.

The fixes planned for the next placement are to hold the cache-link
valids low with each bank's own synchronized reset inside the bank, and
to give each clamp group (north and south strip of each east bank) its
own copy of the clamp-enable register, loaded at the same ring update.
The half-mode miss of 0.9 ps past the margin is on the return path of
banks 0 and 1 into ``u_return.rsp1_data``.

Run F: own reset gate and clamp-enable copies
=============================================

Each bank now holds its cache-link valid and credit low with its own
synchronized reset, and the north clamp group of each east bank has its
own enable register (``u_ring_top.north_pass``, an inverted copy of the
clamp bit, so that synthesis keeps it apart). The bank was placed again
(run R8 in bank_trial_placement.rst) and the top placed on its views, with
the floorplan of run E (commit 9863bc5 for the RTL, flow as committed
after it).

.. code-block:: text

  placement judgement of 3_place (mode func, slow corner, placement parasitics)
    WNS                                -2.3 ps
    TNS                                -4.8 ps
    violating endpoints                   3
    standard cells                    27674
  placement judgement of 3_place (mode half, slow corner, placement parasitics)
    WNS                                 4.3 ps

Both modes are within the placement margin of -55.6 ps. The clamp paths
now end 2.5 ps inside the 556 ps that the output delay leaves, and the
worst func path runs into the dispatch registers of the bank operations.
