# ============================================================================
# clock_rooms.tcl
# Clock sinks shared out by room before the tree is built
# ============================================================================

# The data macros stand from the outer edge down to the corridor, so a
# tree branch that joins sinks on both sides of them must run under them,
# a detour of 100 um or more that the tree builder does not see. The
# partition is cut into rooms at the middle of each such wall, and every
# room gets its own clock gates and its own root buffer in the corridor,
# so the tree builder makes one subtree a room and only the root net runs
# through the corridor.
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# ----------------------------------------------------------------------------
# Rooms
# ----------------------------------------------------------------------------
# A wall counts when its foot lies in the lower half of the core
set half_height [expr {([$core yMin] + [$core yMax]) / 2}]
set spans {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] < $half_height} {
    lappend spans [list [$box xMin] [$box xMax]]
  }
}
set walls {}
foreach span [lsort -integer -index 0 $spans] {
  lassign $span from to
  if {[llength $walls] && $from < [lindex $walls end 1] + $micron} {
    lset walls end 1 [expr {max([lindex $walls end 1], $to)}]
  } else {
    lappend walls $span
  }
}
set cuts [lmap wall $walls {expr {([lindex $wall 0] + [lindex $wall 1]) / 2}}]
puts "clock_rooms: cuts at [lmap cut $cuts {format %.2f [expr {$cut / double($micron)}]}] um"

proc room_of {iterm cuts} {
  lassign [$iterm getAvgXY] found x y
  set room 0
  foreach cut $cuts {
    if {$x > $cut} {
      incr room
    }
  }
  return $room
}

proc loads_by_room {net cuts} {
  set rooms [dict create]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      dict lappend rooms [room_of $iterm $cuts] $iterm
    }
  }
  return $rooms
}

proc centre_of {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

proc move_loads {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
# A gate whose registers lie in more than one room keeps the room with most
# of them and is copied into each other room. The copy takes the same
# clock, enable and test enable, so the gated clocks are the same.
set copies 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match ICG* [$master getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set rooms [loads_by_room $gated $cuts]
  if {[dict size $rooms] < 2} {
    continue
  }
  set keep [lindex [lsort -integer -decreasing -stride 2 -index 1 \
    [dict map {room iterms} $rooms {llength $iterms}]] 0]
  dict for {room iterms} $rooms {
    if {$room == $keep} {
      continue
    }
    set name "[$inst getName]_room$room"
    set copy [odb::dbInst_create $block $master $name]
    foreach pin {CLK ENA SE} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$copy findITerm $pin] connect $net
      }
    }
    set net [odb::dbNet_create $block "[$gated getName]_room$room"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    move_loads $iterms $net
    $copy setLocation {*}[centre_of $iterms]
    $copy setPlacementStatus PLACED
    incr copies
  }
}
puts "clock_rooms: $copies clock gates copied into a second room"

# ----------------------------------------------------------------------------
# Root buffers
# ----------------------------------------------------------------------------
# Each room's sinks hang from a buffer in the corridor under that room, so
# the root net keeps to the corridor and branches upward from there.
set clock_net [[$block findBTerm clk] getNet]
set rooms [loads_by_room $clock_net $cuts]
set buffer_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set corridor_y [expr {[$core yMin] + 2 * $row_height}]
dict for {room iterms} $rooms {
  lassign [centre_of $iterms] x y
  set buffer [odb::dbInst_create $block $buffer_master "clock_room$room"]
  [$buffer findITerm A] connect $clock_net
  set net [odb::dbNet_create $block "clock_room${room}_net"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  move_loads $iterms $net
  $buffer setLocation $x $corridor_y
  $buffer setPlacementStatus PLACED
  puts [format "clock_rooms: room %d, %d sinks, root buffer at %.2f um" $room [llength $iterms] \
    [expr {$x / double($micron)}]]
}
