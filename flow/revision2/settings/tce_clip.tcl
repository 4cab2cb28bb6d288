# ==========================================================================
# tce_clip.tcl -- clip settings of the second revision
# ==========================================================================

source flow/settings/tce_clip.tcl
source flow/revision2/settings/common.tcl

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------

# The descriptor column stays flush with the new east edge, and the west
# pins keep their places.
set die_width          [format %.3f [expr {$die_width - $ceded_width}]]
set util_target        65.0

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

# The density keeps the first revision's margin of 13 points over the
# starting utilization, so that the placer can still spread the cells.
set place_density      0.78

# --------------------------------------------------------------------------
# Routing and ECO
# --------------------------------------------------------------------------

# The clip's timing views read the setup registers' 57-bit sums 10 ps
# worse than the routed report, and at +7.7 ps there the view's minimum
# period of core_clk came to 641.0 ps, which the top's sign-off fails. The
# repairs on the global and the extracted routes keep more in hand.
set route_setup_margin 10
set eco_setup_margin   16
