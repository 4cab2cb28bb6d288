# ==========================================================================
# place.tcl -- second revision placement on the first's chains
# ==========================================================================

source flow/common.tcl
source flow/scan.tcl
load_stage pdn
read_constraints

set_dont_use $::env(FLOW_DONT_USE)
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# --------------------------------------------------------------------------
# Kept buffers
# --------------------------------------------------------------------------

# The netlist already holds the first revision's port buffers, which are
# kept from repair as they were there. Its scan chains are stitched, so no
# buffer is added and no chain is stitched again.
set block [ord::get_db_block]
set kept_ports {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    $net setDoNotTouch 1
    lappend kept_ports [list $bterm [[lindex $iterms 0] getInst]]
  }
}
set kept_scan 0
foreach inst [$block getInsts] {
  if {[regexp {^scan_(in|out)_buffer_[0-9]+$} [$inst getName]]} {
    keep_scan_port_buffer $inst
    incr kept_scan
  }
}
puts "place: [llength $kept_ports] port nets and $kept_scan scan port buffers kept"

# --------------------------------------------------------------------------
# Global placement
# --------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $place_density \
  -random_seed $place_seed

# Global placement pulls the kept port buffers toward their loads, and 91
# of them stood over 50 um from their pins, scan_in[30]'s 474 um, on nets
# that repair may not buffer (1.4 ns of slew). Each goes back to its pin,
# where the first revision put its port buffers after global placement.
set core [$block getCoreArea]
set moved 0
foreach pair $kept_ports {
  lassign $pair bterm inst
  set box [$bterm getBBox]
  set master [$inst getMaster]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  $inst setLocation $x $y
  incr moved
}
puts "place: $moved kept port buffers moved to their pins"

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

estimate_parasitics -placement
repair_design -case_ports
detailed_placement

if {$place_repair_timing} {
  estimate_parasitics -placement
  repair_timing -setup
}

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
