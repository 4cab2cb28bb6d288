# ==========================================================================
# hold_padding.tcl -- delay and slack around every hold buffer
# ==========================================================================

source [file join [file dirname [info script]] flat_load.tcl]

# Early delay of a buffer from its input to its output, the smaller edge
proc early_delay {instance} {
  set input [get_pins $instance/A]
  set output [get_pins $instance/Y]
  set delays {}
  foreach edge {rise fall} {
    if {![catch {expr {[get_property $output arrival_min_$edge] - [get_property $input arrival_min_$edge]}} delay]
        && abs($delay) < 1e6} {
      lappend delays $delay
    }
  }

  # A buffer that no timed path crosses has no arrival.
  if {[llength $delays] == 0} {
    return -
  }
  return [tcl::mathfunc::min {*}$delays]
}

# Leaf pins that a net drives, and the instance that drives it
proc loads_of {pin} {
  set names {}
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
    if {![get_property $load is_hierarchical]} {
      lappend names [get_full_name $load]
    }
  }
  foreach port [get_ports -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    lappend names [get_full_name $port]
  }
  return $names
}

proc driver_of {pin} {
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    if {![get_property $driver is_hierarchical]} {
      return [get_full_name $driver]
    }
  }
  foreach port [get_ports -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
    return [get_full_name $port]
  }
  return -
}

set channel [open $::env(CHECK_HOLD_BUFFERS) w]
puts $channel "buffer\tcell\tdelay_ps\thold_slack_ps\tsetup_slack_ps\tdriver\tloads"
set count 0
foreach cell [get_cells $::env(CHECK_HOLD_PATTERN)] {
  set name [get_full_name $cell]
  set output [get_pins $name/Y]
  puts $channel [join [list $name [get_property $cell ref_name] [early_delay $name] \
    [get_property $output slack_min] [get_property $output slack_max] \
    [driver_of [get_pins $name/A]] [join [loads_of $output] " "]] \t]
  incr count
}
close $channel
result hold_buffers count $count seconds [elapsed]
