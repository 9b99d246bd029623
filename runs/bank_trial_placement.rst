.. ==========================================================================
.. bank_trial_placement.rst - lsq_bank trial syntheses and placements
.. ==========================================================================

==================================
Bank trial synthesis and placement
==================================

Every run used ORFS on ASAP7 with ``flow/lsq_bank``, four or six threads,
timing at SS (0.63 V, 100 C) with placement parasitics, 5% derates (10% on
the register files), 33 ps setup uncertainty, scan flops swapped in and
the RTL's clock gates. The limit at placement is 5% of the period
(-55.6 ps).

1 Flow bring-up on a stand-in
=============================

A stand-in with the bank's ports brought up the flow. Three points were
decided there:

* ``dbInst swapMaster`` refuses DFFHQN to SDFH (``[WARNING ODB-0045]
  Failed(termSize) to swap``), so ``scan_replace.tcl`` rebuilds each flop
  under its own name.
* ORFS's SDC written between stages drops every ``set_timing_derate``, so
  ``read_constraints.tcl`` reads the project's SDC at each timing stage.
* Timing-driven placement adds buffers with no supply connection (``FAIL:
  13182 supply pins in all are not on a supply net`` from the CI gate), so
  ``connect_supplies.tcl`` runs ``global_connect`` after each placement
  stage.

2 First synthesis and placement (R1 to R3)
==========================================

At 32 entries the RTL of 17:08 synthesized to 43,591 cells and 7,135
flops, and its outline at 54% came out at 74.6 x 167.9 um against the
plan's 60 x 135 um::

  [INFO FLW-0910] bank outline: cells 6451.6 um2, macros 306.4 um2, core 74.574 x 167.940 um at 54.0%

Placed setup missed by 485 ps. The worst paths ran from the flush point
through every entry's sequence compare, through the store-release
decision that reads the load queue's waiting bits, and through the
compare-stage sequence compare, 20 to 21 levels each. ABC's area script
(R3) gained 35 ps for 15% more area, and hierarchical synthesis (R4) lost
300 ps at synthesis, so both were dropped. The cause was in the RTL.

3 RTL rework (R5 and R6)
========================

The freed counts and the release arbitration were registered a cycle
earlier, the input register was duplicated to split its fan-out, and a
load's source sequence number is written a cycle late. R5 (18:06 RTL, 32
entries) read -181.4 ps. At 24 entries the outline follows from the
synthesized area at 54%::

  [INFO FLW-0910] bank outline: cells 6211.9 um2, macros 306.4 um2, core 73.224 x 164.700 um at 54.0%

and the die is 75.384 x 166.860 um. R6 (commit 27e1eb5, 24 entries) read:

.. code-block:: text

  placement judgement of 3_place (mode func, slow corner, placement parasitics)
    WNS limit                         -55.6 ps
    WNS                               -62.2 ps
    TNS                             -1067.6 ps
    violating endpoints                  24
    standard cells                    44019
  u_load_queue.report_data[12]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1053.79 1116.01  -62.22 (VIOLATED)

Only the violation report register was left, whose path is the sequence
compare, the oldest-violator pick and the select of its ``seq`` and
``opid``. The flow then got the same setup repair after detailed
placement as the top (``flow/common/place_repair.tcl``), in run R7
(commit 144352f), which met the margin:

.. code-block:: text

  placement judgement of 3_place (mode func, slow corner, placement parasitics)
    WNS                                -5.4 ps
    TNS                               -22.0 ps
    violating endpoints                  12
    standard cells                    44021
  PASS: WNS -5.4 ps is within the limit of -55.6 ps

4 Figures
=========

The figures before and after the rework are listed below.

=====  ==============  ==========  ==========  ========  ===========  ==========
Run    RTL, entries    Cells       WNS (ps)    TNS (ns)  Violations   Area (um2)
=====  ==============  ==========  ==========  ========  ===========  ==========
R1     17:08, 32       54,641      -485.4      -482.5    1,985        7,689
R3     17:08, 32       69,793      -449.8      -286.8    n/a          8,826
R5     18:06, 32       59,343      -181.4      -129.4    984          8,200
R6     27e1eb5, 24     44,019      -62.2       -1.07     24           6,438
R7     144352f, 24     44,021      -5.4        -0.02     12           6,439
=====  ==============  ==========  ==========  ========  ===========  ==========

Cells at R1 to R5 include taps; R6 and R7 count standard cells without taps and
its area is standard-cell area alone. Hold was read with ideal clocks only
(fast corner, -12 ps at R5) and is not judged before the clock tree.
Nothing was routed.

Run R8: link gate inside the bank
=================================

The RTL change of top run F adds an AND gate with the bank's own
synchronized reset on ``cache_req_valid`` and ``cache_rsp_credit``. The
bank was synthesized and placed again with the flow of run R7.

.. code-block:: text

  placement judgement of 3_place (mode func, slow corner, placement parasitics)
    WNS                                -1.3 ps
    TNS                                -2.3 ps
    violating endpoints                   3
    standard cells                    43690
    standard cell area               6408.9 um2
