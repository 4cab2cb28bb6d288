# ==========================================================================
# tce_clip.tcl -- clip settings of the second revision
# ==========================================================================

# The outline follows from the die width that the flow is given, less the
# ceded strip, and the descriptor column stays flush with the east edge.
source flow/settings/tce_clip.tcl

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------

set util_target          65.0

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

set place_density        0.78
