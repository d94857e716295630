# ============================================================================
# fix_patch.tcl
# Changed cones, new registers and their clock and scan
# ============================================================================

source eco/settings.tcl

load_eco_checkpoint $ECO_BASE_DIR/final.odb

set block  [ord::get_db_block]
set db     [ord::get_db]
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set core   [$block getCoreArea]
set prefix $REPORTS_DIR/1_patch

source $RESULTS_DIR/cones.tcl

# Setup slack at the start of each net that the patch may take among
# buffered copies of one function, at the net's driver
set copy_slack [dict create]
set copy_names {}
foreach cell [dict get $patch new_cells] {
  dict for {pin ref} [dict get $cell pins] {
    if {[dict exists $ref copies]} {
      lappend copy_names {*}[dict get $ref copies]
    }
  }
}
foreach root [dict get $patch changed_roots] {
  if {[dict exists $root net copies]} {
    lappend copy_names {*}[dict get $root net copies]
  }
}

# Clock arrivals at the start, on its extracted wires, before any edit. A
# new register takes a clock that arrives as that of the registers around
# it does.
read_spef $ECO_BASE_DIR/final.spef
set start_arrival [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    continue
  }
  dict set start_arrival [$inst getName] [get_property [sta::find_pin [$clock getName]] arrival_max_rise]
}
foreach name [lsort -unique $copy_names] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set slack [get_property [sta::find_pin [$iterm getName]] slack_max]
      if {[string is double -strict $slack]} {
        dict set copy_slack $name $slack
      }
    }
  }
}
puts "copies with start slack: [dict size $copy_slack] of [llength [lsort -unique $copy_names]]"

# Names take the database's form, with the brackets of a bus bit escaped
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc signal_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getMaster] ne [$::db findMaster $::ANTENNA_DIODE]} {
      incr count
    }
  }
  expr {$count + [llength [$net getBTerms]]}
}

# ----------------------------------------------------------------------------
# Cells at the base
# ----------------------------------------------------------------------------

# Fill cells make room for the ECO; decap cells stay where the base placed
# them, except where new cells need their sites
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $FILL_CELLS} {
    odb::dbInst_destroy $inst
  }
}

set base [dict create]
foreach inst [$block getInsts] {
  dict set base [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set touched [dict create]

proc touch {net} {
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
    dict set ::touched [$net getName] 1
  }
}

proc pin_set {net} {
  lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}

# Pins of every net at the base, so that a net counts as touched only where
# its pins end up changed
set base_pins [dict create]
foreach net [$block getNets] {
  dict set base_pins [$net getName] [pin_set $net]
}

# ----------------------------------------------------------------------------
# New nets and cells
# ----------------------------------------------------------------------------

# Constant inputs get a tie cell of their own beside the pin, as the flow
# gave every register without a reset.
set ties [dict create 1 sg13g2_tiehi 0 sg13g2_tielo]
set tie_pins [dict create 1 L_HI 0 L_LO]
set tie_count 0
set new_insts {}

# A constant at a rewired pin of an old cell takes the nearest tie cell of
# the base that gives it, so that no tie cell is added there
set base_ties [dict create 1 {} 0 {}]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_tiehi"} {
    dict lappend base_ties 1 $inst
  } elseif {$master eq "sg13g2_tielo"} {
    dict lappend base_ties 0 $inst
  }
}

proc nearest_tie {value here} {
  set best ""
  foreach tie [dict get $::base_ties $value] {
    set gap [distance $here [location $tie]]
    if {$best eq "" || $gap < $best_gap} {
      set best $tie
      set best_gap $gap
    }
  }
  return $best
}

proc net_of {ref {here ""}} {
  if {[dict exists $ref old]} {
    set net [$::block findNet [dict get $ref old]]
    if {$net eq "NULL"} {
      error "no net [dict get $ref old] in the start database"
    }
    return $net
  }
  if {[dict exists $ref new]} {
    set net [$::block findNet [dict get $ref new]]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $::block [db_name [dict get $ref new]]]
    }
    return $net
  }
  set value [dict get $ref const]
  if {$here ne ""} {
    set tie [nearest_tie $value $here]
    if {$tie ne ""} {
      return [[$tie findITerm [dict get $::tie_pins $value]] getNet]
    }
  }
  set name $::ECO_FIX_PREFIX[format tie_%04d [incr ::tie_count]]
  set tie [odb::dbInst_create $::block [$::db findMaster [dict get $::ties $value]] $name]
  lappend ::new_insts $tie
  set net [odb::dbNet_create $::block $name]
  [$tie findITerm [dict get $::tie_pins $value]] connect $net
  return $net
}

set registers {}
foreach cell [dict get $patch new_cells] {
  set master [$db findMaster [dict get $cell master]]
  if {$master eq "NULL"} {
    error "no master [dict get $cell master]"
  }
  set inst [odb::dbInst_create $block $master [db_name [dict get $cell name]]]
  lappend new_insts $inst
  if {[dict get $cell register]} {
    lappend registers [list $inst [dict get $cell clock]]
  }
}
foreach cell [dict get $patch new_cells] {
  set inst [$block findInst [dict get $cell name]]
  dict for {pin ref} [dict get $cell pins] {
    set net [net_of $ref]
    [$inst findITerm $pin] connect $net
    touch $net
  }
}

# ----------------------------------------------------------------------------
# Changed cone roots
# ----------------------------------------------------------------------------

set root_nets [dict create]
foreach root [dict get $patch changed_roots] {
  set inst  [$block findInst [dict get $root inst]]
  set iterm [$inst findITerm [dict get $root pin]]
  touch [$iterm getNet]
  $iterm disconnect
  set net [net_of [dict get $root net] [location $inst]]
  $iterm connect $net
  touch $net
  dict set root_nets [$net getName] 1
}

# Dead cells of the old cones, and nets left with no pin
set removed 0
foreach name [dict get $patch removed_cells] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name to remove"
  }
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  odb::dbInst_destroy $inst
  incr removed
}
set nets_removed 0
foreach net [$block getNets] {
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
    incr nets_removed
  }
}

# Every remaining output of a touched driver must have a load, or the
# sweep of the cones missed a cell
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [signal_loads $net] == 0 && [$net getSigType] ne "CLOCK"} {
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [[$iterm getInst] getName] : [continue]}}]
    if {[llength $drivers] && ![[[$block findInst [lindex $drivers 0]] getMaster] isSequential]} {
      puts "net $name drives nothing from [lindex $drivers 0]"
    }
  }
}

# ----------------------------------------------------------------------------
# Places of new cells
# ----------------------------------------------------------------------------

# Each new cell starts at the mean of the cells that it connects with.
# Cells next only to new cells take the mean of those, in a few rounds.
set new_names [dict create]
foreach inst $new_insts {
  dict set new_names [$inst getName] 1
}
set place [dict create]
for {set round 0} {$round < 8} {incr round} {
  foreach inst $new_insts {
    set xs 0
    set ys 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [signal_loads $net] > 16} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        set name [$neighbour getName]
        if {[dict exists $new_names $name]} {
          if {![dict exists $place $name]} {
            continue
          }
          lassign [dict get $place $name] x y
        } else {
          lassign [location $neighbour] x y
        }
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
        incr count
      }
    }
    if {$count} {
      dict set place [$inst getName] [list [expr {$xs / $count}] [expr {$ys / $count}]]
    }
  }
}
# A cell that meets only wide nets and unplaced new cells takes the drivers
# of its nets, or else the mean of the new cells placed so far
set xs 0
set ys 0
dict for {name point} $place {
  set xs [expr {$xs + [lindex $point 0]}]
  set ys [expr {$ys + [lindex $point 1]}]
}
set new_centre [list [expr {$xs / max(1, [dict size $place])}] [expr {$ys / max(1, [dict size $place])}]]
foreach inst $new_insts {
  set name [$inst getName]
  if {[dict exists $place $name]} {
    continue
  }
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && ![dict exists $new_names [[$other getInst] getName]]} {
          lappend points [location [$other getInst]]
        }
      }
    }
  }
  if {[llength $points]} {
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    dict set place $name [list $x $y]
  } else {
    dict set place $name $new_centre
  }
}
foreach inst $new_insts {
  set name [$inst getName]
  lassign [dict get $place $name] x y
  set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], $x))}]
  set y [expr {max([$core yMin], min([$core yMax] - [[$inst getMaster] getHeight], $y))}]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# A function that the layout carries on several buffered nets is taken from
# the copy whose driver stands nearest the pin, among copies with room
proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [location [$iterm getInst]]
    }
  }
  return ""
}

# Distance from a place to the nearest pin of a net
proc nearest_pin {net centre} {
  set best ""
  foreach iterm [$net getITerms] {
    set gap [distance $centre [location [$iterm getInst]]]
    if {$best eq "" || $gap < $best} {
      set best $gap
    }
  }
  return $best
}

# Copies whose driver had less setup slack than ECO_COPY_SLACK at the start
# are left to their own loads where a copy with more serves
proc nearest_copy {iterm ref here} {
  set slack_ok 0
  foreach name [dict get $ref copies] {
    if {![dict exists $::copy_slack $name] || [dict get $::copy_slack $name] >= $::ECO_COPY_SLACK} {
      set slack_ok 1
    }
  }
  set best [$iterm getNet]
  set best_distance ""
  foreach name [dict get $ref copies] {
    set net [$::block findNet $name]
    if {$net eq "NULL" || ($net ne [$iterm getNet] && [signal_loads $net] >= $::CLOCK_FANOUT_LIMIT - 1)} {
      continue
    }
    if {$slack_ok && [dict exists $::copy_slack $name] && [dict get $::copy_slack $name] < $::ECO_COPY_SLACK} {
      continue
    }
    set there [driver_location $net]
    if {$there eq ""} {
      continue
    }
    set gap [distance $here $there]
    if {$best_distance eq "" || $gap < $best_distance} {
      set best $net
      set best_distance $gap
    }
  }
  if {$best ne [$iterm getNet]} {
    $iterm disconnect
    $iterm connect $best
    touch $best
  }
}

# A function that the layout carries as a buffered tree of at least
# ECO_TREE_COPIES nets (the core reset) takes no new loads on its nets: a
# trunk net that gained a group of registers was split by the repair, which
# put buffers in series ahead of every old load downstream. New loads of
# such a function are grouped by place instead, up to ECO_TREE_GROUP within
# ECO_TREE_REACH, each group under a new buffer that taps the copy with
# room nearest the group's centre.
set copies_taken 0
set tree_loads [dict create]
foreach cell [dict get $patch new_cells] {
  set inst [$block findInst [dict get $cell name]]
  set here [dict get $place [$inst getName]]
  dict for {pin ref} [dict get $cell pins] {
    if {[dict exists $ref copies]} {
      if {[llength [dict get $ref copies]] >= $ECO_TREE_COPIES} {
        dict lappend tree_loads [lsort [dict get $ref copies]] [list [$inst findITerm $pin] $here]
      } else {
        nearest_copy [$inst findITerm $pin] $ref $here
      }
      incr copies_taken
    }
  }
}

set tree_buffers 0
set tree_report {}
dict for {family loads} $tree_loads {
  while {[llength $loads]} {
    set seed_place [lindex $loads 0 1]
    set group {}
    set rest {}
    foreach load [lsort -command [list apply {{here a b} {
        expr {[distance $here [lindex $a 1]] - [distance $here [lindex $b 1]]}
      }} $seed_place] $loads] {
      if {[llength $group] < $ECO_TREE_GROUP && [distance $seed_place [lindex $load 1]] < $ECO_TREE_REACH * $dbu} {
        lappend group $load
      } else {
        lappend rest $load
      }
    }
    set loads $rest
    set centre [list [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1 0}]] / [llength $group]}] \
                     [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1 1}]] / [llength $group]}]]
    set best ""
    set best_gap 0
    foreach name $family {
      set net [$block findNet $name]
      if {$net eq "NULL" || [signal_loads $net] >= $CLOCK_FANOUT_LIMIT - 1} {
        continue
      }
      set gap [nearest_pin $net $centre]
      if {$best eq "" || $gap < $best_gap} {
        set best $net
        set best_gap $gap
      }
    }
    if {$best eq ""} {
      error "no copy of [lindex $family 0] with room for a branch near [[[lindex $group 0 0] getInst] getName]"
    }
    incr tree_buffers
    set name   ${ECO_FIX_PREFIX}treebuf_$tree_buffers
    set buffer [odb::dbInst_create $block [$db findMaster $ECO_TREE_BUFFER] $name]
    set branch [odb::dbNet_create $block ${ECO_FIX_PREFIX}treenet_$tree_buffers]
    [$buffer findITerm A] connect $best
    [$buffer findITerm X] connect $branch
    foreach load $group {
      set iterm [lindex $load 0]
      set old [$iterm getNet]
      $iterm disconnect
      $iterm connect $branch
      if {$old ne "NULL"} {
        touch $old
      }
    }
    $buffer setLocation [expr {int([lindex $centre 0])}] [expr {int([lindex $centre 1])}]
    $buffer setPlacementStatus PLACED
    lappend new_insts $buffer
    dict set new_names $name 1
    dict set place $name $centre
    touch $best
    touch $branch
    lappend tree_report [format "%-28s %-24s %3d %8.1f" $name [$best getName] [llength $group] [expr {$best_gap / double($dbu)}]]
  }
}
foreach root [dict get $patch changed_roots] {
  if {[dict exists $root net copies]} {
    set inst [$block findInst [dict get $root inst]]
    nearest_copy [$inst findITerm [dict get $root pin]] [dict get $root net] [location $inst]
    incr copies_taken
  }
}

# ----------------------------------------------------------------------------
# Legalization of new cells only
# ----------------------------------------------------------------------------

# Every old cell is locked, so that only new cells find sites. Where a new
# cell lands far from its place, the decap cells around that place are
# taken out and the new cells are legalized again from their places. Decap
# cells were placed as fill, and the ECO lays fill cells alone.
proc is_clock_cell {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc legalize_new {{movable {}}} {
  set free [dict create]
  foreach inst $movable {
    dict set free [$inst getName] 1
  }
  set locked {}
  foreach inst [$::block getInsts] {
    if {![dict exists $::new_names [$inst getName]] && ![dict exists $free [$inst getName]]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach inst $::new_insts {
    lassign [dict get $::place [$inst getName]] x y
    set x [expr {max([$::core xMin], min([$::core xMax] - [[$inst getMaster] getWidth], $x - [[$inst getMaster] getWidth] / 2))}]
    set y [expr {max([$::core yMin], min([$::core yMax] - [[$inst getMaster] getHeight], $y - [[$inst getMaster] getHeight] / 2))}]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc far_cells {{aims ""}} {
  if {$aims eq ""} {
    set aims $::place
  }
  set far {}
  foreach inst $::new_insts {
    set gap [expr {[distance [dict get $aims [$inst getName]] [location $inst]] / double($::dbu)}]
    if {$gap > $::ECO_PLACE_REACH} {
      lappend far $inst
    }
  }
  return $far
}

set decaps_removed [dict create]
legalize_new
for {set round 1} {$round <= $ECO_DECAP_ROUNDS && [llength [far_cells]]} {incr round} {
  set reach [expr {int($ECO_DECAP_REACH * $round * $dbu)}]
  set boxes {}
  foreach inst [far_cells] {
    lassign [dict get $place [$inst getName]] x y
    lappend boxes [odb::Rect [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]]
  }
  set movable {}
  foreach other [$block getInsts] {
    set master [$other getMaster]
    # Decap cells are spacers in the library, so they are taken before the
    # test for logic cells
    set decap [expr {[$master getName] in $DECAP_CELLS}]
    if {[dict exists $new_names [$other getName]] || (!$decap && ([$master getType] ne "CORE" || [$master isSequential]
        || [$master getName] in {sg13g2_tiehi sg13g2_tielo}))} {
      continue
    }
    foreach box $boxes {
      if {[[[$other getBBox] getBox] overlaps $box]} {
        if {$decap} {
          dict incr decaps_removed [$master getName]
          odb::dbInst_destroy $other
        } elseif {$ECO_MOVE_OLD_CELLS && $round > 1 && ![is_clock_cell $other]} {
          lappend movable $other
        }
        break
      }
    }
  }
  legalize_new $movable
}

# The clock and the scan chain of new registers are chosen where the
# registers landed; the places that the report compares keep the first aim
set intended $place
foreach entry $registers {
  set inst [lindex $entry 0]
  dict set place [$inst getName] [location $inst]
}

# ----------------------------------------------------------------------------
# Clock of new registers
# ----------------------------------------------------------------------------

# Leaves of the tree by their source: the clock port or clock gate that the
# register clock comes from, through buffers
proc clock_source {net} {
  while {1} {
    if {[llength [$net getBTerms]]} {
      return "port [[lindex [$net getBTerms] 0] getName]"
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
      return "cell [$driver getName]"
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc clock_loads {net} {
  llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]
}

set leaves [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [dict exists $new_names [$inst getName]]} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    continue
  }
  set net [$clock getNet]
  if {![dict exists $leaves [$net getName]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      continue
    }
    dict set leaves [$net getName] [list [clock_source $net] $driver]
  }
}

# Arrival at the registers of each leaf, from the start
proc median {values} {
  set values [lsort -real $values]
  lindex $values [expr {[llength $values] / 2}]
}
set leaf_arrival [dict create]
set start_registers {}
dict for {name leaf} $leaves {
  set times {}
  foreach iterm [[$block findNet $name] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [dict exists $start_arrival [$inst getName]]} {
      set at [dict get $start_arrival [$inst getName]]
      lappend times $at
      lappend start_registers [list [location $inst] $at [lindex $leaf 0]]
    }
  }
  if {[llength $times]} {
    dict set leaf_arrival $name [median $times]
  }
}

# The arrival that a group's clock must match: the median at the registers
# of its source around its centre, or at the nearest sixteen of them
proc target_arrival {centre source} {
  set near {}
  set all {}
  foreach entry $::start_registers {
    lassign $entry here at from
    if {$from ne $source} {
      continue
    }
    set gap [distance $centre $here]
    lappend all [list $gap $at]
    if {$gap < $::ECO_CLOCK_REACH * $::dbu} {
      lappend near $at
    }
  }
  if {[llength $near] < 4} {
    set near [lmap entry [lrange [lsort -real -index 0 $all] 0 15] {lindex $entry 1}]
  }
  median $near
}

# Parents of leaves: the nets that drive leaf buffers. A new leaf buffer on
# one is expected to give the arrival of its sibling leaves.
proc leaf_parents {source} {
  set parents [dict create]
  dict for {name leaf} $::leaves {
    lassign $leaf leaf_source driver
    if {$leaf_source ne $source || ![dict exists $::leaf_arrival $name]} {
      continue
    }
    set parent [[$driver findITerm A] getNet]
    dict lappend parents [$parent getName] [list $driver [dict get $::leaf_arrival $name]]
  }
  return $parents
}


# A new register joins the nearest leaf of its source that is below the
# fanout limit and within reach, and whose registers arrive within
# ECO_CLOCK_JOIN_TOLERANCE of those around it. The others are grouped by
# place under new leaf buffers, each fed from a parent of leaves that has
# room and whose leaves arrive as the registers around the group do, so
# that no leaf or parent goes past the fanout limit and a buffer hung high
# in the tree does not run early. A group spans no more than the reach,
# since a leaf wire across the die costs more skew than a buffer.
set unplaced {}
set joined 0
foreach entry $registers {
  lassign $entry inst source
  set here [dict get $place [$inst getName]]
  set target [target_arrival $here $source]
  set best ""
  set best_distance 0
  dict for {name leaf} $leaves {
    lassign $leaf leaf_source driver
    if {$leaf_source ne $source || [clock_loads [$block findNet $name]] >= $CLOCK_FANOUT_LIMIT
        || ![dict exists $leaf_arrival $name]
        || abs([dict get $leaf_arrival $name] - $target) > $ECO_CLOCK_JOIN_TOLERANCE} {
      continue
    }
    set gap [distance $here [location $driver]]
    if {$best eq "" || $gap < $best_distance} {
      set best $name
      set best_distance $gap
    }
  }
  if {$best ne "" && $best_distance < $ECO_CLOCK_REACH * $dbu} {
    [$inst findITerm CLK] connect [$block findNet $best]
    incr joined
  } else {
    lappend unplaced [list $inst $source]
  }
}

set leaf_buffers 0
set parent_copies 0
set copy_parents [dict create]
set clock_report {}
while {[llength $unplaced]} {
  lassign [lindex $unplaced 0] seed source
  set seed_place [dict get $place [$seed getName]]
  set group {}
  set rest {}
  foreach entry [lsort -command [list apply {{here a b} {
      expr {[distance $here [dict get $::place [[lindex $a 0] getName]]] - [distance $here [dict get $::place [[lindex $b 0] getName]]]}
    }} $seed_place] $unplaced] {
    if {[lindex $entry 1] eq $source && [llength $group] < $CTS_CLUSTER_SIZE
        && [distance $seed_place [dict get $place [[lindex $entry 0] getName]]] < $ECO_CLOCK_REACH * $dbu} {
      lappend group [lindex $entry 0]
    } else {
      lappend rest $entry
    }
  }
  set unplaced $rest
  set xs 0
  set ys 0
  foreach inst $group {
    lassign [dict get $place [$inst getName]] x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
  }
  set centre [list [expr {$xs / [llength $group]}] [expr {$ys / [llength $group]}]]
  set target [target_arrival $centre $source]

  # The parent with room whose leaves arrive nearest the target, each
  # micrometre of new parent wire counted as ECO_CLOCK_WIRE_COST ns; parents
  # within reach first. Where the parents around are full, a copy of one's
  # driver on its own parent, if that has room, gives a new parent of the
  # same depth, at the cost of one more buffer (ECO_CLOCK_COPY_COST ns);
  # later groups may take that copy too.
  set best ""
  set candidates {}
  dict for {name siblings} [leaf_parents $source] {
    set parent [$block findNet $name]
    set predicted [median [lmap sibling $siblings {lindex $sibling 1}]]
    if {[clock_loads $parent] < $CLOCK_FANOUT_LIMIT} {
      lappend candidates [list $parent $siblings $predicted 0 ""]
    }
    set driver [lindex $siblings 0 0]
    set parent_driver ""
    foreach iterm [$parent getITerms] {
      if {[$iterm isOutputSignal]} {
        set parent_driver [$iterm getInst]
      }
    }
    if {$parent_driver ne "" && [string match sg13g2_buf_* [[$parent_driver getMaster] getName]]} {
      set grand [[$parent_driver findITerm A] getNet]
      if {[clock_loads $grand] < $CLOCK_FANOUT_LIMIT} {
        lappend candidates [list $grand $siblings $predicted 1 $parent_driver]
      }
    }
  }
  dict for {name entry} $copy_parents {
    lassign $entry copy_source siblings predicted
    set parent [$block findNet $name]
    if {$copy_source eq $source && [clock_loads $parent] < $CLOCK_FANOUT_LIMIT} {
      lappend candidates [list $parent $siblings $predicted 0 ""]
    }
  }
  foreach candidate $candidates {
    lassign $candidate parent siblings predicted copies parent_driver
    set gap [expr {[nearest_pin $parent $centre] / double($dbu)}]
    set score [expr {abs($predicted - $target) + $gap * $ECO_CLOCK_WIRE_COST + $copies * $ECO_CLOCK_COPY_COST
                     + ($gap > $ECO_CLOCK_PARENT_REACH ? 1000 : 0)}]
    if {$best eq "" || $score < [lindex $best 0]} {
      set best [list $score {*}$candidate $gap]
    }
  }
  if {$best eq ""} {
    error "no parent net with room for a leaf buffer near [$seed getName]"
  }
  lassign $best score parent siblings predicted copies parent_driver gap
  set sibling [lindex [lsort -command [list apply {{here a b} {
      expr {[distance $here [location [lindex $a 0]]] - [distance $here [location [lindex $b 0]]]}
    }} $centre] $siblings] 0 0]
  incr leaf_buffers
  if {$copies} {
    # The copy of the parent's driver stands at the group's centre too
    set name   ${ECO_FIX_PREFIX}clkbuf_parent_$leaf_buffers
    set copy   [odb::dbInst_create $block [$parent_driver getMaster] $name]
    set branch [odb::dbNet_create $block ${ECO_FIX_PREFIX}clknet_parent_$leaf_buffers]
    $branch setSigType CLOCK
    [$copy findITerm A] connect $parent
    [$copy findITerm X] connect $branch
    $copy setLocation [expr {int([lindex $centre 0])}] [expr {int([lindex $centre 1])}]
    $copy setPlacementStatus PLACED
    lappend new_insts $copy
    dict set new_names $name 1
    dict set place $name $centre
    dict set touched [$parent getName] 1
    dict set touched [$branch getName] 1
    dict set copy_parents [$branch getName] [list $source $siblings $predicted]
    incr parent_copies
    set parent $branch
  }
  set name   ${ECO_FIX_PREFIX}clkbuf_leaf_$leaf_buffers
  set buffer [odb::dbInst_create $block [$sibling getMaster] $name]
  set leaf   [odb::dbNet_create $block ${ECO_FIX_PREFIX}clknet_leaf_$leaf_buffers]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm X] connect $leaf
  foreach inst $group {
    [$inst findITerm CLK] connect $leaf
  }
  # The buffer stands at the centre of its registers; its parent gains a
  # branch to it
  $buffer setLocation [expr {int([lindex $centre 0])}] [expr {int([lindex $centre 1])}]
  $buffer setPlacementStatus PLACED
  lappend new_insts $buffer
  dict set new_names $name 1
  dict set place $name $centre
  dict set touched [$parent getName] 1
  dict set touched [$leaf getName] 1
  lappend clock_report [format "%-28s %-52s %-16s %3d %8.3f %8.3f %8.1f %6d" $name [$parent getName] \
    [[$sibling getMaster] getName] [llength $group] $target $predicted $gap $copies]
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Each new register enters the chain just ahead of the nearest register of
# the same clock source, taking that register's scan input and enable. The
# old registers keep their chains and their order.
set scan_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && [$inst findITerm SCD] ne "NULL" && ![dict exists $new_names [$inst getName]]} {
    lappend scan_flops $inst
  }
}
foreach entry $registers {
  lassign $entry inst source
  set here [dict get $place [$inst getName]]
  set best ""
  set best_distance 0
  foreach other $scan_flops {
    if {[clock_source [[$other findITerm CLK] getNet]] ne $source} {
      continue
    }
    set gap [distance $here [location $other]]
    if {$best eq "" || $gap < $best_distance} {
      set best $other
      set best_distance $gap
    }
  }
  if {$best eq ""} {
    error "no scan register of $source near [$inst getName]"
  }
  set scan_in [[$best findITerm SCD] getNet]
  [$best findITerm SCD] disconnect
  [$inst findITerm SCD] connect $scan_in
  [$best findITerm SCD] connect [[$inst findITerm Q] getNet]

  # The scan enable comes from the nearest copy of the enable with a load
  # to spare, since the copies at their fanout limit would each take a
  # repair buffer
  set enable [[$best findITerm SCE] getNet]
  set enable_distance ""
  foreach other $scan_flops {
    set net [[$other findITerm SCE] getNet]
    if {[signal_loads $net] >= $CLOCK_FANOUT_LIMIT} {
      continue
    }
    set gap [distance $here [location $other]]
    if {$gap < $ECO_SCAN_ENABLE_REACH * $dbu && ($enable_distance eq "" || $gap < $enable_distance)} {
      set enable $net
      set enable_distance $gap
    }
  }
  [$inst findITerm SCE] connect $enable
  touch $scan_in
  touch [[$inst findITerm Q] getNet]
  touch $enable
}


# The clock cells added above find sites of their own, every other cell
# locked, with the decap cells under their places taken out where needed
proc legalize_clock {cells} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[lsearch -exact $cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
set clock_cells [lmap inst $new_insts {expr {[string match ${ECO_FIX_PREFIX}clkbuf_* [$inst getName]] ? $inst : [continue]}}]
legalize_clock $clock_cells
set reach [expr {int($ECO_DECAP_REACH * $dbu)}]
foreach inst $clock_cells {
  set gap [expr {[distance [dict get $place [$inst getName]] [location $inst]] / double($dbu)}]
  if {$gap <= $ECO_PLACE_REACH} {
    continue
  }
  lassign [dict get $place [$inst getName]] x y
  set box [odb::Rect [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]]
  foreach other [$block getInsts] {
    if {[[$other getMaster] getName] in $DECAP_CELLS && [[[$other getBBox] getBox] overlaps $box]} {
      dict incr decaps_removed [[$other getMaster] getName]
      odb::dbInst_destroy $other
    }
  }
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
}
legalize_clock $clock_cells

check_placement -verbose

dict for {name value} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL" || ([dict exists $base_pins $name] && [dict get $base_pins $name] eq [pin_set $net])} {
    dict unset touched $name
  }
}

set moved_far [llength [far_cells [dict merge $place $intended]]]
set old_moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $base $name] && [lindex [dict get $base $name] 1] ne [$inst getLocation]} {
    incr old_moved
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
}
set aims [dict merge $place $intended]
set largest 0
set far_report {}
set far_counts [dict create 50 0 100 0 200 0]
foreach inst $new_insts {
  set gap [expr {[distance [dict get $aims [$inst getName]] [location $inst]] / double($dbu)}]
  set largest [expr {max($largest, $gap)}]
  foreach limit [dict keys $far_counts] {
    if {$gap > $limit} {
      dict incr far_counts $limit
    }
  }
  if {$gap > $ECO_PLACE_REACH} {
    lassign [dict get $aims [$inst getName]] x y
    lappend far_report [format "%-44s %-22s %10.1f %10.1f %8.1f" [$inst getName] [[$inst getMaster] getName] \
                          [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $gap]
  }
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set report [open $prefix.summary.txt w]
puts $report [format "%-40s %8d" "changed root pins" [llength [dict get $patch changed_roots]]]
puts $report [format "%-40s %8d" "cells added from the patched netlist" [llength [dict get $patch new_cells]]]
puts $report [format "%-40s %8d" "tie cells added" $tie_count]
puts $report [format "%-40s %8d" "pins on a nearest buffered copy" $copies_taken]
puts $report [format "%-40s %8d" "branch buffers of buffered trees" $tree_buffers]
puts $report [format "%-40s %8d" "leaf clock buffers added" $leaf_buffers]
puts $report [format "%-40s %8d" "parent clock buffers added" $parent_copies]
puts $report [format "%-40s %8d" "registers on existing leaves" $joined]
puts $report [format "%-40s %8d" "registers added" [llength $registers]]
puts $report [format "%-40s %8d" "cells removed" $removed]
puts $report [format "%-40s %8d" "nets removed" $nets_removed]
puts $report [format "%-40s %8d" "nets touched" [dict size $touched]]
dict for {master count} $decaps_removed {
  puts $report [format "%-40s %8d" "decap cells removed, $master" $count]
}
puts $report [format "%-40s %8d" "old logic cells moved aside" $old_moved]
puts $report [format "%-40s %8d" "new cells legalized over $ECO_PLACE_REACH um" $moved_far]
dict for {limit count} $far_counts {
  puts $report [format "%-40s %8d" "new cells legalized over $limit um" $count]
}
puts $report [format "%-40s %8.1f" "largest legalization move um" $largest]
close $report

set report [open $prefix.far.txt w]
puts $report "New cells that landed more than $ECO_PLACE_REACH um from their aim: aim (um) and distance (um)"
puts $report [format "%-44s %-22s %10s %10s %8s" cell master x y gap]
puts $report [join $far_report \n]
close $report

set report [open $prefix.clock.txt w]
puts $report "New leaf clock buffers: parent net, master, registers, target and expected arrival at the"
puts $report "registers (start layout, slow corner, ns), new parent wire (um), and copies of a parent driver"
puts $report [format "%-28s %-52s %-16s %3s %8s %8s %8s %6s" buffer parent master regs target expected wire copies]
puts $report [join $clock_report \n]
close $report

set report [open $prefix.trees.txt w]
puts $report "New branch buffers of functions carried as buffered trees: the copy net that each taps,"
puts $report "its new loads, and the distance from the group's centre to that net's nearest pin (um)"
puts $report [format "%-28s %-24s %3s %8s" buffer copy loads wire]
puts $report [join $tree_report \n]
close $report

set report [open $prefix.roots.txt w]
puts $report [join [lsort [dict keys $root_nets]] \n]
close $report

set report [open $prefix.touched.txt w]
puts $report [join [lsort [dict keys $touched]] \n]
close $report

save_checkpoint 1_patch
