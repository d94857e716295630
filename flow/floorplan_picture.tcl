# ============================================================================
# floorplan_picture.tcl
# Floorplan picture: macros, density, pin groups, pass-through bus
# ============================================================================

source flow/settings.tcl

set stage   [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "7_place"}]
set picture [expr {[info exists ::env(PICTURE_FILE)] ? $::env(PICTURE_FILE) : "$REPORTS_DIR/floorplan.png"}]

read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS {
  read_lef $lef
}
read_def $RESULTS_DIR/$stage.def

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# Box in um around the pins of the ports that match any pattern
proc pin_span {patterns} {
  set boxes {}
  foreach bterm [$::block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]] && [llength [$bterm getBPins]]} {
        lappend boxes [[lindex [$bterm getBPins] 0] getBBox]
        break
      }
    }
  }
  if {![llength $boxes]} {
    error "no pins for $patterns"
  }
  set low_x  [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
  set low_y  [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
  set high_x [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
  set high_y [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
  lmap value [list $low_x $low_y $high_x $high_y] { expr {double($value) / $::dbu} }
}

# The label and ruler commands need the GUI, which runs this and closes again
proc draw {} {
  global block dbu die_width die_height picture

  # What is drawn
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/Pin Names" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_heatmap Placement GridX 100
  gui::set_heatmap Placement GridY 100
  gui::set_heatmap Placement ShowLegend 1
  gui::set_heatmap Placement rebuild
  gui::set_display_controls "Heat Maps/Placement Density" visible true

  # Macros by role
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {gen_track_buffer\[(\d+)\]} $name -> index]} {
      set role   "track buffer $index"
      set detail [format "tracks %d, %d" [expr {2 * $index}] [expr {2 * $index + 1}]]
    } elseif {[regexp {gen_align_buffer\[(\d+)\]} $name -> index]} {
      set role   "alignment buffer $index"
      set detail ""
    } else {
      set role   $name
      set detail ""
    }
    if {$detail eq ""} {
      add_label -position [list $x $y] -anchor center -color white -size 22 $role
    } else {
      add_label -position [list $x [expr {$y + 25.0}]] -anchor "bottom center" -color white -size 22 $role
      add_label -position [list $x [expr {$y - 25.0}]] -anchor "top center" -color white -size 18 $detail
    }
  }

  # Pin groups as spans outside their edges, named inside the west and east
  # strips and outside the die in the north and south
  set inset   30.0
  set outside 12.0
  foreach {label patterns edge} {
    "detectors"  {det_*}                                         west
    "ring, test" {ring_* clk_ring rst_ring_n test_mode scan_en} west
    "C1"         {c1_*}                                          east
    "pass-through in"  {pass_in_*}                               north
    "pass-through out" {pass_out_*}                              south
  } {
    lassign [pin_span $patterns] x0 y0 x1 y1
    set middle_x [expr {($x0 + $x1) / 2.0}]
    set middle_y [expr {($y0 + $y1) / 2.0}]
    switch $edge {
      west {
        gui::add_ruler -$outside $y0 -$outside $y1 ""
        add_label -position [list $inset $middle_y] -anchor "left center" -color yellow -size 22 $label
      }
      east {
        set x [expr {$die_width + $outside}]
        gui::add_ruler $x $y0 $x $y1 ""
        add_label -position [list [expr {$die_width - $inset}] $middle_y] -anchor "right center" -color yellow -size 22 $label
      }
      north {
        set y [expr {$die_height + $outside}]
        gui::add_ruler $x0 $y $x1 $y ""
        add_label -position [list $middle_x [expr {$y + 30.0}]] -anchor "bottom center" -color yellow -size 22 $label
      }
      south {
        gui::add_ruler $x0 -$outside $x1 -$outside ""
        add_label -position [list $middle_x [expr {-$outside - 20.0}]] -anchor "top center" -color yellow -size 22 $label
      }
    }
  }

  # Pass-through registers and the bus from north to south
  foreach inst [$block getInsts] {
    if {[string match u_pass_through.* [$inst getName]]} {
      gui::highlight_inst [$inst getName] 2
    }
  }
  lassign [pin_span {pass_in_*}] north_x0 - north_x1
  lassign [pin_span {pass_out_*}] south_x0 - south_x1
  set north_x [expr {($north_x0 + $north_x1) / 2.0}]
  set south_x [expr {($south_x0 + $south_x1) / 2.0}]
  gui::add_ruler $north_x [expr {$die_height - 120.0}] $south_x 120.0 ""
  add_label -position [list [expr {($north_x + $south_x) / 2.0 + 40.0}] [expr {$die_height / 2.0}]] \
    -anchor "left center" -color cyan -size 22 "pass-through bus"

  set margin 160.0
  save_image -resolution 2.8 \
    -area [list -$margin -$margin [expr {$die_width + $margin}] [expr {$die_height + $margin}]] $picture
}

gui::show draw false
