# ============================================================================
# pre_grt.tcl - constraints and layer adjustments for global routing
# ============================================================================

source [file join [file dirname [info script]] .. common read_constraints.tcl]

# Layer adjustments
# The platform's 0.25 stays on every layer. A run with M4 and M5 at 0.15 and
# M6 at 0.05 sent more long nets up, through more stacked vias in the band
# of load-queue clock gates 80 um up the core, where both passes put their
# markers; detailed routing then stood at 966 markers after eight passes,
# against 64 after six with 0.25 everywhere (runs/bank_closure.rst). M2 at
# 0.30 or M3 at 0.35 left global routing with overflow.
set_global_routing_layer_adjustment M2-M6 0.25
