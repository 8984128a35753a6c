# Slice plan

# Registers of each lane by slice kind and tier, as paths inside the lane with the bit index removed
# Tiers stack away from the macro with a band for logic after each: the update
# path's data, bypass and write registers next to the data pins, then the log
# inputs, the log pipeline and the delta sums.
set slice_tiers {
  accumulator {
    {{u_update\.\w+_data}}
    {{log_mu_input} {log_alt_input\[\d+\]}}
    {{u_log_mu\.\w+} {g_log\[\d+\]\.u_log\.\w+}}
    {{delta\[\d+\]} {delta_sum\[\d+\]}}
  }
  list {
    {{list_data}}
  }
}

# Data pins that each kind of slice lines up with
set slice_macros {
  accumulator {RM_IHPSG13_2P_512x32_c2_bm_bist A_DOUT}
  list {RM_IHPSG13_1P_512x64_c2_bm_bist A_DOUT}
}

set block [ord::get_db_block]
set halo $::env(MACRO_HALO)
set core [$block getCoreArea]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set gap_rows [expr {int(round($::env(SLICE_GAP) / $row_height))}]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set middle [expr {0.5 * ($core_bottom + [ord::dbu_to_microns [$core yMax]])}]
set corridor_bottom [expr {$middle - 0.5 * $::env(HIT_CORRIDOR)}]
set corridor_top [expr {$middle + 0.5 * $::env(HIT_CORRIDOR)}]

# Collect the slice registers by lane, kind, bit and tier
# Only flip-flops count. The tie cells beside them carry similar names.
set members {}
set flop_width 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm CLK] eq "NULL" || [$master findMTerm Q] eq "NULL"} continue
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^g_lane\[(\d+)\]\.u_lane/(.+)\[(\d+)\]\$_} $name -> lane path bit]} continue
  dict for {kind tiers} $slice_tiers {
    set order 0
    for {set tier 0} {$tier < [llength $tiers]} {incr tier} {
      foreach pattern [lindex $tiers $tier] {
        if {[regexp "^${pattern}\$" $path]} {
          dict lappend members [list $lane $kind $bit $tier] [list $order $name $inst]
          set flop_width [expr {max($flop_width, [ord::dbu_to_microns [$master getWidth]])}]
        }
        incr order
      }
    }
  }
}
puts "slices: [dict size $members] slices, widest register $flop_width um"

# Look up the registers of one slice in stacking order
proc slice_insts {members key} {
  if {![dict exists $members $key]} {
    return {}
  }
  set insts {}
  foreach entry [lsort -index 0 -integer [lsort -index 1 -dictionary [dict get $members $key]]] {
    lappend insts [lindex $entry 2]
  }
  return $insts
}

# Count the rows of a slice with its logic bands
# A deep tier is cut into chunks of SLICE_CHUNK registers with SLICE_CHUNK_GAP
# rows of logic after each. Without them, the log pipeline's registers formed a
# solid block 40 rows deep, its logic had to sit outside, and global routing sent
# the wires in and out of the block around half the die.
proc slice_rows {registers} {
  if {$registers == 0} {
    return 0
  }
  return [expr {$registers + $::env(SLICE_CHUNK_GAP) * (($registers - 1) / $::env(SLICE_CHUNK))}]
}

# Snap a position to the site or row grid
proc snap_x {x} {
  return [expr {0.48 * round($x / 0.48)}]
}

proc snap_y {y bottom height direction} {
  set rows [expr {($y - $bottom) / $height}]
  set rows [expr {$direction > 0 ? ceil($rows - 1e-6) : floor($rows + 1e-6)}]
  return [expr {$bottom + $height * $rows}]
}

# Build and fill the slices beside each macro's data pins
# Each slice is a column one register wide, centred on its data pin, holding
# one register to a row. A register is wider than the list's pin pitch, so
# neighbouring list bits take alternate bands, each two pitches wide. Every
# band of a tier is as deep as its fullest slice, so the logic bands between
# tiers run straight across the macro. The registers are placed here and fixed,
# and global placement then fits the logic around them.
set slice_fences {}
set plan [open $::env(STAGE_DIR)/slice_plan.txt w]
puts $plan "# slice lane kind bit x1 y1 x2 y2 (um), then its registers"
set register_count 0
foreach macro [$block getInsts] {
  set master [$macro getMaster]
  if {![$master isBlock]} continue
  if {![regexp {g_lane\\?\[(\d+)\\?\]} [$macro getName] -> lane]} continue
  dict for {kind entry} $slice_macros {
    lassign $entry macro_name pin_name
    if {[$master getName] ne $macro_name} continue
    set tiers [llength [dict get $slice_tiers $kind]]

    # Find the data pins in bit order and the side that faces the core
    set pin_x {}
    set bit 0
    while {[set iterm [$macro findITerm "$pin_name\[$bit\]"]] ne "NULL"} {
      set box [$iterm getBBox]
      lappend pin_x [ord::dbu_to_microns [$box xCenter]]
      set pin_y [ord::dbu_to_microns [$box yCenter]]
      incr bit
    }
    set macro_box [$macro getBBox]
    set macro_bottom [ord::dbu_to_microns [$macro_box yMin]]
    set macro_top [ord::dbu_to_microns [$macro_box yMax]]
    if {$pin_y < 0.5 * ($macro_bottom + $macro_top)} {
      set direction -1
      set start [snap_y [expr {$macro_bottom - $halo}] $core_bottom $row_height -1]
    } else {
      set direction 1
      set start [snap_y [expr {$macro_top + $halo}] $core_bottom $row_height 1]
    }
    set bits [llength $pin_x]
    set pitch [expr {([lindex $pin_x end] - [lindex $pin_x 0]) / ($bits - 1)}]
    set bands [expr {int(ceil($flop_width / $pitch))}]

    # Size each band of each tier by its fullest slice
    set depth {}
    for {set tier 0} {$tier < $tiers} {incr tier} {
      for {set band 0} {$band < $bands} {incr band} {
        dict set depth $tier $band 0
      }
      for {set bit 0} {$bit < $bits} {incr bit} {
        set rows [slice_rows [llength [slice_insts $members [list $lane $kind $bit $tier]]]]
        set band [expr {$bit % $bands}]
        if {$rows > [dict get $depth $tier $band]} {
          dict set depth $tier $band $rows
        }
      }
    }

    for {set bit 0} {$bit < $bits} {incr bit} {
      set band [expr {$bit % $bands}]
      set x [lindex $pin_x $bit]

      # Place the column edges midway to the neighbours in the same band
      if {$bit >= $bands} {
        set left [snap_x [expr {0.5 * ([lindex $pin_x [expr {$bit - $bands}]] + $x)}]]
      } else {
        set left [snap_x [expr {$x - 0.5 * $bands * $pitch}]]
      }
      if {$bit + $bands < $bits} {
        set right [snap_x [expr {0.5 * ($x + [lindex $pin_x [expr {$bit + $bands}]])}]]
      } else {
        set right [snap_x [expr {$x + 0.5 * $bands * $pitch}]]
      }
      if {$right - $left < $flop_width} {
        error "slices: lane $lane $kind bit $bit is narrower than a register"
      }

      # Stack the tiers, with a logic band after each
      set offset 0
      for {set tier 0} {$tier < $tiers} {incr tier} {
        set tier_offset $offset
        for {set inner 0} {$inner < $band} {incr inner} {
          incr tier_offset [dict get $depth $tier $inner]
        }
        for {set inner 0} {$inner < $bands} {incr inner} {
          incr offset [dict get $depth $tier $inner]
        }
        incr offset $gap_rows

        set insts [slice_insts $members [list $lane $kind $bit $tier]]
        set chunk_size $::env(SLICE_CHUNK)
        set chunk_count [expr {([llength $insts] + $chunk_size - 1) / $chunk_size}]
        for {set chunk 0} {$chunk < $chunk_count} {incr chunk} {
          set chunk_insts [lrange $insts [expr {$chunk * $chunk_size}] [expr {($chunk + 1) * $chunk_size - 1}]]
          set chunk_offset [expr {$tier_offset + $chunk * ($chunk_size + $::env(SLICE_CHUNK_GAP))}]
          set near [expr {$start + $direction * $chunk_offset * $row_height}]
          set far [expr {$near + $direction * [llength $chunk_insts] * $row_height}]
          set bottom [expr {min($near, $far)}]
          set top [expr {max($near, $far)}]
          if {$top > $corridor_bottom && $bottom < $corridor_top} {
            error "slices: lane $lane $kind bit $bit reaches into the hit corridor"
          }

          # Block the column until the fence is made
          set name "slice_${kind}_${lane}_${bit}_${tier}"
          if {$chunk_count > 1} {
            append name "_$chunk"
          }
          set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $left] [ord::microns_to_dbu $bottom] \
            [ord::microns_to_dbu $right] [ord::microns_to_dbu $top]]
          lappend slice_fences [list $name [list $left $bottom $right $top] $chunk_insts $blockage]
          puts $plan [format "slice %s %d %s %d %.2f %.2f %.2f %.2f" $name $lane $kind $bit $left $bottom $right $top]

          # Stack the registers one to a row, centred in the column
          set row 0
          foreach inst $chunk_insts {
            set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
            set x [expr {$left + 0.48 * floor(($right - $left - $width) / 0.96)}]
            set y [expr {$near + $direction * $row * $row_height - ($direction < 0 ? $row_height : 0)}]
            set y_dbu [ord::microns_to_dbu $y]
            foreach candidate [$block getRows] {
              if {[[$candidate getBBox] yMin] == $y_dbu} {
                $inst setOrient [$candidate getOrient]
              }
            }
            $inst setLocation [ord::microns_to_dbu $x] $y_dbu
            $inst setPlacementStatus FIRM
            puts $plan "  [$inst getName]"
            incr register_count
            incr row
          }
        }
      }
    }
  }
}
close $plan
puts "slices: $register_count registers in [llength $slice_fences] slices"

# Fence each slice
# Global placement treats every region as a placement domain of its own, so the
# columns are held by placement blockages until the logic is placed, and the
# fences replace them ahead of detailed placement. Timing repair may have
# resized a register, so each is centred in its column again.
proc fence_slices {slice_fences} {
  set block [ord::get_db_block]
  foreach fence $slice_fences {
    lassign $fence name box insts blockage
    odb::dbBlockage_destroy $blockage
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    lassign $box left bottom right top
    odb::dbBox_create $region [ord::microns_to_dbu $left] [ord::microns_to_dbu $bottom] \
      [ord::microns_to_dbu $right] [ord::microns_to_dbu $top]
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
      $group addInst $inst
      set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
      if {$width > $right - $left} {
        error "slices: [$inst getName] is wider than its column"
      }
      set x [expr {$left + 0.48 * floor(($right - $left - $width) / 0.96)}]
      # A FIRM instance cannot move, so a resized one is freed for the move
      set status [$inst getPlacementStatus]
      $inst setPlacementStatus PLACED
      $inst setLocation [ord::microns_to_dbu $x] [lindex [$inst getLocation] 1]
      $inst setPlacementStatus $status
    }
  }
  puts "slices: [llength $slice_fences] fences"
}
