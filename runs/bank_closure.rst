.. ==========================================================================
.. bank_closure.rst - closure runs of lsq_bank after the first full pass
.. ==========================================================================

=============
Bank closure
=============

The bank was rebuilt from synthesis on the RTL of commit 37651b5 (gated
register-file clocks), with the outline frozen at 75.384 x 166.860 um.
All runs below used 8 threads unless stated. Figures at SS and FF are from
single-corner sessions of OpenROAD on the saved database, with placement
parasitics and the clock wires at M5's resistance.

1. Hold buffers
===============

The first full pass inserted 4,442 hold buffers after the tree. A trial
regrouping of the scan chains by clock leaf on that database
(``flow/common/scan_reorder.tcl``) left 3,904 of them without a load, so
nearly all were on scan links between flops of different leaves:

.. code-block:: text

   [INFO FLW-0954] scan_reorder: 3 chains, links between leaves 5570 before and 899 after, 3904 buffers removed

Regrouping whole leaves, though, took the scan links from 25.7 to 64.1 mm
of wire on the rebuilt bank, and global routing then ran 30 extra
iterations without clearing its overflow. Each chain is now reordered
within a window of 400 flops of its stitched order: the next flop is the
nearest one on the current leaf in the window, or else the nearest one. On
the first pass's tree this left 1,379 of 5,570 links between leaves at
26.3 mm of scan wire:

=======  ===========  ==================
Window   Scan wire    Links between leaves
=======  ===========  ==================
24       22.1 mm      3,216
160      25.1 mm      1,616
400      26.3 mm      1,379
1000     26.9 mm      1,192
whole    64.1 mm (1)  899
=======  ===========  ==================

(1) On the rebuilt bank's tree; the other figures are on the first pass's.

The reorder runs once the tree is built, before hold repair, and keeps the
first and last flop of each chain so that the scan ports' nets stay as they
are. The flow's own 15 ps hold margin, which came on top
of the 8 ps hold uncertainty of the SDC, was removed, since no post-route
shift was measured to justify it. Hold repair keeps a setup margin of
20 ps (``repair_timing -hold -setup_margin``), and a miss that it leaves
is delayed on its short branch (``flow/common/hold_branches.tcl``), at the
first input pin back from the endpoint whose setup slack covers the delay
cell at SS.

============================  ==================  ==================
After the tree                First full pass     This run
============================  ==================  ==================
Links between clock leaves    5,570               867
Hold buffers                  4,442               353
Branch delay cells            (none)              1
Setup after repair, func SS   (not recorded)      +0.1 ps
============================  ==================  ==================

2. Clock tree
=============

Of the bank's 6,626 flops, most sit behind 135 clock gates, which the tree
builder treats as macro sinks; the free registers are then delayed by
buffers to match the gated branches. Each variant below was built on the
same placed database and measured at SS, without repair.

==========================================================  ===============  ==========
Variant                                                     Registers (ps)   Gates (ps)
==========================================================  ===============  ==========
Stock arguments, ICGx1 (RVT)                                330 to 357       182 to 247
``-delay_buffer_derate 0.5`` or ``-balance_levels``         330 to 357       182 to 247
``-no_insertion_delay``                                     112 to 372       (skew 260)
Gates swapped to ICGx2 (LVT)                                301 to 333       183 to 251
ICGx4 (LVT)                                                 308 to 333       182 to 247
ICGx2, gate clusters of 4 within 20 um                      291 to 331       170 to 239
ICGx2, gate clusters of 20 within 60 um                     307 to 343       179 to 256
==========================================================  ===============  ==========

The flow uses the sixth row. The register files' clock gates are taken off
the tree before it is built and fed from the input net of the nearest leaf
buffer afterwards, so each gate stands in for one buffer level. On the run's
database after the tree the arrivals are:

=================  =============  =============
Sinks              SS (ps)        FF (ps)
=================  =============  =============
Registers (clk)    292 to 330     180 to 206
Register files     372 to 376     219 to 222
Clock gates        173 to 282     104 to 176
=================  =============  =============

The register files are clocked about 45 ps after the latest register at
SS, which favours setup at their address pins (the read data has more than
500 ps to spare) and costs hold there at FF.

3. Power grid over the register files
=====================================

The first pass dropped 2.07% at the register files' supply pins, 10 mV more
than anywhere in the standard cells, with each file taking its current from
eleven M4 rails that the core grid's M5 pitch of 5.4 um crossed once or
twice. The register files' macro grid now adds M5 straps at a 1.08 um pitch
over each file, with vias to every rail, joined to the core grid's M6
straps. On the floorplan database this gave 21 more M5 straps on VDD and 24
on VSS, and 142 more VDD vias.

4. Global routing
=================

The first pass's global routing filled M2 to 66% and M3 to 75% while M6
carried 15%, and detailed routing spent 100 minutes on its first three
passes with two thirds of its markers on M2. Adjustments of 0.40 or 0.30
on M2, or 0.35 on M3, left global routing with overflow after 30 extra
iterations (as did the whole-leaf scan order), so M2 and M3 stay at the
platform's 0.25, and M4, M5 and M6 were opened to 0.15, 0.15 and 0.05.
Global routing then finished without overflow:

=====  ==========  ==========  ===========
Layer  Resource    Demand      Usage
=====  ==========  ==========  ===========
M2     295,684     174,507     59.02%
M3     423,035     281,851     66.63%
M4     360,841     140,137     38.84%
M5     351,017     180,261     51.35%
M6     262,888     34,563      13.15%
=====  ==========  ==========  ===========

Repair after global routing (slew a fifth below the limit, setup, then
hold with the setup margin) ended at +0.129 ps setup with 107 buffers, 87
hold buffers and one branch delay cell. The hold-buffer census of the
global-routed database (``scripts/hold_buffers.tcl``) is:

===============================  ============  ===========
Class                            First pass    This run
===============================  ============  ===========
Scan links (end at SI)           4,172         422
Register-file inputs             39            20
Functional paths                 546           350
Repair buffers                   5,323         4,825
Utilization                      64.70%        60.60%
Without hold buffers             60.69%        59.93%
Without hold or repair buffers   56.66%        56.30%
===============================  ============  ===========

The floorplan's utilization is 53.8% against the specification's 54%.

5. Detailed routing
===================

The first detailed routing of the rebuilt bank (run H, 8 threads, the
upper layers' global-route adjustments at 0.15 on M4 and M5 and 0.05 on M6)
converged more slowly than the first pass's and was stopped after pass 7.
The markers that the router wrote after pass 5 were counted in 10 um bins
of the core. In the first pass and in run H alike they sit in one band 70
to 100 um up the core, at x = 20 to 60 um:

==================  ===========  ==================  ==================
Run                 Markers      In the band         Elsewhere
==================  ===========  ==================  ==================
First pass          64           60                  4
Run H               1,578        1,360               218
==================  ===========  ==================  ==================

The band holds the load queue's compare logic (203 XNOR2 and 153 MAJ cells
in 20 x 27 um) and 102 BUFx24 of the payload entries' gated clock trees,
because each entry's gate drives flops spread over the whole bit range of
the queue and its tree's root lands at their centre. The clock drivers per
bin are the same in both runs (51 in the densest bin, 41 of them on root
nets with the tree's double-spacing rule), so the tree is not the change.
Run H's global route used 38.8% of M4 against 46.8% in the first pass and
took more of the long nets up to M5 and M6, through more stacked vias out
of this band, which is the likely cause of its slower convergence. Run J
went back to the platform's 0.25 on every layer, from the same tree
(``flow/lsq_bank/pre_grt.tcl``), at 12 threads:

==========  ====================  ====================  ====================
Pass        First pass markers    Run H                 Run J
==========  ====================  ====================  ====================
0           31,655                37,318                37,538
1           8,142                 13,374                12,299
2           7,516                 12,752                11,600
3           558                   3,205                 2,093
4           96                    2,025                 1,009
5           64                    1,578                 787
6           34                    1,215                 663
7           34                    966 (stopped)         519
8           0                                           452
10                                                      270
15                                                      43
21                                                      8
22 to 27                                                8
28 to 40                                                2
==========  ====================  ====================  ====================

Run J's global route had no overflow (M2 62.4%, M3 71.9%, M4 46.8%) and
its repair after global routing ended at -0.114 ps setup and -8.3 ps hold
at one scan input, where the branch repair then added 2 delay cells. After
pass 5, 730 of its 787 markers were in the band.

Run J stood at 8 markers from pass 21 to pass 27 and at 2 from pass 28 to
pass 40, and it was still routing when this record was written, so the
rebuilt bank has no routed database yet.
The router's report after pass 25 places six of the eight between a signal
wire and a supply shape on M3 or M4, at x = 17.6 to 23.0 um in the band
(the landing pads of the via stacks from the M2 rails up to the M5
straps), and two on one payload gate's root net:

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:net8686 net:VSS
           bbox = (17.6250, 82.0630) - (17.6400, 82.0640) on Layer M3
   violation type: Short
           srcs: net:VSS net:net10382
           bbox = (22.9280, 83.7110) - (22.9290, 83.7130) on Layer M4

The cause that remains is the local density of the band: the compare
logic, the payload gates' roots and the supply via stacks share too few
tracks. A partial placement blockage or cell padding over the band, judged
at global route, is the next change, ahead of any further routing run.

6. Run K: clock buffers and the register-file clock
===================================================

The tree builder, left to choose its buffers, made every one of its 1,013
buffers BUFx24 and gave the gated roots double spacing:

.. code-block:: text

   [INFO CTS-0050] Root buffer is BUFx24_ASAP7_75t_L.
   [INFO CTS-0051] Sink buffer is BUFx24_ASAP7_75t_L.

Run J's database had 291 of them in the band of section 5 (x = 15 to
60 um, y = 65 to 105 um), with 69 root nets under the wide rule, where the
band held 1,273 um2 of cells in 1,800 um2. Run K starts from run J's
placement and gives the tree builder buffers from BUFx4 to BUFx12f with a
BUFx16f root and no wide rule (``CTS_ARGS`` in ``flow/lsq_bank/config.mk``).
The register files' gates, which were the bank's latest sinks, are fed
two tree levels above a register leaf instead of one
(``LSQ_MACRO_CLOCK_LEVELS``, ``flow/common/post_cts.tcl``). The tree
builder's own report at SS gives:

=====================================  ==================  ==================
Figure after the tree                  Run J               Run K
=====================================  ==================  ==================
Clock buffers                          1,013 BUFx24        549 BUFx16f, 374 BUFx12f, 204 BUFx8
Clock buffer area                      443.1 um2           309.9 um2
Clock drivers in the band              291, 69 wide nets   307, none wide
Cell area in the band                  1,272.9 um2         1,229.3 um2
Latest register, SS                    329.0 ps            297.6 ps
Latest register file, SS               376.4 ps            325.6 ps
Earliest register, SS                  143.2 ps            127.3 ps
Tree step                              263 s               140 s
=====================================  ==================  ==================

With the register-file gates one level up, the address pins keep their
setup slack (+113.4 ps at SS after the tree's repair, against +83.1 ps
with the gates beside the leaf on the same buffers) and hold at FF before
repair is -9.1 ps at ``u_store_queue.u_data_low.u_macro/raddr_in[0]``.

Run K's global route had no overflow, with less of every layer in use than
run J (M2 59.8%, M3 67.1%, M4 42.4%, M5 55.2%, M6 18.3%), and the whole
step, repair included, took 6 min 45 s against 25 min 37 s. Repair ended
at +0.084 ps setup, and hold repair left -14.2 ps at a scan input, which
the branch repair then covered with 4 delay cells. Detailed routing
converged in 34 minutes at 12 threads, with a peak of 10.5 GB against run
J's 22.3 GB:

==========  ==================  ==================
Pass        Run J markers       Run K markers
==========  ==================  ==================
0           37,538 (19 min)     29,434 (8 min)
1           12,299 (29 min)     8,959 (8 min)
2           11,600              7,939
3           2,093               657
4           1,009               158
5           787                 71
6           663                 57
end         2 after pass 40     0
==========  ==================  ==================

The first full pass's and run J's markers in the band came from the wide
BUFx24 roots and their double spacing as much as from the logic: run K
left the logic where run J had placed it.

7. Sign-off of run K
====================

``signoff run signoff/lsq_bank.toml`` on run K's routed database passed
placement, grid, structure, macros, crossings, equivalence, LVS, DRC,
routing, clocks, constraints, power, gate-level simulation, bench, coverage
and mutants. The slew and capacitance limits and the drop limit were met
for the first time:

=============================  ==========================  ==========================
Figure                         First full pass             Run K
=============================  ==========================  ==========================
Setup, func SS                 -87.5 ps (326 endpoints)    -96.3 ps (278 endpoints)
Output setup, func SS          -28.5 ps                    -0.7 ps (``rsp_data[65]``)
Hold, func FF                  -23.3 ps                    -5.4 ps (34 endpoints, scan inputs)
Hold, func SS                  (not recorded)              -9.1 ps (``op_data[119]`` to ``compare_op[119]``)
Slew over the limit            91 pins                     none
IR drop, VDD / VSS             2.07% / 1.99%               0.32% / 0.30%
Power at the workload          21.8 mW                     9.63 mW
Cell area                      7,440.8 um2                 6,799.2 um2
Wire length                    511.8 mm                    478.4 mm
=============================  ==========================  ==========================

The register files' Liberty power at the workload is 1.686 mW
(``u_store_queue.u_data_high``), 1.690 mW (``u_data_low``) and 0.129 mW
(``u_load_queue.u_return_tags``, leakage only, since the workload forwards
every load and never reads the return tags), against 4.98 mW each before
their clocks were gated.

The worst setup path runs from ``u_load_queue.answered[8]`` through the
forward select to ``u_request.cache_req_data[83]``, as in the first full
pass, but without a hold buffer on it. Its launch clock arrives at
295.7 ps and its capture clock, behind the request register's gate, at
252.8 ps. Global route had read the same path at +6.8 ps: the data arrival
was 1,293.1 ps there and 1,398.0 ps on the extracted SPEF. OpenRCX gave
the nets above 2 fF 12.6% more wire capacitance than the global-route
estimate (cap-weighted over 11,142 nets), and the delay of every stage of
the path grew by 3 to 20%. The flow's estimates therefore now scale the
platform's wire capacitance by 1.13 (``flow/common/set_rc.tcl``, run L).

8. Run L: wire capacitance scaled
=================================

Run L was placed again from the floorplan of run K with the flow's wire
capacitance scaled by 1.13, and its register-file gates were hung three
tree levels above a register leaf (``LSQ_MACRO_CLOCK_LEVELS`` = 3), to
bring them level with the registers. Global route read -143.1 ps before
its repair and +0.2 ps after it, and detailed routing again ended with no
marker. Sign-off of run L:

=============================  ==========================  ==========================
Figure                         Run K                       Run L
=============================  ==========================  ==========================
Setup, func SS                 -96.3 ps (278 endpoints)    -37.0 ps (58 endpoints)
Output setup, func SS          -0.7 ps                     met
Hold, func FF                  -5.4 ps (34)                -3.3 ps (29, scan inputs)
Hold, func SS                  -9.1 ps (3)                 met
Port register skew, SS         within 55.6 ps              79.0 ps (28 of 598 over)
IR drop, VDD / VSS             0.32% / 0.30%               0.53% / 0.35%
Hold buffers                   564                         772
Repair buffers                 4,822                       5,666
Utilization, final             59.38%                      60.30%
=============================  ==========================  ==========================

The scaled estimate took the setup miss from 278 endpoints to 58, which
are ``u_load_queue.report_data`` (24), ``u_request.cache_req_data`` (20)
and a few others. The worst of them launches from the register tree at
317.2 ps and is captured behind the request register's gate at 269.0 ps.
The register tree and the gates' tree part at the clock port, so the 5%
derates on both are not taken back by reconvergence.

Two faults came with run L's changes:

- Three levels up, the register files' six gates hung on the first-level
  net ``clknet_1_1_0_clk_regs``, whose far branch to ``compare_op[58]``
  then took 135.4 ps through one buffer stage and put 28 port registers up
  to 79 ps after the mean. The gates hang two levels up again, as in run
  K, whose port registers were within the band.
- The drop's worst spot is just below ``u_store_queue.u_data_low``
  (3.7 mV at ``hold15411``, 72.6 um, 136.35 um). The register files'
  grid halo of 2 um cut the core's M5 straps at 135.833 um, while cells
  are placed up to 137.16 um, so the rows between drew their current
  along the M2 rails from the strap at 60.9 um. The halo is now the
  placement keep-out above and below and 1 um at the sides, and the
  straps reach 137.088 um (``flow/lsq_bank/pdn.tcl``, run N).

9. Post-route ECO
=================

The ECO stage (``make -f flow/lsq_bank/Makefile eco``,
``flow/common/eco.tcl``) was run to the end on the first full pass's routed
bank at 4 threads, in 59 minutes. Its earlier attempts had rerouted the
whole block in the router's first pass (44 minutes and 18.9 GB with wires
taken off 516 nets), or taken off too many wires and stood at 1.2 million
markers. Each routing round now hands the router every wire that is kept
as fixed special wiring, so that it routes only the nets the ECO changed,
and the nets take their wires back afterwards. A round ends after eight
router passes. The nets of the markers that a round leaves, neighbours
included, lose their wires and get new guides from incremental global
routing for the next round. The route step clears the access points stored
in the database first, since the first full attempt crashed (signal 11)
while the router wrote its own back.

The following table gives each step of that run.

=========================  ========  =================================================
Step                       Time      Result
=========================  ========  =================================================
Repair                     5.7 min   64 slew buffers, 21 resized, 6 hold buffers, 2 delay cells; 514 nets to route
Routing round 1            22.5 min  514 nets, markers 3,445 to 66, peak 15.5 GB
Routing round 2            20.3 min  96 nets, markers 1,727 to 1, peak 15.3 GB
Routing round 3            2 min     2 nets, no marker
Fill and extraction        1.9 min   no antenna violation
=========================  ========  =================================================

The timing before and after, per mode and corner on the extracted
parasitics of each database, is given below (ps).

======  ======  ==================  ===========  ==================  ===========
Mode    Corner  Setup               Failing      Hold                Slew pins
======  ======  ==================  ===========  ==================  ===========
func    slow    -87.5 to -86.7      328 to 183   +35.9 to +21.4      91 to 8
func    fast    +101.6 to +113.2    0            -23.3 to +0.7       33 to 0
shift   slow    +985.0 to +985.6    0            +39.9               91 to 8
shift   fast    +1045.3 to +1045.7  0            +12.7               33 to 0
======  ======  ==================  ===========  ==================  ===========

Hold and slew were mended, setup was not. The repair judged the nets it
changed on placement estimates and expected +0.01 ps. 49,628 nets kept
their wires unchanged, and the 405 others are those the ECO changed. No
independent DRC was run on the ECO's database (a whole-block check passed
25 GB and was stopped), and sign-off has not read it.

10. Run N: grid halo and setup margin
=====================================

Run N was built from the power grid on, with the register files' grid
halo at the placement keep-out, the gates two levels above a leaf, the
scaled wire capacitance, and setup repaired 40 ps above zero after the
tree and after global route. The tree's repair took 21.5 minutes (from
-76.2 ps to +29.1 ps) and the repair after global route 32 minutes (from
-68.8 ps to +22.2 ps), and detailed routing again ended with no marker.
Sign-off of run N (commit 2d9201c, whose top RTL only the bench reads):

=======================  =============================  ======================================
Figure                   Run K                          Run N
=======================  =============================  ======================================
Setup, func SS           -96.3 ps (278 endpoints)       -23.8 ps (2 endpoints)
Hold, func FF            -5.4 ps (34)                   -6.8 ps (37, scan inputs)
Hold, func SS / TT       -9.1 ps / -2.6 ps              met / -0.3 ps (1)
Slew over the limit      none                           2 pins, up to 326.6 ps
Port register skew       within the band                within the band
IR drop, VDD / VSS       0.32% / 0.30%                  0.27% / 0.38%
Worst drop, VDD          ``clkbuf_leaf_98_clk_regs``    ``u_store_queue.u_data_low.u_macro``
Worst drop, VSS          ``hold13340``                  ``clkbuf_leaf_104_clk_regs``
Power at the workload    13.74 mW                       13.96 mW
Hold buffers             564                            681
Repair buffers           4,822                          6,004
Utilization, final       59.38%                         60.65%
=======================  =============================  ======================================

The two setup misses are the input path from ``op_data[39]`` to
``compare_op[39]`` (-23.8 ps) and ``compare_op[106]`` to
``u_load_queue.report_data[30]`` (-7.1 ps), the hold misses are scan links, and
the slew misses are ``wire9173/A`` and ``hold15979/Y``. Every other check
passes, DRC and LVS included. The utilization without hold buffers is
60.08% and without hold or repair buffers 55.42%, against 53.8% at the
floorplan. From its clock pin, run N's registers on ``clk`` arrive at
about 254 ps on average and its latest sink, the return tags' register
file, at about 313 ps (SS, extracted, less the 63 ps that sign-off's
driving cell puts on the clock port). The post-route ECO was started on
run N's database.

The ECO stage on run N repaired setup 40 ps above zero on its estimates
(77 cells resized, 60 of them to a faster threshold voltage, 9 buffers)
and added 35 hold buffers, leaving 221 nets to route. It did not finish:

.. code-block:: text

   ECO: round 1 routes 221 nets beside 46409 kept ones
   ECO: round 1 left 82 markers and 0 unrouted nets
   ECO: round 2 routes 123 nets beside 46507 kept ones
   ECO: round 2 left 442 markers and 0 unrouted nets
   Signal 11 received

The third round stopped inside ``global_route -end_incremental``
(``grt::GlobalRouter::updateDirtyRoutes``) while it built new guides for
the nets of the markers. The second round had taken wires off 44 more
nets and ended with more markers than the first, so rerouting the
markers' neighbours does not converge on this layout. Run N's base
database stays the bank's database of record. Sign-off of it with the
pending rows for slack and slew gives:

.. code-block:: text

   SIGNOFF OPEN lsq_bank (not signed off): 26 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

11. Run O: hold margin
======================

Run O took run N's tree through global route again with hold repaired
7 ps above zero, the shift that run N's scan links showed from global
route to extraction. Hold repair added 233 buffers against 12 in run N
(1,017 hold buffers in all: 590 on scan links, 4 at register-file inputs,
423 functional), and detailed routing again ended with no marker. Sign-off
of run O (commit 2d9201c's RTL with the flow of the hold-margin commit):

=============================  ==========================  ==========================
Figure                         Run N                       Run O
=============================  ==========================  ==========================
Setup, func SS                 -23.8 ps (2 endpoints)      -2.3 ps (2 endpoints)
Hold, func and shift FF        -6.8 ps (37 scan links)     -0.9 ps (1 scan link)
Slew over the limit            2 pins, up to 326.6 ps      none
IR drop, VDD / VSS             0.27% / 0.38%               0.27% / 0.38%
Utilization, final             60.65%                      60.93%
=============================  ==========================  ==========================

Every other check passes as in run N. The setup misses are again the
input path from ``op_data[39]`` to ``compare_op[39]`` and one other, and
the hold miss is one scan link, ``u_load_queue.g_payload[6].entry_tag[8]``
to ``u_load_queue.g_payload[2].entry_tag[33]`` (SI).
The run failed only on the electrical row still pending from run N, with
nothing left under it, and that row is removed.

12. Post-route ECO on run O
===========================

Run O missed setup by 2.3 ps on two input paths and hold by 0.9 ps on one
scan link. Both setup paths start at an ``op_data`` port and pass an
HB4xp67 delay cell that hold repair after the tree had put there, which
drives 12.4 fF at 294 ps of slew:

.. code-block:: text

   0.7000    1.0143 ^ input external delay
   0.0204    1.0347 ^ op_data[39] (in)
   0.2130    1.2477 ^ hold15979/Y (HB4xp67_ASAP7_75t_R)
   0.0873    1.3350 ^ wire9173/Y (BUFx12f_ASAP7_75t_R)
   0.0120    1.3470 ^ compare_op[39]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                     -0.0023   slack (VIOLATED)

The same path had 82.5 ps of hold slack at FF, so the delay cell was far
larger than hold needed. Setup repair may not resize it, because the
platform bars every xp cell. The ECO stage therefore swaps each delay cell
on a setup miss for the smallest one that keeps hold above the margin. The
flow's extraction read run O within 0.1 ps of sign-off (setup -2.4 ps,
hold -0.9 ps), so the ECO's margins are 2 ps, and slew is not repaired
since sign-off found no slew miss.

Six attempts were made, each from run O's routed database at 8 threads.

==  ===========================================  ==============================================================
No  Change                                       Result
==  ===========================================  ==============================================================
1   margins 5 ps, slew margin 20%                46 cells, 111 nets; routing rounds left 31, then 733 markers,
                                                 then signal 11 in ``global_route -end_incremental``
2   whole block routed again from its guides     router 0 markers in 1,602 s; setup -60.2 ps at
    by the flow's own step                       ``compare_op[63]`` (another HB4xp67 on a new wire), 10 slew pins
3   margins 2 ps, delay cells swapped            12 nets; rounds with guides from incremental global routing
                                                 left 2, then 5, then 37 markers
4   later rounds on the nets' own guides         the router stopped on the guides of the kept special nets
                                                 (DRT-0218)
5   guides taken off the kept nets for each      0 markers in three rounds; sign-off slack met, but 19 routing
    round and made again after it                violations and 10 DRC markers beside kept wires
6   no slew repair (5 split a 92 um register-    0 markers in two rounds; 18 routing violations beside kept
    file data net)                               wires, at the same places as in 5
==  ===========================================  ==============================================================

The repair of attempts 3 to 6 swapped two delay cells and added three hold
buffers:

.. code-block:: text

   hold15979: HB1xp67_ASAP7_75t_R for HB4xp67_ASAP7_75t_R, setup -2.4 to 57.9 ps, hold 82.4 to 46.8 ps
   hold16003: HB1xp67_ASAP7_75t_R for HB4xp67_ASAP7_75t_R, setup -2.0 to 60.1 ps, hold 85.3 to 49.2 ps
   [INFO RSZ-0032] Inserted 3 hold buffers.

Attempt 2 showed that a whole-block route moves slack by tens of ps on
paths such as these, so the ECO routes only the nets it changed, beside the
other wires handed to the router as fixed special wiring. The router checks
ordinary spacing against such wiring, but not corner-to-corner spacing or
the end-of-line keep-out, which sign-off's routing check and DRC found
(``Corner Spacing/M3: _02278_ and net11562 at 21.951 82.452 um`` and
``Lef58EolKeepOut/M4: net13016 and net15981 at 69.635 76.140 um`` among
them). A round that routed the nets named in those violations again,
both of each pair, as ordinary nets beside the rest, ended with no marker
after one more round, but sign-off then found 27 violations of the same
kinds one net further out, and the rerouted nets had moved
``report_data[30]`` from +4.2 to -7.8 ps. Partial routing beside kept
wiring therefore cannot give a clean layout with this router.

The ECO that was kept (``make -f flow/lsq_bank/Makefile eco_whole``,
run O2, a copy of run O's folder) routes the repaired block whole by the
flow's own steps and then mends what the route leaves by threshold swaps,
which keep every wire:

* Before the route, every delay cell on a setup miss, and every one with
  at least 30 ps of hold slack and less than 100 ps of setup slack, is
  swapped for the smallest that keeps hold (68 cells), gates on the
  paths below 15 ps of setup slack take their SLVT twins (9 cells), and
  hold repair adds 3 buffers.
* The block is routed whole from its guides (no marker).
* After the route, SLVT twins mend setup below 2 ps (report_data[30],
  3 gates in two passes) and slower twins mend hold, the launching and
  capturing flops of two scan links among them (4 cells). A cell that
  drives a clock net is never swapped: a first pass that took the root
  buffer moved hold at 13 endpoints and was discarded.

The flow's extraction of each step read as follows (ps).

==========================  ===========  ==========  ==========  ==========
Step                        Setup func   Hold func   Setup       Hold
                            SS           FF          shift SS    shift FF
==========================  ===========  ==========  ==========  ==========
Run O                       -2.4         -0.9        +969.1      +0.6
Whole route                 -0.5         -0.5        n/a         n/a
Threshold swaps, pass 1     +0.4         -0.5        +968.8      +4.2
Threshold swaps, pass 2     +2.4         +2.3        +968.8      +4.2
==========================  ===========  ==========  ==========  ==========

repair_timing's own threshold move stopped with signal 11 in the global
router's callback (``GlobalRouter::addDirtyNet``), so the swaps are made by
``replace_cell`` in the ECO script, each kept only while the other side's
slack through the cell stays above its margin.

Sign-off of run O2 (commit 44cc18e's flow, whose ECO script run O2 used
as described above, on the RTL of 57f971c) passed every check:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 119 s
   PASS  routing      6 of 6 items passed, 416 s
   PASS  drc          3 of 3 items passed, 477 s
   PASS  ir           2 of 2 items passed, 541 s
   SIGNOFF PASS lsq_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures below are sign-off's, with run O's for comparison.

===============================  ========================  ===============================
Figure                           Run O                     Run O2 (ECO)
===============================  ========================  ===============================
Setup, func SS                   -2.3 ps (2 endpoints)     +2.4 ps
Hold, FF                         -0.9 ps (1 scan link)     +2.3 ps
Slew over the limit              none                      none
IR drop, VDD / VSS               0.27% / 0.38%             0.27% / 0.38% (0.34% / 0.47% at 1.25 times)
Worst drop, VDD / VSS            n/a                       ``u_store_queue.u_data_low.u_macro`` / ``clkbuf_leaf_104_clk_regs``
Power at the workload            13.96 mW                  13.97 mW
Cell area                        n/a                       6,983.7 um2
Mutants                          n/a                       27 of 30, 20 of 20
Router, DRC, LVS                 pass                      pass
===============================  ========================  ===============================

Run O2 was made by ``make eco`` at a commit whose threshold step made
only the setup swaps, then by ``make eco_threshold`` with the hold swaps.
``make bank-eco`` at 44cc18e runs both swaps in each of two passes, so it
is expected to give a slightly different database; it has not been run
from a clean checkout. The bank's hold margin for flat timing at the top
(6.4 ps in the first full pass) is not kept: the ECO holds 2 ps.

13. Run T: the ECO on a clean build
===================================

The bank built from a clean checkout for release 1.0 came out of routing
at -26.5 ps (11 endpoints) with hold -2.9 ps at FF, and ``make bank-eco``
left it at -6.0 ps at ``u_load_queue.report_data[30]`` with two pins over
the slew limit (runs/release_1_0.rst). The ECO log showed two causes. The
repair had brought the worst endpoint to +5.9 ps on its estimate, and the
whole route after it took that endpoint to -9.3 ps, a shift of 15.2 ps
against the ECO's setup margin of 2 ps. The two slew pins, and a third in
a later trial, are loads of one net, ``net10477``, whose extracted slew
rose from 276 to 281 ps before the route to 323 to 334 ps after it, and a
threshold swap of its driver gained only 4 ps.

Three changes followed (commits ef08d1a and a928f9c).

* The repair before the route works to 20 ps above zero, with sizing and
  buffering as well as threshold swaps.
* Before the route, each net with a load over 265 ps is split at its slow
  loads (``LSQ_ECO_SLEW_SPLIT_LIMIT``), which covers the 53 ps rise seen
  on ``net10477``.
* After the route, threshold swaps mend setup, hold and the drivers of
  nets over the slew limit, and a second pass lets registers take part,
  since the worst path's gates were all SLVT already.

Run T is the ECO of a928f9c on release 1.0's routed bank, whose flow has
not changed since ca90507, at the pinned 8 threads, so it is the database
that ``make bank-eco`` gives from a clean checkout. A trial with the first
change alone (at ef08d1a) ended at +5.4 ps with the three slew pins of
``net10477``. The repair of run T split 11 nets, upsized 4 drivers,
swapped 41 delay cells for smaller ones and 34 gates to SLVT, resized 21
cells and added 3 buffers and 3 hold buffers. The flow's extraction of
each step read as follows (ps).

==========================  ===========  ==========  ==========
Step                        Setup func   Hold func   Slew pins
                            SS           FF
==========================  ===========  ==========  ==========
Routed, before the ECO      -26.5 (11)   -2.9        1
Whole route                 -25.8 (26)   -0.1        0
Threshold swaps             -3.1 (1)     +2.2        0
Swaps with registers        +3.9         +2.2        0
==========================  ===========  ==========  ==========

The first pass swapped 12 gates to SLVT and one to a slower twin for hold.
The second swapped ``compare_op[106]`` and ``report_data[30]``, the
launching and capturing registers of the worst path, with two buffers on
it. A whole sign-off run of run T at commit a928f9c passed:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 519 s
   PASS  slack        42 of 42 items passed, 522 s
   PASS  routing      6 of 6 items passed, 649 s
   PASS  ir           2 of 2 items passed, 831 s
   PASS  drc          3 of 3 items passed, 1436 s
   PASS  mutants      2 of 2 items passed, 2013 s
   SIGNOFF PASS lsq_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The following table gives sign-off's figures against release 1.0 and run
O2.

===============================  ========================  ========================  ========================
Figure                           Run O2                    Release 1.0               Run T
===============================  ========================  ========================  ========================
Setup, func SS                   +2.4 ps                   -6.0 ps (1 endpoint)      +3.9 ps
Hold, FF                         +2.3 ps                   +2.4 ps                   +2.2 ps
Slew over the limit              none                      2 pins, up to 325.8 ps    none
IR drop, VDD / VSS               0.27% / 0.38%             0.27% / 0.37%             0.27% / 0.37%
Power at the workload            13.97 mW                  13.94 mW                  13.94 mW
Cell area                        6,983.7 um2               6,987.1 um2               6,988.7 um2
Utilization, final               60.93%                    n/a                       60.95%
Mutants                          27 of 30, 20 of 20        n/a                       27 of 30, 20 of 20
===============================  ========================  ========================  ========================

A second whole run at commit eb4c88c, whose directed cases catch more
mutants, recorded these figures in runs/signoff.csv (``signoff run
--record``) and passed as well, with 29 of 30 and 20 of 20 mutants caught.
The one survivor, ``ren_in`` of the return-tag register file stuck at 1,
differs only while the file's read clock is gated off by the same enable.

The worst drops are at ``u_store_queue.u_data_low.u_macro`` (VDD, 1.89 mV)
and ``clkbuf_leaf_104_clk_regs`` (VSS, 2.61 mV). ``make bank-eco`` runs
``eco_threshold`` twice, once inside ``eco`` and once as its own goal; the
second found nothing to swap in run T and only wrote its logs again.
Since fec7db7 ``make bank-eco`` runs it once; release 1.1 gave the same
databases (runs/release_1_1.rst).

14. Run U: the bank's own clock spine
=====================================

Run T's tree was the tree builder's: nine levels from the pin, with most
registers two or three buffer levels below their clock gates, since the
registers of one gate spread over as much as 70 x 60 um. Its sinks spread
over 79.8 ps at SS once routed, with the register files 353.0 ps behind
the pin, about 48 ps behind the mean register. Run U replaces it with the
spine of flow/lsq_bank/clock_spine.tcl (*Freight-LSQ load-store ordering
queue*, section 8.7). Every gate is split into parts that drive their
registers directly, the free registers get leaf buffers, and every
register is five stages from the pin. Synthesis and placement gave a
database byte-identical to run T's, so only the tree and what follows
differ.

The tree step was judged with ``scripts/clock_report.sh`` on the placement
estimate, and every version of the spine before it in runs of the tree
alone of about three minutes each. The 129 gates became 687 parts
(115 of them ICGx8DC), and the free registers 100 leaves, on 129 taps.
The following table compares the two trees at the tree step, at SS.

============================  ====================  ====================
Figure at the tree step, SS   Run T                 Run U
============================  ====================  ====================
Registers, min to max         259.5 to 309.3 ps     216.4 to 251.8 ps
Mean register                 286.7 ps              234.3 ps
Register files, latest        326.8 ps              250.1 ps
Latest less earliest sink     67.3 ps               35.4 ps
Latest sink after the mean    40.1 ps               17.5 ps
============================  ====================  ====================

Hold repair put 813 buffers in place by global route: 528 on scan links,
25 at register-file inputs and 260 on functional paths, against run T's
1,017 and run O's 590, 4 and 423. Global routing had no overflow.

Detailed routing did not settle. With the spine's wide rule on the band
nets, each of which joins up to 27 taps across the band, the router's
violations stayed between 30 and 71 for an hour of repair passes, and the
run was stopped. The band nets' rule was taken off the global-routed
database by hand, and detailed routing then ended clean in 51 minutes.
The routed bank read as follows (extracted, before the ECO,
``scripts/clock_report.sh`` and ``scripts/stage_timing.sh``).

.. code-block:: text

   bank       register     6612    212.6    249.8    304.2     83.2
   bank       sram            6    249.5    253.9    261.1      9.1
   worst clock network slew          225.2 ps  clock_tap_3_26_buffer/A

   func   slow       -48.8 ps       11      11.5 ps        0
   func   fast       131.4 ps        0     -14.8 ps       44

The estimate had hidden the band nets. Band 3's buffer drove 27 taps over
the width of the bank, and its far taps saw 225 ps of slew once routed,
against 106 ps on the estimate, so that their registers came out up to
54 ps after the mean. Two changes followed, each judged on runs of the
tree alone and a route of the tree without repair (8 threads, 20 router
passes), and extracted with the flow's rules.

* The taps of a band hang on band buffers of at most eight taps within
  40 um, all on the centre line (``clock_band_taps``), and the band nets
  keep the default rule. On global-route parasitics the worst band-net
  slew fell from 106.4 to 74.0 ps.
* Routed, that tree left the register files 32.0 ps after the mean, the
  latest sinks, and the north end of the spine net at 112 ps of slew. Two
  spine buffers at half height now drive the south and the north bands,
  and the register files' gates hang on a buffer of their own from the
  north spine net, a stage above the taps, padded with BUFx4 pads to the
  mean register.

The following table gives the clock at SS for each version
(``scripts/clock_report.sh``), at the tree step on the placement estimate
and after routing on extraction.

====================================  =============  =============  =============  =============
Figure at SS                          U, tree        U, routed      band buffers,  files buffer,
                                                                    routed         tree
====================================  =============  =============  =============  =============
Registers, min to max (ps)            216.4-251.8    212.6-304.2    210.4-256.9    199.6-237.2
Mean register (ps)                    234.3          249.8          231.6          217.0
Register files, latest (ps)           250.1          261.1          263.6          223.2
Latest less earliest sink (ps)        35.4           91.6           53.2           37.6
Latest sink after the mean (ps)       17.5           54.4           32.0           20.2
Worst clock network slew (ps)         105.8          225.2          112.3          80.5
====================================  =============  =============  =============  =============

From the tree step to the routed layout the version with band buffers
moved 8 ps later on the mean and 12.8 ps wider, and the version with the
files' buffer, which is the flow's at this commit, has not been routed:
its route of the tree was stopped unfinished.
At the same shift it would come to about 50 ps over every sink, the limit
of the bank's budget, and about 30 ps after the mean, over the 25 ps
limit, so the routed figures of the next build decide the bank's row of
the budget. Run U's ECO and sign-off were not run, since its tree
is superseded.
