# ==========================================================================
# flat_load.tcl -- every level's netlist and parasitics in one design
# ==========================================================================

# Each line that a check reads starts with a key and holds name and value
# pairs, so that a missing section is seen as missing.
proc result {key args} {
  puts "CHECK $key $args"
}

proc elapsed {} {
  return [format %.1f [expr {([clock milliseconds] - $::check_start) / 1000.0}]]
}

set check_start [clock milliseconds]

# The timer's own settings, where it needs any to read timing as sign-off's
# timer does
set timer_hook [file join $::env(CHECK_HOOKS) timer.tcl]
set timer_hooked [file exists $timer_hook]
if {$timer_hooked} {
  source $timer_hook
}
result hooks timer $timer_hooked

# --------------------------------------------------------------------------
# Libraries and netlists
# --------------------------------------------------------------------------

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(CHECK_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(CHECK_TOP)
result linked seconds [elapsed] instances [llength [get_cells -hierarchical *]]

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------

# The top's file first, then each partition's under its instance
read_spef $::env(CHECK_SPEF)
foreach {instance spef} $::env(CHECK_PARTITION_SPEFS) {
  if {[llength [get_cells $instance]] != 1} {
    error "flat_load: no partition instance $instance"
  }
  read_spef -path $instance $spef
}

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------

# After the tree the constraints count port delays from the mean arrival,
# which needs propagated clocks.
set ::clock_tree_built $::env(CHECK_TREE_BUILT)
read_sdc $::env(CHECK_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
result constraints seconds [elapsed] clocks [llength [all_clocks]] tree_built $::clock_tree_built

# The top's constraints derate every cell by 5%. The partitions' own take
# 10% on their macros, which have a typical view only, and the flat view
# must do the same.
set typical_only 0
foreach macro $::env(CHECK_TYPICAL_ONLY) {
  set cells [get_lib_cells -quiet */$macro]
  if {[llength $cells] == 0} {
    error "flat_load: no library cell $macro"
  }
  set_timing_derate -early -cell_delay 0.90 $cells
  set_timing_derate -late  -cell_delay 1.10 $cells
  incr typical_only [llength $cells]
}
result derates typical_only $typical_only

# --------------------------------------------------------------------------
# Annotation
# --------------------------------------------------------------------------

# Drivers without parasitics would be timed as ideal wires. Those with no
# load (an unused adder carry, say) change no timing, nor do tie cells and
# cells whose every input is tied, which the placement estimate leaves out.
# Those are counted apart, and the rest are listed in the log.
proc tied_net {net} {
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
    if {![get_property $pin is_hierarchical]
        && [string match TIE* [get_property [get_property $pin instance] ref_name]]} {
      return 1
    }
  }
  return 0
}

proc constant_driver {pin} {
  set instance [get_property $pin instance]
  if {[string match TIE* [get_property $instance ref_name]]} {
    return 1
  }
  set inputs [get_pins -quiet -of_objects $instance -filter "direction == input"]
  if {[llength $inputs] == 0} {
    return 0
  }
  foreach input $inputs {
    set net [get_nets -quiet -of_objects $input]
    if {[llength $net] != 1 || ![tied_net $net]} {
      return 0
    }
  }
  return 1
}

with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated -1
set partial -1
foreach line [split $text \n] {
  regexp {Found (\d+) unannotated drivers} $line -> unannotated
  regexp {Found (\d+) partially unannotated drivers} $line -> partial
}
set loaded 0
set unloaded 0
set constant 0
foreach line [split $text \n] {
  set name [string trim $line]
  if {![string match " *" $line] || $name eq ""} {
    continue
  }
  set is_pin [expr {[string first / $name] >= 0}]
  if {$is_pin} {
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  } else {
    set net [get_nets -quiet -of_objects [get_ports -quiet $name]]
  }
  set loads 0
  if {[llength $net] == 1} {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {![get_property $pin is_hierarchical]} {
        incr loads
      }
    }
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {$loads == 0} {
    incr unloaded
  } elseif {$is_pin && [constant_driver [get_pins $name]]} {
    incr constant
  } else {
    puts "unannotated driver with $loads loads: $name"
    incr loaded
  }
}
result annotation unannotated $unannotated partial $partial loaded $loaded unloaded $unloaded constant $constant
