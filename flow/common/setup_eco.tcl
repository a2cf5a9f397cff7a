# ============================================================================
# setup_eco.tcl
# Clock and setup repair on the routed database, after the threshold voltage swaps
# ============================================================================

# Port register clock delays and far clock sink buffers, as in
# route_eco.tcl, come first. Setup misses that the threshold voltage swaps
# leave (their cells are already SLVT) then need larger cells or new
# buffers. They are repaired here on
# extracted parasitics; hold is repaired after them with a small margin, so
# that a resized cell does not open a hold miss. Only new and resized cells
# move in the legalization, the nets whose pins changed lose their wires,
# and route_eco_route.tcl routes those nets in a session of its own. The
# extraction also runs in a session of its own, since in this one it would
# drop the router's patches from the database that is saved.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

set spef $::env(RESULTS_DIR)/5_2_setup_eco.spef
exec env EXTRACT_DB=$::env(RESULTS_DIR)/5_2_route.odb EXTRACT_SPEF=$spef \
  openroad -exit -no_init -no_splash -threads $::env(NUM_CORES) \
  [file join [file dirname [info script]] extract.tcl] >$::env(LOG_DIR)/5_2_setup_eco_extract.log 2>@1

# New nets take placement estimates, every other net its extracted figures
proc refresh_parasitics {} {
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $::spef
  }
}
refresh_parasitics

puts "setup_eco: before"
report_worst_slack -max
report_worst_slack -min
report_tns

proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc cell_state { inst } {
  return [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

global_route -start_incremental

# Port registers clocked far ahead of the mean get clock delay buffers
# (port_clocks.tcl), as after the clock tree; the routed tree moved some
# of them (the walker's retire registers, 62 ps ahead in run 132)
# Each delay buffer sits at its register's clock pin, so while they go in
# the new nets keep no parasitics and the rest their extracted ones; the
# whole set is read again once after them (reading it after each buffer
# took 20 s a buffer).
rename refresh_parasitics refresh_all_parasitics
proc refresh_parasitics {} {}
if {[info exists ::env(PORT_SKEW_MARGIN)]} {
  source [file join [file dirname [info script]] port_clocks.tcl]
}

# ----------------------------------------------------------------------------
# Far clock sinks
# ----------------------------------------------------------------------------
# A register that the tree builder joined to a distant leaf gets a clock
# buffer beside it when its clock slew at the slow corner passes
# CLOCK_SLEW_SLOW. Seen once in each level of the rebuild: the walker's
# u_cache.s6_data_address_q[2]_reg 92 um from its leaf and the top's first
# APB request synchronizer stage 127 um from its leaf, at 69.9 and 94.6 ps
# against 60 ps at the typical corner.
set micron [$block getDbUnitsPerMicron]
set far_sinks 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property $pin slew_max] <= $::env(CLOCK_SLEW_SLOW)} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set name clock_sink_buffer_$far_sinks
  puts "setup_eco: [get_full_name $pin] clock slew [format %.1f [get_property $pin slew_max]] ps, buffered"
  insert_buffer -buffer_cell $::env(CLOCK_SINK_BUFFER) -load_pins $pin \
    -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] \
    -buffer_name $name -net_name ${name}_net
  [$iterm getNet] setSigType CLOCK
  incr far_sinks
}
puts "setup_eco: $far_sinks clock sinks buffered"
rename refresh_parasitics {}
rename refresh_all_parasitics refresh_parasitics
refresh_parasitics

repair_timing -setup -setup_margin $::env(SETUP_ECO_MARGIN) -repair_tns 100 \
  -skip_buffer_removal -verbose
refresh_parasitics
repair_timing -hold -hold_margin $::env(SETUP_ECO_HOLD_MARGIN) -verbose

# Only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Every net of a new, moved or resized cell, and every net whose pins
# changed, is routed again
set changed_cells 0
set changed_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]} {
    continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set changed_nets $name $net
  }
}
set destroyed 0
foreach net [dict values $changed_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "setup_eco: $changed_cells cells new, moved or resized, [dict size $changed_nets] nets changed, $destroyed wires removed"
global_route -end_incremental -allow_congestion

refresh_parasitics
puts "setup_eco: after, on the extracted parasitics of unchanged nets"
report_worst_slack -max
report_worst_slack -min
report_tns

orfs_write_db $::env(RESULTS_DIR)/5_2_route_eco.odb
