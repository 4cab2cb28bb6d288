# ==========================================================================
# timer.tcl -- timer settings of the project's own checks
# ==========================================================================

# Inputs of a gate that carry one signal are timed one at a time, as
# sign-off's timer times them. Timed as switching together, which is this
# timer's default, they cost about 8 ps at each majority gate of the clip's
# walk-setup carry chains in the flat view.
set_joint_inputs 0
