# ============================================================================
# place_detail.tcl
# Electrical repair and legal placement
# ============================================================================

source flow/load.tcl
load_checkpoint 6_stitch

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
foreach {layer adjustment} $ROUTING_LAYER_ADJUSTMENT {
  set_global_routing_layer_adjustment $layer $adjustment
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reset trees
# ----------------------------------------------------------------------------

# Timing-driven placement strings the resets through chains of buffers that
# grow to some 30 stages. They are taken out here, so that the repair below
# builds each reset as a tree by fanout. The roots are the first drivers
# behind the buffers in front of the registers' reset pins. A reset port keeps
# its own buffer.
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set roots [dict create]
foreach inst [$block getInsts] {
  set pin [$inst findITerm RESET_B]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    continue
  }
  set net [$pin getNet]
  while {[set driver [driver_of $net]] ne "" && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    set net [[$driver findITerm A] getNet]
  }
  dict set roots $net 1
}

set chained {}
set queue [dict keys $roots]
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      if {![llength [$net getBTerms]]} {
        lappend chained [$inst getName]
      }
      lappend queue [[$inst findITerm X] getNet]
    }
  }
}
puts "reset buffers taken out: [llength $chained]"
if {[llength $chained]} {
  remove_buffers {*}$chained
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# scan_en is held by case analysis in both modes, and its tree is built anyway
repair_design -case_ports
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN

# Setup repair takes buffers out of nets that case analysis holds still, such
# as the scan enable tree, where it sees no fanout limit, so repair again
repair_design -case_ports

detailed_placement
improve_placement
check_placement -verbose

save_checkpoint 7_place
