# ============================================================================
# place_report.tcl - placed setup at SS against the period
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr { [info exists ::env(PLACE_STAGE)] ? $::env(PLACE_STAGE) : "3_place" }]
load_design $stage.odb 3_place.sdc

# The SDC written between stages drops the derates, so the project's file is
# read again when the flow names it.
if { [info exists ::env(LSQ_SDC_FILE)] } {
  read_sdc $::env(LSQ_SDC_FILE)
}
estimate_parasitics -placement

# Limit
# Placement is judged at 5% of the core period, the margin that clock tree
# and routing have been seen to take back or spend.
set period [get_property [get_clocks clk] period]
set limit  [expr { -0.05 * $period }]
set wns    [worst_slack -max]
set tns    [total_negative_slack -max]

set violations [sta::endpoint_violation_count max]

# Area
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER} } {
    continue
  }
  incr cells
  set cell_area [expr { $cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
}

set mode [expr { [info exists ::env(LSQ_SDC_MODE)] ? $::env(LSQ_SDC_MODE) : "flow" }]
puts "placement judgement of $stage (mode $mode, slow corner, placement parasitics)"
puts [format "  %-28s %10.1f ps" "clk period" $period]
puts [format "  %-28s %10.1f ps" "WNS limit" $limit]
puts [format "  %-28s %10.1f ps" "WNS" $wns]
puts [format "  %-28s %10.1f ps" "TNS" $tns]
puts [format "  %-28s %10d" "violating endpoints" $violations]
puts [format "  %-28s %10d" "standard cells" $cells]
puts [format "  %-28s %10.1f um2" "standard cell area" $cell_area]

# Worst paths
report_checks -path_delay max -scenes slow -group_path_count 10 -format end
report_checks -path_delay max -scenes slow -fields {capacitance slew fanout} -digits 1

# Worst paths at the bank boundary
set banks [get_cells -quiet -filter "ref_name == lsq_bank" *]
if { [llength $banks] } {
  set bank_pins [get_pins -of_objects $banks]
  report_checks -path_delay max -scenes slow -to $bank_pins -group_path_count 5 -format end
  report_checks -path_delay max -scenes slow -from $bank_pins -group_path_count 5 -format end
}

if { $wns < $limit } {
  puts [format "FAIL: WNS %.1f ps is below the limit of %.1f ps" $wns $limit]
  exit 1
}
puts [format "PASS: WNS %.1f ps is within the limit of %.1f ps" $wns $limit]
