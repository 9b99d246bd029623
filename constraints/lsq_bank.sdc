# ============================================================================
# lsq_bank.sdc - bank partition constraints, every mode
# ============================================================================
# Units are ps and fF.

# ============================================================================
# Mode
# ============================================================================

# The flow runs "flow": func timing with scan_en and test_mode left free, so
# that shift paths are timed and repaired with the functional ones.
if {[info exists ::SIGNOFF_MODE]} {
  set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(LSQ_SDC_MODE)]} {
  set sdc_mode $::env(LSQ_SDC_MODE)
} else {
  set sdc_mode flow
}
if {$sdc_mode ni {func shift flow}} {
  error "lsq_bank.sdc: unknown mode $sdc_mode"
}

# ============================================================================
# Clocks
# ============================================================================

if {$sdc_mode eq "shift"} {
  set clk_period 10000
} else {
  set clk_period 1111
}
set ring_period 10000

create_clock -name clk      -period $clk_period  [get_ports clk]
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ============================================================================
# Case analysis
# ============================================================================

# The scan controls are held in each sign-off mode and free in the flow.
if {$sdc_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} elseif {$sdc_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# ============================================================================
# Drivers, loads and derates
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register files have a typical view only, so they carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]

# ============================================================================
# Interfaces
# ============================================================================

# Port budgets are the external part of each path, counted from the mean
# clock arrival at the bank's port registers. They follow from the top-level
# floorplan, with figures read at SS from the LVT views (DFFHQNx1 clock to QN
# about 105 ps at 10 fF, BUFx4 about 48 ps a stage, about 1 ps/um for a
# repeated M4 or M6 wire with 50 um stages).
#
#   Top-side inputs (op_*, flush_*, safe_seq, rsp_credit, bank_odd) are
#   launched by the top's crossbar, flush and safe registers in the west
#   column and cross up to 350 um of the south strip. Clock to Q 105 ps plus
#   350 um of repeated wire with 5% derate is about 470 ps. The bank registers
#   every such input on arrival, which takes a pin buffer and the setup time
#   (about 80 ps). Input delay 700 ps leaves the bank 378 ps and the top
#   230 ps above its estimate.
#
#   Top-side outputs (sq_freed, lq_freed, report_*, rsp_valid, rsp_data,
#   idle) come from flip-flops and end at the top's return and ordering
#   registers. Outside the bank they cross the same 350 um, the east banks'
#   clamp (about 25 ps) and the top's report pick or credit count (about
#   200 ps), about 620 ps with setup. Output delay 750 ps leaves the bank
#   328 ps for clock to Q and its pin buffer (about 150 ps).
#
#   Cache ports pass only the 6 um north strip between the bank's pins and
#   the top's, with a pin buffer and on the east banks a clamp (about 45 ps).
#   The cache budget of 555 ps at the top pins becomes 600 ps at the bank's.
#
#   Hold on the cache inputs is repaired at the top only, against this
#   bank's fast view, because what these inputs need depends on where the
#   bank taps the top's clock trunk (in run T flat timing read them 36 ps
#   worse to 52 ps better than the bank alone). Their earliest arrival is
#   therefore taken 55 ps after the mean. The worst of them without delay
#   cells (cache_rsp_data[31]) reads -38.7 ps at the tree and -46.5 ps
#   routed, so the bank adds none and keeps its 7 ps repair margin.
#
#   The scan ports take the top-side budgets in func. Ring ports keep the
#   top's 4 ns on clk_ring, and in scan shift every port is given 4 ns
#   against the 10 ns clocks.

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival clk_ring]

set top_inputs    [get_ports {op_valid op_data* safe_seq* flush_valid flush_seq* rsp_credit bank_odd}]
set top_outputs   [get_ports {sq_freed* lq_freed* report_valid report_data* rsp_valid rsp_data* idle}]
set cache_inputs  [get_ports {cache_req_credit cache_rsp_valid cache_rsp_data*}]
set cache_outputs [get_ports {cache_req_valid cache_req_data* cache_rsp_credit}]
set ring_inputs   [get_ports {ring_si ring_shift ring_capture scan_in[2]}]
set ring_outputs  [get_ports {ring_so scan_out[2]}]
set scan_controls [get_ports {scan_en test_mode}]
set scan_inputs   [get_ports {scan_in[0] scan_in[1]}]
set scan_outputs  [get_ports {scan_out[0] scan_out[1]}]
set cache_input_min 55

if {$sdc_mode eq "shift"} {

  # Scan shift
  set_input_delay  {*}$core_clock -max 4000 [concat $top_inputs $cache_inputs $scan_controls $scan_inputs]
  set_input_delay  {*}$core_clock -min 0    [concat $top_inputs $scan_controls $scan_inputs]
  set_input_delay  {*}$core_clock -min $cache_input_min $cache_inputs
  set_output_delay {*}$core_clock -max 4000 [concat $top_outputs $cache_outputs $scan_outputs]
  set_output_delay {*}$core_clock -min 0    [concat $top_outputs $cache_outputs $scan_outputs]

} else {

  # Top side, south edge
  set_input_delay  {*}$core_clock -max 700 [concat $top_inputs $scan_inputs]
  set_input_delay  {*}$core_clock -min 0   [concat $top_inputs $scan_inputs]
  set_output_delay {*}$core_clock -max 750 [concat $top_outputs $scan_outputs]
  set_output_delay {*}$core_clock -min 0   [concat $top_outputs $scan_outputs]

  # Every sign-off mode holds scan_en and test_mode, so the flow gives them
  # the whole cycle and asks only for a tree that settles within it.
  if {$sdc_mode eq "flow"} {
    set control_delay 0
  } else {
    set control_delay 700
  }
  set_input_delay  {*}$core_clock -max $control_delay $scan_controls
  set_input_delay  {*}$core_clock -min 0              $scan_controls

  # Cache link, north edge
  set_input_delay  {*}$core_clock -max 600 $cache_inputs
  set_input_delay  {*}$core_clock -min $cache_input_min $cache_inputs
  set_output_delay {*}$core_clock -max 600 $cache_outputs
  set_output_delay {*}$core_clock -min 0   $cache_outputs
}

# Configuration ring and its scan chain
set_input_delay  {*}$ring_clock -max 4000 $ring_inputs
set_input_delay  {*}$ring_clock -min 0    $ring_inputs
set_output_delay {*}$ring_clock -max 4000 $ring_outputs
set_output_delay {*}$ring_clock -min 0    $ring_outputs

# ============================================================================
# Exceptions
# ============================================================================

# The resets are asserted asynchronously and released through the bank's
# reset synchronizers, so their paths are bounded to one core period and
# carry no hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_n rst_ring_n}]

# The bank's status levels reach clk_ring only through two-flop
# synchronizers, so the crossing is bounded to one core period and carries
# no hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_ring]
