# ============================================================================
# post_cts.tcl
# Walker clock branch and top trunk delay
# ============================================================================

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_sdc $::env(STW_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Walker insertion delay from its view
# ----------------------------------------------------------------------------
# The view's clock tree path holds the walker's mean register arrival, the
# reference of its port budgets.
proc walker_latency { view } {
  set handle [open $view]
  set text [read $handle]
  close $handle
  set start [string first {pin("clk")} $text]
  set block [string range $text $start [expr {$start + 2000}]]
  if {![regexp {max_clock_tree_path.*?cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $block -> value]} {
    error "post_cts: no clock tree path on the clk pin of $view"
  }
  return $value
}

set walker_view [lsearch -inline -glob $::env(SLOW_LIB_FILES) */stw_walker_slow.lib]
if {$walker_view eq ""} {
  error "post_cts: no walker view among the slow corner's libraries"
}
set walker_delay [walker_latency $walker_view]
set fast_view [lsearch -inline -glob $::env(FAST_LIB_FILES) */stw_walker_fast.lib]
if {$fast_view eq ""} {
  error "post_cts: no walker view among the fast corner's libraries"
}
set walker_fast_delay [walker_latency $fast_view]

# ----------------------------------------------------------------------------
# Walker branch
# ----------------------------------------------------------------------------
# The walker pins sit in pairs, one pair in each channel between a north and
# a south walker. A repeated branch runs from the clock port up the middle
# to the channels and out to each pair, with a repeater at most every 90 um.
set spacing     [expr {90 * $micron}]

set port_net [[$block findBTerm clk] getNet]
set port_box [[$block findBTerm clk] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]

set ::walker_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend ::walker_clock_pins [$inst findITerm clk]
  }
}

set pairs [dict create]
foreach pin $::walker_clock_pins {
  $pin connect $port_net
  lassign [$pin getAvgXY] found x y
  dict lappend pairs $x [list $pin $y]
}
estimate_parasitics -placement

proc sta_pin { iterm } {
  return [sta::find_pin [$iterm getName]]
}

proc place_buffer { loads x y name } {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $loads \
    -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] \
    -buffer_name $name -net_name $name]
  return [get_pins [get_full_name $buffer]/A]
}

set split_loads {}
set split_y     0
set index       0
dict for {x members} $pairs {
  set loads {}
  set y_sum 0
  foreach member $members {
    lassign $member pin y
    lappend loads [sta_pin $pin]
    incr y_sum $y
  }
  set leaf_y [expr {$y_sum / [llength $members]}]
  set split_y $leaf_y
  set load [place_buffer $loads $x $leaf_y walker_clock_leaf$index]

  set steps [expr {int(ceil(abs($port_x - $x) / double($spacing)))}]
  for {set step 1} {$step < $steps} {incr step} {
    set repeater_x [expr {$x + ($port_x - $x) * $step / $steps}]
    set load [place_buffer $load $repeater_x $leaf_y walker_clock_repeater${index}_$step]
  }
  lappend split_loads $load
  incr index
}

set load [place_buffer $split_loads $port_x $split_y walker_clock_split]
set steps [expr {int(ceil(abs($split_y - $port_y) / double($spacing)))}]
for {set step 1} {$step < $steps} {incr step} {
  set repeater_y [expr {$split_y + ($port_y - $split_y) * $step / $steps}]
  set load [place_buffer $load $port_x $repeater_y walker_clock_trunk$step]
}
set branch_head [get_full_name $load]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
proc register_mean { edge } {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "stw_walker"} {
      continue
    }
    set total [expr {$total + [get_property $pin arrival_${edge}_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}

proc walker_pin_mean { edge } {
  set total 0.0
  foreach pin $::walker_clock_pins {
    set total [expr {$total + [get_property [sta_pin $pin] arrival_${edge}_rise]}]
  }
  return [expr {$total / [llength $::walker_clock_pins]}]
}

# ----------------------------------------------------------------------------
# Top trunk delay
# ----------------------------------------------------------------------------
# The walkers' registers sit about 490 ps behind their pins, far more than
# the top's own tree. Delay goes in front of the whole top tree, at the
# clock port, so that gated and ungated registers share it and it scales
# alike at both corners. The first buffer drives the wire to the tree's
# root, the rest are small buffers chained at the port.
set trunk_count 0
for {set step 0} {$step < 60} {incr step} {
  set top_mean    [register_mean max]
  set walker_mean [expr {[walker_pin_mean max] + $walker_delay}]
  if {$top_mean >= $walker_mean - 8.0} {
    break
  }
  set loads {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getName] ne $branch_head} {
      lappend loads [sta_pin $iterm]
    }
  }
  set cell [expr {$step == 0 ? "BUFx12f_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]
  insert_buffer -buffer_cell $cell -load_pins $loads \
    -location [list [expr {$port_x / double($micron)}] [expr {($port_y + 2 * $micron) / double($micron)}]] \
    -buffer_name top_clock_delay$step -net_name top_clock_delay$step
  estimate_parasitics -placement
  incr trunk_count
}
puts [format "post_cts: %d trunk buffers, top register mean %.1f ps, walker registers %.1f ps (slow)" \
  $trunk_count [register_mean max] [expr {[walker_pin_mean max] + $walker_delay}]]

# ----------------------------------------------------------------------------
# Walker pins
# ----------------------------------------------------------------------------
# A walker whose registers are still early by more than 15 ps gets buffers
# in front of its pin.
set mean [register_mean max]
set delay_cell BUFx4_ASAP7_75t_L
foreach pin $::walker_clock_pins {
  set name [[$pin getInst] getName]
  set sta  [sta_pin $pin]
  lassign [$pin getAvgXY] found x y
  set added 0
  for {set step 0} {$step < 12} {incr step} {
    set early [expr {$mean - $walker_delay - [get_property $sta arrival_max_rise]}]
    if {$early < 15.0} {
      break
    }
    insert_buffer -buffer_cell $delay_cell -load_pins $sta \
      -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] \
      -buffer_name ${name}_clock_delay$step -net_name ${name}_clock_delay$step
    estimate_parasitics -placement
    incr added
  }
  set arrival [get_property $sta arrival_max_rise]
  puts [format "post_cts: %s clock pin at %.1f ps, registers at %.1f ps against the top's %.1f, %d buffers added" \
    $name $arrival [expr {$arrival + $walker_delay}] $mean $added]
}
puts [format "post_cts: fast corner top register mean %.1f ps, walker registers %.1f ps" \
  [register_mean min] [expr {[walker_pin_mean min] + $walker_fast_delay}]]

# ----------------------------------------------------------------------------
# Far clock sinks
# ----------------------------------------------------------------------------
# A register that the tree builder joined to a distant leaf gets a clock
# buffer beside it. The first APB request synchronizer stage sat 127 um
# from its leaf with 98.6 ps of clock slew at the typical corner (run 94),
# and the route repair, which buffered it, does not run at the top.
set far_distance 50
set far_sinks 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  set driver NULL
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver $other
    }
  }
  if {$driver eq "NULL"} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  lassign [$driver getAvgXY] found driver_x driver_y
  set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($micron)}]
  if {$distance <= $far_distance} {
    continue
  }
  set name clock_sink_buffer_$far_sinks
  puts [format "post_cts: %s %.1f um from its clock driver, buffered" [get_full_name $pin] $distance]
  insert_buffer -buffer_cell $::env(CLOCK_SINK_BUFFER) -load_pins $pin \
    -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] \
    -buffer_name $name -net_name ${name}_net
  [$iterm getNet] setSigType CLOCK
  incr far_sinks
}
puts "post_cts: $far_sinks far clock sinks buffered"

source [file join [file dirname [info script]] .. common post_cts.tcl]
