# ============================================================================
# stw_walker_func.sdc
# Walker partition constraints, functional mode
# ============================================================================

# Times in ps, capacitance in fF
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM views are typical only, so their arcs take 10%
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram7_128x64 fakeregfile_64x64} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
  set_timing_derate -cell_delay -late  1.10 [get_lib_cells */$macro]
}

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# The flow sets SCAN_PINS_FREE and leaves both free, so that shift paths get
# their hold repair; sign-off times the functional mode alone.
if {![info exists ::env(SCAN_PINS_FREE)]} {
  # Functional mode: scan flops take D and clock gates follow their enables
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# ----------------------------------------------------------------------------
# Boundary drive and load
# ----------------------------------------------------------------------------
# Inputs, the clock too, come from the top's repeaters; outputs drive a pin
# stub and the first repeater in the spine channel.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# ----------------------------------------------------------------------------
# Interface budgets
# ----------------------------------------------------------------------------
# Every interface is registered on both sides. Each budget is the top's
# worst figure in flat timing with a 20 ps margin, or the walker's own limit
# where that is tighter (doc/integration.rst section 3.2). A valid that ends
# at a port clock gate gets less than the data beside it, because the gate
# clocks 140 to 270 ps before the register mean.
set outside [at_mean_arrival clk]

# The timer counts these delays from the reference register's own clock
# arrival, late for setup and early for hold, which is 35.5 ps from the mean
# at the slow corner and 22.3 ps at the fast one. That only costs an input,
# but it would give an output the same time back, so every output delay
# below is its budget widened by 40 ps on both sides.
set output_offset 40

# Dispatch, from the dispatcher's key bus
set dispatch_data [get_ports {dispatch_key* dispatch_tag* dispatch_table*}]
set_input_delay  {*}$outside -max 480 [get_ports dispatch_valid]
set_input_delay  {*}$outside -min  10 [get_ports dispatch_valid]
set_input_delay  {*}$outside -max 610 $dispatch_data
set_input_delay  {*}$outside -min  20 $dispatch_data
set_output_delay {*}$outside -max [expr {480 + $output_offset}] [get_ports dispatch_credit]
set_output_delay {*}$outside -min [expr {140 - $output_offset}] [get_ports dispatch_credit]

# Retire, to the result FIFOs, whose valid ends at a spine clock gate
set retire_data [get_ports {retire_tag* retire_action*}]
set_output_delay {*}$outside -max [expr {560 + $output_offset}] [get_ports retire_valid]
set_output_delay {*}$outside -min [expr { 70 - $output_offset}] [get_ports retire_valid]
set_output_delay {*}$outside -max [expr {440 + $output_offset}] $retire_data
set_output_delay {*}$outside -min [expr {-10 - $output_offset}] $retire_data
set_input_delay  {*}$outside -max 390 [get_ports retire_credit]
set_input_delay  {*}$outside -min -10 [get_ports retire_credit]

# Fetch, to the host read arbiter, whose valid ends at a spine clock gate
set fetch_data [get_ports {fetch_id* fetch_addr*}]
set_output_delay {*}$outside -max [expr {620 + $output_offset}] [get_ports fetch_valid]
set_output_delay {*}$outside -min [expr {120 - $output_offset}] [get_ports fetch_valid]
set_output_delay {*}$outside -max [expr {470 + $output_offset}] $fetch_data
set_output_delay {*}$outside -min [expr { 50 - $output_offset}] $fetch_data
set_input_delay  {*}$outside -max 390 [get_ports fetch_credit]
set_input_delay  {*}$outside -min -10 [get_ports fetch_credit]

# Fill, from the fill router's shared bus
set fill_data [get_ports {fill_id* fill_error fill_data*}]
set_input_delay  {*}$outside -max 410 [get_ports fill_valid]
set_input_delay  {*}$outside -min -30 [get_ports fill_valid]
set_input_delay  {*}$outside -max 610 $fill_data
set_input_delay  {*}$outside -min  40 $fill_data

# Configuration, from the register block's broadcast
set config_data    [get_ports {config_command* config_index* config_data*}]
set config_outputs [get_ports {config_done config_ready}]
set_input_delay  {*}$outside -max 590 [get_ports config_valid]
set_input_delay  {*}$outside -min   0 [get_ports config_valid]
set_input_delay  {*}$outside -max 660 $config_data
set_input_delay  {*}$outside -min  30 $config_data
set_output_delay {*}$outside -max [expr {650 + $output_offset}] $config_outputs
set_output_delay {*}$outside -min [expr {120 - $output_offset}] $config_outputs

# Reset, from the top's reset synchronizer
set_input_delay  {*}$outside -max 450 [get_ports rst_n]
set_input_delay  {*}$outside -min  20 [get_ports rst_n]

# Scan, passed through from the top's test pins without a register, so the
# top's own port budget of 500 ps comes first
set scan_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay  {*}$outside -max 740 $scan_inputs
set_input_delay  {*}$outside -min  40 $scan_inputs
set_output_delay {*}$outside -max [expr {680 + $output_offset}] [get_ports scan_out*]
set_output_delay {*}$outside -min [expr { 30 - $output_offset}] [get_ports scan_out*]

# A scan input reaches only a chain's first SI pin (scan_stitch.tcl joins
# nothing else to it) and every SE is on scan_en (scan_swap.tcl), so a scan
# input is captured only in scan shift, at 100 MHz, where the shift mode
# checks its setup. Its setup check at the core clock is false here. The
# flow's hold repair needs that room: a hold buffer costs up to 80 ps at the
# slow corner, and the chains' first flops, clocked 66 ps after the mean,
# were left at -14.7 ps of hold with 96.5 ps of setup in the first build
# with the walk state strap pair. The hold check stays, since it is the
# shift mode's check on the same edge.
set_false_path -setup -from [get_ports scan_in*]

# Flow only: the test controls are left free above, but they change only
# between the shift and the capture of a scan test, which runs at 100 MHz.
# Their setup to the scan flops and clock gates is therefore given the ten
# core periods of one shift cycle, and the hold check stays on its own edge.
# The scan shift testbench (tests/scan/stw_scan_shift_tb.sv) asserts that every
# change of either pin comes at least 50 ps after a rising edge of clk and at
# least 9.3 ns before the next.
if {[info exists ::env(SCAN_PINS_FREE)]} {
  set_multicycle_path 10 -setup -from [get_ports {scan_en test_mode}]
  set_multicycle_path 9  -hold  -from [get_ports {scan_en test_mode}]
}

# Flow only: at the SRAMs' write inputs the flow's global route estimate read
# hold 17.7 ps better than sign-off on extracted parasitics (D2's wd_in[127],
# +12.0 against -5.7 ps), because it places the clock wires of the gated
# register banks later than extraction does. The SRAM clock pins therefore
# carry that gap on top of the 10 ps hold uncertainty in the flow, so that
# the repair before detailed routing covers them.
set sram_hold_gap 18
if {[info exists ::env(SCAN_PINS_FREE)]} {
  set sram_cells [get_cells -hierarchical -filter "ref_name =~ fake*"]
  set sram_clocks [get_pins -of_objects $sram_cells -filter "direction == input && (name == clk || name == wclk || name == rclk)"]
  set_clock_uncertainty -hold [expr {10 + $sram_hold_gap}] $sram_clocks
  # A pin's uncertainty replaces the clock's for setup as well, which left
  # every SRAM capture without its 30 ps in the flow (run 95: +19.5 ps into
  # u_data3's address against -10.5 ps at sign-off), so setup is set again.
  set_clock_uncertainty -setup 30 $sram_clocks
}
