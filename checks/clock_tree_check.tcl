# ============================================================================
# clock_tree_check.tcl
# Clock tree targets of the built design at one corner
# ============================================================================

source flow/settings.tcl

set failures 0
proc verdict {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc cannot_run {reason} {
  puts "FAIL clock tree check: cannot run, $reason"
  exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set corner [expr {[info exists ::env(CLOCK_CHECK_CORNER)] ? $::env(CLOCK_CHECK_CORNER) : "slow"}]
set layout [expr {[info exists ::env(CLOCK_CHECK_DEF)] ? $::env(CLOCK_CHECK_DEF) : "$RESULTS_DIR/final.def"}]
# Run folder of this check, for its extracted parasitics and arrival list;
# each revision has its own, so that checks of two revisions can run at once
set run_dir [expr {[info exists ::env(CLOCK_CHECK_DIR)] ? $::env(CLOCK_CHECK_DIR) : "build/clock_check"}]

# The cells have no view at -55 C, so the fast corner pairs the cells at
# -40 C with the memories at -55 C.
set views {
  slow  {sg13g2_stdcell_slow_1p08V_125C  slow_1p08V_125C}
  typ   {sg13g2_stdcell_typ_1p20V_25C    typ_1p20V_25C}
  fast  {sg13g2_stdcell_fast_1p32V_m40C  fast_1p32V_m55C}
}
if {![dict exists $views $corner]} {
  cannot_run "corner '$corner' is none of [dict keys $views]"
}
lassign [dict get $views $corner] cell_view sram_view
set libraries [list \
  $PLATFORM_DIR/lib/$cell_view.lib \
  $SRAM_DIR/lib/${TRACK_BUFFER}_$sram_view.lib \
  $SRAM_DIR/lib/${ALIGN_BUFFER}_$sram_view.lib]

foreach file [concat [list $layout $TECH_LEF $SC_LEF $SDC_FILE $SET_RC_TCL] $ADDITIONAL_LEFS $libraries] {
  if {![file readable $file]} {
    cannot_run "$file is missing"
  }
}
puts "corner $corner, layout $layout"

read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS {
  read_lef $lef
}
foreach lib $libraries {
  read_liberty $lib
}
read_def $layout

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Tree structure
# ----------------------------------------------------------------------------

proc cell_kind {inst} {
  set master [[$inst getMaster] getName]
  foreach {pattern kind} {
    sg13g2_buf_*      buffer
    sg13g2_inv_*      buffer
    sg13g2_dlygate*   buffer
    sg13g2_*lgcp_*    gate
  } {
    if {[string match $pattern $master]} {
      return $kind
    }
  }
  return other
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Clock network from a port
proc clock_network {port} {
  set found [dict create nets {} buffers 0 gates 0 sinks 0 direct 0 wired 0]
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return $found
  }
  set root  [$bterm getNet]
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL"} {
      continue
    }
    dict lappend found nets $net
    if {[$net getWire] ne "NULL"} {
      dict incr found wired
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set kind [cell_kind $inst]
      if {$kind eq "buffer"} {
        dict incr found buffers
        lappend queue [output_net $inst]
      } elseif {$kind eq "gate" && [[$iterm getMTerm] getName] eq "CLK"} {
        dict incr found gates
        lappend queue [output_net $inst]
      } else {
        dict incr found sinks
        if {$net eq $root} {
          dict incr found direct
        }
      }
    }
  }
  return $found
}

set networks [dict create]
foreach clock {clk_core clk_ring} {
  set network [clock_network $clock]
  dict set networks $clock $network
  puts [format "%s: %d nets, %d buffers and inverters, %d clock gates, %d sinks, %d sinks on the port's own net" \
    $clock [llength [dict get $network nets]] [dict get $network buffers] [dict get $network gates] \
    [dict get $network sinks] [dict get $network direct]]
}
set network [dict get $networks clk_core]
verdict tree_clk_core [expr {[dict get $network buffers] > 0 && [dict get $network direct] == 0 && [dict get $network sinks] > 0}] \
  "[dict get $network buffers] buffers and inverters, [dict get $network direct] of [dict get $network sinks] sinks on the port's own net"

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $SDC_FILE
set_propagated_clock [all_clocks]

# Arrivals are taken without the constraints' OCV derates, so that early and
# late agree and the skew is that of the tree alone. The derates belong to
# the setup and hold analysis.
unset_timing_derate

# Drivers of the given nets that the timer holds no parasitics for, or -1
# where its report cannot be read
proc unannotated_drivers {nets} {
  set drivers [dict create]
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set drivers [$iterm getName] 1
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        dict set drivers [$bterm getName] 1
      }
    }
  }
  with_output_to_variable text [list report_parasitic_annotation -report_unannotated]
  if {[regexp -all -line {^Found \d+ (partially )?unannotated drivers\.$} $text] != 2} {
    return -1
  }
  set found 0
  foreach line [split $text \n] {
    if {[regexp {^ (\S+)$} $line -> pin] && [dict exists $drivers $pin]} {
      incr found
    }
  }
  return $found
}

set clock_nets {}
set wired_nets 0
dict for {clock network} $networks {
  lappend clock_nets {*}[dict get $network nets]
  incr wired_nets [dict get $network wired]
}

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
foreach {layer adjustment} $ROUTING_LAYER_ADJUSTMENT {
  set_global_routing_layer_adjustment $layer $adjustment
}

if {[llength $clock_nets] && $wired_nets == [llength $clock_nets]} {
  set spef $run_dir/$corner.spef
  file mkdir [file dirname $spef]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  set bare [unannotated_drivers $clock_nets]
  set parasitics "extracted from the routed wires"
  verdict parasitics [expr {$bare == 0}] \
    "$parasitics, [llength $clock_nets] clock nets routed, [expr {$bare < 0 ? "annotation report not read" : "$bare clock drivers without parasitics"}]"
} else {
  source $SET_RC_TCL
  estimate_parasitics -placement
  set parasitics "estimated from placement"
  verdict parasitics [expr {$wired_nets == 0}] \
    "$parasitics, $wired_nets of [llength $clock_nets] clock nets routed"
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Early and late arrival of the rising clock edge, none if not upright
proc rise_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
    return {}
  }
  set edge [sta::time_sta_ui [lindex [[sta::find_clock $clock] waveform] 0]]
  list [expr {$early - $edge}] [expr {$late - $edge}]
}

proc pin_name {pin} {
  string map {\\ {}} [get_full_name $pin]
}

set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[regexp {^([AB])_CLK$} [[$iterm getMTerm] getName] -> port] && [$iterm getNet] ne "NULL"} {
      lappend macro_pins [list $inst $port [sta::find_pin [$iterm getName]]]
    }
  }
}

# Register clock pins, clock gates left out
set arrivals  [dict create]
set registers [dict create]
set unreached [dict create]
foreach clock {clk_core clk_ring} {
  dict set unreached $clock {}
  dict set arrivals $clock {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [sta::sta_to_db_inst [$pin instance]]
    if {[[$cell getMaster] isBlock] || [cell_kind $cell] eq "gate"} {
      continue
    }
    dict set registers [$cell getName] $pin
    set at [rise_arrival $pin $clock]
    if {![llength $at]} {
      dict lappend unreached $clock [pin_name $pin]
      continue
    }
    dict set arrivals $clock $pin [list register {*}$at]
  }
}

set pin_arrival [dict create]
foreach item $macro_pins {
  lassign $item inst port pin
  set reached 0
  foreach clock {clk_core clk_ring} {
    set at [rise_arrival $pin $clock]
    if {[llength $at]} {
      dict set arrivals $clock $pin [list macro {*}$at]
      dict set pin_arrival $pin $at
      set reached 1
    }
  }
  if {!$reached} {
    dict lappend unreached clk_core [pin_name $pin]
  }
}

# ----------------------------------------------------------------------------
# Insertion delay and skew
# ----------------------------------------------------------------------------

# Targets at every corner, ns
set INSERTION_LIMIT   3.0
set SKEW_LIMIT        0.6
set LOCAL_SKEW_LIMIT  0.2
set MACRO_SLEW_LIMIT  0.2

puts ""
puts "Clock arrival at the sinks, rising edge without derates, $corner corner, ns, wires $parasitics"
puts [format "%-10s %8s %10s %8s %8s %8s %8s %10s" clock sinks registers macros min max skew unreached]
set summary [dict create]
foreach clock {clk_core clk_ring} {
  set low  ""
  set high ""
  set total 0.0
  set counts [dict create register 0 macro 0]
  dict for {pin at} [dict get $arrivals $clock] {
    lassign $at kind early late
    dict incr counts $kind
    set total [expr {$total + $late}]
    if {$low eq "" || $early < [lindex $low 0]} {
      set low [list $early $pin]
    }
    if {$high eq "" || $late > [lindex $high 0]} {
      set high [list $late $pin]
    }
  }
  set sinks [dict size [dict get $arrivals $clock]]
  if {!$sinks} {
    set low  {0.0 {}}
    set high {0.0 {}}
  }
  set skew [expr {[lindex $high 0] - [lindex $low 0]}]
  set mean [expr {$sinks ? $total / $sinks : 0.0}]
  dict set summary $clock [list $sinks [lindex $low 0] [lindex $high 0] $skew [lindex $low 1] [lindex $high 1] $mean]
  puts [format "%-10s %8d %10d %8d %8.3f %8.3f %8.3f %10d" $clock $sinks \
    [dict get $counts register] [dict get $counts macro] [lindex $low 0] [lindex $high 0] $skew \
    [llength [dict get $unreached $clock]]]
}

# Every sink's arrival, for tracing which branch sets the skew
set listing [open $run_dir/$corner.arrivals.csv w]
puts $listing "clock,pin,kind,early,late"
dict for {clock pins} $arrivals {
  dict for {pin at} $pins {
    lassign $at kind early late
    puts $listing [format "%s,%s,%s,%.4f,%.4f" $clock [pin_name $pin] $kind $early $late]
  }
}
close $listing

lassign [dict get $summary clk_core] sinks low high skew low_pin high_pin mean
set missing [dict get $unreached clk_core]
set traced  [dict get $networks clk_core sinks]
verdict reach_clk_core [expr {$sinks > 0 && $sinks == $traced && ![llength $missing]}] \
  "$sinks register and macro clock pins with a propagated rising arrival, [llength $missing] without[expr {[llength $missing] ? ", such as [lrange $missing 0 2]" : ""}], $traced sinks traced in the netlist"
verdict insertion_clk_core [expr {$sinks > 0 && $high <= $INSERTION_LIMIT}] \
  [format "largest %.3f ns at %s, mean %.3f ns, limit %.1f ns" $high [expr {$sinks ? [pin_name $high_pin] : "no sink"}] $mean $INSERTION_LIMIT]
verdict skew_clk_core [expr {$sinks > 0 && $skew <= $SKEW_LIMIT}] \
  [format "%.3f ns from %.3f to %.3f ns, limit %.1f ns" $skew $low $high $SKEW_LIMIT]

# ----------------------------------------------------------------------------
# Macro branches
# ----------------------------------------------------------------------------

# First registers behind the read data pins of a macro port
proc capture_registers {inst port} {
  set found {}
  set bits  0
  set dry   0
  foreach iterm [$inst getITerms] {
    if {![string match ${port}_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    incr bits
    set hits  0
    set queue [list [$iterm getNet]]
    while {[llength $queue]} {
      set queue [lassign $queue net]
      if {$net eq "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        set cell [$load getInst]
        if {![$load isInputSignal] || $cell eq $inst} {
          continue
        }
        if {[cell_kind $cell] eq "buffer"} {
          lappend queue [output_net $cell]
        } elseif {[dict exists $::registers [$cell getName]]} {
          lappend found [$cell getName]
          incr hits
        }
      }
    }
    if {!$hits} {
      incr dry
    }
  }
  list [lsort -unique $found] $bits $dry
}

puts ""
puts "Macro clock pins against their read capture registers, $corner corner, ns"
puts [format "%-36s %-5s %8s %8s %8s %8s %10s %8s" macro pin arrival captures min max "local skew" slew]
set local_faults {}
set slew_faults  {}
set trace_faults {}
set worst_local  {0.0 none}
set worst_slew   {0.0 none}
foreach item $macro_pins {
  lassign $item inst port pin
  set name  [pin_name $pin]
  set macro [string map {\\ {}} [$inst getName]]
  lassign [capture_registers $inst $port] captures bits dry
  set times {}
  foreach cell $captures {
    if {![dict exists $registers $cell] || ![dict exists $arrivals clk_core [dict get $registers $cell]]} {
      lappend trace_faults "$cell behind $name has no clk_core arrival"
      continue
    }
    lassign [dict get $arrivals clk_core [dict get $registers $cell]] kind early late
    lappend times $early $late
  }
  if {!$bits || $dry || ![llength $times] || ![dict exists $pin_arrival $pin]} {
    lappend trace_faults "$name: $bits read data pins, $dry without a capture register, [llength $captures] registers"
  }
  set slew [get_property $pin slew_max]
  if {$slew > [lindex $worst_slew 0]} {
    set worst_slew [list $slew $name]
  }
  if {$slew > $MACRO_SLEW_LIMIT} {
    lappend slew_faults $name
  }
  if {![llength $times] || ![dict exists $pin_arrival $pin]} {
    puts [format "%-36s %-5s %8s %8d %8s %8s %10s %8.3f" $macro ${port}_CLK - [llength $captures] - - - $slew]
    continue
  }
  # Local skew is the largest gap, either way, between the macro pin and
  # any of its capture registers.
  lassign [dict get $pin_arrival $pin] pin_early pin_late
  set low   [tcl::mathfunc::min {*}$times]
  set high  [tcl::mathfunc::max {*}$times]
  set local [expr {max($high - $pin_early, $pin_late - $low)}]
  if {$local > [lindex $worst_local 0]} {
    set worst_local [list $local $name]
  }
  if {$local > $LOCAL_SKEW_LIMIT} {
    lappend local_faults $name
  }
  puts [format "%-36s %-5s %8.3f %8d %8.3f %8.3f %10.3f %8.3f" $macro ${port}_CLK \
    $pin_late [llength $captures] $low $high $local $slew]
}
puts ""

if {![llength $macro_pins]} {
  lappend trace_faults "no macro clock pin found"
}
verdict capture_trace [expr {![llength $trace_faults]}] \
  [expr {[llength $trace_faults] ? "[llength $trace_faults] faults, such as [lrange $trace_faults 0 2]" : "[llength $macro_pins] macro clock pins, every read data pin reaches a capture register through buffers and inverters"}]
verdict local_skew [expr {![llength $local_faults] && ![llength $trace_faults]}] \
  [format "%d of %d macro clock pins over %.1f ns, largest %.3f ns at %s" [llength $local_faults] [llength $macro_pins] \
    $LOCAL_SKEW_LIMIT {*}$worst_local]
verdict macro_slew [expr {[llength $macro_pins] > 0 && ![llength $slew_faults]}] \
  [format "%d of %d macro clock pins over %.1f ns, largest %.3f ns at %s" [llength $slew_faults] [llength $macro_pins] \
    $MACRO_SLEW_LIMIT {*}$worst_slew]

lassign [dict get $summary clk_ring] sinks low high skew
puts [format "clk_ring, report only: %d sinks, insertion %.3f to %.3f ns, skew %.3f ns" $sinks $low $high $skew]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
  puts "FAIL clock tree check: corner $corner, $failures failed"
  exit 1
}
puts "PASS clock tree check: corner $corner"
exit 0
