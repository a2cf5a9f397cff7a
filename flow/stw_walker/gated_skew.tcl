# ============================================================================
# gated_skew.tcl
# Clock delay for early gated clock branches
# ============================================================================

# The tree builder balances each clock gate's subtree against the ungated
# leaves only roughly, and two kinds of branch suffer from it. The retire
# register's 144 flops hang on one gate and took the clock about 30 ps ahead
# of the mean of all registers at the tree step and 62 ps ahead at sign-off
# (run 132), against the 50 ps port skew limit. Delaying each of them at
# its own pin put 44 buffers into the densest cells at the spine edge, where
# the detailed route of run 135 kept about 150 violations. A gate whose
# registers are mostly port registers and are clocked more than 10 ps
# ahead of the mean therefore gets clock buffers at its output instead.
#
# In run 135 the CRC partial registers behind their gate took the clock
# 95 ps before the S2 control register that launches into them, and that
# skew alone made the worst setup paths of the walker at global route. A
# gate whose registers capture a path within 40 ps of a setup miss, on
# placement estimates, from a launch clocked more than 10 ps later gets
# clock buffers at its output, one at a time, while the paths that its own
# registers launch keep 15 ps beyond the next buffer's delay (about 25 ps).
set skew_limit 10.0
set skew_slack 40.0
set skew_keep  15.0
set skew_cell  BUFx4_ASAP7_75t_R

proc pin_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}

# Clock gate that drives a register's clock, through the tree's buffers
proc clock_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set step 0} {$net ne "NULL" && $step < 16} {incr step} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver getInst]
    }
    if {![regexp {^(BUF|CLKBUF)} $master]} {
      return NULL
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return NULL
}

# Registers that a gate clocks, by their timing names (the database
# escapes the brackets of a bus bit)
proc gated_registers {gate} {
  set registers {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|CLKBUF)} $master]} {
        # The tree's dummy loads drive nothing
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers [string map {\\ {}} [$inst getName]]
      }
    }
  }
  return $registers
}

proc delay_gate {gate cell name} {
  set output [$gate findITerm GCLK]
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$output getAvgXY] found x y
  insert_buffer -buffer_cell $cell -net [get_nets [[$output getNet] getName]] \
    -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] \
    -buffer_name $name -net_name ${name}_net
  estimate_parasitics -placement
  sta::find_timing
}

proc mean_arrival {pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF" && $arrival ne "-INF"} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $total / $count : ""}]
}

# ----------------------------------------------------------------------------
# Early port register branches
# ----------------------------------------------------------------------------
sta::find_timing
set port_limit 10.0
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {scan_en test_mode}} {
    lappend inputs $port
  }
}
set port_cells [dict create]
foreach cell [concat \
    [sta::get_fanout -from $inputs -endpoints_only -only_cells -flat] \
    [sta::get_fanin -to [all_outputs] -startpoints_only -only_cells -flat]] {
  dict set port_cells [get_full_name $cell] 1
}
set port_gates [dict create]
dict for {name flag} $port_cells {
  set inst [sta::sta_to_db_inst [get_cells $name]]
  if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gate [clock_gate_of $inst]
  if {$gate ne "NULL"} {
    dict set port_gates $gate 1
  }
}
set port_delayed 0
dict for {gate flag} $port_gates {
  set registers [gated_registers $gate]
  set ports 0
  foreach register $registers {
    if {[dict exists $port_cells $register]} {
      incr ports
    }
  }
  if {2 * $ports < [llength $registers]} {
    continue
  }
  set pins  [get_pins [lmap register $registers {string cat $register /CLK}]]
  set count 0
  set mean  [mean_arrival [all_registers -clock clk -edge_triggered -clock_pins]]
  set early [expr {$mean - [mean_arrival $pins]}]
  set start $early
  while {$early > $port_limit && $count < 3} {
    delay_gate $gate $skew_cell port_branch_delay_${port_delayed}_$count
    set mean  [mean_arrival [all_registers -clock clk -edge_triggered -clock_pins]]
    set early [expr {$mean - [mean_arrival $pins]}]
    incr count
  }
  puts [format "gated_skew: %s, %d of %d registers at ports, %.1f ps ahead of the mean, %d buffers, %.1f ps after" \
    [$gate getName] $ports [llength $registers] $start $count $early]
  if {$count} {
    incr port_delayed
  }
}

# ----------------------------------------------------------------------------
# Gates to delay
# ----------------------------------------------------------------------------
sta::find_timing
set gates [dict create]
foreach path [find_timing_paths -path_delay max -slack_max $skew_slack -group_path_count 2000 -endpoint_path_count 1] {
  set end_cell   [get_cells -quiet -of_objects [get_property $path endpoint]]
  set start_cell [get_cells -quiet -of_objects [get_property $path startpoint]]
  if {$end_cell eq "" || $start_cell eq ""} {
    continue
  }
  set end_clock   [get_pins -quiet [get_full_name $end_cell]/CLK]
  set start_clock [get_pins -quiet [get_full_name $start_cell]/CLK]
  if {$end_clock eq "" || $start_clock eq ""} {
    continue
  }
  set end_inst [sta::sta_to_db_inst $end_cell]
  set skew [expr {[pin_arrival $start_clock] - [pin_arrival $end_clock]}]
  set gate [clock_gate_of $end_inst]
  if {$gate eq "NULL" || $skew <= $skew_limit} {
    continue
  }
  if {![dict exists $gates $gate] || [dict get $gates $gate] < $skew} {
    dict set gates $gate $skew
  }
}

# ----------------------------------------------------------------------------
# Delay buffers
# ----------------------------------------------------------------------------
set added 0
dict for {gate skew} $gates {
  set name      [$gate getName]
  set registers [get_cells [gated_registers $gate]]
  set first_clock [get_pins [get_full_name [lindex $registers 0]]/CLK]
  set delayed   0
  set count     0
  while {$delayed < $skew - $skew_limit && $count < 4} {
    set launch_path [lindex [find_timing_paths -path_delay max -from $registers] 0]
    if {$launch_path eq ""} {
      break
    }
    set launch [get_property $launch_path slack]
    set before [pin_arrival $first_clock]
    if {$launch eq "" || $launch < $skew_keep + 25.0} {
      break
    }
    delay_gate $gate $skew_cell gated_skew_${added}_$count
    set after [pin_arrival $first_clock]
    set delayed [expr {$delayed + $after - $before}]
    incr count
  }
  puts [format "gated_skew: %s, %d registers, skew %.1f ps, %d buffers, %.1f ps later" \
    $name [llength $registers] $skew $count $delayed]
  if {$count} {
    incr added
  }
}
puts "gated_skew: $port_delayed port register branches and $added capture branches delayed"
