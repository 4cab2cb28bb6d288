# ==========================================================================
# idle_power.tcl -- power of each simulated window over the hierarchy
# ==========================================================================

source [file join [file dirname [info script]] flat_load.tcl]

# Each window's activity replaces the last one's on every pin it names, and
# a net's activity is given to every pin on it. A pin that no window names
# keeps the default activity, and the annotation counts show how many do.
foreach {window vcd} $::env(CHECK_WINDOWS) {
  read_vcd -scope $::env(CHECK_SCOPE) -nets $vcd

  with_output_to_variable text {report_activity_annotation}
  set counts {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} {
      lappend counts $source $count
    }
  }
  if {[llength $counts] == 0} {
    error "idle_power: no annotation count for $window"
  }
  result annotation:$window {*}$counts

  set json [file join $::env(CHECK_WORK) power_$window.json]
  report_power -format json -digits 6 > $json
  report_power -digits 6
  result power:$window json $json seconds [elapsed]

  # Power by level, threshold flavour and hold padding
  set parts [dict create]
  foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} {
      continue
    }
    set master [get_property $cell ref_name]
    if {[regexp {^(FILLER|TAPCELL|DECAP)} $master]
        || ![regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
      continue
    }
    set name [get_full_name $cell]
    set level $::env(CHECK_TOP)
    set local $name
    foreach {instance spef} $::env(CHECK_PARTITION_SPEFS) {
      if {[string first $instance/ $name] == 0} {
        set level [get_property [get_cells $instance] ref_name]
        set local [string range $name [string length $instance/] end]
        break
      }
    }
    set kind [expr {[string match hold* $local] ? "hold" : "logic"}]
    set power [sta::instance_power $cell [sta::cmd_corner]]
    set key $level,$flavour,$kind
    if {![dict exists $parts $key]} {
      dict set parts $key {0 0.0 0.0}
    }
    lassign [dict get $parts $key] count leakage total
    dict set parts $key [list [incr count] [expr {$leakage + [lindex $power 2]}] \
                               [expr {$total + [lindex $power 3]}]]
  }
  dict for {key values} $parts {
    lassign $values count leakage total
    result part:$window:$key count $count leakage $leakage total $total
  }
  result parts:$window count [dict size $parts] seconds [elapsed]
}
