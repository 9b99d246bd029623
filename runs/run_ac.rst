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
top's sign-off, the hand-off or the own checks.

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

3. What is left
===============

One uninterrupted ``make signoff`` has still not run to its end. At the
speed of this run it takes longer than a working session, so its last
steps (the top's late ECO routed whole, its metal ECO, both sign-off
verdicts, the hand-off and the own checks) come from run AB's stages run
one after another.
