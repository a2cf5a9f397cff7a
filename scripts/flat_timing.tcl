# ============================================================================
# flat_timing.tcl
# Flat timing of the top and its four walkers
# ============================================================================

# Run by scripts/check_flat_timing.py in sta, one mode and one corner per
# session, which reads the results from the lines that start with "flat".

proc result {args} {
  puts "flat [join $args { }]"
}

proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

proc require_file {kind path} {
  if {$path eq "" || ![file readable $path]} {
    error "missing $kind: '$path'"
  }
}

# Far beyond any real arrival or required time, in seconds
set unbounded 1e-3
set walkers {u_walker0 u_walker1 u_walker2 u_walker3}
set macros  {fakeram_256x128 fakeram7_64x256 fakeram7_128x64 fakeregfile_64x64}

# Design, parasitics and constraints of one mode and corner
proc flat_load {} {
  global walkers macros

  # --------------------------------------------------------------------------
  # Inputs
  # --------------------------------------------------------------------------
  foreach name {FLAT_TOP_NETLIST FLAT_WALKER_NETLIST FLAT_TOP_SPEF FLAT_WALKER_SPEF
                FLAT_SDC FLAT_MODE FLAT_CORNER FLAT_PLATFORM FLAT_OUT} {
    if {![info exists ::env($name)]} {
      error "$name is not set"
    }
  }
  require_file "top netlist"    $::env(FLAT_TOP_NETLIST)
  require_file "walker netlist" $::env(FLAT_WALKER_NETLIST)
  require_file "top SPEF"       $::env(FLAT_TOP_SPEF)
  require_file "walker SPEF"    $::env(FLAT_WALKER_SPEF)
  require_file "SDC"            $::env(FLAT_SDC)

  # --------------------------------------------------------------------------
  # Libraries, one corner only
  # --------------------------------------------------------------------------
  # With several corners loaded the timer mixes their arcs, so every
  # session reads exactly one set: the platform's WC_NLDM_LIB_FILES or
  # BC_NLDM_LIB_FILES in each threshold flavour.
  set corner $::env(FLAT_CORNER)
  if {![dict exists {slow SS fast FF} $corner]} {
    error "unknown corner '$corner'"
  }
  set tag [dict get {slow SS fast FF} $corner]
  set library_dir $::env(FLAT_PLATFORM)/lib/NLDM
  set libraries {}
  foreach vt {LVT RVT SLVT} {
    foreach group [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                        OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                        SEQ_${vt}_${tag}_nldm_220123.lib] {
      lappend libraries $library_dir/asap7sc7p5t_$group
    }
  }
  foreach macro $macros {
    lappend libraries $library_dir/$macro.lib
  }
  foreach library $libraries {
    require_file library $library
    read_liberty $library
  }

  step libraries

  # --------------------------------------------------------------------------
  # Netlists
  # --------------------------------------------------------------------------
  read_verilog $::env(FLAT_WALKER_NETLIST)
  read_verilog $::env(FLAT_TOP_NETLIST)
  link_design hagfish_stw

  # Taps and fillers have no timing view and stay black boxes; any other
  # leaf without a Liberty cell is an unlinked instance.
  set physical {TAPCELL_* FILLER* DECAP*}
  set unlinked {}
  foreach instance [get_cells -hierarchical *] {
    if {![$instance is_leaf] || [$instance liberty_cell] ne "NULL"} continue
    set cell_name [[$instance cell] name]
    set allowed 0
    foreach pattern $physical {
      if {[string match $pattern $cell_name]} { set allowed 1 }
    }
    if {!$allowed} {
      lappend unlinked "[get_full_name $instance]($cell_name)"
    }
  }
  foreach walker $walkers {
    set instance [get_cells -quiet $walker]
    if {$instance eq "" || [$instance is_leaf]} {
      lappend unlinked "${walker}:unresolved"
    }
  }
  result unlinked [llength $unlinked] {*}[lrange $unlinked 0 19]

  step link

  # --------------------------------------------------------------------------
  # Parasitics
  # --------------------------------------------------------------------------
  read_spef $::env(FLAT_TOP_SPEF)
  foreach walker $walkers {
    read_spef -path $walker $::env(FLAT_WALKER_SPEF)
  }

  # A driver without a load has nothing to annotate; every other driver
  # must be annotated in full.
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set annotation [split $annotation \n]
  set unannotated {}
  set partial -1
  set section ""
  foreach line $annotation {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
      set section unannotated
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
      set section partial
    } elseif {$section eq "unannotated" && [regexp {^\s+(\S+)\s*$} $line -> name]} {
      lappend unannotated $name
    }
  }
  if {$partial < 0 || ![info exists count]} {
    error "unparsed report_parasitic_annotation output"
  }
  set loaded {}
  foreach name $unannotated {
    set pin [find_pin $name]
    if {$pin eq ""} {
      error "unannotated driver '$name' not found"
    }
    if {[has_wire_load $pin]} {
      lappend loaded $name
    }
  }
  result annotation drivers $count loaded [llength $loaded] partial $partial {*}[lrange $loaded 0 19]

  step parasitics

  # --------------------------------------------------------------------------
  # Constraints
  # --------------------------------------------------------------------------
  # The SRAM views are typical only, so their arcs take 10% in place of the
  # 5% of the standard cells. They are set ahead of the SDC, whose port
  # references already time the design.
  foreach macro $macros {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
    set_timing_derate -cell_delay -late  1.10 [get_lib_cells */$macro]
  }

  # The clock tree is built, so the SDC takes its port references from the
  # propagated tree.
  set ::clock_tree_built 1
  read_sdc $::env(FLAT_SDC)
  foreach clock [all_clocks] {
    if {![$clock is_propagated]} {
      set_propagated_clock $clock
    }
  }

  # Shift mode: the timer passes no rising edge through an ICG whose SE is
  # held at 1, which would leave every gated register unclocked. The mode's
  # constants move from the test ports to the scan flops' SE pins, so the
  # scan path is still the one timed and the gates are timed as open.
  if {$::env(FLAT_MODE) eq "shift"} {
    unset_case_analysis [get_ports {scan_en test_mode}]
    set scan_enables {}
    foreach cell [all_registers -cells] {
      if {[string match SDF* [get_property $cell ref_name]]} {
        lappend scan_enables [get_pins [get_full_name $cell]/SE]
      }
    }
    if {![llength $scan_enables]} {
      error "no scan flop in the shift mode"
    }
    set_case_analysis 1 $scan_enables
    result scan_enables [llength $scan_enables]
  }

  # The timer has no query for the clock uncertainty, so it is read back
  # from the constraints as written.
  set written [file join $::env(FLAT_OUT) constraints_$::env(FLAT_MODE)_$corner.sdc]
  write_sdc -no_timestamp $written
  set handle [open $written]
  set text [read $handle]
  close $handle
  foreach side {setup hold} {
    if {![regexp -line "^set_clock_uncertainty -$side (\\S+) clk\$" $text -> uncertainty($side)]} {
      error "no $side uncertainty on clk in $written"
    }
  }
  set ::clock_names [lmap clock [all_clocks] {get_name $clock}]
  set period [sta::time_sta_ui [[sta::find_clock clk] period]]
  result clock clk period [format %.1f $period] setup $uncertainty(setup) hold $uncertainty(hold)

  step constraints

  return [list $period $uncertainty(setup) $uncertainty(hold)]
}

# Mean register clock arrival of each walker
proc walker_means {} {
  global walkers macros

  # --------------------------------------------------------------------------
  # Walker clocks
  # --------------------------------------------------------------------------
  # Port budgets count from the mean clock arrival at the walker's registers,
  # as in the walker's own constraints, with the SRAMs, clock gates and
  # registers without a rising clock edge (stopped by the mode) left out. The pin arrival is taken at the first cells behind the walker's clk
  # pin, because a hierarchical pin has no timing node.
  set register_pins [dict create]
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set walker [lindex [split $name /] 0]
    if {$walker ni $walkers} continue
    set cell_name [[[$pin instance] liberty_cell] name]
    if {$cell_name in $macros || [string match ICG* $cell_name]} continue
    dict lappend register_pins $walker $pin
  }
  foreach walker $walkers {
    if {![dict exists $register_pins $walker]} {
      error "$walker has no registers"
    }
    set total 0.0
    set clocked 0
    set pins [dict get $register_pins $walker]
    foreach pin $pins {
      if {[catch {clock_arrival $pin} arrival]} continue
      set total [expr {$total + $arrival}]
      incr clocked
    }
    if {!$clocked} {
      error "no register of $walker takes the rising clock edge"
    }
    set mean($walker) [expr {$total / $clocked}]
    set clock_pin [get_pins $walker/clk]
    set first {}
    foreach leaf [connected_leaves $clock_pin] {
      if {[string match $walker/* [get_full_name $leaf]] && [$leaf is_load]} {
        lappend first [clock_arrival $leaf]
      }
    }
    if {![llength $first]} {
      error "$walker/clk reaches no cell"
    }
    set pin_arrival [tcl::mathfunc::min {*}$first]
    result walker_clock $walker pin [format %.1f $pin_arrival] mean [format %.1f $mean($walker)] \
      insertion [format %.1f [expr {$mean($walker) - $pin_arrival}]] registers $clocked \
      unclocked [expr {[llength $pins] - $clocked}]
  }

  step clocks

  return [array get mean]
}

proc flat_timing {} {
  global unbounded walkers macros
  set ::step_start [clock milliseconds]
  lassign [flat_load] period uncertainty(setup) uncertainty(hold)

  # --------------------------------------------------------------------------
  # Slack
  # --------------------------------------------------------------------------
  foreach {check side} {setup max hold min} {
    result $check [ps [sta::worst_slack_cmd $side]] [ps [sta::total_negative_slack_cmd $side]] \
      [sta::endpoint_violation_count $side]
  }

  step slack

  array set mean [walker_means]

  # --------------------------------------------------------------------------
  # Port budgets
  # --------------------------------------------------------------------------
  # Required times stay on the timing graph only until the first filtered
  # path search, so every budget is read before the skew paths are found.
  sta::find_requireds

  # Each figure is the outside delay as the walker's constraints count it,
  # from the walker's mean register clock. Hierarchical pins have no timing
  # node, so each side takes the bound that is safe for its check:
  #   input late    latest arrival at the first cells inside the walker
  #   input early   earliest arrival at the top's driver
  #   output late   setup required time at the walker's driver
  #   output early  latest hold required time at the top's loads
  foreach walker $walkers {
    set reference $mean($walker)
    foreach hpin [get_pins $walker/*] {
      set port [string range [get_full_name $hpin] [string length $walker/] end]
      if {$port eq "clk"} continue
      set interface [port_interface $port]
      set inside {}
      set outside {}
      foreach leaf [connected_leaves $hpin] {
        if {[string match $walker/* [get_full_name $leaf]]} {
          lappend inside $leaf
        } else {
          lappend outside $leaf
        }
      }
      if {[sta::pin_direction $hpin] eq "input"} {
        set late [worst_over [loads $inside] arrival max max]
        set early [worst_over [drivers $outside] arrival min min]
        set late_delay  [outside_delay $late  1 [expr {-$reference}]]
        set early_delay [outside_delay $early 1 [expr {-$reference}]]
        result port $walker $interface $port input [lindex $late 1] $late_delay [lindex $early 1] $early_delay
      } else {
        set late [worst_over [drivers $inside] required max min]
        set early [worst_over [loads $outside] required min max]
        set late_delay  [outside_delay $late  -1 [expr {$reference + $period - $uncertainty(setup)}]]
        set early_delay [outside_delay $early -1 [expr {$reference + $uncertainty(hold)}]]
        result port $walker $interface $port output [lindex $late 1] $late_delay [lindex $early 1] $early_delay
      }
    }
  }

  step budgets

  # --------------------------------------------------------------------------
  # Boundary skew
  # --------------------------------------------------------------------------
  # For every register reached through an interface, its worst setup path
  # gives the launching and the capturing register; the skew is the
  # difference of their mean clock arrivals, capture minus launch. Paths
  # from or to the top's ports have no register at one end and are left out.
  # A clock gate clocks ahead of the registers it drives by design, so a
  # path that ends at a gate's enable is judged by its gating slack alone.
  foreach walker $walkers {
    set groups [dict create]
    foreach hpin [get_pins $walker/*] {
      set port [string range [get_full_name $hpin] [string length $walker/] end]
      if {$port eq "clk"} continue
      dict lappend groups [port_interface $port] $hpin
    }
    dict for {interface hpins} $groups {
      set worst ""
      set count 0
      foreach path_end [find_timing_paths -through $hpins -path_delay max \
                          -group_path_count 10000 -endpoint_path_count 1] {
        if {[$path_end is_output_delay]} continue
        set launch [launch_clock_pin [$path_end path]]
        set capture_path [$path_end target_clk_path]
        if {$capture_path eq "NULL" || $launch eq ""} continue
        set capture [$capture_path pin]
        if {[string match ICG* [get_property [get_cells -of_objects $capture] ref_name]]} continue
        set skew [expr {[clock_arrival $capture] - [clock_arrival $launch]}]
        incr count
        if {$worst eq "" || abs($skew) > abs([lindex $worst 0])} {
          set worst [list $skew [get_full_name $launch] [get_full_name $capture]]
        }
      }
      if {$worst eq ""} {
        result skew $walker $interface paths 0
      } else {
        result skew $walker $interface paths $count [format %.1f [lindex $worst 0]] {*}[lrange $worst 1 2]
      }
    }
  }

  step skew
}

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
proc port_interface {port} {
  foreach interface {dispatch retire fetch fill config scan} {
    if {[string match ${interface}_* $port]} {
      return $interface
    }
  }
  if {$port eq "rst_n"} {
    return reset
  }
  if {$port eq "test_mode"} {
    return scan
  }
  error "port '$port' belongs to no interface"
}

# The launching register's clock pin, or empty for a path from a port. A
# path's pins run from its end back through the launch clock tree.
proc launch_clock_pin {path} {
  foreach pin [$path pins] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return ""
}

# Seconds since the last step
proc step {name} {
  set now [clock milliseconds]
  result step $name [format %.1f [expr {($now - $::step_start) / 1000.0}]]
  set ::step_start $now
}

# Leaf pins and ports on the flat net of a pin
proc connected_leaves {pin} {
  set leaves {}
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set leaf [$iterator next]
    if {[$leaf is_leaf] || [$leaf is_top_level_port]} {
      lappend leaves $leaf
    }
  }
  $iterator finish
  return $leaves
}

proc drivers {pins} {
  set found {}
  foreach pin $pins {
    if {[$pin is_driver]} { lappend found $pin }
  }
  return $found
}

proc loads {pins} {
  set found {}
  foreach pin $pins {
    if {[$pin is_load]} { lappend found $pin }
  }
  return $found
}

proc has_wire_load {pin} {
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        $edges finish
        return 1
      }
    }
    $edges finish
  }
  return 0
}

# Mean of the early and late arrival of the rising clock edge at a pin, in
# ps. The pin's worst arrival alone would be the falling edge, half a
# period later.
proc clock_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set total 0.0
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL" || [lindex [$path tag] 4] ne "^"} {
      error "no rising clock edge at [get_full_name $pin]"
    }
    set total [expr {$total + [sta::time_sta_ui [$path arrival]]}]
  }
  return [expr {$total / 2.0}]
}

# {value clock pin}: over the pins' worst paths for one side, the arrival or
# the required time that is worst in the direction pick, and the pin that
# has it; value is "none" where no clocked path reaches the pins (constants
# and unconstrained pins).
proc worst_over {pins quantity side pick} {
  global unbounded
  set best ""
  set clock none
  set found {}
  foreach pin $pins {
    foreach vertex [$pin vertices] {
      if {$quantity eq "arrival"} {
        set path [sta::vertex_worst_arrival_path $vertex $side]
      } else {
        set path [sta::vertex_worst_slack_path $vertex $side]
      }
      if {$path eq "NULL" || [lindex [$path tag] 3] ni $::clock_names} continue
      set value [$path $quantity]
      if {abs($value) >= $unbounded} continue
      set value [sta::time_sta_ui $value]
      if {$best eq "" || ($pick eq "max" && $value > $best) || ($pick eq "min" && $value < $best)} {
        set best $value
        set clock [lindex [$path tag] 3]
        set found $pin
      }
    }
  }
  if {$best eq ""} {
    return {none none {}}
  }
  return [list $best $clock $found]
}

# sign x value + offset, or none
proc outside_delay {found sign offset} {
  set value [lindex $found 0]
  if {$value eq "none"} {
    return none
  }
  return [format %.1f [expr {$sign * $value + $offset}]]
}

# A pin or port by its full name; bus brackets inside instance names are
# tried escaped as well
proc find_pin {name} {
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set pin [get_pins -quiet $candidate]
    if {$pin ne ""} {
      return $pin
    }
    set port [get_ports -quiet $candidate]
    if {$port ne ""} {
      return [sta::get_port_pin $port]
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
# flat_interfaces.tcl sources this file for its procedures alone
if {[info exists ::flat_procedures_only]} return

if {[catch flat_timing message]} {
  puts "flat error [string map {\n { }} $message]"
  exit 1
}
result end
exit 0
