# ==========================================================================
# synth.tcl -- gate-level synthesis of one level
# ==========================================================================

# Settings come from the environment, set by tools/tools.mk
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set top          [setting SYNTH_TOP]
set file_list    [setting SYNTH_FILE_LIST]
set sdc_file     [setting SYNTH_SDC]
set netlist      [setting SYNTH_NETLIST]
set report_dir   [setting SYNTH_REPORTS]
set threads      [setting SYNTH_THREADS 4]

set_thread_count $threads

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------

# The first library sets the units, so the kit's cells (ps, fF) come before
# the macros' typical views (ns, pF).
foreach lib [setting SYNTH_CELL_LIBS] {
  read_liberty $lib
}
foreach lib [setting SYNTH_MACRO_LIBS] {
  read_liberty $lib
}
foreach lef [setting SYNTH_LEFS] {
  read_lef $lef
}
flow_source [setting SYNTH_RC_TCL]

set_dont_use [setting SYNTH_DONT_USE]

# --------------------------------------------------------------------------
# Sources
# --------------------------------------------------------------------------

set sources {}
set channel [open $file_list r]
foreach line [split [read $channel] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} {
    continue
  }
  lappend sources $line
}
close $channel

set rtl_options [list -top $top]
foreach parameter [setting SYNTH_PARAMETERS] {
  lappend rtl_options -parameter $parameter
}
foreach box [setting SYNTH_BLACKBOXES] {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$sources

# --------------------------------------------------------------------------
# Register and clock-gate rules
# --------------------------------------------------------------------------

# Registers keep their names and polarity, and constant or equal ones stay,
# so that the RTL-to-netlist check and the scan swap see every flop.
set_design_rules -same_polarity -keep_macros
set_register_policy keep
set_keep_registers

set_clock_gating -cells [setting SYNTH_CLOCK_GATE] -min_bits [setting SYNTH_GATE_MIN_BITS 8]

# --------------------------------------------------------------------------
# Constraints and build
# --------------------------------------------------------------------------

read_sdc -read_dir [setting SYNTH_SDC_DIR /opt/signoff] $sdc_file

# The stages and hints guide the proof of the routed netlist against the
# RTL, and leave the netlist as it is. A folder from an earlier run is
# cleared, so that no stage of it is read with the new netlist.
set stage_dir [setting SYNTH_STAGES [file join [file dirname $netlist] synth_stages]]
file delete -force $stage_dir

synthesize -effort [setting SYNTH_EFFORT medium] -stages $stage_dir

# --------------------------------------------------------------------------
# Results
# --------------------------------------------------------------------------

file mkdir $report_dir
report_results                       > $report_dir/synth_results.txt
report_estimate -path_count 4        > $report_dir/synth_estimate.txt
report_cell_usage                    > $report_dir/synth_cells.txt
report_checks -path_count 20 -format end > $report_dir/synth_ends.txt
report_checks                        > $report_dir/synth_path.txt
report_memories                      > $report_dir/synth_memories.txt
report_self_check                    > $report_dir/synth_self_check.txt
write_register_record $report_dir/synth_registers.tsv

write_netlist $netlist
write_hints $stage_dir
