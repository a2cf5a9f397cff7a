# ============================================================================
# vt_eco.tcl
# Threshold voltage swaps on the routed database
# ============================================================================

# A cell of another threshold voltage has the same outline and pins, so a
# swap leaves every wire valid and the extracted parasitics stay exact.
# Setup misses take super-low-threshold cells along their paths, hold misses
# take regular-threshold cells where setup has room, and nothing is routed.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# The extraction runs apart, because in this session it would drop the
# router's patches from the database that is saved. A swap drops the
# parasitics of the nets on the cell's pins, so they are read again after
# every pass; the wires never change, so the file stays exact.
set spef $::env(RESULTS_DIR)/5_2_vt.spef
exec env EXTRACT_DB=$::env(RESULTS_DIR)/5_2_route.odb EXTRACT_SPEF=$spef \
  openroad -exit -no_init -no_splash -threads $::env(NUM_CORES) \
  [file join [file dirname [info script]] extract.tcl] >$::env(LOG_DIR)/5_2_vt_extract.log 2>@1

proc read_extracted {} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::spef
  }
}
read_extracted

puts "vt_eco: before"
report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------------
# Candidate masters
# ----------------------------------------------------------------------------
# ASAP7 names a cell's threshold voltage in its suffix (_L, _R, _SL). Clock
# tree cells and clock gates keep theirs, so clock arrivals do not move.
set db [ord::get_db]
set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use $pattern
}

proc vt_twin { master suffix } {
  global db dont_use
  set name [$master getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $name -> stem vt]} {
    return ""
  }
  if {$vt eq $suffix} {
    return ""
  }
  set twin_name $stem$suffix
  # The dont-use list bars scan flops from synthesis only, and the hold
  # repair places the HB delay cells that it bars. A cell already in the
  # design may therefore change its threshold voltage, since sign-off's
  # worst setup path in run 140 ran through two HB cells.
  foreach pattern $dont_use {
    if {[string match $pattern $twin_name] && ![string match $pattern $name] && ![string match SDF* $twin_name]} {
      return ""
    }
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
    return ""
  }
  return $twin
}

proc swappable { inst } {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad] || [$inst isFixed]} {
    return 0
  }
  if {[string match ICG* [$master getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

proc swap_to { inst twin } {
  set sta_cell [get_cells [$inst getName]]
  replace_cell $sta_cell [lindex [get_lib_cells */[$twin getName]] 0]
}

# Every path is read before any swap, since a swap leaves the paths found
# before it stale.
proc path_instances { path_ends } {
  set insts [dict create]
  foreach path_end $path_ends {
    # The capturing register keeps its setup and hold times
    foreach point [lrange [get_property $path_end points] 0 end-1] {
      if {[catch {sta::sta_to_db_pin [get_property $point pin]} iterm] || $iterm eq "NULL" || $iterm eq ""} {
        continue
      }
      set inst [$iterm getInst]
      dict set insts [$inst getName] $inst
    }
  }
  return [dict values $insts]
}

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------
# The driver of a net over the slew limit goes to SLVT, which drives harder
# with the same pins.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set names {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+/\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
      lappend names $name
    }
  }
  return [lsort -unique $names]
}

set slew_swaps 0
for {set pass 0} {$pass < 3} {incr pass} {
  set drivers [dict create]
  foreach name [slew_violators] {
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"] {
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst ne "NULL"} {
        dict set drivers [$inst getName] $inst
      }
    }
  }
  set swapped 0
  foreach inst [dict values $drivers] {
    if {![swappable $inst]} {
      continue
    }
    set twin [vt_twin [$inst getMaster] SL]
    if {$twin ne ""} {
      swap_to $inst $twin
      incr swapped
    }
  }
  read_extracted
  puts "vt_eco: slew pass $pass, [dict size $drivers] drivers, $swapped cells to SLVT, [llength [slew_violators]] pins still over"
  incr slew_swaps $swapped
  if {$swapped == 0} {
    break
  }
}

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------
# Each pass takes the worst path to every endpoint below the margin and
# swaps its cells to SLVT, then times the design again. Sign-off's own
# extraction read the tag macro's write data 4.1 ps worse than this step did
# on the walker of run 87 (-3.1 against +1.0 ps), so the swaps aim above 0.
set setup_margin [expr {[env_var_or_empty VT_SETUP_MARGIN] eq "" ? 0.0 : $::env(VT_SETUP_MARGIN)}]
set setup_swaps 0
for {set pass 0} {$pass < 20} {incr pass} {
  set ends [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 2000 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    break
  }
  set insts [path_instances $ends]
  set swapped 0
  foreach inst $insts {
    if {![swappable $inst]} {
      continue
    }
    set twin [vt_twin [$inst getMaster] SL]
    if {$twin eq ""} {
      continue
    }
    swap_to $inst $twin
    incr swapped
  }
  read_extracted
  puts "vt_eco: setup pass $pass, [llength $ends] failing endpoints, $swapped cells to SLVT"
  report_worst_slack -max
  incr setup_swaps $swapped
  if {$swapped == 0} {
    break
  }
}

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------
# A cell on a hold path below the margin goes to RVT when its slowest path
# keeps a setup slack above the room; the swap is undone otherwise.
# Sign-off's own extraction read the walker's output hold at retire_action
# 1.8 ps worse than this step did in run 116 (-1.7 against +0.06 ps), so
# the swaps may aim above 0 (VT_HOLD_MARGIN, in ps).
set hold_margin [expr {[env_var_or_empty VT_HOLD_MARGIN] eq "" ? 0.0 : $::env(VT_HOLD_MARGIN)}]
set setup_room 20.0
set hold_swaps 0
for {set pass 0} {$pass < 8} {incr pass} {
  set ends [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 2000 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    break
  }
  set insts [path_instances $ends]
  set trial {}
  foreach inst $insts {
    if {![swappable $inst]} {
      continue
    }
    set master [$inst getMaster]
    set twin [vt_twin $master R]
    if {$twin eq ""} {
      continue
    }
    swap_to $inst $twin
    lappend trial [list $inst $master]
  }
  read_extracted

  # Undo the swaps that leave too little setup slack
  set swapped 0
  foreach entry $trial {
    lassign $entry inst master
    set worst $setup_room
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      set slack [get_property $pin slack_max]
      if {$slack ne "INF" && $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst < $setup_room} {
      swap_to $inst $master
    } else {
      incr swapped
    }
  }
  read_extracted
  puts "vt_eco: hold pass $pass, [llength $ends] failing endpoints, $swapped cells to RVT"
  report_worst_slack -min
  incr hold_swaps $swapped
  if {$swapped == 0} {
    break
  }
}

puts "vt_eco: after, [expr {$slew_swaps + $setup_swaps}] cells to SLVT and $hold_swaps to RVT, [llength [slew_violators]] pins over the slew limit"
report_worst_slack -max
report_worst_slack -min
report_tns

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
