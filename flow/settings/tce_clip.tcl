# ==========================================================================
# tce_clip.tcl -- box clip partition floorplan and placement settings
# ==========================================================================

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------

set die_width          [format %.3f [expr {$top_width - $clip_x}]]
set die_height         $top_height
set core_margin        1.08
set util_target        52.0
set util_tolerance     4.0

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

set descriptor_master  fakeram7_64x256
set descriptor_gap     4.0
set macro_halo         2.0
set placement_grid     0.432

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

# Every port is on the west edge, listed from south to north: the
# descriptor link enters at the south end and the row links leave at the
# north end. The clock pin stands at the height of the top's trunk in the
# south strip, which then runs straight to it.
set pin_layer_vertical   M5
set pin_layer_horizontal M4
set pin_edge_margin      2.0
set pins_north           {}
set pins_south           {}
set pins_west            {desc_* cpl_* ctl_* rst_n scan_* row3_* row2_* row1_* row0_*}
set pins_east            {}
set clock_port           core_clk
set clock_pin_edge       west
set clock_pin_offset     [expr {$slice_y / 2}]
set clock_pin_gap        4.0
set clock_pin_companions {rst_n ctl_clock_on}
set clock_companion_step 0.5

# --------------------------------------------------------------------------
# Layers and grid
# --------------------------------------------------------------------------

set signal_layers        {M2 M6}
set clock_layers         {M4 M6}

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

# One chain for each quarter of the clip's height, east from the west edge
# and back, so that it begins and ends beside its pins.
set scan_chains            {core_clk {0 1 2 3}}
set scan_edge              west
set scan_return            1
set scan_pins_at_stripes   1
set scan_pin_pair_gap      1.0
set scan_keep_port_buffers 1

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

set place_density        0.65
set place_seed           1

# --------------------------------------------------------------------------
# Clock tree and repair
# --------------------------------------------------------------------------

# Hold is repaired on the global routes alone. Padded on the placement's
# estimates, the link and scan inputs came out about 9 ps over their hold
# need at FF once routed, which their setup at SS could not spare.
set cts_repair_hold      0

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------

# Repair on the global routes sees scan_en free, so that it builds the
# scan enable's tree for slew, and keeps 10% of each slew limit in hand for
# what detailed routing adds. Held by case analysis, the clip's tree broke
# the 320 ps limit once routed (387 ps on 18 SE pins behind one INVx2).
set route_scan_en_free   1
set route_slew_margin    10

# Hold is padded with SLVT buffers alone, which lose the least setup at SS
# for the hold they give at FF.
set route_hold_dont_use  {BUFx*_ASAP7_75t_R BUFx*_ASAP7_75t_L}
