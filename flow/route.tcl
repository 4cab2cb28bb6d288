# ==========================================================================
# route.tcl -- global route, repair, detailed route, antennas and fill
# ==========================================================================

source flow/common.tcl
file delete $report_dir/route_summary.txt $report_dir/routed_summary.txt
load_stage cts {ss ff}
set ::clock_tree_built 1
read_constraints route
set_propagated_clock [all_clocks]

set_dont_use $::env(FLOW_DONT_USE)
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# --------------------------------------------------------------------------
# Global route
# --------------------------------------------------------------------------

foreach adjustment $route_layer_adjustments {
  set_global_routing_layer_adjustment {*}$adjustment
}

# The route is kept with any overflow it has, so that the congestion report
# and picture show where, and the stage then stops.
set congestion $report_dir/route_congestion.rpt
file delete $congestion
global_route -allow_congestion -congestion_report_file $congestion
write_guides $build_dir/route.guide

estimate_parasitics -global_routing
report_stage_timing global_route {ss ff}
set overflow [global_route_overflow $congestion]
report_line $report_dir/global_route_summary.txt "overflow         $overflow"
save_stage global_route
if {$overflow > 0} {
  error "route: global route has an overflow of $overflow tracks; see route_congestion.rpt"
}

# --------------------------------------------------------------------------
# Repair on the global routes
# --------------------------------------------------------------------------

global_route -start_incremental
repair_design -slew_margin $route_slew_margin
repair_timing -setup -setup_margin $route_setup_margin

# A level can bar some buffers from hold repair alone, or free barred cells
# for it alone. SLVT buffers change their delay least between SS and FF (a
# BUFx2 takes 1.76 times as long at SS, against 2.05 for RVT) and come in
# finer steps at FF, so a port input whose window is narrow loses the least
# setup to its hold padding.
if {[llength $route_hold_dont_use] > 0} {
  set_dont_use $route_hold_dont_use
}
if {[llength $route_hold_use] > 0} {
  unset_dont_use $route_hold_use
}
repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent $cts_hold_buffer_percent -warn_on_max_buffer_count
if {[llength $route_hold_dont_use] > 0} {
  unset_dont_use $route_hold_dont_use
}
if {[llength $route_hold_use] > 0} {
  set_dont_use $route_hold_use
}
detailed_placement
check_placement -verbose
global_route -end_incremental

estimate_parasitics -global_routing
report_stage_timing global_repair {ss ff}

# Port paths miss by what their budgets leave, whatever the layout, so the
# gate reads the paths between registers.
set slack [get_property [lindex [find_timing_paths -from [all_registers] -to [all_registers] \
  -path_delay max] 0] slack]
report_line $report_dir/global_repair_summary.txt [format "register_wns_ps  %.1f" $slack]
if {$slack < $route_least_slack} {
  save_stage global_repair
  error "route: setup slack of $slack ps between registers on the global routes, below $route_least_slack ps"
}

# --------------------------------------------------------------------------
# Antennas and detailed route
# --------------------------------------------------------------------------

repair_antennas -jumper_only
detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter $route_end_iteration
check_antennas -report_file $report_dir/route_antennas.txt

# --------------------------------------------------------------------------
# Fill
# --------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose

# --------------------------------------------------------------------------
# Results
# --------------------------------------------------------------------------

# The ECO stage takes this database to the final one.
report_routed routed
