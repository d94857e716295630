# ============================================================================
# place_global.tcl
# Port buffers, ties and global placement
# ============================================================================

source flow/load.tcl
load_checkpoint 4_pdn

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
foreach {layer adjustment} $ROUTING_LAYER_ADJUSTMENT {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Ties and port buffers
# ----------------------------------------------------------------------------

# Capture registers without a reset hold their reset pin through a tie cell
repair_tie_fanout -separation $TIE_SEPARATION [join $TIEHI_CELL_AND_PORT /]
repair_tie_fanout -separation $TIE_SEPARATION [join $TIELO_CELL_AND_PORT /]

buffer_ports -inputs -outputs

# buffer_ports passes over the inputs that case analysis holds
set block [ord::get_db_block]
foreach port [list test_mode $SCAN_ENABLE_PORT] {
  insert_buffer -buffer_cell sg13g2_buf_4 -net [[[$block findBTerm $port] getNet] getName] \
    -buffer_name ${port}_input -net_name ${port}_buffered
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set options [list -density $PLACE_DENSITY]
if {$GPL_TIMING_DRIVEN} {
  lappend options -timing_driven
}
if {$GPL_ROUTABILITY_DRIVEN} {
  lappend options -routability_driven
}
global_placement {*}$options

# ----------------------------------------------------------------------------
# Capture registers at their macro pins
# ----------------------------------------------------------------------------

# Read data leaves the macros 6.6 ns after the clock, so every register that
# a DOUT pin drives is moved beside that pin, in the channel outside the
# halo. The placement then goes on around them while they are held, and
# detailed placement legalizes them later.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
lassign $MACRO_PLACE_HALO halo_x halo_y
set row   [expr {round($ROW_HEIGHT * $dbu)}]
set clear [expr {round($halo_y * $dbu)}]
set captured {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set frame [$macro getBBox]
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    if {[$macro getOrient] eq "MX"} {
      set y [expr {[$frame yMax] + $clear + $row / 2}]
    } else {
      set y [expr {[$frame yMin] - $clear - $row - $row / 2}]
    }
    foreach load [[$iterm getNet] getITerms] {
      set inst [$load getInst]
      if {[[$load getMTerm] getName] eq "D" && [[$inst getMaster] isSequential]} {
        set width [[$inst getMaster] getWidth]
        $inst setLocation [expr {$x - $width / 2}] [expr {$y - $row / 2}]
        $inst setPlacementStatus FIRM
        lappend captured $inst
      }
    }
  }
}
puts "capture registers moved to their macro pins: [llength $captured]"

# Write port registers of the alignment buffers go beside their pins too, in
# the third row out, clear of the capture row and of the diodes that the
# global route stage puts in the second. Left to the placer, some stood on
# the far side of their buffer, and the clock leaves that they shared with
# the capture registers ran round the macro, which made them the latest
# sinks of the tree.
set ported {}
if {$ALIGN_PORT_REGISTERS} {
  foreach macro [$block getInsts] {
    if {[[$macro getMaster] getName] ne $ALIGN_BUFFER} {
      continue
    }
    set frame [$macro getBBox]
    foreach iterm [$macro getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      if {[$macro getOrient] eq "MX"} {
        set y [expr {[$frame yMax] + $clear + 2 * $row + $row / 2}]
      } else {
        set y [expr {[$frame yMin] - $clear - 3 * $row + $row / 2}]
      }
      foreach driver [[$iterm getNet] getITerms] {
        set inst [$driver getInst]
        if {[$driver isOutputSignal] && [[$inst getMaster] isSequential] && $inst ni $captured} {
          set width [[$inst getMaster] getWidth]
          $inst setLocation [expr {$x - $width / 2}] [expr {$y - $row / 2}]
          $inst setPlacementStatus FIRM
          lappend ported $inst
        }
      }
    }
  }
  puts "write port registers moved to their macro pins: [llength $ported]"
}

global_placement -incremental {*}$options

foreach inst [concat $captured $ported] {
  $inst setPlacementStatus PLACED
}

save_checkpoint 5_global_place
