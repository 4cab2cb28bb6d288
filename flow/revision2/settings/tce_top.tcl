# ==========================================================================
# tce_top.tcl -- top settings of the second revision
# ==========================================================================

source flow/settings/tce_top.tcl
source flow/revision2/settings/common.tcl

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------

# The clip keeps its place and west pins, and the die ends at its new east
# edge.
set clip_width         [format %.3f [expr {$clip_width - $ceded_width}]]
set die_width          [format %.3f [expr {$clip_x + $clip_width}]]
