# ==========================================================================
# grid_fed_at_pins.tcl -- grid check with each pinned part fed
# ==========================================================================

check_power_grid -net $::grid_net -fed_at_ports
lappend ::grid_checked $::grid_net
