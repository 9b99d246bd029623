# ============================================================================
# freight_lsq.sdc - top-level constraints, every mode
# ============================================================================
# Units are ps and fF. The port budgets are the specification's, counted from
# the mean clock arrival at the port registers.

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
if {$sdc_mode ni {func half shift flow}} {
  error "freight_lsq.sdc: unknown mode $sdc_mode"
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
if {$sdc_mode in {func half}} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} elseif {$sdc_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# Half capacity is held on the ring's update registers (half_mode, clamp2,
# clamp3 and the north copies of the clamps) and on the interleave mode that
# the core clock has applied. The registers are found by their RTL names.
# ASAP7 flops drive QN only, so an output held for a set bit is held at 0.
if {$sdc_mode eq "half"} {
  foreach {pattern value} {
    {u_ring_top.config_bits[0]*}  1
    {u_ring_top.config_bits[1]*}  1
    {u_ring_top.config_bits[2]*}  1
    {u_ring_top.north_pass[0]*}   0
    {u_ring_top.north_pass[1]*}   0
    {u_power_control.mode_half*}  1
  } {
    set register [get_cells $pattern]
    if {[llength $register] != 1} {
      error "freight_lsq.sdc: $pattern matches [llength $register] registers"
    }
    set output [get_pins -of_objects $register -filter "direction == output"]
    set level  [expr {[get_property $output lib_pin_name] eq "QN" ? 1 - $value : $value}]
    # Half capacity: east clamps enabled and the two-bank interleave applied
    set_case_analysis $level $output
  }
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

# The predictor SRAMs have a typical view only, so they carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ============================================================================
# Interfaces
# ============================================================================

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival clk_ring]

# Chain 2 of the top and of each bank runs on clk_ring.
set ring_chains {2 5 8 11 14}
set ring_scan_in  {}
set ring_scan_out {}
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  if {$chain in $ring_chains} {
    lappend ring_scan_in  "scan_in\[$chain\]"
    lappend ring_scan_out "scan_out\[$chain\]"
  } else {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
  }
}

set fabric_inputs  [get_ports {op0_valid op0_data* op1_valid op1_data* rsp0_ready rsp1_ready squash_ready}]
set fabric_outputs [get_ports {op0_ready op1_ready op_head* op_safe* rsp0_valid rsp0_data* rsp1_valid rsp1_data* squash_valid squash_data*}]
set cache_inputs   [get_ports {cache*_req_credit cache*_rsp_valid cache*_rsp_data*}]
set cache_outputs  [get_ports {cache*_req_valid cache*_req_data* cache*_rsp_credit}]
set ring_inputs    [get_ports [concat {ring_si ring_shift ring_capture ring_update} $ring_scan_in]]
set ring_outputs   [get_ports [concat {ring_so} $ring_scan_out]]
set scan_controls  [get_ports {scan_en test_mode}]
set scan_inputs    [get_ports $core_scan_in]
set scan_outputs   [get_ports $core_scan_out]

if {$sdc_mode eq "shift"} {

  # Scan shift
  set_input_delay  {*}$core_clock -max 4000 [concat $fabric_inputs $cache_inputs $scan_controls $scan_inputs]
  set_input_delay  {*}$core_clock -min 0    [concat $fabric_inputs $cache_inputs $scan_controls $scan_inputs]
  set_output_delay {*}$core_clock -max 4000 [concat $fabric_outputs $cache_outputs $scan_outputs]
  set_output_delay {*}$core_clock -min 0    [concat $fabric_outputs $cache_outputs $scan_outputs]

} else {

  # The flow reads this file once the tree is built, with placement
  # parasitics, and keeps the reference register chosen then to the end.
  # Sign-off chooses it again on the routed layout. In top run P the two
  # registers differed (a dispatch payload register in the flow, a
  # predictor wait register at sign-off), and fabric inputs that the flow
  # had repaired to +15 ps of hold on global-route parasitics read -10.5 ps
  # at sign-off (FF). The flow therefore takes the data inputs' earliest
  # arrival LSQ_PORT_HOLD_MARGIN ps earlier than the sign-off modes do.
  # Their setup budgets leave over 500 ps for the hold buffers.
  if {$sdc_mode eq "flow" && [info exists ::env(LSQ_PORT_HOLD_MARGIN)]} {
    set input_min [expr {-$::env(LSQ_PORT_HOLD_MARGIN)}]
  } else {
    set input_min 0
  }

  # Fabric, west edge
  set_input_delay  {*}$core_clock -max 500 $fabric_inputs
  set_input_delay  {*}$core_clock -min $input_min $fabric_inputs
  set_output_delay {*}$core_clock -max 450 $fabric_outputs
  set_output_delay {*}$core_clock -min 0   $fabric_outputs

  # Cache links, north edge
  # The top alone repairs hold on the cache inputs, for both levels. The
  # bank's views carry none of the bank's derates in their hold checks, and
  # the mean over both levels' registers sits 3.5 ps before the top's own,
  # so flat timing of run T read every cache input 12.8 to 15.9 ps worse
  # than the top does with the views (FF). Their earliest arrival is
  # therefore taken 20 ps earlier, or by the flow's port margin where that
  # is larger.
  set cache_input_min [expr {min($input_min, -20)}]
  set_input_delay  {*}$core_clock -max 555 $cache_inputs
  set_input_delay  {*}$core_clock -min $cache_input_min $cache_inputs
  set_output_delay {*}$core_clock -max 555 $cache_outputs
  set_output_delay {*}$core_clock -min 0   $cache_outputs

  # Scan ports, south edge
  set_input_delay  {*}$core_clock -max 500 $scan_inputs
  set_input_delay  {*}$core_clock -min $input_min $scan_inputs
  set_output_delay {*}$core_clock -max 450 $scan_outputs
  set_output_delay {*}$core_clock -min 0   $scan_outputs

  # Every sign-off mode holds scan_en and test_mode, so the flow gives them
  # the whole cycle and asks only for a tree that settles within it.
  if {$sdc_mode eq "flow"} {
    set control_delay 0
  } else {
    set control_delay 500
  }
  set_input_delay  {*}$core_clock -max $control_delay $scan_controls
  set_input_delay  {*}$core_clock -min 0              $scan_controls
}

# Configuration ring and its scan chains, south edge
set_input_delay  {*}$ring_clock -max 4000 $ring_inputs
set_input_delay  {*}$ring_clock -min 0    $ring_inputs
set_output_delay {*}$ring_clock -max 4000 $ring_outputs
set_output_delay {*}$ring_clock -min 0    $ring_outputs

# ============================================================================
# Exceptions
# ============================================================================

# The resets are asserted asynchronously and released through reset
# synchronizers in each domain, so their paths are bounded to one core
# period and carry no hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_n rst_ring_n}]

# Status levels reach clk_ring through two-flop synchronizers, so the
# crossing is bounded to one core period and carries no hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_ring]

# The ring's update registers reach clk through two-flop synchronizers or
# are static settings changed only while the block is drained, so the
# crossing is bounded to one core period and carries no hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk]
