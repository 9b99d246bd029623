.. ==========================================================================
.. power_intent.rst - Freight-LSQ power domains, isolation and IR inputs
.. ==========================================================================

======================================
Freight-LSQ power intent
======================================

1 Domains
=========

Freight-LSQ has two power domains and no power switch on the die. The
board regulator removes VDD_SW in half-capacity mode, and everything that
must keep working then sits on VDD. The UPF is ``upf/freight_lsq.upf``
(IEEE 1801, version 2.1). The domains are listed in the following table.

==========  ====================================  ========  ========  ==========================
Domain      Elements                              Power     Ground    State
==========  ====================================  ========  ========  ==========================
PD_TOP      top level, ``u_bank0``, ``u_bank1``,  VDD       VSS       always on
            every clamp
PD_EAST     ``u_bank2``, ``u_bank3``              VDD_SW    VSS       off in half-capacity mode
==========  ====================================  ========  ========  ==========================

VSS is common to both domains and is joined in metal. In the layout the
banks' VDD pins are connected by the top's global connection rules, VDD_SW
for the east pair and VDD for the rest.

The supplies take the states below in the power state table
``freight_lsq_pst``. The voltages are the kit's slow, typical and fast
supplies.

==========  =================  ============  ============
State       VDD                VDD_SW        VSS
==========  =================  ============  ============
all_on      ON (0.63 to 0.77)  ON            GND
east_off    ON                 OFF           GND
==========  =================  ============  ============

2 Isolation
===========

Every output of an east bank passes an AND2x2_ASAP7_75t_R clamp to 0,
instantiated in the RTL through ``lsq_iso_clamp`` and placed at the top
level in PD_TOP. The inputs of the east pair are not isolated, because a
bank without supply drives nothing back from them. Each bank has two clamp
groups with separate enables, given in the following table.

================  ===========================================  =====  =============================  ============
Group             Outputs                                      Bits   Enable (clamp B input)         Placed in
================  ===========================================  =====  =============================  ============
``u_iso2_north``  ``cache_req_valid``, ``cache_req_data`` and  122    ``clamp_pass_north`` bit 0     north strip
                  ``cache_rsp_credit`` of ``u_bank2``
``u_iso2_south``  the other 147 outputs of ``u_bank2``         147    ``clamp_pass`` bit 0           south strip
``u_iso3_north``  as ``u_iso2_north``, of ``u_bank3``          122    ``clamp_pass_north`` bit 1     north strip
``u_iso3_south``  as ``u_iso2_south``, of ``u_bank3``          147    ``clamp_pass`` bit 1           south strip
================  ===========================================  =====  =============================  ============

Both enables are outputs of ``u_power_control``, and an enable is high
when its group passes. The south enables are ``~(clamp & ~test_mode)``,
taken from the ring bits ``clamp2`` and ``clamp3``. The north enables are
``north_pass | test_mode``, where ``u_ring_top.north_pass`` is a second
copy of the same two ring bits, stored inverted so that synthesis keeps it
apart. Both copies are loaded by the same ``ring_update`` and reset by the
same core reset, so both groups of a bank open and close at one
``clk_ring`` edge. In the UPF each group is one ``set_isolation`` strategy
with ``-clamp_value 0``, ``-location parent``, ``-isolation_sense low`` and
the always-on supply set. The strategies describe the existing cells, and
an implementation flow must bind them to those instances rather than
insert new ones.

3 Sequences
===========

The east pair is switched by ring writes (*Freight-LSQ integration
notes*, section 5). The values below are the top segment's bits 7 to 0.
Switching off follows these steps:

1. *Half mode* (0000 0001), then read until ``drained`` and ``mode_half``
   are both 1.
2. *East clamped* (0000 0111). All four clamp groups of the pair close.
3. *East off* (0110 0111). Both banks and their ring segments are held in
   reset.
4. The regulator removes VDD_SW.

Switching on follows these steps:

1. The regulator restores VDD_SW, with the holds and clamps still set.
2. *East held* (0110 0001). The clamps open while the banks are held, so
   every valid and credit output is at its reset value.
3. *Half mode* (0000 0001). Read until ``bank_reset`` shows banks 2 and 3
   out of reset, which is ``BANK_HOLD`` cycles after the hold bits arrive.
4. *Four banks* (0000 0000). Read until ``drained`` is 1 and ``mode_half``
   is 0.

After a core reset the block comes up as after step 3 of the off sequence,
whether or not VDD_SW is on.

4 Verification
==============

4.1 Power-off simulation
------------------------

``tb/power/run_power_off.sh`` runs a four-state simulation of the RTL top
in Icarus Verilog. Each bank stands in a supply shell
(``tb/power/lsq_bank_shell.sv``) that turns all 269 outputs of an east bank
unknown while the bench has VDD_SW off. Every flip-flop, latch and SRAM
word of the design is first set to a known value (all zeros, or random
with ``+random_start``), so an unknown seen later comes from the
unpowered banks or from an SRAM model's undefined read. The list of state elements comes from Yosys, and the
bench checks every one outside the east pair, together with every block
output, at each ``clk`` cycle (SRAM words every 32 cycles). The read
registers inside the SRAM models are left out, because the models make
them unknown in every cycle without a read.

The run has the steps below.

==================  ==========================================================================
Step                Traffic and checks
==================  ==========================================================================
on sequence         four banks selected over the ring
four banks          250 operations in program order on both ports, 60% stores
off sequence        ring writes of section 3, then VDD_SW off; the east outputs must all read
                    unknown, and every clamped output 0
east off            300 operations on the west pair, then a drain; the cache contents are compared
                    with the program-order model
on again            east pair state set afresh, ring writes of section 3
four banks again    250 operations over all four banks, drain and comparison
==================  ==========================================================================

Every load result is compared with its program-order value. The last
line is ``POWER PASS`` or ``POWER FAIL``, and the script exits non-zero on a
failure. ``+bad_clamp=GROUP`` forces one group's enable high from the
moment VDD_SW goes off, which must fail.

The start is all zeros by default. ``+random_start +seed=N`` draws every
flop, latch and memory word at random instead, at time zero and again for
the east pair when VDD_SW returns. A flop whose asynchronous reset is
asserted is then set to its reset value, and a clock-gate latch whose clock
is low to its enable, as the silicon would hold them, because the
simulator evaluates neither until an input changes. CI runs the zero start
and seeds 1, 2, 5 and 21.

4.2 Clamp check
---------------

``scripts/check_clamps.sh TOP.odb`` reads a placed or routed top-level
database and requires the following:

* every output pin of ``u_bank2`` and ``u_bank3`` drives only the A input
  of one clamp of its bank's groups, with no buffer and no port between,
* each clamp's B input comes through buffers alone from one enable per
  group, whose cone holds the bank's ring register and ``test_mode`` and
  nothing of the east pair,
* every clamp and enable buffer lies outside the VDD_SW region, with VDD
  and VSS on its supply pins,
* each group has its full count of clamps.

The VDD_SW region is the box from the west edge of ``u_bank2`` to the east
edge of ``u_bank3``, as in the flow's supply step, so the channel between
the two banks belongs to it. A net from one east bank straight to the other
is reported too. Both banks share VDD_SW, so it would be safe
electrically, but every east output is clamped by the specification and
the RTL has no such net. A missing or unreadable database fails the check.

4.3 Status
----------

The power-off simulation passes on the present RTL from a zero start and
from random starts with seeds 1 to 40, and fails with ``+bad_clamp`` set
to a north or a south group. The clamp check passes on
a copy of the trial placement with the buffers ahead of the clamps
removed, and fails on the same copy with one clamp moved into the VDD_SW
region. On the trial placement itself it fails, because the placer's
repair put buffers between some south outputs of the east pair and their
clamps, and an enable buffer in the channel between the two east banks.

The UPF has not been read by any tool, since none on this machine reads
supply sets, isolation strategies and the power state table together. No
gate-level power-off simulation has been run.

5 IR inputs
===========

5.1 Bump sources
----------------

Bumps sit on a 40 um pitch centred on the die, VDD and VSS alternating as
a checkerboard, and a power bump whose 16 um pad lies over the east pair
is VDD_SW (*Freight-LSQ load-store ordering queue*, section 8.6).
``scripts/power_sources.py TOP.odb`` applies this rule to the database's
outline and bank positions, finds the M9 straps of each bump's net under
its pad, and prints the ``[power]`` table of the top's sign-off
configuration. Each strap under a pad is fed at three points, at the pad
centre and 6 um to either side along the strap, because a single point a
bump overstates the drop on the thin M9. The script stops if a bump has no
strap of its net under the pad, or if the count differs from the M9 pins
that the supply step made. On the 412.128 x 212.490 um trial placement it
gave the counts below.

=========  =====  ============  ============
Supply     Bumps  Straps used   Feed points
=========  =====  ============  ============
VDD        17     34            102
VDD_SW     8      16            48
VSS        25     25            75
=========  =====  ============  ============

5.2 SRAM power
--------------

The specification's estimate for the IR analysis is 1.5 mW for each
``fakeregfile_32x46`` and 3 mW for each ``fakeram_256x64``. The kit's
Liberty views (typical, 0.7 V) give each clock pin an internal energy of
1.345 pJ per rising and per falling edge, and a leakage of 128.9 uW a
macro. Every register-file and SRAM clock is gated with its port's enable,
so a macro's clock power follows its accesses. Sign-off's power check on
the bank's run K (workload activity, typical corner) gave the register
files the following power, against 4.98 mW each while their clocks ran
free.

===================================  ==========  ==========
Register file                        Ungated     Gated
===================================  ==========  ==========
``u_store_queue.u_data_low``         4.98 mW     1.690 mW
``u_store_queue.u_data_high``        4.98 mW     1.686 mW
``u_load_queue.u_return_tags``       4.98 mW     0.129 mW
===================================  ==========  ==========

The workload forwards every load, so the return tags are never read and
their file draws only its leakage. Sign-off adds one figure to every
instance of a macro (``macro_mw``) and takes only a positive one. The
bank adds 1.5 - 0.129 = 1.371 mW to each register file, so that none is
judged below the specification's estimate and the two store-queue files
are judged at 3.06 mW. The bank's power at the workload is then 13.74 mW
instead of 9.63 mW, and its drop stays 0.32% on VDD and 0.30% on VSS.

The top applies the same rule to its predictor SRAMs. Sign-off's power
check on the top's run T (workload activity, typical corner) gives them
the following power by Liberty before the adder, against 2.556 mW each
while their clocks ran free.

=========================================  ==========  ==========
SRAM                                       Ungated     Gated
=========================================  ==========  ==========
``u_predictor.g_port[0].u_table.u_macro``  2.556 mW    0.590 mW
``u_predictor.g_port[1].u_table.u_macro``  2.556 mW    0.590 mW
=========================================  ==========  ==========

Both SRAMs are clocked in 18.9% of the workload's cycles and draw the same
power. The top adds 3.000 - 0.590 = 2.410 mW to each of them
(``macro_mw.fakeram_256x64``), so that neither is judged below the
specification's estimate of 3 mW. The earlier adder of 0.44 mW was taken
from the ungated power and left each gated SRAM at 1.03 mW. The top's
power at the workload is then 73.72 mW instead of 69.78 mW. The top takes
the power of each bank from the bank's own sign-off run.
