# Hand-off views

set stage_dir $::env(STAGE_DIR)
set design $::env(DESIGN_NAME)
set corner $::env(VIEW_CORNER)
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set views_dir $stage_dir/views/$design
file mkdir $views_dir

# Pick the database and the parasitics
# VIEWS_DB replaces the final database. VIEWS_SPEF replaces the corner's SPEF, and
# an empty VIEWS_SPEF estimates the parasitics from placement.
set database [expr {[info exists ::env(VIEWS_DB)] ? $::env(VIEWS_DB) : "$stage_dir/8_final.odb"}]
set parasitics [expr {[info exists ::env(VIEWS_SPEF)] ? $::env(VIEWS_SPEF) : "$views_dir/${design}_$corner.spef"}]

# Load this corner alone
# With several corners in one session, every model gets the slow corner's
# clock-to-output, which hides hold at the chip level.
switch $corner {
  slow { set libs $::env(SLOW_LIB_FILES) }
  fast { set libs $::env(FAST_LIB_FILES) }
  default { error "views: unknown corner $corner" }
}
define_corners $corner
foreach lib $libs {
  read_liberty -corner $corner $lib
}
read_db $database
set block [ord::get_db_block]
if {$parasitics ne ""} {
  read_spef $parasitics
} else {
  # Estimate from placement
  # wire_rc.tcl sets both corners, so the other corner's settings are skipped.
  foreach command {set_layer_rc set_wire_rc} {
    rename $command all_corners_$command
    proc $command {args} [format {
      if {[lindex $args [lsearch $args -corner]+1] eq "%s"} {
        all_corners_%s {*}$args
      }
    } $corner $command]
  }
  source [file join [file dirname [info script]] wire_rc.tcl]
  estimate_parasitics -placement

  # wire_rc.tcl leaves its own loop value in corner
  set corner $::env(VIEW_CORNER)
}
puts "views: $corner corner, $mode mode, $database with\
  [expr {$parasitics eq "" ? "placement estimates" : [file tail $parasitics]}]"

# Write the shift constraints and the chain description, then stop
if {$mode eq "shift"} {
  set ::clock_tree_built 1
  read_sdc $::env(SHIFT_SDC_FILE)
  write_sdc -no_timestamp -digits 5 $views_dir/${design}_shift.sdc
  puts "views: wrote $views_dir/${design}_shift.sdc"

  # Read the chains that the scan stage stitched
  set plan_file $stage_dir/scan_chains.txt
  set chains {}
  set lengths {}
  set file [open $plan_file]
  while {[gets $file line] >= 0} {
    if {[regexp {^chain (\d+) clock (\S+) length (\d+) in (\S+) out (\S+)$} $line -> index clock length input output]} {
      dict set chains $index [list $clock $length $input $output]
      dict set lengths $index 0
    } elseif {[regexp {^\s+\S+$} $line] && [info exists index]} {
      dict incr lengths $index
    } else {
      error "views: line not understood in $plan_file: $line"
    }
  }
  close $file

  # Read the trace of the same chains in this database
  # The trace also gives each chain's inversion, which the stitching does not record.
  set trace_file $stage_dir/views_chains/chains.txt
  set traced {}
  set file [open $trace_file]
  while {[gets $file line] >= 0} {
    if {![regexp {^(\d+) (\d+) ([01])$} $line -> index length inversion]} {
      error "views: line not understood in $trace_file: $line"
    }
    dict set traced $index [list $length $inversion]
  }
  close $file

  # Check each chain against the trace and the ports
  set rows {}
  dict for {index chain} $chains {
    lassign $chain clock length input output
    if {[dict get $lengths $index] != $length} {
      error "views: chain $index lists [dict get $lengths $index] flip-flops but gives length $length"
    }
    if {![dict exists $traced $index]} {
      error "views: chain $index is not in the trace $trace_file"
    }
    lassign [dict get $traced $index] traced_length inversion
    if {$traced_length != $length} {
      error "views: chain $index has $length flip-flops in $plan_file and $traced_length in the trace"
    }
    foreach port [list $input $output] {
      if {[$block findBTerm $port] eq "NULL"} {
        error "views: chain $index port $port is not in $database"
      }
    }
    set period [get_property [get_clocks $clock] period]
    lappend rows [format "%-5s  %-10s  %-11s  %10s  %-8s  %6.1f ns  %s" $index $input $output $length $clock \
      $period [expr {$inversion ? "yes" : "no"}]]
  }
  if {[dict size $traced] != [dict size $chains]} {
    error "views: the trace holds [dict size $traced] chains and the stitching [dict size $chains]"
  }

  # Write the chain description
  set description $views_dir/${design}_scan_chains.txt
  set file [open $description w]
  puts $file "$design scan chains"
  puts $file ""
  puts $file "Shift holds test_mode and scan_en at 1, and rst_n and lite_rst_n at 1 (inactive)."
  puts $file "test_mode bypasses the reset synchronisers, so a reset asserted during shift clears the chains."
  puts $file "Both clocks shift in phase on their rising edges. Each chain moves one bit a cycle"
  puts $file "from its scan input to its scan output, and an inverted chain gives out the inverse of"
  puts $file "each bit shifted in."
  puts $file ""
  puts $file [format "%-5s  %-10s  %-11s  %10s  %-8s  %9s  %s" chain "scan in" "scan out" flip-flops clock period inverted]
  puts $file [join $rows "\n"]
  close $file
  puts "views: wrote $description, [dict size $chains] chains"
  exit
}

# Read the constraints without set_driving_cell
# write_timing_model counts the driving cell of the clock port into every arc,
# so the model is written from a copy of the SDC without it.
set sdc_file [open $::env(SDC_FILE)]
set kept {}
set driving {}
foreach line [split [read $sdc_file] "\n"] {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    if {[string index $line end] eq "\\"} {
      error "views: a continued set_driving_cell line is not handled"
    }
    lappend driving $line
  } else {
    lappend kept $line
  }
}
close $sdc_file
set model_sdc $stage_dir/views_model_$corner.sdc
set sdc_file [open $model_sdc w]
puts $sdc_file [join $kept "\n"]
close $sdc_file
puts "views: [llength $driving] set_driving_cell commands left out of the model"
set ::clock_tree_built 1
read_sdc $model_sdc

# Write the timing model
write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
puts "views: wrote $views_dir/${design}_$corner.lib"
if {$corner ne "slow"} {
  exit
}

# Write the abstract and the functional constraints from the slow session
write_abstract_lef -bloat_occupied_layers $stage_dir/views_abstract.lef

# Block each signal layer over the whole die
# TopMetal1 holds nothing but the supply straps, which are the block's pins, so
# it gets no obstruction and the chip can place vias onto the straps. TopMetal2
# carries nothing.
set die [$block getDieArea]
set die_box [format "%.3f %.3f %.3f %.3f" [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
set file [open $stage_dir/views_abstract.lef]
set lines [split [string trimright [read $file] "\n"] "\n"]
close $file
set start [lsearch -exact $lines "  OBS"]
set end [lsearch -exact -start [expr {$start + 1}] $lines "  END"]
if {$start < 0 || $end < 0 || [lsearch -exact -start [expr {$end + 1}] $lines "  OBS"] >= 0} {
  error "views: the abstract does not hold exactly one OBS section"
}
set dropped {}
foreach line [lrange $lines $start $end] {
  if {[regexp {^\s+LAYER (\S+) ;$} $line -> layer] && $layer ni {Metal1 Metal2 Metal3 Metal4 Metal5}} {
    lappend dropped $layer
  }
}
set cover [list "  OBS"]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  lappend cover "    LAYER $layer ;" "     RECT  $die_box ;"
}
lappend cover "  END"
set lines [lreplace $lines $start $end {*}$cover]
puts "views: obstructions cover $die_box on Metal1 to Metal5, dropped on [join $dropped {, }]"

# Check the pins of the abstract
set pin ""
set pin_use {}
set pin_layers {}
foreach line $lines {
  if {[regexp {^  PIN (\S+)$} $line -> pin]} {
    dict set pin_use $pin SIGNAL
    dict set pin_layers $pin {}
  } elseif {$pin ne "" && [regexp {^\s+USE (\S+) ;$} $line -> use]} {
    dict set pin_use $pin $use
  } elseif {$pin ne "" && [regexp {^\s+LAYER (\S+) ;$} $line -> layer]} {
    dict lappend pin_layers $pin $layer
  } elseif {$pin ne "" && $line eq "  END $pin"} {
    set pin ""
  }
}
set supply_pins 0
dict for {pin layers} $pin_layers {
  set layers [lsort -unique $layers]
  if {[llength $layers] == 0} {
    error "views: pin $pin has no shape in the abstract"
  }
  if {[dict get $pin_use $pin] in {POWER GROUND}} {
    incr supply_pins
    if {$layers ne "TopMetal1"} {
      error "views: supply pin $pin is on $layers, not on TopMetal1 alone"
    }
  } elseif {[llength [lsearch -all -inline -not -regexp $layers {^Metal[1-5]$}]] > 0} {
    error "views: signal pin $pin is on $layers, outside Metal1 to Metal5"
  }
}
if {$supply_pins != 2 || [lsearch -glob $lines "*TopMetal2*"] >= 0} {
  error "views: the abstract has $supply_pins supply pins or a TopMetal2 shape"
}
set file [open $views_dir/$design.lef w]
puts $file [join $lines "\n"]
close $file
puts "views: wrote $views_dir/$design.lef, [dict size $pin_layers] pins"

# Write the functional constraints with the driving cells back in
# Five digits keep each period as the source SDC gives it.
foreach line $driving {
  eval $line
}
write_sdc -no_timestamp -digits 5 $views_dir/${design}_func.sdc
puts "views: wrote $views_dir/${design}_func.sdc"
