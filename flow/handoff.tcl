# ==========================================================================
# handoff.tcl -- constraints of one mode as the routed design reads them
# ==========================================================================

# One mode a session. The file is written with the clock tree in place, so
# that port delays carry the reference pins that they count from.
source flow/common.tcl
set mode $::env(FLOW_MODE)
set ::env(FLOW_SDC) $::env(FLOW_MODE_SDC)

read_physical_views
read_timing_views ss
read_db $build_dir/final.odb

# The hand-off constraints give the budgets themselves, without the
# margin that a flow may add to the inputs.
unset -nocomplain ::port_input_margin
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# The port delays count from the register nearest the mean clock arrival,
# which only the extracted wires place right, so the constraints are read
# again on the view's parasitics.
read_spef $build_dir/views/${level}_ss.spef
read_constraints
set_propagated_clock [all_clocks]

write_sdc -digits 3 $build_dir/handoff/$level.$mode.sdc
