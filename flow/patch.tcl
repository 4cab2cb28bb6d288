# ==========================================================================
# patch.tcl -- sizing of the last setup misses on the routed database
# ==========================================================================

# The ECO stage repairs on the global routes, and its detailed routes can
# leave an endpoint a picosecond or so short of setup. This stage reads the
# ECO stage's database with its extracted wires and swaps buffers and
# inverters on the paths under patch_setup_margin to a larger size or a
# faster threshold voltage, one cell at a time, while each swap raises its
# endpoint's slack, keeps the worst setup slack, and keeps the worst hold
# slack at SS and FF at or above both patch_hold_keep and its value before
# the swap. Only the swapped cells
# and the cells that legalisation moves are routed again, and the database
# is written as the final one again. A database whose setup slack is
# already at or above patch_setup_margin is passed on unchanged.

source flow/common.tcl

# A level's settings may set these; the values below stand otherwise. The
# flow's extraction read the first top's worst setup path within 0.04 ps
# of sign-off's (run record R29).
foreach {name value} {
  patch_setup_margin  3.0
  patch_hold_keep     5.0
  patch_rounds        40
  patch_path_count    20
  patch_port_margin   0.0
} {
  if {![info exists ::$name]} {
    set ::$name $value
  }
}

load_stage final {ss ff}
set ::clock_tree_built 1
read_constraints route
set_propagated_clock [all_clocks]
set_dont_use $::env(FLOW_DONT_USE)
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
file delete $report_dir/patch_summary.txt

extract_parasitics -for_timing

proc worst_setup {} {
  return [sta::worst_slack -max]
}

proc worst_hold {} {
  return [expr {min([worst_slack_at {ss ff} ss min], [worst_slack_at {ss ff} ff min])}]
}

# Buffer and inverter cells of the kit that a cell may be swapped to: the
# same function at a larger drive, or the same drive at a faster threshold
# voltage, never a cell that the flow bars.
proc swap_candidates {master} {
  if {![regexp {^(BUF|INV)x([0-9]+)(f?)_ASAP7_75t_(R|L|SL)$} $master -> kind size fast vt]} {
    return {}
  }
  set order {R L SL}
  set candidates {}
  foreach cell [get_lib_cells */${kind}x*_ASAP7_75t_*] {
    set name [get_name $cell]
    set barred 0
    foreach pattern $::env(FLOW_DONT_USE) {
      if {[string match $pattern $name]} {
        set barred 1
      }
    }
    if {$barred} {
      continue
    }
    if {![regexp {^(BUF|INV)x([0-9]+)(f?)_ASAP7_75t_(R|L|SL)$} $name -> other_kind other_size other_fast other_vt]} {
      continue
    }
    set larger [expr {$other_size > $size || ($other_size == $size && $other_fast eq "f" && $fast eq "")}]
    set same_size [expr {$other_size == $size && $other_fast eq $fast}]
    set faster [expr {[lsearch $order $other_vt] > [lsearch $order $vt]}]
    set same_vt [expr {$other_vt eq $vt}]
    if {($larger && ($same_vt || $faster)) || ($same_size && $faster)} {
      lappend candidates $name
    }
  }
  return [lsort -unique $candidates]
}

# Buffers and inverters on one path
proc path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set instance [get_property $pin instance]
    if {$instance eq ""} {
      continue
    }
    # A port's pin belongs to the top instance, which has no cell
    set cell [get_property $instance liberty_cell]
    if {$cell in {"" NULL}} {
      continue
    }
    if {[swap_candidates [get_name $cell]] ne ""} {
      lappend cells [get_full_name $instance]
    }
  }
  return [lsort -unique $cells]
}

set setup_before [worst_setup]
set hold_before  [worst_hold]
report_line $report_dir/patch_summary.txt [format "before_setup_ps  %.1f\nbefore_hold_ps   %.1f" \
  $setup_before $hold_before]

set block [ord::get_db_block]
set swapped {}
# Nothing is routed in this session, so the router's count of violations
# is taken over from the ECO stage's summary.
if {$setup_before >= $patch_setup_margin} {
  report_line $report_dir/patch_summary.txt "swapped_cells    0"
  set channel [open $report_dir/route_summary.txt]
  set summary [read $channel]
  close $channel
  if {![regexp -line {^router_violations +([0-9]+)$} $summary -> router_violations]} {
    error "patch: no router_violations line in $report_dir/route_summary.txt"
  }
  report_routed final $router_violations
  exit
}

# ------------------------------------------------------------------------
# Swaps
# ------------------------------------------------------------------------

remove_fillers
global_route -start_incremental
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Each round takes the worst endpoint under the margin that a swap can
# still help, or under patch_port_margin on a path from or to a port, whose
# budget holds its own margin. It makes the one swap that raises that
# endpoint's slack most without lowering the worst setup slack or taking
# hold below its floor. An endpoint that no swap helps is passed over from
# then on, so that paths bound by hold at their ports do not stop the
# others.
set stuck {}
for {set round 0} {$round < $patch_rounds} {incr round} {
  set setup [worst_setup]
  set hold  [worst_hold]
  set hold_floor [expr {min($hold, $patch_hold_keep)}]
  set target ""
  set count $patch_path_count
  while {$target eq ""} {
    set paths [find_timing_paths -path_delay max -slack_max $patch_setup_margin \
                 -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
    foreach path $paths {
      if {[get_full_name [get_property $path endpoint]] in $stuck} {
        continue
      }
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
      if {([get_ports -quiet $start] ne "" || [get_ports -quiet $end] ne "")
          && [get_property $path slack] >= $patch_port_margin} {
        continue
      }
      set target $path
      break
    }
    # Every path found was passed over: look further down the list
    if {$target ne "" || [llength $paths] < $count || $count >= 64 * $patch_path_count} {
      break
    }
    set count [expr {$count * 4}]
  }
  if {$target eq ""} {
    break
  }
  set endpoint [get_property $target endpoint]
  set slack [get_property $endpoint slack_max]
  set best ""
  set best_slack $slack
  foreach name [path_cells $target] {
    set kept [get_name [get_property [get_cells $name] liberty_cell]]
    foreach cell [swap_candidates $kept] {
      replace_cell $name $cell
      set trial_slack [get_property $endpoint slack_max]
      if {$trial_slack > $best_slack + 0.01 && [worst_setup] >= $setup - 0.001 && [worst_hold] >= $hold_floor} {
        set best [list $name $cell]
        set best_slack $trial_slack
      }
    }
    replace_cell $name $kept
  }
  if {$best eq ""} {
    lappend stuck [get_full_name $endpoint]
    continue
  }
  lassign $best name cell
  puts [format "patch: %s from %s to %s, %s from %.1f to %.1f ps" $name \
    [get_name [get_property [get_cells $name] liberty_cell]] $cell [get_full_name $endpoint] $slack $best_slack]
  replace_cell $name $cell
  lappend swapped $name
}
report_line $report_dir/patch_summary.txt "swapped_cells    [llength [lsort -unique $swapped]]"

# ------------------------------------------------------------------------
# Placement and routing of the swapped cells
# ------------------------------------------------------------------------

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
report_line $report_dir/patch_summary.txt "rerouted_nets    [dict size $nets]"
global_route -end_incremental
repair_antennas -jumper_only
detailed_route -output_drc $report_dir/patch_drc.rpt -droute_end_iter $route_end_iteration
check_antennas -report_file $report_dir/route_antennas.txt
filler_placement $fill_cells
global_connect
check_placement -verbose

report_routed final
