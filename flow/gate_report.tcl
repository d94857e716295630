# ============================================================================
# gate_report.tcl
# Clock gates of the final layout by kind
# ============================================================================

source flow/load.tcl
set ::clock_tree_built 1
load_checkpoint final
set_propagated_clock [all_clocks]
read_spef $RESULTS_DIR/final.spef

set report $REPORTS_DIR/11_final.clock_gates.txt

# Registers behind a gate, through the tree's buffers and inverters
proc gate_sinks {inst} {
  set sinks {}
  set queue [list [[$inst findITerm GCLK] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_inv_* [$master getName]]} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal]} {
            lappend queue [$out getNet]
          }
        }
      } else {
        lappend sinks [$iterm getName]
      }
    }
  }
  return $sinks
}

# Gates are grouped by instance name with indices taken out. Arrivals are
# those of the clock's falling edge, at which each gate's latch opens, so
# the figures sit half a period after the rising edge's insertion delay.
set kinds [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
    continue
  }
  set name  [$inst getName]
  set kind  [regsub -all {\\?\[\d+\\?\]} [regsub {\.u_cell$} $name {}] {[*]}]
  set sinks [gate_sinks $inst]
  set enable_slack [get_property [get_pins $name/GATE] slack_max]
  set clock_at [get_property [get_pins $name/CLK] arrival_max]
  set sink_at {}
  foreach sink $sinks {
    lappend sink_at [get_property [get_pins $sink] arrival_max]
  }
  if {![dict exists $kinds $kind]} {
    dict set kinds $kind [dict create gates 0 sinks 0 slack 1e9 gate_min 1e9 gate_max -1e9 sink_min 1e9 sink_max -1e9]
  }
  dict with kinds $kind {
    incr gates
    incr sinks [llength $sink_at]
    set slack    [expr {min($slack, $enable_slack)}]
    set gate_min [expr {min($gate_min, $clock_at)}]
    set gate_max [expr {max($gate_max, $clock_at)}]
    if {[llength $sink_at]} {
      set sink_min [expr {min($sink_min, [tcl::mathfunc::min {*}$sink_at])}]
      set sink_max [expr {max($sink_max, [tcl::mathfunc::max {*}$sink_at])}]
    }
  }
}

set out [open $report w]
puts $out [format "%-56s %6s %7s %10s %17s %17s" gate gates sinks "enable" "gate clock" "register clock"]
dict for {kind figures} $kinds {
  dict with figures {
    puts $out [format "%-56s %6d %7d %10.3f %8.3f %8.3f %8.3f %8.3f" $kind $gates $sinks $slack \
      $gate_min $gate_max $sink_min $sink_max]
  }
}
close $out
