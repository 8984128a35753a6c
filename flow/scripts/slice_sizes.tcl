# Slice registers keep their size through the repairs
# A slice column is only as wide as the registers it stacks, so a register that
# repair sizes up can outgrow it: at a repair slew of 0.5 ns, repair_design sized
# lane 0's log_alt_input[3][5] past its column and fence_slices stopped. While
# held, a register is left at its size and repair buffers its loads instead.

# The registers inside the slice fences, once the fences exist
proc fenced_registers {} {
  set insts {}
  foreach region [[ord::get_db_block] getRegions] {
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        if {[[$inst getMaster] isSequential]} {
          lappend insts $inst
        }
      }
    }
  }
  return $insts
}

proc hold_slice_sizes {insts held} {
  if {[llength $insts] == 0} {
    error "slices: no slice registers to [expr {$held ? "hold" : "free"}]"
  }
  foreach inst $insts {
    $inst setDoNotTouch $held
  }
  puts "slices: [llength $insts] slice registers [expr {$held ? "held at their size" : "free again"}]"
}
