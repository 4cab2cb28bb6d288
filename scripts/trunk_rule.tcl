# ==========================================================================
# trunk_rule.tcl -- a wide trunk rule given to a copy of the top
# ==========================================================================

# The rule takes layer and value pairs. A pair written as one word
# (M6:0.16) is refused with ODB-1009, because a colon joins two layers.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

create_ndr -name clock_trunk_wide -width $::env(CHECK_TRUNK_WIDTH) -spacing $::env(CHECK_TRUNK_SPACING)
set rule [$block findNonDefaultRule clock_trunk_wide]
foreach layer_rule [$rule getLayerRules] {
  puts [format "rule %-4s width %.3f spacing %.3f" [[$layer_rule getLayer] getName] \
    [expr {double([$layer_rule getWidth]) / $dbu}] [expr {double([$layer_rule getSpacing]) / $dbu}]]
}

# The nets that the flow gives its trunk rule take the wide one. The nets
# into the partition pins keep the default rule, as in the flow.
foreach net [$block getNets] {
  if {[string match clock_trunk_* [$net getName]] && [$net getNonDefaultRule] ne "NULL"} {
    assign_ndr -ndr clock_trunk_wide -net [$net getName]
    puts "net [$net getName] [[$net getNonDefaultRule] getName]"
  }
}
write_def $::env(CHECK_DEF)
