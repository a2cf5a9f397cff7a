# ============================================================================
# macros.tcl
# Walker macro placement by master and instance path
# ============================================================================

source [file join [file dirname [info script]] floorplan.tcl]

proc macros_of {master {pattern *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      dict set found [$inst getName] $inst
    }
  }
  set sorted {}
  foreach name [lsort -dictionary [dict keys $found]] {
    lappend sorted [dict get $found $name]
  }
  return $sorted
}

proc expect_count {insts count what} {
  if {[llength $insts] != $count} {
    set names [lmap inst $insts {$inst getName}]
    error "macros: expected $count $what, found [llength $insts]: $names"
  }
}

# ----------------------------------------------------------------------------
# Find the macros
# ----------------------------------------------------------------------------
# Data macros sort by their wrapper's index, which is the entry slice they hold
set data  [macros_of fakeram_256x128]
set key   [macros_of fakeram7_64x256]
set desc  [macros_of fakeram7_128x64 *desc*]
set tag   [macros_of fakeram7_128x64 *tag*]
set state [macros_of fakeregfile_64x64]

expect_count $data  4 "entry data macros"
expect_count $key   1 "key macros"
expect_count $desc  1 "descriptor macros"
expect_count $tag   1 "tag macros"
expect_count $state 1 "walk state macros"

# ----------------------------------------------------------------------------
# Place
# ----------------------------------------------------------------------------
set placements [list \
  [lindex $data 0] $d0_x    $data_y  R0 \
  [lindex $data 1] $d1_x    $data_y  R0 \
  [lindex $data 2] $d2_x    $data_y  MY \
  [lindex $data 3] $d3_x    $data_y  R0 \
  $key             $key_x   $key_y   R0 \
  $tag             $tag_x   $table_y R0 \
  $desc            $desc_x  $table_y R0 \
  $state           $state_x $state_y R0]

foreach {inst x y orient} $placements {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "macros: %-40s %-8s at %8.3f %7.3f" [$inst getName] $orient $x $y]
}

# ----------------------------------------------------------------------------
# Halos
# ----------------------------------------------------------------------------
# The same keep-out cuts the rows in the tap cell step.
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $micron)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $micron)}]
foreach {inst x y orient} $placements {
  odb::dbBox_create $inst $halo_x $halo_y $halo_x $halo_y
}

# ----------------------------------------------------------------------------
# Routing corridor
# ----------------------------------------------------------------------------
# The strip under D0 and D2 is the only path between the two channels. A
# placement blockage keeps the global placer out of it; corridor.tcl lifts
# it after placement and puts a repeater there on each net that crosses.
set corridor_x0 [expr {round($d0_x * $micron)}]
set corridor_x1 [expr {round(($d2_x + $data_width) * $micron)}]
set corridor_y0 [expr {round($core_y0 * $micron)}]
set corridor_y1 [expr {round($data_y * $micron)}]
set corridor [odb::dbBlockage_create $block $corridor_x0 $corridor_y0 $corridor_x1 $corridor_y1]
puts [format "macros: routing corridor from %.3f to %.3f, up to %.3f" \
  [expr {$corridor_x0 / double($micron)}] [expr {$corridor_x1 / double($micron)}] \
  [expr {$corridor_y1 / double($micron)}]]

# ----------------------------------------------------------------------------
# Corner of the key macro
# ----------------------------------------------------------------------------
# Nets that come up channel A and turn under the key macro all turn at its
# lower corner on the channel side. With the cells that the hold repair packs
# there (run 113: 60 hold buffers, 16 scan flops and 8 clock buffers within
# 4 um), the detailed router left 7 shorts and spacing faults on M2 to M4 at
# that corner for over 30 passes. Keeping cells out of 2.16 um on each side
# of the corner and 8 rows below its halo leaves the turn its tracks.
# It starts below the macro's halo and its edges stand on the site and row
# grid: where it overlapped the halo, the tap cell step put three row-end
# cells off the rows.
set corner_x0 [expr {round([snap_down [expr {$key_x + $key_width - 2.16}] $core_x0 $site_width] * $micron)}]
set corner_x1 [expr {round(([snap_down [expr {$key_x + $key_width + 2.16}] $core_x0 $site_width] + $site_width) * $micron)}]
set corner_top [snap_down [expr {$key_y - $::env(MACRO_ROWS_HALO_Y)}] $core_y0 $row_height]
set corner_y0 [expr {round(($corner_top - 8 * $row_height) * $micron)}]
set corner_y1 [expr {round($corner_top * $micron)}]
odb::dbBlockage_create $block $corner_x0 $corner_y0 $corner_x1 $corner_y1
puts [format "macros: key corner kept free from %.3f to %.3f, %.3f to %.3f" \
  [expr {$corner_x0 / double($micron)}] [expr {$corner_x1 / double($micron)}] \
  [expr {$corner_y0 / double($micron)}] [expr {$corner_y1 / double($micron)}]]

# The key read data leave the macro's pin edge, and the lowest of them turn
# down at its lower corner on that side. In run 139, 118 of the violations
# left after the 5th pass of the detailed route lay within 2 um of that
# corner, on M2 to M5 between key_read nets and the cells packed below and
# beside it. The same keep-out as on the channel side is made there. A
# strip beside the pins as well took row-end cells off the rows (DPL-0004).
set pin_corner_x0 [expr {round([snap_down [expr {$key_x - $::env(MACRO_ROWS_HALO_X) - 2.16}] $core_x0 $site_width] * $micron)}]
set pin_corner_x1 [expr {round(([snap_down [expr {$key_x + 2.16}] $core_x0 $site_width] + $site_width) * $micron)}]
odb::dbBlockage_create $block $pin_corner_x0 $corner_y0 $pin_corner_x1 $corner_y1
puts [format "macros: key pin corner kept free from %.3f to %.3f, %.3f to %.3f" \
  [expr {$pin_corner_x0 / double($micron)}] [expr {$pin_corner_x1 / double($micron)}] \
  [expr {$corner_y0 / double($micron)}] [expr {$corner_y1 / double($micron)}]]
