# ==========================================================================
# tce_top.tcl -- clock trunk to the partitions and padded register tree
# ==========================================================================

# --------------------------------------------------------------------------
# Trunk
# --------------------------------------------------------------------------

# Point at a distance (microns) along a path of corner points
proc point_along {path distance} {
  lassign $path x0 y0
  foreach {x1 y1} [lrange $path 2 end] {
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $length} {
      set share [expr {$length > 0 ? $distance / $length : 0.0}]
      return [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
    }
    set distance [expr {$distance - $length}]
    lassign [list $x1 $y1] x0 y0
  }
  return [list $x0 $y0]
}

proc path_length {path} {
  set total 0.0
  lassign $path x0 y0
  foreach {x1 y1} [lrange $path 2 end] {
    set total [expr {$total + abs($x1 - $x0) + abs($y1 - $y0)}]
    lassign [list $x1 $y1] x0 y0
  }
  return $total
}

# Partition clock pins by instance
proc partition_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set iterm [$inst findITerm $::clock_port]
    if {$iterm ne "NULL"} {
      lappend pins $iterm
    }
  }
  return $pins
}

# The partition pins come off the clock before the tree is built, so that
# the builder grows the register tree alone, with its gated branches
# balanced.
proc prepare_level_tree {} {
  set ::partition_pins {}
  foreach iterm [partition_clock_pins] {
    lappend ::partition_pins $iterm
    $iterm disconnect
  }
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# A trunk buffer at a point (microns), driven from a net, with a new net on
# its output
proc add_trunk_buffer {name x y driver_net} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::trunk_buffer] clock_trunk_buffer_$name]
  $buffer setLocation [dbu $x] [dbu $y]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clock_trunk_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $driver_net
  [$buffer findITerm Y] connect $net
  lappend ::trunk_buffers [$buffer getName]
  lappend ::trunk_nets [$net getName]
  return $net
}

# A line of buffers equally spaced along a path, one at the end of each
# segment, driven from a net at its start. Returns each net of the line
# with the distance along the path at which it begins.
proc add_trunk_line {part path driver_net} {
  set length [path_length $path]
  set count [expr {max(1, int(ceil($length / $::trunk_pitch - 1e-6)))}]
  set step [expr {$length / $count}]
  set segments [list [list $driver_net 0.0]]
  for {set index 0} {$index < $count} {incr index} {
    lassign [point_along $path [expr {($index + 1) * $step}]] x y
    set driver_net [add_trunk_buffer ${part}_$index $x $y $driver_net]
    lappend segments [list $driver_net [expr {($index + 1) * $step}]]
  }
  return $segments
}

# The trunk starts with a buffer at the clock port and runs along its edge
# into the south strip, at the height of the clip's clock pin, and on to
# the middle between slice 0's pin and the clip's. There it splits into
# a west branch that ends at slice 0's pin and an east branch of the same
# length that ends at the clip's. Those two pins are reached through the
# same buffers and lengths of wire, so they stay together at every corner,
# and only the pins of slices 1 to 3, which tap the branches on the way,
# need delay cells. Each branch ends in a buffer beside its pin, so that
# the far pins see as sharp an edge as the tapped ones.
proc build_trunk {} {
  set block [ord::get_db_block]
  set port [$block findBTerm $::clock_port]
  set port_net [$port getNet]
  set box [$port getBBox]
  set port_y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set port_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  if {$::clock_pin_edge in {west east}} {
    set port_x $::trunk_port_x
  }

  set clip [lindex [instances_of_master $::clip_master] 0]
  set clip_pin [$clip findITerm $::clock_port]
  lassign [pin_center $clip_pin] clip_x trunk_y
  set clip_x [microns [[$clip_pin getBBox] xMin]]
  set slice_pins {}
  foreach iterm $::partition_pins {
    if {$iterm ne $clip_pin} {
      lappend slice_pins [list $iterm {*}[pin_center $iterm]]
    }
  }
  set slice_pins [lsort -real -index 1 $slice_pins]
  set west_x [lindex $slice_pins 0 1]
  set middle [expr {($west_x + $clip_x) / 2}]

  set ::trunk_nets {}
  set ::trunk_buffers {}
  set root_net [add_trunk_buffer root $port_x $port_y $port_net]
  set spine_path [list $port_x $port_y $port_x $trunk_y $middle $trunk_y]
  set spine [add_trunk_line spine $spine_path $root_net]
  set split_net [lindex $spine end 0]

  # Branches of equal length from the split
  set west [add_trunk_line west [list $middle $trunk_y $west_x $trunk_y] $split_net]
  set east [add_trunk_line east [list $middle $trunk_y $clip_x $trunk_y] $split_net]

  # Each nearer pin hangs on the branch segment that passes it, and the far
  # pins on the nets of the branches' last buffers.
  set branch_length [expr {$middle - $west_x}]
  set ::partition_taps {}
  foreach entry $slice_pins {
    lassign $entry iterm x
    if {$x <= $middle} {
      set segments $west
      set along [expr {$middle - $x}]
    } else {
      set segments $east
      set along [expr {$x - $middle}]
    }
    set tap [lindex $segments 0 0]
    foreach segment $segments {
      if {[lindex $segment 1] <= $along + 1e-6} {
        set tap [lindex $segment 0]
      }
    }
    $iterm connect $tap
    dict set ::partition_taps [[$iterm getInst] getName] [expr {$branch_length - $along}]
  }
  $clip_pin connect [lindex $east end 0]
  dict set ::partition_taps [$clip getName] 0.0

  # The nets of the branches' last buffers run a few microns to their pins
  # and keep the default rule: at double spacing the clip's pin needed three
  # tracks in the gcell at its edge, where there was one (global route
  # overflow 2).
  set pin_nets [list [[lindex $west end 0] getName] [[lindex $east end 0] getName]]
  create_ndr -name clock_trunk -width $::trunk_width -spacing $::trunk_spacing
  foreach name $::trunk_nets {
    if {$name ni $pin_nets} {
      assign_ndr -ndr clock_trunk -net $name
    }
  }
  run_hook trunk_layers
  foreach name $::trunk_buffers {
    set_dont_touch [get_cells $name]
  }
  puts [format "cts: trunk of %d buffers, spine %.0f um to x %.1f um, branches %.0f um, %d partition pins" \
    [llength $::trunk_buffers] [path_length $spine_path] $middle $branch_length [llength $::partition_pins]]
}

# --------------------------------------------------------------------------
# Clock cells of the port groups
# --------------------------------------------------------------------------

proc clock_cell {inst} {
  return [expr {[string match ICG* [[$inst getMaster] getName]] || [string match clkbuf_* [$inst getName]]}]
}

proc clock_cell_output {inst} {
  set output [$inst findITerm GCLK]
  if {$output eq "NULL"} {
    set output [$inst findITerm Y]
  }
  return $output
}

proc clock_cell_sinks {inst} {
  set sinks {}
  foreach iterm [[[clock_cell_output $inst] getNet] getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend sinks [$iterm getInst]
    }
  }
  return $sinks
}

# Port group that holds over half of a clock cell's sinks, or none
proc sink_port_group {inst} {
  set sinks [clock_cell_sinks $inst]
  set counts {}
  foreach sink $sinks {
    set group [$sink getGroup]
    if {$group ne "NULL" && [string match port_group_* [$group getName]]} {
      dict incr counts [$group getName]
    }
  }
  dict for {name count} $counts {
    if {2 * $count > [llength $sinks]} {
      return $name
    }
  }
  return ""
}

# The tree builder puts the clock gates and buffers of a port group's
# registers at their sinks, inside the group's region, and legalizing then
# stacks them along the region's edge, since they are not members. At the
# completion link's region 26 gates and 24 buffers stood in two rows, and
# static IR drop read 11.4 mV there against 5.8 mV anywhere else (run
# record R29). Each clock cell whose sinks are mostly one group's joins
# that group, leaves first, and goes to the mean place of its sinks.
proc join_port_groups {} {
  set block [ord::get_db_block]
  set joined {}
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {![clock_cell $inst] || [$inst getGroup] ne "NULL"} {
        continue
      }
      set name [sink_port_group $inst]
      if {$name ne ""} {
        [$block findGroup $name] addInst $inst
        lappend joined $inst
        set changed 1
      }
    }
  }

  # Sinks first, so that each cell follows the cells that it drives
  for {set pass 0} {$pass < 3} {incr pass} {
    foreach inst $joined {
      set box [lindex [[[$inst getGroup] getRegion] getBoundaries] 0]
      set x 0.0
      set y 0.0
      set sinks [clock_cell_sinks $inst]
      foreach sink $sinks {
        set sink_box [$sink getBBox]
        set x [expr {$x + ([$sink_box xMin] + [$sink_box xMax]) / 2.0}]
        set y [expr {$y + ([$sink_box yMin] + [$sink_box yMax]) / 2.0}]
      }
      set master [$inst getMaster]
      set x [expr {$x / [llength $sinks] - [$master getWidth] / 2.0}]
      set y [expr {$y / [llength $sinks] - [$master getHeight] / 2.0}]
      set x [expr {min(max($x, [$box xMin]), [$box xMax] - [$master getWidth])}]
      set y [expr {min(max($y, [$box yMin]), [$box yMax] - [$master getHeight])}]
      $inst setLocation [expr {int($x)}] [expr {int($y)}]
    }
  }
  detailed_placement
  puts [format "cts: %d clock cells joined their port groups" [llength $joined]]
}

# --------------------------------------------------------------------------
# Balance
# --------------------------------------------------------------------------

# Late arrival (ps) of the clock's rising edge at a pin, at one corner
proc corner_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp "\\($::clock_port \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> late]} {
    error "cts: no rising $::clock_port at [get_full_name $pin] at $corner"
  }
  return $late
}

proc iterm_arrivals {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set arrivals {}
  foreach corner $::balance_corners {
    dict set arrivals $corner [corner_arrival $pin $corner]
  }
  return $arrivals
}

# Mean late arrival of the level's own registers at each corner
proc register_arrivals {} {
  set pins [all_registers -clock [get_clocks $::clock_port] -clock_pins]
  set arrivals {}
  foreach corner $::balance_corners {
    set total 0.0
    foreach pin $pins {
      set total [expr {$total + [corner_arrival $pin $corner]}]
    }
    dict set arrivals $corner [expr {$total / [llength $pins]}]
  }
  return $arrivals
}

# Largest distance from the targets over the corners
proc balance_error {arrivals targets} {
  set error 0.0
  foreach corner $::balance_corners {
    set error [expr {max($error, abs([dict get $arrivals $corner] - [dict get $targets $corner]))}]
  }
  return $error
}

proc format_arrivals {arrivals} {
  return [join [lmap corner $::balance_corners {format "%s %.1f" $corner [dict get $arrivals $corner]}] ", "]
}

# The trunk goes in once the register tree stands. Delay cells ahead of
# the nearer partition pins then bring them to the far pins' arrival, and
# cells ahead of the register tree's root bring the registers' mean a
# partition's own mean latency behind the pins. A delay cell gains less
# at FF than the trunk's wire that it stands in for, so each cell is kept
# only where it lowers the larger error of the two corners.
proc finish_level_tree {} {
  join_port_groups
  build_trunk

  # The new nets count as clock nets only once the constraints are read
  # again.
  read_constraints
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  # The register tree's root and every nearer partition pin get a delay
  # cell of their own before anything is timed: a pin's own load on the
  # trunk had made the clip's pin read 71 ps late, and every slice was
  # padded to it. The far pins end their branches and need none.
  set root [register_tree_root]
  if {$::cts_root_delay_at_port} {
    set box [[[ord::get_db_block] findBTerm $::clock_port] getBBox]
  } else {
    set box [[$root getInst] getBBox]
  }
  set root_place [list [microns [$box xMin]] [microns [$box yMin]]]
  set root_pin [[$root getInst] getName]/[[$root getMTerm] getName]
  add_delay_cell $root_pin $root_place clock_delay [lindex $::cts_delay_cells 0]
  set far {}
  set near {}
  foreach iterm $::partition_pins {
    if {[dict get $::partition_taps [[$iterm getInst] getName]] == 0.0} {
      lappend far $iterm
    } else {
      lappend near $iterm
      tap_partition_pin $iterm 0 [lindex $::cts_delay_cells 0]
    }
  }

  # Targets of the pins: the mean of the far pins
  set targets {}
  foreach corner $::balance_corners {
    set total 0.0
    foreach iterm $far {
      set total [expr {$total + [dict get [iterm_arrivals $iterm] $corner]}]
    }
    dict set targets $corner [expr {$total / [llength $far]}]
  }

  foreach iterm $near {
    pad_with_delay_cells [list pad_pin_step $iterm] [list iterm_arrivals $iterm] $targets
    set arrivals [trim_delay_cells [pin_delay_cells $iterm] [list iterm_arrivals $iterm] $targets]
    set cells [expr {[llength [pin_delay_cells $iterm]] - 1}]
    report_line $::report_dir/cts_clock.txt [format "pin %-10s %2d delay cells, %s" \
      [[$iterm getInst] getName] [expr {$cells + 1}] [format_arrivals $arrivals]]
  }
  foreach iterm $far {
    report_line $::report_dir/cts_clock.txt [format "pin %-10s  0 delay cells, %s" \
      [[$iterm getInst] getName] [format_arrivals [iterm_arrivals $iterm]]]
  }

  set aim {}
  foreach corner $::balance_corners {
    dict set aim $corner [expr {[dict get $targets $corner] + [dict get $::cts_partition_latency $corner]}]
  }
  pad_with_delay_cells [list pad_register_step $root_pin $root_place] register_arrivals $aim
  set root_cells [root_delay_cells $root_pin]
  set registers [trim_delay_cells $root_cells register_arrivals $aim]
  set cells [expr {[llength $root_cells] - 1}]
  report_line $::report_dir/cts_clock.txt [format "pins aimed at %s" [format_arrivals $targets]]
  report_line $::report_dir/cts_clock.txt [format "registers aimed at %s, reach %s with %d delay cells" \
    [format_arrivals $aim] [format_arrivals $registers] $cells]
}

# Adds delay cells one at a time, each time of the kind that brings the
# arrivals nearest the targets, while one still lowers the error. insert
# takes the cell's index and kind and returns the instance, and measure
# gives the arrivals. Returns the count and the arrivals reached.
proc pad_with_delay_cells {insert measure targets} {
  set arrivals [{*}$measure]
  set count 0
  while {1} {
    set best ""
    set best_error [balance_error $arrivals $targets]
    foreach cell $::cts_delay_cells {
      set inst [{*}$insert $count $cell]
      set error [balance_error [{*}$measure] $targets]
      remove_delay_cell $inst
      if {$error < $best_error} {
        set best $cell
        set best_error $error
      }
    }
    if {$best eq ""} {
      return [list $count $arrivals]
    }
    {*}$insert $count $best
    set arrivals [{*}$measure]
    incr count
  }
}

# A chain of delay cells comes in steps of a whole cell, whose delay grows
# more from FF to SS than the trunk's wire does, so the nearest count can
# stand 13 ps off at one corner (slice 1's pin in run record R28). Each
# cell of the chain is then swapped, one at a time, to the size and
# threshold voltage among cts_trim_cells that brings the arrivals nearest
# the targets, for as long as a swap lowers the error by 0.1 ps or more.
# Returns the arrivals reached.
proc trim_delay_cells {insts measure targets} {
  set error [balance_error [{*}$measure] $targets]
  set swapped 1
  while {$swapped} {
    set swapped 0
    foreach inst $insts {
      set name [$inst getName]
      set kept [[$inst getMaster] getName]
      set best $kept
      foreach cell $::cts_trim_cells {
        if {$cell eq $kept} {
          continue
        }
        replace_cell $name $cell
        set trial [balance_error [{*}$measure] $targets]
        if {$trial < $error - 0.1} {
          set error $trial
          set best $cell
        }
      }
      replace_cell $name $best
      if {$best ne $kept} {
        set swapped 1
      }
    }
  }
  return [{*}$measure]
}

# Delay cells between the trunk and a partition pin, nearest the pin first
proc pin_delay_cells {iterm} {
  set cells {}
  set net [$iterm getNet]
  while {1} {
    set driver [[$net getFirstOutput] getInst]
    if {![string match clock_tap_* [$driver getName]]} {
      return $cells
    }
    lappend cells $driver
    set net [[$driver findITerm A] getNet]
  }
}

# Delay cells ahead of the register tree's root, nearest the root first
proc root_delay_cells {root_pin} {
  set cells {}
  set slash [string last / $root_pin]
  set inst [[ord::get_db_block] findInst [string range $root_pin 0 [expr {$slash - 1}]]]
  set net [[$inst findITerm [string range $root_pin [expr {$slash + 1}] end]] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clock_delay* [[$driver getInst] getName]]} {
      return $cells
    }
    set inst [$driver getInst]
    lappend cells $inst
    set net [[$inst findITerm A] getNet]
  }
}

proc pad_pin_step {iterm index cell} {
  return [tap_partition_pin $iterm [expr {$index + 1}] $cell]
}

proc pad_register_step {root_pin place index cell} {
  return [add_delay_cell $root_pin $place clock_delay $cell]
}

# A delay cell ahead of a load pin. Returns the new instance.
proc add_delay_cell {load_pin place name cell} {
  insert_buffer -buffer_cell $cell -load_pins [list $load_pin] -location $place \
    -buffer_name $name -net_name $name
  set slash [string last / $load_pin]
  set inst [[ord::get_db_block] findInst [string range $load_pin 0 [expr {$slash - 1}]]]
  set iterm [$inst findITerm [string range $load_pin [expr {$slash + 1}] end]]
  return [[[$iterm getNet] getFirstOutput] getInst]
}

# Takes a delay cell out again, its loads back on its input net
proc remove_delay_cell {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# A delay cell before a partition pin, the index-th of its chain, placed in
# the strip below the pin on alternate sides. Returns the new instance.
proc tap_partition_pin {iterm index cell} {
  set name [[$iterm getInst] getName]
  set box [$iterm getBBox]
  set side [expr {$index % 2 == 0 ? -1 : 1}]
  set x [expr {[microns [$box xMin]] + $side * ($index / 2 + 1) * 1.5}]
  set inst [add_delay_cell $name/$::clock_port [list $x [expr {[microns [$box yMin]] - 3.0}]] \
    clock_tap_${name}_$index $cell]

  # The new net takes the trunk's rule from the net it was split off. It is
  # given the default rule, because under the trunk's rule it needed three
  # tracks in the gcell at the partition's edge, where there was one.
  [$iterm getNet] setNonDefaultRule NULL
  return $inst
}

# Input pin of the tree builder's root on the clock port's net
proc register_tree_root {} {
  set net [[[ord::get_db_block] findBTerm $::clock_port] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ![string match clock_trunk_buffer_* [$inst getName]]} {
      return $iterm
    }
  }
  error "cts: no register tree on $::clock_port"
}
