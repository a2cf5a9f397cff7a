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
# Clock leaves
# ----------------------------------------------------------------------------
# Registers that follow their data along the spine end up on leaves far
# from their driver. In run 136 such a port register sat 69.8 um from its
# leaf and came 64.7 ps after the mean, and 36 leaf pins of the fetch
# arbiter's FIFOs read up to 130.9 ps of clock slew once routed. A far
# register is first moved to the nearest leaf of the same clock gate or of
# the ungated tree. Leaves that still span more than two clusters, or that
# reach a register far from their driver, are split into clusters, each
# behind a buffer of its own, so every register of such a leaf sees the
# same added stage. A register left far from every leaf gets a buffer
# beside it.
set far_distance  50
set near_distance 25
set cluster_size  25

proc clock_driver { net } {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The gate or root that a leaf hangs from: buffers are walked through up to
# a clock gate, an inverter or the clock port
proc clock_domain { net } {
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [clock_driver $net]
    if {$driver eq "NULL"} {
      return root
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master]} {
      return [$inst getName]
    }
    set input NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "NULL"} {
      return [$inst getName]
    }
    set net $input
  }
  return unknown
}

proc leaf_sinks {} {
  set leaves [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    dict lappend leaves [$net getName] $iterm
  }
  return $leaves
}

proc distance_um { first second } {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$first getAvgXY] found x0 y0
  lassign [$second getAvgXY] found x1 y1
  return [expr {(abs($x0 - $x1) + abs($y0 - $y1)) / double($micron)}]
}

# Leaf drivers by domain
set leaves [leaf_sinks]
set domain_drivers [dict create]
dict for {name sinks} $leaves {
  set net [[lindex $sinks 0] getNet]
  set driver [clock_driver $net]
  if {$driver eq "NULL"} {
    continue
  }
  dict lappend domain_drivers [clock_domain $net] $driver
}

# Far registers moved to a near leaf of their domain
set moved 0
dict for {name sinks} $leaves {
  set net [[lindex $sinks 0] getNet]
  set driver [clock_driver $net]
  if {$driver eq "NULL"} {
    continue
  }
  set domain [clock_domain $net]
  foreach iterm $sinks {
    if {[distance_um $iterm $driver] <= $far_distance} {
      continue
    }
    set best NULL
    set best_distance $near_distance
    foreach other [dict get $domain_drivers $domain] {
      if {$other eq $driver} {
        continue
      }
      set other_distance [distance_um $iterm $other]
      if {$other_distance < $best_distance} {
        set best $other
        set best_distance $other_distance
      }
    }
    if {$best eq "NULL"} {
      continue
    }
    $iterm disconnect
    $iterm connect [$best getNet]
    incr moved
  }
}
puts "post_cts: $moved far clock sinks moved to a near leaf of their domain"
estimate_parasitics -placement

# Wide leaves split into clusters
set split_nets 0
set split_buffers 0
dict for {name sinks} [leaf_sinks] {
  set x_list {}
  set y_list {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    lappend x_list $x
    lappend y_list $y
  }
  set span [expr {max([tcl::mathfunc::max {*}$x_list] - [tcl::mathfunc::min {*}$x_list], \
                      [tcl::mathfunc::max {*}$y_list] - [tcl::mathfunc::min {*}$y_list]) / double($micron)}]
  set driver [clock_driver [[lindex $sinks 0] getNet]]
  set reach 0.0
  if {$driver ne "NULL"} {
    foreach iterm $sinks {
      set reach [expr {max($reach, [distance_um $iterm $driver])}]
    }
  }
  if {$span <= 2 * $cluster_size && $reach <= $far_distance} {
    continue
  }
  set clusters [dict create]
  foreach iterm $sinks x $x_list y $y_list {
    set key [expr {int($x / ($cluster_size * $micron))}],[expr {int($y / ($cluster_size * $micron))}]
    dict lappend clusters $key $iterm
  }
  foreach key [dict keys $clusters] {
    set members [dict get $clusters $key]
    set loads {}
    set x_sum 0
    set y_sum 0
    foreach iterm $members {
      lappend loads [sta_pin $iterm]
      lassign [$iterm getAvgXY] found x y
      incr x_sum $x
      incr y_sum $y
    }
    set count [llength $members]
    set buffer_name clock_cluster_buffer_$split_buffers
    insert_buffer -buffer_cell $::env(CLOCK_SINK_BUFFER) -load_pins $loads \
      -location [list [expr {$x_sum / double($count) / $micron}] [expr {$y_sum / double($count) / $micron}]] \
      -buffer_name $buffer_name -net_name ${buffer_name}_net
    [[lindex $members 0] getNet] setSigType CLOCK
    incr split_buffers
  }
  incr split_nets
}
puts "post_cts: $split_nets wide or far clock leaves split by $split_buffers cluster buffers"
estimate_parasitics -placement

# Registers still far from their leaf
set far_sinks 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  set driver [clock_driver $net]
  if {$driver eq "NULL"} {
    continue
  }
  set distance [distance_um $iterm $driver]
  if {$distance <= $far_distance} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set name clock_sink_buffer_$far_sinks
  puts [format "post_cts: %s %.1f um from its clock driver, buffered" [get_full_name $pin] $distance]
  insert_buffer -buffer_cell $::env(CLOCK_SINK_BUFFER) -load_pins $pin \
    -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] \
    -buffer_name $name -net_name ${name}_net
  [$iterm getNet] setSigType CLOCK
  incr far_sinks
}
puts "post_cts: $far_sinks far clock sinks buffered"
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Core reset synchronizer clock
# ----------------------------------------------------------------------------
# rst_n has one period from the port reference for its recovery check and
# must arrive after its synchronizer's clock for removal. With the
# synchronizer on a late leaf (863 ps against the reference's 858 ps in run
# 141, 805 against 683 in run 136) no delay on rst_n meets both at 5% OCV,
# so the synchronizer's registers move to the net of the ungated tree near
# them that comes closest to 30 ps before the mean. They are port registers, whose
# clock must stay within 50 ps of the mean.
set register_names [dict create]
foreach register [all_registers -edge_triggered] {
  dict set register_names [get_full_name $register] 1
}
set reset_registers {}
foreach endpoint [get_fanout -from [get_ports rst_n] -endpoints_only -flat] {
  set name [get_full_name [get_cells -of_objects $endpoint]]
  if {[dict exists $register_names $name]} {
    lappend reset_registers $name
  }
}
if {[llength $reset_registers] == 0} {
  error "post_cts: rst_n reaches no register"
}
# Every buffer of the ungated register tree may serve, the walkers' branch
# and the trunk delay excepted
set root_leaves {}
foreach inst [[ord::get_db_block] getInsts] {
  set inst_name [$inst getName]
  if {![string match BUF* [[$inst getMaster] getName]] || [string match walker_clock_* $inst_name] \
      || [string match top_clock_delay* $inst_name]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK" \
        && [clock_domain $net] eq "root"} {
      lappend root_leaves $iterm
    }
  }
}
set reset_target [expr {[register_mean max] - 30.0}]
foreach cell [lsort -unique $reset_registers] {
  set iterm [[[ord::get_db_block] findInst $cell] findITerm CLK]
  set clock_pin [sta_pin $iterm]
  set before [get_property $clock_pin arrival_max_rise]
  set best NULL
  set best_error [expr {abs($before - $reset_target)}]
  foreach driver $root_leaves {
    if {[distance_um $iterm $driver] > $far_distance} {
      continue
    }
    set arrival [get_property [sta_pin $driver] arrival_max_rise]
    if {abs($arrival - $reset_target) < $best_error} {
      set best $driver
      set best_error [expr {abs($arrival - $reset_target)}]
    }
  }
  if {$best ne "NULL"} {
    $iterm disconnect
    $iterm connect [$best getNet]
    estimate_parasitics -placement
  }
  puts [format "post_cts: %s clock at %.1f ps, %.1f ps before" $cell \
    [get_property $clock_pin arrival_max_rise] $before]
}

# ----------------------------------------------------------------------------
# Reset and scan input delay
# ----------------------------------------------------------------------------
# The scan inputs have a setup false path here and feed the walkers' chain
# heads, whose hold lies inside the walker. The flow's hold repair left
# their hold and the reset's removal alone while setup elsewhere was
# negative (scan input hold -14.1 ps, removal -60.7 ps at sign-off in run
# 136), so buffers are placed in front of each such port's loads until the
# worst hold or removal slack of its endpoints clears the margin, as long as
# their setup or recovery slack keeps room for another buffer. The global
# route and sign-off read these paths up to 14 ps worse than the placement
# estimate, hence the margin.
set input_margin 30.0
set input_room   25.0
set input_cell   BUFx2_ASAP7_75t_R
set input_ports  [concat [get_ports rst_n] [get_ports scan_in*]]
set input_buffers 0
foreach port $input_ports {
  set name [get_full_name $port]
  set endpoints [get_fanout -from $port -endpoints_only -flat]
  if {[llength $endpoints] == 0} {
    error "post_cts: $name reaches no endpoint"
  }
  set label [string map {[ _ ] {}} $name]
  for {set step 0} {$step < 16} {incr step} {
    set worst 1e9
    set room 1e9
    foreach endpoint $endpoints {
      set worst [expr {min($worst, [get_property $endpoint slack_min])}]
      set room  [expr {min($room, [get_property $endpoint slack_max])}]
    }
    if {$worst >= $input_margin || $room < $input_room} {
      break
    }
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    set loads {}
    set x_sum 0
    set y_sum 0
    foreach iterm [$net getITerms] {
      lappend loads [sta_pin $iterm]
      lassign [$iterm getAvgXY] found x y
      incr x_sum $x
      incr y_sum $y
    }
    set x [expr {$x_sum / double([llength $loads]) / $micron}]
    set y [expr {$y_sum / double([llength $loads]) / $micron}]
    insert_buffer -buffer_cell $input_cell -load_pins $loads -location [list $x $y] \
      -buffer_name ${label}_hold_delay$step -net_name ${label}_hold_delay$step
    estimate_parasitics -placement
    incr input_buffers
  }
  puts [format "post_cts: %s worst hold or removal slack %.1f ps, setup or recovery %.1f ps, after %d buffers" \
    $name $worst $room $step]
}
puts "post_cts: $input_buffers reset and scan input delay buffers"

source [file join [file dirname [info script]] .. common post_cts.tcl]
