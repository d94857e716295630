# ============================================================================
# eco_budgets.tcl
# Port budgets of the ECO constraints against the base
# ============================================================================

lassign $argv base_dir eco_dir netlist
if {$netlist eq ""} {
  puts "usage: tclsh checks/eco_budgets.tcl BASE_SDC_DIR ECO_SDC_DIR NETLIST"
  exit 2
}

set modes {func shift}
set detector_max 3.85
set c1_output_max 4.0
set c1_ready_max 3.2
set c1_outputs {c1_data[*] c1_erase[*] c1_first c1_valid}

# ----------------------------------------------------------------------------
# Ports of the netlist
# ----------------------------------------------------------------------------

set inputs  {}
set outputs {}
set file [open $netlist]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction msb lsb name]} {
    set names [list $name]
    if {$msb ne ""} {
      set names {}
      for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        lappend names "$name\[$bit\]"
      }
    }
    lappend ${direction}s {*}$names
  }
}
close $file
if {![llength $inputs] || ![llength $outputs]} {
  puts "FAIL no ports read from $netlist"
  exit 1
}

# ----------------------------------------------------------------------------
# Reading an SDC
# ----------------------------------------------------------------------------

# Each SDC runs in an interpreter of its own whose SDC commands only record
# what they are given. A command that is not known here stops the check.
proc match_ports {interp patterns} {
  set found {}
  foreach pattern $patterns {
    set glob [string map {[ \\[ ] \\]} $pattern]
    set hits [lsearch -all -inline -glob [concat $::inputs $::outputs] $glob]
    if {![llength $hits]} {
      error "get_ports $pattern matches no port"
    }
    lappend found {*}$hits
  }
  lsort -unique $found
}

proc record {interp command args} {
  $interp eval [list lappend ::recorded [concat $command $args]]
  return ""
}

proc port_delay {interp kind args} {
  set clock ""
  set sides {max min}
  set value ""
  set ports ""
  set extra {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    switch -- $word {
      -clock         { set clock [lindex $args [incr i]] }
      -reference_pin { lappend extra $word [lindex $args [incr i]] }
      -max           { set sides max }
      -min           { set sides min }
      -add_delay     { lappend extra $word }
      default {
        if {$value eq ""} {
          set value $word
        } else {
          set ports $word
        }
      }
    }
  }
  if {$value eq "" || $ports eq ""} {
    error "$kind without a value or ports: $args"
  }
  foreach port $ports {
    foreach side $sides {
      $interp eval [list dict set ::budgets $port "$kind $side" [list $value $clock {*}$extra]]
    }
  }
  return ""
}

proc read_sdc_file {path} {
  set interp [interp create]
  $interp eval {
    set ::recorded {}
    set ::budgets [dict create]
  }
  $interp alias get_ports match_ports $interp
  $interp alias all_inputs apply {{} {set ::inputs}}
  $interp alias all_outputs apply {{} {set ::outputs}}
  $interp alias get_clocks apply {{names} {lmap name $names {string cat clock: $name}}}
  $interp alias all_clocks apply {{} {return clocks:all}}
  $interp alias current_design apply {{} {return design}}
  $interp alias at_mean_arrival apply {{clock} {list -clock $clock}}
  $interp alias set_input_delay port_delay $interp input
  $interp alias set_output_delay port_delay $interp output
  foreach command {set_case_analysis create_clock set_clock_uncertainty set_driving_cell set_load
                   set_max_fanout set_timing_derate set_max_delay set_false_path} {
    $interp alias $command record $interp $command
  }
  $interp hide source
  $interp alias source apply {{interp path} {
    if {$path ne "/opt/signoff/sdc.tcl"} {
      error "source of $path"
    }
    $interp eval [list lappend ::recorded [list source $path]]
    return ""
  }} $interp
  $interp invokehidden source $path
  set result [list [$interp eval {set ::budgets}] [$interp eval {set ::recorded}]]
  interp delete $interp
  return $result
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

proc expect {budgets port key value mode} {
  if {![dict exists $budgets $port $key]} {
    lappend ::faults "$mode: $port has no $key delay"
    return
  }
  set got [lindex [dict get $budgets $port $key] 0]
  if {$got != $value} {
    lappend ::faults "$mode: $port $key delay $got, expected $value"
  }
}

set faults {}
foreach mode $modes {
  set base_path $base_dir/abalone_tra_$mode.sdc
  set eco_path  $eco_dir/abalone_tra_$mode.sdc
  if {[catch {read_sdc_file $base_path} base] || [catch {read_sdc_file $eco_path} eco]} {
    puts "FAIL $mode: [expr {[info exists eco] ? $eco : $base}]"
    exit 1
  }
  lassign $base base_budgets base_other
  lassign $eco  eco_budgets  eco_other

  set detectors [lsearch -all -inline -glob $inputs det_*]
  set c1_ports  [match_ports {} $c1_outputs]
  set ruled     [dict create]
  foreach port $detectors {
    expect $eco_budgets $port "input max" $detector_max $mode
    dict set ruled "$port input max" 1
  }
  foreach port $c1_ports {
    expect $eco_budgets $port "output max" $c1_output_max $mode
    dict set ruled "$port output max" 1
  }
  expect $eco_budgets c1_ready "input max" $c1_ready_max $mode
  if {![llength $detectors] || [llength $c1_ports] != 70} {
    lappend faults "$mode: [llength $detectors] detector inputs and [llength $c1_ports] C1 outputs found"
  }

  # Every other budget, its clock included, is the base's
  foreach port [lsort -unique [concat [dict keys $base_budgets] [dict keys $eco_budgets]]] {
    foreach key {"input max" "input min" "output max" "output min"} {
      set was [expr {[dict exists $base_budgets $port $key] ? [dict get $base_budgets $port $key] : "none"}]
      set now [expr {[dict exists $eco_budgets $port $key] ? [dict get $eco_budgets $port $key] : "none"}]
      if {[dict exists $ruled "$port $key"]} {
        if {[lrange $was 1 end] ne [lrange $now 1 end]} {
          lappend faults "$mode: $port $key clock changed from {$was} to {$now}"
        }
      } elseif {$was ne $now} {
        lappend faults "$mode: $port $key changed from {$was} to {$now}"
      }
    }
  }
  if {$base_other ne $eco_other} {
    lappend faults "$mode: clocks, modes, environment or exceptions differ from the base"
  }
  puts [format "%-6s %4d ports with budgets, %3d ECO budgets checked" $mode [dict size $eco_budgets] \
    [dict size $ruled]]
}

foreach fault $faults {
  puts "FAIL $fault"
}
if {[llength $faults]} {
  exit 1
}
puts "PASS eco budgets: det_* input max $detector_max, C1 outputs output max $c1_output_max,\
c1_ready input max $c1_ready_max, all else as at the base, in [join $modes { and }]"
