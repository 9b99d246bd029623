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

Both levels have been taken from RTL to GDS once and judged by `signoff`
in every mode and corner. The design is **not signed off**: every miss is
listed in `signoff/pending` with its figure. **RTL freeze** is declared at
commit 9863bc5, the last change under rtl/ (runs/rtl_freeze.rst gives the
outlines and utilization at freeze).
The layouts were built stage by stage over commits 9863bc5 to e0b91f0,
and "first full pass" below names the `signoff run` of each level on
them (runs/first_full_pass.rst). The top's clock tree and routing ran on
views of the bank's database after its tree, since the bank was still
routing; its final report and sign-off use the routed bank's views.
`make signoff` uses the routed views throughout and has not been run from
a clean checkout end to end.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Throughput, store-heavy workload | >= 195 ops / 100 cycles | 200 | first full pass, signoff bench (both levels) |
| Throughput, load stream | >= 195 results / 100 cycles | 200 | first full pass, signoff bench |
| Forwarded-load latency | <= 9 cycles | 8 | first full pass, signoff bench |
| Squash latency | <= 7 cycles | 6 | first full pass, signoff bench |
| Half-capacity rate (stated) | measured and stated | 145 ops / 100 cycles | first full pass, signoff bench |
| Mutants, bank | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | eeeb5b8, signoff mutants |
| Mutants, top | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | eeeb5b8 and the first full pass, signoff mutants |
| Coverage, lines and branches | 90% | bank 100% / 100%, top 100% / 99.6% | first full pass, signoff coverage |
| Gate-level simulation | every run, four starts | passes at both levels | first full pass, signoff gatesim |
| Bank placed setup at SS | -55.6 ps | -1.3 ps | 9863bc5, runs/bank_trial_placement.rst R8 |
| Top placed setup at SS, func / half | -55.6 ps | -4.6 ps / +0.8 ps | 8ac1319, top placement with east clamps at their pins |
| Bank routed setup / hold | >= 0 | -87.5 ps SS / -23.3 ps FF (open) | first full pass, signoff slack |
| Top routed setup, func / half | >= 0 | -215.2 ps / -71.0 ps (open) | first full pass, signoff slack |
| Top routed hold | >= 0 | met at every corner | first full pass, signoff slack |
| Clock skew, insertion (clk port to every register and SRAM) | 100 ps, 595 ps | bank 81.7 / 415.2 ps; top flat 155.5 / 719.4 ps (open) | scripts/clock_report.sh on the final netlists, SS |
| Clock-pin slew at TT | 60 ps | bank passes; top 261 ps on 127 pins (open) | first full pass, signoff clocks |
| IR drop | bank 0.5%, top 1.9% | bank 2.07% (open); top passes | first full pass, signoff ir |
| Power at the workload | stated | bank 21.8 mW (15.0 mW of it the register files); top 16.3 mW with the banks as their Liberty views give them | first full pass, signoff power |
| Routing, DRC and LVS | clean | router clean at both levels; bank DRC and LVS pass; top 10 DRC markers and 8 LVS shorts at the bank edges (open) | first full pass, signoff routing, drc, lvs |
| Scan shift through every chain | passes | every chain passes on the routed netlists: 3 in the bank, 15 at the top with four bank netlists | scripts/scan_sim.sh |
| Four-state power-off simulation | no unknown at outputs or always-on flops | passes; each clamp group forced open fails | tb/power/run_power_off.sh, in CI |
| Clamp check on the final top | every east output through an always-on clamp | passes on the routed top (538 outputs, 538 clamps) | scripts/check_clamps.sh |
| Flat timing, both netlists and SPEFs | met in every mode and corner | func SS setup -222.3 ps, FF hold -21.8 ps; shift FF hold -6.4 ps (open) | scripts/flat_timing.sh |
| SLVT share | at most 32% of cells | bank 13.4%, top 15.4% | scripts/slvt_share.py |
| Bank cells | planned 25,000 (limit 50,000) | 41,860 at synthesis | first full pass, signoff size |
| Top's own cells | planned 17,000 (limit 34,000) | 25,348 at synthesis | first full pass, signoff size |
| Channels between partitions | <= 12 um | 10.152 um | scripts/floorplan_report.py |

## Closed and open

Closed:

- The specification, interface, integration notes, power intent and
  design review (doc/), the Murphi protocol models (`make model`), the RTL
  of both levels at full size, the self-checking testbench and reference
  model, the UPF of both domains (upf/).
- Both levels placed within the placement margin, with each bank's own
  reset on its cache-link outputs and a second clamp-enable register for
  the north clamp groups.
- The bank's mutant bar and line and branch coverage at both levels, both
  in CI, and RTL freeze at 9863bc5: none of the misses below calls for an
  RTL change.
- Scan: chains per partition and clock stitched by location with no chain
  ending on a synchronizer's first stage, scan ports in the RTL and under
  `[[inserted]]`, and the shift simulation of every chain
  (`scripts/scan_sim.sh`).
- Clock trees: the bank's, with the SRAM clock pins hung on the register
  tree, and the top's trunk along the south strip with balanced taps.
- The bank routed to GDS, its views per corner in sessions of their own,
  and the top on those views with banks 2 and 3 on VDD_SW, routed to GDS.
- The four-state power-off simulation (in CI), the clamp check, the bumps
  as IR sources, the project's own flat timing, clock, SLVT and floorplan
  scripts, and `make signoff`.

Open, with their figures in `signoff/pending`:

- Bank timing after routing: setup -87.5 ps, hold -23.3 ps at one
  register-file address pin, and 91 slew misses. No repair runs after
  detailed routing yet; the post-route ECO stage is the next step.
- Bank IR drop 2.07% against 0.5%, with the register files at the kit
  view's 4.98 mW each.
- Top: the east clamps drift from their bank pins during placement while
  their input nets are held from buffering, which costs -215 ps of setup
  and 125 slew misses; the clamps must be fixed at their pins. The top was
  built on the placed bank's LEF, which leaves a 0.768 um edge margin that
  the routed bank uses, hence 8 LVS shorts, 10 DRC markers at two bank
  corners and the LEF mismatch. The dispatch queues' gated clock leaves
  reach 87 um, hence the clock-pin slew, skew and insertion misses.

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
| `make signoff` | both levels to GDS from a clean checkout, `signoff run` on each, then `scripts/final_checks.sh` (scan shift, clock skew and insertion, flat timing, SLVT share, floorplan, clamps) |

Build output goes to `build/`. The figures above come from the commits and
runs named in the table; run records are in runs/.
