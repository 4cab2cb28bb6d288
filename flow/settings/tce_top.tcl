# ==========================================================================
# tce_top.tcl -- top level floorplan and placement settings
# ==========================================================================

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------

# The partitions fill the die from edge to edge, so the core is the die.
set die_height         $top_height

# The row links come down the channel between slice 3 and the clip to the
# clip's west pins. At 8.3 um that channel ran out of vertical tracks, and
# the router sent one link over the clip's edge on M7, from where it could
# not come back down (overflow 2). The clip is therefore placed 10 um from
# slice 3, and the die grows by the same step, so that the clip keeps its
# outline.
set clip_width         [format %.3f [expr {$top_width - $clip_x}]]
set clip_channel       10.0
set clip_x             [format %.3f [expr {ceil(($slice_x + 3 * $slice_pitch + $slice_width + $clip_channel) \
                                               / $block_grid_x) * $block_grid_x}]]
set die_width          [format %.3f [expr {$clip_x + $clip_width}]]
set core_margin        0.0
set macro_halo         1.0
set placement_grid     $block_grid_x

# --------------------------------------------------------------------------
# Partitions
# --------------------------------------------------------------------------

set slice_master       tce_slice
set slice_pattern      u_slice*
set clip_master        tce_clip

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

# AXI ports stand above their slice and flit ports below it, each over the
# slice's own pin. The west edge is listed from south to north: the
# completion and descriptor links feed the south strip, the completion bus
# nearest to it, and scan feeds the north strip. The clock pin stands on
# the south edge in the gap between slice 1 and slice 2, close to the
# trunk's split point. From the west edge the trunk ran 780 um to the far
# partition pins and reached them at 340 ps at SS, and the 5% derates
# parted the top's registers from the slices' by about 60 ps at SS on that
# latency (run record R15). From the south edge it runs 375 um.
set pin_layer_vertical   M5
set pin_layer_horizontal M4
set pin_edge_margin      2.0
set pins_over_slices     {axi north flit south}
set pins_north           {axi*}
set pins_south           {flit*}
set pins_west            {cpl_* desc_* reg_* cfg_clk cfg_rst_n core_rst_n scan_en scan_*}
set pins_east            {}
set clock_port           core_clk
set clock_pin_edge       south
set clock_pin_offset     [format %.3f [expr {$slice_x + 2 * $slice_pitch - ($slice_pitch - $slice_width) / 2}]]
set clock_pin_gap        4.0
set clock_pin_companions {}
set clock_companion_step 0.5

# --------------------------------------------------------------------------
# Layers and grid
# --------------------------------------------------------------------------

set signal_layers        {M2 M7}
set clock_layers         {M4 M7}

# The top's straps run on M7 to M9 over the partitions and join their M6
# straps. The drop analysis feeds a partition's whole current into the
# middle of each of its M6 pins, where the regular straps left up to 7.6 um
# of M6 to the nearest M7 strap and 5.7% of drop (run record R15). A stack
# of M7 and M9 straps therefore stands over that point, VDD over it and
# VSS beside it, and M8 runs in pairs along the slices' pin pairs, so that
# the current climbs by vias alone. M8 stays under 0.5 um wide, where
# its spacing rule is 0.04 um.
set grid_straps          {{M7 0.544 0.56 10.8 1.2} {M8 0.48 0 5.4 0} {M9 1.6 1.6 21.6 2.4}}
set grid_aligned         {M8 tce_slice}
set grid_stacks          {M7 {0.544 0.096} M9 {0.48 0.08}}
set grid_stack_clearance {M7 0.2 M9 1.0}

# Every connection that places V6 cuts keeps them 45 nm apart, the deck's
# spacing, which the router's default arrays break.
set grid_connects        {{M1 M2} {M2 M7 {-cut_pitch 0.078}} {M7 M8} {M8 M9 {-cut_pitch 0.114}}}
set grid_macro_connects  {{M6 M7 {-cut_pitch 0.078}}}

# The rows of the west region and of each channel end on a partition's west
# edge up to 8 um from the last M7 strap of a net. A pair of M7 straps
# stands 0.1 um inside each such end (layer, width, spacing, inset, inset
# before a partition with pins on that edge), at least 0.3 um from every
# other strap.
set grid_edge_pairs      {M7 0.544 0.56 0.1 2.0}
set grid_edge_clearance  0.3
set grid_macro_halo      0.0
set grid_pins            M9

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

# Three core_clk chains, one for each third of the die's width, and one
# chain of the register port's cfg_clk flops
set scan_chains          {core_clk {36 37 38} cfg_clk {39}}
set scan_edge            north
set scan_return          0
set scan_pins_at_stripes 0
set scan_pin_pair_gap    1.0

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

# At 0.60 the completion link's buffers packed the 30 um west of slice 0,
# and global routing overflowed by 12 tracks along the slice's west edge.
set place_density        0.55
set place_seed           1

# --------------------------------------------------------------------------
# Link pipeline stages
# --------------------------------------------------------------------------

# The south strip's stages stand above a band of rows along the die's edge,
# which is left to the flit output buffers. Fenced down to the edge, the
# descriptor link's stages pushed the buffers of the flit bits over them
# sideways, and global routing overflowed by 78 tracks at the fences' edges
# once the south row was taken out.
set port_band            2.70

# Each long link's stage K of N is fenced into its strip at the point
# (K + 1) / (N + 1) of the way from its source to its sink, so that the
# stages share the wire evenly. Ends are ports or pins of a partition, and
# stage 0 is next to the source. The row links run in the north strip, and
# the descriptor, completion, control and reset links in the south strip.
set link_strips          [list south [list $port_band $slice_y] north [list [expr {$slice_y + $slice_height}] $top_height]]
# At 0.5 the desc beat stages (261 cells, 16 um wide) stood with the other
# south links' stages at a third and two thirds of the strip, and global
# routing overflowed there by 123 tracks. Stages of one or a few registers
# take the least width, so that the fences leave room for the port buffers
# of the slices above them.
set link_density         0.3
set link_min_width       1.5
set links [list \
  {u_desc_link.u_beat_pipe.g_stage[K].           south {port desc_data*}         {pin u_clip desc_data*}} \
  {u_desc_link.u_credit_pipe.g_stages.stage_q[K] south {pin u_clip desc_credit*} {port desc_ready*}} \
  {u_clip_cpl_pipe.g_stage[K].                   south {pin u_clip cpl_data*}    {port cpl_data*}} \
  {u_clip_credit_pipe.g_stages.stage_q[K]        south {port cpl_data*}          {pin u_clip cpl_credit}} \
  {u_clip_clock_on_pipe.g_stages.stage_q[K]      south {port reg_*}              {pin u_clip ctl_clock_on}} \
  {u_reset.tree_q[K][4]                          south {port core_rst_n}         {pin u_clip rst_n}}]
foreach slice {0 1 2 3} {
  set clip_end  [list pin u_clip row${slice}_*]
  set slice_end [list pin u_slice$slice row_*]
  lappend links \
    [list g_row_link\[$slice\].u_row_pipe.g_stage\[K\].               north $clip_end $slice_end] \
    [list g_row_link\[$slice\].u_hdr_pipe.g_stage\[K\].               north $clip_end $slice_end] \
    [list g_row_link\[$slice\].u_credit_pipe.g_stages.stage_q\[K\]    north $slice_end $clip_end] \
    [list g_cpl_link\[$slice\].u_cpl_pipe.g_stage\[K\].               south [list pin u_slice$slice cpl_*] {port cpl_*}] \
    [list g_cpl_link\[$slice\].u_credit_pipe.g_stages.stage_q\[K\]    south {port cpl_*} [list pin u_slice$slice cpl_*]] \
    [list g_slice_control\[$slice\].u_clock_on_pipe.g_stages.stage_q\[K\] south {port reg_*} [list pin u_slice$slice ctl_*]] \
    [list u_reset.tree_q\[K\]\[$slice\]                                south {port core_rst_n} [list pin u_slice$slice rst_n]]
}

# The descriptor and completion links' own registers, which the ports read
# or drive within the cycle, beside their pins in the west region
set port_groups {
  {{u_desc_link. u_regs.post_seen_q} {port desc_*}}
  {{u_cpl_link.} {port cpl_*}}
}

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------

# The trunk runs on M6 through the south strip at the height of the clip's
# clock pin, with an SLVT buffer at most every trunk_pitch (um). The router
# writes a wider rule on M2 to M7 at the least width, because the kit's
# table of M6 widths has no double width, so the rule asks double spacing
# alone. The partitions come padded to about one mean latency, which the
# top's own registers are aimed to follow at each corner.
set trunk_buffer          BUFx16f_ASAP7_75t_SL
set trunk_pitch           150.0
set trunk_port_x          2.0
set trunk_layer           M6
set trunk_width           *1
set trunk_spacing         *2
set cts_target_latency    0
set balance_corners       {ss ff}

# The top's registers are held to 20 ps of skew. At 50 the descriptor
# link's registers stood 15 ps before the mean at SS and 23 ps after it at
# FF, and their port paths took hold buffers that cost them their setup.
set cts_max_skew          20

# Delay cells ahead of the register tree stand beside its root, which the
# tree builder placed beside the clock port.
set cts_root_delay_at_port 0

# Delay cells for the balance, the larger step first
set cts_delay_cells       {BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_SL BUFx2_ASAP7_75t_SL}

# Sizes and threshold voltages that a placed delay cell may be swapped to,
# for steps finer than a whole cell. An RVT BUFx2 that ended slice 2's
# chain in the second top read 204 ps at the pin in the tree stage's
# estimate and 216 ps once routed, where the other pins stood at 175 to
# 190 ps, so the swaps keep to SLVT and LVT.
set cts_trim_cells        {}
foreach vt {SL L} {
  foreach size {2 3 4 4f 5} {
    lappend cts_trim_cells BUFx${size}_ASAP7_75t_$vt
  }
}

# The top's port inputs take a hold buffer a bit at FF, and at 20% of the
# instances the repair stopped with the descriptor inputs still short.
set cts_hold_buffer_percent 40

# Latency (ps) after the partition pins' mean at which the top's registers
# are aimed, at SS and FF. Across both levels of run record R28 the
# slices' registers stood a mean 313 ps after their pins (207 ps at FF)
# and the clip's 294 ps (193 ps), and the aim is midway between the two,
# within 10 ps of each. Routing brought the top's registers 9 ps (6 ps at
# FF) nearer the pins than the tree stage's estimate had put them, and
# the aim adds that back. The last aim, 264 and 188 ps from the slices of
# run record R11, left the top 41 to 64 ps ahead of the mended slices.
set cts_partition_latency {ss 312 ff 206}

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------

# Once the tree stands, the port delays count from the register nearest
# the mean clock arrival, which the constraints pick when they are read.
# The stages read them before their parasitics, and on the wireless timing
# the pick stood 11.6 ps before the mean at SS in the second top of run
# record R29 and 25 ps after it in the first top of run record R30, where
# sign-off and flat timing pick on extracted wires. The top therefore
# reads its constraints again after every parasitics step.
proc read_constraints_on_parasitics {args} {
  if {[info exists ::clock_tree_built] && $::clock_tree_built && ![info exists ::rereading_constraints]} {
    set ::rereading_constraints 1
    read_constraints [expr {[info exists ::scan_en_free] && $::scan_en_free ? "route" : ""}]
    set_propagated_clock [all_clocks]
    unset ::rereading_constraints
  }
}
foreach command {estimate_parasitics extract_parasitics read_spef} {
  trace add execution $command leave read_constraints_on_parasitics
}

# Sign-off read the first top's AXI read data inputs 10.6 ps worse than
# the flow's extraction did (run record R30), so the flow times the core
# inputs 15 ps later than their budgets.
set port_input_margin 15

# --------------------------------------------------------------------------
# Routing and ECO
# --------------------------------------------------------------------------

# A multi-corner session picks one reference register for the port delays,
# the one nearest the mean at both corners, while sign-off picks the nearest
# at each corner alone. At FF the two differed by up to 9 ps on the
# descriptor ports, so the last repair keeps 10 ps of hold in hand. A
# margin of 15 ps made hold repair put back 2,296 buffers at the first
# revision's top and still end 5.5 ps short of it.
set route_slew_margin    10
set eco_hold_margin      10

# Sign-off read the first top's path from the descriptor link's stage 0
# to stage 1 in the south strip at -6.5 ps where the
# flow's extraction read +13.2 ps (run record R30), so the ECO stage's
# setup repair aims at 20 ps.
set eco_setup_margin     20

# The patch stage works on every endpoint under 20 ps for the same reason.
set patch_setup_margin   20
set patch_rounds         150
set patch_path_count     400

# The routed ports kept hold buffers that earlier stages had put in: at
# FF slice 2's flit outputs had 59 ps of hold behind three of them, and
# axi3_arready of the second revision 36 ps behind one that cost it 35 ps
# of setup at SS. Sign-off read such port paths up to 5 ps from the flow's
# extraction either way, hence the 15 ps at both ends.
set eco_trim_setup_below 15
set eco_trim_hold_keep   15

# Hold repair left the second revision's desc_valid 3.1 ps short at the
# late register u_desc_link.middle_q[2], whose fan-in the early spent_q
# registers share with 4 ps of setup, and sign-off read it 6.8 ps short.
set eco_mend_hold_below  10
