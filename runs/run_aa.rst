.. ==========================================================================
.. run_aa.rst - run AA, the flow of e8a99fe from an empty build
.. ==========================================================================

====================================
Run AA: the flow from an empty build
====================================

1. The run
==========

Run AA takes the flow of e8a99fe from an empty build/ on a build machine
of the same kind as run Z's (15 cores, 47 GB), on 2026-12-30, in the
order of run Z: the bank at 8 threads (``make bank-slew NUM_CORES=8``),
the top at 12 from its synthesis on the placed bank's views, its
placement and routed stages on the views of the bank's ECO, and its late
ECO on those of the bank's slew ECO. Both late ECO variants then ran side
by side: ``eco_patch`` (route beside the kept wiring, 8 threads, with the
DRT-1231 retry of 8872288 and e8a99fe) and ``eco_patch_whole`` (the block
routed whole, 12 threads, 70d9180).

That build machine was replaced, with every database and log, while both
late ECO variants were still running, so neither has a final database.
The figures below were read from the run's logs while they stood; none
of its databases is kept.

2. Steps
========

=============================================================  ===========  ==========================================
Step                                                           Times        Outcome
=============================================================  ===========  ==========================================
bank synthesis to placement                                    00:57-01:06
bank clock tree, routing, fill and final report                01:06-02:03  detailed route 33 min, no marker
top synthesis on the placed bank's views                       01:19-01:21
bank ECO (repair, whole route, threshold passes)               02:05-02:59  func: setup +3.1 ps, hold +4.7 ps
bank slew ECO (grown driver, whole route, threshold passes)    03:00-03:52  ``_40704_`` AND2x2 to AND2x4, 325.3 to
                                                                            260.2 ps; setup +3.8 ps
top floorplan and placement on the ECO's bank views            02:59-03:14  setup at SS: func -18.3 ps, half +20.0 ps
``signoff run signoff/lsq_bank.toml -j 3 --record``            03:53-04:37  SIGNOFF PASS
top clock tree, global route, detailed route, final report     03:14-04:26  no marker
top threshold ECO (``eco``)                                    04:26-04:35  as run Z
top routed ECO round (``eco_route``)                           04:36-05:40  32 cells added, 41 changed, 105 nets
top late ECO, both variants side by side                       05:42-       not finished (section 4)
=============================================================  ===========  ==========================================

Every figure that run Z also gave came out equal, at both levels, to the
end of the top's routed ECO round.

3. The bank
===========

Sign-off of the bank's slew ECO (``eco_slew``) gave SIGNOFF PASS with 28
items passed and the figures of run Z: setup +3.827 ps at SS, hold
+6.134 ps at FF, power 15.843 mW, 41,729 cells at synthesis, mutants 29
of 30 (survivor 12, as in run Z) and 20 of 20, DRC clean in 36 of the
die's 136 windows. The run was made with ``--record`` and left
runs/signoff.csv unchanged.

A clean clone of e8a99fe passed ``.ci/run`` on that machine (8 passed,
0 failed).

4. The top's late ECO
=====================

``eco_patch`` read the routed ECO round's final extraction at -12.7 ps
setup and +7.9 ps hold, and made the mends of run Z (3 nets split, 3
drivers of ``rsp0_data`` from BUFx2 to BUFx3, +12.4 ps on its estimates,
23 cells new or changed, 571 nets). Its first routing round went from
3,282 violations to 200 and the router stopped with DRT-1231 at
``u_dispatch.bank_op_data\[283\]$_DFF_P_/SE``, as in run Z. The session
now caught the stop, found the register as the log prints it, took its
net (net12850) into the set and routed 572 nets again. That second round
ended its first iteration with 14,031 violations, more than the first
round's 3,282, and was still running when the machine was replaced, so
whether it converges is not known.

``eco_patch_whole`` routed the block whole after the same mends, with no
violation at the end of the detailed route. Its final report in func:
setup -17.2 ps at SS (4 endpoints, TNS -27.3 ps), hold +6.0 ps at FF, no
pin over the slew limit. Its first threshold pass swapped 5 cells for
setup and 2 for hold and left setup at -17.2 ps (3 endpoints), the worst
path from ``rsp1_ready`` into
``u_return.g_buffer[3].u_buffer.offer_data[69]``. Its passes with
registers and with the wider margin had not run when the machine was
replaced.

The top's sign-off, ``make handoff`` and the own checks of
scripts/final_checks.sh did not run in run AA.
