# ============================================================================
# route_eco_route.tcl
# Detailed route of the nets that the route repair changed
# ============================================================================

# Each attempt is a session of its own on the repaired database. When the
# router stops with DRT-1231 (a pin without an access point, seen on a scan
# enable pin beside new cells whose net kept its wires), the pins are read
# from the log and written to ROUTE_ECO_CLEARED; the next attempt removes
# the wires of their nets as well and routes again.
source $::env(SCRIPTS_DIR)/load.tcl

# The cone ECO routes its own database (ROUTE_ECO_INPUT)
set input 5_2_route_eco.odb
if {[info exists ::env(ROUTE_ECO_INPUT)]} {
  set input $::env(ROUTE_ECO_INPUT)
}
load_design $input 5_1_grt.sdc
set block [ord::get_db_block]

set cleared_file $::env(ROUTE_ECO_CLEARED)
set cleared {}
if {[file exists $cleared_file]} {
  set file [open $cleared_file]
  set cleared [split [string trim [read $file]] \n]
  close $file
}

foreach pin $cleared {
  set split [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    error "route_eco_route: no instance for pin $pin"
  }
  set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
  if {$iterm eq "NULL"} {
    error "route_eco_route: no pin $pin"
  }
  set net [$iterm getNet]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    puts "route_eco_route: wires of [$net getName] removed for $pin"
  }
}

# Each stop so far was at a scan enable pin in a region that the router
# tore up in its third pass, and clearing that pin's net only moved the
# stop to the next one. With ROUTE_ECO_FULL set, every signal wire is
# removed and the router routes the whole walker again inside the kept
# global route guides, which gives every pin its access points.
# ROUTE_ECO_FULL = 2 also routes globally again, in this session, as the
# first route did. The kept guides of an incremental global route stalled
# the detailed route at 16 violations (run 101), and a route of a finished
# walker in a new session stops at DRT-1231 (run 110).
set full 0
if {[info exists ::env(ROUTE_ECO_FULL)]} {
  set full $::env(ROUTE_ECO_FULL)
}
if {$full} {
  set removed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
  }
  puts "route_eco_route: wires of all $removed signal nets removed"
}
if {$full == 2} {
  pin_access
  global_route -congestion_report_file $::env(REPORTS_DIR)/route_eco_congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
}

# The stock detailed route step's settings
set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_route_eco_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1

if {[catch {detailed_route {*}$route_args} message]} {
  set log $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
  set file [open $log]
  set text [read $file]
  close $file
  set pins {}
  foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    if {[lsearch -exact $cleared $pin] < 0} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    error "route_eco_route: detailed route failed ($message)"
  }
  set file [open $cleared_file a]
  puts $file [join $pins \n]
  close $file
  error "route_eco_route: [llength $pins] pins without access point, listed for the next attempt"
}

if {[repair_antennas]} {
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/route_eco_antennas.log

# The routed database is kept apart for reading when nets are left open
if {![design_is_routed -verbose]} {
  orfs_write_db $::env(RESULTS_DIR)/5_2_route_unrouted.odb
  error "route_eco_route: the design has unrouted nets, listed above"
}

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
