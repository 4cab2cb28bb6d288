# ==========================================================================
# hold_spare.tcl -- hold slack with the spare hold buffers at no delay
# ==========================================================================

source [file join [file dirname [info script]] flat_load.tcl]
set margin $::env(CHECK_MARGIN)

proc below_margin {} {
  return [find_timing_paths -path_delay min -slack_max $::margin -group_path_count 1000000 -endpoint_path_count 1]
}

# Endpoints already under the margin with every buffer, which may keep
# their slack but lose none of it
set before [dict create]
foreach path [below_margin] {
  dict set before [get_full_name [get_property $path endpoint]] [get_property $path slack]
}
result before worst [sta::worst_slack -min] below_margin [dict size $before]

# A buffer taken out is stood in for by no delay from its input to its
# output. Its input pin and output wire stay as routed.
set zeroed [dict create]
set channel [open $::env(CHECK_SPARE)]
foreach line [split [string trim [read $channel]] \n] {
  lassign $line name delay
  set_assigned_delay -cell -from [get_pins $name/A] -to [get_pins $name/Y] 0
  dict set zeroed $name $delay
}
close $channel

# Each endpoint that loses slack below what it may keep gets back the
# longest buffer on its worst path, until none does. A buffer given back
# takes its early delay for hold.
set rounds 0
set unfixed 0
while {$::env(CHECK_REFINE)} {
  set given {}
  set unfixed 0
  foreach path [below_margin] {
    set end [get_full_name [get_property $path endpoint]]
    set allowed $margin
    if {[dict exists $before $end]} {
      set allowed [expr {min($margin, [dict get $before $end])}]
    }
    if {[get_property $path slack] >= $allowed - 0.01} {
      continue
    }
    set best ""
    set best_delay -1.0
    foreach point [get_property $path points] {
      set instance [get_full_name [get_property [get_property $point pin] instance]]
      if {[dict exists $zeroed $instance] && [dict get $zeroed $instance] > $best_delay} {
        set best $instance
        set best_delay [dict get $zeroed $instance]
      }
    }
    if {$best eq ""} {
      incr unfixed
    } elseif {$best ni $given} {
      lappend given $best
    }
  }
  if {[llength $given] == 0} {
    break
  }
  foreach name $given {
    set_assigned_delay -cell -min -from [get_pins $name/A] -to [get_pins $name/Y] [dict get $zeroed $name]
    dict unset zeroed $name
  }
  incr rounds
}

set channel [open $::env(CHECK_KEPT) w]
puts -nonewline $channel [join [dict keys $zeroed] \n]
close $channel
set lost 0
foreach path [below_margin] {
  set end [get_full_name [get_property $path endpoint]]
  if {![dict exists $before $end] || [get_property $path slack] < [dict get $before $end] - 0.01} {
    incr lost
  }
}
result after buffers [dict size $zeroed] rounds $rounds unfixed $unfixed lost $lost \
  worst [sta::worst_slack -min] below_margin [llength [below_margin]]
