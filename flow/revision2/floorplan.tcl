# ==========================================================================
# floorplan.tcl -- second revision outline on the first's netlist and pins
# ==========================================================================

source flow/common.tcl
source flow/scan.tcl
source flow/floorplan/$level.tcl

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------

# The netlist has its scan flops and chains from the first revision.
read_physical_views
read_timing_views ss
read_verilog $build_dir/start.v
link_design $level

# Repair in every later stage may size and buffer, and keeps the logic.
run_hook revision2/keep_logic

# --------------------------------------------------------------------------
# Outline and tracks
# --------------------------------------------------------------------------

set core_area [list $core_margin $core_margin \
  [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] -core_area $core_area
source $::env(FLOW_TRACKS_TCL)

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

place_level_macros

# --------------------------------------------------------------------------
# Taps
# --------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

# Each pin takes back the shapes that it had in the first revision, which
# must lie on the new die.
set block [ord::get_db_block]
set die [$block getDieArea]
set tech [ord::get_db_tech]
set channel [open $build_dir/start_pins.txt r]
set restored 0
while {[gets $channel line] >= 0} {
  lassign $line name layer_name x1 y1 x2 y2 status
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "floorplan: pin $name of the first revision is not a port"
  }
  if {$x1 < [$die xMin] || $y1 < [$die yMin] || $x2 > [$die xMax] || $y2 > [$die yMax]} {
    error "floorplan: pin $name of the first revision lies off the new die"
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer_name] $x1 $y1 $x2 $y2
  $bpin setPlacementStatus $status
  incr restored
}
close $channel
check_pins_placed
puts "floorplan: $restored pin shapes of the first revision restored"

# The top fences its link stages and west port registers as before.
if {[info procs fence_link_stages] ne ""} {
  fence_link_stages
  fence_port_groups
}

# --------------------------------------------------------------------------
# Results
# --------------------------------------------------------------------------

set channel [open $report_dir/floorplan.txt w]
set core [$block getCoreArea]
puts $channel [format "die   %.3f x %.3f um" [microns [$die dx]] [microns [$die dy]]]
puts $channel [format "core  %.3f %.3f %.3f %.3f um" [microns [$core xMin]] [microns [$core yMin]] \
  [microns [$core xMax]] [microns [$core yMax]]]
puts $channel "pins  $restored shapes of the first revision"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $channel [format "macro %-40s %-20s %-3s %9.3f %9.3f %9.3f %9.3f" [$inst getName] \
      [[$inst getMaster] getName] [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]] \
      [microns [$box xMax]] [microns [$box yMax]]]
  }
}
close $channel

save_stage floorplan
