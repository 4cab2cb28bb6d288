# ==========================================================================
# tce_top.tcl -- top settings of the second revision
# ==========================================================================

# The clip keeps its place and west pins, and the die ends at its new east
# edge.
source flow/settings/tce_top.tcl
