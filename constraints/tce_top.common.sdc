# ==========================================================================
# tce_top.common.sdc -- top level constraints shared by both modes
# ==========================================================================

# Times in ps, capacitances in fF. The mode file sets core_period,
# cfg_period, scan_en_value and scan_port_delay before sourcing this file.

source /opt/signoff/sdc.tcl

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 20  [get_clocks core_clk]
set_clock_uncertainty -hold  8   [get_clocks core_clk]

create_clock -name cfg_clk  -period $cfg_period  [get_ports cfg_clk]
set_clock_uncertainty -setup 150 [get_clocks cfg_clk]
set_clock_uncertainty -hold  8   [get_clocks cfg_clk]

# Until the tree is built the clocks are ideal with no latency, so synthesis
# counts port delays from the registers' edge, as the budgets do.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set_clock_latency 0 [get_clocks {core_clk cfg_clk}]
}

# --------------------------------------------------------------------------
# Scan enable
# --------------------------------------------------------------------------

# A flow sets scan_en_free to leave scan_en unheld, so that its repair
# also sees the paths through the scan enable.
if {[info exists ::scan_en_free] && $::scan_en_free} {
  set scan_en_held 0
} else {
  set scan_en_held 1
  # scan_en is static within a mode: 0 in func, 1 in shift.
  set_case_analysis $scan_en_value [get_ports scan_en]
}

# --------------------------------------------------------------------------
# Derates
# --------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# --------------------------------------------------------------------------
# Drivers and loads
# --------------------------------------------------------------------------

# Timing views are written with timing_view set, because a driving cell on
# the clock port would be counted into every arc of the view.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

set core_outside [at_mean_arrival core_clk]
set cfg_outside  [at_mean_arrival cfg_clk]

# A flow may set port_input_margin (ps), which is added to the maximum delay
# of each core_clk data input. Sign-off's timer reads the top's register
# tree, from which the budgets count, 10 to 15 ps slower at SS than the
# flow's extraction does, and the partition pins, at the ends of the short
# trunk, about 3 ps slower, so the inputs read up to 11 ps worse there.
if {[info exists ::port_input_margin]} {
  set input_margin $::port_input_margin
} else {
  set input_margin 0
}

# --------------------------------------------------------------------------
# core_clk: descriptor and completion ports
# --------------------------------------------------------------------------

set desc_inputs  [get_ports {desc_valid desc_port* desc_data* desc_last cpl_ready}]
set desc_outputs [get_ports {desc_ready* cpl_valid cpl_data*}]

set_input_delay  {*}$core_outside -max [expr {340 + $input_margin}] $desc_inputs
set_input_delay  {*}$core_outside -min 0   $desc_inputs
set_output_delay {*}$core_outside -max 340 $desc_outputs
set_output_delay {*}$core_outside -min 0   $desc_outputs

# --------------------------------------------------------------------------
# core_clk: AXI4 read ports
# --------------------------------------------------------------------------

set axi_inputs  [get_ports {axi*_arready axi*_rvalid axi*_rdata* axi*_rresp*}]
set axi_outputs [get_ports {axi*_arvalid axi*_araddr* axi*_rready}]

set_input_delay  {*}$core_outside -max [expr {250 + $input_margin}] $axi_inputs
set_input_delay  {*}$core_outside -min 0   $axi_inputs
set_output_delay {*}$core_outside -max 250 $axi_outputs
set_output_delay {*}$core_outside -min 0   $axi_outputs

set aligned_bits {}
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
  for {set bit 0} {$bit < 7} {incr bit} {
    lappend aligned_bits "$slice/axi_araddr\[$bit\]"
  }
}

# Every read is of one 128-byte window, so each slice ties araddr[6:0] to 0
# and its timing view has no arc to those pins. The constants are stated
# here, or the seven ports of each slice would count as unconstrained.
set_case_analysis 0 [get_pins $aligned_bits]

# --------------------------------------------------------------------------
# core_clk: flit outputs
# --------------------------------------------------------------------------

set flit_inputs  [get_ports {flit*_ready}]
set flit_outputs [get_ports {flit*_valid flit*_data* flit*_last flit*_bytes* flit*_tag*}]

set_input_delay  {*}$core_outside -max [expr {290 + $input_margin}] $flit_inputs
set_input_delay  {*}$core_outside -min 0   $flit_inputs
set_output_delay {*}$core_outside -max 290 $flit_outputs
set_output_delay {*}$core_outside -min 0   $flit_outputs

# --------------------------------------------------------------------------
# cfg_clk: register port
# --------------------------------------------------------------------------

set reg_inputs  [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata*}]

set_input_delay  {*}$cfg_outside -max 2000 $reg_inputs
set_input_delay  {*}$cfg_outside -min 0    $reg_inputs
set_output_delay {*}$cfg_outside -max 2000 $reg_outputs
set_output_delay {*}$cfg_outside -min 0    $reg_outputs

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

# Chains 0 to 38 hold core_clk flip-flops (0 to 31 in the slices, 32 to 35
# in the clip, 36 to 38 in the top) and chain 39 the top's cfg_clk ones.
set core_chains {}
for {set chain 0} {$chain < 39} {incr chain} {
  lappend core_chains $chain
}
set core_scan_in  [get_ports [lmap chain $core_chains {string cat "scan_in\[$chain\]"}]]
set core_scan_out [get_ports [lmap chain $core_chains {string cat "scan_out\[$chain\]"}]]
set cfg_scan_in   [get_ports {scan_in[39]}]
set cfg_scan_out  [get_ports {scan_out[39]}]

set_input_delay  {*}$core_outside -max $scan_port_delay $core_scan_in
set_input_delay  {*}$core_outside -min 0                $core_scan_in
set_output_delay {*}$core_outside -max $scan_port_delay $core_scan_out
set_output_delay {*}$core_outside -min 0                $core_scan_out

set_input_delay  {*}$cfg_outside  -max $scan_port_delay $cfg_scan_in
set_input_delay  {*}$cfg_outside  -min 0                $cfg_scan_in
set_output_delay {*}$cfg_outside  -max $scan_port_delay $cfg_scan_out
set_output_delay {*}$cfg_outside  -min 0                $cfg_scan_out

if {!$scan_en_held} {
  set_input_delay {*}$core_outside -max 0 [get_ports scan_en]
  set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
}

# --------------------------------------------------------------------------
# Asynchronous resets
# --------------------------------------------------------------------------

set reset_inputs [get_ports {core_rst_n cfg_rst_n}]

# The timer starts no path at a port without a delay, so each reset gets a
# zero delay on its own clock, and the bound below replaces its setup check.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock cfg_clk  [get_ports cfg_rst_n]

# Each reset enters its own two-stage synchronizer in the west region. The
# bound keeps the wire to the first stage within one core_clk period, and
# hold has no meaning for an input that is asynchronous to both clocks.
set_max_delay 640 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# --------------------------------------------------------------------------
# core_clk and cfg_clk crossings
# --------------------------------------------------------------------------

# The register bridge passes a request level and a done level through
# two-stage synchronizers, and holds its address, data and read data from
# before the level that selects them. Each crossing is bounded to one
# core_clk period, so held data settles before its synchronized level can
# select it. The clocks are asynchronous, so hold is not checked across.
set_max_delay 640 -ignore_clock_latency -from [get_clocks cfg_clk]  -to [get_clocks core_clk]
set_max_delay 640 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk]  -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
