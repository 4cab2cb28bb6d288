# ==========================================================================
# tce_clip.common.sdc -- box clip constraints shared by both modes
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
set typical_only [get_lib_cells {*/fakeram7_64x256}]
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
# core_clk: links to the top and the slices
# --------------------------------------------------------------------------

# Every link port is registered in the clip and at the far end. The clip
# keeps 160 ps of the cycle for its side, and the top the rest. An input
# arrives at least 60 ps after the clock at every corner: the top, whose
# side has 480 ps, pads its short wires to that, so that hold padding does
# not take the setup of the partition's side.
set link_inputs  [get_ports {rst_n ctl_clock_on desc_valid desc_port* desc_data* desc_last
                             row*_credit row*_hdr_credit cpl_credit}]
set link_outputs [get_ports {desc_credit* row*_valid row*_addr* row*_fill row*_last
                             row*_hdr_valid row*_hdr_data* cpl_valid cpl_data*}]

set_input_delay  {*}$outside -max 480 $link_inputs
set_input_delay  {*}$outside -min 60  $link_inputs
set_output_delay {*}$outside -max 480 $link_outputs
set_output_delay {*}$outside -min 0   $link_outputs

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
