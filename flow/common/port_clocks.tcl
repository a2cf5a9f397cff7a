# ============================================================================
# port_clocks.tcl
# Clock delays for port registers far ahead of the mean
# ============================================================================

# Port budgets count from the mean clock arrival of all registers of a
# clock, and the port skew limit is 50 ps: each port register's clock must
# lie within it of that mean. A port register clocked more than
# PORT_SKEW_MARGIN ahead of the mean (the last flop of scan chain 1, 57 ps
# in run 74) gets delay buffers ahead of its clock pin. A late register
# cannot be mended this way and is only counted. The caller defines
# refresh_parasitics, which sets the parasitics again after each buffer.
proc clock_arrival { pin } {
  # The arrivals are found again after a netlist change
  sta::find_timing
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}

# Port registers capture from an input or launch to an output, the ends
# of the scan chains among them. The scan enable and test mode reach every
# flop and are left out.
proc port_register_clocks {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[lsearch -exact {scan_en test_mode} [get_full_name $port]] < 0} {
      lappend inputs $port
    }
  }
  set cells [concat \
    [sta::get_fanout -from $inputs -endpoints_only -only_cells -flat] \
    [sta::get_fanin -to [all_outputs] -startpoints_only -only_cells -flat]]
  set clocks [dict create]
  foreach cell $cells {
    set name [get_full_name $cell]
    # A clock gate's enable is a gating check, not a port register
    if {[string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    set pin [get_pins -quiet $name/CLK]
    if {$pin eq "" || [dict exists $clocks $name]} {
      continue
    }
    set arrival [clock_arrival $pin]
    if {$arrival ne ""} {
      dict set clocks $name [list $pin $arrival [get_name [lindex [get_property $pin clocks] 0]]]
    }
  }
  return $clocks
}

if {[info exists ::env(PORT_SKEW_MARGIN)]} {
  set skew_margin $::env(PORT_SKEW_MARGIN)
  set clocks [port_register_clocks]
  if {![dict size $clocks]} {
    error "port_clocks: no port register with a clock arrival"
  }
  # The mean is taken for each clock over all its registers, as sign-off
  # takes it, not only over the port registers: in run 119's tree step the
  # port registers' mean was 503.4 ps and that of all registers 520.0 ps,
  # so the retire register's 144 flops, on one gated branch, read about
  # 20 ps ahead and got no delay, while sign-off read them up to 61.2 ps
  # ahead on the routed walker
  set counts [dict create]
  foreach entry [dict values $clocks] {
    dict incr counts [lindex $entry 2]
  }
  set means [dict create]
  dict for {clock count} $counts {
    set total 0.0
    set registers 0
    foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival ne "" && $arrival ne "INF" && $arrival ne "-INF"} {
        set total [expr {$total + $arrival}]
        incr registers
      }
    }
    if {!$registers} {
      error "port_clocks: no register clock arrival on $clock"
    }
    dict set means $clock [expr {$total / $registers}]
    puts [format "port_clocks: %d port registers on %s, mean clock arrival of its %d registers %.1f ps" \
      $count $clock $registers [dict get $means $clock]]
  }

  set micron [$block getDbUnitsPerMicron]
  set delayed 0
  set late    0
  dict for {name entry} $clocks {
    lassign $entry pin arrival clock
    set mean [dict get $means $clock]
    if {$arrival > $mean + $skew_margin} {
      incr late
      continue
    }
    set count 0
    while {$arrival < $mean - $skew_margin && $count < 4} {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list $pin] \
        -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] \
        -buffer_name port_clock_delay_${delayed}_$count -net_name port_clock_net_${delayed}_$count
      refresh_parasitics
      set before $arrival
      set arrival [clock_arrival $pin]
      if {$arrival eq ""} {
        error "port_clocks: no clock arrival at $name/CLK after its delay buffer"
      }
      puts [format "port_clocks: %s clock %.1f to %.1f ps against the mean %.1f" $name $before $arrival $mean]
      incr count
    }
    if {$count} {
      incr delayed
    }
  }
  puts "port_clocks: $delayed port registers delayed, $late clocked more than $skew_margin ps after the mean"
}

