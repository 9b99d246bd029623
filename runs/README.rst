.. ==========================================================================
.. README.rst - table of runs
.. ==========================================================================

================
Freight-LSQ runs
================

Each run that decided something has a record beside this table. Figures
are at SS (0.63 V, 100 C) with placement parasitics, 5% derates (10% on
the SRAMs) and 33 ps setup uncertainty; the limit at placement is -55.6 ps.
Hold is not judged before the clock tree. The G runs are the routed
layouts judged by sign-off at SS (setup) and FF (hold) with extracted
parasitics; their DRC column gives the router's final count.

=======================  =========================  ===========  ==========  ==========  =============  =====  ===========  ========================
Run                      Stage reached              WNS (ps)     TNS (ps)    Hold (ps)   Overflow       DRC    Area (um2)   Record
=======================  =========================  ===========  ==========  ==========  =============  =====  ===========  ========================
bank R1, 32 entries      detailed placement         -485.4       -482,534    n/a         n/a            n/a    7,689        bank_trial_placement
bank R3, ABC area        detailed placement         -449.8       -286,820    n/a         n/a            n/a    8,826        bank_trial_placement
bank R4, hierarchical    synthesis                  -571.9 (1)   n/a         n/a         n/a            n/a    7,106        bank_trial_placement
bank R5, 32 entries      detailed placement         -181.4       -129,387    n/a         n/a            n/a    8,200        bank_trial_placement
bank R6, 24 entries      detailed placement         -62.2        -1,068      n/a         n/a            n/a    6,438        bank_trial_placement
bank R7, 24, repair      detailed placement         -5.4         -22.0       n/a         n/a            n/a    6,439        bank_trial_placement
top C2, func             detailed placement         -383.9       -104,780    n/a         GPL 0.0995     n/a    3,955        top_trial_placement
top C3, func, repair     global route               -2.0         -4.8        n/a         0              n/a    3,947        top_trial_placement
top D2, func             detailed placement         -4.1         -13.5       n/a         GPL 0.0997     n/a    4,007        top_trial_placement
top D2, half             detailed placement         +5.9         0.0         n/a         GPL 0.0997     n/a    4,007        top_trial_placement
top E, func              detailed placement         -83.7        -11,980     n/a         GPL 0.194      n/a    3,956        top_trial_placement
top E, half              detailed placement         -56.5        -3,074      n/a         GPL 0.194      n/a    3,956        top_trial_placement
bank R8, 24, link gate   detailed placement         -1.3         -2.3        n/a         n/a            n/a    6,409        bank_trial_placement
top F, func              detailed placement         -2.3         -4.8        n/a         GPL 0.194      n/a    3,947        top_trial_placement
top F, half              detailed placement         +4.3         0.0         n/a         GPL 0.194      n/a    3,947        top_trial_placement
bank G, routed           sign-off, extracted        -87.5        n/a         -23.3       0 (GRT)        0      7,441 (1)    first_full_pass
top G, func, routed      sign-off, extracted        -215.2       n/a         met         0 (GRT)        0      n/a          first_full_pass
top G, half, routed      sign-off, extracted        -71.0        n/a         met         0 (GRT)        0      n/a          first_full_pass
bank H, rebuilt          global route               +0.1 (2)     n/a         met (2)     0              n/a    n/a          bank_closure
top C, func              global route               -265.6 (3)   n/a         +9.3 (3)    0              n/a    n/a          top_closure
top C, half              global route               -165.2 (3)   n/a         +9.3 (3)    0              n/a    n/a          top_closure
bank J, rebuilt          detailed route, pass 40    -0.1 (2)     n/a         -8.3 (2)    0              2      n/a          bank_closure
top D, func              global route               -90.2 (4)    n/a         +14.3 (4)   0              n/a    n/a          top_closure
top D, half              global route               -54.2 (4)    n/a         +14.3 (4)   0              n/a    n/a          top_closure
bank K, routed           sign-off, extracted        -96.3        -6,420      -9.1        0 (GRT)        0      6,799.2 (1)  bank_closure
bank L, routed           sign-off, extracted        -37.0        -827        -3.3        0 (GRT)        0      6,910.5 (1)  bank_closure
bank N, routed           sign-off, extracted        -23.8        -31         -6.8        0 (GRT)        0      6,952.2 (1)  bank_closure
bank O, routed           sign-off, extracted        -2.3         -4          -0.9        0 (GRT)        0      n/a          bank_closure
top K, func              global route               -94.0 (4)    n/a         +11.8 (4)   0              n/a    n/a          top_closure
top K, half              global route               -49.6 (4)    n/a         +11.8 (4)   0              n/a    n/a          top_closure
bank O, ECO rounds       sign-off, extracted        +3.8         0           +3.0        0 (GRT)        19     n/a          bank_closure (5)
bank O2, ECO, routed     sign-off, extracted        +2.4         0           +2.3        0 (GRT)        0      6,983.7 (1)  bank_closure
top P, func              global route               -68.1 (4)    n/a         +3.5 (4)    0              n/a    n/a          top_closure
top P, half              global route               -39.5 (4)    n/a         +3.5 (4)    0              n/a    n/a          top_closure
top P, func, routed      sign-off, extracted        -32.4        n/a         -10.5       0 (GRT)        0      n/a          top_closure
top P, half, routed      sign-off, extracted        -16.4        n/a         -10.5       0 (GRT)        0      n/a          top_closure
top Q, func              global route               -17.5 (4)    n/a         +13.1 (4)   0              n/a    n/a          top_closure
top Q, half              global route               -17.5 (4)    n/a         +13.1 (4)   0              n/a    n/a          top_closure
top R, func              global route               -17.4 (4)    n/a         +14.0 (4)   0              n/a    n/a          top_closure
top R, half              global route               +2.9 (4)     n/a         +14.0 (4)   0              n/a    n/a          top_closure
top R, func, routed      sign-off, extracted        -76.8        n/a         -2.8        0 (GRT)        0      n/a          top_closure
top R, half, routed      sign-off, extracted        -21.8        n/a         -2.8        0 (GRT)        0      n/a          top_closure
top S, func              global route               +4.2 (4)     n/a         +14.1 (4)   0              n/a    n/a          top_closure
top S, func, routed      detailed route (7)         -46.8        -968        -2.1        0 (GRT)        0      n/a          top_closure
top S, ECO, func         sign-off, extracted        -4.0         -25         +4.8        0 (GRT)        0      4,952 (6)    top_closure
top S, ECO, half         sign-off, extracted        -4.0         -25         +4.8        0 (GRT)        0      4,952 (6)    top_closure
top S, eco_route, func   sign-off, extracted        +3.4         0           +4.3        0 (GRT)        0      4,952 (6)    top_closure
top S, eco_route, half   sign-off, extracted        +4.7         0           +4.3        0 (GRT)        0      4,952 (6)    top_closure
bank, release 1.0        sign-off, extracted        -6.0         -6          +2.4        0 (GRT)        0      6,987.1 (1)  release_1_0
top, release 1.0, func   sign-off, extracted        -4.6         -9          +5.5        0 (GRT)        0      4,940 (6)    release_1_0
top, release 1.0, half   sign-off, extracted        -1.4         -3          +5.5        0 (GRT)        0      4,940 (6)    release_1_0
bank T, ECO, routed      sign-off, extracted        +3.9         0           +2.2        0 (GRT)        0      6,988.7 (1)  bank_closure
top T, func, routed      detailed route (8)         -38.4        -1,019      +1.5        0 (GRT)        0      n/a          top_closure
top T, eco_route, func   sign-off, extracted        +3.4         0           +3.6        0 (GRT)        0      4,930 (6)    top_closure
top T, eco_route, half   sign-off, extracted        +3.4         0           +3.6        0 (GRT)        0      4,930 (6)    top_closure
bank, release 1.1        sign-off, extracted        +3.9         0           +2.2        0 (GRT)        0      6,988.7 (1)  release_1_1
top, release 1.1, func   sign-off, extracted        +3.4         0           +3.6        0 (GRT)        0      4,930 (6)    release_1_1
top, release 1.1, half   sign-off, extracted        +3.4         0           +3.6        0 (GRT)        0      4,930 (6)    release_1_1
bank U, spine, routed    detailed route (9)         -48.8 (11)   n/a         -14.8       0 (GRT)        0      n/a          bank_closure
bank V, ECO, routed      sign-off, extracted        +3.3         0           +6.1        0 (GRT)        0      6,944.0 (1)  bank_closure
top V, eco_route, func   sign-off, extracted        +11.4        0           +3.2        0 (GRT)        0      4,943 (6)    top_closure
bank W, ECO, routed      ECO report (10)            -19.2        -68         +0.3        0 (GRT)        0      n/a          bank_closure
bank X, ECO, routed      sign-off, extracted        +3.2         0           +6.1        0 (GRT)        0      6,919.2 (1)  bank_closure
top X, eco, func         ECO report (12)            -8.0         -95         +0.1        0 (GRT)        0      n/a          top_closure
bank, release 1.2        sign-off, extracted        +3.1         n/a         +4.5        0 (GRT)        0      n/a          release_1_2
bank Y, ECO, routed      sign-off, extracted        +3.1         0           +4.5        0 (GRT)        0      6,907.9 (1)  release_1_2
top Y, func              global route (13)          -19.5        -175        +14.1       0              n/a    n/a          release_1_2
bank Y, slew ECO         sign-off, extracted (14)   +3.8         n/a         +6.1        0 (GRT)        0      6,908.0 (1)  release_1_2
top Y, func, routed      detailed route (8)         -41.5        n/a         -1.5        0 (GRT)        0      n/a          release_1_2
top Y, eco, func         ECO report (15)            +0.1         n/a         +2.6        0 (GRT)        0      n/a          release_1_2
top Y, eco_route, func   ECO report (15)            -9.0         -30.3       +5.4        0 (GRT)        0      n/a          release_1_2
bank Z, slew ECO         sign-off, extracted        +3.8         0           +6.1        0 (GRT)        0      6,908.0 (1)  run_z
top Z, func, routed      detailed route (8)         -41.5        -2,757      -1.5        0 (GRT)        0      n/a          run_z
top Z, eco, func         ECO report (15)            +0.1         0           +2.6        0 (GRT)        0      n/a          run_z
top Z, eco_route, func   ECO report (15)            -9.0         -30.3       +5.4        0 (GRT)        0      n/a          run_z
bank AA, slew ECO        sign-off, extracted        +3.8         0           +6.1        0 (GRT)        0      6,908.0 (1)  run_aa
top AA, patch_whole      ECO report (16)            -17.2        -27.3       +6.0        0 (GRT)        0      n/a          run_aa
bank AB, slew ECO        sign-off, extracted        +3.8         0           +6.1        0 (GRT)        0      6,908.0 (1)  run_ab
top AB, func, routed     detailed route (8)         -41.5        -2,757      -1.5        0 (GRT)        0      n/a          run_ab
top AB, eco, func        ECO report (15)            +0.1         0           +2.6        0 (GRT)        0      n/a          run_ab
top AB, eco_patch        late ECO session (17)      -10.2        n/a         -1.1        0 (GRT)        22     n/a          run_ab
top AB, patch_whole      ECO report (15)            -1.1         -1.1        +3.0        0 (GRT)        0      n/a          run_ab
top AB, patch_whole      sign-off, extracted (18)   +1.1         0           +5.9        0 (GRT)        0      4,926.9      run_ab
top AB, eco_drc          sign-off, extracted (19)   +1.1         0           +5.9        0 (GRT)        0      4,926.9      run_ab
bank AC, slew ECO        ECO report (15)            +3.8         0.0         n/a         0 (GRT)        n/a    n/a          run_ac
top AC, func             detailed placement         -18.3        -22.0       n/a         n/a            n/a    n/a          run_ac
top AC, half             detailed placement         +20.0        n/a         n/a         n/a            n/a    n/a          run_ac
bank AC, slew ECO        sign-off, extracted        +3.8         0           +6.1        0 (GRT)        0      6,908.0 (1)  run_ac
top AC, patch_whole      ECO report (15)            -1.1         -1.1        +3.0        0 (GRT)        0      n/a          run_ac
top AC, eco_drc          ECO report (15)            -1.1         -1.1        +3.0        0 (GRT)        0      n/a          run_ac
=======================  =========================  ===========  ==========  ==========  =============  =====  ===========  ========================

(1) At synthesis, without wires, against -269.7 ps for the flat synthesis
of the same RTL; for runs G, K, L, N, O2, V, Y, Z, AA, AB and AC, the bank's whole cell area as sign-off gives it.
(2) The repair tool's figure on global-route parasitics after its own
repair, all modes together.
(3) Single-corner sessions on the flow's global-route SPEF, on views of
run G's bank.
(4) Single-corner sessions on the flow's global-route SPEF
(``scripts/stage_timing.sh``); run D on views of run G's bank after the
return buffer change (0e5834b), top run K on views of bank run K, top run
P on views of bank run O, top run Q on views of the bank's ECO and top
run R on views of bank run O2. A first reading of run D
with every wire at zero delay (-80.6 and +1.5 ps setup, -76.6 ps hold) is
withdrawn (top_closure, section 4).
(5) Violations of sign-off's routing check beside the ECO's kept wiring;
the router itself ended with no marker (bank_closure, section 12).
(6) The top's own standard cells without taps, fillers and decaps
(``scripts/slvt_share.py``).
(7) Single-corner sessions on the routed SPEF before the ECO
(``scripts/stage_timing.sh``).
(8) The flow's extraction before the ECO, as the ECO's report reads it
in func.
(9) ``scripts/stage_timing.sh`` in func on the flow's extraction before
the ECO, with the constraints of 3896050; the band nets' wide rule was
taken off by hand before detailed routing (runs/bank_closure.rst,
section 14).
(10) The ECO's own report on the flow's extraction, in func, after its
whole route and threshold swaps (runs/bank_closure.rst, section 16).
(12) The threshold ECO's own report on the flow's extraction, in func;
the routed round after it stopped on a crash of ``repair_timing``
(runs/top_closure.rst, section 14).

Areas are standard-cell areas of the level's own cells (the top's exclude
the banks and SRAMs). Bank runs R1 to R5 are at 32 store entries, R6 and
R7 at 24; the top's C and D runs used views of the 32-entry bank and run E
views of the 24-entry bank (run R7), and run F views of run R8. The sizing runs are in sizing.rst.
(13) The repair tool's figures at the end of the flow's global-route
repair, func at SS for setup (end-point TNS) and FF for hold.
(14) The figures that the bank's ``signoff run --record`` wrote into
signoff.csv; its verdict line was lost with the build machine
(release_1_2, section 6).
(15) The ECO's own report on the flow's extraction, in func, after the
swaps of its last pass (release_1_2, section 6; run_z, section 4).
(16) The late ECO routed whole (``eco_patch_whole``) on the routed ECO
round's database: its own report on the flow's extraction, in func,
after the whole route; its first threshold pass left the same -17.2 ps,
and the run ended before its other passes (run_aa, section 4).
(17) The late ECO's session on the threshold ECO's final extraction,
before its mends; the DRC column gives the markers that its second
routing round left beside the kept wiring (run_ab, section 4).
(18) func at SS; half +1.4 ps. Sign-off failed on one DRC marker of the
kit's deck (V1.S.2), which the router does not check (run_ab, section 6).
(19) func at SS; half +1.4 ps. SIGNOFF PASS, 29 items, after the metal
ECO that moved the one via at the V1.S.2 marker (run_ab, section 8).
