# ==========================================================================
# start.tcl -- first revision's netlist and pins, without its layout
# ==========================================================================

source flow/common.tcl
source flow/scan.tcl

read_physical_views
read_timing_views ss
read_db $::env(FLOW_FIRST_BUILD)/final.odb
set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

# Every signal pin's shapes, so that the new floorplan puts them back
# exactly
set channel [open $build_dir/start_pins.txt w]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $channel [list [$bterm getName] [[$box getTechLayer] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$bpin getPlacementStatus]]
    }
  }
}
close $channel

# --------------------------------------------------------------------------
# Physical cells
# --------------------------------------------------------------------------

# Fill, taps and end caps are put in again on the new rows.
set physical 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    odb::dbInst_destroy $inst
    incr physical
  }
}

# --------------------------------------------------------------------------
# Clock tree and buffers
# --------------------------------------------------------------------------

# Buffers between a clock port and its sinks, through the clock gates,
# which stay. The tree is built again on the new placement.
proc clock_buffers {} {
  set block [ord::get_db_block]
  set found {}
  set seen [dict create]
  set nets {}
  foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $pin]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend nets [$bterm getNet]
      }
    }
  }
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [regexp $::clock_gate_pattern $master]} {
        if {[string match BUF* $master]} {
          lappend found $inst
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# A buffer on a port's net, which the first revision put in at placement
# and kept from repair
proc port_buffer {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [llength [$net getBTerms]] > 0} {
      return 1
    }
  }
  return 0
}

read_constraints
set clock_tree [clock_buffers]

# Every other buffer was sized to the first layout's wires, and repair puts
# in what the new placement needs. Port buffers stay, as the first
# revision keeps them.
set clock_names {}
foreach inst $clock_tree {
  lappend clock_names [$inst getName]
}
set data {}
set kept 0
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]] || [$inst getName] in $clock_names} {
    continue
  }
  if {[port_buffer $inst]} {
    incr kept
    continue
  }
  lappend data $inst
}

set names {}
foreach inst [concat $clock_tree $data] {
  $inst setDoNotTouch 0
  lappend names [$inst getName]
}
remove_buffers {*}$names

# --------------------------------------------------------------------------
# Results
# --------------------------------------------------------------------------

set channel [open $report_dir/start.txt w]
puts $channel "start            $::env(FLOW_FIRST_BUILD)/final.odb"
puts $channel "physical_cells   $physical removed"
puts $channel "clock_buffers    [llength $clock_tree] removed"
puts $channel "data_buffers     [llength $data] removed, $kept on ports kept"
puts $channel "cells            [llength [$block getInsts]]"
close $channel
puts [read_file $report_dir/start.txt]

write_verilog $build_dir/start.v
