.. ==========================================================================
.. rtl_freeze.rst - outlines and utilization at RTL freeze
.. ==========================================================================

==========
RTL freeze
==========

The RTL is frozen at commit 9863bc5, the last change under rtl/. The misses
of the first full pass (first_full_pass.rst) are all in the layout: a hold
buffer and wire delay on the bank's forward path, east clamps that drift
from their pins, the bank abstract's edge margin and the dispatch queues'
gated clock leaves. None of them calls for a change of the RTL, and the
bench, coverage (100% and 99.6% of lines and branches) and mutant bars
hold on it in CI.

The outlines and utilization of the final layouts at freeze are given in
the following table, from ``scripts/floorplan_report.py`` on the
``6_final.odb`` of each level.

===============  ==================  ==================  ===================================
Level            Die (um)            Core (um)           Utilization
===============  ==================  ==================  ===================================
``lsq_bank``     75.384 x 166.860    73.224 x 164.700    64.70% (cells and macros)
``freight_lsq``  412.128 x 212.490   409.968 x 210.330   65.48% (13.74% outside the macros)
===============  ==================  ==================  ===================================

The bank holds 52,023 cells with taps (7,496 um2) and three register files;
the top holds 38,724 cells with taps (4,742 um2), four banks and two
predictor SRAMs. The channels between the banks are 10.152 um, the south
strip 34.830 um and the north strip 10.800 um.
