# ==========================================================================
# scan.tcl -- scan flop swap and chain stitching by location
# ==========================================================================

# The kit's scan flop SDFH has the pins of DFFHQN plus SE and SI, and only
# QN, so every chain inverts at each stage.
set scan_flop_pattern {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$}
set scan_cell_pattern {^SDFHx[1-4]_ASAP7_75t_(R|L|SL)$}
set clock_gate_pattern {^ICGx[0-9p]+_ASAP7_75t_(R|L|SL)$}
set synchronizer_pattern {*stage_q*0*}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# --------------------------------------------------------------------------
# Swap
# --------------------------------------------------------------------------

# swapMaster refuses masters with other pins, so each flop is rebuilt under
# its own name, place and nets.
proc swap_scan_flops {enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [port_net $enable_port]

  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp $::scan_flop_pattern [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }

  foreach inst $flops {
    regexp $::scan_flop_pattern [[$inst getMaster] getName] -> size flavour
    set master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $master $name]
    foreach {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable
  }

  # Clock gates open in shift, so their test enables go to the scan enable.
  set gates 0
  foreach inst [$block getInsts] {
    if {[regexp $::clock_gate_pattern [[$inst getMaster] getName]]} {
      set pin [$inst findITerm SE]
      if {[$pin getNet] ne $enable} {
        $pin disconnect
        $pin connect $enable
        incr gates
      }
    }
  }
  remove_unloaded_ties

  puts "scan: [llength $flops] flops swapped, $gates clock gates put on $enable_port"
  return [llength $flops]
}

# Tie cells left without loads by the swap or the stitch
proc remove_unloaded_ties {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    set loaded 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        set loaded 1
      }
    }
    if {!$loaded} {
      odb::dbInst_destroy $inst
    }
  }
}

# --------------------------------------------------------------------------
# Stitch
# --------------------------------------------------------------------------

# The clock port behind a pin, through clock gates and buffers
proc clock_source {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set iterm $next
  }
  return ""
}

# Place of a point as seen from the edge that the chains start from: the
# offset along that edge and the depth away from it, in dbu.
proc edge_coordinates {x y edge core} {
  switch $edge {
    north { return [list $x [expr {[$core yMax] - $y}]] }
    south { return [list $x [expr {$y - [$core yMin]}]] }
    west  { return [list $y [expr {$x - [$core xMin]}]] }
    east  { return [list $y [expr {[$core xMax] - $x}]] }
  }
  error "scan: no edge $edge"
}

# Orders flops in bands of the given depth (dbu), along the edge in even
# bands and back in odd ones, away from the edge or, with toward set,
# toward it. With descending set, the band at the edge runs the other way.
proc serpentine {flops edge core band toward {descending 0}} {
  set keyed {}
  foreach inst $flops {
    lassign [inst_center $inst] x y
    lassign [edge_coordinates $x $y $edge $core] along depth
    set row [expr {$depth / $band}]
    if {$toward} {
      set row [expr {-$row}]
    }
    set key [expr {($row % 2 == 0) != $descending ? $along : -$along}]
    lappend keyed [list $row $key [$inst getName] $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
    lappend ordered [lindex $entry 3]
  }
  return $ordered
}

# Stitches every scan flop of each clock into chains by location and returns
# the chains as lists of instance names. chains_by_clock pairs each clock
# port with the scan port indexes of its chains. Each chain takes a stripe
# of equal flop count along the edge; with return set it runs away from the
# edge in the first half of its stripe and back in the second, so that it
# ends beside the edge where it began.
proc stitch_scan_chains {chains_by_clock edge return band_um} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set band [dbu $band_um]

  set by_clock [dict create]
  foreach inst [$block getInsts] {
    if {![regexp $::scan_cell_pattern [[$inst getMaster] getName]]} {
      continue
    }
    set clock [clock_source [$inst findITerm CLK]]
    dict lappend by_clock $clock $inst
  }
  foreach clock [dict keys $by_clock] {
    if {![dict exists $chains_by_clock $clock]} {
      error "scan: [llength [dict get $by_clock $clock]] flops on clock '$clock', which has no chain"
    }
  }

  set result {}
  dict for {clock ports} $chains_by_clock {
    if {![dict exists $by_clock $clock]} {
      continue
    }
    set count [llength $ports]

    # Stripes of equal flop count, halves by the stripe's middle
    set keyed {}
    foreach inst [dict get $by_clock $clock] {
      lassign [inst_center $inst] x y
      lappend keyed [list [lindex [edge_coordinates $x $y $edge $core] 0] [$inst getName] $inst]
    }
    set keyed [lsort -integer -index 0 [lsort -index 1 $keyed]]
    set total [llength $keyed]
    set members [dict create]
    for {set chain 0} {$chain < $count} {incr chain} {
      set stripe [lrange $keyed [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
      set middle [expr {([lindex $stripe 0 0] + [lindex $stripe end 0]) / 2}]
      foreach entry $stripe {
        set half [expr {[lindex $entry 0] > $middle ? 1 : 0}]
        dict lappend members "$chain $half" [lindex $entry 2]
      }
    }
    for {set chain 0} {$chain < $count} {incr chain} {
      set first {}
      set second {}
      if {[dict exists $members "$chain 0"]} {
        set first [dict get $members "$chain 0"]
      }
      if {[dict exists $members "$chain 1"]} {
        set second [dict get $members "$chain 1"]
      }
      # The band at the edge runs toward the middle of the stripe in the
      # first half and away from it in the second, so that both ends of the
      # chain stand beside the pins.
      if {$return} {
        set ordered [concat [serpentine $first $edge $core $band 0 1] [serpentine $second $edge $core $band 1 1]]
      } else {
        set ordered [serpentine [concat $first $second] $edge $core $band 0]
      }
      if {[llength $ordered] == 0} {
        error "scan: no flop of clock $clock in the stripe of chain [lindex $ports $chain]"
      }
      set ordered [light_last $ordered]
      set ordered [synchronizer_not_last $ordered]
      connect_chain [lindex $ports $chain] $ordered
      set names {}
      foreach inst $ordered {
        lappend names [$inst getName]
      }
      lappend result [lindex $ports $chain] $names
    }
  }
  remove_unloaded_ties
  return $result
}

# The last flop drives the scan output port, whose budget is short, so the
# chain ends on the flop with the fewest loads among its last few, which
# stand beside the pins.
proc light_last {members} {
  set count [llength $members]
  set best [expr {$count - 1}]
  set fewest ""
  for {set index [expr {max(0, $count - $::scan_last_choice)}]} {$index < $count} {incr index} {
    set net [[[lindex $members $index] findITerm QN] getNet]
    set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]]}]
    if {$fewest eq "" || $loads < $fewest} {
      set fewest $loads
      set best $index
    }
  }
  set last [lindex $members $best]
  return [concat [lreplace $members $best $best] [list $last]]
}

# A chain must not end on a synchronizer's first stage.
proc synchronizer_not_last {members} {
  set last [lindex $members end]
  if {![string match $::synchronizer_pattern [$last getName]]} {
    return $members
  }
  for {set index [expr {[llength $members] - 2}]} {$index >= 0} {incr index -1} {
    if {![string match $::synchronizer_pattern [[lindex $members $index] getName]]} {
      set other [lindex $members $index]
      set members [lreplace $members $index $index $last]
      return [lreplace $members end end $other]
    }
  }
  error "scan: chain holds only synchronizer stages"
}

proc connect_chain {index members} {
  set block [ord::get_db_block]
  set previous [scan_in_net $index]
  foreach inst $members {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      [$inst findITerm QN] connect $previous
    }
  }
  drive_scan_out $index $previous

  # The last flop drives the port's wire as well as its own loads.
  set last [lindex $members end]
  regexp $::scan_cell_pattern [[$last getMaster] getName] -> flavour
  $last swapMaster [[ord::get_db] findMaster SDFHx4_ASAP7_75t_$flavour]
}

# Every scan port keeps a buffer of its own, as every other port has. The
# chain starts behind the port's input buffer, which one is made for if the
# port had none.
proc scan_in_net {index} {
  set port [port_net "scan_in\[$index\]"]
  foreach iterm [$port getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
      keep_scan_port_buffer $inst
      return [[$inst findITerm Y] getNet]
    }
  }
  set net [odb::dbNet_create [ord::get_db_block] "scan_in_buffered_$index"]
  port_buffer "scan_in_buffer_$index" $port $net $port
  return $net
}

# The last flop drives the scan output through the port's buffer. A buffer
# that held the port at a constant is reused, and the cells behind it go.
proc drive_scan_out {index source} {
  set block [ord::get_db_block]
  set port [port_net "scan_out\[$index\]"]
  set driver ""
  foreach iterm [$port getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $source
    if {$old ne "NULL"} {
      remove_undriven_loads $old
    }
    keep_scan_port_buffer [$driver getInst]
    return
  }
  if {$driver ne ""} {
    $driver disconnect
  }
  port_buffer "scan_out_buffer_$index" $source $port $port
}

# A buffer from one net to another, placed at a port
proc port_buffer {name input output port} {
  set master [[ord::get_db] findMaster $::repair_buffer]
  set buffer [odb::dbInst_create [ord::get_db_block] $master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  set box [[lindex [$port getBTerms] 0] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  keep_scan_port_buffer $buffer
}

# Setup repair on the built tree took out every scan port buffer of both
# partitions, so a level can keep them from repair.
proc keep_scan_port_buffer {inst} {
  if {$::scan_keep_port_buffers} {
    $inst setDoNotTouch 1
  }
}

# Buffers that drive nothing any more, with the nets behind them
proc remove_undriven_loads {net} {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    return
  }
  foreach inst $drivers {
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      if {$input ne "NULL"} {
        remove_undriven_loads $input
      }
    }
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

proc write_scan_chains {file chains} {
  set channel [open $file w]
  puts $channel "# chain  length  first  last"
  foreach {index names} $chains {
    puts $channel [format "%-6s %7d  %s  %s" $index [llength $names] [lindex $names 0] [lindex $names end]]
  }
  foreach {index names} $chains {
    puts $channel ""
    puts $channel "chain $index"
    foreach name $names {
      puts $channel "  $name"
    }
  }
  close $channel
}
