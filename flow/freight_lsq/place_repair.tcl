# ============================================================================
# place_repair.tcl - setup repair of the placed top, func mode
# ============================================================================

# Placement alone leaves the top short of the placement margin (the static
# clamp enables fan out to some 270 clamps of each east bank), so setup is
# repaired before the placed database is saved. The repair reads the SDC in
# func mode, kept to the end of this session: in the flow's own mode, with
# the scan controls free, the ring chains' scan outputs ask for about
# -3.2 ns that no repair can give.
set ::env(LSQ_SDC_MODE) func
source [file join [file dirname [info script]] read_constraints.tcl]
estimate_parasitics -placement

# Pin swaps and clones are left out, since either reconnects an east clamp
# whose input net may not be touched (ODB-0373 on bank_north_raw). The
# flow's SKIP_PIN_SWAP and SKIP_GATE_CLONING do not reach this hook.
set repair_options {-skip_pin_swap -skip_gate_cloning}
repair_timing -setup -setup_margin 0 -repair_tns 100 {*}$repair_options

source [file join [file dirname [info script]] clamp_hold.tcl]
lsq_hold_clamps PLACED
detailed_placement
lsq_hold_clamps FIRM
check_placement -verbose
estimate_parasitics -placement
global_connect
