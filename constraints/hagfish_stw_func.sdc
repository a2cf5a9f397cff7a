# ============================================================================
# hagfish_stw_func.sdc
# Top level constraints, functional mode
# ============================================================================

# Times are in ps and loads in fF, as in the ASAP7 Liberty.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 30 [get_clocks apb_clk]
set_clock_uncertainty -hold 10 [get_clocks apb_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan shift is off, and the resets reach the logic through their
# synchronizers. The flow sets SCAN_PINS_FREE and leaves scan_en free and
# without an input delay, so that repair buffers its net (9,348 pins) and
# shift paths get their hold repair, while no path starts at the port. The
# enable changes only between the shift and the capture of a scan test, and
# sign-off holds it by case analysis in both modes.
if {![info exists ::env(SCAN_PINS_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# Test mode is off: no reset or clock gate bypass
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge  [at_mean_arrival apb_clk]

# ----------------------------------------------------------------------------
# North: lookup and result, to the parser
# ----------------------------------------------------------------------------
set north_inputs  [get_ports {lookup_valid lookup_header* lookup_profile* lookup_tag* lookup_table* result_ready}]
set north_outputs [get_ports {lookup_ready result_valid result_tag* result_action*}]

set_input_delay  {*}$core_edge -max 400 $north_inputs
set_input_delay  {*}$core_edge -min 0   $north_inputs
set_output_delay {*}$core_edge -max 400 $north_outputs
set_output_delay {*}$core_edge -min 0   $north_outputs

# ----------------------------------------------------------------------------
# South: AXI read channels, to the host interface
# ----------------------------------------------------------------------------
set south_inputs  [get_ports {axi_arready axi_rvalid axi_rid* axi_rdata* axi_rresp*}]
set south_outputs [get_ports {axi_arvalid axi_arid* axi_araddr* axi_rready}]

set_input_delay  {*}$core_edge -max 500 $south_inputs
set_input_delay  {*}$core_edge -min 0   $south_inputs
set_output_delay {*}$core_edge -max 500 $south_outputs
set_output_delay {*}$core_edge -min 0   $south_outputs

# Flow only: the flow's global route estimate read the hold of axi_rdata[300]
# into the fill router at +14.7 ps, and sign-off on extracted parasitics at
# -15.8 ps, because the estimate makes both the clock and the input path
# slower. The flow therefore repairs these inputs against an earlier
# minimum arrival.
if {[info exists ::env(SCAN_PINS_FREE)]} {
  set_input_delay {*}$core_edge -min -32 $south_inputs
}

# ----------------------------------------------------------------------------
# West: APB
# ----------------------------------------------------------------------------
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]

set_input_delay  {*}$apb_edge -max 5000 $apb_inputs
set_input_delay  {*}$apb_edge -min 0    $apb_inputs
set_output_delay {*}$apb_edge -max 5000 $apb_outputs
set_output_delay {*}$apb_edge -min 0    $apb_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# Idle in this mode, but they still reach scan inputs and chain ends. The
# last chain is the top's apb_clk chain.
set scan_core_inputs  {}
set scan_core_outputs {}
for {set chain 0} {$chain < 35} {incr chain} {
  lappend scan_core_inputs  [get_ports "scan_in\[$chain\]"]
  lappend scan_core_outputs [get_ports "scan_out\[$chain\]"]
}
set scan_apb_input    [get_ports {scan_in[35]}]
set scan_apb_output   [get_ports {scan_out[35]}]

set_input_delay  {*}$core_edge -max 500 $scan_core_inputs
set_input_delay  {*}$core_edge -min 0   $scan_core_inputs
set_output_delay {*}$core_edge -max 500 $scan_core_outputs
set_output_delay {*}$core_edge -min 0   $scan_core_outputs
set_input_delay  {*}$apb_edge  -max 5000 $scan_apb_input
set_input_delay  {*}$apb_edge  -min 0    $scan_apb_input
set_output_delay {*}$apb_edge  -max 5000 $scan_apb_output
set_output_delay {*}$apb_edge  -min 0    $scan_apb_output

# A scan input reaches only a chain's first SI pin (scan_stitch.tcl joins
# nothing else to it), every SE is on scan_en (scan_swap.tcl), and scan_en
# is held at 0 in this mode, so every scan flop takes D and no scan input
# is captured.
# The setup check is therefore false here and is made by the shift mode at
# 100 MHz. The hold check stays, since it is the shift mode's check on the
# same edge, and the flow, which runs this mode alone, must repair it.
set_false_path -setup -from [concat $scan_core_inputs $scan_apb_input]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# Both resets assert asynchronously and are released by their synchronizers,
# so each pin gets a bound of one core period instead of a budget.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n apb_rst_n}]
# In scan shift the tester releases the resets in step with the clocks. The
# same release time is given here, so that the flow, which runs this mode
# alone, delays each reset net past the removal time of its synchronizer.
set_input_delay {*}$core_edge 0 [get_ports rst_n]
set_input_delay {*}$apb_edge  0 [get_ports apb_rst_n]

# ----------------------------------------------------------------------------
# Register handshake between apb_clk and clk
# ----------------------------------------------------------------------------
# The clocks are asynchronous and meet only in the register handshake. The
# request and the acknowledge enter two-stage synchronizers, and the request
# fields and the response stay stable until the synchronized request or
# acknowledge qualifies them. Each crossing is bounded to one core period,
# so a held field settles before its qualifier can arrive.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
# Core to APB: acknowledge, core ready and the held response, bounded alike
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
# Asynchronous crossings have no hold relation
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
# Asynchronous crossings have no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
