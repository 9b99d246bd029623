# ============================================================================
# hold_branches.tcl - hold repair on the short branch of a path
# ============================================================================

# repair_timing -hold buffers an endpoint's own pin, so a hold miss whose
# endpoint is also setup-critical (an SRAM address behind a wide mux, say)
# stays open once hold repair keeps a setup margin. This repair walks the
# worst hold path back from its endpoint and delays the first input pin whose
# setup slack covers the delay cell at the slow corner, so only the short
# branch is lengthened.

proc lsq_repair_hold_branches { args } {
  sta::parse_key_args "lsq_repair_hold_branches" args \
    keys {-setup_margin -max_rounds -slow_factor -cells -parasitics} flags {}
  array set option {
    -setup_margin 20.0
    -max_rounds   8
    -slow_factor  3.0
    -cells        {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
    -parasitics   placement
  }
  array set option [array get keys]
  set setup_margin $option(-setup_margin)
  set max_rounds   $option(-max_rounds)
  set slow_factor  $option(-slow_factor)
  set cells        $option(-cells)
  set parasitics   $option(-parasitics)

  # Fast-corner delay of each cell, low on purpose: an endpoint that is
  # still short gets another cell in the next round.
  set fast_delay [dict create]
  set guess 10.0
  foreach cell $cells {
    dict set fast_delay $cell $guess
    set guess [expr { $guess + 6.0 }]
  }

  set repairs 0
  set skipped [dict create]
  for {set round 1} {$round <= $max_rounds} {incr round} {
    # Path objects do not outlive the next timing update, so each path is
    # read into names first.
    set misses {}
    foreach path_end [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
      set names {}
      foreach point [lrange [get_property $path_end points] 1 end] {
        set pin [get_property $point pin]
        if { [get_property $pin direction] eq "input" && ![get_property $pin is_hierarchical] } {
          lappend names [get_full_name $pin]
        }
      }
      lappend misses [list [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack] $names]
    }

    set targets [dict create]
    foreach miss $misses {
      lassign $miss endpoint slack names
      if { [dict exists $skipped $endpoint] } {
        continue
      }

      # Smallest cell that covers the miss, or the largest one
      set need [expr { -$slack + 1.0 }]
      set chosen [lindex $cells end]
      foreach cell $cells {
        if { [dict get $fast_delay $cell] >= $need } {
          set chosen $cell
          break
        }
      }
      set cost [expr { $slow_factor * [dict get $fast_delay $chosen] }]

      # First input pin back from the endpoint with setup room for the cell
      set target ""
      foreach name [lreverse $names] {
        set pin [get_pins $name]
        set setup [get_property $pin slack_max]
        if { $setup >= $setup_margin + $cost } {
          set target $name
          break
        }
      }
      if { $target eq "" } {
        dict set skipped $endpoint $slack
        continue
      }
      if { ![dict exists $targets $target] } {
        dict set targets $target $chosen
      }
    }
    if { [dict size $targets] == 0 } {
      break
    }

    dict for {target chosen} $targets {
      insert_buffer -buffer_cell $chosen -load_pins [get_pins $target] -location [lsq_pin_location $target] \
        -buffer_name lsq_hold_branch_$repairs -net_name lsq_hold_branch_net_$repairs
      incr repairs
    }
    if { $parasitics ne "none" } {
      estimate_parasitics -$parasitics
    }
    puts "hold branches: round $round, [dict size $targets] delay cells"
  }

  # An endpoint skipped in an early round may have been mended by a branch
  # cell that another endpoint received, so the list is read again.
  set left 0
  dict for {endpoint slack} $skipped {
    set now [get_property [get_pins $endpoint] slack_min]
    if { $now < 0.0 } {
      puts [format "hold branches: no setup room at %s (%.1f ps)" $endpoint $now]
      incr left
    }
  }
  puts "hold branches: $repairs delay cells inserted, $left endpoints left without setup room"
  return $repairs
}

proc lsq_pin_location { pin_name } {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  if { $iterm eq "NULL" } {
    error "hold branches: no instance pin $pin_name"
  }
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
}
