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

*The routed top of run P (runs/top_closure.rst, section 6): the four
banks along the north, the predictor SRAMs in the west column, the top's
cells in the west column and the south strip. The signed-off bank of run
O2 (runs/bank_closure.rst, section 12) is in runs/bank_final.png.*

## Status

The design is **not signed off**: the bank partition signs off, the top
does not. Both levels were taken from RTL to GDS once and judged by `signoff` in every mode and corner (the first full
pass, commits 9863bc5 to e0b91f0, runs/first_full_pass.rst). RTL freeze is
at 9863bc5, with six RTL changes since that reports called for
(runs/rtl_after_freeze.rst): gated register-file and SRAM clocks and a
request data register that loads only outside reset (37651b5), a return
buffer that stores a result arriving during the flush guard (0e5834b), a
registered drop credit (5a1ff93), bank reports registered on arrival at
the top with the dispatch credit checks on registered copies of the valid
(2d9201c, squash latency 7, the limit), and each bank's result registered
on arrival in the return buffer with credits returned by registered counts
(57f971c, forwarded-load latency 9, the limit).

The closure pass has these results so far:

- The bank **signs off**: `signoff` gives SIGNOFF PASS for `lsq_bank` on
  run O2, the post-route ECO of run O (runs/bank_closure.rst, section 12),
  with setup +2.4 ps at SS, hold +2.3 ps at FF, DRC, LVS and the routing
  check clean, a drop of 0.27% on VDD and 0.38% on VSS, and 27 of 30 and
  20 of 20 mutants caught; runs/signoff.csv holds its figures. The ECO
  downsizes delay cells with spare hold slack, swaps gates to SLVT, routes
  the block whole again from its guides and mends what the route leaves
  by threshold swaps, which keep every wire. Routing only the changed
  nets beside the others' wires left corner-spacing and end-of-line faults
  that the router does not check against fixed wiring. Earlier runs took
  the bank from -96.3 ps (run K) through a wire capacitance scaled to the
  extraction (run L), a setup margin of 40 ps and a grid halo at the
  placement keep-out (run N) and a hold margin of 7 ps (run O).

- The top (runs/top_closure.rst) was routed on bank run O's views (top
  run P, RTL of 2d9201c). Setup repair in func now holds the scan
  controls for that repair only, so slew and hold repair after the tree
  see the scan-enable nets and the shift paths. Sign-off of the routed top
  reads setup -32.4 ps in func and -16.4 ps in half at SS, hold -10.5 ps
  at 9 fabric inputs at FF, 30 slew pins up to 350.2 ps and a clock-pin
  slew of 67.1 ps on 12 pins at TT, against -215.2 ps, 125 slew pins and
  261 ps in the first full pass. The router ended with no marker, and the
  routing, macros, power and IR checks pass. DRC shows 26 width markers,
  the first near the west clock tap, and LVS was not traced, because the
  configuration names the bank's ECO GDS while run P merged run O's.
- The RTL of 57f971c took the top's setup at global route from -68.1 to
  -17.5 ps in func and from -39.5 to -17.5 ps in half (top run Q, on the
  bank ECO's views). Run Q was not routed.
- The power-off simulation's failure from random starts came from the
  bench's deposit, which left flops under an asserted asynchronous reset
  and transparent clock-gate latches at values the silicon cannot hold.
  It passes from a zero start and from random starts with seeds 1 to 40,
  and CI runs seeds 1, 2, 5 and 21.
- The Murphi models follow the RTL at HEAD; `make model` passes every run
  but one configuration, a liveness run with a window larger than the
  queue depths, which the specification excludes and which stays in as a
  listed miss.
- `make handoff`, the timing model check, the UPF name check and the IR
  report by rail exist; the timing model check fails by design of the
  model writer (one delay per output arc, the latest). `make signoff` has
  not been run from a clean checkout end to end, so there is no release.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Throughput, store-heavy workload | >= 195 ops / 100 cycles | 200 | 57f971c, signoff bench |
| Throughput, load stream | >= 195 results / 100 cycles | 200 | 57f971c, signoff bench |
| Forwarded-load latency | <= 9 cycles | 9 (8 before the return buffer registered each result on arrival) | 57f971c, signoff bench |
| Squash latency | <= 7 cycles | 7 | 2d9201c, signoff bench of both levels (6 before it) |
| Half-capacity rate (stated) | measured and stated | 145 ops / 100 cycles | 57f971c, signoff bench |
| Mutants, bank | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 | bank run O2 at 57f971c, signoff mutants |
| Mutants, top | 26 of 30, 14 of 20 | 26 of 30, 19 of 20 (27 and 18 before 57f971c) | 57f971c, signoff mutants (runs/rtl_after_freeze.rst, section 7) |
| Coverage, lines and branches | 90% | bank 100% / 100%, top 100% / 99.7% (845 of 845 lines, 286 of 287 branches) | first full pass for the bank, 57f971c for the top, signoff coverage |
| Gate-level simulation | every run, four starts | passes at both levels | first full pass, signoff gatesim |
| Bank placed setup at SS | -55.6 ps | -1.3 ps | 9863bc5, runs/bank_trial_placement.rst R8 |
| Top placed setup at SS, func / half | -55.6 ps | -4.6 ps / +0.8 ps | 8ac1319, top placement with east clamps at their pins |
| Bank routed setup / hold | >= 0 | +2.4 ps SS / +2.3 ps FF (SIGNOFF PASS) | bank run O2 (ECO of run O), signoff slack |
| Top routed setup, func / half | >= 0 | -32.4 ps / -16.4 ps at SS, output setup -11.4 ps (open); -17.5 ps / -17.5 ps at global route on the RTL of 57f971c | top run P (2d9201c's RTL) and top run Q, signoff slack and scripts/stage_timing.sh |
| Top routed hold | >= 0 | -10.5 ps at FF on 9 fabric inputs (open) | top run P, signoff slack |
| Clock skew, insertion (clk port to every register and SRAM) | 100 ps, 595 ps | bank pin to latest sink about 313 ps, mean register 254 ps (run N); top flat 155.5 / 719.4 ps in the first full pass, not measured since (open) | bank run N extracted; scripts/clock_report.sh on the first pass |
| Clock-pin slew at TT | 60 ps | bank passes (run N); top 67.1 ps on 12 pins routed (run P, open), 46.9 ps at global route of run Q | signoff clocks; scripts/stage_timing.sh |
| IR drop by rail | bank 0.5%, top 1.9% (3% in all at 1.25 times the workload) | bank VDD 0.27%, VSS 0.38% at 13.97 mW (0.34% and 0.47% at 1.25 times, run O2); top VDD 0.53%, VSS 0.62%, VDD_SW 0 at the top's own 12.6 mW with the banks charged nothing (run P, open until the banks draw current at the top) | signoff ir, scripts/ir_report.py |
| Power at the workload | stated | bank 13.96 mW with the register files raised to 1.5 mW, 9.63 mW by Liberty alone (run K); top 16.3 mW with the banks as their Liberty views give them (first full pass) | signoff power |
| Routing, DRC and LVS | clean | bank router, routing check, DRC and LVS pass (run O2); top run P routing check passes with no router marker, DRC 20 M4.W.3 and 6 M5.W.3 markers, LVS not traced since the configuration names the bank's ECO GDS (open) | signoff routing, drc, lvs |
| Scan shift through every chain | passes | every chain passes on the routed netlists: 3 in the bank, 15 at the top with four bank netlists | scripts/scan_sim.sh |
| Four-state power-off simulation | no unknown at outputs or always-on flops | passes from a zero start and from random starts with seeds 1 to 40; each clamp group forced open fails | ba8549a and 57f971c, tb/power/run_power_off.sh, in CI with seeds 1, 2, 5 and 21 |
| Clamp check on the final top | every east output through an always-on clamp | passes on the routed top (538 outputs, 538 clamps) | scripts/check_clamps.sh |
| Flat timing, both netlists and SPEFs | met in every mode and corner | func SS setup -222.3 ps, FF hold -21.8 ps; shift FF hold -6.4 ps (open) | scripts/flat_timing.sh |
| SLVT share | at most 32% of cells | bank 13.4%, top 15.4% | scripts/slvt_share.py |
| Bank cells | planned 25,000 (limit 50,000) | 41,860 at synthesis | first full pass, signoff size |
| Top's own cells | planned 17,000 (limit 34,000) | 25,348 at synthesis | first full pass, signoff size |
| Channels between partitions | <= 12 um | 10.152 um | scripts/floorplan_report.py |
| Outline | bank 12,200 to 12,950 um2, top at most 90,200 um2, about 2:1 | bank 75.384 x 166.860 um (12,578.6 um2, 2.21:1), top 412.128 x 212.490 um (87,573.1 um2, 1.94:1) | RTL freeze, runs/rtl_freeze.rst |
| Bank utilization | 54% at the floorplan | 53.8% at the floorplan; 60.93% final, 60.08% without hold buffers, 55.42% without hold or repair buffers (first pass final 64.70%) | bank run O, floorplan log and scripts/hold_buffers.tcl |
| Hold buffers in the bank | none set | 1,017 final with the 7 ps hold margin: 590 on scan links, 4 at register-file inputs, 423 functional; 681 without it (run N); first pass 4,757 | bank runs O and N, scripts/hold_buffers.tcl; the ECO of run O2 adds 3 and downsizes 68 |
| Routing layers | none set | bank M2 to M6 with its supply pins on M6; top M2 to M7 | flow configuration |
| Hold at FF, every mode | >= 0 | bank +2.3 ps (run O2); top -10.5 ps on 9 fabric inputs in func, half and shift (run P, open) | signoff slack |
| Cells as placed | about 117,000 with 14 macros | about 204,000 with 14 macros: four banks of 43,576 and the top's 29,691 | bank placement at 5c99caf, top placement of runs/top_closure.rst |
| Timing model against flat timing | within 1% of the port's period | setup and latest outputs within it; earliest outputs up to 273 ps earlier than the model's single arc (open) | first full pass, scripts/check_timing_model.sh |
| UPF names against the netlist | every name found, every east output under a rule | passes (538 clamps under four rules) | first full pass netlist, scripts/check_upf.py |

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
- `make handoff` (views of both levels with a manifest), the UPF name check
  and the IR report by rail. CI runs its steps side by side (about 16
  minutes on a clean clone at commit 4921e20).

Open, with their figures in `signoff/pending`:

- Top: the routed top (run P, RTL of 2d9201c, bank run O) misses setup by
  32.4 ps in func and 16.4 ps in half, hold by 10.5 ps at 9 fabric
  inputs, slew at 30 pins and clock-pin slew at 12 pins; DRC shows width
  markers near the west clock tap. The RTL of 57f971c has been taken to
  global route only (run Q, -17.5 ps), where the remaining paths end at
  `u_dispatch.bank_op_data` and at the new offer registers' load enable.
  Run Q's detailed routing was stopped in its second pass (15,238 markers
  after the first, against 14,310 after run P's first). The top has not been built
  and merged on the signed-off bank GDS, so LVS and levels are not judged.
- Flat timing, the clock report and the timing model check have not been
  run since the first full pass. The timing model carries one delay per
  output arc (the latest), so the earliest outputs for a receiver's hold
  check are given only in the integration notes.
- The bank ECO keeps 2 ps of hold, not the 6.4 ps by which flat timing of
  the first full pass read hold inside the banks worse than the bank
  views did.
- The flow's runs here used 6 to 12 threads while the Makefile default is
  4, so `make` from a clean checkout will not reproduce them bit for bit.
  `make signoff` has not run from a clean checkout; release 1.0 is not
  made.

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
| `make bank-final`, `make top-final` | clock trees, routing, fill and GDS of the bank, its ECO, then the top on the ECO's views |
| `make signoff` | both levels to GDS from a clean checkout, `signoff run` on each, then `make handoff` and `scripts/final_checks.sh` (scan shift, clock skew and insertion, flat timing, SLVT share, floorplan, clamps, UPF names, power-off from zero and random starts, timing model) |
| `make bank-eco` (`make -f flow/lsq_bank/Makefile eco eco_threshold`) | the bank's post-route ECO on its routed database, as the variant eco: delay-cell and threshold repair, the block routed whole again, then threshold swaps that keep every wire (runs/bank_closure.rst, section 12) |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC per mode of both levels, with a manifest, into build/handoff (the bank's ECO variant unless `HANDOFF_BANK_VARIANT` names another) |

Build output goes to `build/`. The figures above come from the commits and
runs named in the table; run records are in runs/.
