# ============================================================================
# floorplan.tcl
# Die, macros, pins and rows of abalone_tra
# ============================================================================

source flow/load.tcl

read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS {
  read_lef $lef
}
read_libraries
read_verilog $RESULTS_DIR/1_synth.v
link_design $DESIGN_NAME
read_constraints

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc snap {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}

proc snap_up {value step} {
  expr {ceil($value / $step - 1e-6) * $step}
}

# ----------------------------------------------------------------------------
# Die and core
# ----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

lassign $DIE_SIZE die_width die_height
lassign $CORE_MARGIN margin_x margin_y
set core_width  [snap [expr {$die_width - 2.0 * $margin_x + $SITE_WIDTH / 2.0}] $SITE_WIDTH]
set core_height [snap [expr {$die_height - 2.0 * $margin_y + $ROW_HEIGHT / 2.0}] $ROW_HEIGHT]
if {abs($core_width + 2.0 * $margin_x - $die_width) > 0.001 ||
    abs($core_height + 2.0 * $margin_y - $die_height) > 0.001} {
  error "die $die_width x $die_height um is not whole sites and rows inside the margins"
}

set x0 $margin_x
set y0 $margin_y
set x1 [expr {$die_width - $margin_x}]
set y1 [expr {$die_height - $margin_y}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $x0 $y0 $x1 $y1] \
  -site $PLACE_SITE

# Tracks on the cells' grid: 0.48 across the sites, 0.42 across the rows
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $SITE_WIDTH -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set track_buffers {}
set align_buffers {}
foreach inst $macros {
  switch [[$inst getMaster] getName] \
    $TRACK_BUFFER { lappend track_buffers $inst } \
    $ALIGN_BUFFER { lappend align_buffers $inst }
}
proc by_name {insts} {
  set named [dict create]
  foreach inst $insts {
    dict set named [$inst getName] $inst
  }
  lmap name [lsort -dictionary [dict keys $named]] { dict get $named $name }
}
set track_buffers [by_name $track_buffers]
set align_buffers [by_name $align_buffers]
if {[llength $track_buffers] != 8 || [llength $align_buffers] != 4} {
  error "expected 8 track buffers and 4 alignment buffers, found [llength $track_buffers] and [llength $align_buffers]"
}

set tb_master [[lindex $track_buffers 0] getMaster]
set ab_master [[lindex $align_buffers 0] getMaster]
set tb_width  [expr {double([$tb_master getWidth]) / $dbu}]
set tb_height [expr {double([$tb_master getHeight]) / $dbu}]
set ab_width  [expr {double([$ab_master getWidth]) / $dbu}]
set ab_height [expr {double([$ab_master getHeight]) / $dbu}]
set channel   $MACRO_PLACE_CHANNEL

proc put_macro {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# Pairs face each other: R0 above with its pins down, MX below with its pins up
set west_x  [snap [expr {$x0 + $FRONT_END_WIDTH}] $SITE_WIDTH]
# The east macros' west edges may be held at an offset inside a gcell of the
# global route, so that the gcell at a macro's corner keeps tracks for the
# wires to the pins beside it
proc east_edge {x} {
  if {$::MACRO_GCELL_OFFSET < 0} {
    return [snap $x $::SITE_WIDTH]
  }
  set gcell $::GCELL_SIZE
  snap [expr {floor(($x - $::MACRO_GCELL_OFFSET) / $gcell) * $gcell + $::MACRO_GCELL_OFFSET}] $::SITE_WIDTH
}

set east_x  [east_edge [expr {$x1 - $C1_STAGE_WIDTH - $tb_width}]]
set north_y [snap [expr {$y1 - $tb_height}] 0.42]
set south_y [snap_up $y0 0.42]
set pair_y  [dict create \
  north [list $north_y [snap [expr {$north_y - $channel - $tb_height}] 0.42]] \
  south [list [snap_up [expr {$south_y + $tb_height + $channel}] 0.42] $south_y]]

# Track-buffer pairs at the corners of the open centre
set corners {{west north} {west south} {east north} {east south}}
set pairs [dict create]
foreach {upper lower} $track_buffers corner $corners {
  dict set pairs $corner [list $upper $lower]
}

# Alignment-buffer pairs stacked in the east middle, clear of the C1 strip
set ab_x        [east_edge [expr {$x1 - $C1_STAGE_WIDTH - $ab_width}]]
set ab_pair     [expr {2.0 * $ab_height + $channel}]
set top_free    [lindex [dict get $pair_y north] 1]
set bottom_free [expr {[lindex [dict get $pair_y south] 0] + $tb_height}]
set gap         [expr {($top_free - $bottom_free - 2.0 * $ab_pair) / 3.0}]

# A die too low for the east column moves the north-east pair west, to the
# middle of the west column between the other two west pairs, and the
# alignment buffers take its place.
set moved 0
if {$gap < $MACRO_GAP} {
  set moved    1
  set top_free $y1
  set gap      [expr {($top_free - $bottom_free - 2.0 * $ab_pair) / 3.0}]
  set middle_y [expr {($y0 + $y1) / 2.0}]
  dict set pair_y middle [list [snap [expr {$middle_y + $channel / 2.0}] 0.42] \
    [snap [expr {$middle_y - $channel / 2.0 - $tb_height}] 0.42]]
  dict set pairs {west middle} [dict get $pairs {east north}]
  dict unset pairs {east north}
}
if {$gap < $MACRO_GAP} {
  error "east column short by [format %.1f [expr {3.0 * ($MACRO_GAP - $gap)}]] um even with the north-east pair moved west"
}

dict for {corner pair} $pairs {
  lassign $corner side edge
  lassign $pair upper lower
  lassign [dict get $pair_y $edge] upper_y lower_y
  put_macro $upper [set ${side}_x] $upper_y R0
  put_macro $lower [set ${side}_x] $lower_y MX
}

set top $top_free
set pair_edges {}
set align_channels {}
foreach {upper lower} $align_buffers {
  set upper_y [snap [expr {$top - $gap - $ab_height}] 0.42]
  set lower_y [snap [expr {$upper_y - $channel - $ab_height}] 0.42]
  put_macro $upper $ab_x $upper_y R0
  put_macro $lower $ab_x $lower_y MX
  lappend pair_edges [expr {$upper_y + $ab_height}] $lower_y
  lappend align_channels [expr {$lower_y + $ab_height}] $upper_y
  set top $lower_y
}

# Alignment-buffer channels at a capped density between their pin bands. The
# bands along the pin edges keep the read capture and write port registers,
# and the cap keeps the writer's queues and selects west of the column, so
# that the channel mouths carry the ports' own wires.
if {$ALIGN_CHANNEL_DENSITY > 0} {
  lassign $MACRO_PLACE_HALO halo_x halo_y
  foreach {channel_bottom channel_top} $align_channels {
    set band_bottom [expr {$channel_bottom + $halo_y + $ALIGN_PORT_BAND}]
    set band_top    [expr {$channel_top - $halo_y - $ALIGN_PORT_BAND}]
    if {$band_top <= $band_bottom} {
      error "alignment-buffer channel leaves no room between its pin bands"
    }
    set capped [odb::dbBlockage_create $block [expr {round($ab_x * $dbu)}] [expr {round($band_bottom * $dbu)}] \
      [expr {round(($ab_x + $ab_width) * $dbu)}] [expr {round($band_top * $dbu)}]]
    $capped setMaxDensity $ALIGN_CHANNEL_DENSITY
  }
}

# No cells between the alignment-buffer pairs. Logic placed there draws the
# writer's traffic into one gap whose mouths then overflow, so the writer is
# kept west of the column and the gap carries wires to the C1 strip only.
foreach {gap_top gap_bottom} [lrange $pair_edges 1 end-1] {
  odb::dbBlockage_create $block [expr {round($ab_x * $dbu)}] [expr {round($gap_bottom * $dbu)}] \
    [expr {round(($ab_x + $ab_width) * $dbu)}] [expr {round($gap_top * $dbu)}]
}

# No cells between the west column's pairs either. Those gaps carry the
# wires between the front ends and the open centre, and cells placed in them
# take the tracks at the gaps' mouths.
set west_edges {}
foreach corner {{west north} {west middle} {west south}} {
  if {![dict exists $pairs $corner]} continue
  lassign [dict get $pair_y [lindex $corner 1]] upper_y lower_y
  lappend west_edges [expr {$upper_y + $tb_height}] $lower_y
}
set west_edges [lsort -real -decreasing $west_edges]
foreach {gap_top gap_bottom} [lrange $west_edges 1 end-1] {
  odb::dbBlockage_create $block [expr {round($west_x * $dbu)}] [expr {round($gap_bottom * $dbu)}] \
    [expr {round(($west_x + $tb_width) * $dbu)}] [expr {round($gap_top * $dbu)}]
}

set centre_width [expr {$ab_x - ($west_x + $tb_width)}]
if {$ab_x < $west_x + $tb_width + 200.0} {
  error "open centre too narrow: [format %.1f $centre_width] um"
}

# ----------------------------------------------------------------------------
# Rows and halos
# ----------------------------------------------------------------------------

lassign $MACRO_PLACE_HALO halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  lsort -dictionary $names
}

proc bits {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# Places pins at their wished positions along one edge, in the given order,
# keeping the least pitch by pushing later pins onward.
proc place_edge {edge layer wishes pitch} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set width  [expr {double([$die xMax]) / $dbu}]
  set height [expr {double([$die yMax]) / $dbu}]
  set step   [expr {$edge in {west east} ? 0.42 : 0.48}]
  set last ""
  foreach {name wish} $wishes {
    set at [snap $wish $step]
    if {$last ne ""} {
      if {$edge in {west east}} {
        set at [expr {min($at, $last - $pitch)}]
      } else {
        set at [expr {max($at, $last + $pitch)}]
      }
      set at [snap $at $step]
    }
    set last $at
    switch $edge {
      west  { set location [list 0 $at] }
      east  { set location [list $width $at] }
      north { set location [list $at $height] }
      south { set location [list $at 0] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
  }
}

proc spread {names from to} {
  set wishes {}
  set count [llength $names]
  set index 0
  foreach name $names {
    set share [expr {$count > 1 ? double($index) / ($count - 1) : 0.5}]
    lappend wishes $name [expr {$from + $share * ($to - $from)}]
    incr index
  }
  return $wishes
}

set clear $PIN_EDGE_CLEARANCE
set pitch $PIN_MIN_PITCH

# West edge, north to south: tracks 0 to 7, core clock and reset at the
# middle, tracks 8 to 15, then ring and test. Each scan chain's pins sit at
# the height of the band that the chain covers.
set track_pins {}
for {set track 0} {$track < 16} {incr track} {
  lappend track_pins [format {det_data[%d]} [expr {2 * $track + 1}]] \
    [format {det_data[%d]} [expr {2 * $track}]] [format {det_valid[%d]} $track]
}
set middle [expr {$die_height / 2.0}]
set west_wishes [concat \
  [spread [lrange $track_pins 0 23] [expr {$y1 - $clear}] [expr {$middle + 40.0}]] \
  [list clk_core $middle rst_core_n [expr {$middle - $pitch}]] \
  [spread [lrange $track_pins 24 end] [expr {$middle - 40.0}] [expr {$die_height * 0.25}]]]

set band [expr {($y1 - $y0) / $SCAN_CORE_CHAINS}]
for {set chain 0} {$chain < $SCAN_CORE_CHAINS} {incr chain} {
  set y [expr {$y1 - ($chain + 0.5) * $band}]
  lappend west_wishes "scan_in\[$chain\]" [expr {$y + 6.0}] "scan_out\[$chain\]" [expr {$y - 6.0}]
}

set ring_pins [concat [ports ring_in_*] [ports ring_out_*] \
  clk_ring rst_ring_n test_mode $SCAN_ENABLE_PORT \
  "scan_in\[$SCAN_RING_CHAIN\]" "scan_out\[$SCAN_RING_CHAIN\]"]
set west_wishes [concat $west_wishes \
  [spread $ring_pins [expr {$die_height * 0.22}] [expr {$y0 + $clear}]]]

set ordered {}
foreach {name wish} $west_wishes {
  lappend ordered [list $name $wish]
}
place_edge west $IO_PLACER_H [concat {*}[lsort -real -decreasing -index 1 $ordered]] $pitch

# East edge: the C1 port beside the alignment buffers, ready in the middle
set c1_pins [concat c1_valid c1_first [lreverse [bits c1_erase 4]] \
  [lreverse [lrange [bits c1_data 64] 32 end]] c1_ready \
  [lreverse [lrange [bits c1_data 64] 0 31]]]
set c1_top    [expr {$top_free - $gap}]
set c1_bottom [expr {$bottom_free + $gap}]
place_edge east $IO_PLACER_H [spread $c1_pins $c1_top $c1_bottom] $pitch

# North edge: the pass-through inputs over the open centre
set pass_in  [concat [bits pass_in_data 128] [bits pass_in_tag 4] pass_in_valid]
set pass_out [concat [bits pass_out_data 128] [bits pass_out_tag 4] pass_out_valid]
set centre_west [expr {$west_x + $tb_width + $clear}]
set centre_east [expr {($moved ? $ab_x : $east_x) - $clear}]
place_edge north $IO_PLACER_V [spread $pass_in $centre_west $centre_east] $pitch

# South edge: the pass-through outputs in one half, in order from the middle
# or ending at it. In the west half the open centre takes as many as fit and
# the rest go to the front-end strip west of the track buffers, because no
# wire reaches a pin under a macro.
if {$PASS_OUT_HALF eq "east"} {
  set centre_start [expr {$die_width / 2.0 + $clear}]
  set south_wishes [spread $pass_out $centre_start \
    [expr {$centre_start + ([llength $pass_out] - 1) * $pitch}]]
  set south_end [expr {$centre_start + [llength $pass_out] * $pitch}]
  if {$south_end > $east_x - $clear} {
    error "pass-through outputs reach under the south-east track buffers"
  }
} else {
  set centre_end  [expr {$die_width / 2.0 - $clear}]
  set centre_fit  [expr {int(($centre_end - $centre_west) / $pitch) + 1}]
  set strip_count [expr {max(0, [llength $pass_out] - $centre_fit)}]
  set strip_end   [expr {$clear + $strip_count * $pitch}]
  if {$strip_count > 0 && $strip_end > $west_x - $clear} {
    error "pass-through outputs do not fit the west half of the south edge"
  }
  set south_wishes [spread [lrange $pass_out 0 [expr {$strip_count - 1}]] $clear $strip_end]
  if {$strip_count == 0} {
    set south_wishes {}
  }
  lappend south_wishes {*}[spread [lrange $pass_out $strip_count end] $centre_west $centre_end]
}
place_edge south $IO_PLACER_V $south_wishes $pitch

set unplaced {}
foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]]} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a pin: $unplaced"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set report [open $REPORTS_DIR/2_floorplan.txt w]
puts $report [format "cell area      %12.1f um2" $cell_area]
puts $report [format "macro area     %12.1f um2" $macro_area]
puts $report [format "die            %9.2f x %.2f um" $die_width $die_height]
puts $report [format "core           %9.2f x %.2f um" $core_width $core_height]
puts $report [format "utilization    %12.2f %%" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "aspect         %12.4f" [expr {$die_width / $die_height}]]
puts $report [format "open centre    %12.1f um wide" $centre_width]
puts $report [format "east column    %12.1f um gaps" $gap]
puts $report [format "moved pair     %12s" [expr {$moved ? "north-east pair in the west middle" : "none"}]]
foreach inst $macros {
  set box [$inst getBBox]
  puts $report [format "%-40s %-5s %9.2f %9.2f %9.2f %9.2f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $report

save_checkpoint 2_floorplan
