# ============================================================================
# corridor.tcl
# Repeaters under the macros that stand on the outer edge
# ============================================================================

# The macros stand flush with the outer edge, so a net between the two sides
# of one must pass under it. When all of its pins stand higher than the
# macro's foot, the global router does not search that far and routes the
# net over the macro instead. A repeater under the macro on each such net
# puts the crossing inside the net's own box. The placement blockage that
# kept the placer out of the corridor under D0 and D2 is lifted first, so
# that the repeaters can be legalized into its rows.

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# ----------------------------------------------------------------------------
# Walls
# ----------------------------------------------------------------------------
# A wall is a run of macros on the outer edge less than a micron apart:
# x from, x to and foot
set spans {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$core yMax] - [$box yMax] > 2 * $row_height} {
    error "corridor: [$inst getName] does not stand on the outer edge"
  }
  lappend spans [list [$box xMin] [$box xMax] [$box yMin]]
}
set walls {}
foreach span [lsort -integer -index 0 $spans] {
  lassign $span from to foot
  if {[llength $walls] && $from < [lindex $walls end 1] + $micron} {
    lassign [lindex $walls end] last_from last_to last_foot
    lset walls end [list $last_from [expr {max($last_to, $to)}] [expr {min($last_foot, $foot)}]]
  } else {
    lappend walls $span
  }
}

# After global placement the blockage under D0 and D2 is lifted
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach wall $walls {
    lassign $wall from to foot
    if {[$box xMin] == $from && [$box xMax] == $to && [$box yMax] == $foot} {
      odb::dbBlockage_destroy $blockage
    }
  }
}

# ----------------------------------------------------------------------------
# Crossing nets
# ----------------------------------------------------------------------------
# A net crosses a wall when its driver stands on one side of the wall's
# middle and some loads on the other, and none of its pins is lower than
# the wall's foot. Those far loads get a repeater under the wall. Clock
# nets count once the tree is built, since its own buffers and delay
# chains can cross the same way.
proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
set crossing {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial] || [llength [$net getBTerms]]} {
    continue
  }
  set driver NULL
  set loads {}
  # A net of the tree (one tree buffer to the next) has no clock pin among
  # its loads, but the tree builder marks it CLOCK
  set clocked [expr {[$net getSigType] eq "CLOCK"}]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set clocked 1
      }
    }
  }
  if {$driver eq "NULL" || ![llength $loads] || ($clocked && !$tree_built)} {
    continue
  }

  set points [list [pin_xy $driver]]
  foreach load $loads {
    lappend points [pin_xy $load]
  }
  set lowest [tcl::mathfunc::min {*}[lmap point $points {lindex $point 1}]]
  lassign [pin_xy $driver] driver_x driver_y

  foreach wall $walls {
    lassign $wall from to foot
    if {$lowest <= $foot} {
      continue
    }
    set middle [expr {($from + $to) / 2.0}]
    set west   [expr {$driver_x < $middle}]
    set far    {}
    foreach load $loads {
      lassign [pin_xy $load] load_x load_y
      if {$west ? $load_x > $middle : $load_x < $middle} {
        lappend far $load
      }
    }
    if {[llength $far]} {
      lappend crossing [list $driver_y $net $far $wall $clocked]
      break
    }
  }
}

# ----------------------------------------------------------------------------
# Repeaters
# ----------------------------------------------------------------------------
# Repeaters stand under the middle of their wall in the band of rows just
# below its foot, one row for each crossing net, in the order of their
# drivers' heights, so that the routes do not cross each other. A wall that
# stands high above the core's edge, such as the tag macro, would otherwise
# send its crossings far down: spread over all its rows, six repeaters on
# one tag compare path took 260 ps (run 129). A wall with few crossings
# keeps them close under its foot (the tag wall: 13 nets in 15 rows, run
# 132), while one with many spreads them over the rows below it as in run
# 129, whose detailed route ended clean (the key wall: 231 nets in its 217
# rows). At eight to a row the key wall's band was 31 rows deep, and run
# 131's detailed route stood at 4 violations at that wall's corner. The
# lowest driver takes the lowest row, and the two rows under the foot stay
# free. A clock net gets a buffer of the tree's own strength, since a small
# one delays its branch by 50 ps or more.
set stage [expr {$tree_built ? "cts" : "place"}][incr ::corridor_pass]
set total [dict create]
foreach item $crossing {
  dict incr total [lindex $item 3]
}
set index 0
set count [dict create]
foreach item [lsort -real -index 0 $crossing] {
  lassign $item driver_y net far wall clocked
  lassign $wall from to foot
  dict incr count $wall
  set rows [expr {max(1, ($foot - [$core yMin]) / $row_height - 2)}]
  set band [expr {min($rows, [dict get $total $wall] + 2)}]
  set row  [expr {$rows - $band + 1 + ([dict get $count $wall] - 1) % $band}]
  set x    [expr {(($from + $to) / 2.0 + (($index % 8) - 4) * 2 * $row_height) / $micron}]
  set y    [expr {([$core yMin] + ($row + 0.5) * $row_height) / double($micron)}]
  set pins [lmap iterm $far {sta::find_pin [$iterm getName]}]
  set cell [expr {$clocked ? "BUFx24_ASAP7_75t_L" : "BUFx4_ASAP7_75t_R"}]
  insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
    -buffer_name corridor_${stage}_$index -net_name corridor_${stage}_net_$index
  incr index
}
dict for {wall number} $count {
  lassign $wall from to foot
  set rows [expr {max(1, ($foot - [$core yMin]) / $row_height - 2)}]
  puts [format "corridor: %d nets repeated under the wall from %.2f to %.2f um in %d rows below %.2f um (%s)" \
    $number [expr {$from / double($micron)}] [expr {$to / double($micron)}] \
    [expr {min($rows, $number + 2)}] [expr {$foot / double($micron)}] $stage]
}
puts "corridor: $index crossing nets repeated ($stage)"

# A repeater that drives many loads, such as a select line, gets its fanout
# buffered again, as the placement repair did for every other net.
estimate_parasitics -placement
repair_design_helper
