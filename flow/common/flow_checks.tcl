# ============================================================================
# flow_checks.tcl
# Placed database against its constraints and supplies
# ============================================================================

# Fails on a constraint that matches nothing, an unconstrained endpoint, an
# illegal macro or an unconnected supply. CHECK_SDC is read as sign-off reads
# it, with the test controls held; each mode's SDC takes a session of its own.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl

set block    [ord::get_db_block]
set micron   [$block getDbUnitsPerMicron]
set problems {}

proc problem {text} {
  global problems
  lappend problems $text
  puts "flow check: FAIL $text"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
unset -nocomplain ::env(SCAN_PINS_FREE)
set sdc $::env(CHECK_SDC)

utl::teeStringBegin
read_sdc $sdc
set messages [utl::teeStringEnd]
foreach line [split $messages "\n"] {
  if {[regexp {not found|matched no|no objects} $line]} {
    problem "[file tail $sdc]: $line"
  }
}

# With its test enable held at 1, an ICG passes no edge in OpenSTA, so in the
# shift mode every gated register reads as unclocked. CHECK_ENDPOINTS = 0
# leaves that mode's endpoints to sign-off, which times them.
if {![info exists ::env(CHECK_ENDPOINTS)] || $::env(CHECK_ENDPOINTS)} {
  set report [file join $::env(REPORTS_DIR) "check_setup_[file rootname [file tail $sdc]].txt"]
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops \
    -generated_clocks > $report
  set text [string trim [exec cat $report]]
  if {$text ne ""} {
    problem "[file tail $sdc]: check_setup reports, first lines:\n[join [lrange [split $text \n] 0 9] \n]"
  }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# A macro stands on the row grid, or else with the centre of every signal
# pin on a track of its horizontal layer, as the walker's macros stand so
# that the router reaches their pins along M4.
proc pins_off_tracks {inst} {
  set block [ord::get_db_block]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box   [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set layer [$box getTechLayer]
    if {[$layer getDirection] ne "HORIZONTAL"} {
      return [[$iterm getMTerm] getName]
    }
    lassign [[$block findTrackGrid $layer] getGridPatternY 0] start count pitch
    lassign [$iterm getAvgXY] found x y
    set miss [expr {($y - $start) % $pitch}]
    if {min($miss, $pitch - $miss) > 3} {
      return [[$iterm getMTerm] getName]
    }
  }
  return ""
}

set core [$block getCoreArea]
set row  [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    problem "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    problem "macro $name in [$inst getOrient], only R0, MX, MY and R180"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    problem "macro $name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width} {
    problem "macro $name is off the site grid"
  }
  if {([$box yMin] - [$core yMin]) % $row_height && [pins_off_tracks $inst] ne ""} {
    problem "macro $name is off the row grid, and its pin [pins_off_tracks $inst] is off the tracks"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      problem "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
      if {!$open_pins} {
        problem "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
      }
      incr open_pins
    }
  }
}
if {$open_pins > 1} {
  problem "$open_pins supply pins in all are not on a supply net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} result]} {
    problem "power grid of $net is not connected: $result"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {[llength $problems]} {
  error "flow check: [llength $problems] problems in [file tail $::env(CHECK_DATABASE)] with [file tail $sdc]"
}
puts "flow check: [file tail $::env(CHECK_DATABASE)] with [file tail $sdc] passes"
