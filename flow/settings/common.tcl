# ==========================================================================
# common.tcl -- settings shared by every level
# ==========================================================================

set site                   asap7sc7p5t
set tap_cell               TAPCELL_ASAP7_75t_R
set tap_distance           25.0
set scan_enable_port       scan_en
set scan_band              10.0
set scan_last_choice       16
set scan_keep_port_buffers 0
set repair_buffer          BUFx2_ASAP7_75t_R

# --------------------------------------------------------------------------
# Partition grid
# --------------------------------------------------------------------------

# Straps as layer, width, spacing, pitch and offset (um). The M6 straps are
# the partition's supply pins, which the top joins from M7.
set grid_rails          {M1 M2}
set grid_rail_width     0.018
set grid_rail_pitch     0.54
set grid_straps         {{M5 0.12 0.072 5.4 0.3} {M6 0.288 0.096 5.4 0.513}}
set grid_connects       {{M1 M2} {M2 M5} {M5 M6}}
set grid_macro_connects {{M4 M5}}
set grid_macro_halo     2.0
set grid_pins           M6

# --------------------------------------------------------------------------
# Top outline and partition places
# --------------------------------------------------------------------------

# Partitions stand on a grid of 0.576 x 0.192 um, a common multiple of the
# track pitches, so that their tracks and pins line up with the top's. The
# top's width is a parameter; the slices keep their places from the west
# edge, and the clip takes what is left at the east end.
set block_grid_x       0.576
set block_grid_y       0.192

# Slice outline from the synthesis of 65,793 slice cells (13,153 um2 after
# the scan swap) at 62% of the free core, with the staging band, the
# trackers, their halos and the pin channels blocked. The clip's width,
# from 59,986 cells (10,593 um2) at 52%, sets the default die width.
set slice_width        176.0
set slice_height       215.616
set slice_pitch        [format %.3f [expr {round(184.0 / $block_grid_x) * $block_grid_x}]]
set slice_x            [format %.3f [expr {round(30.0 / $block_grid_x) * $block_grid_x}]]
set slice_y            [format %.3f [expr {round(12.0 / $block_grid_y) * $block_grid_y}]]
set strip_height       12.0
set channel_width      8.0

set top_width          884.0
if {[info exists ::env(FLOW_TOP_WIDTH)]} {
  set top_width $::env(FLOW_TOP_WIDTH)
}
set top_height         [format %.3f [expr {$slice_y + $slice_height + $strip_height}]]
set clip_x             [format %.3f [expr {ceil(($slice_x + 3 * $slice_pitch + $slice_width + $channel_width) \
                                               / $block_grid_x) * $block_grid_x}]]

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

set place_repair_timing 1

# --------------------------------------------------------------------------
# Clock tree and repair
# --------------------------------------------------------------------------

# SLVT clock buffers took the slice's tree from 338 to 372 ps of insertion
# (LVT) to 280 to 306 ps, inside the partition's 320 ps.
set cts_wire_layer          M5
set cts_buffers             {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set cts_root_buffer         BUFx16f_ASAP7_75t_SL
set cts_max_skew            50

# Mean insertion delay (ps) that a partition's root is padded to, with the
# delay of one padding buffer
set cts_target_latency      300
set cts_delay_buffer        BUFx4_ASAP7_75t_L
set cts_latency_step        20
set cts_cluster_size        24
set cts_setup_margin        5
set cts_repair_hold         1
set cts_hold_margin         10
set cts_hold_buffer_percent 20

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------

# Detailed routing starts only from a global route without overflow and
# with setup slack between registers of at least route_least_slack (ps)
# after its repair. The slice's worst setup slack rose from -55 ps on its
# global routes to +0.3 ps routed and extracted.
set route_layer_adjustments {}
set route_setup_margin      0
set route_hold_margin       5
set route_least_slack       -50
set route_end_iteration     64

# Repair on the global routes: the share of each slew limit kept in hand
# (percent), scan_en left free of its case analysis, and the buffers that
# hold repair may not use, and the barred cells that it alone may use
set route_slew_margin       0
set route_scan_en_free      0
set route_hold_dont_use     {}
set route_hold_use          {}

set fill_cells              {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                             FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# --------------------------------------------------------------------------
# ECO
# --------------------------------------------------------------------------

# Margins (ps) of the last repair on the extracted wires, which runs only
# where the routed database is short of either. Sign-off read the clip's
# port paths 6.4 ps worse than the flow's extraction, and the slice's hold
# at an SRAM data pin 1.6 ps worse.
set eco_setup_margin        8
set eco_hold_margin         3

# Hold buffers on port paths whose setup is short of the first figure (ps)
# are taken out where the second is left of hold; 0 leaves them all.
set eco_trim_setup_below    0
set eco_trim_hold_keep      0

# Endpoints under the first figure (ps) of hold after repair take up to
# eco_mend_cells of the cell on their own pin; empty leaves them.
set eco_mend_hold_below     ""
set eco_mend_cell           BUFx2_ASAP7_75t_R
set eco_mend_cells          3
