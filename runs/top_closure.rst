.. ==========================================================================
.. top_closure.rst - top-level layout fixes judged at global route
.. ==========================================================================

===========
Top closure
===========

The top was rebuilt from synthesis on the RTL of commit 37651b5 and taken
through placement, the clock tree and global route on views of the first
full pass's routed bank, at 4 threads (runs A to C). The bank's outline and
pins are those of the rebuilt bank, so the floorplan stands for it. Timing
was read in single-corner sessions per mode, with placement parasitics up
to the tree and the flow's global-route parasitics after it; the clock
figures are from ``scripts/clock_report.sh``, flat with the first pass's
bank netlist and SPEF. Detailed routing was not started, because setup is
far from met.

1. Changes
==========

East clamps
   Each clamp takes the nearest legal site beside its bank pin at the
   floorplan and is set FIRM. Repair may size a clamp up, so the clamps are
   set PLACED around each legalization and FIRM again after it. Only their
   input nets keep dont_touch, so the enable nets are buffered.

Bank abstract
   The obstructions of the writer's ``-bloat_occupied_layers`` cover are
   widened to the whole outline on every covered layer, from the routed
   bank's database. Every stage from the floorplan on reads the views of
   the bank stage it was built on and leaves a stamp, and a stage whose
   input carries another stamp is refused.

Clock
   Each clock gate is split by its sinks into clusters of at most 60 um
   and 80 sinks, with copies that share the enables (16 gates became 56).
   The predictor SRAM gates stand at the SRAM pins as ICGx8DC, the trunk
   runs in hops of up to 150 um at double width and spacing, each bank's
   ``clk_ring`` pin has its own buffer, and early gates get pads.

2. Results
==========

The following table compares the first pass's routed top with this
layout at each stage.

==============================  ===================  ===============  ==============  ===============
Figure                          First pass, routed   Placement        Tree (run C)    Global route (C)
==============================  ===================  ===============  ==============  ===============
Setup func SS                   -215.2 ps (748)      -58.2 ps         -132.4 (633)    -265.6 (1000)
Setup half SS                   -71.0 ps (228)       -58.2 ps         -116.0 (257)    -165.2 (586)
Hold FF, every mode             met                  n/a              >= +5.9         >= +9.3
Slew over 320 ps at SS          125 pins             2                19              30
Clock-pin slew at TT            261 ps, 127 pins     n/a              37.5 ps, none   49.0 ps, none
Clamp to its bank pin           up to 265 um         <= 9.1 um        <= 9.1 um       <= 9.1 um
Flat skew / insertion, SS       155.5 / 719.4 ps     n/a              99.2 / 677.4    107.8 / 635.7
Flat skew / insertion, FF       n/a                  n/a              90.7 / 463.6    92.8 / 439.0
==============================  ===================  ===============  ==============  ===============

Global route has no overflow (M2 at 23.3%), and ``scripts/check_clamps.sh``
passes on the global-routed database.

3. Open
=======

- Setup. The worst paths run from ``rsp_data`` of ``u_bank3`` and
  ``u_bank2`` through their clamps to ``u_return.rsp1_data``: 615 ps from
  the bank's clock pin to its output by the first pass's view, then about
  15 logic levels across the die, with single nets of 114 to 145 ps after
  global route. A second group runs from the ring's configuration bits
  through the clamp enables into the same logic and misses its 1,111 ps
  bound by 105 ps.
- Insertion. The bank pins are reached at about 255 ps and the first
  pass's bank adds about 310 ps to its registers and 375 ps to its
  register files. With the rebuilt bank's tree (330 ps to its registers,
  376 ps to its register files, runs/bank_closure.rst) the balance stays
  above 595 ps; the west column's gated branch (554 ps before padding) is
  the next limit.
- Slew. 19 of the 30 misses are the gate copies' scan-enable pins on one
  branch (70 loads, up to 824 ps), which the copies added and repair after
  global route did not mend.
- Hold buffers after the tree rose from 910 (run A) to 1,299 (run C).
- Not seen to fail on a bad input: the abstract's obstruction checks.

4. Return path and placement repair
===================================

The result registers' enables no longer depend on the arriving seq (RTL
change of runs/rtl_after_freeze.rst, section 3). The top was then placed
again on the first pass's routed bank views, at 3 threads (run D). Its
placement repair stopped at once:

.. code-block:: text

   [INFO RSZ-0100] Repair move sequence: UnbufferMove VTSwapSpeed SizeUpMove SwapPinsMove BufferMove CloneMove SplitLoadMove
   [ERROR ODB-0373] Attempt to connect iterm to dont_touch net bank_north_raw\[472\]

The flow's SKIP_PIN_SWAP and SKIP_GATE_CLONING do not reach the placement
hook, so a clone of an east clamp was connected to the clamp's input net,
which may not be touched. The hook now always leaves out pin swaps and
clones. Repair then took placement setup from -157.0 ps to the figures
below in under a minute.

The following table gives run D's placed setup in func at SS, with ideal
clocks and each bank pin 315 ps early (single-corner session).

=========================================  ===========
Endpoints                                  Worst slack
=========================================  ===========
Top registers and outputs                  -0.4 ps
``u_bankN/cache_rsp_data`` (bank inputs)   -57.0 ps
=========================================  ===========

The bank-input figure is a reading of the ideal clock only. With ideal
clocks the bank view's early clock-tree arc (259 ps on the first pass's
view) is taken off the capture edge. With the tree built the same inputs
read +128.6 ps, as sign-off's +122.6 ps in the first full pass.

Run D then went through the tree and global route (no overflow, M2 at
22.5%). The following table compares it with run C, both read in
single-corner sessions per mode on global-route parasitics
(``judge_5_1_grt``, first pass's bank views).

================================  ===================  ===================
Figure                            Run C                Run D
================================  ===================  ===================
Setup func SS                     -265.6 ps (1000)     -80.6 ps (10)
Setup half SS                     -165.2 ps (586)      +1.5 ps
Setup shift SS                    +655.7 ps            +876.6 ps
Hold FF, func / half / shift      >= +9.3 ps           -76.6 / -76.6 / -59.5 ps
Slew over 320 ps at SS            30                   1
Clock-pin slew at TT              49.0 ps, none > 60   60.1 ps, 1 pin > 60
================================  ===================  ===================

The worst setup paths are now ``cache3_req_data[97]`` (-80.6 ps, from the
bank's cache request flop through its clamp to the north port) and the
return buffers' credit counts (``u_return.g_buffer[3].u_buffer.owed[0]``,
-70.2 ps, still fed by the arrival's drop compare). The flow's own hold
repair after global route reported +15.0 ps, while the single-corner
reading misses hold at the banks' cache inputs (-37.3 ps at
``u_bank3/cache_rsp_data[27]``) and at the ingress registers (-50.1 ps);
the two readings were not reconciled. These figures rest on the first
pass's bank views, whose clock-to-output arcs carry that bank's tree, so
the top must be judged again on the rebuilt bank's views.
