# Timing ECO on the routed database

set stage_dir $::env(STAGE_DIR)
set eco_in $::env(ECO_IN)
set eco_out $::env(ECO_OUT)
source [file join [file dirname [info script]] corners.tcl]
read_db $eco_in.odb
source [file join [file dirname [info script]] wire_rc.tcl]
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
puts "eco: $eco_in.odb against [file tail $::env(ECO_SDC)], to $eco_out.odb"
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# Let new cells that land in a slice join it
# Clock and repair buffers belong to no group, and the placer would push every
# one of them out of the exclusive slice fences, hundreds of um at times. A
# slice takes new cells only up to 85% of its area, so that it stays legal.
proc join_slices {} {
  set block [ord::get_db_block]
  set boxes {}
  set room {}
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    set free 0.0
    set tall 0
    foreach box [$region getBoundaries] {
      set free [expr {$free + 0.85 * ([$box xMax] - [$box xMin]) * double([$box yMax] - [$box yMin])}]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
      if {[$box yMax] - [$box yMin] >= 2 * $row_height} {
        set tall 1
      }
    }
    foreach inst [$group getInsts] {
      set master [$inst getMaster]
      set free [expr {$free - double([$master getWidth]) * [$master getHeight]}]
    }
    # A slice one row tall holds its register and no more once the placer pads
    # each cell, so new cells there are left to the placer.
    if {!$tall} {
      set free 0.0
    }
    dict set room $group $free
  }
  set joined 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst getGroup] ne "NULL" || [$master isBlock]} continue
    set bbox [$inst getBBox]
    set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
    set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
    foreach box $boxes {
      lassign $box left bottom right top group
      if {$x < $left || $x >= $right || $y < $bottom || $y >= $top} continue
      set area [expr {double([$master getWidth]) * [$master getHeight]}]
      if {[dict get $room $group] >= $area} {
        $group addInst $inst
        dict set room $group [expr {[dict get $room $group] - $area}]
        incr joined
      }
      break
    }
  }
  puts "slices: $joined new cells joined their slice"
}

proc report_slack_eco {label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "eco: %s, %s setup %.3f ns (TNS %.3f), hold %.3f ns" $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
}

proc violations {} {
  set count 0
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    puts [format "eco: %s setup %.3f ns, hold %.3f ns" $corner $setup $hold]
    if {$setup < 0 || $hold < 0} {
      incr count
    }
  }
  return $count
}

# Read the routed parasitics
# SIGNOFF_PARASITICS names the parasitics folder of a sign-off run on this same
# routed database (its own --out); its extraction is then read for each corner.
# Otherwise the route stage's extraction stands for both corners. A folder that is
# named but lacks either corner's SPEF stops the stage.
set signoff_dir ""
if {[info exists ::env(ECO_PARASITICS)]} {
  set signoff_dir $::env(ECO_PARASITICS)
}
if {$signoff_dir ne ""} {
  set slow_spef [lindex [glob -nocomplain $signoff_dir/slow*.spef] 0]
  set fast_spef [lindex [glob -nocomplain $signoff_dir/fast*.spef] 0]
  if {$slow_spef eq "" || $fast_spef eq ""} {
    error "eco: no slow and fast SPEF in $signoff_dir"
  }
  set spef_files [list slow $slow_spef fast $fast_spef]
} else {
  # Scale the route stage's extraction to each corner
  # Sign-off reads the same rules, which are nominal only, and gives the slow and
  # fast corners 1.12 and 0.88 times their capacitance through the SPEF's C_UNIT.
  set spef_files {}
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set scaled [file rootname $eco_out]_$corner.spef
    exec sed "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $eco_in.spef > $scaled
    if {[catch {exec grep -q "^\\*C_UNIT $scale PF" $scaled}]} {
      error "eco: no C_UNIT of 1 PF in $eco_in.spef"
    }
    lappend spef_files $corner $scaled
  }
}
dict for {corner file} $spef_files {
  puts "eco: $corner parasitics from $file"
  read_spef -corner $corner $file
}

# Stop here when nothing is left to repair
# A slew or load miss needs the repair too: run 7e kept one SRAM input 8 ps over
# its slew limit because only slack was read here.
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "eco: $electrical slew and load violations"
if {[violations] == 0 && $electrical == 0} {
  puts "eco: no violation left, the routed database is kept"
  file copy -force $eco_in.odb $eco_out.odb
  file copy -force $eco_in.spef $eco_out.spef
  exit
}

# Record every cell before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Route globally for the estimates of changed nets
# The resizer builds the parasitics of every net it changes from global routes,
# and stops (RSZ-0074) on the partial routes of a session that starts from a
# routed database. The SPEF is read again on top, so unchanged nets keep their
# extracted values.
remove_fillers
set_routing_layers \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -congestion_iterations 50
estimate_parasitics -global_routing
dict for {corner file} $spef_files {
  read_spef -corner $corner $file
}
global_route -start_incremental

# Run a repair, falling back to placement estimates on RSZ-0074
# On a database that an earlier ECO round has routed, the resizer can fail to
# rebuild a changed net's tree from its global route (RSZ-0074). The changed nets
# are then estimated from placement instead, and the unchanged nets keep their
# extracted values.
proc guarded_repair {args} {
  if {![catch {uplevel 1 $args} message]} return
  if {![string match *RSZ-0074* $message] || $::estimate_source eq "placement"} {
    error $message
  }
  puts "eco: $message; the changed nets are estimated from placement from here on"
  set ::estimate_source placement
  estimate_parasitics -placement
  dict for {corner file} $::spef_files {
    read_spef -corner $corner $file
  }
  uplevel 1 $args
}
set estimate_source global_routing

# Margins of the repair
# The stage reads the route stage's extraction scaled to each corner. Run 7's
# sign-off still found 73 ps of setup and 8 ps of slew at an SRAM input past what
# the stage had read as met, so setup is repaired 0.1 ns and slew 20% past the
# limits.
set eco_setup_margin $::env(ECO_SETUP_MARGIN)

# Repair slew and load first
# A weak gate left on a long routed net (a nand4_1 into 124 fF, 1.9 ns on route 3's
# worst path) is mended by buffering, which timing repair alone does not try first.
guarded_repair repair_design -slew_margin 20 -cap_margin 10 -verbose

# Repair with sizing and new buffers only
# Pin swaps, cloning and buffer removal would rewire nets that the router has
# finished, so they are left out.
guarded_repair repair_timing -setup -setup_margin $eco_setup_margin \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
guarded_repair repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
# Hold buffers at the root of a long net can break the slew limit again
guarded_repair repair_design -slew_margin 20 -cap_margin 10 -verbose
report_slack_eco "after repair"

# Find the new and resized cells
set changed {}
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend kept $inst
    }
  } else {
    lappend changed $inst
  }
}
puts "eco: [llength $changed] new or resized cells"

# Legalize only the changed cells
# The other cells are locked so that the placer moves nothing that is routed.
foreach inst $kept {
  $inst setPlacementStatus LOCKED
}
join_slices
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}

# Remove the wires of every net on a changed cell
set rerouted {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    dict set rerouted [$net getName] $net
  }
}
dict for {name net} $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $rerouted] nets to route again"

# Route the changed nets
set report_base [file rootname $eco_out]
global_route -end_incremental -congestion_report_file ${report_base}_congestion.rpt
set route_arguments [list \
  -output_drc ${report_base}_drc.rpt \
  -output_maze ${report_base}_maze.log \
  -verbose 1]
detailed_route {*}$route_arguments

# Repair antennas on the rerouted nets
# Long rerouted nets can break the rule again, so repair and route repeat until
# none is left. From the third round on, diodes go in with a margin on the ratio.
set rounds 0
while {[check_antennas -report_file ${report_base}_antennas.rpt] && $rounds < 6} {
  if {$rounds < 2} {
    repair_antennas sg13g2_antennanp
  } else {
    repair_antennas sg13g2_antennanp -ratio_margin 20
  }
  detailed_route {*}$route_arguments
  incr rounds
}
global_connect

# Report and save
# A layout that still breaks the antenna rule or has routing violations stops the
# stage; its database is kept for a look.
set drc_count [detailed_route_num_drvs]
set antennas [check_antennas -report_file ${report_base}_antennas.rpt]
puts "eco: $drc_count routing violations, $antennas antenna violations after $rounds antenna rounds"
if {$antennas > 0 || $drc_count > 0} {
  write_db ${report_base}_failed.odb
  error "eco: $drc_count routing violations and $antennas antenna violations remain"
}
write_db $eco_out.odb

# Extract and check the result
# The extraction annotates neither corner of the timer, so its SPEF is read back.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $eco_out.spef
read_spef $eco_out.spef
violations
