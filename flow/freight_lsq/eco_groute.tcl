# ============================================================================
# eco_groute.tcl - fresh global routes ahead of the routed ECO round
# ============================================================================
#
# The routed round (eco_route) works on the threshold ECO's database, whose
# guides are those of the flow's global route stage: cells that the hold
# repair after global routing moved keep guides that miss their pins, and
# in run X repair_timing stopped on that database with signal 11 in the
# global router's callback during its first resize (and, with its moves
# limited, in the router's pin positions during a buffering move). The
# resizer works on the global router's routes in that session, which it
# loads from the database's guides.
#
# This step gives the round a database whose every net is known to the
# global router and guided to its present pins: it takes the wires and
# guides of every signal net off and routes the block globally again with
# the flow's settings. The wires are not needed: the round reads its
# parasitics from the threshold ECO's SPEF, and routes the block whole again
# from its guides after the repair.
#
# Inputs: LSQ_ECO_ODB (the threshold ECO's routed database); output:
# $RESULTS_DIR/6_0_eco_groute.odb.

source $::env(SCRIPTS_DIR)/load.tcl

if {![env_var_exists_and_non_empty LSQ_ECO_ODB] || ![file exists $::env(LSQ_ECO_ODB)]} {
  error "LSQ_ECO_ODB names no routed database"
}
log_cmd read_db $::env(LSQ_ECO_ODB)
set block [ord::get_db_block]

# Nothing may ask the global router for its routes before the guides are
# off: it reads them from the database once, at the first question.
set wires 0
set guided 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr wires
  }
  if {[llength [$net getGuides]]} {
    $net clearGuides
    incr guided
  }
}
puts "ECO: wires of $wires nets and guides of $guided nets taken off"
if {[grt::have_routes]} {
  error "the global router still holds routes after every guide was taken off"
}

# The flow's settings of its global route stage (floorplan's layer
# adjustment, the stage's pin access and arguments).
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  log_cmd source $::env(FASTROUTE_TCL)
} else {
  log_cmd set_global_routing_layer_adjustment \
    $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
  log_cmd set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
set pin_access_args {}
if {[env_var_exists_and_non_empty VIA_IN_PIN_MIN_LAYER]} {
  lappend pin_access_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
}
if {[env_var_exists_and_non_empty VIA_IN_PIN_MAX_LAYER]} {
  lappend pin_access_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
}
log_cmd pin_access {*}$pin_access_args
log_cmd global_route {*}$::env(GLOBAL_ROUTE_ARGS) \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_groute.rpt

# Every signal net with more than one pin must now have guides; a net left
# without them would be unknown to the router in the repair's session.
set unguided {}
set nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  incr nets
  if {![llength [$net getGuides]] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided]} {
  error "[llength $unguided] nets have no guides after global routing, the first [lrange $unguided 0 9]"
}
puts "ECO: $nets signal nets, every one with more than one pin guided"

log_cmd write_db $::env(RESULTS_DIR)/6_0_eco_groute.odb
exit
