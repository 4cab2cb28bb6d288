# ==========================================================================
# tce_slice.common.sdc -- port slice constraints shared by both modes
# ==========================================================================

# Times in ps, capacitances in fF. The mode file sets core_period and
# scan_en_value before sourcing this file.

source /opt/signoff/sdc.tcl

# --------------------------------------------------------------------------
# Clock
# --------------------------------------------------------------------------

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# Until the tree is built the clock is ideal with no latency, so synthesis
# counts port delays from the registers' edge, as the budgets do.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set_clock_latency 0 [get_clocks core_clk]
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

# The SRAMs have a typical view only, so they take 10% either way.
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late  -cell_delay 1.10 $typical_only

# --------------------------------------------------------------------------
# Drivers and loads
# --------------------------------------------------------------------------

# Timing views are written with timing_view set, because a driving cell on
# the clock port would be counted into every arc of the view.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

set outside [at_mean_arrival core_clk]

# --------------------------------------------------------------------------
# core_clk: links to the top and the clip
# --------------------------------------------------------------------------

# Every link port is registered in the slice and at the far end. The slice
# keeps 160 ps of the cycle for its side, and the top the rest. An input
# arrives at least 60 ps after the clock at every corner: the top, whose
# side has 480 ps, pads its short wires to that, so that hold padding does
# not take the setup of the partition's side.
set link_inputs  [get_ports {rst_n ctl_clock_on row_valid row_addr* row_fill row_last
                             row_hdr_valid row_hdr_data* cpl_credit}]
set link_outputs [get_ports {row_credit row_hdr_credit cpl_valid cpl_data*}]

set_input_delay  {*}$outside -max 480 $link_inputs
set_input_delay  {*}$outside -min 60  $link_inputs
set_output_delay {*}$outside -max 480 $link_outputs
set_output_delay {*}$outside -min 0   $link_outputs

# --------------------------------------------------------------------------
# core_clk: AXI4 read port
# --------------------------------------------------------------------------

# The top holds only a buffer on these ports. Their delays are the top's,
# plus that buffer and wire, plus 20 ps by which the slice's clock may be
# off the top's. For hold the top's buffer gives back 10 ps of it.
set axi_inputs  [get_ports {axi_arready axi_rvalid axi_rdata* axi_rresp*}]
set axi_outputs [get_ports {axi_arvalid axi_araddr* axi_rready}]

set_input_delay  {*}$outside -max 310 $axi_inputs
set_input_delay  {*}$outside -min -10 $axi_inputs
set_output_delay {*}$outside -max 320 $axi_outputs
set_output_delay {*}$outside -min -10 $axi_outputs

# --------------------------------------------------------------------------
# core_clk: flit output
# --------------------------------------------------------------------------

# Budgets as for the AXI4 port, from the top's link layer delays.
set flit_inputs  [get_ports {flit_ready}]
set flit_outputs [get_ports {flit_valid flit_data* flit_last flit_bytes* flit_tag*}]

set_input_delay  {*}$outside -max 350 $flit_inputs
set_input_delay  {*}$outside -min -10 $flit_inputs
set_output_delay {*}$outside -max 360 $flit_outputs
set_output_delay {*}$outside -min -10 $flit_outputs

# --------------------------------------------------------------------------
# core_clk: scan
# --------------------------------------------------------------------------

# Each chain starts and ends at a flip-flop beside its pins. The top times
# the setup of its scan wires in shift alone, so in func a scan port keeps
# 240 ps of the cycle here, room for the hold padding of the SI pins, which
# takes about twice as long at SS as at FF. A scan input arrives at least
# 60 ps after the clock, as a link input does.
set scan_ports_in  [get_ports {scan_in*}]
set scan_ports_out [get_ports {scan_out*}]

set_input_delay  {*}$outside -max 400 $scan_ports_in
set_input_delay  {*}$outside -min 60  $scan_ports_in
set_output_delay {*}$outside -max 400 $scan_ports_out
set_output_delay {*}$outside -min 0   $scan_ports_out

if {!$scan_en_held} {
  set_input_delay {*}$outside -max 0 [get_ports scan_en]
  set_input_delay {*}$outside -min 0 [get_ports scan_en]
}
