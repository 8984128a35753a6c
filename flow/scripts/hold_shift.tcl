# Hold repair in shift mode
# The stages before repair hold in func mode, whose SDC leaves scan_en free. Shift
# mode also sets test_mode, which bypasses the reset synchronisers, and times the
# reset inputs, whose hold checks func mode drops. This session reads the shift
# mode's constraints alone and repairs hold against them at both corners. It
# reads HOLD_IN_DB and writes HOLD_OUT_DB. Placement estimates are used, so it runs
# before routing.

set stage_dir $::env(STAGE_DIR)
source [file join [file dirname [info script]] corners.tcl]
read_db $::env(HOLD_IN_DB)
source [file join [file dirname [info script]] wire_rc.tcl]
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] join_slices.tcl]

set block [ord::get_db_block]
estimate_parasitics -placement

proc report_shift {label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "hold_shift: %s, %s setup %.3f ns, hold %.3f ns (TNS %.3f)" $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
}

report_shift "before repair"
report_checks -path_delay min -corner fast -group_path_count 5 -format end
set count_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(HOLD_SETUP_MARGIN) -verbose
puts "hold_shift: [expr {[llength [$block getInsts]] - $count_before}] cells added"
join_slices
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_shift "after repair"
foreach corner {slow fast} {
  if {[sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]] < 0} {
    error "hold_shift: shift-mode hold still misses at the $corner corner"
  }
}
write_db $::env(HOLD_OUT_DB)
