# ==========================================================================
# cts.tcl -- clock tree, then setup and hold repair on the built tree
# ==========================================================================

source flow/common.tcl
source flow/scan.tcl
if {[file exists flow/cts/$level.tcl]} {
  source flow/cts/$level.tcl
}
file delete $report_dir/cts_clock.txt
load_stage place {ss ff}
read_constraints

set_dont_use $::env(FLOW_DONT_USE)
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------

# A level may take sinks off the clock before the tree is built, and lay
# its own trunk to them after.
if {[info procs prepare_level_tree] ne ""} {
  prepare_level_tree
}
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -max_skew $cts_max_skew -sink_clustering_size $cts_cluster_size -no_inverters -no_gate_clones

report_cts -out_file $report_dir/cts.txt
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Root delay
# --------------------------------------------------------------------------

# Partitions are padded at the root to one mean insertion delay, so that
# the top can clock every partition pin alike and its own registers to
# match.
proc mean_clock_latency {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $::clock_port] -clock_pins] {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}

set root_port [[ord::get_db_block] findBTerm $clock_port]
set root_box [$root_port getBBox]
set root_place [list [microns [$root_box xMin]] [microns [$root_box yMin]]]
set mean [mean_clock_latency]
while {$mean < $cts_target_latency - $cts_latency_step / 2} {
  insert_buffer -net [[$root_port getNet] getName] -buffer_cell $cts_delay_buffer -location $root_place \
    -buffer_name clock_delay -net_name clock_delay
  set mean [mean_clock_latency]
}
report_line $report_dir/cts_clock.txt [format "mean register latency %.1f ps, target %.1f ps" $mean $cts_target_latency]
if {[info procs finish_level_tree] ne ""} {
  finish_level_tree
}

# --------------------------------------------------------------------------
# Constraints on the built tree
# --------------------------------------------------------------------------

# Port delays now count from the mean arrival at the registers, so the
# constraints are read again with the tree in place.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_line $report_dir/cts_clock.txt "tree as built"
report_clock_tree $report_dir/cts_clock.txt {ss ff}

# --------------------------------------------------------------------------
# Setup and hold repair
# --------------------------------------------------------------------------

# A level can leave hold to the route stage, whose global routes it can
# trust further than the placement's estimates.
repair_timing -setup -setup_margin $cts_setup_margin
if {$cts_repair_hold} {
  repair_timing -hold -hold_margin $cts_hold_margin -max_buffer_percent $cts_hold_buffer_percent -warn_on_max_buffer_count
}
detailed_placement
check_placement -verbose

# --------------------------------------------------------------------------
# Results
# --------------------------------------------------------------------------

estimate_parasitics -placement
report_line $report_dir/cts_clock.txt "tree after repair"
report_clock_tree $report_dir/cts_clock.txt {ss ff}
report_stage_timing cts {ss ff}

save_stage cts
