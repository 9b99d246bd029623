# ============================================================================
# flat_timing.tcl - one mode and corner of the flat top in sta
# ============================================================================

set top_netlist   $::env(FLAT_TOP_NETLIST)
set bank_netlist  $::env(FLAT_BANK_NETLIST)
set corner        $::env(FLAT_CORNER)
set mode          $::env(SIGNOFF_MODE)
set sdc_file      $::env(FLAT_SDC)
set report_dir    $::env(FLAT_REPORT_DIR)
set liberty_dir   $::env(FLAT_LIBERTY_DIR)

# ============================================================================
# Libraries
# ============================================================================

set corner_tags {slow SS fast FF}
if {![dict exists $corner_tags $corner]} {
  error "flat_timing: corner $corner is neither slow nor fast"
}
set tag [dict get $corner_tags $corner]

# The kit's timing groups from output ports, as the platform suppresses them
suppress_msg 1212

# Library releases as the platform's configuration lists them
set releases {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach flavor {L R SL} {
  dict for {group release} $releases {
    set stem $liberty_dir/asap7sc7p5t_${group}_${flavor}VT_${tag}_nldm_$release
    set files [glob -nocomplain $stem.lib $stem.lib.gz]
    if {[llength $files] != 1} {
      error "flat_timing: no single library for $stem"
    }
    read_liberty [lindex $files 0]
  }
}

# The SRAM and register file have a typical view only, read at both corners.
foreach macro {fakeram_256x64 fakeregfile_32x46} {
  set view $liberty_dir/$macro.lib
  if {![file exists $view]} {
    error "flat_timing: no view $view"
  }
  read_liberty $view
}

# ============================================================================
# Netlists
# ============================================================================

read_verilog $bank_netlist
read_verilog $top_netlist
link_design freight_lsq

set banks {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "lsq_bank"} {
    lappend banks [get_full_name $cell]
  }
}
if {[llength $banks] != 4} {
  error "flat_timing: [llength $banks] lsq_bank instances, not 4"
}

# ============================================================================
# Parasitics
# ============================================================================

if {$::env(FLAT_TOP_SPEF) ne ""} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach bank $banks {
    read_spef -path $bank $::env(FLAT_BANK_SPEF)
  }
  set parasitics "extracted"
} else {
  set parasitics "none (pin loads only)"
}

# ============================================================================
# Constraints
# ============================================================================

if {$::env(FLAT_PROPAGATED)} {
  set ::clock_tree_built 1
}
read_sdc $sdc_file

# The bank's register files carry 10% in the bank's own constraints, which
# the top's do not repeat.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]

# ============================================================================
# Reports
# ============================================================================

set stem $report_dir/${mode}_$corner
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $stem.setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $stem.hold.rpt
check_setup -verbose > $stem.check_setup.rpt
if {$parasitics eq "extracted"} {
  report_parasitic_annotation > $stem.annotation.rpt
}

puts "flat_timing: mode $mode corner $corner, [llength $banks] banks, parasitics $parasitics, clocks [expr {$::env(FLAT_PROPAGATED) ? "propagated" : "ideal"}]"
report_units
report_worst_slack -max -digits 2
report_tns -max -digits 2
report_worst_slack -min -digits 2
report_tns -min -digits 2
puts "flat_timing: done"
