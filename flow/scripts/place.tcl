# Placement

set stage_dir $::env(STAGE_DIR)
set script_dir [file dirname [info script]]
read_db $stage_dir/3_pdn.odb
source $script_dir/corners.tcl
source [file join [file dirname [info script]] wire_rc.tcl]
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# Place the slice registers
source $script_dir/slices.tcl

# Buffer the inputs
# buffer_ports leaves out test_mode, which the constraints hold at 0, so it gets its own buffer.
buffer_ports -inputs -buffer_cell sg13g2_buf_4
insert_buffer -net test_mode -buffer_cell sg13g2_buf_4 -buffer_name input_test_mode -net_name test_mode_buffered

# Place globally
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -pad_left 1 -pad_right 1
estimate_parasitics -placement
write_db $stage_dir/4_place_global.odb

# Stitch the scan chains along the placement
set ::scan_procedures_only 1
source $script_dir/scan.tcl
stitch_scan_chains $::env(SCAN_CHAINS) $stage_dir/scan_chains.txt

# Estimate again, because the stitching edits the database behind the estimator
estimate_parasitics -placement

# Buffer the scan inputs
# They had no load when the inputs were buffered, so each gets its buffer at its
# pin now.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^scan_in\[(\d+)\]$} $name -> index]} continue
  set box [$bterm getBBox]
  set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  insert_buffer -net [sta::find_net $name] -buffer_cell sg13g2_buf_4 -location $location \
    -buffer_name input_scan_in_$index -net_name scan_in_${index}_buffered
}
estimate_parasitics -placement

# Buffer the SRAM outputs whose load can exceed the pins' limit
# The SRAM outputs may drive 64 fF at the slow corner. Run 5's track table drove
# 67.8 fF from A_DOUT[34] after routing, where placement had estimated less, since
# the routed wire ran 1.5 to 2 times the placed span. Every output whose estimate
# from the span of its pins (at sign-off's Metal3 capacitance, slow corner, and the
# load pins) passes half the limit gets a buffer at its pin.
set sram_buffered 0
set wire_cap_per_um [expr {1.12 * 0.186}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set xs {}
    set ys {}
    set pin_cap 0.0
    foreach load [$net getITerms] {
      lassign [$load getAvgXY] ok x y
      if {!$ok} {
        lassign [[$load getInst] getLocation] x y
      }
      lappend xs $x
      lappend ys $y
      if {$load ne $iterm} {
        set pin_cap [expr {$pin_cap + 3.0}]
      }
    }
    if {[llength $xs] < 2} continue
    set span [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    set load_ff [expr {$span * $wire_cap_per_um + $pin_cap}]
    if {$load_ff <= 32.0} continue
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    lassign [$iterm getAvgXY] ok x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set safe [string map {/ _ . _ \\ {} [ {} ] {}} $pin_name]
    insert_buffer -net [sta::find_net [$net getName]] -buffer_cell sg13g2_buf_4 -location $location \
      -buffer_name ${safe}_out -net_name ${safe}_out_net
    incr sram_buffered
  }
}
puts "place: $sram_buffered SRAM outputs buffered at their pins"
estimate_parasitics -placement

# Remove chains of rebuffer cells
# repair_timing can string dozens of unit buffers on one net and then fail on
# that path. The chains are removed by name, never with an empty list, which
# would make remove_buffers strip every buffer.
proc remove_rebuffer_chains {} {
  set block [ord::get_db_block]
  set chain {}
  foreach inst [$block getInsts] {
    if {![string match *rebuffer* [$inst getName]]} continue
    set input [[$inst findITerm A] getNet]
    set driver ""
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set loads [lsearch -all -inline -not [[[$inst getFirstOutput] getNet] getITerms] [$inst getFirstOutput]]
    set next_rebuffer [expr {[llength $loads] == 1 && [string match *rebuffer* [[[lindex $loads 0] getInst] getName]]}]
    if {$next_rebuffer || ($driver ne "" && [string match *rebuffer* [$driver getName]])} {
      lappend chain [get_cells [$inst getName]]
    }
  }
  puts "place: [llength $chain] buffers in rebuffer chains"
  if {[llength $chain] > 0} {
    remove_buffers {*}$chain
  }
}

# Buffer the outputs and repair slew, capacitance, fanout and setup
buffer_ports -outputs -buffer_cell sg13g2_buf_4
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
remove_rebuffer_chains

# Fence the slices and place in detail
# A slice register that repair sized past its column is sized to fit
# (slice_sizes.tcl), and the later repairs buffer its loads instead.
source $script_dir/slice_sizes.tcl
set slice_entries {}
foreach fence $slice_fences {
  lassign [lindex $fence 1] left bottom right top
  foreach inst [lindex $fence 2] {
    lappend slice_entries [list $inst $left $right]
  }
}
fit_slice_registers $slice_entries
fence_slices $slice_fences
detailed_placement
optimize_mirroring

# Repair setup again on the legal placement, without new buffers
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_buffering
remove_rebuffer_chains
fit_fenced_registers
detailed_placement
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Report placed timing at the slow corner
estimate_parasitics -placement
set report_file $stage_dir/place_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -format summary > $report_file
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew capacitance fanout} -digits 3 >> $report_file
report_checks -path_delay min -scenes fast -group_path_count 5 -format summary >> $report_file
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $stage_dir/4_place.odb
write_def $stage_dir/4_place.def

# Dump the outlines for the layout picture
set dump [open $stage_dir/4_place.shapes w]
proc dump_box {dump kind box} {
  puts $dump [format "%s %.2f %.2f %.2f %.2f" $kind [ord::dbu_to_microns [$box xMin]] \
    [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
dump_box $dump die [$block getDieArea]
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    dump_box $dump slice $box
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dump_box $dump macro [$inst getBBox]
  } elseif {[$inst getGroup] ne "NULL"} {
    dump_box $dump register [$inst getBBox]
  } else {
    dump_box $dump cell [$inst getBBox]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set x [ord::dbu_to_microns [$box xCenter]]
    set y [ord::dbu_to_microns [$box yCenter]]
    puts $dump [format "pin %.2f %.2f %.2f %.2f" [expr {$x - 3}] [expr {$y - 3}] [expr {$x + 3}] [expr {$y + 3}]]
  }
}
set core [$block getCoreArea]
set middle [expr {0.5 * [ord::dbu_to_microns [expr {[$core yMin] + [$core yMax]}]]}]
puts $dump [format "corridor %.2f %.2f %.2f %.2f" [ord::dbu_to_microns [$core xMin]] \
  [expr {$middle - 0.5 * $::env(HIT_CORRIDOR)}] [ord::dbu_to_microns [$core xMax]] [expr {$middle + 0.5 * $::env(HIT_CORRIDOR)}]]
close $dump
