.. ==========================================================================
.. rtl_after_freeze.rst - the two RTL changes allowed after the freeze
.. ==========================================================================

========================
RTL changes after freeze
========================

Two RTL changes were made after the freeze at 9863bc5, each called for by
a report of the first full pass. The bench, coverage and mutant checks of
both levels were run again on them (``signoff run --only
lock,design,bench,coverage,mutants``), and all passed with the figures of
the first pass (200 ops and 200 responses per 100 cycles, forward latency
8, squash latency 6, half mode 145).

1. Register-file and SRAM clocks
================================

The bank's power run of the first full pass gave 15.0 of its 21.8 mW to
the three register files. Each takes 1.345 pJ at every edge of ``rclk`` and
``wclk`` by its Liberty view, whatever its enables are, and both clocks ran
every cycle:

.. code-block:: text

   u_store_queue.u_data_low.u_macro   fakeregfile_32x46  internal 4.853 mW  total 4.999 mW
   u_store_queue.u_data_high.u_macro  fakeregfile_32x46  internal 4.853 mW  total 4.996 mW
   u_load_queue.u_return_tags.u_macro fakeregfile_32x46  internal 4.838 mW  total 4.967 mW

``lsq_regfile_32x46`` now gates ``rclk`` with the read enable and ``wclk``
with the write enable, and ``lsq_ram_256x64`` gates the SRAM clock with its
access enable, each through ``lsq_clock_gate`` with ``scan_en`` opening the
gate in test. The macros keep their own enables, so the gate and the macro
agree in every cycle.

2. Unknown request data from an arbitrary start
===============================================

The power-off simulation passed from a zero start only. From a random start
(``+random_start +seed=3``) it failed at once:

.. code-block:: text

   ERROR:    48.9 ns [on sequence] unknown value in always-on state dut.u_bank0.u_request.cache_req_data
   ERROR:    50.0 ns [on sequence] cache0_req_data unknown
   POWER FAIL (502 errors) in 7 s

``data_valid`` could stand at 1 during reset, so the request data register
loaded the register file's unknown read data and kept it. The register's
clock gate now opens only outside reset, so the register loads only in
cycles that can set its valid. The simulation then passed from random
starts with seeds 3 and 7 and from a zero start, and CI runs it from a zero
start and from random starts with seeds 1 and 2.
