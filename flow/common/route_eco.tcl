# ============================================================================
# route_eco.tcl
# Hold and slew buffers on the routed database
# ============================================================================

# Hold and slew misses that a threshold voltage swap cannot mend need new
# buffers. They are repaired here on extracted parasitics, the nets that the
# repair changed lose their wires, and the detailed router routes only those.
# The extraction runs in a session of its own, since in this one it would
# drop the router's patches from the database that is saved.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
exec env EXTRACT_DB=$::env(RESULTS_DIR)/5_2_route.odb EXTRACT_SPEF=$spef \
  openroad -exit -no_init -no_splash -threads $::env(NUM_CORES) \
  [file join [file dirname [info script]] extract.tcl] >$::env(LOG_DIR)/5_2_route_eco_extract.log 2>@1

# The flow's extra hold uncertainty at the SRAM clock pins covers the global
# route estimate; on extracted parasitics the clock's own 10 ps stands.
set sram_cells [get_cells -quiet -hierarchical -filter "ref_name =~ fake*"]
if {[llength $sram_cells]} {
  set sram_clocks [get_pins -of_objects $sram_cells \
    -filter "direction == input && (name == clk || name == wclk || name == rclk)"]
  set_clock_uncertainty -hold 10 $sram_clocks
  set_clock_uncertainty -setup 30 $sram_clocks
}

# Nets that the repair makes or changes fall back to the placement estimate
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

puts "route_eco: before"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

# ----------------------------------------------------------------------------
# Cells and nets before the repair
# ----------------------------------------------------------------------------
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

# ----------------------------------------------------------------------------
# Port register clocks
# ----------------------------------------------------------------------------
proc refresh_parasitics {} {
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $::spef
  }
}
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
  puts "route_eco: [get_full_name $pin] clock slew [format %.1f [get_property $pin slew_max]] ps, buffered"
  insert_buffer -buffer_cell $::env(CLOCK_SINK_BUFFER) -load_pins $pin \
    -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] \
    -buffer_name $name -net_name ${name}_net
  [$iterm getNet] setSigType CLOCK
  incr far_sinks
}
puts "route_eco: $far_sinks clock sinks buffered"
refresh_parasitics

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Slew first, then hold; setup was closed by the detailed route's input and
# the hold repair keeps the setup margin.
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

global_route -start_incremental
repair_design_helper
repair_timing_helper -hold

# Only new and resized cells are legalized, so that every other cell keeps
# the wires that reach its pins.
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

# ----------------------------------------------------------------------------
# Wires of the changed nets
# ----------------------------------------------------------------------------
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
puts "route_eco: $changed_cells cells new, moved or resized, [dict size $changed_nets] nets changed, $destroyed wires removed"
global_route -end_incremental -allow_congestion

estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
puts "route_eco: after, on the extracted parasitics of unchanged nets"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

# The detailed route runs in a session of its own (route_eco_route.tcl), so
# that a retry after DRT-1231 starts from this database and not from the
# router's state.
orfs_write_db $::env(RESULTS_DIR)/5_2_route_eco.odb
