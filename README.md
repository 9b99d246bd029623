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

*The routed top of run T after both of its ECO stages (runs/top_closure.rst,
section 11): the four banks along the north, the predictor SRAMs in the
north-west corner, the top's cells in the west column and the south strip.
The bank of run T (runs/bank_closure.rst, section 13) is in
runs/bank_final.png.*

## Status

**No release is signed off.** The requirements sign the design off when
one `make signoff` run gives SIGNOFF PASS at both levels and the project's
own checks pass. `make signoff` fails otherwise: it keeps each level's
`signoff run` log and status under build/signoff_logs and ends with
`scripts/signoff_verdict.sh`. A whole `make signoff` takes about 7 hours
on this build machine (release 1.1: 6 h 26 min).

**Run Y** is the flow of 13f68f6 from an empty build/ on a new build
machine, its steps started one after another in the order of `make
signoff NUM_CORES=8` (the bank at 8 threads, the top at 12), as the
commits named in runs/release_1_2.rst, section 5, landed. It is the first
run with the fixes that release 1.2's sign-off called for: final reports
that extract with the vias' resistance, bank views that limit the slew
into each bank pin, the bank's late slew ECO (`eco_slew`) and the top's
late ECO (`eco_patch`), both routed beside the kept wiring.

- `lsq_bank`: the ECO (variant `eco`) ran through; its last threshold
  pass left the same slew miss as release 1.2, now read on the flow's
  own extraction (`_40704_`'s five far loads at 325.3 ps). The slew ECO
  grew the driver to AND2x4 (260.2 ps) but its local route stopped on 28
  router markers along the bank's clock spine, wiring that it keeps, so
  the committed bank (`eco_slew`) has no database and no verdict. Sign-off
  of the ECO's bank, run from a copy of signoff/lsq_bank.toml that names
  the variant `eco`: SIGNOFF OPEN on `electrical` alone
  (the pending row), with setup +3.1 ps at SS, hold +4.5 ps at FF, drop
  0.40%, power 15.85 mW, 29 of 30 and 20 of 20 mutants, DRC on 36 of 136
  windows: the same figures as release 1.2's bank. It is a probe of the
  variant that the flow no longer signs off, not the level's verdict.
- `freight_lsq`: built on the views of the ECO's bank; placed setup at SS
  -18.3 ps in func and +20.0 ps in half (limit -55.6 ps); global route with
  no overflow and setup -19.5 ps on the estimate (35 endpoints into
  `u_return` from `rsp0_ready`); detailed routing was running when the
  session ended, so the top has no final database and no verdict, and the
  own checks did not run.

**Release 1.2** (3230fba for the bank, 6470269 for the top,
runs/release_1_2.rst) gave SIGNOFF FAIL at both levels: the bank on slew
alone (five loads of one net at 325.3 ps against 320 ps), the top on
setup (-10.1 ps at SS from `rsp0_ready`), slew (338.5 ps), one DRC
marker, `levels` and `record`; every own check passed. Its databases were
on the previous build machine and are lost; the probes of them that set
the fixes of run Y are in the same record.

**Release 1.1** (fec7db7, runs/release_1_1.rst) gave SIGNOFF PASS at both
levels, but two of its own checks failed: the flat insertion delay (616.4
ps against 595 ps) and flat setup (-5.2 ps at `rsp0_ready`). By the
requirements it is not signed off. **Release 1.0** (ca90507,
runs/release_1_0.rst) failed `slack` and slew in the bank.

The flow builds the stages below every clock tap at both levels itself:
clock gates split into parts that drive their registers, leaf buffers for
the free registers, taps of at most eight and pads that level the gates
and leaves (*Freight-LSQ load-store ordering queue*, section 8.7, with the
clock budget at SS and FF). The bank has its own spine from its clock pin;
the top balances its taps on a clock estimate calibrated to extraction and
on the bank's mean register arrival, which the bank's views carry. Runs V
(7edc06f) and X (502b96c), the earlier whole builds of this flow, are in
runs/bank_closure.rst, sections 15 and 17, and runs/top_closure.rst,
sections 13 and 14.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Throughput, store-heavy workload | >= 195 ops / 100 cycles | 200 | 57f971c, signoff bench |
| Throughput, load stream | >= 195 results / 100 cycles | 200 | 57f971c, signoff bench |
| Forwarded-load latency | <= 9 cycles | 9 (8 before the return buffer registered each result on arrival) | 57f971c, signoff bench |
| Squash latency | <= 7 cycles | 7 | 2d9201c, signoff bench of both levels (6 before it) |
| Half-capacity rate (stated) | measured and stated | 145 ops / 100 cycles | 57f971c, signoff bench |
| Mutants, bank | 26 of 30, 14 of 20 | 29 of 30, 20 of 20; the survivor is `ren_in` of the return-tag register file stuck at 1, which differs only while the file's read clock is gated off by the same enable (27 of 30 before the directed cases of eb4c88c) | bank run T at eb4c88c, signoff mutants |
| Mutants, top | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 with the directed cases of eb4c88c (26 of 30 and 19 of 20 before them) | top run T at 1abb2e6, signoff mutants |
| Coverage, lines and branches | 90% | bank 100% / 100%, top 100% / 99.7% (845 of 845 lines, 286 of 287 branches) | first full pass for the bank, 57f971c for the top, signoff coverage |
| Gate-level simulation | every run, four starts | passes at both levels | first full pass, signoff gatesim |
| Bank placed setup at SS | -55.6 ps | -1.3 ps | 9863bc5, runs/bank_trial_placement.rst R8 |
| Top placed setup at SS, func / half | -55.6 ps | -4.6 ps / +0.8 ps | 8ac1319, top placement with east clamps at their pins |
| Bank routed setup / hold | >= 0 | +3.9 ps SS / +2.2 ps FF (SIGNOFF PASS); run O2 +2.4 / +2.3 ps; release 1.0 -6.0 / +2.4 ps | bank run T (the ECO of a928f9c on release 1.0's clean build) and release 1.1 (fec7db7), signoff slack |
| Top routed setup, func / half | >= 0 | +3.4 ps / +3.4 ps at SS after both ECO stages (SIGNOFF PASS); -38.4 ps before the ECO (flow's extraction); run S +3.4 / +4.7 ps; release 1.0 -4.6 / -1.4 ps | top run T (1abb2e6 on bank run T) and release 1.1 (fec7db7), signoff slack |
| Top routed hold | >= 0 | +3.6 ps at FF, every mode | top run T and release 1.1, signoff slack |
| Clock skew, insertion (clk port to every register and SRAM) | 100 ps, 595 ps | run X (502b96c, trunk fed from its middle), routed top before its ECO: 89.5 / 518.9 ps at SS, 86.7 / 393.1 ps at FF, no final database (open); run V (7edc06f, own clock stages): 72.4 / 530.0 ps at SS, 102.1 / 402.7 ps at FF (skew open); release 1.1: flat through both levels: 99.6 / 616.4 ps at SS (insertion open), 90.4 / 424.7 ps at FF; each bank's own registers spread over 66.2 ps and its register files sit about 41 ps behind their mean; the bank alone 79.8 / 353.0 ps at SS; run S 102.0 / 644.3 ps | top run T on bank run T, scripts/clock_report.sh |
| Clock-pin slew at TT | 60 ps | passes at both levels (bank 42.5 ps, top 41.2 ps) | bank and top run T, signoff clocks |
| IR drop by rail | bank 0.5%, top 1.9% (3% in all at 1.25 times the workload) | run X: bank 0.64% VDD and 0.66% VSS (open, at the row ends beside the middle register file; 0.29% and 0.35% on a probe of be39b6e's buffer places), top not run; run V: bank 0.64% VDD and 0.72% VSS (run W 0.60% and 0.62%), top 0.75% VDD, 0.96% VDD_SW, 1.30% VSS at 82.65 mW; release 1.1 and run T: bank VDD 0.27%, VSS 0.37% at 13.94 mW; top VDD 0.74%, VDD_SW 0.84%, VSS 1.29% at 73.72 mW with each predictor SRAM judged at the specification's 3 mW and each bank drawing its own run's current (1.01% on VDD and 1.67% on VSS through the hierarchy, 1.27% and 2.08% at 1.25 times, by linearity); with the earlier SRAM adder 0.69% / 0.84% / 0.93% at 69.78 mW | bank run T, top run T databases with the recomputed SRAM adder (3896050), signoff ir |
| Power at the workload | stated | run V: bank 15.96 mW, whole block 82.65 mW at TT (the new clock stages; runs/signoff.csv); run T: bank 13.94 mW; whole block 73.72 mW at TT with each predictor SRAM judged at 3 mW (69.78 mW with the earlier adder), of which 3.8 mW in the top's clock (estimate: the SRAM figures are the specification's) | bank and top run T databases, signoff power (SRAM adder recomputed at 3896050) |
| Routing, DRC and LVS | clean | router with no marker after each whole route, routing check, DRC and LVS pass at both levels | bank and top run T, signoff routing, drc, lvs |
| Scan shift through every chain | passes | every chain passes on the routed netlists: 3 in the bank, 15 at the top with four bank netlists | bank and top run T, scripts/scan_sim.sh |
| Four-state power-off simulation | no unknown at outputs or always-on flops | passes from a zero start and from random starts with seeds 1 to 40; each clamp group forced open fails | ba8549a and 57f971c, tb/power/run_power_off.sh, in CI with seeds 1, 2, 5 and 21 |
| Clamp check on the final top | every east output through an always-on clamp | passes (538 outputs, 538 clamps, every enable from its ring register and `test_mode`) | top run T, scripts/check_clamps.sh |
| Flat timing, both netlists and SPEFs | met in every mode and corner | run X on the threshold ECO's database (its routed round crashed): setup -12.4 ps at SS into `u_bank3`, hold -11.8 ps at FF at bank 0's cache inputs (open); run V: setup +3.3 ps at SS in every mode, hold -7.4 ps at FF in func and half (`cache0_req_credit` into bank 0, open), shift met; release 1.1: setup -5.2 ps at SS in func and half (`rsp0_ready` to `u_return.rsp1_data[10]`, open); hold -0.1 ps at FF in func and half (`cache0_rsp_data[8]` into bank 0's arrival register, open); shift met; run S -21.2 ps setup, hold met | top run T on bank run T, scripts/flat_timing.sh |
| SLVT share | at most 32% of cells | bank 18.4%, top 11.3%, whole block 17.3% | bank and top run T, scripts/slvt_share.py |
| Bank cells | planned 25,000 (limit 50,000) | 41,860 at synthesis | first full pass, signoff size |
| Top's own cells | planned 17,000 (limit 34,000) | 25,348 at synthesis | first full pass, signoff size |
| Channels between partitions | <= 12 um | 10.152 um | scripts/floorplan_report.py |
| Outline | bank 12,200 to 12,950 um2, top at most 90,200 um2, about 2:1 | bank 75.384 x 166.860 um (12,578.6 um2, 2.21:1), top 412.128 x 212.490 um (87,573.1 um2, 1.94:1) | RTL freeze, runs/rtl_freeze.rst |
| Bank utilization | 54% at the floorplan | 53.8% at the floorplan; 60.95% final (run T); in run O 60.93% final, 60.08% without hold buffers, 55.42% without hold or repair buffers (first pass final 64.70%) | bank runs T and O, floorplan log, signoff placement and scripts/hold_buffers.tcl |
| Hold buffers in the bank | none set | run X 690 final (481 scan, 0 register-file, 209 functional), run V 739 (490, 0, 249), run W 727; run T: 1,017 final with the 7 ps hold margin: 590 on scan links, 4 at register-file inputs, 423 functional; 681 without it (run N); first pass 4,757 | bank runs O and N, scripts/hold_buffers.tcl; the ECO of run O2 adds 3 and downsizes 68 |
| Routing layers | none set | bank M2 to M6 with its supply pins on M6; top M2 to M7 | flow configuration |
| Hold at FF, every mode | >= 0 | bank +2.2 ps, top +3.6 ps | bank and top run T and release 1.1, signoff slack |
| Cells as placed | about 117,000 with 14 macros | about 204,000 with 14 macros: four banks of 43,576 and the top's 29,691 | bank placement at 5c99caf, top placement of runs/top_closure.rst |
| Timing model against flat timing | within 1% of the port's period | every setup, hold, latest and earliest output figure within 0.01 ps in func and half at SS and FF, with the models written from the flat design | top run T, scripts/check_timing_model.sh on its hand-off |
| UPF names against the netlist | every name found, every east output under a rule | passes (538 clamps under four rules) | top run T, scripts/check_upf.py |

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
- Run T took the flow from one clean build. The bank's ECO now repairs
  20 ps above zero before its whole route and splits nets that the route
  pushes over the slew limit (runs/bank_closure.rst, section 13). The
  top's trunk and tap buffers are SLVT, its taps balanced on run S's
  measured shifts, and its routed ECO round splits each net over the slew
  limit halfway between driver and loads and ends with swaps at a 5 ps
  margin, where sign-off read an input path 2.4 ps worse than the flow
  (runs/top_closure.rst, section 11). Directed cases now catch 30 of 30
  and 20 of 20 mutants at the top and 29 of 30 and 20 of 20 in the bank.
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
- The bank: SIGNOFF PASS on run T, the ECO of a clean build, with its
  post-route ECO as a scripted stage (`make bank-eco`), each flow setting
  with its reason in flow/lsq_bank/config.mk, flow/lsq_bank/Makefile and
  runs/bank_closure.rst.
- The top's flow: clamps fixed beside their bank pins, the routed bank's
  full-outline abstract with a stage guard, clock gates split by cluster,
  placement repair that never clones or swaps the pins of a clamp, setup
  repair in func that holds the scan controls for that repair only.
- Stage timing read the way sign-off reads it (`scripts/stage_timing.sh`).
- The top's routed ECO round, which crashed in `repair_timing` on run X's
  database (runs/top_closure.rst, section 14): since 86551cb it routes the
  block globally again before its repair, and it ran through in release
  1.2 (runs/top_closure.rst, section 15).
- The top's flow: data inputs repaired for hold beyond their budget, the
  clock trunk at an odd multiple of the width, taps balanced on the
  measured shift to extraction, and a post-route ECO in two stages: threshold
  swaps, slew drivers and clock pads (`make -f flow/freight_lsq/Makefile
  eco`), then a round with new cells, the block routed whole again and
  swaps in which registers take part (`eco_route`).
- The top signs off: SIGNOFF PASS on run T with both ECO stages
  (runs/top_closure.rst, section 11), with bank run T passing under it.
- `make handoff` (views of both levels with a manifest, the top's timing
  models and early views written from the flat design), the timing model
  check, the UPF name check, the clamp check and the IR report by rail. CI
  runs its steps side by side (15 to 18 minutes, 7 of 7 steps passing on
  clean clones at commits eb4c88c, 86d5af4 and 1abb2e6).
- Release 1.0 is recorded (runs/release_1_0.rst): one `make signoff` from
  a clean checkout of ca90507, not signed off.
- Release 1.1 (runs/release_1_1.rst): one `make signoff NUM_CORES=8` from
  a clean checkout of fec7db7 gives SIGNOFF PASS at both levels (6 h 26
  min with the own checks), its databases equal to run T's stage by stage. The commits
  after fec7db7 change only docs, records and pictures.
- Run V, `make signoff NUM_CORES=8` on a clean checkout of 7edc06f with
  the own clock stages at both levels, is recorded: the flat insertion at
  SS (530.0 ps within 595 ps) and flat setup in every mode are met, the
  bank's drop and the FF skew and hold are not (runs/bank_closure.rst,
  section 15, runs/top_closure.rst, section 13). `make tap_arrivals` has
  been seen to fail: on run V at its 25 ps limit, and on run T's routed
  top at a 10 ps limit; since d57cc64 it runs at SS and FF (25 and 15 ps),
  and both fail on run V and run X.
- Run X, `make signoff NUM_CORES=8` on a clean checkout of 502b96c, is
  recorded up to the crash of the top's routed ECO round
  (runs/bank_closure.rst, section 17, runs/top_closure.rst, section 14).
- The bank's views are written one corner a session, from the SDC without
  its driving cell: the fast view's clock-to-output at `cache_req_data[0]`
  is 283 ps against 490 ps in the slow view (bank run T's views).

Open:

- The own checks and sign-off items below; `make signoff` ends with an
  error after `scripts/final_checks.sh` for them.
- The placement cause of the top's worst paths: `u_dispatch.bank_op_data`
  registers sit far from their logic, and the routed ECO mends them by
  SLVT registers (one in run S, one in run T). A placement repair buffer
  in run T (`place10916`) sat 195 um from its two loads, which the routed
  ECO split.
- The own checks and sign-off items of the next whole run. Release 1.2
  passed every own check (flat skew, insertion and timing among them) and
  the bank's drop, but its top failed sign-off, so none of its figures
  stands for a signed-off layout; run Y is judged in `signoff/pending`
  and in the Status above.
- Release 1.2's probes (runs/release_1_2.rst, section 3) left these open:
  the bank's views and flat timing of earlier runs read SPEFs without the
  vias' resistance (run Y's final reports count it); the top's repair
  took any slew into the banks before the views carried a limit; the top's
  DRC in `signoff` samples windows (185 of 924 in release 1.2), so a clean
  DRC is a sample.
- The late ECO stages: `eco_slew` routes the nets of the grown driver and
  of the cells within 0.5 um of it beside the kept wiring, and stops on any
  marker left after four rounds; `eco_patch` has not run to its end on any
  database yet.
- The bank's own clock budget (50 ps over every sink, 25 ps after the
  mean) is missed: run X 52.5 and 30.1 ps, run V 58.3 and 33.8 ps, run W
  51.4 and 29.6 ps at SS, since routing puts the late end about 11 ps
  past the tree step's estimate (runs/bank_closure.rst, sections 15 to
  17). The specification's clock budget table gives run X's measured
  figures beside each row.
- The top's input paths into the banks carry delay cells at both levels
  (two HB4xp67 at the top and two in the bank on `cache3_rsp_data[31]` in
  run S), since each level repairs hold against its own budget and the
  bank's fast view asks for about 110 ps of hold at its cache response
  pins.
- The bank register file's `ren_in` stuck at 1 survives the mutant check:
  it differs only while the file's read clock is gated off by the same
  enable.
- The directed cases `flush_at_byte_merge` and `load_queue_credits`
  catch their mutants by exact timing (one cycle of margin in the first; a
  store sent 6 cycles after the load in the second, where the design
  passes for 5 to 8), so an RTL change of timing can make them fail
  without a fault.
- `signoff run --release` has not been run, since items are pending.

The top's runs use 12 threads (`TOP_CORES`), its routed ECO round 12 and
its late ECO 8; the bank's ECO and its slew ECO use 8; the bank's flow runs
at `NUM_CORES` (8 for releases 1.0 to 1.2 and runs T and Y). `make signoff` runs the bank's `signoff run` at 3 jobs
(`SIGNOFF_BANK_JOBS`) beside the top's flow, and `make handoff` with the
own checks beside the top's `signoff run`.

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
| `make bank-final`, `make bank-eco`, `make bank-slew` | the bank's clock tree, routing, fill and GDS; its post-route ECO (variant `eco`: delay-cell and threshold repair, the block routed whole again, threshold swaps that keep every wire); its late slew ECO routed beside the kept wiring (variant `eco_slew`) |
| `make top-place`, `make top-route`, `make top-final` | the top on the views of the bank's ECO through placement, then to GDS with its ECO stages `eco` (threshold swaps and clock pads) and `eco_route` (new cells, the block routed whole again, swaps with registers); then its late ECO `eco_patch` on the views of the bank's slew ECO, routed beside the kept wiring |
| `make signoff` | both levels to GDS from a clean checkout, `signoff run` on each (the bank's beside the top's flow), then `make handoff` and `scripts/final_checks.sh` (beside the top's `signoff run`) (scan shift, clock skew and insertion, flat timing, SLVT share, floorplan, clamps, UPF names, power-off from zero and random starts, timing model) |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC per mode of both levels, with a manifest, into build/handoff (the variants `eco_slew` and `eco_patch` unless `HANDOFF_BANK_VARIANT` or `HANDOFF_TOP_VARIANT` names another) |

Build output goes to `build/`. The figures above come from the commits and
runs named in the table; run records are in runs/.
