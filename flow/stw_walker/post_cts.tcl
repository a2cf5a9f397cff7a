# ============================================================================
# post_cts.tcl
# Walker repair on the built tree, with corridor repeaters
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clocks on the tree
# ----------------------------------------------------------------------------
# Each SRAM clock pin joins a net of the tree that no clock gate drives:
# the leaf of an ungated register, or the net at a clock gate's input. The
# tree builder delays the ungated register leaves by up to 250 ps to match
# the gated branches, so the nearest leaf can clock an SRAM well after the
# registers that capture its read data (the walk state macro 54 ps after
# u_s8_action in the first build with its strap pair, -55.7 ps of setup).
# The SRAM therefore takes the nearest tap whose clock arrives in a window
# ahead of the earliest of those registers, and the nearest tap of all only
# where none does.
proc ungated_net {net} {
  set seen 0
  while {$net ne "NULL" && $seen < 64} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {^(BUF|CLKBUF|HB)} $master]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
    incr seen
  }
  return 0
}

set ungated {}
set taps    {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set pin NULL
  if {[string match SDF* $master] || [string match DFF* $master] || [string match ICG* $master]} {
    set pin [$inst findITerm CLK]
  } elseif {[regexp {^(BUF|CLKBUF)} $master]} {
    # The tree's own buffers, whose inputs lie along its branches
    set pin [$inst findITerm A]
  }
  if {$pin eq "NULL"} {
    continue
  }
  set net [$pin getNet]
  if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
    if {![dict exists $ungated $net]} {
      dict set ungated $net [ungated_net $net]
    }
    if {[dict get $ungated $net]} {
      lassign [$pin getAvgXY] found x y
      lappend taps [list $x $y $net [$inst getName]/[[$pin getMTerm] getName]]
    }
  }
}
if {![llength $taps]} {
  error "post_cts: no ungated net of the clock tree"
}

# A clock buffer at the tap drives the long wire to each SRAM, so that the
# tree's net carries only the buffer's input.
set micron [$block getDbUnitsPerMicron]
set index  0

# Clock arrival of each tap net at the slow corner, on the built tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::find_timing
proc tap_arrival {pin} {
  set sta_pin [sta::find_pin $pin]
  if {$sta_pin eq "NULL" || $sta_pin eq ""} {
    return ""
  }
  set vertex [lindex [$sta_pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}
set arrivals [dict create]
foreach tap $taps {
  lassign $tap x y net name
  if {![dict exists $arrivals $net]} {
    dict set arrivals $net [tap_arrival $name]
  }
}

# Window ahead of the first capture: the SRAM's clock buffer and wire take
# about 60 ps, and its clock should lead the capture by 40 to 140 ps
set lead_min 100
set lead_max 200

foreach pin $::sram_clock_pins {
  lassign [$pin getAvgXY] found pin_x pin_y
  set macro [[$pin getInst] getName]
  set capture ""
  set outputs [get_pins -of_objects [get_cells $macro] -filter "direction == output"]
  foreach cell [sta::get_fanout -from $outputs -endpoints_only -only_cells -flat] {
    if {[string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    set arrival [tap_arrival [get_full_name $cell]/CLK]
    if {$arrival ne "" && ($capture eq "" || $arrival < $capture)} {
      set capture $arrival
    }
  }
  set nearest ""
  foreach tap $taps {
    lassign $tap x y net
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set nearest_arrival [dict get $arrivals $net]
    }
  }
  # Only an SRAM whose nearest tap clocks it at or after its capture moves,
  # to the nearest tap in the window
  set late [expr {$capture ne "" && $nearest_arrival ne "" && $nearest_arrival > $capture - $lead_min + 60}]
  set best_net NULL
  set best_distance 0
  foreach window {1 0} {
    foreach tap $taps {
      lassign $tap x y net
      set arrival [dict get $arrivals $net]
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$window && (!$late || $arrival eq ""
                      || $arrival > $capture - $lead_min || $arrival < $capture - $lead_max)} {
        continue
      }
      if {$best_net eq "NULL" || $distance < $best_distance} {
        set best_net $net
        set best_distance $distance
        set best_x $x
        set best_y $y
      }
    }
    if {$best_net ne "NULL"} {
      break
    }
  }
  if {$capture ne ""} {
    puts [format "post_cts: %s/%s first capture at %.1f ps, tap at %.1f ps" $macro \
      [[$pin getMTerm] getName] $capture [dict get $arrivals $best_net]]
  }
  $pin connect $best_net
  lappend joined [list $pin $best_x $best_y $best_distance]
  puts [format "post_cts: %s/%s on %s, %.1f um away" [[$pin getInst] getName] [[$pin getMTerm] getName] \
    [$best_net getName] [expr {$best_distance / double($micron)}]]
}

# The timer sees the new connections before the buffers go in
estimate_parasitics -placement
foreach item $joined {
  lassign $item pin x y distance
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [list [sta::find_pin [$pin getName]]] \
    -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] \
    -buffer_name sram_clock_buffer_$index -net_name sram_clock_net_$index
  incr index
  # A wire over 40 um gets a second buffer at the SRAM's pin, since one
  # buffer at the tap left 237 to 320 ps of slew at D0 and D3. It drives the
  # one pin only, and a BUFx12f there was the walker's worst static drop
  # (0.596% in run 108), so it is a BUFx4f.
  if {$distance > 40 * $micron} {
    lassign [$pin getAvgXY] found pin_x pin_y
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [list [sta::find_pin [$pin getName]]] \
      -location [list [expr {$pin_x / double($micron)}] [expr {$pin_y / double($micron)}]] \
      -buffer_name sram_clock_buffer_$index -net_name sram_clock_net_$index
    incr index
  }
}

# ----------------------------------------------------------------------------
# Constraints on the tree, corridor repeaters and repair
# ----------------------------------------------------------------------------
# The tree's delay chains and the repair's new buffers can make nets that
# cross under D0 and D2 with every pin above the corridor, so the corridor
# repeaters are placed again before and after the repair.
set ::clock_tree_built 1
read_sdc $::env(STW_SDC)
estimate_parasitics -placement

# The last flop of scan chain 1 drives scan_out[1] and is clocked well ahead
# of the other port registers
proc refresh_parasitics {} {
  estimate_parasitics -placement
}
source [file join [file dirname [info script]] gated_skew.tcl]
source [file join [file dirname [info script]] .. common port_clocks.tcl]

source [file join [file dirname [info script]] corridor.tcl]
repair_timing_helper
source [file join [file dirname [info script]] corridor.tcl]

# ----------------------------------------------------------------------------
# Tree wire rules
# ----------------------------------------------------------------------------
# The tree builder gives the root net of each of the 257 gated trees a rule
# of double spacing. At the spine edge in front of channel A, 60 of the 117
# violations left after the 5th pass of run 139's detailed route sat on the
# nets of one such tree, among the fill port registers. Sign-off judges no
# coupling, so the tree nets are routed on the default rule.
set ruled 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ruled
  }
}
puts "post_cts: $ruled clock nets set to the default wire rule"

detailed_placement
check_placement -verbose
