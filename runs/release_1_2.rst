.. ==========================================================================
.. release_1_2.rst - release 1.2 and the probes of its databases
.. ==========================================================================

=====================
Release 1.2 and after
=====================

1. The run
==========

Release 1.2 is ``make signoff NUM_CORES=8`` on a clean clone of 3230fba
with an empty build/. The commits up to 6470269 were taken into the clone
during the bank's ECO, before the top's flow started, so the bank's stages
are those of 3230fba (runs/bank_closure.rst, section 18) and the top's
those of 6470269: the RTL mends of ring controls acting on logic in reset
and of operations sent to a bank that leaves its hold, the top's crossing
entries, and the fresh global route ahead of the top's routed ECO round
(runs/top_closure.rst, section 15). The running make kept its earlier
sign-off recipes, so its verdicts were read from its log. The run's
databases were kept on the build machine only and are lost with it; the
figures below are those read from its log and its databases while they
stood.

2. Verdicts
===========

``lsq_bank``: SIGNOFF FAIL on ``electrical`` alone, five far loads of
``_08012_`` at 325.3 ps against 320 ps (runs/bank_closure.rst, section
18). Setup +3.1 ps at SS, hold +4.5 ps at FF, drop 0.31% VDD and 0.40%
VSS, 29 of 30 and 20 of 20 mutants.

``freight_lsq``: SIGNOFF FAIL on

- ``slack``: setup -10.1 ps at SS in func, ``rsp0_ready`` to
  ``u_return.g_buffer[3].u_buffer.offer_data[14]`` and nine more
  endpoints of the same port;
- ``electrical``: five pins up to 338.5 ps at FF behind ``place8825`` and
  ``place8816``;
- ``drc``: one V1 corner-to-corner spacing marker at 60.05, 68.41 um;
- ``levels``, since the bank fails, and ``record``.

Hold +3.6 ps at FF, power 82.03 mW. Every own check of
``scripts/final_checks.sh`` passed on its databases: scan, flat clock at
SS and FF, flat timing, SLVT share, floorplans, clamps, UPF names,
power-off simulation and the timing model.

3. Probes of the release's databases
====================================

Each probe below was run on release 1.2's routed databases after the
release; none of them changed those databases.

Vias in the flow's extraction
-----------------------------

The flow's final report extracts with OpenRCX on the technology LEF,
which gives the cut layers no resistance, so every via reads as a short.
Sign-off sets the cut layers' resistance (17.2 ohm on V1 to V3, 11.8 on
V4 and V5, 8.2 on V6 and V7, 6.3 on V8, the values of the
platform's RC file) before it extracts. With the same resistances set
(flow/common/via_rc.tcl), the extraction of the top's final database
equalled sign-off's SS parasitics file. In the flow's session the worst
path read:

=====================================================  ===========
Parasitics                                             Setup (ps)
=====================================================  ===========
the flow's own SPEF (no via resistance)                +2.3
flow/common/eco_extract.tcl (vias counted)             -6.1
sign-off                                               -10.1
=====================================================  ===========

The remaining 4 ps is the port budget's reference register, whose
latency sign-off read as 498.7 ps on the routed layout and the flow's
session as 494.7 ps. The bank's views and the flat-timing check read the
flow's SPEFs, which still leave the vias out; that is open.

The top's slew miss
-------------------

``net8825`` is driven by the placement repair buffer ``place8827``
(BUFx16f at 90, 29 um) to six buffers 106 to 153 um east of it
(``place8807`` at 196 um to ``place8825`` and ``place8816`` at 243 um),
with 41.6 fF of wire: 338.5 ps at FF at the far loads.

Slew into the banks
-------------------

The bank's Liberty views, written by ``write_timing_model``, carry no
``max_transition`` on their input pins, so neither the top's repair nor
sign-off limited the slew into a bank. In the top's flow session at the
final database, 60 bank input pins were over 320 ps (the worst
``u_bank3/safe_seq[9]`` at 617 ps, most of them ``safe_seq``,
``flush_seq`` and ``op_data`` of banks 2 and 3), and three output ports
(``rsp1_data[10]`` at 332 ps, ``[12]``, ``[20]``). The views' setup and
hold arcs are scalar, not indexed by slew, so the flat-timing check times
those pins but judges no slew there. Since 705b47c every input pin of
the views carries the kit's 320 ps limit, read from the corner's library.

The bank's slew
---------------

``_08012_`` has 30.9 fF of wire and about 6 fF of pins, so swapping its
loads could not help; growing ``_40704_`` from AND2x2 to AND2x4 (SLVT)
into the fill beside it gave 260.2 ps at the slowest load. Routing the
nets of the cells within 2 um of it again beside the kept wiring (256
nets, 4 threads) went from 1,037 markers to 41 by the sixth iteration,
where it stood when the machine stopped; the late bank stage routes the
nets within 0.5 um since ecb2c58.

DRC windows
-----------

Sign-off's DRC of the top sampled 185 of its 924 windows, with the note
that ``--seed`` draws others; a clean DRC of the top is therefore a
sample, not every window.

4. What the release left for the next run
=========================================

The late ECO stages (``eco_slew`` of the bank, ``eco_patch`` of the top)
were written on release 1.2's databases and tried there only up to their
routing rounds: the top's trial split 57 nets, upsized three port drivers
and repaired setup to +12.7 ps on the estimates, with 70 cells changed
and 1,308 nets to route, when the machine stopped. Neither stage has
finished on any database before run Y (section 5).

5. Run Y: the fixes from an empty build
=======================================

Run Y takes the flow from an empty build/ on a new build machine (15
cores), its steps started one after another in the order that ``make
signoff NUM_CORES=8`` gives them (the bank at 8 threads, the top at 12,
the bank's slew ECO at 8). The bank's flow started at 73173e0; the
commits that followed during the run change no stage that had run before
them, so its stages are those of 13f68f6:

- d656ad2, c0be219: the final reports of both levels extract with the
  vias' resistance (final_report_pre.tcl), which the bank's base report
  took (its log prints ``via_rc: resistance of 8 cut layers``);
- 705b47c: the bank's views limit the slew at every input pin to the
  kit's 320 ps (259 pins in each view), written before the top's
  synthesis;
- ecb2c58, 4dc9558, 4be419f, 13f68f6: the late stages ``eco_slew`` and
  ``eco_patch``, and the top's stages built on the views of the bank's
  ECO while the bank's slew ECO runs beside them.

Steps
-----

=============================================================  ===========  ==========================================
Step                                                           Times        Outcome
=============================================================  ===========  ==========================================
bank synthesis to placement                                    16:47-17:09
bank clock tree, routing, fill and final report                17:09-19:13  router: no marker after 19 iterations
top synthesis on the placed bank's views                       17:17-17:24
bank ECO (repair, whole route, threshold passes)               19:13-20:42  whole route 19:19-20:29, 21 iterations,
                                                                            no marker; 34 hold swaps, 1 SLVT swap
top views of the ECO's bank, floorplan, placement              20:45-21:03  placed setup at SS: func -18.3 ps,
                                                                            half +20.0 ps (limit -55.6 ps)
top clock tree                                                 21:03-21:21
top global route with its repair                               21:21-       still repairing at the end of the
                                                                            session (func -38.7 ps on the estimate,
                                                                            u_return from rsp0_ready)
bank slew ECO                                                  20:45-21:55  stopped in its second routing round
signoff of the ECO's bank (a copy of the configuration with    21:28-       SIGNOFF OPEN, 22:25 (below)
the variant eco's database and GDS)
=============================================================  ===========  ==========================================

The clock times are those of the build machine on 2026-12-28. The
bank's detailed route took about 11 minutes an iteration at 8 threads,
against about 3 in release 1.2, so this machine is slower than the last.

The bank's ECO
--------------

The ECO split 20 nets and upsized 4 drivers before its whole route, and
its last threshold pass found the same miss as in release 1.2, now read
on an extraction that counts the vias:

.. code-block:: text

   ECO: slew at _45746_/A2, driver _40704_ (AND2x2_ASAP7_75t_SL) has no SLVT twin
   ECO: 0 drivers swapped to SLVT for slew

The bank's slew ECO
-------------------

.. code-block:: text

   ECO: 1 drivers of nets over the slew limit
   ECO: _40704_ from AND2x2_ASAP7_75t_SL to AND2x4_ASAP7_75t_SL, slowest load 325.3 to 260.2 ps
   ECO: 40 nets to route
   ECO: routing round 1, 40 nets
   ECO: routing round 1 left 28 markers
   ECO:   Metal Spacing at (46.8940, 156.0240) on clock_trunk_2, VSS
   ECO:   Metal Spacing at (35.7700, 39.6540) on VDD, clock_trunk_1
   ECO:   Rect Only at (35.8560, 117.4200) on clock_trunk_2
   ...
   ECO: routing round 2, 571 nets

The router's markers fell from 672 after its first iteration to 22 by
its twelfth, and the 28 of its report all lie on the bank's clock spine
(``clock_trunk_0`` to ``clock_trunk_2``, at x of about 34 to 47 um, y 39
to 156 um): 24 Rect Only on M2 to M5 (12 of them on M5), and 4 spacings
to the rails on M2. The stage keeps every clock net's wires, and the whole route before
it had left none of these markers, so they are the router's reading of
kept wiring in an incremental session, not a fault that the ECO made.
Widening the set around them sent 571 nets into the second round, and
the stage was stopped there. Since 2c62595 (the local route's rule for
kept wiring) such markers are listed in ``5_route_drc_slew_kept.rpt``
and neither stop the stage nor widen the set; that rule has not run on a
database yet.

Sign-off of the ECO's bank
--------------------------

``signoff run`` on a copy of signoff/lsq_bank.toml whose ``odb`` and
``gds`` name the variant ``eco`` (the committed configuration names
``eco_slew``, which has no database), at 4 jobs beside the top's flow:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 1021 s
         fail slew/func/SS: 5 pins over; worst _45746_/A2 0.3253 ns (at most 0.32), _45806_/A2 0.3253 ns (at most 0.32) [open: ...]
   PASS  drc          3 of 3 items passed, 2764 s
         note: the deck ran on 36 of the die's 136 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 3394 s
   SIGNOFF OPEN lsq_bank (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +3.1 ps at SS, hold +4.5 ps at FF, drop 0.40% (2.83 mV), power
15.845 mW, clock slew 48.6 ps, mutants 96.7% and 100%: each figure equals
release 1.2's bank, so counting the vias in the final report changed no
decision of the bank's ECO. The run wrote no record (no ``--record``).

The top
-------

The top was placed with setup at SS of -18.3 ps in func and +20.0 ps in
half. Its global route had no overflow, and the repair there ended at
-19.5 ps on the estimate with 35 endpoints, all into ``u_return`` from
``rsp0_ready``, the port whose paths release 1.2's sign-off also failed;
hold repair ended at +14.1 ps. Its detailed route was running when the
session ended.

6. Run Y, its second day
========================

Run Y went on on 2026-12-29 from the kept build/ of the first day, with
the commits 2c62595, 2c45d74 and 4efd956. 2c45d74 (stages redone on a
change of content, not of date) kept every stage that had run. The top's
stages are those of 13f68f6, the bank's slew ECO that of 4efd956.

Steps
-----

=============================================================  ===========  ==========================================
Step                                                           Times        Outcome
=============================================================  ===========  ==========================================
top detailed route                                             01:43-03:16  26 iterations, no marker
bank slew ECO, local route beside the kept wiring (2c62595)    -03:24       discarded (below)
top threshold ECO (``eco``)                                    03:22-03:38  func: setup +0.1 ps at SS, hold +2.6 ps
                                                                            at FF, 7 pins over the slew limit
bank slew ECO routed whole (4efd956)                           03:42-05:00  route 1:17:08, no marker
top routed ECO round (``eco_route``)                           03:38-       in its last pass when the session
                                                                            ended, about 06:00
signoff of the slew ECO's bank (``--record``)                  05:31-       wrote runs/signoff.csv; its verdict
                                                                            line was not read before the session
                                                                            ended
=============================================================  ===========  ==========================================

The build machine was replaced after the session, and build/ with every
database and log of run Y is lost; the figures below were read from the
logs while they stood.

The top's detailed route
------------------------

The final report before the ECO stages read, on the flow's extraction in
func, setup -41.5 ps at SS (216 endpoints) and hold -1.5 ps at FF. The
threshold ECO (``eco``) took them to +0.1 ps and +2.6 ps, and left 7 pins
over the 320 ps slew limit, up to 324.4 ps (``_35042_/A2`` among them).

The top's routed ECO round
--------------------------

The round's repair on the global route added 32 cells, changed 41 and
gave 105 nets to route; the block was then routed whole again. Its own
report, in func on the flow's extraction:

=========================================  ==========  ==========  ==========  ===========================================
After                                      Setup (ps)  Endpoints   Hold (ps)   Slew
=========================================  ==========  ==========  ==========  ===========================================
the whole route                            -69.1       n/a         n/a         n/a
the threshold pass                         -20.2       11          n/a         2 pins: place9967/A 379.6 ps,
                                                                               place9966/A 372.4 ps
the last table read in the log             -9.0        6           +5.4        the same 2 pins
=========================================  ==========  ==========  ==========  ===========================================

The worst endpoint after the whole route was
``u_dispatch.bank_op_data[173]``. The route moved the worst path by more
than the 15 ps that the repair works to above zero, and it left two
placement buffers' inputs over the slew limit. The session ended during
the round's last steps, so the top has no result of its round, and
neither its late ECO (``eco_patch``), its ``signoff run`` nor the own
checks ran. Run Z, which repeats the round figure for figure, shows the
last table to be that of the round's last pass (``eco_route_fresh``),
whose swaps had ended (runs/run_z.rst).

The bank's slew ECO
-------------------

With 2c62595, the local route beside the kept wiring listed its first
round's 28 markers on the clock spine apart and went on, but it did not
keep the spine: ``clock_trunk_0`` to ``clock_trunk_2`` came out with
140, 248 and 477 wire shapes, against 165, 258 and 498 in the ECO's
database. Its final report read setup -5.9 ps at SS (TNS -15.9 ps) and
hold -3.9 ps at FF in func, against +3.1 and +4.7 ps before it. The
stage was discarded, and 4efd956 routes the block whole again from fresh
guides for the grown driver's nets instead.

That stage grew ``_40704_`` to AND2x4, routed the bank in 1:17:08 with no
marker, and its threshold passes made 4 hold swaps. Its final report:
setup +3.8 ps at SS and hold +5.6 ps at FF in func, +966.2 ps and
+6.2 ps in shift, and no pin over the slew limit.

Its ``signoff run signoff/lsq_bank.toml -j 3 --record`` wrote
runs/signoff.csv: setup +3.827 ps, hold +6.134 ps, power 15.843 mW, cell
area 6,907.96 um2, wire length 488,176 um. Its checks size, structure,
design, crossings, equivalence and LVS had passed by about 05:55; the
verdict line was not read before the session ended, and the log is lost,
so the bank of run Y is not counted as signed off.
