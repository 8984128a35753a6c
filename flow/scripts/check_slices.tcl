# Slice check

set stage_dir $::env(STAGE_DIR)
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$stage_dir/8_final.odb"}]
set plan_file [expr {[info exists ::env(SLICE_PLAN)] ? $::env(SLICE_PLAN) : "$stage_dir/slice_plan.txt"}]
set failures 0

# Print one check and count a miss
proc result {ok name detail} {
  global failures
  puts [format "%s %-16s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

# Print the verdict and stop
proc verdict {} {
  global failures
  if {$failures > 0} {
    puts "check_slices: $failures checks failed"
    exit 1
  }
  puts "check_slices: all checks passed"
  exit 0
}

# Test a cell against a box, both in microns
proc inside {cell box} {
  lassign $cell x1 y1 x2 y2
  lassign $box bx1 by1 bx2 by2
  return [expr {$x1 >= $bx1 - 0.001 && $y1 >= $by1 - 0.001 && $x2 <= $bx2 + 0.001 && $y2 <= $by2 + 0.001}]
}

proc box_of {box} {
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

proc cell_text {inst} {
  lassign [box_of [$inst getBBox]] x1 y1
  return [format "%s at %.2f %.2f" [$inst getName] $x1 $y1]
}

# Read the database
if {[catch {read_db $database} message]} {
  result 0 read "cannot read $database: $message"
  verdict
}
puts "check_slices: $database"
set block [ord::get_db_block]

# Read each slice from its region and group
# Every slice is an exclusive region with one box and one group. The clock tree
# stage adds its buffers in a slice to the slice's group, so only flip-flops
# (cells with CLK and Q pins) count as the slice's registers.
set slices {}
set malformed {}
set others {}
foreach region [$block getRegions] {
  set name [$region getName]
  set boxes {}
  foreach box [$region getBoundaries] {
    lappend boxes [box_of $box]
  }
  set members {}
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      set master [$inst getMaster]
      if {[$master findMTerm CLK] ne "NULL" && [$master findMTerm Q] ne "NULL"} {
        lappend members $inst
      } else {
        lappend others "[$inst getName] ([$master getName]) in $name"
      }
    }
  }
  if {[llength $boxes] != 1 || [llength [$region getGroups]] != 1 || [llength $members] == 0} {
    lappend malformed "$name ([llength $boxes] boxes, [llength [$region getGroups]] groups, [llength $members] registers)"
  }
  dict set slices $name [list [lindex $boxes 0] $members]
}
result [expr {[dict size $slices] > 0 && [llength $malformed] == 0}] slices \
  "[dict size $slices] slices in the database, [llength $malformed] malformed"
foreach line [lrange $malformed 0 2] {
  puts "  $line"
}
if {[llength $others] > 0} {
  puts "check_slices: [llength $others] other cells share the slice groups and are not checked, such as"
  foreach line [lrange $others 0 2] {
    puts "  $line"
  }
}

# Check every register against its own slice
set registers 0
set outside {}
dict for {name slice} $slices {
  lassign $slice box members
  foreach inst $members {
    incr registers
    if {![$inst isPlaced] || $box eq "" || ![inside [box_of [$inst getBBox]] $box]} {
      lappend outside "[cell_text $inst] outside $name [format {%.2f %.2f %.2f %.2f} {*}$box]"
    }
  }
}
result [expr {$registers > 0 && [llength $outside] == 0}] slice_registers \
  "$registers registers, [llength $outside] outside their slice"
foreach line [lrange $outside 0 9] {
  puts "  $line"
}

# Cross-check the slice plan
if {$plan_file eq ""} {
  puts "check_slices: no slice plan given, the slices come from the database alone"
  verdict
}
set plan_boxes {}
set plan_registers {}
set unparsed {}
set current ""
if {[catch {
  set file [open $plan_file]
  set number 0
  while {[gets $file line] >= 0} {
    incr number
    if {[regexp {^\s*(#|$)} $line]} continue
    if {[regexp {^slice (\S+) \d+ \S+ \d+ (\S+) (\S+) (\S+) (\S+)$} $line -> name x1 y1 x2 y2]
        && ![dict exists $plan_boxes $name]
        && [string is double -strict $x1] && [string is double -strict $y1]
        && [string is double -strict $x2] && [string is double -strict $y2]} {
      set current $name
      dict set plan_boxes $current [list $x1 $y1 $x2 $y2]
      dict set plan_registers $current {}
    } elseif {$current ne "" && [regexp {^\s+(\S+)$} $line -> register]} {
      dict lappend plan_registers $current $register
    } else {
      lappend unparsed "line $number: $line"
    }
  }
  close $file
} message]} {
  result 0 plan_read "cannot read $plan_file: $message"
  verdict
}
result [expr {[llength $unparsed] == 0 && [dict size $plan_boxes] > 0}] plan_read \
  "[dict size $plan_boxes] slices in $plan_file, [llength $unparsed] lines not understood"
foreach line [lrange $unparsed 0 2] {
  puts "  $line"
}

# Compare the slices and their boxes
set missing {}
set moved {}
dict for {name planned} $plan_boxes {
  if {![dict exists $slices $name]} {
    lappend missing $name
    continue
  }
  set actual [lindex [dict get $slices $name] 0]
  foreach a $planned b $actual {
    if {$b eq "" || abs($a - $b) > 0.006} {
      lappend moved "$name ($planned in the plan, $actual in the database)"
      break
    }
  }
}
set extra {}
foreach name [dict keys $slices] {
  if {![dict exists $plan_boxes $name]} {
    lappend extra $name
  }
}
result [expr {[llength $missing] + [llength $extra] + [llength $moved] == 0}] plan_slices \
  "[llength $missing] planned slices missing, [llength $extra] not planned, [llength $moved] with another box"
foreach line [concat [lrange $missing 0 2] [lrange $extra 0 2] [lrange $moved 0 2]] {
  puts "  $line"
}

# Compare the registers of each slice
set planned_count 0
set absent {}
set stray {}
set astray {}
dict for {name names} $plan_registers {
  set box [dict get $plan_boxes $name]
  set group {}
  if {[dict exists $slices $name]} {
    foreach inst [lindex [dict get $slices $name] 1] {
      dict set group [$inst getName] 1
    }
  }
  foreach register $names {
    incr planned_count
    set inst [$block findInst $register]
    if {$inst eq "NULL"} {
      lappend absent "$register of $name"
      continue
    }
    if {![dict exists $group $register]} {
      lappend stray "$register is planned in $name but not in its group"
    }
    dict unset group $register
    if {![$inst isPlaced] || ![inside [box_of [$inst getBBox]] $box]} {
      lappend astray "[cell_text $inst] outside planned $name"
    }
  }
  foreach register [dict keys $group] {
    lappend stray "$register is in the group of $name but not in the plan"
  }
}
result [expr {$planned_count > 0 && [llength $absent] + [llength $stray] + [llength $astray] == 0}] plan_registers \
  "$planned_count planned registers, [llength $absent] not in the database, [llength $stray] not in the group\
 that the plan gives, [llength $astray] outside their planned box"
foreach line [concat [lrange $absent 0 2] [lrange $stray 0 2] [lrange $astray 0 2]] {
  puts "  $line"
}

verdict
