# Freight-LSQ

Freight-LSQ is the load-store ordering queue of one memory cluster of a
dataflow spatial accelerator, built in ASAP7 at 900 MHz (1.111 ns at SS,
0.63 V, 100 C). Memory operations arrive out of program order on two
144-bit ports. Each load is ordered against the stores of its address,
forwards from the youngest older overlapping store where it can, and
otherwise reads the cache over a credit link; results return on two 96-bit
ports. A store that finds a younger load already answered squashes it, and
the squash trains a store-set predictor. The top level `freight_lsq` holds
ingress, the predictor (two 256x64 SRAMs), dispatch, ordering control,
return and the configuration ring, around four copies of the hardened
partition `lsq_bank` (three 32x46 register files each). Banks 2 and 3 sit
on the switched supply VDD_SW behind isolation clamps.

![Routed freight_lsq](runs/top_final.png)

*The routed top of run S after both of its ECO stages (runs/top_closure.rst,
section 10), signed off: the four banks along the north, the predictor SRAMs in the
north-west corner, the top's cells in the west column and the south strip.
The signed-off bank of run O2 (runs/bank_closure.rst, section 12) is in
runs/bank_final.png.*

## Release 1.0 and status

**Release 1.0** is `make signoff NUM_CORES=8` run once from a clean
checkout of commit ca90507 with an empty build/ (runs/release_1_0.rst). It
is **not signed off**: `signoff` gives SIGNOFF FAIL for `lsq_bank` (setup
-6.0 ps at one endpoint at SS, 2 pins up to 325.8 ps over the 320 ps slew
limit) and so SIGNOFF FAIL for `freight_lsq` through its levels check, with
the top's own setup -4.6 ps in func and slew on 2 pins open. The bank rebuilt
from a clean checkout does not reproduce run O2, which was made by partial
reruns of the flow, and the release commit did not yet have the top's
routed ECO round. The run took 5 h 57 min; `make handoff` built every view,
and of the own checks 14 passed and 2 failed (the flat clock at SS, skew
100.1 ps and insertion 644.3 ps, and flat setup -4.6 ps).

The best databases sign off at both levels, but not from one clean run:

- `lsq_bank`, run O2 (runs/bank_closure.rst, section 12): **SIGNOFF PASS**,
  setup +2.4 ps at SS, hold +2.3 ps at FF.
- `freight_lsq`, run S on bank O2 with the ECO stages `eco` and
  `eco_route` of commit 2a63d28 (runs/top_closure.rst, section 10):
  **SIGNOFF PASS** in a whole run at commit 2a63d28, setup +3.4 ps in
  func and +4.7 ps in half at SS, hold +4.3 ps at FF, no slew pin, DRC,
  LVS, IR, levels and every function check passing.

The project's own checks still miss on the top (`signoff/pending`): the
flat clock at SS (skew and insertion) and flat setup at the ports.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Throughput, store-heavy workload | >= 195 ops / 100 cycles | 200 | 57f971c, signoff bench |
| Throughput, load stream | >= 195 results / 100 cycles | 200 | 57f971c, signoff bench |
| Forwarded-load latency | <= 9 cycles | 9 (8 before the return buffer registered each result on arrival) | 57f971c, signoff bench |
| Squash latency | <= 7 cycles | 7 | 2d9201c, signoff bench of both levels (6 before it) |
| Half-capacity rate (stated) | measured and stated | 145 ops / 100 cycles | 57f971c, signoff bench |
| Mutants, bank | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 | bank run O2 at 57f971c, signoff mutants |
| Mutants, top | 26 of 30, 14 of 20 | 26 of 30, 19 of 20 (27 and 18 before 57f971c); the survivors lie in the wait buffer, the predictor and the bank | 57f971c, signoff mutants (runs/rtl_after_freeze.rst, section 7), the same on run S with the ECO stages of 2a63d28 |
| Coverage, lines and branches | 90% | bank 100% / 100%, top 100% / 99.7% (845 of 845 lines, 286 of 287 branches) | first full pass for the bank, 57f971c for the top, signoff coverage |
| Gate-level simulation | every run, four starts | passes at both levels | first full pass, signoff gatesim |
| Bank placed setup at SS | -55.6 ps | -1.3 ps | 9863bc5, runs/bank_trial_placement.rst R8 |
| Top placed setup at SS, func / half | -55.6 ps | -4.6 ps / +0.8 ps | 8ac1319, top placement with east clamps at their pins |
| Bank routed setup / hold | >= 0 | +2.4 ps SS / +2.3 ps FF (SIGNOFF PASS) | bank run O2 (ECO of run O), signoff slack |
| Top routed setup, func / half | >= 0 | +3.4 ps / +4.7 ps at SS after both ECO stages (SIGNOFF PASS); -4.7 / -3.7 ps after the threshold ECO alone; -46.8 / -10.5 ps before the ECO; run R -76.8 / -21.8 ps; run P -32.4 / -16.4 ps; release 1.0 -4.6 / -1.4 ps | top run S (55ba853 on bank run O2) with the ECO stages of 2a63d28, signoff slack |
| Top routed hold | >= 0 | +4.3 ps at FF, every mode | top run S, ECO stages of 2a63d28, signoff slack |
| Clock skew, insertion (clk port to every register and SRAM) | 100 ps, 595 ps | flat through both levels: 102.0 / 644.3 ps at SS (open), 84.9 / 427.9 ps at FF; each bank's own registers spread over 71.6 ps and its register files sit 55 ps behind their mean | top run S, ECO stages of 2a63d28, scripts/clock_report.sh |
| Clock-pin slew at TT | 60 ps | passes at both levels | bank run O2, top run S with the ECO stages of 2a63d28, signoff clocks |
| IR drop by rail | bank 0.5%, top 1.9% (3% in all at 1.25 times the workload) | bank VDD 0.27%, VSS 0.38% at 13.97 mW (0.34% and 0.47% at 1.25 times, run O2); top VDD 0.66%, VDD_SW 0.84%, VSS 0.90% at 69.8 mW with each bank drawing its own run's 13.97 mW, so 0.93% on VDD and 1.28% on VSS through the hierarchy; the top at 1.25 times not rerun on run S (run P: 0.53% and 0.62% at the top's own 12.6 mW); release 1.0: bank 0.27% / 0.37%, top 0.73% / 0.84% / 0.92% | bank run O2, top run S with the ECO stages of 2a63d28, signoff ir |
| Power at the workload | stated | bank 13.97 mW (run O2); whole block 69.8 mW at TT, of which 57.9 mW in the four banks and two predictor SRAMs as macros and 3.7 mW in the top's clock (estimate: the SRAM figures are the specification's) | bank run O2, top run S with the ECO stages of 2a63d28, signoff power |
| Routing, DRC and LVS | clean | bank router, routing check, DRC and LVS pass (run O2); top router ended with no marker after the whole route of the ECO round, routing check, DRC (185 of 924 windows) and LVS pass | bank run O2, top run S with the ECO stages of 2a63d28, signoff routing, drc, lvs |
| Scan shift through every chain | passes | every chain passes on the routed netlists: 3 in the bank, 15 at the top with four bank netlists | bank run O2, top run S with the ECO stages of 2a63d28, scripts/scan_sim.sh |
| Four-state power-off simulation | no unknown at outputs or always-on flops | passes from a zero start and from random starts with seeds 1 to 40; each clamp group forced open fails | ba8549a and 57f971c, tb/power/run_power_off.sh, in CI with seeds 1, 2, 5 and 21 |
| Clamp check on the final top | every east output through an always-on clamp | passes (538 outputs, 538 clamps, every enable from its ring register and `test_mode`) | top run S with the ECO stages of 2a63d28, scripts/check_clamps.sh |
| Flat timing, both netlists and SPEFs | met in every mode and corner | hold met in every mode and corner (+3.1 ps at FF); setup -21.2 ps at SS in func and half at the cache response inputs of bank 3 and `rsp0_ready` (open); shift met | top run S with the ECO stages of 2a63d28, scripts/flat_timing.sh |
| SLVT share | at most 32% of cells | bank 18.7%, top 11.3%, whole block 17.6% | bank run O2, top run S with the ECO stages of 2a63d28, scripts/slvt_share.py |
| Bank cells | planned 25,000 (limit 50,000) | 41,860 at synthesis | first full pass, signoff size |
| Top's own cells | planned 17,000 (limit 34,000) | 25,348 at synthesis | first full pass, signoff size |
| Channels between partitions | <= 12 um | 10.152 um | scripts/floorplan_report.py |
| Outline | bank 12,200 to 12,950 um2, top at most 90,200 um2, about 2:1 | bank 75.384 x 166.860 um (12,578.6 um2, 2.21:1), top 412.128 x 212.490 um (87,573.1 um2, 1.94:1) | RTL freeze, runs/rtl_freeze.rst |
| Bank utilization | 54% at the floorplan | 53.8% at the floorplan; 60.93% final, 60.08% without hold buffers, 55.42% without hold or repair buffers (first pass final 64.70%) | bank run O, floorplan log and scripts/hold_buffers.tcl |
| Hold buffers in the bank | none set | 1,017 final with the 7 ps hold margin: 590 on scan links, 4 at register-file inputs, 423 functional; 681 without it (run N); first pass 4,757 | bank runs O and N, scripts/hold_buffers.tcl; the ECO of run O2 adds 3 and downsizes 68 |
| Routing layers | none set | bank M2 to M6 with its supply pins on M6; top M2 to M7 | flow configuration |
| Hold at FF, every mode | >= 0 | bank +2.3 ps (run O2); top +4.3 ps (run S with the ECO stages of 2a63d28) | signoff slack |
| Cells as placed | about 117,000 with 14 macros | about 204,000 with 14 macros: four banks of 43,576 and the top's 29,691 | bank placement at 5c99caf, top placement of runs/top_closure.rst |
| Timing model against flat timing | within 1% of the port's period | every setup, hold, latest and earliest output figure within 0.01 ps in func and half, with the models written from the flat design | top run S, ECO of cd493c6 (run R at SS, TT and FF), scripts/check_timing_model.sh |
| UPF names against the netlist | every name found, every east output under a rule | passes (538 clamps under four rules) | top run S with the ECO stages of 2a63d28, scripts/check_upf.py |

## How the closure went

Both levels were taken from RTL to GDS once and judged by `signoff` in
every mode and corner (the first full pass, commits 9863bc5 to e0b91f0,
runs/first_full_pass.rst). RTL freeze is at 9863bc5, with six RTL changes
since that reports called for (runs/rtl_after_freeze.rst): gated
register-file and SRAM clocks and a request data register that loads only
outside reset (37651b5), a return buffer that stores a result arriving
during the flush guard (0e5834b), a registered drop credit (5a1ff93), bank
reports registered on arrival at the top with the dispatch credit checks
on registered copies of the valid (2d9201c, squash latency 7, the limit),
and each bank's result registered on arrival in the return buffer with
credits returned by registered counts (57f971c, forwarded-load latency 9,
the limit).

- The bank's ECO downsizes delay cells with spare hold slack, swaps gates
  to SLVT, routes the block whole again from its guides and mends what
  the route leaves by threshold swaps, which keep every wire; run O2
  passed two whole sign-off runs (the second at 33bf2f0).
- On the top, three causes were found and fixed on the way from run P.
  The flow kept the port budgets' reference register chosen at the tree
  while sign-off chooses it on the routed layout, so data inputs are now
  repaired 20 ps beyond their hold budget. The clock trunk's double width
  broke the deck's even-multiple rule; it is drawn at three times the
  width now. The taps, balanced on a placement estimate that saw neither
  the trunk's extracted resistance nor the leaf nets on M2 and M3, came
  out of extraction up to 67 ps apart (run R, -76.8 ps); the balance now
  corrects each tap and clock sink by its shift measured on a routed run
  (`make tap_arrivals`), which took run S to -46.8 ps before the ECO.
- The top's threshold ECO, with useful skew from the clock pads held
  within the port band, took run S to -4.7 ps; the routed ECO round
  closed setup and slew (+3.4 ps), where the whole route alone moved the
  worst path by 14 to 27 ps and an SLVT twin of its capturing register
  took the last 7.8 ps (runs/top_closure.rst, section 10). Routing only
  the changed nets beside the kept wires stopped three times with
  DRT-1231 on untouched pins.
- The power-off simulation passes from a zero start and from random
  starts with seeds 1 to 40, and CI runs seeds 1, 2, 5 and 21. The Murphi
  models follow the RTL at HEAD; `make model` passes every run but one
  listed liveness configuration that the specification excludes.

## Closed and open

Closed:

- The specification, interface, integration notes, power intent and
  design review (doc/), the Murphi protocol models (`make model`, one
  configuration a listed miss), the RTL of both levels at full size, the
  self-checking testbench and reference model, the UPF of both domains
  (upf/).
- Both levels placed within the placement margin; the mutant bars and
  line and branch coverage at both levels, in CI.
- Scan: chains per partition and clock stitched by location, reordered
  after the tree so that neighbours share a clock leaf, and the shift
  simulation of every chain (`scripts/scan_sim.sh`).
- The register-file and SRAM clocks gated with their enables, and the
  power-off simulation passing from a zero start and from random starts
  (seeds 1 to 40; 1, 2, 5 and 21 in CI).
- The bank: SIGNOFF PASS on run O2 with its post-route ECO as a scripted
  stage (`make bank-eco`), each flow setting with its reason in
  flow/lsq_bank/config.mk, flow/lsq_bank/Makefile and
  runs/bank_closure.rst.
- The top's flow: clamps fixed beside their bank pins, the routed bank's
  full-outline abstract with a stage guard, clock gates split by cluster,
  placement repair that never clones or swaps the pins of a clamp, setup
  repair in func that holds the scan controls for that repair only.
- Stage timing read the way sign-off reads it (`scripts/stage_timing.sh`).
- The top's flow: data inputs repaired for hold beyond their budget, the
  clock trunk at an odd multiple of the width, taps balanced on the
  measured shift to extraction, and a post-route ECO in two stages: threshold
  swaps, slew drivers and clock pads (`make -f flow/freight_lsq/Makefile
  eco`), then a round with new cells, the block routed whole again and
  swaps in which registers take part (`eco_route`).
- The top signs off: SIGNOFF PASS on run S with both ECO stages
  (runs/top_closure.rst, section 10), with bank run O2 passing under it.
- `make handoff` (views of both levels with a manifest, the top's timing
  models and early views written from the flat design), the timing model
  check, the UPF name check, the clamp check and the IR report by rail. CI
  runs its steps side by side (15 minutes, 7 of 7 steps passing, on a
  clean clone at commit 02cb60c).
- Release 1.0 is recorded (runs/release_1_0.rst): one `make signoff` from
  a clean checkout of ca90507, not signed off.

Open:

- One clean `make signoff` that signs off both levels. In release 1.0 the
  bank missed setup by 6.0 ps at one endpoint with 2 slew pins, since a
  clean build does not reproduce run O2, and the release commit had no
  routed ECO round for the top. The next release runs `eco_route` (commit
  2a63d28 on); the bank needs an ECO that closes a clean build, not only
  run O.
- The placement cause of the top's worst path: `u_dispatch.bank_op_data`
  registers sit up to 155 um from their logic, so their D pins see 115 ps
  of slew; the routed ECO mends it by an SLVT register. The next top run
  should keep the payload registers nearer their logic.
- Own checks, in `signoff/pending`: the flat clock at SS, skew 102.0 ps
  and insertion 644.3 ps against 100 and 595 ps (the trunk runs 400 um
  from the `clk` port at the south-east corner to the west column, the
  taps are balanced to the latest one, and each bank adds 313 ps to its
  latest sink; a faster trunk on thicker layers or an earlier balance
  target is not yet tried); flat setup -21.2 ps at SS at bank 3's cache
  response inputs and at `rsp0_ready`, where the flat mean arrival of both
  levels' registers sets the port budgets.
- The bank ECO keeps 2 ps of hold; flat timing reads hold inside the banks
  met on run S, so the 4 to 6 ps by which a block's hold can read worse
  flat than alone was not seen here.
- `signoff run --release` has not been run, since items are pending.

The top's runs use 12 threads (`TOP_CORES`), its routed ECO round 8, the
bank's ECO 8; the bank's flow runs at `NUM_CORES`.

## Tools

The project needs `signoff` (the sign-off command installed on the build
machine) for every function, timing and layout judgement, and
OpenROAD-flow-scripts, OpenROAD, Yosys (with `read_slang`), Verilator,
Icarus Verilog and the ASAP7 kit as installed under `$FLOW_HOME` and
`$PDK_ROOT`. `make model` also needs the Debian package `rumur`.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` (calls `make ci`) | the test command: function checks with coverage and mutants of both levels, the power-off simulation, the bank's flow through global placement with its gates, the top's synthesis, and `signoff --early` on both levels; ends with `N passed, N failed` |
| `make bench` | the testbench's ten runs on the RTL in Verilator (`tb/run_bench.sh`) |
| `make power-off` | the four-state power-off simulation in Icarus (`tb/power/run_power_off.sh`) |
| `make model` | the Murphi models |
| `make bank-place`, `make top-place` | both levels through placement, with the placement judgement |
| `make bank-final`, `make top-final` | clock trees, routing, fill and GDS of the bank, its ECO, then the top on the ECO's views with its two ECO stages, `eco` (threshold swaps and clock pads) and `eco_route` (new cells, the block routed whole again, swaps with registers) |
| `make signoff` | both levels to GDS from a clean checkout, `signoff run` on each, then `make handoff` and `scripts/final_checks.sh` (scan shift, clock skew and insertion, flat timing, SLVT share, floorplan, clamps, UPF names, power-off from zero and random starts, timing model) |
| `make bank-eco` (`make -f flow/lsq_bank/Makefile eco eco_threshold`) | the bank's post-route ECO on its routed database, as the variant eco: delay-cell and threshold repair, the block routed whole again, then threshold swaps that keep every wire (runs/bank_closure.rst, section 12) |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC per mode of both levels, with a manifest, into build/handoff (the bank's ECO variant unless `HANDOFF_BANK_VARIANT` names another) |

Build output goes to `build/`. The figures above come from the commits and
runs named in the table; run records are in runs/.
