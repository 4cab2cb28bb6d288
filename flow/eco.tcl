# ==========================================================================
# eco.tcl -- last timing repair on the routed database
# ==========================================================================

source flow/common.tcl
file delete $report_dir/final_summary.txt $report_dir/eco_summary.txt
load_stage routed {ss ff}
set ::clock_tree_built 1
read_constraints route
set_propagated_clock [all_clocks]
set_dont_use $::env(FLOW_DONT_USE)
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# A held scan enable carries no slew, so where the route stage holds it,
# its tree is judged and repaired for slew and capacitance with the enable
# free, and held again for timing.
proc free_scan_enable {free} {
  if {$::scan_en_free} {
    return
  }
  if {$free} {
    unset_case_analysis [get_ports scan_en]
  } else {
    set_case_analysis $::scan_en_value [get_ports scan_en]
  }
}

# Violations left on the extracted wires
extract_parasitics -for_timing
set setup_slack [sta::worst_slack -max]
set hold_slack  [expr {min([worst_slack_at {ss ff} ss min], [worst_slack_at {ss ff} ff min])}]
free_scan_enable 1
with_output_to_variable limits {report_check_types -max_slew -max_capacitance -violators}
free_scan_enable 0
set limits_met [expr {[string trim $limits] eq ""}]
report_line $report_dir/eco_summary.txt [format "before_setup_ps  %.1f\nbefore_hold_ps   %.1f" \
  $setup_slack $hold_slack]
report_line $report_dir/eco_summary.txt "before_limits    [expr {$limits_met ? "met" : "violated"}]"

set routed_violations [lindex [regexp -inline {router_violations\s+(\d+)} \
  [read_file $report_dir/route_summary.txt]] 1]
# A database within the limits and the repair's margins is passed on
# unchanged.
set clean [expr {$limits_met && $setup_slack >= $eco_setup_margin && $hold_slack >= $eco_hold_margin}]
if {$clean} {
  report_line $report_dir/eco_summary.txt "changed_cells    0"
  report_routed final $routed_violations
} else {
  # ------------------------------------------------------------------------
  # Repair
  # ------------------------------------------------------------------------

  # Each cell's master and place before repair, so that only new, resized or
  # moved cells lose their wires
  set block [ord::get_db_block]
  array set before {}
  foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  remove_fillers
  global_route -start_incremental

  # Detailed routes lengthen some nets beyond what repair on the global
  # routes saw: the slice's routed u_resp data nets broke the slew limit.
  free_scan_enable 1
  repair_design -slew_margin $route_slew_margin
  free_scan_enable 0
  repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
  if {[llength $route_hold_dont_use] > 0} {
    set_dont_use $route_hold_dont_use
  }
  repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $cts_hold_buffer_percent \
    -warn_on_max_buffer_count
  if {[llength $route_hold_dont_use] > 0} {
    unset_dont_use $route_hold_dont_use
  }

  # Unchanged cells are locked, so that legalisation moves only the new and
  # resized ones.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName]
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

  # Nets of every cell that is new, resized or moved are routed again.
  set changed 0
  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && $before($name) eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      continue
    }
    incr changed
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
  report_line $report_dir/eco_summary.txt "changed_cells    $changed"
  report_line $report_dir/eco_summary.txt "rerouted_nets    [dict size $nets]"
  global_route -end_incremental

  # ------------------------------------------------------------------------
  # Detailed route and fill
  # ------------------------------------------------------------------------

  repair_antennas -jumper_only
  detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter $route_end_iteration
  check_antennas -report_file $report_dir/route_antennas.txt
  filler_placement $fill_cells
  global_connect
  check_placement -verbose

  report_routed final
}
