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

# --------------------------------------------------------------------------
# Hold padding beyond the margins
# --------------------------------------------------------------------------

# Hold buffers put in at earlier stages stay, though the routed wires may
# have given their paths the hold they were added for. On a port path whose
# setup is short of eco_trim_setup_below, each such buffer is taken out
# while the hold slack left after it stays at eco_trim_hold_keep or more.
# Only chains of buffers from a port or a partition pin, or to one, are
# judged, and none on a scan port, because this session times the
# functional mode alone.
proc single_input_buffer {inst} {
  set master [[$inst getMaster] getName]
  if {![info exists ::buffer_masters($master)]} {
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    set ::buffer_masters($master) [expr {$cell ne "" && [get_property $cell is_buffer]}]
  }
  return $::buffer_masters($master)
}

proc signal_iterms {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {($direction eq "output") == [$iterm isOutputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

# The port or partition pin that a chain of buffers reaches from the buffer
# (input: its driver, output: its load), INSTANCE/register for another load,
# and "" where the chain branches or has another driver
proc chain_end {inst direction} {
  for {set step 0} {$step < 32} {incr step} {
    set iterm [lindex [signal_iterms $inst [expr {$direction eq "input" ? "input" : "output"}]] 0]
    set net [$iterm getNet]
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set others {}
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst && [$other getSigType] ni {POWER GROUND}
          && [$other isOutputSignal] == ($direction eq "input")} {
        lappend others $other
      }
    }
    if {[llength $others] != 1} {
      return ""
    }
    set next [[lindex $others 0] getInst]
    if {[[$next getMaster] isBlock]} {
      return "[$next getName]/[[[lindex $others 0] getMTerm] getName]"
    }
    if {![single_input_buffer $next]} {
      return [expr {$direction eq "output" ? "[$next getName]/register" : ""}]
    }
    set inst $next
  }
  return ""
}

proc numeric_or {value fallback} {
  return [expr {[string is double -strict $value] ? $value : $fallback}]
}

proc trim_hold_padding {{dry_run 0}} {
  set trimmed {}
  if {$::eco_trim_setup_below <= 0} {
    return $trimmed
  }
  set block [ord::get_db_block]
  set candidates {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match hold* $name] || ![single_input_buffer $inst]} {
      continue
    }
    set output [get_pins $name/[[[lindex [signal_iterms $inst output] 0] getMTerm] getName]]
    set setup [numeric_or [get_property $output slack_max] 1e9]
    if {$setup >= $::eco_trim_setup_below} {
      continue
    }
    set source [chain_end $inst input]
    set sink   [chain_end $inst output]
    if {$source eq "" && ($sink eq "" || [string match */register $sink])} {
      continue
    }
    if {[string match -nocase *scan* "$source $sink"]} {
      continue
    }
    lappend candidates [list $setup $name]
  }
  foreach candidate [lsort -real -index 0 $candidates] {
    set name [lindex $candidate 1]
    set inst [$block findInst $name]
    set input  [get_pins $name/[[[lindex [signal_iterms $inst input] 0] getMTerm] getName]]
    set output [get_pins $name/[[[lindex [signal_iterms $inst output] 0] getMTerm] getName]]
    set setup [numeric_or [get_property $output slack_max] 1e9]
    set hold  [numeric_or [get_property $output slack_min] -1e9]
    set delay 0.0
    foreach edge {rise fall} {
      set late  [numeric_or [get_property $output arrival_min_$edge] 0.0]
      set early [numeric_or [get_property $input arrival_min_$edge] 0.0]
      set delay [expr {max($delay, $late - $early)}]
    }
    if {$setup >= $::eco_trim_setup_below || $hold - $delay < $::eco_trim_hold_keep} {
      continue
    }
    if {$dry_run} {
      lappend trimmed $name
      continue
    }
    set nets [lmap iterm [concat [signal_iterms $inst input] [signal_iterms $inst output]] {
      [$iterm getNet] getName
    }]
    remove_buffers [list $name]
    if {[$block findInst $name] ne "NULL"} {
      continue
    }
    incr ::trimmed_buffers
    lappend trimmed {*}$nets
  }
  return [lsort -unique $trimmed]
}

set trimmed_buffers 0

# --------------------------------------------------------------------------
# Hold mend
# --------------------------------------------------------------------------

# Hold repair can stop short of its margin (RSZ-0064) at an endpoint that
# shares its fan-in with a path that has no setup to give. Each endpoint
# still under eco_mend_hold_below then takes delay cells on its own pin,
# one at a time, as long as the pin keeps the setup margin.
proc mend_hold {} {
  set ::mended_hold 0
  if {$::eco_mend_hold_below eq ""} {
    return
  }
  set block [ord::get_db_block]
  set ends {}
  foreach corner {ss ff} {
    foreach path [find_timing_paths -path_delay min {*}[scene_option {ss ff} $corner] \
                    -slack_max $::eco_mend_hold_below -group_path_count 1000 -endpoint_path_count 1] {
      lappend ends [get_full_name [get_property $path endpoint]]
    }
  }
  foreach end [lsort -unique $ends] {
    set pin [get_pins $end]
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    lassign [$inst getLocation] x y
    for {set count 0} {$count < $::eco_mend_cells} {incr count} {
      set hold [numeric_or [get_property $pin slack_min] 1e9]
      set setup [numeric_or [get_property $pin slack_max] -1e9]
      if {$hold >= $::eco_mend_hold_below || $setup < $::eco_setup_margin} {
        break
      }
      set name hold_mend$::mended_hold
      insert_buffer -buffer_cell $::eco_mend_cell -load_pins [list $end] \
        -location [list [microns $x] [microns $y]] -buffer_name $name -net_name $name
      set term [$inst findITerm [string range $end [expr {[string last / $end] + 1}] end]]
      set buffer [[[$term getNet] getFirstOutput] getInst]
      if {[numeric_or [get_property $pin slack_max] -1e9] < $::eco_setup_margin} {
        remove_buffers [list [$buffer getName]]
        break
      }
      incr ::mended_hold
    }
    puts [format "eco: hold mend at %s, %.1f ps of hold and %.1f ps of setup" $end \
      [get_property $pin slack_min] [get_property $pin slack_max]]
  }
}

set trim_count [llength [trim_hold_padding 1]]
# A database within the limits and the repair's margins is passed on
# unchanged.
set clean [expr {$limits_met && $setup_slack >= $eco_setup_margin && $hold_slack >= $eco_hold_margin
                && $trim_count == 0}]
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
  set trimmed_nets [trim_hold_padding]
  report_line $report_dir/eco_summary.txt "trimmed_buffers  $trimmed_buffers"

  # Detailed routes lengthen some nets beyond what repair on the global
  # routes saw: the slice's routed u_resp data nets broke the slew limit.
  free_scan_enable 1
  repair_design -slew_margin $route_slew_margin
  free_scan_enable 0
  repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
  # The cells that route_hold_use frees stay barred here. They drive weakly,
  # and after the repair_design above they broke the slew limit on 58 of the
  # slice's staging macro inputs.
  if {[llength $route_hold_dont_use] > 0} {
    set_dont_use $route_hold_dont_use
  }
  repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $cts_hold_buffer_percent \
    -warn_on_max_buffer_count
  if {[llength $route_hold_dont_use] > 0} {
    unset_dont_use $route_hold_dont_use
  }
  mend_hold
  report_line $report_dir/eco_summary.txt "mended_hold      $mended_hold"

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
  foreach name $trimmed_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set nets $name $net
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
