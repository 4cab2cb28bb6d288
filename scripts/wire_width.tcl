# ==========================================================================
# wire_width.tcl -- extracted R and C of an M6 line by width
# ==========================================================================

# Two straight M6 lines of 100 um between block pins, one at the least
# width and one under a rule of CHECK_WIDTH um, are extracted with the
# kit's rules and written to CHECK_SPEF.
read_lef $::env(CHECK_TECH_LEF)

set db [ord::get_db]
set tech [$db getTech]
set block [odb::dbBlock_create [odb::dbChip_create $db] width_probe]
$block setDieArea [odb::new_Rect 0 0 300000 20000]
set layer [$tech findLayer M6]
set dbu [$tech getDbUnitsPerMicron]

set rule [odb::dbTechNonDefaultRule_create $block wide]
set layer_rule [odb::dbTechLayerRule_create $rule $layer]
$layer_rule setWidth [expr {round($::env(CHECK_WIDTH) * $dbu)}]
$layer_rule setSpacing [expr {round($::env(CHECK_SPACING) * $dbu)}]

proc add_pin {net name direction x y} {
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType $direction
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $::layer [expr {$x - 100}] [expr {$y - 100}] [expr {$x + 100}] [expr {$y + 100}]
  $pin setPlacementStatus FIRM
  return $bterm
}

proc add_line {name y rule} {
  set net [odb::dbNet_create $::block $name]
  set end [expr {1000 + 100 * $::dbu}]
  set first [add_pin $net ${name}_in INPUT 1000 $y]
  set last [add_pin $net ${name}_out OUTPUT $end $y]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  if {$rule eq ""} {
    $encoder newPath $::layer ROUTED
  } else {
    $net setNonDefaultRule $rule
    $encoder newPath $::layer ROUTED $::layer_rule
  }
  $encoder addPoint 1000 $y
  $encoder addBTerm $first
  $encoder addPoint $end $y
  $encoder addBTerm $last
  $encoder end
}

add_line least 5000 ""
add_line wide 15000 $rule

define_process_corner -ext_model_index 0 probe
extract_parasitics -ext_model_file $::env(CHECK_RCX_RULES)
write_spef $::env(CHECK_SPEF)

# --------------------------------------------------------------------------
# Totals of each line
# --------------------------------------------------------------------------

set channel [open $::env(CHECK_SPEF)]
set text [read $channel]
close $channel
set names {}
set totals {}
set net ""
set section ""
foreach line [split $text \n] {
  if {[regexp {^(\*\d+) (\w+)$} $line -> code name]} {
    dict set names $code $name
  } elseif {[regexp {^\*D_NET (\S+) (\S+)} $line -> net capacitance]} {
    dict set totals $net [list $capacitance 0.0]
  } elseif {[regexp {^\*(CONN|CAP|RES|END)} $line -> section]} {
    continue
  } elseif {$section eq "RES" && [llength $line] == 4} {
    lassign [dict get $totals $net] capacitance resistance
    dict set totals $net [list $capacitance [expr {$resistance + [lindex $line 3]}]]
  }
}
set count 0
dict for {code values} $totals {
  lassign $values capacitance resistance
  puts [format "line %-6s 100 um  R %.1f ohm  C %.2f fF" [dict get $names $code] $resistance \
    [expr {$capacitance * 1000}]]
  incr count
}
if {$count != 2} {
  error "wire_width: $count extracted lines in $::env(CHECK_SPEF), not 2"
}
