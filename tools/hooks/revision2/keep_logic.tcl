# ==========================================================================
# keep_logic.tcl -- repair held to sizes and buffers
# ==========================================================================

# The second revision keeps the first revision's logic, so no later repair
# may swap pins or rebuild a cone. The setting is stored in the database
# and holds in every later stage.
set_opt_config -keep_logic 1
