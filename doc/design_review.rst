.. ==========================================================================
.. design_review.rst - review of the plan and its fixes
.. ==========================================================================

======================================
Freight-LSQ design review
======================================

1 Review
========

The plan of Freight-LSQ was reviewed before design work, from the
requirements and the plan alone. Concrete cases were worked through it, its
area, pin and timing budgets were recomputed, and only faults that could be
shown with a failing case were reported. The plan was then fixed. A second reading of the plan found five
more faults (R12 to R16), each of which held for the plan and is fixed in
the specification and the interface as they stand. Later changes to the
architecture are reviewed the same way.

The fixes are stated in full in *Freight-LSQ load-store ordering queue*
and *Freight-LSQ interface*. Testbench runs are named by their ``+test``
value, and the directed cases of ``+test=cases`` by their names. A check
marked not run yet has not been built. ``make model`` runs the message and
pipeline models of *Freight-LSQ protocol models*.

2 Findings
==========

Every finding is listed in the following table with the test or run that
covers it.

+------+----------+----------------------------------------------+------------------------------------------+--------------------------------------+
| No.  | Severity | Failing case                                 | Fix                                      | Covered by                           |
+======+==========+==============================================+==========================================+======================================+
| R1   | serious  | Store 10 and load 11 to one word reach bank  | The load binds its source at compare. A  | ``+test=cases``                      |
|      |          | 0 with the load dispatched first. The load   | later older overlapping store is a       | (``r1_late_older_store``),           |
|      |          | reads the cache before the store compares,   | violation whenever the bound source is   | ``+test=random`` (seeds 1, 2),       |
|      |          | and because it is not yet answered no        | older than that store, answered or not.  | ``make model``                       |
|      |          | violation is raised, so it returns the data  | A waiting load moves its wait. Two       |                                      |
|      |          | from before the store. A forwarded load      | operations for one bank go oldest first. |                                      |
|      |          | still in the response pipeline fails the     |                                          |                                      |
|      |          | same way.                                    |                                          |                                      |
+------+----------+----------------------------------------------+------------------------------------------+--------------------------------------+
| R2   | serious  | S1 (mask 0x0F), L (0xFF) and S2 (0xFF) to    | A store is released only when no older   | ``+test=cases``                      |
|      |          | one word, in that order. L waits for S1 to   | load of its bank is waiting or has yet   | (``r2_partial_overlap_release``),    |
|      |          | reach the cache. Both stores meet the        | to send its cache read.                  | ``make model``                       |
|      |          | release rule, S2 follows S1 at once, and the |                                          |                                      |
|      |          | cache read of L returns the bytes of S2.     |                                          |                                      |
+------+----------+----------------------------------------------+------------------------------------------+--------------------------------------+
| R3   | serious  | A squash at 30 is pending when a report for  | The epoch advances once, when the fabric | ``+test=cases``                      |
|      |          | load 20 replaces it. The top has advanced    | takes the squash. A replacement only     | (``r3_replaced_squash``), ``make     |
|      |          | its epoch twice and the fabric once, so      | lowers the pending point, and arrivals   | model``                              |
|      |          | every replayed operation looks stale and is  | at or after the pending point are        |                                      |
|      |          | dropped, and ``op_head`` stops for good.     | dropped.                                 |                                      |
+------+----------+----------------------------------------------+------------------------------------------+--------------------------------------+
| R4   | serious  | The result of a flushed load waits in a      | The flush also clears the bank response  | ``+test=cases``                      |
|      |          | result register behind ``rsp0_ready`` low.   | registers, the return stage and the      | (``r4_result_flush``),               |
|      |          | After the squash the fabric takes it as the  | result registers, and ``squash_valid``   | ``+test=pressure``                   |
|      |          | result of the replayed load.                 | rises with it. The fabric discards       |                                      |
|      |          |                                              | results at or after a squash point that  |                                      |
|      |          |                                              | it took at or before taking the squash.  |                                      |
+------+----------+----------------------------------------------+------------------------------------------+--------------------------------------+
| R5   | serious  | The squash needs the load's ``opid``, which  | The load queue keeps ``opid`` in flops,  | ``+test=latency``,                   |
|      |          | was kept only in the load SRAM. Reading it   | 256 flops per bank.                      | ``squash_latency_cycles`` of 7       |
|      |          | there adds a cycle to the squash path, and   |                                          | cycles                               |
|      |          | the squash latency limit is missed.          |                                          |                                      |
+------+----------+----------------------------------------------+------------------------------------------+--------------------------------------+
| R6   | serious  | A ring reset alone during four-bank traffic  | A ring reset clears only the shift path  | ``+test=cases``                      |
|      |          | sets isolation, the east holds and half      | and the SIBs. The configuration          | (``r6_ring_reset_traffic``),         |
|      |          | interleave at a ring edge. An operation in   | registers are reset by the core reset,   | ``+test=resets``                     |
|      |          | the crossbar is decoded twice or lost, and   | and a mode change is synchronized into   |                                      |
|      |          | the operations in the east banks are lost.   | ``clk`` and applied only while drained.  |                                      |
+------+----------+----------------------------------------------+------------------------------------------+--------------------------------------+
| R7   | serious  | At power-on the idle bit of an east bank is  | The bank is held in reset, for           | four-state power-off simulation      |
|      |          | read through its own enabled clamp, so it is | ``BANK_HOLD`` cycles counted in          | (``make power-off``, in CI),         |
|      |          | always 0, and the bank's ring segment is     | always-on logic after its hold bit       | ``+test=modes`` (east power off and  |
|      |          | never reset, so unknowns reach ``ring_so``   | clears. Isolation is removed while the   | on)                                  |
|      |          | once isolation is removed.                   | hold is still set, and the bank reset    |                                      |
|      |          |                                              | also resets the ring segment.            |                                      |
+------+----------+----------------------------------------------+------------------------------------------+--------------------------------------+
| R8   | serious  | In scan shift the clamp-enable register is   | The clamp enable is forced off while     | scan shift simulation through every  |
|      |          | itself on a chain, so shifted data clamps    | ``test_mode`` is high.                   | chain of both levels                 |
|      |          | the outputs and ``scan_out`` of the east     |                                          | (``scripts/scan_sim.sh``)            |
|      |          | banks, and their chains fail.                |                                          |                                      |
+------+----------+----------------------------------------------+------------------------------------------+--------------------------------------+
| R9   | serious  | About 860 signals cross the south strip at   | The strip is sized from a track budget   | trial placement and global route of  |
|      |          | its west end, against about 640 usable M4    | for M4 and M6, with M2 kept for local    | the top, no overflow                 |
|      |          | and M6 tracks in the 25 um first planned.    | wiring. Counted from the bank ports, 887 |                                      |
|      |          |                                              | signals cross, and the strip is 34.83 um |                                      |
|      |          |                                              | wide.                                    |                                      |
+------+----------+----------------------------------------------+------------------------------------------+--------------------------------------+
| R10  | serious  | A bank of about 6,350 scan flops and 18,650  | The flow sets the bank outline from its  | trial placement of the bank, outline |
|      |          | other cells needs 57 to 59% of 55 x 132 um,  | synthesized area at 54%, and the top     | from its synthesized area at 54%     |
|      |          | above the 54% target.                        | outline follows the bank (417.312 x      |                                      |
|      |          |                                              | 213.570 um at the trial placement).      |                                      |
+------+----------+----------------------------------------------+------------------------------------------+--------------------------------------+
| R11  | serious  | The window alone does not bound a bank's     | The dispatch sends an operation only     | ``+test=cases``                      |
|      |          | queue. With link 0 stalled, stores to bank 0 | against a free-entry credit of its       | (``r11_stalled_link``,               |
|      |          | keep arriving as ``op_head`` advances, and   | bank's store or load queue.              | ``full_bank_queues``),               |
|      |          | the queue overflows because a bank cannot    |                                          | ``+test=window``, ``make model``     |
|      |          | refuse an operation.                         |                                          |                                      |
+------+----------+----------------------------------------------+------------------------------------------+--------------------------------------+
| R12  | serious  | ``op_head`` passes a load that a store       | The ``op_safe`` output lags the dispatch | ``+test=cases``                      |
|      |          | arriving later will squash. A fabric that    | head by ``SAFE_LAG`` cycles and is       | (``safe_lag_replay``), ``make        |
|      |          | frees its replay copies below ``op_head``    | lowered by each flush. Every operation   | model``                              |
|      |          | can no longer send that load again.          | older than it is final, and the fabric   |                                      |
|      |          |                                              | keeps its copies from ``op_safe`` on.    |                                      |
+------+----------+----------------------------------------------+------------------------------------------+--------------------------------------+
| R13  | serious  | A load forwards from store entry 5, whose    | Each load entry keeps the ``seq`` of its | ``+test=cases``                      |
|      |          | store then leaves, and the entry is reused   | source store, and the violation check    | (``reused_store_entry``)             |
|      |          | by a younger store. An older overlapping     | uses it.                                 |                                      |
|      |          | store that arrives next compares against the |                                          |                                      |
|      |          | load, finds entry 5 younger than itself, and |                                          |                                      |
|      |          | raises no violation.                         |                                          |                                      |
+------+----------+----------------------------------------------+------------------------------------------+--------------------------------------+
| R14  | serious  | A load bound to a store entry is held in the | A store is released only when every load | ``+test=cases``                      |
|      |          | response path by result back-pressure. The   | bound to its entry has read its data.    | (``forward_under_backpressure``),    |
|      |          | store meets every other release condition    |                                          | ``+test=pressure``, ``make model``   |
|      |          | and leaves, its entry is reused, and the     |                                          |                                      |
|      |          | load then reads the data of the new store.   |                                          |                                      |
+------+----------+----------------------------------------------+------------------------------------------+--------------------------------------+
| R15  | serious  | Power-cycling an east bank resets one side   | Both senders preset their counters (the  | ``+test=cases``                      |
|      |          | of its cache link only. Credits that the     | bank's request credits at any reset of   | (``east_power_cycle_credits``),      |
|      |          | cache still holds are counted twice after    | the bank, the cache's response credits   | ``+test=modes`` (east power off and  |
|      |          | the reset, or credits in flight at isolation | at the core reset). No credit is granted | on), ``make model``                  |
|      |          | are lost for good.                           | because of a reset, and every credit is  |                                      |
|      |          |                                              | home before isolation.                   |                                      |
+------+----------+----------------------------------------------+------------------------------------------+--------------------------------------+
| R16  | serious  | A core reset alone sets the clamp and hold   | A SIB is treated as closed while its     | ``+test=cases``                      |
|      |          | of bank 2 while SIB2, in the ring domain,    | bank's hold bit is set, and SIB2 and     | (``sib_open_core_reset``),           |
|      |          | stays open. The ring then runs through a     | SIB3 also while the bank's clamp bit is  | ``+test=resets``                     |
|      |          | clamped bank segment that holds 0, and       | set.                                     |                                      |
|      |          | nothing downstream of it can be read.        |                                          |                                      |
+------+----------+----------------------------------------------+------------------------------------------+--------------------------------------+
| M1   | minor    | After a store leaves on link 2 and the block | Drained means every queue empty and      | ``+test=modes`` (mode change)        |
|      |          | reports drained, a switch to half capacity   | every request credit returned.           |                                      |
|      |          | sends a load for the same word on link 0,    |                                          |                                      |
|      |          | which the cache may serve first.             |                                          |                                      |
+------+----------+----------------------------------------------+------------------------------------------+--------------------------------------+
| M2   | minor    | A core reset alone with a cache read         | The core reset covers the block's side   | ``+test=resets``                     |
|      |          | outstanding lets the response land in a      | of every link, and the cache and the     |                                      |
|      |          | reused entry, and the cache keeps response   | fabric are reset with it.                |                                      |
|      |          | credits that the bank grants again.          |                                          |                                      |
+------+----------+----------------------------------------------+------------------------------------------+--------------------------------------+
| M3   | minor    | A bank report for a load already covered by  | Reports at or after the latest squash    | ``+test=random`` (seeds 1, 2)        |
|      |          | a taken squash arrives late and raises a     | point are discarded until its flush has  |                                      |
|      |          | second squash that is not needed.            | reached every bank.                      |                                      |
+------+----------+----------------------------------------------+------------------------------------------+--------------------------------------+
| M4   | minor    | A trained load whose predicted store was     | The last ``RECENT_DEPTH`` dispatched     | ``+test=cases``                      |
|      |          | dispatched a cycle earlier is not released   | stores are checked at the wait decision. | (``predicted_load_wait``)            |
|      |          | by that store and waits for the head.        |                                          |                                      |
+------+----------+----------------------------------------------+------------------------------------------+--------------------------------------+
| M5   | minor    | In half-capacity mode a store-heavy          | Store release takes every read slot that | ``+test=modes`` (half capacity)      |
|      |          | forwarding stream needs one store-data read  | no forward uses, and the half-capacity   |                                      |
|      |          | per cycle in each bank, the whole rate of    | rate is measured and stated.             |                                      |
|      |          | the read port.                               |                                          |                                      |
+------+----------+----------------------------------------------+------------------------------------------+--------------------------------------+
| M6   | minor    | The 50 ps hold time of the SRAMs at the fast | Each SRAM keeps a halo for them in the   | SRAM halos in the floorplan, hold    |
|      |          | corner needs about 600 hold buffers per bank | floorplan.                               | buffers not yet inserted (no clock   |
|      |          | at the macro pins.                           |                                          | tree yet)                            |
+------+----------+----------------------------------------------+------------------------------------------+--------------------------------------+

3 Finding not taken
===================

One finding was not taken, for the reason given below.

+------+------------------------------------------+------------------------------------------------------+--------------------------------+
| No.  | Finding                                  | Reason for no fix                                    | Covered by                     |
+======+==========================================+======================================================+================================+
| N1   | The 595 ps insertion cap leaves the      | Port budgets count from the mean clock arrival at    | port budgets in the trial      |
|      | cache outputs 220 ps short, with the     | the port registers, so the insertion delay does not  | placements of the bank and the |
|      | port delays taken from the ideal clock   | come out of them. The finding's other points were    | top; port skew in ``make       |
|      | at the ``clk`` port.                     | taken. Every cache request output comes from a flop  | signoff`` (not run yet)        |
|      |                                          | in the top rows of its bank, and the cache-link      |                                |
|      |                                          | registers of the four banks arrive within the        |                                |
|      |                                          | sign-off band of their mean.                         |                                |
+------+------------------------------------------+------------------------------------------------------+--------------------------------+

4 Clock plan of release 1.2
===========================

The clock plan was changed for release 1.2: both levels build the stages
below a tap with split clock gates, leaf buffers and taps of their own
(*Freight-LSQ load-store ordering queue*, section 8.7). The new plan was
reviewed in the same way, from the requirements, the specification and
the plan alone, with scan shift, the half mode, hold at FF, the gates of
the register files and predictor SRAMs and the ring clock worked through
it. The review found the faults in the following table, each fixed in the
flow or the specification.

+------+----------+----------------------------------------------+------------------------------------------+--------------------------------------+
| No.  | Severity | Failing case                                 | Fix                                      | Covered by                           |
+======+==========+==============================================+==========================================+======================================+
| C1   | serious  | Each level takes its port budgets from the   | Hold on the cache inputs is repaired at  | scripts/flat_timing.sh at FF in func |
|      |          | mean arrival at its own port registers. The  | the top only, with a margin of 20 ps     | and half (hold at every bank's cache |
|      |          | bank alone takes it over its 509 port        | against the bank's fast view, which      | and top-side ports)                  |
|      |          | registers, flat timing over the west         | covers the 12.8 to 15.9 ps by which flat |                                      |
|      |          | column's fabric registers and the cache-link | timing of run T read these inputs worse  |                                      |
|      |          | registers of all four banks. With the bank's | than the top with the views. The bank    |                                      |
|      |          | north band 25 ps early and its south port    | takes their earliest arrival 55 ps after |                                      |
|      |          | registers 25 ps late, within the 50 ps       | the mean and keeps 6 ps of hold          |                                      |
|      |          | spread, flat hold at every cache response    | elsewhere.                               |                                      |
|      |          | input reads about 20 ps worse at SS and 10   |                                          |                                      |
|      |          | ps worse at FF than the bank alone, past the |                                          |                                      |
|      |          | bank's 6 ps margin.                          |                                          |                                      |
+------+----------+----------------------------------------------+------------------------------------------+--------------------------------------+
| C2   | moderate | The levelling steps are coarse. ICGx8DC is   | Pads are counted in measured rounds,     | scripts/clock_report.sh on the bank  |
|      |          | the largest gate, so a late part on it has   | each correcting its count with the delay | at the tree step, after global route |
|      |          | no stronger master, one BUFx2 pad adds 41 to | that its own pads gave, and the target   | and after routing                    |
|      |          | 54 ps at SS, and a 13-register part on       | is the arrival that nine in ten gates    |                                      |
|      |          | ICGx8DC arrives about 20 ps before a         | and leaves reach, so that few parts stay |                                      |
|      |          | 12-register part on ICGx5 at equal taps.     | late.                                    |                                      |
+------+----------+----------------------------------------------+------------------------------------------+--------------------------------------+
| C3   | moderate | The bank's Liberty view carries only the     | The bank's views carry the mean register | each bank's mean register against    |
|      |          | earliest and the latest clock-tree path, so  | arrival behind the clk pin at each       | the top's in the flat clock report   |
|      |          | a tap padded on either, or on their          | corner beside the Liberty view, and the  |                                      |
|      |          | midpoint, misplaces the bank's mean register | top's balance and ideal-clock placement  |                                      |
|      |          | by 10 to 22 ps against the top's registers.  | read it.                                 |                                      |
+------+----------+----------------------------------------------+------------------------------------------+--------------------------------------+
| C4   | moderate | The budget table bounds only the latest sink | The budget table gives both edges of     | the flat clock report at SS and FF   |
|      |          | and has no rows at FF, for the predictor     | each level's spread, the alignment and   |                                      |
|      |          | SRAMs or for the alignment of the levels, so | the margin for extraction, at SS and FF  |                                      |
|      |          | a design meeting every row can have 105 ps   | (section 8.7 of the specification).      |                                      |
|      |          | of skew.                                     |                                          |                                      |
+------+----------+----------------------------------------------+------------------------------------------+--------------------------------------+
| C5   | moderate | Equivalence proves the gate copies in the    | The spine script stops on a copy whose   | scripts/scan_sim.sh on the routed    |
|      |          | functional mode only, so a copy whose scan   | CLK, ENA or SE net differs from its      | netlists of both levels              |
|      |          | enable were on another net would pass it and | gate's, and the scan shift simulation    |                                      |
|      |          | break its bank's chains in shift.            | runs on the final routed netlists.       |                                      |
+------+----------+----------------------------------------------+------------------------------------------+--------------------------------------+
| C6   | minor    | Scan links between leaves that are about 23  | Hold is repaired in the flow's mode,     | signoff slack, hold in shift at FF,  |
|      |          | ps apart at FF can miss hold by about 5 ps,  | with the scan controls free, so shift    | at both levels                       |
|      |          | since the plan states no leaf order and no   | paths are repaired with the functional   |                                      |
|      |          | shift-mode hold repair.                      | ones, and sign-off times shift hold at   |                                      |
|      |          |                                              | FF.                                      |                                      |
+------+----------+----------------------------------------------+------------------------------------------+--------------------------------------+


The review also worked through points that hold. The band buffers of the
bank sit symmetrically about its spine buffer, the worst clock-pin slew at
TT of the plan's sizes is 39.9 ps against the 60 ps limit, enables driven
by registers keep about 900 ps up to a gate copy, no chain crosses a bank
or a clock, and in the half mode the bank taps and their pads stay in the
always-on south strip.
