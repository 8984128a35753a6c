# Let new cells that land in a slice join it
# Clock and repair buffers belong to no group, and the placer would push every
# one of them out of the exclusive slice fences, hundreds of um at times. A
# slice takes new cells only up to 85% of its area, so that it stays legal.
# Size down a slice register that repair sized past its column
source [file join [file dirname [info script]] slice_sizes.tcl]

proc join_slices {} {
  fit_fenced_registers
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
