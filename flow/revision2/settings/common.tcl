# ==========================================================================
# common.tcl -- ceded strip of the second revision
# ==========================================================================

# The first revision's outlines come from the flow's width parameter as
# before, and the second revision takes this strip off the east end of the
# clip and of the die, 15% of the first clip's 118.496 um.
set ceded_width        17.8
