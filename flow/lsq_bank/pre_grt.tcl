# ============================================================================
# pre_grt.tcl - constraints and layer adjustments for global routing
# ============================================================================

source [file join [file dirname [info script]] .. common read_constraints.tcl]

# Layer adjustments
# With the platform's 0.25 on every layer, global routing filled M2 to 66%
# and M3 to 75% while M6 carried 15%, and detailed routing spent 100 minutes
# on its first three passes, two thirds of its markers on M2. M2 and M3 stay
# at 0.25, since 0.30 on M2 or 0.35 on M3 left global routing with overflow,
# and the upper layers are opened to take more of the long nets. The placer
# has read the platform's setting by then, so cells are not spread for
# these.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.05
