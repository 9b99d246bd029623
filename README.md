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

*The routed top of the first full pass (runs/first_full_pass.rst): the
four banks along the north, the predictor SRAMs in the west column, the
top's cells in the west column and the south strip. The routed bank of run
N (runs/bank_closure.rst, section 10) is in runs/bank_final.png.*

## Status

The design is **not signed off**. Both levels were taken from RTL to GDS
once and judged by `signoff` in every mode and corner (the first full
pass, commits 9863bc5 to e0b91f0, runs/first_full_pass.rst). RTL freeze is
at 9863bc5, with five RTL changes since that reports called for
(runs/rtl_after_freeze.rst): gated register-file and SRAM clocks and a
request data register that loads only outside reset (37651b5), a return
buffer that stores a result arriving during the flush guard (0e5834b), a
registered drop credit (5a1ff93), and bank reports registered on arrival
at the top with the dispatch credit checks on registered copies of the
valid (2d9201c, squash latency 7, the limit).

The closure pass has these results so far:

- The bank (runs/bank_closure.rst) is routed with no marker in about
  35 minutes, where runs before needed hours and kept markers: its tree
  uses buffers up to BUFx16f without the wide rule instead of 1,013 BUFx24
  (run K). The flow's wire capacitance is scaled by 1.13 to the
  extraction (run L), setup is repaired 40 ps above zero after the tree
  and global route, the register files' grid halo matches the placement
  keep-out (run N), and hold is repaired 7 ps above zero (run O).
  Sign-off of run O passes every check but slack: setup -2.3 ps at 2
  endpoints and hold -0.9 ps at FF on one scan link, with no slew miss.
  The drop is 0.27% on VDD and 0.38% on VSS against 0.5%, with each
  register file judged at no less than the specification's 1.5 mW, and
  DRC, LVS, clocks and port skew pass. The run's only failure was the
  slew row still pending from run N, which is now removed. The post-route
  ECO stage (`make -f flow/lsq_bank/Makefile
  eco`) ran to the end on the first pass's database (hold and slew mended,
  not setup) but stopped on run N's.
- The top (runs/top_closure.rst) was built to global route on run K's
  bank views (top run K): setup -94.0 ps in func and -49.6 ps in half,
  hold met, 44 slew misses. The worst groups were the bank reports into
  the squash pick and the dispatch credit checks, which the RTL change of
  2d9201c registers. The top has not been built on that RTL or on run N,
  nor routed since the first full pass. Its slew misses at the gate
  copies' scan enables come from func's case analysis left in the flow's
  session after the tree, which is open.
- `make handoff`, the timing model check, the UPF name check and the IR
  report by rail exist; the timing model check fails by design of the
  model writer (one delay per output arc, the latest). `make signoff` has
  not been run from a clean checkout end to end, so there is no release.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Throughput, store-heavy workload | >= 195 ops / 100 cycles | 200 | 37651b5 and 0e5834b, signoff bench (both levels at 37651b5, the top at 0e5834b) |
| Throughput, load stream | >= 195 results / 100 cycles | 200 | 37651b5 and 0e5834b, signoff bench |
| Forwarded-load latency | <= 9 cycles | 8 | 37651b5 and 0e5834b, signoff bench |
| Squash latency | <= 7 cycles | 7 | 2d9201c, signoff bench of both levels (6 before it) |
| Half-capacity rate (stated) | measured and stated | 145 ops / 100 cycles | 37651b5 and 0e5834b, signoff bench |
| Mutants, bank | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | bank run N at 2d9201c, signoff mutants |
| Mutants, top | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | 2d9201c, signoff mutants (runs/rtl_after_freeze.rst, section 5) |
| Coverage, lines and branches | 90% | bank 100% / 100%, top 100% / 99.6% | first full pass, signoff coverage |
| Gate-level simulation | every run, four starts | passes at both levels | first full pass, signoff gatesim |
| Bank placed setup at SS | -55.6 ps | -1.3 ps | 9863bc5, runs/bank_trial_placement.rst R8 |
| Top placed setup at SS, func / half | -55.6 ps | -4.6 ps / +0.8 ps | 8ac1319, top placement with east clamps at their pins |
| Bank routed setup / hold | >= 0 | -2.3 ps SS (2 endpoints) / -0.9 ps FF (1 scan link) (open) | bank run O, signoff slack |
| Top routed setup, func / half | >= 0 | -215.2 ps / -71.0 ps (open) | first full pass, signoff slack |
| Top routed hold | >= 0 | met at every corner | first full pass, signoff slack |
| Clock skew, insertion (clk port to every register and SRAM) | 100 ps, 595 ps | bank pin to latest sink about 313 ps, mean register 254 ps (run N); top flat 155.5 / 719.4 ps in the first full pass, not measured since (open) | bank run N extracted; scripts/clock_report.sh on the first pass |
| Clock-pin slew at TT | 60 ps | bank passes (run N); top 98.8 ps on 2 pins at global route (open) | signoff clocks; top run K, scripts/stage_timing.sh |
| IR drop by rail | bank 0.5%, top 1.9% (3% in all at 1.25 times the workload) | bank VDD 0.27%, VSS 0.38% at 13.96 mW (run N); top VDD 0.73%, VSS 1.26%, VDD_SW 0, from the first full pass with the banks left out (open) | signoff ir, scripts/ir_report.py |
| Power at the workload | stated | bank 13.96 mW with the register files raised to 1.5 mW, 9.63 mW by Liberty alone (run K); top 16.3 mW with the banks as their Liberty views give them (first full pass) | signoff power |
| Routing, DRC and LVS | clean | bank router, DRC and LVS pass (run N); top 10 DRC markers and 8 LVS shorts at the bank edges in the first full pass (open) | signoff routing, drc, lvs |
| Scan shift through every chain | passes | every chain passes on the routed netlists: 3 in the bank, 15 at the top with four bank netlists | scripts/scan_sim.sh |
| Four-state power-off simulation | no unknown at outputs or always-on flops | passes from a zero start and from random starts (seeds 1 and 2); each clamp group forced open fails | 37651b5, tb/power/run_power_off.sh, in CI |
| Clamp check on the final top | every east output through an always-on clamp | passes on the routed top (538 outputs, 538 clamps) | scripts/check_clamps.sh |
| Flat timing, both netlists and SPEFs | met in every mode and corner | func SS setup -222.3 ps, FF hold -21.8 ps; shift FF hold -6.4 ps (open) | scripts/flat_timing.sh |
| SLVT share | at most 32% of cells | bank 13.4%, top 15.4% | scripts/slvt_share.py |
| Bank cells | planned 25,000 (limit 50,000) | 41,860 at synthesis | first full pass, signoff size |
| Top's own cells | planned 17,000 (limit 34,000) | 25,348 at synthesis | first full pass, signoff size |
| Channels between partitions | <= 12 um | 10.152 um | scripts/floorplan_report.py |
| Outline | bank 12,200 to 12,950 um2, top at most 90,200 um2, about 2:1 | bank 75.384 x 166.860 um (12,578.6 um2, 2.21:1), top 412.128 x 212.490 um (87,573.1 um2, 1.94:1) | RTL freeze, runs/rtl_freeze.rst |
| Bank utilization | 54% at the floorplan | 53.8% at the floorplan; 60.93% final, 60.08% without hold buffers, 55.42% without hold or repair buffers (first pass final 64.70%) | bank run O, floorplan log and scripts/hold_buffers.tcl |
| Hold buffers in the bank | none set | 1,017 final with the 7 ps hold margin: 590 on scan links, 4 at register-file inputs, 423 functional; 681 without it (run N); first pass 4,757 | bank runs O and N, scripts/hold_buffers.tcl |
| Routing layers | none set | bank M2 to M6 with its supply pins on M6; top M2 to M7 | flow configuration |
| Hold at FF, every mode | >= 0 | bank func and shift -0.9 ps on one scan link (open, run O); top met in func, half and shift (first full pass; +11.8 ps at global route of top run K) | signoff slack |
| Cells as placed | about 117,000 with 14 macros | about 204,000 with 14 macros: four banks of 43,576 and the top's 29,691 | bank placement at 5c99caf, top placement of runs/top_closure.rst |
| Timing model against flat timing | within 1% of the port's period | setup and latest outputs within it; earliest outputs up to 273 ps earlier than the model's single arc (open) | first full pass, scripts/check_timing_model.sh |
| UPF names against the netlist | every name found, every east output under a rule | passes (538 clamps under four rules) | first full pass netlist, scripts/check_upf.py |

## Closed and open

Closed:

- The specification, interface, integration notes, power intent and
  design review (doc/), the Murphi protocol models (`make model`), the RTL
  of both levels at full size, the self-checking testbench and reference
  model, the UPF of both domains (upf/).
- Both levels placed within the placement margin; the bank's mutant bar
  and line and branch coverage at both levels, in CI.
- Scan: chains per partition and clock stitched by location, reordered
  after the tree so that neighbours share a clock leaf, and the shift
  simulation of every chain (`scripts/scan_sim.sh`).
- The register-file and SRAM clocks gated with their enables, and the
  power-off simulation passing from a zero start and two random starts
  (in CI).
- The bank's flow: hold repair with a setup margin and on short branches,
  no flow hold margin, a tree of mid-size buffers without the wide rule,
  the register-file gates two levels above a register leaf, straps over
  the register files with the grid halo at the placement keep-out, the
  wire capacitance scaled to the extraction, and setup repaired 40 ps
  above zero after the tree and global route, each with its reason in
  flow/lsq_bank/config.mk and runs/bank_closure.rst.
- The bank's drop and slew limits (run K), its DRC, LVS, clocks and port
  skew (run N), and `macro_mw` for the register files from the
  specification's 1.5 mW.
- The top's flow: clamps fixed beside their bank pins, the routed bank's
  full-outline abstract with a stage guard, clock gates split by cluster,
  placement repair that never clones or swaps the pins of a clamp.
- Stage timing read the way sign-off reads it (`scripts/stage_timing.sh`),
  which replaced a reading that had timed every wire at zero delay.
- `make handoff` (views of both levels with a manifest), the UPF name check
  and the IR report by rail. CI runs its steps side by side (about 15
  minutes on a clean clone at commit 4e47112).

Open, with their figures in `signoff/pending`:

- Bank: setup -2.3 ps at 2 endpoints and hold -0.9 ps on one scan link
  at FF (run O). The post-route ECO on run N repaired its misses on its
  estimates but stopped in its third routing round (signal 11 in
  incremental global routing, after 82 and then 442 markers). The
  figures in runs/signoff.csv are run N's. In run K the register files' clock pins read 79 to 82 ps of
  slew at TT in `scripts/stage_timing.sh`, where sign-off's clocks check
  passed.
- Top: setup -94.0 ps in func and -49.6 ps in half at global route on run
  K's bank (runs/top_closure.rst, section 5), before the RTL change of
  2d9201c. func's case analysis is left in the flow's session after the
  tree, which keeps slew repair off the scan-enable net and holds the scan
  controls during hold repair. The top has not been built on run N, and
  its routed layout, DRC, LVS, flat timing and IR figures are those of the
  first full pass. The tap offset (258 ps) is run K's bank mean, and run
  N's is about 254 ps.
- The Murphi pipeline model still picks a bank's report one cycle after
  the bank registers it, without the top's report register of 2d9201c,
  and `make model` was not run on it.
- The power-off simulation passes from a zero start and from random
  starts with seeds 1 and 2 (in CI), and fails from a random start with
  seed 3 (cache3_req_data unknown while bank 3 is in reset). A fault that
  loads the top's held report data in every cycle still passed it.
- The timing model carries one delay per output arc (the latest), so the
  earliest outputs for a receiver's hold check are given only in the
  integration notes.
- `make signoff` has not run from a clean checkout; release 1.0 is not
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
| `make bank-final`, `make top-final` | clock trees, routing, fill and GDS of the bank, then of the top on the routed bank's views |
| `make signoff` | both levels to GDS from a clean checkout, `signoff run` on each, then `make handoff` and `scripts/final_checks.sh` (scan shift, clock skew and insertion, flat timing, SLVT share, floorplan, clamps, UPF names, power-off from zero and random starts, timing model) |
| `make -f flow/lsq_bank/Makefile eco` | the bank's post-route ECO on its routed database, as the variant eco (ran to the end on the first pass's database, stopped on run N's) |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC per mode of both levels, with a manifest, into build/handoff (`HANDOFF_BANK_VARIANT=eco` selects the bank's ECO) |

Build output goes to `build/`. The figures above come from the commits and
runs named in the table; run records are in runs/.
