.. ==========================================================================
.. first_full_pass.rst - both levels to GDS and their sign-off runs
.. ==========================================================================

==========================
First full pass to GDS
==========================

Both levels were taken from the placed databases of runs R8 and F through
clock trees, global and detailed routing, fill and GDS, and each was judged
by ``signoff run`` in every mode and corner. The bank was built first, and
the top's tree and routing on views of the bank's database after its
tree (``BANK_STAGE=4_cts``), since the bank was still routing; the top's
final report and sign-off read the routed bank's views. Every figure below
comes from these runs.

Clock trees
===========

The bank kept the stock tree builder, with the register files' clock pins
taken off before the tree and each hung on a buffer fed from the nearest
tree net afterwards (``flow/common/pre_cts.tcl``, ``post_cts.tcl``). The
first hold repair after the tree ran for over 25 minutes on an SRAM
address pin that setup left no room for, so the HB hold cells were freed
for repair and hold repair stopped after two passes. The tree then held
4,442 hold buffers.

The top's first tree used the stock builder on views of the bank's built
tree and put the banks' clock pins level with the top's registers, so the
banks' own 250 to 315 ps of tree arrived late (-245 ps on the bank to
``op_safe`` paths). The trunk of ``flow/freight_lsq/clock_trunk.tcl`` then
replaced it: taps along the south strip for each bank and register region,
the builder on the tap nets only, and the taps padded to the latest. A
first trunk with the bank's tree taken as 250 ps left the banks' registers
65 ps after the top's in flat timing, and the figure became 315 ps.

.. code-block:: text

  scripts/clock_report.sh, SS, placement estimates      skew       insertion
  top, stock tree                                       4166 ps    6017 ps (bank pins at 1 pF on placed views)
  top, trunk, bank tree 250 ps                          142.3 ps   695.6 ps
  top, trunk, bank tree 315 ps                          78.6 ps    654.3 ps
  routed, extracted (6_final.spef)
  bank alone                                            81.7 ps    415.2 ps
  top, flat with four bank netlists                     155.5 ps   719.4 ps

The routed top's worst sink is a dispatch-queue register whose gated leaf
is driven from the west column 87 um away; the same leaves carry the
clock-pin slew miss (261 ps at TT against 60 ps). Setting a smaller sink
cluster diameter in the builder's arguments did not move that leaf.

Routing
=======

The bank's detailed route took 2 h 25 min on 8 threads: 31,655 violations
after the first iteration, 8,142, 7,516, 558, 96, 64, 34, 34, and then 0.
The top's detailed route ended at 0 violations after 7 iterations.

.. code-block:: text

  bank   [INFO DRT-0199]   Number of violations = 31655.   (iteration 0)
  bank   [INFO DRT-0199]   Number of violations = 0.
  top    [INFO DRT-0199]   Number of violations = 13265.   (iteration 0)
  top    [INFO DRT-0199]   Number of violations = 0.

Sign-off, bank
==============

The whole run ends SIGNOFF FAIL. Structure and crossings failed for want
of entries (the unused ``test_mode`` port, the status synchronizers and
both reset synchronizers), and power and IR stopped on a negative
``macro_mw``; after those entries a run of the four checks passed
structure, crossings and power (21.8 mW). The remaining misses are:

.. code-block:: text

  FAIL  slack  setup/func/SS: -0.087546 ns, u_load_queue.forward[17] to u_request.cache_req_data[109]; 326 of 13510 endpoints
               output_setup/func/SS: -0.02853 ns, u_response.rsp_data[73] to rsp_data[73]; 3 of 269
               hold/func/FF: -0.023326 ns, ... to u_store_queue.u_data_low.u_macro/raddr_in[4]; 3 of 13510
  FAIL  electrical  slew/func/SS: 91 pins over; worst _46297_/A2 0.4034 ns (at most 0.32)
  FAIL  ir     drop/VDD: 2.0666 % (at most 0.5), 14.5 mV at u_store_queue.u_data_high.u_macro

The worst setup path carries an HB4xp67 hold buffer of 110 ps on the load
queue's forward register, and wires that the placement estimate priced
lower: slack was +0.3 ps after the tree and -7.6 ps at global route. Lock,
design, bench, coverage, mutants (28 of 30, 20 of 20), gatesim, size,
equiv, rtl, placement, macros, grid, routing, drc, lvs, corners,
parasitics, clocks, sdc, constrained and exceptions passed.

Sign-off, top
=============

.. code-block:: text

  FAIL  slack       setup/func/SS: -0.2152 ns, u_bank3/rsp_data[80] to u_return.rsp1_data[33]; 748 of 10296 endpoints
                    setup/half/SS: -0.070975 ns; 228 of 10282 endpoints
  FAIL  electrical  slew/func/SS: 125 pins over; worst u_iso3_south.g_bit[4].u_and/A 0.6127 ns (at most 0.32)
  FAIL  clocks      slew/func/TT: 261.21 ps (at most 60); 127 of 4626 pins over
  FAIL  macros      lef/lsq_bank: 12 differences from the LEF that the layout was made with
  FAIL  lvs         shorts: 8 shorts
  FAIL  drc         rule/M4.AUX.3: 4 of 'M4 may not bend' at (144.53, 34.94) ...; M4.S.1, M4.S.2, M5.S.2: 2 each

The setup and slew misses have one cause. The east clamps' input nets are
kept from repair buffering so that no always-on cell stands between a
switched bank and its clamp, but placement was free to move the clamps,
and pulled them toward the return logic: ``u_bank3/rsp_data[80]`` drives
53 fF unbuffered (653 ps). The clamps must be fixed beside their pins.
The LEF and LVS misses also share one: the top was floorplanned and
routed on the placed bank's abstract, whose obstructions end 0.768 um
inside the bank's side edges, while the routed bank has metal out to
0.025 um; the DRC markers sit at the south corners of ``u_bank0`` and
``u_bank1``. Structure and crossings failed for entries that were then added
(``addr[2:0]`` of the operation ports, the status and reset synchronizers,
the ring update registers as static), and passed on a run of those two
checks. Hold, IR drop (with the bumps as sources), power (16.3 mW),
gatesim, coverage, mutants (27 of 30, 18 of 20), routing, grid, equiv and
rtl passed; levels fails because the bank's run fails.

Own checks
==========

``scripts/scan_sim.sh`` passed on the routed bank (three chains of 3305,
3305 and 8 flops) and on the routed top with the bank netlist under each
bank (15 chains, the top's own of 2282, 2283 and 42 flops).
``scripts/final_checks.sh`` first failed its scan steps
because the script passed a relative build folder, which ``scan_sim.sh``
now resolves. The clock report passed on the bank at SS and FF and failed
on the top as above.
