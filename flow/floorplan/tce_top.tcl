# ==========================================================================
# tce_top.tcl -- top level partitions and pins
# ==========================================================================

# --------------------------------------------------------------------------
# Partitions
# --------------------------------------------------------------------------

# The clip reaches the die's edges, beyond the core that the rows snap to,
# which place_macro refuses, so partitions are placed by their database
# location.
proc place_block {inst x y} {
  $inst setOrient R0
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %s at %.3f %.3f" [$inst getName] $x $y]
}

# Slices from the west edge, one pitch apart, between the strips; the clip
# full height at the east end
proc place_level_macros {} {
  set slices {}
  foreach inst [instances_of_master $::slice_master] {
    if {[string match $::slice_pattern [$inst getName]]} {
      lappend slices $inst
    }
  }
  if {[llength $slices] != 4} {
    error "floorplan: [llength $slices] instances of $::slice_master, 4 expected"
  }
  set index 0
  foreach inst $slices {
    set x [expr {$::slice_x + $index * $::slice_pitch}]
    place_block $inst $x $::slice_y
    incr index
  }
  set clips [instances_of_master $::clip_master]
  if {[llength $clips] != 1} {
    error "floorplan: [llength $clips] instances of $::clip_master, 1 expected"
  }
  place_block [lindex $clips 0] $::clip_x 0.0
  drop_south_row
}

# The flit pins stand on M5 along the die's south edge, over the VSS rail of
# the row there, and the grid can put no via stack up to M7 under them. That
# rail reached the grid only in the gaps between the slices' pin groups, and
# a flit output buffer 50 um from the nearest gap dropped 17% of the supply.
# The row is taken out, so that the south strip starts on the rail above,
# which every strap reaches.
proc drop_south_row {} {
  set dropped 0
  foreach row [[ord::get_db_block] getRows] {
    if {[[$row getBBox] yMin] == 0} {
      odb::dbRow_destroy $row
      incr dropped
    }
  }
  puts "floorplan: $dropped row(s) along the south edge taken out"
}

# --------------------------------------------------------------------------
# Link pipeline stages
# --------------------------------------------------------------------------

# Centre (microns) of the placed ports or partition pins of an end
proc link_end {end} {
  set block [ord::get_db_block]
  set boxes {}
  switch [lindex $end 0] {
    port {
      foreach bterm [$block getBTerms] {
        if {[string match [lindex $end 1] [$bterm getName]]} {
          lappend boxes [$bterm getBBox]
        }
      }
    }
    pin {
      set inst [$block findInst [lindex $end 1]]
      if {$inst eq "NULL"} {
        error "floorplan: no instance [lindex $end 1] for a link end"
      }
      foreach iterm [$inst getITerms] {
        if {[string match [lindex $end 2] [[$iterm getMTerm] getName]]} {
          lappend boxes [$iterm getBBox]
        }
      }
    }
  }
  if {[llength $boxes] == 0} {
    error "floorplan: link end '$end' matches nothing"
  }
  set x 0.0
  set y 0.0
  foreach box $boxes {
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [microns [expr {$x / [llength $boxes]}]] [microns [expr {$y / [llength $boxes]}]]]
}

# Instances of one stage: names that begin with the prefix, K set to the
# stage. A pipe of one stage has no index, so K and its brackets go.
proc link_stage_instances {prefix stage} {
  set found {}
  set candidates [list [string map [list {[K]} "\[$stage\]"] $prefix]]
  if {$stage == 0} {
    lappend candidates [string map {{[K]} {}} $prefix]
  }
  foreach candidate $candidates {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string first $candidate [plain_name $inst]] == 0} {
        lappend found $inst
      }
    }
    if {[llength $found] > 0} {
      return $found
    }
  }
  return {}
}

proc fence_link_stages {} {
  set link_index 0
  foreach link $::links {
    lassign $link prefix strip source sink
    lassign [link_end $source] x0 y0
    lassign [link_end $sink] x1 y1
    set stages {}
    for {set stage 0} {$stage < 16} {incr stage} {
      set members [link_stage_instances $prefix $stage]
      if {[llength $members] == 0} {
        break
      }
      lappend stages $members
    }
    set count [llength $stages]
    for {set stage 0} {$stage < $count} {incr stage} {
      set fraction [expr {($stage + 1.0) / ($count + 1.0)}]
      set x [expr {$x0 + $fraction * ($x1 - $x0)}]
      set y [expr {$y0 + $fraction * ($y1 - $y0)}]
      fence_stage link_${link_index}_$stage [lindex $stages $stage] $strip $x
    }
    incr link_index
  }
}

# The nearest start to x (microns) at which a span of the given width
# overlaps no region already in the strip, which it then takes
proc free_strip_place {strip x width} {
  global strip_spans
  if {![info exists strip_spans($strip)]} {
    set strip_spans($strip) {}
  }
  set low $::macro_halo
  set high [expr {$::clip_x - $::macro_halo - $width}]
  set best ""
  set candidates [list [expr {min(max($x, $low), $high)}]]
  foreach span $strip_spans($strip) {
    lappend candidates [lindex $span 1] [expr {[lindex $span 0] - $width}]
  }
  foreach start $candidates {
    if {$start < $low || $start > $high} {
      continue
    }
    set clear 1
    foreach span $strip_spans($strip) {
      if {$start < [lindex $span 1] && $start + $width > [lindex $span 0]} {
        set clear 0
        break
      }
    }
    if {$clear && ($best eq "" || abs($start - $x) < abs($best - $x))} {
      set best $start
    }
  }
  if {$best eq ""} {
    error "floorplan: no room of $width um in the $strip strip"
  }
  lappend strip_spans($strip) [list $best [expr {$best + $width}]]
  return $best
}

# An inclusive region across the strip at x, wide enough for the stage's
# cells at the link density
proc fence_stage {name members strip x} {
  lassign [dict get $::link_strips $strip] y1 y2
  set cell_area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set width [expr {max($::link_min_width, $cell_area / $::link_density / ($y2 - $y1))}]
  set x1 [free_strip_place $strip [expr {$x - $width / 2}] $width]
  set x2 [expr {$x1 + $width}]

  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "floorplan: %s, %d cells in %.1f to %.1f, %.1f to %.1f um" $name [llength $members] \
    $x1 $x2 $y1 $y2]
}

# Registers that face a port of the west edge are fenced into the west
# region beside its pins, but for those that a link stage holds.
proc fence_port_groups {} {
  set index 0
  foreach group $::port_groups {
    lassign $group prefixes end
    lassign [link_end $end] x y
    set members {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[$inst getGroup] ne "NULL"} {
        continue
      }
      foreach prefix $prefixes {
        if {[string first $prefix [plain_name $inst]] == 0} {
          lappend members $inst
          break
        }
      }
    }
    if {[llength $members] == 0} {
      error "floorplan: no register fits $prefixes"
    }
    set cell_area 0.0
    foreach inst $members {
      set master [$inst getMaster]
      set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set x2 [expr {$::slice_x - $::macro_halo}]
    set height [expr {max(4.0, $cell_area / $::link_density / $x2)}]
    set y1 [expr {min(max($y - $height / 2, 0.0), $::top_height - $height)}]
    set name port_group_$index
    set region [odb::dbRegion_create [ord::get_db_block] $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region 0 [dbu $y1] [dbu $x2] [dbu [expr {$y1 + $height}]]
    set fence [odb::dbGroup_create $region $name]
    foreach inst $members {
      $fence addInst $inst
    }
    puts [format "floorplan: %s, %d cells in 0.0 to %.1f, %.1f to %.1f um" $name [llength $members] \
      $x2 $y1 [expr {$y1 + $height}]]
    incr index
  }
}

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

# A top port axiN_x stands on the die edge straight over pin axi_x of slice
# N, on the same layer and track.
proc place_pins_over_slices {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set width [microns [$die dx]]
  set height [microns [$die dy]]
  set slices [instances_of_master $::slice_master]
  foreach {prefix edge} $::pins_over_slices {
    set index 0
    foreach inst $slices {
      foreach port [ports_by_patterns [list ${prefix}${index}_*]] {
        set pin_name ${prefix}_[string range $port [string length ${prefix}${index}_] end]
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL"} {
          error "floorplan: [$inst getName] has no pin $pin_name for port $port"
        }
        set box [$iterm getBBox]
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set layer [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
        place_port_on_edge $port $edge $x $layer $width $height
      }
      incr index
    }
  }
}

proc place_level_pins {} {
  place_pins_over_slices
  place_pins_by_settings
  fence_link_stages
  fence_port_groups
}
