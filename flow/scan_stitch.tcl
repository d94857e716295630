# ============================================================================
# scan_stitch.tcl
# Scan chains stitched by location after global placement
# ============================================================================

source flow/load.tcl
load_checkpoint 5_global_place

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

set scan_masters [dict values $SCAN_FLOP_MAP]

# ----------------------------------------------------------------------------
# Clock of every scan flop
# ----------------------------------------------------------------------------

# Follows a clock pin back through buffers and clock gates to its port.
# Returns the port name, with a mark for an inverted clock.
proc clock_source {iterm} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {$inverted ? "~[$bterm getName]" : [$bterm getName]}]
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
      set iterm [$inst findITerm A]
    } elseif {[string match sg13g2_buf_* $master]} {
      set iterm [$inst findITerm A]
    } elseif {[string match sg13g2_*lgcp_* $master]} {
      set iterm [$inst findITerm CLK]
    } else {
      return ""
    }
  }
  return ""
}

set domains [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  set source [clock_source [$inst findITerm CLK]]
  dict lappend domains $source $inst
}
foreach source [dict keys $domains] {
  if {$source ni {clk_core clk_ring}} {
    error "[llength [dict get $domains $source]] scan flops have clock source '$source', which no chain takes"
  }
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc slices {items count} {
  set size [llength $items]
  set result {}
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $size / $count}]
    set last  [expr {($index + 1) * $size / $count - 1}]
    lappend result [lrange $items $first $last]
  }
  return $result
}

# Flops sorted from north to south, cut into bands of equal count, each band
# walked in an even number of rows so that the chain starts and ends at the
# west edge beside its pins.
proc band_order {insts rows} {
  set placed [lmap inst $insts { list $inst {*}[centre $inst] }]
  set order {}
  set row 0
  foreach slice [slices [lsort -integer -decreasing -index 2 $placed] $rows] {
    set direction [expr {$row % 2 ? "-decreasing" : "-increasing"}]
    foreach item [lsort -integer $direction -index 1 $slice] {
      lappend order [lindex $item 0]
    }
    incr row
  }
  return $order
}

set row_pitch 40.0
set chains {}
set core_flops [lmap item [lsort -integer -decreasing -index 1 \
  [lmap inst [dict get $domains clk_core] { list $inst [lindex [centre $inst] 1] }]] { lindex $item 0 }]
foreach band [slices $core_flops $SCAN_CORE_CHAINS] {
  set ys   [lmap inst $band { lindex [centre $inst] 1 }]
  set span [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  set rows [expr {2 * max(1, round($span / $row_pitch / 2.0))}]
  lappend chains [list clk_core [band_order $band $rows]]
}
set ring_flops [dict get $domains clk_ring]
lappend chains [list clk_ring [band_order $ring_flops 2]]

# A chain must not end on the first stage of a synchronizer, whose output
# may then feed nothing but the second stage.
proc last_not_first_stage {order} {
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match $::SYNC_FIRST_STAGE [[lindex $order $index] getName]]} {
      set keep [lindex $order $index]
      return [concat [lreplace $order $index $index] [list $keep]]
    }
  }
  error "a chain holds only first stages of synchronizers"
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  $iterm getNet
}

# Buffer names carry no brackets, which parasitics files would read as a bus
proc port_buffer {port from to} {
  set block  [ord::get_db_block]
  set name   [string map {[ _ ] ""} $port]_buffer
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
  [$buffer findITerm A] connect $from
  [$buffer findITerm X] connect $to
  set pin [lindex [[$block findBTerm $port] getBPins] 0]
  set box [$pin getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# The constant that drove a scan output before stitching, its port buffer
# and tie, is left driving nothing. Left in, its net keeps the port's name
# and reads as a second driver of the port.
proc drop_unloaded {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        return
      }
    }
    set next "NULL"
    if {$driver ne ""} {
      if {![regexp {^sg13g2_(tie|buf_)} [[$driver getMaster] getName]]} {
        return
      }
      set input [$driver findITerm A]
      if {$input ne "NULL"} {
        set next [$input getNet]
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

set report [open $REPORTS_DIR/6_scan_chains.txt w]
puts $report [format "%-5s %-8s %7s %12s  %s" chain clock flops "length um" "first .. last"]
set index 0
foreach chain $chains {
  lassign $chain clock order
  set chain_index [expr {$clock eq "clk_ring" ? $SCAN_RING_CHAIN : $index}]
  set order [last_not_first_stage $order]

  set scan_in  [$block findBTerm "scan_in\[$chain_index\]"]
  set scan_out [$block findBTerm "scan_out\[$chain_index\]"]

  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in_$chain_index"]
    $scan_in connect $in_net
  }
  set head [odb::dbNet_create $block "scan_head_$chain_index"]
  port_buffer "scan_in\[$chain_index\]" $in_net $head

  set previous $head
  set length 0.0
  set last_place ""
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst]
    set place [centre $inst]
    if {$last_place ne ""} {
      set length [expr {$length + (abs([lindex $place 0] - [lindex $last_place 0]) + abs([lindex $place 1] - [lindex $last_place 1])) / double($dbu)}]
    }
    set last_place $place
  }

  set old_net [$scan_out getNet]
  set tail [odb::dbNet_create $block "scan_tail_$chain_index"]
  $scan_out connect $tail
  if {$old_net ne "NULL"} {
    drop_unloaded $old_net
  }
  port_buffer "scan_out\[$chain_index\]" $previous $tail

  puts $report [format "%-5d %-8s %7d %12.0f  %s .. %s" $chain_index $clock [llength $order] $length \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
  if {$clock eq "clk_core"} {
    incr index
  }
}
close $report

save_checkpoint 6_stitch
