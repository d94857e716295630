# ============================================================================
# cts.tcl
# Clock trees, timing repair and legal placement
# ============================================================================

source flow/load.tcl
load_checkpoint 7_place

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $CLOCK_ROUTING_LAYERS
foreach {layer adjustment} $ROUTING_LAYER_ADJUSTMENT {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Trunk nets of the trees are routed on Metal4 and Metal5 only, and the tree
# is priced by those layers instead of the platform's blend of all layers,
# which is four times as resistive.
set_wire_rc -clock -layers $CLOCK_WIRE_LAYERS
estimate_parasitics -placement

set block  [ord::get_db_block]
set prefix $REPORTS_DIR/8_cts
set counts [dict create placed [llength [$block getInsts]]]

# ----------------------------------------------------------------------------
# Clock nets
# ----------------------------------------------------------------------------

# Root buffer of clk_core at the die centre, kept by the tree builder
set die    [$block getDieArea]
set centre [list [expr {([$die xMin] + [$die xMax]) / 2000.0}] [expr {([$die yMin] + [$die yMax]) / 2000.0}]]
insert_buffer -buffer_cell $CTS_ROOT_BUF -net clk_core -location $centre \
  -buffer_name clk_core_root -net_name clk_core_centre
foreach iterm [[$block findNet clk_core] getITerms] {
  if {[$iterm isInputSignal]} {
    set root [$iterm getInst]
  }
}
set_dont_touch [get_cells [$root getName]]
puts "clk_core root [$root getName] at $centre"

# Macro clock pins come off the net before the tree is built and are hung on
# the leaf net of their own capture registers afterwards. Built as sinks, they
# were balanced apart from those registers by up to 0.37 ns.
proc capture_registers {inst port} {
  set captures [dict create]
  set queue {}
  foreach iterm [$inst getITerms] {
    if {[string match ${port}_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend queue [list [$iterm getNet] 0]
    }
  }
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net depth
    foreach load [$net getITerms] {
      set cell [$load getInst]
      if {![$load isInputSignal] || $cell eq $inst || [[$cell getMaster] isBlock]} {
        continue
      }
      if {[[$cell getMaster] isSequential]} {
        dict set captures $cell 1
      } elseif {$depth < 8} {
        foreach out [$cell getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [list [$out getNet] [expr {$depth + 1}]]
          }
        }
      }
    }
  }
  dict keys $captures
}

set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^([AB])_CLK$} $pin -> port] && [$iterm getNet] ne "NULL"} {
      set registers [capture_registers $inst $port]
      if {![llength $registers]} {
        error "no capture registers behind [$inst getName]/$pin"
      }
      lappend macro_clocks [list $iterm $registers]
      $iterm disconnect
    }
  }
}
puts "[llength $macro_clocks] macro clock pins taken off the tree"

# Channel taps
#
# Over a memory only horizontal Metal5 is free, so a clock wire between two
# channels of a macro column runs round the column's end, which the tree
# builder does not foresee. Sinks inside a channel are moved onto a tap buffer
# at the channel's mouth towards the die centre, so that each channel's tree
# is entered from its end and no branch of the tree crosses a macro.
if {$CLOCK_CHANNEL_TAPS} {
  set dbu      [[ord::get_db_tech] getDbUnitsPerMicron]
  set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set macros   {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }

  # Each channel runs from a macro's top to the next macro above it that
  # overlaps it in x, or to the die edge
  set channels {}
  foreach frame $macros {
    set top [$die yMax]
    foreach other $macros {
      if {[$other yMin] >= [$frame yMax] && [$other xMin] < [$frame xMax] && [$other xMax] > [$frame xMin]} {
        set top [expr {min($top, [$other yMin])}]
      }
    }
    lappend channels [list [$frame xMin] [$frame yMax] [$frame xMax] $top]
    set bottom [$die yMin]
    foreach other $macros {
      if {[$other yMax] <= [$frame yMin] && [$other xMin] < [$frame xMax] && [$other xMax] > [$frame xMin]} {
        set bottom [expr {max($bottom, [$other yMax])}]
      }
    }
    if {$bottom == [$die yMin]} {
      lappend channels [list [$frame xMin] $bottom [$frame xMax] [$frame yMin]]
    }
  }

  set root_net [[$root findITerm X] getNet]
  set tapped   0
  set index    0
  foreach channel [lsort -unique $channels] {
    lassign $channel x_min y_min x_max y_max
    set pins {}
    foreach iterm [$root_net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {$x > $x_min && $x < $x_max && $y > $y_min && $y < $y_max} {
        lappend pins [sta::find_pin [$iterm getName]]
      }
    }
    if {[llength $pins] < $CTS_CLUSTER_SIZE} {
      continue
    }
    set gap [expr {round($CLOCK_TAP_GAP * $dbu)}]
    set x [expr {($x_min + $x_max) / 2 > $centre_x ? $x_min - $gap : $x_max + $gap}]
    set y [expr {($y_min + $y_max) / 2}]
    set tap [insert_buffer -buffer_cell $CTS_ROOT_BUF -load_pins $pins \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clk_core_tap_$index -net_name clk_core_channel_$index]
    set_dont_touch $tap
    puts [format "clock tap %s at (%.1f, %.1f): %d sinks in channel x %.1f to %.1f, y %.1f to %.1f" \
      [get_full_name $tap] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [llength $pins] \
      [expr {double($x_min) / $dbu}] [expr {double($x_max) / $dbu}] \
      [expr {double($y_min) / $dbu}] [expr {double($y_max) / $dbu}]]
    incr tapped [llength $pins]
    incr index
  }
  puts "$tapped clock sinks moved onto $index channel taps"
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

set cts_extra [expr {[info exists ::env(CTS_EXTRA_ARGS)] ? $::env(CTS_EXTRA_ARGS) : ""}]
clock_tree_synthesis -root_buf $CTS_ROOT_BUF \
  -sink_clustering_size $CTS_CLUSTER_SIZE \
  -sink_clustering_max_diameter $CTS_CLUSTER_DIAMETER {*}$cts_extra

# Each macro clock pin joins the leaf net of its capture registers whose
# driver stands nearest the pin, among leaves with room for one more load.
# Two pins never share a leaf.
proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "leaf net [$net getName] has no driver"
}

set taken {}
foreach entry $macro_clocks {
  lassign $entry iterm registers
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  foreach register $registers {
    set net [[$register findITerm CLK] getNet]
    if {$net in $taken || [llength [$net getITerms]] > $CTS_CLUSTER_SIZE + 1} {
      continue
    }
    lassign [[leaf_driver $net] getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf net with room for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  $iterm connect $best
  lappend taken $best

  # The macro pin lies farther out than the registers of its leaf, so the
  # leaf driver is made strong enough to keep the pin's slew under 0.2 ns
  set driver [[leaf_driver $best] getInst]
  if {[regexp {^sg13g2_buf_(\d+)$} [[$driver getMaster] getName] -> strength] &&
      $strength < $MACRO_LEAF_STRENGTH} {
    $driver swapMaster [[ord::get_db] findMaster sg13g2_buf_$MACRO_LEAF_STRENGTH]
  }
}

set_propagated_clock [all_clocks]
repair_clock_nets
puts "clk_core root at [$root getLocation], driving [[[$root findITerm X] getNet] getName]"
dict set counts tree [llength [$block getInsts]]

detailed_placement
estimate_parasitics -placement

# Constraints again, with port budgets on the built tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Clock arrival at a pin, midway between early and late
proc clock_arrival {pin clock} {
  with_output_to_variable text {report_arrival -scene slow -digits 4 $pin}
  if {[regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

# Minimum, maximum and mean of a list
proc spread {values} {
  if {![llength $values]} {
    return [list 0 0.0 0.0 0.0 0.0]
  }
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  list [llength $values] $low $high $mean [expr {$high - $low}]
}

# Slack figures of the moment, setup and hold
proc slack_line {label} {
  set setup_wns [sta::worst_slack_cmd max]
  set setup_tns [sta::total_negative_slack_cmd max]
  set hold_wns  [sta::worst_slack_cmd min]
  set hold_tns  [sta::total_negative_slack_cmd min]
  format "%-24s %10.3f %12.3f %10.3f %12.3f" $label \
    [sta::time_sta_ui $setup_wns] [sta::time_sta_ui $setup_tns] \
    [sta::time_sta_ui $hold_wns] [sta::time_sta_ui $hold_tns]
}

# Latency at registers and macro clock pins, by clock
proc report_latency {file} {
  set report [open $file w]
  puts $report [format "%-10s %-10s %8s %8s %8s %8s %8s" clock sinks count min max mean skew]
  foreach clock {clk_core clk_ring} {
    set registers {}
    set macros    {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set at [clock_arrival $pin $clock]
      if {$at eq ""} {
        continue
      }
      lappend registers $at
    }
    foreach inst [[ord::get_db_block] getInsts] {
      foreach iterm [$inst getITerms] {
        if {[[$inst getMaster] isBlock] && [regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]]} {
          set at [clock_arrival [sta::find_pin [$iterm getName]] $clock]
          if {$at ne ""} {
            lappend macros $at
          }
        }
      }
    }
    foreach {kind values} [list registers $registers macros $macros all [concat $registers $macros]] {
      puts $report [format "%-10s %-10s %8d %8.3f %8.3f %8.3f %8.3f" $clock $kind {*}[spread $values]]
    }
  }
  close $report
}

# Each macro's clock pins against its read data registers
proc report_macro_branches {file} {
  set report [open $file w]
  puts $report [format "%-40s %8s %8s %8s %8s %8s" macro registers clock min max skew]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name   [$inst getName]
    set clocks {}
    foreach iterm [$inst getITerms] {
      if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]]} {
        lappend clocks [clock_arrival [sta::find_pin [$iterm getName]] clk_core]
      }
    }
    set captures [dict create]
    set queue    {}
    foreach iterm [$inst getITerms] {
      if {[string match *_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend queue [list [$iterm getNet] 0]
      }
    }
    while {[llength $queue]} {
      set queue [lassign $queue item]
      lassign $item net depth
      foreach load [$net getITerms] {
        set cell [$load getInst]
        if {![$load isInputSignal] || $cell eq $inst || [[$cell getMaster] isBlock]} {
          continue
        }
        if {[[$cell getMaster] isSequential]} {
          dict set captures $cell 1
        } elseif {$depth < 8} {
          foreach out [$cell getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend queue [list [$out getNet] [expr {$depth + 1}]]
            }
          }
        }
      }
    }
    set arrivals {}
    foreach cell [dict keys $captures] {
      set at [clock_arrival [sta::find_pin [[$cell findITerm CLK] getName]] clk_core]
      if {$at ne ""} {
        lappend arrivals $at
      }
    }
    lassign [spread [concat $clocks $arrivals]] count low high mean skew
    puts $report [format "%-40s %8d %8.3f %8.3f %8.3f %8.3f" $name [llength $arrivals] \
      [tcl::mathfunc::max {*}$clocks] $low $high $skew]
  }
  close $report
}

set slacks [list [format "%-24s %10s %12s %10s %12s" step "setup WNS" "setup TNS" "hold WNS" "hold TNS"]]
lappend slacks [slack_line "tree, before repair"]
report_latency $prefix.latency_tree.txt
report_macro_branches $prefix.macro_branches_tree.txt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN
dict set counts setup [llength [$block getInsts]]
lappend slacks [slack_line "after setup repair"]

repair_timing -hold -hold_margin $CTS_HOLD_MARGIN
dict set counts hold [llength [$block getInsts]]
lappend slacks [slack_line "after hold repair"]

detailed_placement
check_placement -verbose
estimate_parasitics -placement
lappend slacks [slack_line "legal"]

# ----------------------------------------------------------------------------
# Final reports
# ----------------------------------------------------------------------------

report_latency $prefix.latency.txt
report_macro_branches $prefix.macro_branches.txt

set report [open $prefix.slack.txt w]
puts $report [join $slacks \n]
close $report

set report [open $prefix.cells.txt w]
set before [dict get $counts placed]
foreach {step label} {tree "clock tree" setup "setup repair" hold "hold repair"} {
  puts $report [format "%-16s %8d" $label [expr {[dict get $counts $step] - $before}]]
  set before [dict get $counts $step]
}
puts $report [format "%-16s %8d" total [expr {[dict get $counts hold] - [dict get $counts placed]}]]
close $report

report_clock_latency -digits 3                        > $prefix.clock_latency.txt
report_clock_skew -digits 3                           > $prefix.skew.txt
report_clock_skew -hold -digits 3                    >> $prefix.skew.txt
report_checks -path_delay max -group_path_count 10 -sort_by_slack \
  -fields {fanout capacitance slew} -digits 3         > $prefix.setup_paths.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 3 > $prefix.hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.limits.txt

save_checkpoint 8_cts
