# ==========================================================================
# common.tcl -- libraries, settings and procedures of every stage
# ==========================================================================

set level      $::env(FLOW_LEVEL)
set build_dir  $::env(FLOW_BUILD)
set report_dir $build_dir/reports
file mkdir $report_dir

source flow/settings/common.tcl
source $::env(FLOW_SETTINGS)

# --------------------------------------------------------------------------
# Libraries and design
# --------------------------------------------------------------------------

proc read_physical_views {} {
  read_lef $::env(FLOW_TECH_LEF)
  foreach lef $::env(FLOW_CELL_LEFS) {
    read_lef $lef
  }
  foreach lef $::env(FLOW_MACRO_LEFS) {
    read_lef $lef
  }
}

# corner is ss, tt or ff. In a session of several corners each library is
# read for its own.
proc read_timing_views {corner {several 0}} {
  set variable FLOW_[string toupper $corner]_LIBS
  foreach lib $::env($variable) {
    if {$several} {
      read_liberty -corner $corner $lib
    } else {
      read_liberty $lib
    }
  }
}

proc load_stage {stage {corners ss}} {
  read_physical_views
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      read_timing_views $corner 1
    }
  } else {
    read_timing_views $corners
  }
  read_db $::build_dir/$stage.odb
}

proc save_stage {stage} {
  write_db $::build_dir/$stage.odb
  write_def $::build_dir/$stage.def
}

# Derates first, so that any the constraints set themselves win. The route
# stage may leave scan_en free, so that its repair sees the slew of the scan
# enable's tree, which a net held by case analysis hides.
proc read_constraints {{stage ""}} {
  set ::scan_en_free [expr {$stage eq "route" && $::route_scan_en_free}]
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  read_sdc $::env(FLOW_SDC)
  source $::env(FLOW_RC_TCL)
  set_extraction_rules_file $::env(FLOW_RCX_RULES)

  # The kit's clock wire estimate is about three times the resistance of
  # the M5 and M6 wires that the tree is routed on.
  set_wire_rc -clock -layer $::cts_wire_layer
  run_hook constraints
}

# Hooks hold the commands that only one tool has. A missing hook is no step.
proc run_hook {name} {
  if {![info exists ::env(FLOW_HOOKS)]} {
    return
  }
  set hook [file join $::env(FLOW_HOOKS) $name.tcl]
  if {[file exists $hook]} {
    uplevel #0 [list source $hook]
  }
}

# --------------------------------------------------------------------------
# Geometry
# --------------------------------------------------------------------------

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# Centre of an instance, in dbu
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nearest track of a layer in its preferred direction, in microns
proc snap_to_track {layer_name position} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set target [dbu $position]
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $target) < abs($best - $target)} {
      set best $track
    }
  }
  return [microns $best]
}

# --------------------------------------------------------------------------
# Queries
# --------------------------------------------------------------------------

proc instances_of_master {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command compare_instance_names $found]
}

# Instance name without the escapes of its brackets
proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc compare_instance_names {a b} {
  return [string compare -nocase [natural_key [$a getName]] [natural_key [$b getName]]]
}

# Pads every number in a name, so that bit 10 sorts after bit 9.
proc natural_key {name} {
  set key ""
  foreach {all text number} [regexp -all -inline {([^0-9]*)([0-9]*)} $name] {
    append key $text
    if {$number ne ""} {
      append key [format %08d [scan $number %d]]
    }
  }
  return $key
}

# Ports whose names fit one of the patterns, in pattern order, then by name
# and bit.
proc ports_by_patterns {patterns {skip {}}} {
  set block [ord::get_db_block]
  set found {}
  set taken [dict create]
  foreach name $skip {
    dict set taken $name 1
  }
  foreach pattern $patterns {
    set group {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[dict exists $taken $name]} {
        continue
      }
      if {[$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[string match $pattern $name]} {
        lappend group $name
        dict set taken $name 1
      }
    }
    set keyed {}
    foreach name $group {
      lappend keyed [list [natural_key $name] $name]
    }
    foreach pair [lsort -index 0 $keyed] {
      lappend found [lindex $pair 1]
    }
  }
  return $found
}

# --------------------------------------------------------------------------
# Fences
# --------------------------------------------------------------------------

# Registers whose data pin a macro drives, or whose output drives a macro
# input, directly or through one inverter or buffer, on nets of at most
# max_pins pins
proc macro_registers {macros max_pins} {
  set found {}
  foreach macro $macros {
    foreach iterm [$macro getITerms] {
      foreach inst [registers_behind $iterm $max_pins 1] {
        if {$inst ni $found} {
          lappend found $inst
        }
      }
    }
  }
  return $found
}

proc registers_behind {iterm max_pins depth} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $max_pins} {
    return {}
  }
  set found {}
  foreach other [$net getITerms] {
    set inst [$other getInst]
    if {$inst eq [$iterm getInst]} {
      continue
    }
    set master [[$inst getMaster] getName]
    set pin [[$other getMTerm] getName]
    if {[regexp $::scan_cell_pattern $master]} {
      if {($pin eq "D" && [$iterm isOutputSignal]) || ($pin eq "QN" && [$iterm isInputSignal])} {
        lappend found $inst
      }
    } elseif {$depth > 0 && [regexp {^(INV|BUF)} $master]} {
      if {[$iterm isOutputSignal] && $pin eq "A"} {
        lappend found {*}[registers_behind [$inst findITerm Y] $max_pins [expr {$depth - 1}]]
      } elseif {[$iterm isInputSignal] && $pin eq "Y"} {
        lappend found {*}[registers_behind [$inst findITerm A] $max_pins [expr {$depth - 1}]]
      }
    }
  }
  return $found
}

# An exclusive region over a box (microns) for the registers of some
# macros, as many as fill fence_density of it
proc fence_macro_registers {name box macros} {
  set block [ord::get_db_block]
  lassign $box x1 y1 x2 y2
  set capacity [expr {$::fence_density * ($x2 - $x1) * ($y2 - $y1)}]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
  set group [odb::dbGroup_create $region $name]
  set used 0.0
  set count 0
  foreach inst [macro_registers $macros $::fence_net_pins] {
    set master [$inst getMaster]
    set cell_area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {$used + $cell_area > $capacity} {
      break
    }
    $group addInst $inst
    set used [expr {$used + $cell_area}]
    incr count
  }
  puts [format "fence %s: %d registers, %.1f of %.1f um2" $name $count $used $capacity]
}

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

# Spreads ports evenly along one die edge between two offsets (microns from
# the edge's south or west end), each on a track of the pin layer. keep_out
# lists pairs of an offset and the room kept free on either side of it.
proc place_edge_pins {edge ports start end {keep_out {}}} {
  if {[llength $ports] == 0} {
    return
  }
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set width [microns [$die dx]]
  set height [microns [$die dy]]
  if {$edge in {north south}} {
    set layer $::pin_layer_vertical
  } else {
    set layer $::pin_layer_horizontal
  }

  set spans {}
  set from $start
  foreach pair [lsort -real -index 0 $keep_out] {
    lassign $pair offset gap
    lappend spans [list $from [expr {$offset - $gap}]]
    set from [expr {$offset + $gap}]
  }
  lappend spans [list $from $end]
  set room 0.0
  foreach span $spans {
    set room [expr {$room + [lindex $span 1] - [lindex $span 0]}]
  }
  set pitch [expr {$room / [llength $ports]}]

  set index 0
  set span_index 0
  set span_start [lindex $spans 0 0]
  set used 0.0
  foreach port $ports {
    set along [expr {($index + 0.5) * $pitch - $used}]
    while {$span_start + $along > [lindex $spans $span_index 1] && $span_index < [llength $spans] - 1} {
      set used [expr {$used + [lindex $spans $span_index 1] - $span_start}]
      incr span_index
      set span_start [lindex $spans $span_index 0]
      set along [expr {($index + 0.5) * $pitch - $used}]
    }
    set position [snap_to_track $layer [expr {$span_start + $along}]]
    place_port_on_edge $port $edge $position $layer $width $height
    incr index
  }
}

# Every port that is not placed yet on the edge that the settings give it,
# the clock port at its offset with the ports that its root gate reads
# beside it
proc place_pins_by_settings {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set width [microns [$die dx]]
  set height [microns [$die dy]]
  set placed [concat [list $::clock_port] $::clock_pin_companions]
  foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] ne "NONE"} {
      lappend placed [$bterm getName]
    }
  }
  set scan_offsets [place_scan_pins $width $height]
  foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] ne "NONE"} {
      lappend placed [$bterm getName]
    }
  }
  foreach edge {north south west east} {
    set ports [ports_by_patterns [set ::pins_$edge] $placed]
    if {$edge in {north south}} {
      set length $width
    } else {
      set length $height
    }
    set keep_out {}
    if {$::clock_pin_edge eq $edge} {
      lappend keep_out [list $::clock_pin_offset $::clock_pin_gap]
    }
    if {$::scan_pins_at_stripes && $::scan_edge eq $edge} {
      foreach offset $scan_offsets {
        lappend keep_out [list $offset $::scan_pin_pair_gap]
      }
    }
    place_edge_pins $edge $ports $::pin_edge_margin [expr {$length - $::pin_edge_margin}] $keep_out
  }
  if {$::clock_pin_edge in {north south}} {
    set layer $::pin_layer_vertical
  } else {
    set layer $::pin_layer_horizontal
  }
  place_port_on_edge $::clock_port $::clock_pin_edge \
    [snap_to_track $layer $::clock_pin_offset] $layer $width $height

  # Companions stand one step apart on alternate sides of the clock pin.
  set index 0
  foreach port $::clock_pin_companions {
    set side [expr {$index % 2 == 0 ? -1 : 1}]
    set offset [expr {$::clock_pin_offset + $side * ($index / 2 + 1) * $::clock_companion_step}]
    place_port_on_edge $port $::clock_pin_edge [snap_to_track $layer $offset] $layer $width $height
    incr index
  }
  check_pins_placed
}

# Each chain's scan_in and scan_out stand side by side over the middle of
# the chain's stripe of the core, where the chain begins and ends. Returns
# the offsets taken.
proc place_scan_pins {width height} {
  if {!$::scan_pins_at_stripes} {
    return {}
  }
  set core [[ord::get_db_block] getCoreArea]
  if {$::scan_edge in {north south}} {
    set start [microns [$core xMin]]
    set end [microns [$core xMax]]
    set layer $::pin_layer_vertical
  } else {
    set start [microns [$core yMin]]
    set end [microns [$core yMax]]
    set layer $::pin_layer_horizontal
  }
  set indexes {}
  foreach {clock chains} $::scan_chains {
    lappend indexes {*}$chains
  }
  set stripe [expr {($end - $start) / [llength $indexes]}]
  set offsets {}
  set chain 0
  foreach index $indexes {
    set middle [expr {$start + ($chain + 0.5) * $stripe}]
    set in [snap_to_track $layer [expr {$middle - $::scan_pin_pair_gap / 2}]]
    set out [snap_to_track $layer [expr {$middle + $::scan_pin_pair_gap / 2}]]
    place_port_on_edge "scan_in\[$index\]" $::scan_edge $in $layer $width $height
    place_port_on_edge "scan_out\[$index\]" $::scan_edge $out $layer $width $height
    lappend offsets $middle
    incr chain
  }
  return $offsets
}

proc check_pins_placed {} {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing] > 0} {
    error "floorplan: [llength $missing] ports have no edge in the settings: [lrange $missing 0 9]"
  }
}

proc place_port_on_edge {port edge position layer width height} {
  switch $edge {
    north { set location [list $position $height] }
    south { set location [list $position 0.0] }
    west  { set location [list 0.0 $position] }
    east  { set location [list $width $position] }
  }
  place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
}

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

proc report_line {file text} {
  set channel [open $file a]
  puts $channel $text
  close $channel
  puts $text
}

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------

# Insertion delay and skew of every clock at each corner
proc report_clock_tree {file corners} {
  foreach corner $corners {
    set scene [scene_option $corners $corner]
    with_output_to_variable text {report_clock_latency {*}$scene -digits 1}
    report_line $file "corner $corner\n$text"
    with_output_to_variable text {report_clock_skew {*}$scene -digits 1}
    report_line $file $text
    with_output_to_variable text {report_clock_skew -hold {*}$scene -digits 1}
    report_line $file $text
  }
}

# Worst slack (min or max) at one corner of the session
proc worst_slack_at {corners corner side} {
  if {[llength $corners] > 1} {
    return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
  }
  return [sta::worst_slack -$side]
}

# A session of one corner has only the default scene.
proc scene_option {corners corner} {
  if {[llength $corners] > 1} {
    return [list -corner $corner]
  }
  return {}
}

# --------------------------------------------------------------------------
# Timing reports
# --------------------------------------------------------------------------

# Setup at the slow corner and hold at every corner of the session, with
# the worst paths, limits and the causes of late paths
proc report_stage_timing {stage corners} {
  set summary $::report_dir/${stage}_summary.txt
  file delete $summary
  report_line $summary "level            $::level"
  report_line $summary [format "wns_ps           %.1f" [sta::worst_slack -max]]
  report_line $summary [format "tns_ps           %.1f" [sta::total_negative_slack -max]]
  foreach corner $corners {
    report_line $summary [format "hold_%s_ps       %.1f" $corner [worst_slack_at $corners $corner min]]
  }
  report_line $summary [format "hold_tns_ps      %.1f" [sta::total_negative_slack -min]]
  report_design_area > $::report_dir/${stage}_area.txt
  report_line $summary "area             [string trim [read_file $::report_dir/${stage}_area.txt]]"
  report_checks -path_delay max -group_path_count 20 -format json > $::report_dir/${stage}_paths.json
  report_checks -path_delay max -format full_clock_expanded -fields {slew capacitance fanout input_pin} \
    -digits 1 > $::report_dir/${stage}_worst_path.txt
  report_checks -path_delay min -format full_clock_expanded -fields {slew capacitance fanout input_pin} \
    -digits 1 > $::report_dir/${stage}_worst_hold.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::report_dir/${stage}_limits.txt
  set ::stage $stage
  run_hook timing_report
}

# Saves a routed database with its netlist, counts what routing left open,
# and reports timing on the extracted wires. A session that ran no detailed
# route passes on the router's count of violations.
proc report_routed {stage {router_violations ""}} {
  if {$router_violations eq ""} {
    set router_violations [drt::detailed_route_num_drvs]
  }

  # The layout is written before extraction, which drops the router's
  # patches.
  save_stage $stage
  write_verilog $::build_dir/$stage.v

  # Supply pins left off their nets and signal nets with no wire
  set block [ord::get_db_block]
  set open_supplies 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open_supplies
      }
    }
  }
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      incr unrouted
    }
  }

  set summary $::report_dir/route_summary.txt
  file delete $summary
  report_line $summary "router_violations $router_violations"
  report_line $summary "wiring_faults     [check_wiring]"
  report_line $summary "antenna_nets      [ant::antenna_violation_count]"
  report_line $summary "open_supply_pins  $open_supplies"
  report_line $summary "unrouted_nets     $unrouted"
  check_setup -verbose > $::report_dir/${stage}_check_setup.txt

  extract_parasitics -for_timing
  report_stage_timing $stage {ss ff}
}

proc read_file {file} {
  set channel [open $file r]
  set text [read $channel]
  close $channel
  return $text
}

# Overflow of a global route, in tracks, from its congestion report, which
# the router writes only when there is some
proc global_route_overflow {congestion} {
  if {![file exists $congestion]} {
    return 0
  }
  set overflow 0
  foreach {all tracks} [regexp -all -inline {congestion:([0-9]+)} [read_file $congestion]] {
    incr overflow $tracks
  }
  return $overflow
}
