# ============================================================================
# floorplan.tcl
# Walker macro columns and pin spans
# ============================================================================

# Every position is in microns, in the unflipped master: x runs from the
# outer (west) end to the inner (east) end, and the spine edge is y = 0.
# Macro and pin hooks source this file, so both see the same columns.

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]

set core_x0 [expr {[$core xMin] / double($micron)}]
set core_y0 [expr {[$core yMin] / double($micron)}]
set core_x1 [expr {[$core xMax] / double($micron)}]
set core_y1 [expr {[$core yMax] / double($micron)}]

set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($micron)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($micron)}]

proc snap_down {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "floorplan: macro master $name is not loaded"
  }
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($micron)}] \
               [expr {[$master getHeight] / double($micron)}]]
}

lassign [master_size fakeram_256x128]   data_width  data_height
lassign [master_size fakeram7_64x256]   key_width   key_height
lassign [master_size fakeram7_128x64]   table_width table_height
lassign [master_size fakeregfile_64x64] state_width state_height

lassign $::env(WALKER_CHANNEL_WIDTHS) channel_a_width channel_b_width valid_gap_width

# ----------------------------------------------------------------------------
# Data block at the inner end
# ----------------------------------------------------------------------------
# From the inner end: D3 (the valid bit) faces a narrow gap of its own logic,
# D1 and D2 face channel B, and D0 faces channel A, whose other side is the
# back of the key macro. No data macro stands between the outer logic and
# channel A, and only D0 and D2 stand between the two channels.
set macro_top $core_y1
set data_y    [snap_down [expr {$macro_top - $data_height}] $core_y0 $row_height]

# ----------------------------------------------------------------------------
# M5 supply straps
# ----------------------------------------------------------------------------
# VSS and VDD straps in pairs, the first centred on the offset (pdn.tcl)
set straps [dict create width 0.12 spacing 0.072 pitch 2.976 offset 1.5]

# Each macro's pins are 24 nm stubs inside its M1 to M4 obstruction, so the
# detailed router reaches them only by a via from an M5 track. D1 and the key
# macro failed with their pin centres half a pitch off the tracks, and D1
# again with a strap pair on either side of its pin column, 12 nm away. The
# data and key macros therefore step west by whole sites until their pin
# centres sit on a track, within 3 nm (the site grid allows no closer for D2,
# which is mirrored), with no strap closer than 0.2 um to the pins.
#
# D1 then failed once more, with its pin column 0.5 um inside the global
# router's tile (0.57 um from the die origin) and the macro edge 72 nm short
# of the tile's far side. The router took such a tile as open on M4 and led
# guides across the tile edge inside the obstruction (DRT-0255 at a source
# on M4 at the tile edge). Every macro that routed had its pin-side edge
# within 0.1 um of its pin tile's edge, so the macros now also keep that.
set router_tile 0.57
proc pin_centre {name orient} {
  set master [[ord::get_db] findMaster $name]
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
        if {$orient eq "MY"} {
          set centre [expr {[$master getWidth] / double($micron) - $centre}]
        }
        return $centre
      }
    }
  }
  error "floorplan: $name has no signal pin"
}

proc on_track {x name orient straps tile} {
  dict with straps {}
  set block  [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set site   [[[lindex [$block getRows] 0] getSite] getWidth]
  set first  [expr {[[$block getCoreArea] xMin] + round($offset * $micron) - round($width * $micron / 2)}]
  set span   [expr {round((2 * $width + $spacing) * $micron)}]
  set period [expr {round($pitch * $micron)}]
  set margin [expr {round(0.2 * $micron)}]
  lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridPatternX 0] \
    track_start track_count track_pitch
  set centre [expr {round([pin_centre $name $orient] * $micron)}]
  set origin [expr {round($x * $micron)}]
  set tile   [expr {round($tile * $micron)}]
  set width  [[[ord::get_db] findMaster $name] getWidth]
  for {set step 0} {$step < 256} {incr step} {
    set position [expr {$origin - $step * $site}]
    set miss [expr {($position + $centre - $track_start) % $track_pitch}]
    if {min($miss, $track_pitch - $miss) > 3} {
      continue
    }
    set tile_x [expr {($position + $centre) / $tile * $tile}]
    if {$orient eq "MY"} {
      set open [expr {$tile_x + $tile - $position - $width}]
    } else {
      set open [expr {$position - $tile_x}]
    }
    if {$open > round(0.1 * $micron)} {
      continue
    }
    set phase [expr {($position + $centre - $first) % $period}]
    if {$phase >= $span + $margin && $phase <= $period - $margin} {
      return [expr {$position / double($micron)}]
    }
  }
  error "floorplan: no site near $x puts the pins of $name on an M5 track clear of the straps and tile edges"
}

set d3_x   [on_track [snap_down [expr {$core_x1 - $data_width}] $core_x0 $site_width] fakeram_256x128 R0 $straps $router_tile]
set d1_x   [on_track [snap_down [expr {$d3_x - $valid_gap_width - $data_width}] $core_x0 $site_width] fakeram_256x128 R0 $straps $router_tile]
set d2_x   [on_track [snap_down [expr {$d1_x - $channel_b_width - $data_width}] $core_x0 $site_width] fakeram_256x128 MY $straps $router_tile]
set d0_x   [on_track [snap_down [expr {$d2_x - $data_width}] $core_x0 $site_width] fakeram_256x128 R0 $straps $router_tile]
set key_x  [on_track [snap_down [expr {$d0_x - $channel_a_width - $key_width}] $core_x0 $site_width] fakeram7_64x256 R0 $straps $router_tile]

set channel_a [list [expr {$key_x + $key_width}] $d0_x]
set channel_b [list [expr {$d2_x + $data_width}] $d1_x]
set valid_gap [list [expr {$d1_x + $data_width}] $d3_x]

# ----------------------------------------------------------------------------
# Outer macros
# ----------------------------------------------------------------------------
# Tag, descriptor and state macros stand on the outer edge, pins west, each
# with an equal gap of logic in front of its pins. They are spaced from the
# key macro's place before the track step, where the router reached all of
# their pins; with their pin centres on M5 tracks, the state and descriptor
# macros failed with DRT-0255 instead, for a reason not yet found.
set outer_x [snap_down [expr {$core_x1 - $data_width}] $core_x0 $site_width]
foreach span [list [expr {$valid_gap_width + $data_width}] [expr {$channel_b_width + $data_width}] \
                   $data_width [expr {$channel_a_width + $key_width}]] {
  set outer_x [snap_down [expr {$outer_x - $span}] $core_x0 $site_width]
}
set outer_span  [expr {$outer_x - $core_x0}]
set outer_gap   [expr {($outer_span - 2 * $table_width - $state_width) / 4.0}]
set tag_x       [snap_down [expr {$outer_x - $outer_gap - $table_width}] $core_x0 $site_width]
set desc_x      [snap_down [expr {$tag_x - $outer_gap - $table_width}] $core_x0 $site_width]
set state_x     [snap_down [expr {$desc_x - $outer_gap - $state_width}] $core_x0 $site_width]

set key_y   [snap_down [expr {$macro_top - $key_height}]   $core_y0 $row_height]
set table_y [snap_down [expr {$macro_top - $table_height}] $core_y0 $row_height]
set state_y [snap_down [expr {$macro_top - $state_height}] $core_y0 $row_height]

# ----------------------------------------------------------------------------
# Pin rows on M4 tracks
# ----------------------------------------------------------------------------
# On the row grid the data macros' pin centres fall half an M4 pitch off the
# tracks, so a wire on a track only touches a pin's edge and every pin had
# to be reached by a via from its single M5 track. The key macro failed so
# in run 48, with its pins 12 nm off. Each macro steps down by less than a
# pitch until its pin centres lie on M4 tracks, as the stock macro placer's
# snapping does.
proc on_row_track {y name} {
  set block  [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0] \
    track_start track_count track_pitch
  set master [[ord::get_db] findMaster $name]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    break
  }
  set origin [expr {round($y * $micron)}]
  set miss   [expr {($origin + $centre - $track_start) % $track_pitch}]
  return [expr {($origin - $miss) / double($micron)}]
}

set data_y  [on_row_track $data_y  fakeram_256x128]
set key_y   [on_row_track $key_y   fakeram7_64x256]
set table_y [on_row_track $table_y fakeram7_128x64]
set state_y [on_row_track $state_y fakeregfile_64x64]

# ----------------------------------------------------------------------------
# Pin spans on the spine edge
# ----------------------------------------------------------------------------
# Pins keep a margin from each macro edge, so no pin sits in front of a macro.
set pin_margin     1.08
set outer_pins     [list [expr {$core_x0 + $pin_margin}] [expr {[lindex $channel_a 0] - $pin_margin}]]
set channel_a_pins [list [expr {[lindex $channel_a 0] + $pin_margin}] [expr {[lindex $channel_a 1] - $pin_margin}]]
set channel_b_pins [list [expr {[lindex $channel_b 0] + $pin_margin}] [expr {[lindex $channel_b 1] - $pin_margin}]]
