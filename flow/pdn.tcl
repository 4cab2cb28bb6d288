# ==========================================================================
# pdn.tcl -- supply nets and power grid
# ==========================================================================

source flow/common.tcl
load_stage floorplan

# --------------------------------------------------------------------------
# Supply nets
# --------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------
# Core grid
# --------------------------------------------------------------------------

# Middle (microns) of an instance's pin shapes of a net, across their width
proc pin_middle_x {inst net} {
  if {[$inst getOrient] ne "R0"} {
    error "pdn: [$inst getName] is not placed unrotated"
  }
  set low {}
  set high {}
  foreach mpin [[[$inst getMaster] findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      lappend low [$box xMin]
      lappend high [$box xMax]
    }
  }
  lassign [$inst getOrigin] origin_x origin_y
  return [microns [expr {$origin_x + ([tcl::mathfunc::min {*}$low] + [tcl::mathfunc::max {*}$high]) / 2}]]
}

# Spacing, pitch and offset (to the first centreline) of horizontal VSS
# and VDD straps that each cover one pin pair of a master's first
# instance: the VSS strap ends at the top of a VSS pin, and the VDD strap
# starts at the bottom of the VDD pin above it.
proc aligned_pairs {master_name width} {
  set inst [lindex [instances_of_master $master_name] 0]
  lassign [$inst getOrigin] origin_x origin_y
  foreach net {VSS VDD} {
    set bottoms {}
    foreach mpin [[[$inst getMaster] findMTerm $net] getMPins] {
      foreach box [$mpin getGeometry] {
        lappend bottoms [list [$box yMin] [$box yMax]]
      }
    }
    set edges($net) [lsort -integer -index 0 $bottoms]
  }
  lassign [lindex $edges(VSS) 0] vss_bottom vss_top
  set vdd_bottom ""
  foreach pair $edges(VDD) {
    if {[lindex $pair 0] > $vss_top} {
      set vdd_bottom [lindex $pair 0]
      break
    }
  }
  set pitch [expr {[lindex $edges(VDD) 1 0] - [lindex $edges(VDD) 0 0]}]
  set spacing [microns [expr {$vdd_bottom - $vss_top}]]
  set start [expr {[microns [expr {$origin_y + $vss_top}]] - $width / 2.0}]
  set pitch [microns $pitch]
  set offset [expr {fmod($start, $pitch)}]
  if {$offset < 0} {
    set offset [expr {$offset + $pitch}]
  }
  return [list $spacing $pitch [format %.3f $offset]]
}

# Offset nearest the given one, on the layer's track pitch, at which a
# VDD-VSS pair of regular straps keeps clear of every stack. Offsets are
# to a strap's centreline.
proc clear_offset {layer width spacing pitch offset centres} {
  if {[llength $centres] == 0} {
    return $offset
  }
  lassign [dict get $::grid_stacks $layer] stack_width stack_spacing
  set reach [expr {1.5 * $stack_width + $stack_spacing + [dict get $::grid_stack_clearance $layer]}]
  set die [microns [[[ord::get_db_block] getDieArea] dx]]
  set track [microns [[[ord::get_db_tech] findLayer $layer] getPitch]]
  for {set step 0} {$step * $track < $pitch} {incr step} {
    foreach candidate [list [expr {$offset + $step * $track}] [expr {$offset - $step * $track}]] {
      if {$candidate < 0 || $candidate >= $pitch} {
        continue
      }
      set clear 1
      for {set start [expr {$candidate - $width / 2.0}]} {$start < $die && $clear} {set start [expr {$start + $pitch}]} {
        set end [expr {$start + 2 * $width + $spacing}]
        foreach x $centres {
          if {$end > $x - $reach && $start < $x + $reach} {
            set clear 0
            break
          }
        }
      }
      if {$clear} {
        return [format %.3f $candidate]
      }
    }
  }
  error "pdn: no offset keeps the $layer straps clear of the stacks"
}

if {$grid_pins ne ""} {
  define_pdn_grid -name core -voltage_domains CORE -pins $grid_pins
} else {
  define_pdn_grid -name core -voltage_domains CORE
}
foreach layer $grid_rails {
  add_pdn_stripe -grid core -layer $layer -width $grid_rail_width -pitch $grid_rail_pitch \
    -offset 0 -followpins
}

# In the drop analysis a partition's current enters at the middle of each
# of its supply pins. A level can stand a stack of straps over that point
# on each layer of grid_stacks (a VDD strap right over it, a VSS strap
# beside it to the west) and shift its regular straps of those layers
# clear of them. A second VSS strap to the east was dropped by the grid
# generator without a message.
set stack_centres {}
if {[info exists grid_stacks]} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend stack_centres [pin_middle_x $inst VDD]
    }
  }
}

foreach strap $grid_straps {
  lassign $strap layer width spacing pitch offset
  set order {}
  if {[info exists grid_aligned] && [dict exists $grid_aligned $layer]} {
    lassign [aligned_pairs [dict get $grid_aligned $layer] $width] spacing pitch offset
    set order {-starts_with GROUND}
  } elseif {[info exists grid_stacks] && [dict exists $grid_stacks $layer]} {
    set offset [clear_offset $layer $width $spacing $pitch $offset $stack_centres]
  }
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch \
    -offset $offset {*}$order
}

foreach x $stack_centres {
  dict for {layer stack} $grid_stacks {
    lassign $stack width spacing
    set step [expr {$width + $spacing}]
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch [expr {4 * $step}] \
      -number_of_straps 2 -offset [snap_down [expr {$x - $step}] 0.004] -starts_with GROUND
  }
}
# Rows that end at a partition's west edge are fed from the west alone,
# and the last regular strap can stand up to 8 um short of their end. A
# row of clock buffers there read 1.6% of drop on 0.018 um rails (run
# record R25), so a level can set grid_edge_pairs to stand a VSS and VDD
# strap just inside each such end. A partition with signal pins on that
# edge keeps its pin inset free of the pair's via stacks.
proc pin_face_west {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box xMin] < [dbu 0.5]} {
          return 1
        }
      }
    }
  }
  return 0
}

proc row_end_west_of {inst} {
  set box [$inst getBBox]
  set end ""
  foreach row [[ord::get_db_block] getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] <= [$box xMin] && [$row_box xMax] > [$box xMin] - [dbu 3.0]
        && [$row_box yMin] < [$box yMax] && [$row_box yMax] > [$box yMin]} {
      if {$end eq "" || [$row_box xMax] > $end} {
        set end [$row_box xMax]
      }
    }
  }
  return $end
}

set edge_pairs {}
if {[info exists grid_edge_pairs]} {
  lassign $grid_edge_pairs edge_layer edge_width edge_spacing edge_inset edge_pin_inset
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set end [row_end_west_of $inst]
    if {$end eq ""} {
      continue
    }
    set inset [expr {[pin_face_west [$inst getMaster]] ? $edge_pin_inset : $edge_inset}]
    set vdd [expr {[microns $end] - $inset - $edge_width / 2.0}]
    set vss [snap_down [expr {$vdd - $edge_width - $edge_spacing}] 0.004]
    lappend edge_pairs $vss
    add_pdn_stripe -grid core -layer $edge_layer -width $edge_width -spacing $edge_spacing \
      -pitch [expr {4 * ($edge_width + $edge_spacing)}] -number_of_straps 1 -offset $vss -starts_with GROUND
  }
}

foreach connect $grid_connects {
  lassign $connect lower upper options
  add_pdn_connect -grid core -layers [list $lower $upper] {*}$options
}

# --------------------------------------------------------------------------
# Macro and block grids
# --------------------------------------------------------------------------

set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $macro_masters} {
    lappend macro_masters [$master getName]
  }
}
if {[llength $macro_masters] > 0} {
  set halo [list $grid_macro_halo $grid_macro_halo $grid_macro_halo $grid_macro_halo]
  define_pdn_grid -name macros -macro -cells $macro_masters -halo $halo -voltage_domains CORE
  foreach connect $grid_macro_connects {
    lassign $connect lower upper options
    add_pdn_connect -grid macros -layers [list $lower $upper] {*}$options
  }
}

pdngen

# Each edge pair must keep clear of every other strap of its layer.
proc strap_spans {layer} {
  set spans {}
  foreach net {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer && [$box getDY] > [dbu 20.0]} {
          lappend spans [list [microns [$box xMin]] [microns [$box xMax]]]
        }
      }
    }
  }
  return [lsort -unique $spans]
}

if {[llength $edge_pairs] > 0} {
  set spans [strap_spans $edge_layer]
  foreach vss $edge_pairs {
    set low [expr {$vss - $edge_width / 2.0}]
    set high [expr {$low + 2 * $edge_width + $edge_spacing}]
    set own 0
    foreach span $spans {
      lassign $span span_low span_high
      if {$span_high < $low - $grid_edge_clearance || $span_low > $high + $grid_edge_clearance} {
        continue
      }
      if {$span_low >= $low - 0.001 && $span_high <= $high + 0.001} {
        incr own
        continue
      }
      error "pdn: the $edge_layer edge pair at $vss um comes within $grid_edge_clearance um of a strap at $span_low um"
    }
    if {$own != 2} {
      error "pdn: the $edge_layer edge pair at $vss um has $own straps"
    }
  }
}

# --------------------------------------------------------------------------
# Results
# --------------------------------------------------------------------------

foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage pdn
