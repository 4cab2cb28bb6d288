# ==========================================================================
# tce_slice.tcl -- port slice floorplan and placement settings
# ==========================================================================

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------

set die_width          $slice_width
set die_height         $slice_height
set core_margin        1.08
set util_target        62.0
set util_tolerance     4.0

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

set staging_master     fakeram_256x128

# Positions west to east. Pair r holds word r of both banks, over the flit
# pins of bytes 16r to 16r + 15.
set staging_order {
  {u_staging.g_bank\[0\].g_ram\[0\].*} {u_staging.g_bank\[1\].g_ram\[0\].*}
  {u_staging.g_bank\[0\].g_ram\[1\].*} {u_staging.g_bank\[1\].g_ram\[1\].*}
  {u_staging.g_bank\[0\].g_ram\[2\].*} {u_staging.g_bank\[1\].g_ram\[2\].*}
  {u_staging.g_bank\[0\].g_ram\[3\].*} {u_staging.g_bank\[1\].g_ram\[3\].*}
}
set staging_band_y     24.0
set staging_channel    8.0
set tracker_master     fakeregfile_128x64
set tracker_gap        4.0
set macro_halo         2.0
set placement_grid     0.432

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

# Ports by edge, in order from west to east. The clock pin stands at the
# middle of the south edge, where the top's trunk in the south strip taps up
# into the slice, with the reset and clock enable of the root gate beside
# it. Each scan chain's pins stand over its stripe. The completion pins
# stand at the east end: at the west end they drew the read-out logic away
# from flit_ready and the slice placed at -175 ps instead of -15 ps.
set pin_layer_vertical   M5
set pin_layer_horizontal M4
set pin_edge_margin      2.0
set pins_north           {scan_* axi_* row_*}
set pins_south           {ctl_* rst_n flit_* cpl_*}
set pins_west            {}
set pins_east            {}
set clock_port           core_clk
set clock_pin_edge       south
set clock_pin_offset     88.0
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

# One chain for each eighth of the slice's width, down from the north edge
# and back, so that it begins and ends beside its pins.
set scan_chains            {core_clk {0 1 2 3 4 5 6 7}}
set scan_edge              north
set scan_return            1
set scan_pins_at_stripes   1
set scan_pin_pair_gap      1.0
set scan_keep_port_buffers 1

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

set place_density        0.70
set place_seed           1
set fence_density        0.55
set fence_net_pins       6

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

# Hold is padded with SLVT buffers, which lose the least setup at SS for
# the hold they give at FF, and with RVT delay cells. The read data inputs
# miss hold at FF by up to 52 ps before repair, and a delay cell gives 20 to
# 49 ps there, so most take two cells in place of five or six buffers, which
# cuts what the idle read data switches.
set route_hold_dont_use  {BUFx*_ASAP7_75t_R BUFx*_ASAP7_75t_L}
set route_hold_use       {HB*xp67_ASAP7_75t_R}
