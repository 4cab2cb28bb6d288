# ==========================================================================
# clock_parts.tcl -- clock arrivals along each part of the tree
# ==========================================================================

source [file join [file dirname [info script]] flat_load.tcl]
set clock_name $::env(CHECK_CLOCK)

proc pin_row {channel path index pin} {
  if {[get_property $pin is_port]} {
    set kind port
    set cell -
  } elseif {[get_property $pin is_hierarchical]} {
    set kind block
    set cell -
  } else {
    set kind [get_property $pin direction]
    set cell [get_property [get_property $pin instance] ref_name]
  }
  puts $channel [join [list $path $index [get_full_name $pin] $kind $cell \
    [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]] \t]
}

# --------------------------------------------------------------------------
# Clock paths
# --------------------------------------------------------------------------

# The pin one step before a pin on the clock path: the driver of an input
# or block pin, or the clock input of the cell of an output
proc step_back {pin} {
  if {[get_property $pin direction] eq "output" && ![get_property $pin is_hierarchical]} {
    set instance [get_full_name [get_property $pin instance]]
    foreach name {A CLK} {
      set input [get_pins -quiet $instance/$name]
      if {[llength $input] == 1} {
        return $input
      }
    }
    error "clock_parts: no clock input on [get_full_name $pin]"
  }
  foreach candidate [get_fanin -to $pin -flat -pin_levels 1] {
    if {[get_full_name $candidate] ne [get_full_name $pin]} {
      return $candidate
    }
  }

  # The walk back stops at a register's clock pin, so its driver is taken
  # from the net.
  set net [get_nets -of_objects $pin]
  foreach candidate [get_pins -quiet -of_objects $net -filter "direction == output"] {
    if {![get_property $candidate is_hierarchical]} {
      return $candidate
    }
  }
  error "clock_parts: nothing drives [get_full_name $pin]"
}

# Every pin from the clock port to a pin, in order
proc clock_path {pin} {
  set pins [list $pin]
  set current $pin
  while {![get_property $current is_port]} {
    set current [step_back $current]
    set pins [linsert $pins 0 $current]
    if {[llength $pins] > 200} {
      error "clock_parts: no port within 200 steps of [get_full_name $pin]"
    }
  }
  return $pins
}

set channel [open $::env(CHECK_PATHS) w]
puts $channel "path\tindex\tpin\tkind\tcell\tlate_ps\tearly_ps"
set ends {}
foreach {instance gate} $::env(CHECK_ROOT_GATES) {
  lappend ends $instance [get_pins $instance/$gate/GCLK]
}
lappend ends reference [get_pins $::env(CHECK_REFERENCE)]
foreach {name end} $ends {
  set index 0
  foreach pin [clock_path $end] {
    pin_row $channel $name $index $pin
    incr index
  }
  result path:$name pins $index
}
close $channel

foreach {instance gate} $::env(CHECK_ROOT_GATES) {
  set pin [get_pins $instance/$::clock_name]
  result block_pin:$instance late [get_property $pin arrival_max_rise] early [get_property $pin arrival_min_rise]
}

# --------------------------------------------------------------------------
# Register arrivals
# --------------------------------------------------------------------------

# Registers behind each partition's root gate
set gated [dict create]
foreach {instance gate} $::env(CHECK_ROOT_GATES) {
  set count 0
  foreach end [get_fanout -from [get_pins $instance/$gate/GCLK] -endpoints_only -trace_arcs all] {
    dict set gated [get_full_name $end] 1
    incr count
  }
  result gated:$instance ends $count
}

# Macros and clock gates are no sinks of the tree.
set channel [open $::env(CHECK_ARRIVALS) w]
puts $channel "register\tlate_ps\tearly_ps\tgated"
set count 0
foreach pin [all_registers -rise_clock $clock_name -edge_triggered -clock_pins] {
  set cell [get_property $pin instance]
  if {[get_property $cell is_memory] || [get_property $cell is_macro] || [get_property $cell is_clock_gate]} {
    continue
  }
  set name [get_full_name $pin]
  puts $channel [join [list [get_full_name $cell] [get_property $pin arrival_max_rise] \
    [get_property $pin arrival_min_rise] [dict exists $gated $name]] \t]
  incr count
}
close $channel
result registers count $count seconds [elapsed]
