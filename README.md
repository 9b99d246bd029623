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

![Trial placement of freight_lsq](runs/top_placement.png)

*Trial placement of the top (run E of runs/top_trial_placement.rst): the
four banks along the north, the predictor SRAMs in the west column, the
top's cells in the west column and the south strip.*

## Status

This is the trial netlist: full-size RTL and testbench, constraints, and
both levels placed. Clock trees, routing, GDS and the sign-off runs are
not done yet, and the design is **not signed off**.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Throughput, store-heavy workload | >= 195 ops / 100 cycles | 200 | 4886c64, bench `+test=workload` |
| Throughput, load stream | >= 195 results / 100 cycles | 200 | 4886c64, bench `+test=loadstream` |
| Forwarded-load latency | <= 9 cycles | 8 | 4886c64, bench `+test=latency` |
| Squash latency | <= 7 cycles | 6 | 4886c64, bench `+test=latency` |
| Half-capacity rate (stated) | measured and stated | 145 ops / 100 cycles | 4886c64, bench `+test=modes` |
| Bank placed setup at SS | within about 5% of 1.111 ns (-55.6 ps) | -5.4 ps (12 endpoints) | 144352f, runs/bank_trial_placement.rst R7 |
| Top placed setup at SS, func / half | within about 5% (-55.6 ps) | -83.7 ps / -56.5 ps (open) | 144352f bank views, runs/top_trial_placement.rst E |
| Bank cells | planned 25,000 (limit 50,000) | 44,021 placed standard cells at SQ_DEPTH 24 | 144352f, R7 |
| Top's own cells | planned 17,000 (limit 34,000) | 25,877 at first synthesis | runs/sizing.rst |
| Mutants, top | 85% of 30, 70% of 20 | 26 of 30, 17 of 20 | 4886c64, signoff mutants |
| Mutants, bank | 85% of 30, 70% of 20 | 17 of 30 (open), control passes | 144352f, signoff mutants |
| Channels between partitions | <= 12 um | 10.152 um | runs/top_trial_placement.rst E |
| Partition utilization | 54% | 54.0% outline, about 60% placed | CI floorplan check |
| Setup and hold in every mode, IR drop, skew and insertion, SLVT share, power-off simulation, clamp check | see the specification | not run yet | |

## Closed and open

Closed in this trial:

- The specification, interface, integration notes and design review
  (doc/), with the five further review cases fixed in the contract
  (`op_safe`, the source store's `seq` in each load entry, release held for
  bound loads, credits preset at both senders, SIBs forced closed).
- The Murphi models of the message protocol and of the bank pipeline
  (protocol/, `make model`, outside CI), with their counterexamples as
  directed cases in tests/cases.
- The RTL of both levels at full size, sized at `SQ_DEPTH` = 24.
- The self-checking testbench and Python reference model: ten runs, all
  passing, every serious review finding with its case.
- Constraints by mode for both levels, the flows through placement of
  both levels, the CI gates.

Open:

- The bank's mutant bar: 17 of 30 caught (signoff/pending). The
  survivors sit in the age matrices of queue entries above 20, the moved
  wait and a partial cover; directed cases aimed at them have not caught
  them yet.
- Placed setup of the top with views of the 24-entry bank: -83.7 ps in
  `func` and -56.5 ps in `half` against -55.6 ps (signoff/pending). The
  static clamp enables fan out to about 270 clamps a bank, and the
  cache-link valids are now gated by the core reset at the north edge,
  340 um from its synchronizer. Gating them with each bank's own reset and
  a clamp-enable register for each clamp group are the planned fixes. The
  bank itself places within the margin (-5.4 ps).
- The bank is larger than planned (44,021 placed cells against 25,000) and
  the top's own logic 1.5 times its plan; the outline grew to
  412.128 x 212.490 um to follow.
- Scan chains are stitched by the flow but not yet simulated; clock trees,
  routing, GDS, UPF, four-state power-off simulation, clamp check, IR drop,
  flat timing and `make signoff` follow in the next pass.

## Tools

The project needs `signoff` (the sign-off command installed on the build
machine) for every function, timing and layout judgement, and
OpenROAD-flow-scripts, OpenROAD, Yosys (with `read_slang`), Verilator and
the ASAP7 kit as installed under `$FLOW_HOME` and `$PDK_ROOT`. `make model`
also needs the Debian package `rumur`.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` (calls `make ci`) | the test command: function checks with mutants of both levels, the bank's flow through global placement with its gates, the top's synthesis, and `signoff --early` on both levels; ends with `N passed, N failed` |
| `make bench` | the testbench's ten runs on the RTL in Verilator (`tb/run_bench.sh`) |
| `make model` | the Murphi models |
| `make bank-place`, `make top-place` | both levels through placement, with the placement judgement |

Build output goes to `build/`. The figures above come from the commits and
runs named in the table; run records are in runs/.
