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

*The routed top of run AB (variant `eco_patch_whole`, runs/run_ab.rst,
section 5, which the metal ECO `eco_drc` changed only by one via),
drawn by scripts/layout_picture.py: the four banks along the north, the
predictor SRAMs in the north-west corner, the top's cells in the west
column and the south strip. The bank of run AB's slew ECO is in
runs/bank_final.png.*

## Status

**Both levels give SIGNOFF PASS, and every own check passes, on the same
databases** (run AB, runs/run_ab.rst, sections 7 to 10): the bank's slew
ECO (`eco_slew`, flow of 54075da) and the top's metal ECO (`eco_drc`,
17ab370) on the top's late ECO routed whole (`eco_patch_whole`, flow of
54075da). `scripts/signoff_verdict.sh` on the two runs' logs gives
SIGNOFF PASS for both levels, and `signoff run --release` (the release
bars, nothing open, each figure held to runs/signoff.csv) gives SIGNOFF
PASS at both levels on the same databases. These databases were built by the stages
of `make signoff` run one after another on a kept build/, each started
again where its inputs' content changed, and not by one uninterrupted
`make signoff`, which takes about as long as one working session (run
AB: 5 h 17 min from an empty build/ to the top's late ECO routed whole,
then about an hour for the metal ECO, the top's sign-off, the hand-off
and the own checks). Run AC (runs/run_ac.rst), `make signoff
NUM_CORES=8` from a clean checkout of 977cf9f on 2027-01-02, ran the
steps in the Makefile's order with each level's steps one after another
and gave run AB's figures at every step that it finished (the bank's ECO
and slew ECO, the top's placement); it was stopped at 15:45, during the
bank's sign-off (15 groups passed, none failed) and the top's detailed
route, since on this machine it takes longer than a working session.
Its second part, the same `make signoff` run again on its kept build/
with the bank's finished flow steps given as done (`BANK_FLOW=true`),
gave SIGNOFF PASS for the bank (28 passed) and run AB's figures through
the top's late ECO and metal ECO (func setup -1.1 ps, hold +3.0 ps on
the flow's extraction); it was stopped at 22:50 with the top's sign-off
at 24 groups passed and none failed, and the own checks at their start. `make signoff`
fails when a level does not give SIGNOFF PASS or an own check fails,
keeping each level's log and status under build/signoff_logs. The design of HEAD has
not been tagged as a release; the last release, 1.2 (bank 3230fba, top
6470269), gave SIGNOFF FAIL at both levels.

**Run AB** (runs/run_ab.rst), from an empty build/ on 2027-01-01:

- `lsq_bank`: **SIGNOFF PASS** on its slew ECO (variant `eco_slew`,
  `signoff run signoff/lsq_bank.toml -j 3 --record`, 28 passed): setup
  +3.8 ps at SS, hold +6.1 ps at FF, worst slew 309.9 ps, drop 0.40%,
  29 of 30 and 20 of 20 mutants, the figures of runs Z and AA.
- `freight_lsq`: **SIGNOFF PASS** on its metal ECO (variant `eco_drc`,
  `signoff run signoff/freight_lsq.toml -j 10 --record`, 29 passed):
  setup +1.1 ps at SS (func; +1.4 ps in half), hold +5.9 ps at FF,
  worst slew 281.5 ps, drop 1.30% (VSS), 30 of 30 and 20 of 20 mutants,
  gate-level simulation 22 of 22, DRC clean in the 185 of 924 windows
  drawn, LVS, `levels` on this run's bank. The top is the late ECO
  routed whole (`eco_patch_whole`) on the threshold ECO (`eco`): placed
  at -18.3 ps in func and +20.0 ps in half (limit -55.6 ps), -41.5 ps
  after the detailed route and +0.1 ps after `eco` on the flow's
  extraction; the late ECO split 2 nets, grew 3 port drivers, repaired
  to +12.3 ps on its estimates, routed the block whole with no marker,
  and its threshold passes left -1.1 ps on the flow's extraction, which
  sign-off reads as +1.1 ps. Sign-off of that database failed on one
  V1.S.2 via corner-spacing marker at (14.25, 78.67) um, a rule that the
  router does not check; the metal ECO moved the one access via there
  (of `clock_branch_west_0_7` onto an ICGx8DC's CLK pin) onto the pin's
  M2, with the flow's setup and hold unchanged.
- The own checks of `scripts/final_checks.sh` on the same databases,
  after `make handoff`: 16 passed, none failed (scan shift of 3 and 15
  chains, flat clock skew 74.5 ps and insertion 512.5 ps at SS, flat
  timing +3.8 ps setup and +2.4 ps hold, SLVT 17.3%, channels 10.152 um,
  538 clamps, UPF names, power-off from zero and two random starts, the
  timing model).

**Runs Z and AA** (runs/run_z.rst, runs/run_aa.rst) gave the same bank
sign-off and the same top figures to the top's routed ECO round
(`eco_route`, -9.0 ps, two slew pins), from which both late ECO
variants then started. The local route stopped with DRT-1231 at an
unchanged register's scan enable in run Z; in run AA it went on past the
stop with that pin's net and the whole-route variant ended clean at
-17.2 ps, and neither finished before that build machine was replaced.

**Earlier releases.** Release 1.2 (3230fba for the bank, 6470269 for the
top, runs/release_1_2.rst) gave SIGNOFF FAIL at both levels: the bank on
slew alone (five loads at 325.3 ps against 320 ps), the top on setup
(-10.1 ps at SS from `rsp0_ready`), slew (338.5 ps), one DRC marker,
`levels` and `record`. Every own check passed on it. Its databases are
lost with the build machine that held them. Release 1.1 (fec7db7,
runs/release_1_1.rst) gave SIGNOFF PASS at both levels, but two of its
own checks failed, the flat insertion delay (616.4 ps against 595 ps) and
flat setup (-5.2 ps at `rsp0_ready`), so it is not signed off. Release
1.0 (ca90507, runs/release_1_0.rst) failed `slack` and slew in the bank.
Releases 1.0 and 1.1 predate the RTL mends of ring controls that acted
on logic in reset and of operations lost when a bank leaves its hold.

## Targets

The table gives the specification's targets against the latest
measurement of each, with the run that made it. Function figures come
from CI's `signoff run --only lock,design,bench,coverage,mutants` at
4dc9558, whose RTL and testbench equal HEAD's.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, store-heavy workload | >= 195 ops / 100 cycles | 200 | 4dc9558, signoff bench |
| Throughput, load stream | >= 195 results / 100 cycles | 200 | 4dc9558, signoff bench |
| Forwarded-load latency | <= 9 cycles | 9 | 4dc9558, signoff bench |
| Squash latency | <= 7 cycles | 7 | 4dc9558, signoff bench |
| Half-capacity rate (stated) | measured and stated | 145 ops / 100 cycles | 4dc9558, signoff bench |
| Mutants, bank | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 (the survivor, `ren_in` of the return-tag register file stuck at 1, differs only while the file's read clock is gated off by the same enable) | 4dc9558, signoff mutants |
| Mutants, top | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | 4dc9558, signoff mutants |
| Coverage, lines / branches | 90% | bank 100% / 100%, top 100% / 99.7% (286 of 287 branches) | 4dc9558, signoff coverage |
| Gate-level simulation | every run, four starts | passes at both levels (bank 20 of 20 items, top 22 of 22) | run AB, signoff gatesim |
| Placed setup at SS | -55.6 ps | top -18.3 ps in func, +20.0 ps in half; bank -1.3 ps | top runs Y and Z; bank 9863bc5 (runs/bank_trial_placement.rst, R8) |
| Routed setup at SS | >= 0 | bank +3.8 ps; top +1.1 ps in func, +1.4 ps in half | run AB (`eco_slew`, `eco_drc`), signoff slack |
| Routed hold at FF, every mode | >= 0 | bank +6.1 ps; top +5.9 ps | run AB (`eco_slew`, `eco_drc`), signoff slack |
| Slew | 320 ps | bank 309.9 ps; top 281.5 ps | run AB, signoff electrical |
| Clock skew, insertion (clk port to every register and SRAM, flat) | 100 ps, 595 ps | top 74.5 ps and 512.5 ps at SS, 74.0 ps and 397.6 ps at FF; bank alone 51.7 ps and 257.6 ps at SS | run AB (`eco_drc`), scripts/clock_report.sh |
| Clock-pin slew at TT | 60 ps | bank 50.2 ps; top 34.0 ps | run AB, signoff clocks |
| IR drop by rail | bank 0.5%, top 1.9% | bank 0.31% (VDD), 0.40% (VSS); top 0.74% (VDD), 0.95% (VDD_SW), 1.30% (VSS) | run AB, signoff ir |
| Power at the workload | stated | bank 15.84 mW; whole block 81.88 mW at TT (estimate: the predictor SRAMs at the specification's figure) | run AB, signoff power |
| Routing, DRC and LVS | clean | bank clean in 36 of 136 windows; top clean in 185 of 924 windows after its metal ECO (before it, one V1.S.2 marker at (14.25, 78.67) um); routing and LVS pass at both levels | run AB, signoff routing, drc, lvs |
| Scan shift through every chain | passes | passes (3 chains in the bank, 15 at the top) | run AB (`eco_drc`), scripts/scan_sim.sh |
| Four-state power-off simulation | no unknown at outputs or always-on flops | passes from a zero start and from random starts (seeds 1 to 40 at 57f971c; 1, 2, 5 and 21 in CI; a zero start and seeds 1 and 2 in run AB's own checks) | CI and run AB, tb/power/run_power_off.sh |
| Clamp check on the final top | every east output through an always-on clamp | passes (538 outputs, 538 clamps) | run AB (`eco_drc`), scripts/check_clamps.sh |
| Flat timing, both netlists and SPEFs | met in every mode and corner | met: setup +3.83 ps at SS (func and half), hold +2.40 ps at FF (func and half), shift +670.2 ps and +5.8 ps | run AB (`eco_drc`), scripts/flat_timing.sh |
| SLVT share | at most 32% of cells | 17.3% of the whole block's cells (bank 18.4%, top's own 11.4%) | run AB (`eco_drc`), scripts/slvt_share.py |
| Bank cells | planned 25,000 (limit 50,000) | 41,729 at synthesis | bank run AB, signoff size |
| Top's own cells | planned 17,000 (limit 34,000) | 28,443 at synthesis | run AB, signoff size |
| Channels between partitions | <= 12 um | 10.152 um | run AB (`eco_drc`), scripts/floorplan_report.py |
| Outline | bank 12,200 to 12,950 um2, top at most 90,200 um2, about 2:1 | bank 75.384 x 166.860 um (12,578.6 um2), top 412.128 x 212.490 um (87,573.1 um2) | RTL freeze, runs/rtl_freeze.rst |
| Bank utilization | 54% at the floorplan | 53.8% | floorplan log |
| Cells as placed | about 117,000 with 14 macros | about 204,000 with 14 macros: four banks of 43,576 and the top's 29,691 | bank placement at 5c99caf, runs/top_closure.rst |
| Routing layers | none set | bank M2 to M6 with its supply pins on M6, top M2 to M7 | flow configuration |
| Timing model against flat timing | within 1% of the port's period | met: every judged figure within 0.05 ps of flat timing (func and half, SS and FF) | run AB (`eco_drc`), scripts/check_timing_model.sh |
| UPF names against the netlist | every name found, every east output under a rule | passes (538 clamps under four rules) | run AB (`eco_drc`), scripts/check_upf.py |

The own checks' figures come from `HANDOFF_DIR=build/handoff
scripts/final_checks.sh` on run AB's final databases (runs/run_ab.rst,
section 9).

## Flow

Both levels run OpenROAD-flow-scripts with the project's scripts at each
stage. The flow builds the stages below every clock tap itself: clock
gates split into parts that drive their registers, leaf buffers for the
free registers, taps of at most eight and pads that level the gates and
leaves (*Freight-LSQ load-store ordering queue*, section 8.7, with the
clock budget at SS and FF). The bank has its own spine from its clock
pin, and the top balances its taps on a clock estimate calibrated to
extraction and on the bank's mean register arrival, which the bank's
views carry. The bank's views are written one corner a session, from the
SDC without its driving cell, and limit the slew at every input pin to
320 ps.

After routing, each level runs ECO stages as scripted steps on the
routed database. The bank's ECO (`make bank-eco`) repairs with locked
unchanged cells, routes the block whole again from its guides and then
makes threshold swaps that keep every wire; its slew ECO (`make
bank-slew`) grows a slew driver that has no threshold twin and routes the
bank whole again. The top makes threshold swaps on its detailed route
(`eco`), and its late ECO starts from them: it splits slow nets, repairs
setup and hold, gives the changed nets fresh guides, routes the block
whole again and makes three threshold passes (variant `eco_patch_whole`).
A metal ECO then mends the deck's via markers that the router does not
check: at each, the net's access via stack is taken out and a VIA23
lands on the pin's own M2 along the net's M3 track, with no other net or
cell changed (variant `eco_drc`, flow/freight_lsq/eco_drc.tcl), the top
that sign-off, the hand-off and the own checks read. The same mends routed only
beside the kept wiring (variant `eco_patch`) and the top's routed ECO
round (`eco_route`, a whole route after new cells) stay in
flow/freight_lsq/Makefile, outside `make` and CI; `eco_patch` last ran
at 54075da (runs/run_ab.rst) and `eco_route` at e8a99fe
(runs/run_aa.rst). Final reports extract with the vias'
resistance at both levels, as sign-off does. Make redoes a stage when the
content of an input changes, not its date (scripts/source_dates.py). The
top's runs use 12 threads, its late ECO 8; the bank's flow, ECO and slew
ECO use 8. The history of the closure is in the run records (runs/).

## Closed and open

Closed:

- The specification, interface, integration notes, power intent and
  design review (doc/), the Murphi protocol models (`make model`, one
  configuration a listed miss), the RTL of both levels at full size, the
  self-checking testbench and reference model, and the UPF of both
  domains (upf/).
- The mutant bars and line and branch coverage at both levels, the
  directed cases of ring controls during a ring reset and of operations
  sent to a bank that leaves its hold, and the power-off simulation, all
  in CI.
- Scan chains per partition and clock, stitched by location and
  reordered after the tree, with the shift simulation of every chain.
- `make handoff` (views of both levels with a manifest) and the own
  checks of `scripts/final_checks.sh`. CI runs the SLVT share, channel
  width and verdict scripts on good and bad inputs.
- `make signoff` fails when a level does not give SIGNOFF PASS or an own
  check fails. Its schedule is tested in CI on stub steps
  (`tests/own_checks/signoff_schedule.py`): each step once, the bank's
  flow at 8 threads and the top's at 12 whatever `NUM_CORES` is, no two
  steps of one level at once, each step after those whose results it
  reads. The test fails on a Makefile whose bank clock-tree step does not
  wait for the bank's placement and on one whose bank flow takes
  `NUM_CORES`.
- The directed case `predictor_repeat_wait`: a trained load released by
  its store in four rounds keeps its prediction and is never squashed
  again, which fails when every waiting load lowers its confidence.
- The bank's layout: SIGNOFF PASS on its slew ECO in runs Z, AA and AB
  (runs/run_ab.rst).
- The top's layout: SIGNOFF PASS on its metal ECO (`eco_drc`) in run AB,
  with every own check passing on the same databases (Status). The
  metal ECO mended the one V1.S.2 marker of the late ECO routed whole,
  which the router does not check.

Open:

- One uninterrupted `make signoff` from a clean checkout has not run to
  its end: run AC and its resumed second part (runs/run_ac.rst) reached
  the top's sign-off, stopped at 24 groups passed, none failed, and the
  start of the own checks, and the databases of the Status come from run
  AB's stages run one after another on a kept build/.
- A top routing step stopped after its global route leaves
  `5_1_grt.odb` without its bank mark, so the next `make` stops at the
  bank-view check until that stage is removed or marked (run AC, second
  part).
- The metal ECO's entries (`DRC_VIA_MOVES` in flow/freight_lsq/Makefile)
  name the markers of one layout. A rebuilt layout whose wiring differs
  there stops the stage, since each entry is held to the database, and
  its sign-off's markers are then to be mended anew.
- The top's setup margin is thin: +1.1 ps at sign-off, -1.1 ps in the
  flow's own session, on `rsp1_ready` into
  `u_return.g_buffer[3].u_buffer.offer_data[7]`, whose capturing clock
  arrives 66.7 ps before the port budget's reference and whose load
  enable's buffer tree takes 166 ps (runs/run_ab.rst, section 5).
- The top's paths from `rsp0_ready` into `u_return` fail setup again at
  each run's global route and were the top's worst miss in release 1.2.
- Each whole route of the top has moved its worst path by tens of ps:
  the routed ECO round's took it to -69.1 ps in runs Y and Z
  (`u_dispatch.bank_op_data[173]`) and its swaps back only to -9.0 ps,
  and the late ECO routed whole (`eco_patch_whole`) ended at -17.2 ps in
  run AA (`rsp1_ready` into `u_return`). Each new session of the same
  wiring read the worst path up to 5.9 ps worse than the swaps had left
  it.
- The top's late ECO beside the kept wiring (`eco_patch`) did not
  converge in run AB: from `eco`, with its new cells a site from their
  neighbours, it had no DRT-1231 stop, but the router reworked five
  clock trunk nets around the tiles that it repaired and left "Rect Only"
  markers on M3 and M4, which routing those trunks again gave back at the
  same places (runs/run_ab.rst, section 4), as the bank's slew ECO had
  on its clock spine (28 markers, setup -5.9 ps). Routing one clock net
  again, beside the kept wiring of the top routed whole, gave Rect Only
  markers on the same five trunk nets, far from that net (run AB,
  section 7), so they come from the router's reading of the kept trunk
  wiring and not from the repairs. The stage stops on any marker left.
  Its DRT-1231 retry (a stopped round takes the pin's net into its set)
  ran only in run AA, went past the stop and did not finish.
- Sign-off's DRC samples windows (36 of 136 in the bank, 185 of 924 at
  the top), so a clean DRC covers only the windows drawn, and the
  router does not check the via corner-spacing rules that the top broke
  in release 1.2 and run AB. The draws of `--seed` 1 and 2 on the late
  ECO routed whole found only the marker that the metal ECO mended, and
  those of seeds 3 to 6 on the metal ECO found none (run AB, section
  8); each draw favours the windows with more wires, and the windows
  that no draw took have not been checked.
- The bank's own clock budget (50 ps over every sink, 25 ps after the
  mean) is missed: 52.5 and 30.1 ps at SS in run X (runs/bank_closure.rst,
  section 17).
- The top's input paths into the banks carry delay cells at both levels,
  since each level repairs hold against its own budget.
- The directed cases `flush_at_byte_merge` and `load_queue_credits`
  catch their mutants by exact timing, so an RTL change of timing can
  make them fail without a fault.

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
| `make bank-final`, `make bank-eco`, `make bank-slew` | the bank's clock tree, routing, fill and GDS; its post-route ECO (variant `eco`: delay-cell and threshold repair, the block routed whole again, threshold swaps that keep every wire); its late slew ECO, a grown slew driver with the block routed whole again and threshold swaps (variant `eco_slew`) |
| `make top-place`, `make top-route`, `make top-final` | the top on the views of the bank's ECO through placement, then to GDS with its threshold ECO `eco` (threshold swaps and clock pads); then its late ECO on the views of the bank's slew ECO, routed whole again with threshold passes after it (variant `eco_patch_whole`), and the metal ECO at the deck's via markers (variant `eco_drc`); `make -f flow/freight_lsq/Makefile eco_patch` gives the same late ECO routed beside the kept wiring (outside `make`) |
| `make signoff` | both levels to GDS from a clean checkout (the bank's flow at 8 threads and the top's at 12, whatever `NUM_CORES` is; `NUM_CORES` sets the top's `signoff run -j` and the hand-off), `signoff run` on each (the bank's beside the top's flow), then `make handoff` and `scripts/final_checks.sh` (beside the top's `signoff run`) (scan shift, clock skew and insertion, flat timing, SLVT share, floorplan, clamps, UPF names, power-off from zero and random starts, timing model) |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC per mode of both levels, with a manifest, into build/handoff (the variants `eco_slew` and `eco_drc` unless `HANDOFF_BANK_VARIANT` or `HANDOFF_TOP_VARIANT` names another) |

Build output goes to `build/`. The figures above come from the commits and
runs named in the table; run records are in runs/.
