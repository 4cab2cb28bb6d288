# ==========================================================================
# place.tcl -- global placement, scan stitch, repair and legal placement
# ==========================================================================

source flow/common.tcl
source flow/scan.tcl
load_stage pdn
read_constraints

set_dont_use $::env(FLOW_DONT_USE)
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# --------------------------------------------------------------------------
# Global placement
# --------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $place_density \
  -random_seed $place_seed

# --------------------------------------------------------------------------
# Port buffers and repair
# --------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $repair_buffer

# Repair that rebuilds logic can take a port's buffer into the gates
# behind it, which left the clip's ctl_clock_on on a NOR2 gate. Each port
# net that ends on a buffer is kept as it is, and the buffer can still be
# resized.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    $net setDoNotTouch 1
  }
}

# scan_en is held at 0 in the functional mode and times only in shift, so
# its tree is built for slew and load alone, and only when repair is told to
# buffer such ports too.
repair_design -case_ports
detailed_placement

# Setup repair, for the long wires that the estimate of synthesis could not
# see
if {$place_repair_timing} {
  estimate_parasitics -placement
  repair_timing -setup
}

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------

# The chains are stitched after setup repair. Under the functional case
# analysis a scan input is read by nothing, and repair moved scan inputs
# onto the inverted copies of their nets, which breaks the chain.
set chains [stitch_scan_chains $scan_chains $scan_edge $scan_return $scan_band]
write_scan_chains $report_dir/scan_chains.txt $chains

estimate_parasitics -placement
repair_design -case_ports

# --------------------------------------------------------------------------
# Legal placement
# --------------------------------------------------------------------------

detailed_placement
check_placement -verbose

# --------------------------------------------------------------------------
# Placed timing at the slow corner
# --------------------------------------------------------------------------

estimate_parasitics -placement
report_stage_timing place ss

save_stage place
write_verilog $build_dir/place.v
