# ==========================================================================
# checks.mk -- programs that run the project's own checks
# ==========================================================================

# The timer runs OpenROAD Tcl scripts over every level's netlist and
# parasitics, and estimates parasitics from a placed database.
CHECK_TIMER       := laypnr
CHECK_TIMER_FLAGS := -threads 2 -no_splash -exit

# Settings that the timer needs to read timing as sign-off's timer does,
# sourced by the checks from this folder
CHECK_HOOKS       := tools/hooks/checks
