.. ==========================================================================
.. release_1_1.rst - release 1.1: one make signoff from a clean checkout
.. ==========================================================================

===========
Release 1.1
===========

Command and inputs
==================

``make signoff NUM_CORES=8`` was run once on a clean clone of commit
fec7db7, with ``build`` a link to an empty folder and the lock of the
specification beside the checkout, so that ``signoff run`` compared it
(``lock`` passed at both levels). It built the bank from RTL to GDS with
its post-route ECO (``make bank-eco``), the top from synthesis on the
ECO's views to GDS with both of its ECO stages (``eco``, then the routed
round ``eco_route``), ran ``signoff run`` on each level, ``make handoff``
and ``scripts/final_checks.sh``. The bank's flow and its ECO ran at 8
threads, the top at 12, as the Makefiles pin them.

Since fec7db7 the ``signoff`` target runs its steps side by side where
their inputs allow: the bank's ``signoff run`` (3 jobs) beside the top's
flow, and ``make handoff`` with the own checks beside the top's
``signoff run``. Every flow sub-make runs serially, so each stage is the
one that runs in sequence.

==============================================  ===========  =========
Step                                            Finished     Took
==============================================  ===========  =========
Start                                           01:20        n/a
Bank to GDS with its ECO                        03:39        2 h 19 min
``signoff run`` of the bank (beside the top)    04:23        44 min
Top to GDS with both ECO stages                 06:30        2 h 51 min
``make handoff`` (beside the top's signoff)     07:02        32 min
``signoff run`` of the top                      07:12        42 min
``scripts/final_checks.sh``                     07:46        44 min
In all                                          07:46        6 h 26 min
==============================================  ===========  =========

The top's stages took 1 h 16 min to its routed database, 7 min for its
threshold ECO and 1 h 20 min for the routed ECO round with its last swap
pass.

Same databases as run T
=======================

Each stage of the clean build was compared with the databases of run T
(release 1.0's clean bank build and the stages taken from it, as recorded
in runs/bank_closure.rst, section 13, and runs/top_closure.rst, section
11):

- The bank's placed and tree databases (``3_5_place_dp.odb``,
  ``4_1_cts.odb``) are byte for byte those of release 1.0. The global-route
  database differs as a file, while its DEF and its routing guides,
  written from both, are identical. The routed netlist and SPEF
  (``6_final.v``, ``6_final.spef``) of the bank's flow and of its ECO equal
  run T's but for the SPEF's date line, and the ECO printed the same 62
  lines of edits (run T's second threshold pass, now dropped, had printed 5
  more, each a count of zero).
- The top's synthesis netlist differs from run T's only in the source
  paths of its attributes (the clone's folder name); the routed netlist and
  SPEF of its flow and of its threshold ECO (``eco``) equal run T's but for
  the SPEF's date line.

- The top's database after the routed ECO round (``eco_route``, the one
  that sign-off and the hand-off read) has the netlist of run T and its
  SPEF but for the date line; its repair and its three swap passes
  printed the same edits as run T's (one net split, three cells added,
  then the same 15, 7 and 21 report lines of its swap passes).

Verdicts
========

.. code-block:: text

   SIGNOFF PASS lsq_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS freight_lsq: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``record`` passed at both levels (20 of 20 figures equal to
runs/signoff.csv, which holds run T's), and the top's ``levels`` passed on
the bank's run of the same command.

==================================  ==================================  ==================================
Figure                              ``lsq_bank``                        ``freight_lsq``
==================================  ==================================  ==================================
Setup at SS                         +3.9 ps                             +3.4 ps (func and half)
Hold at FF                          +2.2 ps                             +3.6 ps
Slew over 320 ps                    none                                none
IR drop VDD / VDD_SW / VSS          0.27% / n/a / 0.37%                 0.69% / 0.84% / 0.93%
Power at the workload               13.94 mW                            69.78 mW
Cell area                           6,988.7 um2                         4,930.1 um2
Timed endpoints                     27,578                              38,601
DRC, LVS, routing, function checks  pass                                pass
Levels                              n/a                                 pass
==================================  ==================================  ==================================

Own checks
==========

``scripts/final_checks.sh`` on the release's databases: 14 passed, 2 failed, so
``make signoff`` ended with an error after it. The figures equal those of
run T (runs/top_closure.rst, section 11).

==========================  ========  ==============================================
Check                       Result    Figures
==========================  ========  ==============================================
Scan shift, bank and top    pass      3 chains in the bank, 15 at the top
Clock, bank, SS and FF      pass      SS skew 79.8 ps, insertion 353.0 ps
Clock, top, SS              fails     skew 99.6 ps, insertion 616.4 ps (100, 595),
                                      latest sink ``u_bank1``'s return-tag
                                      register file
Clock, top, FF              pass      skew 90.4 ps, insertion 424.7 ps
Flat timing                 fails     setup -5.18 ps func and half at SS; hold
                                      -0.08 ps at FF; shift met
SLVT share                  pass      bank 18.4%, top 11.3%, whole block 17.3% of cells
Floorplan, bank and top     pass
Clamps                      pass
UPF names                   pass
Power-off, zero start       pass
Power-off, seeds 1 and 2    pass
Timing model                pass      every worst difference printed as 0.0 ps
==========================  ========  ==============================================

Hand-off
========

``make handoff`` wrote the views of both levels into the release's
``build/handoff`` with its ``manifest.csv`` (39 files listed). They are
not committed.

Left open by the release
========================

- The flat clock's insertion at SS and flat timing at the ports, as in
  ``signoff/pending``.
- ``signoff run --release`` was not run, since items are pending.
