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

# --------------------------------------------------------------------------
# Link pipeline stages
# --------------------------------------------------------------------------

# The completion link stages of 20 and 22 registers stood in fences 2.6 and
# 2.9 um wide below slice 2, and global routing overflowed by one vertical
# track at the first of them (x = 488 um), where their stacked registers,
# scan nets and a clock leaf met. Small stages get a wider fence.
set link_min_width     4.0

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------

# The tree builder put the register tree's root 68 um from the clock port,
# and delay cells beside it hung 12 fF of wire on the port's net, which
# made every partition pin 21 ps late at SS. They stand at the port.
set cts_root_delay_at_port 1
