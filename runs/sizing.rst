.. ==========================================================================
.. sizing.rst - store-queue depth from the first syntheses
.. ==========================================================================

===========================
Store-queue depth at sizing
===========================

The bank's size was counted at its first syntheses, and ``SQ_DEPTH`` was
then set within 24 to 40 to come nearest the planned 25,000 cells a bank.
Generic Yosys synthesis (``synth -flatten``, macros as black boxes) of the
bank RTL of commit 23f79d6 gave the following counts.

==========  ============  =========  ===============
SQ_DEPTH    Cells         Flops      Clock gates
==========  ============  =========  ===============
24          54,520        6,625      (not counted)
32          61,200        7,390      137
40          72,610        8,829      (not counted)
==========  ============  =========  ===============

Every setting is above the plan, so the smallest, 24, is nearest and was
chosen. The window follows at 24. The ORFS synthesis of the bank at 32
entries (ASAP7, corner WC, LVT, RVT and SLVT, ABC speed script) read
43,591 cells and 7,135 flops on the RTL of 17:08 and 49,502 cells and
7,201 flops on the next version, with about 7,500 of them ABC's buffers
and inverters. The specification's limit file allows 50,000 cells a bank
(planned 25,000, times 2); at 1.5 times that for the synthesized netlist,
the bank stays within the size check.

The top level's own logic, counted by ``flow/freight_lsq/cell_count.tcl``
on its first ORFS synthesis (banks and macros excluded), is listed below.

===============================  =========
Group                            Cells
===============================  =========
logic                            16,351
buffers and inverters            5,001
flops                            4,507
clock gates                      16
ties                             2
own standard cells               25,877
===============================  =========

This is against a plan of 17,000 and a limit of 34,000. The flops are
mostly in dispatch (1,788), return (982), predictor (939) and ingress
(564).

The reasons for the excess are the per-entry compare and age logic of
both queues, which scales with the entries, and the buffers that timing-
driven mapping adds. They were not reduced in this trial.
