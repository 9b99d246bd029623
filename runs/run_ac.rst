.. ==========================================================================
.. run_ac.rst - run AC, make signoff from a clean checkout
.. ==========================================================================

=============================================
Run AC: make signoff from a clean checkout
=============================================

1. The run
==========

Run AC is ``make signoff NUM_CORES=8`` on a clean checkout of 977cf9f
with an empty build/, from 09:56 on 2027-01-02, on a new build machine of
the same kind (15 cores, 47 GB). 977cf9f is the first commit in which the
bank's clock-tree-to-GDS step waits for the bank's placement step and
each level's flow runs at its pinned thread count (bank 8, top 12). The
commits after it add the schedule test of the own checks, the directed
case ``predictor_repeat_wait`` and the Makefile's naming of itself to its
sub-makes; none of them changes an input of a flow step. ``bash .ci/run``
on a clean checkout of 68111c3 ran beside it from 10:16 to 10:38 (8
passed, 0 failed, 22 min).

The run was stopped at 15:45, when the session's work was committed,
with the bank's sign-off and the top's detailed route still running. It did not reach the top's late ECO, its metal ECO, the
top's sign-off, the hand-off or the own checks; its second part
(section 3) went on from the same build/.

2. Steps
========

Times are those of the flow's logs. The steps of one level ran one after
another; the top's views and synthesis ran beside the bank's clock tree,
and the top's clock tree and routing beside the bank's slew ECO and its
sign-off, in the Makefile's order (the make log's step lines).

=============================================================  ===========  ==========================================
Step                                                           Times        Outcome
=============================================================  ===========  ==========================================
bank synthesis to placement (``bank-place``)                   09:56-10:09
top views and synthesis on the placed bank (``top-views``,     10:09-10:11  beside the bank's clock tree
``top-synth``)
bank clock tree, routing, fill and final report                10:09-11:48  detailed route 10:46-11:43
(``bank-final``)
bank ECO (``bank-eco``)                                        11:48-13:21  20 nets split, 4 drivers upsized; func:
                                                                            setup +3.1 ps at SS
top floorplan and placement on the ECO's bank views            13:21-13:46  setup at SS: func -18.3 ps, half +20.0 ps
(``top-place``)                                                             (limit -55.6 ps)
bank slew ECO (``bank-slew``)                                  13:21-15:13  ``_40704_`` AND2x2 to AND2x4 (325.3 to
                                                                            260.2 ps); func: setup +3.8 ps, no slew
                                                                            pin
``signoff run signoff/lsq_bank.toml -j 3`` (``signoff-bank``)  15:13-15:45  stopped with 15 groups passed
                                                                            (placement to corners, slack among
                                                                            them), none failed
top clock tree, routing, fill, final report, threshold ECO     13:46-15:45  stopped in the detailed route's second
(``top-route``)                                                             optimization pass (2,252 violations
                                                                            after the first); clock tree to 14:11,
                                                                            global route to 14:52
=============================================================  ===========  ==========================================

Every figure that the run reached came out equal to run AB's
(runs/run_ab.rst, section 2): the bank's ECO, its slew ECO and the top's
placement in both modes. The bank's routes took longer than in run AB
(its ECO 93 min against 46, its slew ECO 112 min against 50), with the
CI run and the top's steps beside them.

3. Second part
==============

``make signoff NUM_CORES=8 BANK_FLOW=true`` ran again from 17:34 on the
same day in run AC's checkout and build/, brought forward to 40ec2b9 (no
input of a flow step differs from 977cf9f). ``BANK_FLOW=true`` turns the
bank's four flow steps, which had ended in the first part, into no-ops,
since the bank's ECO steps start from scratch whenever they run; every
other step ran as the Makefile schedules it. It is therefore a resumed
run on a kept build/, not one uninterrupted ``make signoff``.

A first try at 17:07 stopped at the top's routing step: its check of the
bank views found no bank mark on the top's ``5_1_grt.odb``, since the
routing step writes that mark only when the detailed route ends, and the
first part was stopped in between. The global route's log had ended
(14:52, 41 min) on the stage that the clock tree's mark names (the views
of the bank's ``eco`` 6_final.odb), so its mark was copied from
``4_cts.bank`` by hand before the second start.

=============================================================  ===========  ==========================================
Step                                                           Times        Outcome
=============================================================  ===========  ==========================================
``signoff run signoff/lsq_bank.toml -j 3`` (``signoff-bank``)  17:34-19:00  SIGNOFF PASS, 28 passed: setup +3.8 ps,
                                                                            hold +6.1 ps, 15.843 mW
top detailed route, fill, final report, threshold ECO          17:35-19:46  detailed route 1 h 46 min, no marker
(``top-route``)
top late ECO routed whole (``eco_patch_whole``)                19:46-21:49  2 nets split, 3 port drivers grown,
                                                                            +12.3 ps on estimates; whole route
                                                                            no marker; func: setup -1.1 ps, hold
                                                                            +3.0 ps, no slew pin
top metal ECO (``eco_drc``)                                    21:49-21:58  the one entry matched: the via stack
                                                                            of ``clock_branch_west_0_7`` at
                                                                            (14.265, 78.651) moved; func: setup
                                                                            -1.1 ps, hold +3.0 ps
``signoff run signoff/freight_lsq.toml -j 8``                  21:58-22:50  stopped with 24 groups passed (among
(``signoff-top``)                                                           them slack, corners, ir, lvs, gatesim),
                                                                            none failed; the rest, drc among them,
                                                                            had not ended
``make handoff``, ``scripts/final_checks.sh``                  21:58-22:50  the hand-off ended at 22:48; the own
(``signoff-checks``)                                                        checks were stopped at their start
=============================================================  ===========  ==========================================

Every figure above equals run AB's (runs/run_ab.rst, sections 2, 5 and
7), and the metal ECO's entry, which names one layout, matched this
layout.

4. What is left
===============

The second part was stopped at 22:50, when the session's work was
committed. The top's verdict and the own checks' come from run AB's
stages. One uninterrupted ``make signoff`` from a clean checkout has not
run to its end: at the speed of this machine the two parts together
took about 11 hours of running.

A routing step of the top that is stopped after its global route leaves
``5_1_grt.odb`` without a bank mark, and the next ``make`` stops at the
check until that stage is removed or marked (section 3).
