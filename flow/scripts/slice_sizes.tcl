# Slice registers no wider than their columns
# A slice column is only as wide as the registers it stacks, so a register that
# repair sizes up can outgrow it: at a repair slew of 0.75 ns, repair_design sized
# lane 1's log_alt_input[0][26] past its column. Holding the registers
# dont-touch stopped repair_timing (RSZ-3006, no buffer before a held load), so
# after each repair a register that no longer fits takes the largest size of
# its cell that does, and the repairs that follow buffer its loads instead.

# Largest size of an instance's cell no wider than width_um, or "" if none fits
proc fitting_master {inst width_um} {
  set master [$inst getMaster]
  if {![regexp {^(.*_)([0-9]+)$} [$master getName] -> stem size]} {
    return ""
  }
  set best ""
  set best_size 0
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      if {![regexp "^[string map {. \\.} $stem](\[0-9\]+)\$" [$candidate getName] -> other]} continue
      if {$other > $size || $other <= $best_size} continue
      if {[ord::dbu_to_microns [$candidate getWidth]] > $width_um} continue
      set usable 1
      foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern [$candidate getName]]} {
          set usable 0
        }
      }
      if {$usable} {
        set best [$candidate getName]
        set best_size $other
      }
    }
  }
  return $best
}

# entries: {inst left_um right_um} for each slice register
proc fit_slice_registers {entries} {
  set fitted 0
  foreach entry $entries {
    lassign $entry inst left right
    set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    if {$width <= $right - $left} continue
    set smaller [fitting_master $inst [expr {$right - $left}]]
    if {$smaller eq ""} {
      error "slices: no size of [[$inst getMaster] getName] fits [$inst getName]'s column"
    }
    puts "slices: [$inst getName] from [[$inst getMaster] getName] to $smaller to fit its column"
    replace_cell [$inst getName] $smaller
    incr fitted
  }
  puts "slices: $fitted slice registers sized to fit their columns"
}

# The registers inside the slice fences, with their columns
proc fenced_registers {} {
  set entries {}
  foreach region [[ord::get_db_block] getRegions] {
    set boxes [$region getBoundaries]
    if {[llength $boxes] != 1} continue
    set box [lindex $boxes 0]
    set left [ord::dbu_to_microns [$box xMin]]
    set right [ord::dbu_to_microns [$box xMax]]
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        if {[[$inst getMaster] isSequential]} {
          lappend entries [list $inst $left $right]
        }
      }
    }
  }
  return $entries
}

proc fit_fenced_registers {} {
  set entries [fenced_registers]
  if {[llength $entries] == 0} {
    error "slices: no fenced slice registers"
  }
  fit_slice_registers $entries
}
