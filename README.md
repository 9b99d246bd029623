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

*The routed top (commit of this README, runs/first_full_pass.rst): the four
banks along the north, the predictor SRAMs in the west column, the top's
cells in the west column and the south strip. The bank alone is in
runs/bank_final.png.*

## Status

The design is **not signed off**. Both levels were taken from RTL to GDS
once and judged by `signoff` in every mode and corner (the first full
pass, commits 9863bc5 to e0b91f0, runs/first_full_pass.rst); every miss
of that pass is in `signoff/pending` with its figure. RTL freeze is at
9863bc5, with three RTL changes since that reports called for
(runs/rtl_after_freeze.rst): gated register-file and SRAM clocks and a
request data register that loads only outside reset (37651b5), a return
buffer that stores a result arriving during the flush guard instead of
offering it at once (0e5834b), and a registered drop credit, so that no
sequence compare on a bank's response reaches the return credit count
(5a1ff93).

The closure pass on that RTL has these results so far:

- The bank was rebuilt at commit 5c99caf and its tree rebuilt with
  buffers up to BUFx16f and no wide rule (run K, 5136a77): detailed
  routing ended with no marker in 34 minutes, against the 2 markers that
  run J still had after 40 passes. Sign-off of run K passes every check
  but slack: setup -96.3 ps at SS (278 endpoints), output setup -0.7 ps,
  hold -9.1 ps at SS and -5.4 ps at FF. No slew or capacitance limit is
  broken, the drop is 0.32% on VDD and 0.30% on VSS, and the bank draws
  13.74 mW with the register files at no less than the specification's
  1.5 mW (runs/bank_closure.rst, sections 6 and 7). Global route had read
  the same layout at +0.1 ps, on estimates that fell 12.6% short of the
  extracted wire capacitance. Run L rebuilds the bank from placement with
  the estimate scaled (e340acf).
- The top's clamp, abstract and clock fixes were judged to global route on
  the first pass's routed bank views (runs/top_closure.rst): clamps within
  9.1 um of their pins, no clock pin over 60 ps at TT, flat insertion
  635.7 ps, but setup -265.6 ps in func and -165.2 ps in half on the east
  banks' response paths. With the return buffer change the top was
  built again to global route on the same views (run D): setup -90.2 ps
  in func (176 endpoints, a cache request output of the east bank and the
  return buffers' credit counts) and -54.2 ps in half, hold +14.3 ps at
  FF, 64 slew misses at the clock gate copies' scan-enable pins. A first
  reading of run D had timed every wire at zero delay and gave better
  setup and a false hold miss (runs/top_closure.rst, section 4). The top was not routed again, nor built on the
  rebuilt bank.
- The post-route ECO stage (`make -f flow/lsq_bank/Makefile eco`) is
  written and its repair ran on the first pass's database, but its detailed
  routing has not been run to the end.
- `make handoff`, the timing model check, the UPF name check and the IR
  report by rail exist; the timing model check fails by design of the
  model writer (one delay per output arc, the latest). `make signoff` has
  not been run from a clean checkout end to end, so there is no release.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Throughput, store-heavy workload | >= 195 ops / 100 cycles | 200 | 37651b5 and 0e5834b, signoff bench (both levels at 37651b5, the top at 0e5834b) |
| Throughput, load stream | >= 195 results / 100 cycles | 200 | 37651b5 and 0e5834b, signoff bench |
| Forwarded-load latency | <= 9 cycles | 8 | 37651b5 and 0e5834b, signoff bench |
| Squash latency | <= 7 cycles | 6 | 37651b5 and 0e5834b, signoff bench |
| Half-capacity rate (stated) | measured and stated | 145 ops / 100 cycles | 37651b5 and 0e5834b, signoff bench |
| Mutants, bank | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | eeeb5b8, signoff mutants |
| Mutants, top | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | eeeb5b8, the first full pass and 0e5834b, signoff mutants |
| Coverage, lines and branches | 90% | bank 100% / 100%, top 100% / 99.6% | first full pass, signoff coverage |
| Gate-level simulation | every run, four starts | passes at both levels | first full pass, signoff gatesim |
| Bank placed setup at SS | -55.6 ps | -1.3 ps | 9863bc5, runs/bank_trial_placement.rst R8 |
| Top placed setup at SS, func / half | -55.6 ps | -4.6 ps / +0.8 ps | 8ac1319, top placement with east clamps at their pins |
| Bank routed setup / hold | >= 0 | -87.5 ps SS / -23.3 ps FF (open) | first full pass, signoff slack |
| Top routed setup, func / half | >= 0 | -215.2 ps / -71.0 ps (open) | first full pass, signoff slack |
| Top routed hold | >= 0 | met at every corner | first full pass, signoff slack |
| Clock skew, insertion (clk port to every register and SRAM) | 100 ps, 595 ps | bank 81.7 / 415.2 ps; top flat 155.5 / 719.4 ps (open) | scripts/clock_report.sh on the final netlists, SS |
| Clock-pin slew at TT | 60 ps | bank passes; top 261 ps on 127 pins (open) | first full pass, signoff clocks |
| IR drop by rail | bank 0.5%, top 1.9% (3% in all at 1.25 times the workload) | bank VDD 2.07%, VSS 1.99% (open); top VDD 0.73%, VSS 1.26%, VDD_SW 0, with the banks charged 0 W because the bank's own run gave no power figure, so the top's figures leave the banks out (open) | first full pass, signoff ir, scripts/ir_report.py |
| Power at the workload | stated | bank 21.8 mW (15.0 mW of it the register files); top 16.3 mW with the banks as their Liberty views give them | first full pass, signoff power |
| Routing, DRC and LVS | clean | router clean at both levels; bank DRC and LVS pass; top 10 DRC markers and 8 LVS shorts at the bank edges (open) | first full pass, signoff routing, drc, lvs |
| Scan shift through every chain | passes | every chain passes on the routed netlists: 3 in the bank, 15 at the top with four bank netlists | scripts/scan_sim.sh |
| Four-state power-off simulation | no unknown at outputs or always-on flops | passes from a zero start and from random starts (seeds 1 and 2); each clamp group forced open fails | 37651b5, tb/power/run_power_off.sh, in CI |
| Clamp check on the final top | every east output through an always-on clamp | passes on the routed top (538 outputs, 538 clamps) | scripts/check_clamps.sh |
| Flat timing, both netlists and SPEFs | met in every mode and corner | func SS setup -222.3 ps, FF hold -21.8 ps; shift FF hold -6.4 ps (open) | scripts/flat_timing.sh |
| SLVT share | at most 32% of cells | bank 13.4%, top 15.4% | scripts/slvt_share.py |
| Bank cells | planned 25,000 (limit 50,000) | 41,860 at synthesis | first full pass, signoff size |
| Top's own cells | planned 17,000 (limit 34,000) | 25,348 at synthesis | first full pass, signoff size |
| Channels between partitions | <= 12 um | 10.152 um | scripts/floorplan_report.py |
| Outline | bank 12,200 to 12,950 um2, top at most 90,200 um2, about 2:1 | bank 75.384 x 166.860 um (12,578.6 um2, 2.21:1), top 412.128 x 212.490 um (87,573.1 um2, 1.94:1) | RTL freeze, runs/rtl_freeze.rst |
| Bank utilization | 54% at the floorplan | 53.8% at the floorplan; 60.6% after global route, 59.9% without hold buffers, 56.3% without hold or repair buffers (first pass final 64.70%) | 5c99caf, floorplan log and scripts/hold_buffers.tcl |
| Hold buffers in the bank | none set | 792 after global route: 422 on scan links, 20 at register-file inputs, 350 functional (first pass 4,757: 4,172, 39, 546) | 5c99caf, scripts/hold_buffers.tcl |
| Routing layers | none set | bank M2 to M6 with its supply pins on M6; top M2 to M7 | flow configuration |
| Hold at FF, every mode | >= 0 | bank func -23.3 ps (open); top met in func, half and shift | first full pass, signoff slack |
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
  power-off simulation passing from zero and random starts (in CI).
- The bank's flow: hold repair with a setup margin and on short branches,
  no flow hold margin, a faster tree, straps over the register files, and
  the platform's global-route adjustment on every layer.
- The top's flow: clamps fixed beside their bank pins, the routed bank's
  full-outline abstract with a stage guard, clock gates split by cluster,
  placement repair that never clones or swaps the pins of a clamp.
- `make handoff` (views of both levels with a manifest), the UPF name check
  and the IR report by rail; CI runs its steps side by side in about 20
  minutes.

Open, with their figures in `signoff/pending`:

- Bank: run J's detailed routing and its sign-off; the first pass's setup
  -87.5 ps, hold -23.3 ps at a register-file address pin, 91 slew misses
  and IR 2.07% stand as the figures of record. The register files' power
  after clock gating, and with it `macro_mw` from the specification's
  1.5 mW, are not yet measured. The markers that detailed routing fights
  sit in one band of the load queue, which a placement blockage or padding
  there would relieve.
- Top: the return buffer change removed the -265.6 ps response path; at
  global route on the first pass's bank views (run D) setup is -90.2 ps in
  func and -54.2 ps in half (runs/top_closure.rst, section 4). Flat insertion was 635.7 ps
  against 595 ps at global route of run C, with the bank's register files
  the latest sinks. The top's routed layout, DRC, LVS and sign-off figures
  are still those of the first full pass, and the top has not been built
  on the rebuilt bank.
- The top's IR figures leave the banks' current out until the bank's own
  run gives a power figure.
- The timing model carries one delay per output arc (the latest), so the
  earliest outputs for a receiver's hold check are given only in the
  integration notes.
- The post-route ECO stage has not run to the end; `make signoff` has not
  run from a clean checkout; release 1.0 is not made.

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
| `make -f flow/lsq_bank/Makefile eco` | the bank's post-route ECO on its routed database, as the variant eco (not yet run to the end) |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC per mode of both levels, with a manifest, into build/handoff (`HANDOFF_BANK_VARIANT=eco` selects the bank's ECO) |

Build output goes to `build/`. The figures above come from the commits and
runs named in the table; run records are in runs/.
