# Clock tree and utilization figures

set stage_dir $::env(STAGE_DIR)
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : ""}]
set database [expr {[info exists ::env(MEASURE_DB)] ? $::env(MEASURE_DB) : "$stage_dir/8_final.odb"}]
set parasitics [expr {[info exists ::env(MEASURE_SPEF)] ? $::env(MEASURE_SPEF) : "[file rootname $database].spef"}]
set report_file [expr {[info exists ::env(MEASURE_REPORT)] ? $::env(MEASURE_REPORT) : \
  "[file dirname $database]/measure_$corner.txt"}]

# Stop on a figure that cannot be measured
proc fail {message} {
  puts "measure: FAIL $message"
  exit 1
}

# Load one corner alone
switch $corner {
  slow { set libs $::env(SLOW_LIB_FILES) }
  fast { set libs $::env(FAST_LIB_FILES) }
  default { fail "VIEW_CORNER must be slow or fast, not '$corner'" }
}
foreach file [list $database $parasitics {*}$libs] {
  if {![file isfile $file]} {
    fail "$file not found"
  }
}
if {[catch {
  define_corners $corner
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
  read_db $database
  read_spef $parasitics
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
} message]} {
  fail "cannot load the design: $message"
}
puts "measure: $corner corner, $database with [file tail $parasitics]"

# Start the report
set lines {}
lappend lines "$::env(DESIGN_NAME), $corner corner"
lappend lines "Database $database"
lappend lines "Parasitics $parasitics"
lappend lines ""

# Measure the arrival of each clock at its registers
# SRAM clock pins are listed apart and stay out of the register figures.
lappend lines "Clock arrival at the register clock pins (ns)"
lappend lines "Late arrival of the active edge, propagated clocks, derates of the SDC"
lappend lines [format "%-9s %9s %6s %7s %7s %7s %7s" clock period pins min mean max skew]
set sram_lines {}
set extremes {}
foreach clock_name {clk lite_clk} {
  set clock [get_clocks -quiet $clock_name]
  if {[llength $clock] == 0} {
    fail "no clock $clock_name in $::env(SDC_FILE)"
  }
  set period [get_property $clock period]
  set rising [all_registers -clock_pins -rise_clock $clock_name]
  set falling [all_registers -clock_pins -fall_clock $clock_name]
  set arrivals {}
  foreach {edge pins} [list rise $rising fall $falling] {
    foreach pin $pins {
      set name [get_full_name $pin]
      set arrival [get_property $pin arrival_max_$edge]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        fail "$name of $clock_name has no $edge arrival"
      }
      set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
      if {[$master isBlock]} {
        lappend sram_lines [format "%-9s %-48s %7.3f" $clock_name $name $arrival]
      } else {
        lappend arrivals [list $name $arrival]
      }
    }
  }
  set count [llength $arrivals]
  if {$count == 0} {
    fail "no register clock pins on $clock_name"
  }
  set arrivals [lsort -real -index 1 $arrivals]
  set sum 0.0
  foreach entry $arrivals {
    set sum [expr {$sum + [lindex $entry 1]}]
  }
  lassign [lindex $arrivals 0] first_name first
  lassign [lindex $arrivals end] last_name last
  set line [format "%-9s %9.5f %6d %7.3f %7.3f %7.3f %7.3f" $clock_name $period $count $first \
    [expr {$sum / $count}] $last [expr {$last - $first}]]
  lappend lines $line
  lappend extremes [format "%-9s earliest %7.3f %s" $clock_name $first $first_name]
  lappend extremes [format "%-9s latest   %7.3f %s" $clock_name $last $last_name]
  puts "measure: $line"
}
lappend lines ""
lappend lines {*}$extremes
lappend lines ""
if {[llength $sram_lines] == 0} {
  fail "no SRAM clock pin found on clk or lite_clk"
}
lappend lines "SRAM clock pins, not counted above (ns)"
lappend lines {*}$sram_lines
lappend lines ""

# Sum the cell areas by kind
# Fill and decap cells are LEF class CORE SPACER. The kit has no tap cells, but
# any well tap or end cap would be counted apart in the same way.
set cell_area {std 0 fill 0 tap 0 sram 0}
set cell_count {std 0 fill 0 tap 0 sram 0}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  switch -glob [$master getType] {
    CORE_SPACER { set kind fill }
    CORE_WELLTAP - ENDCAP* { set kind tap }
    BLOCK* { set kind sram }
    default { set kind std }
  }
  dict incr cell_count $kind
  dict set cell_area $kind [expr {[dict get $cell_area $kind] + \
    [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set core_box [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core_box dx]] * [ord::dbu_to_microns [$core_box dy]]}]
set std_area [dict get $cell_area std]
set sram_area [dict get $cell_area sram]
set open_area [expr {$core_area - $sram_area}]
if {$std_area <= 0 || $open_area <= 0} {
  fail "no standard cells or no core area left outside the SRAMs"
}
set without_srams [expr {100.0 * $std_area / $open_area}]
set with_srams [expr {100.0 * ($std_area + $sram_area) / $core_area}]

# Write the utilization
lappend lines "Utilization"
lappend lines [format "%-38s %8s %14s" kind cells "area (um2)"]
foreach {kind label} {std "standard cells" fill "fill cells, left out" tap "tap cells, left out" sram SRAMs} {
  lappend lines [format "%-38s %8d %14.1f" $label [dict get $cell_count $kind] [dict get $cell_area $kind]]
}
lappend lines [format "%-38s %8s %14.1f" "core" "" $core_area]
lappend lines [format "%-38s %8s %14.1f" "core outside the SRAMs" "" $open_area]
lappend lines [format "Standard cells over the core outside the SRAMs: %.2f%%" $without_srams]
lappend lines [format "Standard cells and SRAMs over the core: %.2f%%" $with_srams]
puts [format "measure: utilization %.2f%% without the SRAMs, %.2f%% with them" $without_srams $with_srams]

# Write the report
file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report [join $lines "\n"]
close $report
puts "measure: wrote $report_file"
