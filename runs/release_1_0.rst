.. ==========================================================================
.. release_1_0.rst - release 1.0: one make signoff from a clean checkout
.. ==========================================================================

===========
Release 1.0
===========

Command and inputs
==================

``make signoff NUM_CORES=8`` was run once on a clean clone of commit
ca90507, with ``build`` a link to an empty folder and the lock of the
specification beside the checkout, so that ``signoff run`` compared it
(``lock`` passed at both levels). It built the bank from RTL to GDS with
its post-route ECO (``make bank-eco``), the top on the ECO's views to GDS
with its threshold ECO (``eco``; the routed ECO round ``eco_route`` came
later, at 2a63d28), then ran ``signoff run`` on each level, ``make
handoff`` and ``scripts/final_checks.sh``. The bank's flow ran at 8
threads, its ECO at 8 and the top at 12, as the Makefiles pin them.

==============================================  ===========  =========
Step                                            Finished     Took
==============================================  ===========  =========
Start                                           11:49        n/a
Bank to GDS with its ECO                        14:13        2 h 24 min
Top to GDS with its threshold ECO               15:59        1 h 46 min
``signoff run`` of the bank                     16:14        15 min
``signoff run`` of the top                      16:47        33 min
``make handoff``                                17:11        24 min
``scripts/final_checks.sh``                     17:46        35 min
In all                                          17:46        5 h 57 min
==============================================  ===========  =========

The bank's stages took 3 min (synthesis), 5 min (floorplan and placement),
26 min (tree), 28 min (global route), 29 min (detailed route) and 40 min
(ECO with the whole route again); the top's 2 min, 7 min, 9 min, 13 min,
60 min and 6 min (ECO).

Verdicts
========

.. code-block:: text

   SIGNOFF FAIL lsq_bank (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL freight_lsq (not signed off): 27 passed; failed: levels; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults

==================================  ==================================  ==================================
Figure                              ``lsq_bank``                        ``freight_lsq``
==================================  ==================================  ==================================
Setup, func SS                      -6.0 ps, 1 of 13,516 endpoints      -4.6 ps, 6 endpoints (open)
                                    (``flush_active`` to
                                    ``u_load_queue.report_data[30]``)   (``u_dispatch.bank_op_data[541]``)
Setup, half SS                      n/a                                 -1.4 ps, 3 endpoints (open,
                                                                        ``rsp0_ready``)
Hold, FF                            +2.4 ps                             +5.5 ps
Slew over 320 ps                    2 pins, up to 325.8 ps              2 pins, up to 333.2 ps (open)
                                    (``place10477/A``)                  (``_44219_/A2``)
IR drop VDD / VDD_SW / VSS          0.27% / n/a / 0.37%                 0.73% / 0.84% / 0.92%
Power at the workload               13.94 mW                            69.71 mW
Cell area                           6,987.1 um2                         4,940.3 um2
DRC, LVS, routing, function checks  pass                                pass
Levels                              n/a                                 fails: the bank's run says FAIL
==================================  ==================================  ==================================

The bank built from a clean checkout does not reproduce run O2. Run O2
was made from run N's tree by partial reruns (hold repair from global
route again, two ECO passes), while the clean build takes the whole flow
once: it came out of routing at -26.5 ps (11 endpoints) with hold -2.9 ps
at FF, and its ECO took that to -6.0 ps at one endpoint, with 2 slew pins
left. The top's miss is of the same kind as run S's before its routed
ECO round: paths into ``u_dispatch.bank_op_data`` and from
``rsp0_ready`` (section 10 of runs/top_closure.rst).

Own checks
==========

``scripts/final_checks.sh`` on the release's databases: 14 passed, 2
failed, so ``make signoff`` ended with an error after it.

==========================  ========  ==============================================
Check                       Result    Figures
==========================  ========  ==============================================
Scan shift, bank and top    pass      15 chains at the top, every one shifts
Clock, bank, SS and FF      pass
Clock, top, SS              fails     skew 100.1 ps, insertion 644.3 ps (100, 595)
Clock, top, FF              pass      skew 85.3 ps, insertion 430.1 ps
Flat timing                 fails     setup -4.6 ps func, -0.6 ps half at SS; hold
                                      met (+0.8 ps at FF); shift met
SLVT share                  pass      whole block 17.3% of cells
Floorplan, bank and top     pass
Clamps                      pass
UPF names                   pass
Power-off, zero start       pass
Power-off, seeds 1 and 2    pass
Timing model                pass      every worst difference printed as 0.0 ps
==========================  ========  ==============================================

Hand-off
========

``make handoff`` wrote 39 files into the release's ``build/handoff``, listed
in its ``manifest.csv`` with the database that each came from: the GDS,
LEF, Liberty per corner and mode, netlist, SPEF and SDC of both levels.
They are not committed.

Left open by the release
========================

- The bank misses by 6.0 ps and 2 slew pins in a clean build; the ECO
  stage that closed run O (``make bank-eco``) did not close it here.
- The top's routed ECO round ``eco_route`` was not part of the release
  commit; on run S it closes setup and slew (runs/top_closure.rst,
  section 10).
- ``signoff run --release`` was not run, since items are pending.
