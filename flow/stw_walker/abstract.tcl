# ============================================================================
# abstract.tcl
# Walker abstract and timing view for one corner
# ============================================================================

# One corner in each session: with several loaded, the fast view takes the
# slow corner's clock-to-output and hides hold misses at the top.
set platform $::env(PLATFORM_DIR)
set corner   $::env(ABSTRACT_CORNER)
set tag      [dict get {slow SS fast FF typ TT} $corner]
set macros   {fakeram_256x128 fakeram7_64x256 fakeram7_128x64 fakeregfile_64x64}

# Kit views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
foreach vt {LVT RVT SLVT} {
  foreach group [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                      OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                      SEQ_${vt}_${tag}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
  }
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Walker database and its constraints without the driving cells, which
# write_timing_model would otherwise count into every arc
read_db $::env(WALKER_DB)
set sdc [file join $::env(OUT) func_nodrive_$corner.sdc]
set handle [open $sdc w]
puts $handle [exec grep -v set_driving_cell $::env(WALKER_SDC)]
close $handle
# A routed walker is read with its propagated clock tree and extracted
# parasitics, so that its arcs carry the insertion delay. A walker with its
# tree but no route is read with the tree and placement estimates. An
# earlier one is read with placement estimates and an ideal clock.
source $platform/setRC.tcl
set clock_tree [expr {[info exists ::env(WALKER_SPEF)] || [info exists ::env(WALKER_CLOCK_TREE)]}]
if {[info exists ::env(WALKER_SPEF)]} {
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  read_spef $::env(WALKER_SPEF)
} elseif {$clock_tree} {
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
} else {
  read_sdc $sdc
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

# Spine edge bound. The top holds its last nets into the walker to this
# transition, so the setup views take it at every data input and their arcs
# include the slower edge in the walker's first cells. The fast view keeps
# ideal edges, because hold closes at the fast corner and a slower edge
# would relax it.
set pin_transition 200.0
if {$corner ne "fast"} {
  set_input_transition $pin_transition [all_inputs -no_clocks]
}

# Views
set view $::env(OUT)/stw_walker_$corner.lib
write_timing_model -library_name stw_walker_$corner $view

# The bound as a limit on every input pin but the clock, for the top's
# repair and its slew check
set handle [open $view]
set text [read $handle]
close $handle
set count [regsub -all {(pin\("(?!clk")[^"]+"\) \{\s*direction : input;)} $text \
  "\\1\n      max_transition : $pin_transition;" text]
if {$count == 0} {
  error "abstract: no input pin in $view"
}
set handle [open $view w]
puts -nonewline $handle $text
close $handle
puts "abstract: max_transition $pin_transition ps on $count input pins"

# ----------------------------------------------------------------------------
# Insertion delay for the top's clock tree
# ----------------------------------------------------------------------------
# The model gives the clock pin the earliest and latest register arrival as
# its clock tree paths, 190 ps apart on the routed walker. The port budgets
# count from the mean arrival, so both paths are set to the mean and the top
# balances each walker pin to it.
if {$clock_tree} {
  set rise 0.0
  set fall 0.0
  set count 0
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set rise [expr {$rise + [get_property $pin arrival_max_rise]}]
    set fall [expr {$fall + [get_property $pin arrival_max_fall]}]
    incr count
  }
  # A falling arrival counts from time zero, so the falling edge, at half
  # the period in the constraints' waveform, comes off
  set fall_edge [expr {[get_property [get_clocks clk] period] / 2.0}]
  set rise [format %.3f [expr {$rise / $count}]]
  set fall [format %.3f [expr {$fall / $count - $fall_edge}]]
  puts "abstract: mean register arrival $rise ps rising, $fall ps falling, $count registers"

  set handle [open $view]
  set text [read $handle]
  close $handle
  set start [string first {pin("clk")} $text]
  set end   [string first {pin(} $text [expr {$start + 1}]]
  set pin   [string range $text $start [expr {$end - 1}]]
  set count_rise [regsub -all {(cell_rise\(scalar\)\s*\{\s*values\(")[0-9.]+} $pin "\\1$rise" pin]
  set count_fall [regsub -all {(cell_fall\(scalar\)\s*\{\s*values\(")[0-9.]+} $pin "\\1$fall" pin]
  if {$count_rise != 2 || $count_fall != 2} {
    error "abstract: the clk pin of $view has no min and max clock tree path"
  }
  set handle [open $view w]
  puts -nonewline $handle [string replace $text $start [expr {$end - 1}] $pin]
  close $handle
}
# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# The top's layout keeps the placed walker's abstract, and the routed
# walker's must equal it, so every obstruction is widened to the whole
# outline. Otherwise each layer's box follows the shapes of the database.
if {$corner eq "slow"} {
  set lef $::env(OUT)/stw_walker.lef
  write_abstract_lef -bloat_occupied_layers $lef

  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set dbu   [$block getDbUnitsPerMicron]
  set outline [format "RECT  %.3f %.3f %.3f %.3f ;" \
    [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
    [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]

  set handle [open $lef]
  set lines [split [read $handle] "\n"]
  close $handle
  set result {}
  set in_obs 0
  set layers 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
    } elseif {$in_obs && [regexp {^\s*LAYER\s} $line]} {
      lappend result $line "     $outline"
      incr layers
      continue
    } elseif {$in_obs} {
      continue
    }
    lappend result $line
  }
  if {$layers == 0} {
    error "abstract: no obstruction layer in $lef"
  }
  set handle [open $lef w]
  puts -nonewline $handle [join $result "\n"]
  close $handle
  puts "abstract: $layers obstruction layers widened to the outline"
}
