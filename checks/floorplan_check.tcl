# ============================================================================
# floorplan_check.tcl
# Floorplan and scan targets of the placed design
# ============================================================================

source flow/settings.tcl

set placed    $RESULTS_DIR/7_place.def
set floorplan $RESULTS_DIR/2_floorplan.def
if {[info exists ::env(CHECK_DEF)]} {
  set placed $::env(CHECK_DEF)
}
if {[info exists ::env(CHECK_FLOORPLAN_DEF)]} {
  set floorplan $::env(CHECK_FLOORPLAN_DEF)
}

read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS {
  read_lef $lef
}
read_def $placed

set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set grid  [$tech getManufacturingGrid]

set failures 0
proc verdict {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc um {value} {
  expr {double($value) / $::dbu}
}

# ----------------------------------------------------------------------------
# Outline and utilization at the floorplan
# ----------------------------------------------------------------------------

# Outline frozen at RTL freeze, and the utilization that it leaves
switch $FLOW_VARIANT {
  base - fix {
    set frozen_width      2783.52
    set frozen_height     1988.28
    set utilization_range {61.0 63.0}
  }
  e6 {
    set frozen_width      3138.24
    set frozen_height     2241.54
    set utilization_range {61.0 63.0}
  }
  default {
    error "no frozen outline for variant $FLOW_VARIANT"
  }
}

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_width  [um [$die dx]]
set die_height [um [$die dy]]
set outline_ok [expr {[$die xMin] == 0 && [$die yMin] == 0 &&
  abs($die_width - $frozen_width) < 0.001 && abs($die_height - $frozen_height) < 0.001}]
verdict outline $outline_ok \
  [format "die %.2f x %.2f um against the frozen %.2f x %.2f um, area %.0f um2, width over height %.4f" \
    $die_width $die_height $frozen_width $frozen_height [expr {$die_width * $die_height}] [expr {$die_width / $die_height}]]

# The floorplan's own DEF gives the cells before any buffer was added
set area 0.0
set components 0
set file [open $floorplan]
set in_components 0
while {[gets $file line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set in_components 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "unknown master $master_name in $floorplan"
    }
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    incr components
  }
}
close $file
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $area / $core_area}]
lassign $utilization_range low high
verdict utilization [expr {$components > 0 && $utilization >= $low && $utilization <= $high}] \
  [format "%.2f %% of the core at the floorplan, %s %.0f to %.0f %%, %d instances" $utilization \
    [expr {$utilization >= $low && $utilization <= $high ? "within" : "outside"}] $low $high $components]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set track_buffers [lmap inst $macros { if {[[$inst getMaster] getName] ne $TRACK_BUFFER} continue; set inst }]
set align_buffers [lmap inst $macros { if {[[$inst getMaster] getName] ne $ALIGN_BUFFER} continue; set inst }]
verdict macro_count [expr {[llength $track_buffers] == 8 && [llength $align_buffers] == 4 && [llength $macros] == 12}] \
  "[llength $track_buffers] track buffers, [llength $align_buffers] alignment buffers, [llength $macros] blocks"

set bad {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MX}} {
    lappend bad "[$inst getName] turned [$inst getOrient]"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend bad "[$inst getName] off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend bad "[$inst getName] outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend bad "[$inst getName] not fixed"
  }
}
verdict macro_orientation [expr {![llength $bad]}] [expr {[llength $bad] ? [join $bad "; "] : "every macro R0 or MX, on the grid, fixed, inside the core"}]

# Pairs: an R0 macro above an MX macro of the same kind, at the same x,
# with the channel between their pin edges
proc pairs {insts} {
  set found {}
  set loose {}
  foreach upper $insts {
    if {[$upper getOrient] ne "R0"} {
      continue
    }
    set partner ""
    foreach lower $insts {
      if {[$lower getOrient] eq "MX" && [[$lower getBBox] xMin] == [[$upper getBBox] xMin] &&
          [[$lower getBBox] yMax] <= [[$upper getBBox] yMin]} {
        if {$partner eq "" || [[$lower getBBox] yMax] > [[$partner getBBox] yMax]} {
          set partner $lower
        }
      }
    }
    if {$partner eq ""} {
      lappend loose [$upper getName]
    } else {
      lappend found [list $upper $partner [um [expr {[[$upper getBBox] yMin] - [[$partner getBBox] yMax]}]]]
    }
  }
  list $found $loose
}

set channel_low  [expr {$MACRO_PLACE_CHANNEL - 5.0}]
set channel_high [expr {$MACRO_PLACE_CHANNEL + 5.0}]
foreach kind {track_buffers align_buffers} {
  lassign [pairs [set $kind]] found loose
  set channels [lmap pair $found { format %.2f [lindex $pair 2] }]
  set ok [expr {[llength $found] * 2 == [llength [set $kind]] && ![llength $loose]}]
  foreach width $channels {
    if {$width < $channel_low || $width > $channel_high} {
      set ok 0
    }
  }
  verdict macro_pairs_$kind $ok "[llength $found] pairs face to face, channels $channels um[expr {[llength $loose] ? ", unpaired: $loose" : ""}]"
  set ${kind}_pairs $found
}

# Three track-buffer pairs in one column west of the middle and one on the
# south edge east of it, because the frozen die is too low for a second pair
# in the east column. The alignment buffers stand in one column east of the
# middle, and no two macros overlap.
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set pair_x [lsort -integer [lmap pair $track_buffers_pairs { [[lindex $pair 0] getBBox] xMin }]]
set west_x [lindex $pair_x 0]
set east_x [lindex $pair_x end]
set west_count [llength [lsearch -all $pair_x $west_x]]
set east_count [llength [lsearch -all $pair_x $east_x]]
set south_east 0
foreach pair $track_buffers_pairs {
  lassign $pair upper lower
  if {[[$upper getBBox] xMin] == $east_x && abs([[$lower getBBox] yMin] - [$core yMin]) <= $dbu} {
    set south_east 1
  }
}
set corners_ok [expr {$west_x < $middle_x && $east_x > $middle_x && $south_east &&
  $west_count == 3 && $east_count == 1}]
set column_x [lsort -unique [lmap inst $align_buffers { [$inst getBBox] xMin }]]
set column_ok [expr {[llength $column_x] == 1 && $column_x > $middle_x}]

set overlaps {}
foreach a $macros {
  foreach b $macros {
    if {$a eq $b || [$a getName] > [$b getName]} {
      continue
    }
    set p [$a getBBox]
    set q [$b getBBox]
    if {[$p xMax] > [$q xMin] && [$q xMax] > [$p xMin] && [$p yMax] > [$q yMin] && [$q yMax] > [$p yMin]} {
      lappend overlaps "[$a getName] [$b getName]"
    }
  }
}
verdict macro_places [expr {$corners_ok && $column_ok && ![llength $overlaps]}] \
  "track-buffer pairs: $west_count at x [format %.2f [um $west_x]], $east_count at x [format %.2f [um $east_x]], alignment buffers in one column at x [format %.2f [um [lindex $column_x 0]]] um[expr {[llength $overlaps] ? ", overlaps: $overlaps" : ""}]"

# ----------------------------------------------------------------------------
# Keep-outs around macros
# ----------------------------------------------------------------------------

lassign $MACRO_PLACE_HALO halo_x halo_y
set halo_x [expr {round($halo_x * $dbu) - 1}]
set halo_y [expr {round($halo_y * $dbu) - 1}]
set zones [lmap inst $macros {
  set box [$inst getBBox]
  list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]
}]
set intruders {}
set unplaced 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set box [$inst getBBox]
  foreach zone $zones {
    lassign $zone x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      lappend intruders [$inst getName]
      break
    }
  }
}
verdict halos [expr {![llength $intruders] && !$unplaced}] \
  "[llength $intruders] cells inside a macro halo of [lindex $MACRO_PLACE_HALO 0] x [lindex $MACRO_PLACE_HALO 1] um, $unplaced unplaced[expr {[llength $intruders] ? ", such as [lindex $intruders 0]" : ""}]"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc pin_side {bterm} {
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    return none
  }
  set box  [[lindex $pins 0] getBBox]
  set die  [[ord::get_db_block] getDieArea]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  return inside
}

set wanted {
  det_*      west
  ring_*     west
  clk_*      west
  rst_*      west
  test_mode  west
  scan_*     west
  c1_*       east
  pass_in_*  north
  pass_out_* south
}
set misplaced {}
set top_level [[$tech findLayer $MAX_ROUTING_LAYER] getRoutingLevel]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set side [pin_side $bterm]
  set expect ""
  foreach {pattern edge} $wanted {
    if {[string match $pattern $name]} {
      set expect $edge
      break
    }
  }
  if {$side ne $expect} {
    lappend misplaced "$name on $side, wanted $expect"
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend misplaced "$name on [[$box getTechLayer] getName]"
      }
    }
  }
  # The pass-through outputs keep to their half of the south edge
  if {$side eq "south" && [[lindex [$bterm getBPins] 0] getBBox] ne ""} {
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set middle  [expr {([$die xMin] + [$die xMax]) / 2}]
    if {$PASS_OUT_HALF eq "west" && [$pin_box xMax] > $middle} {
      lappend misplaced "$name in the east half of the south edge"
    } elseif {$PASS_OUT_HALF eq "east" && [$pin_box xMin] < $middle} {
      lappend misplaced "$name in the west half of the south edge"
    }
  }
}
verdict pin_sides [expr {![llength $misplaced]}] \
  [expr {[llength $misplaced] ? "[llength $misplaced] misplaced, such as [lrange $misplaced 0 4]" : "every port on its edge and layer"}]

# Detector pins in track order, track 0 at the north
set previous ""
set order_ok 1
for {set track 0} {$track < 16} {incr track} {
  foreach name [list "det_data\[[expr {2 * $track + 1}]\]" "det_data\[[expr {2 * $track}]\]" "det_valid\[$track\]"] {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
      set order_ok 0
      continue
    }
    set y [[[lindex [$bterm getBPins] 0] getBBox] yMin]
    if {$previous ne "" && $y >= $previous} {
      set order_ok 0
    }
    set previous $y
  }
}
verdict detector_order $order_ok "det_data and det_valid of tracks 0 to 15 from north to south"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

set scan_masters [dict values $SCAN_FLOP_MAP]
set passing {sg13g2_buf_* sg13g2_inv_* sg13g2_dlygate*}

proc passes {inst} {
  foreach pattern $::passing {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Scan inputs and ports reached from a net through buffers and inverters
proc reached {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found port:[$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found $inst
      } elseif {[passes $inst]} {
        lappend queue [output_of $inst]
      }
    }
  }
  return $found
}

# Port behind a clock pin, through buffers and clock gates; kept by net
set sources [dict create]
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  if {![dict exists $::sources $net]} {
    dict set ::sources $net [net_source $net]
  }
  dict get $::sources $net
}

proc net_source {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {[passes $driver]} {
      set input [$driver findITerm A]
    } elseif {[string match sg13g2_*lgcp_* [[$driver getMaster] getName]]} {
      set input [$driver findITerm CLK]
    } else {
      return ""
    }
    if {[$input getNet] eq "NULL"} {
      return ""
    }
    return [net_source [$input getNet]]
  }
  return ""
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters} {
    incr scan_flops
  }
}

set chains 0
set chained 0
set chain_faults {}
set seen [dict create]
foreach bterm [lsort -dictionary [lmap b [$block getBTerms] { if {![string match scan_in* [$b getName]]} continue; set b }]] {
  set name [$bterm getName]
  regexp {\[(\d+)\]} $name -> index
  set wanted_clock [expr {$index == $SCAN_RING_CHAIN ? "clk_ring" : "clk_core"}]
  set next [reached [$bterm getNet]]
  set length 0
  set last ""
  set clocks {}
  while {1} {
    if {[llength $next] != 1} {
      lappend chain_faults "$name: [llength $next] successors after [expr {$last eq "" ? "the port" : [$last getName]}]"
      break
    }
    set item [lindex $next 0]
    if {[string match port:* $item]} {
      if {$item ne "port:scan_out\[$index\]"} {
        lappend chain_faults "$name ends at [string range $item 5 end]"
      }
      break
    }
    if {[dict exists $seen $item]} {
      lappend chain_faults "$name meets [$item getName] twice"
      break
    }
    dict set seen $item 1
    incr length
    set last $item
    lappend clocks [clock_source $item]
    set next [reached [[$item findITerm Q] getNet]]
  }
  set clocks [lsort -unique $clocks]
  if {$clocks ne [list $wanted_clock]} {
    lappend chain_faults "$name clocked by [join $clocks {, }], wanted $wanted_clock"
  }
  if {$last ne "" && [string match $SYNC_FIRST_STAGE [$last getName]]} {
    lappend chain_faults "$name ends on the synchronizer stage [$last getName]"
  }
  incr chains
  incr chained $length
}
verdict scan_chains [expr {$chains == 16 && $chained == $scan_flops && ![llength $chain_faults]}] \
  "$chains chains hold $chained of $scan_flops scan flops[expr {[llength $chain_faults] ? ", faults: [lrange $chain_faults 0 4]" : ", each on one clock, none ending on a first synchronizer stage"}]"

# Scan enable through a buffer tree within the fanout limit
set enable_net [[$block findBTerm $SCAN_ENABLE_PORT] getNet]
set widest 0
set direct 0
set queue [list $enable_net]
while {[llength $queue]} {
  set queue [lassign $queue net]
  set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
  set widest [expr {max($widest, [llength $loads])}]
  foreach iterm $loads {
    set inst [$iterm getInst]
    if {[passes $inst]} {
      lappend queue [output_of $inst]
    } elseif {$net eq $enable_net} {
      incr direct
    }
  }
}
verdict scan_enable [expr {$direct == 0 && $widest <= 8}] \
  "$direct loads straight on the port, widest net of the tree drives $widest"

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

set min_level [[$tech findLayer $MIN_ROUTING_LAYER] getRoutingLevel]
set high_wires 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [odb::getWireShapes $wire] {
    set layer [$shape getTechLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
      incr high_wires
    }
  }
}
verdict signal_layers [expr {$MAX_ROUTING_LAYER eq "Metal5" && $min_level >= 1 && $high_wires == 0}] \
  "signals on $MIN_ROUTING_LAYER to $MAX_ROUTING_LAYER, $high_wires wire shapes above"

set top_metal 0
set supply_pin_layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set layer [$sbox getTechLayer]
      if {$layer ne "NULL" && [$layer getName] eq "TopMetal2"} {
        incr top_metal
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend supply_pin_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set supply_pin_layers [lsort -unique $supply_pin_layers]
verdict supply_layers [expr {$top_metal == 0 && $supply_pin_layers eq "TopMetal1"}] \
  "$top_metal grid shapes on TopMetal2, supply pins on [join $supply_pin_layers {, }]"

# Every macro supply pin reached by a Metal4 to Metal5 via of its net
set vias [dict create]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getBlockVia]
      set bottom [expr {$via ne "NULL" ? [[$via getBottomLayer] getName] : [[[$sbox getTechVia] getBottomLayer] getName]}]
      if {$bottom eq "Metal4"} {
        dict lappend vias $net_name [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
}
set dry {}
foreach inst $macros {
  set frame  [$inst getBBox]
  set height [[$inst getMaster] getHeight]
  set mirror [expr {[$inst getOrient] eq "MX"}]
  set near   [dict create VDD {} VSS {}]
  dict for {net_name boxes} $vias {
    foreach via $boxes {
      lassign $via x0 y0 x1 y1
      if {$x0 >= [$frame xMin] && $x1 <= [$frame xMax] && $y0 >= [$frame yMin] && $y1 <= [$frame yMax]} {
        dict lappend near $net_name $via
      }
    }
  }
  foreach mterm [[$inst getMaster] getMTerms] {
    set type [$mterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net_name [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        set left   [expr {[$frame xMin] + [$geometry xMin]}]
        set right  [expr {[$frame xMin] + [$geometry xMax]}]
        if {$mirror} {
          set bottom [expr {[$frame yMin] + $height - [$geometry yMax]}]
          set top    [expr {[$frame yMin] + $height - [$geometry yMin]}]
        } else {
          set bottom [expr {[$frame yMin] + [$geometry yMin]}]
          set top    [expr {[$frame yMin] + [$geometry yMax]}]
        }
        set hit 0
        foreach via [dict get $near $net_name] {
          lassign $via x0 y0 x1 y1
          if {$x0 >= $left && $x1 <= $right && $y0 >= $bottom && $y1 <= $top} {
            set hit 1
            break
          }
        }
        if {!$hit} {
          lappend dry "[$inst getName]/[$mterm getName]"
        }
      }
    }
  }
}
set dry [lsort -unique $dry]
verdict macro_supplies [expr {![llength $dry]}] \
  [expr {[llength $dry] ? "[llength $dry] supply pins without a strap via, such as [lrange $dry 0 3]" : "every supply pin shape of every macro has a Metal4 to Metal5 via"}]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
  puts "FAIL floorplan check: $failures failed"
  exit 1
}
puts "PASS floorplan check"
exit 0
