# ============================================================================
# route_eco.tcl
# Timing repair on the detail-routed database
# ============================================================================

# The last setup and hold misses are repaired on extracted parasitics. The
# nets of every new, moved or resized cell lose their wires and are routed
# again, and the rest of the routing stays as it is.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_drt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------
proc read_extracted { spef } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

define_process_corner -ext_model_index 0 X
estimate_parasitics -placement
read_extracted $::env(RESULTS_DIR)/5_2_drt.spef

puts "route_eco: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# A net touched by the repair falls back to the placement estimate, the
# source set above, while every other net keeps its extracted values.
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

global_route -start_incremental
repair_timing_helper
detailed_placement
global_route -end_incremental -allow_congestion

# ----------------------------------------------------------------------------
# Unroute what changed
# ----------------------------------------------------------------------------
set changed_cells 0
set unrouted_nets 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} {
    continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr unrouted_nets
    }
  }
}
puts "route_eco: $changed_cells cells new, moved or resized, $unrouted_nets nets unrouted"

# ----------------------------------------------------------------------------
# Route again
# ----------------------------------------------------------------------------
set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_route_eco_drc.rpt -verbose 1]
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$route_args

if {[repair_antennas]} {
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/route_eco_antennas.log
if {![design_is_routed]} {
  error "route_eco: nets are left unrouted"
}

puts "route_eco: after repair"
read_extracted $::env(RESULTS_DIR)/5_2_route_eco.spef
report_worst_slack -max
report_worst_slack -min
report_tns

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
