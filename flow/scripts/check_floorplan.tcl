# Floorplan and scan checks

set stage_dir $::env(STAGE_DIR)
set placed_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$stage_dir/4_place.odb"}]
set entry_db [expr {[info exists ::env(CHECK_ENTRY_DB)] ? $::env(CHECK_ENTRY_DB) : "$stage_dir/3_pdn.odb"}]
set failures 0

# Print one check and count a miss
proc result {ok name detail} {
  global failures
  if {$ok} {
    puts [format "PASS %-28s %s" $name $detail]
  } else {
    puts [format "FAIL %-28s %s" $name $detail]
    incr failures
  }
}

# Convert and compare boxes in microns
proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc box_of {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Read the placed design
if {[catch {
  read_db $placed_db
  source [file join [file dirname [info script]] corners.tcl]
  read_sdc $::env(SDC_FILE)
} message]} {
  result 0 read "cannot read $placed_db: $message"
  exit 1
}

# Measure the utilization as the cells enter placement
if {[catch {
  set entry [odb::dbDatabase_create]
  odb::read_db $entry $entry_db
  set entry_block [[$entry getChip] getBlock]
  set cell_area 0.0
  foreach inst [$entry_block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set entry_core [$entry_block getCoreArea]
  set core_area [expr {[um [$entry_core dx]] * [um [$entry_core dy]]}]
  set utilization [expr {100.0 * $cell_area / $core_area}]
  set target $::env(CORE_UTILIZATION)
  result [expr {abs($utilization - $target) <= 0.5}] utilization \
    [format "%.2f%% of the core before placement, target %s%% +-0.5" $utilization $target]
  odb::dbDatabase_destroy $entry
} message]} {
  result 0 utilization "cannot run: $message"
}

set block [ord::get_db_block]
set die [box_of [$block getDieArea]]
set core [box_of [$block getCoreArea]]
lassign $die die_left die_bottom die_right die_top
lassign $core core_left core_bottom core_right core_top
set middle [expr {0.5 * ($core_bottom + $core_top)}]
set corridor [list $core_left [expr {$middle - 0.5 * $::env(HIT_CORRIDOR)}] \
  $core_right [expr {$middle + 0.5 * $::env(HIT_CORRIDOR)}]]
set corridor_bottom [lindex $corridor 1]
set corridor_top [lindex $corridor 3]
set halo $::env(MACRO_HALO)

# Check the frozen outline
if {$::env(DIE_WIDTH) ne ""} {
  result [expr {abs($die_right - $die_left - $::env(DIE_WIDTH)) < 0.005 && abs($die_top - $die_bottom - $::env(DIE_HEIGHT)) < 0.005}] \
    outline [format "%.2f x %.2f um, frozen %s x %s um" [expr {$die_right - $die_left}] [expr {$die_top - $die_bottom}] \
    $::env(DIE_WIDTH) $::env(DIE_HEIGHT)]
}

# Check the die ratio
set ratio [expr {double([[$block getDieArea] dx]) / [[$block getDieArea] dy]}]
result [expr {abs($ratio - $::env(DIE_ASPECT_RATIO)) < 1e-9}] die_ratio \
  [format "%.6f (%.2f x %.2f um)" $ratio [expr {$die_right - $die_left}] [expr {$die_top - $die_bottom}]]

# Check the macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
result [expr {[llength $macros] == 5}] macro_count "[llength $macros] SRAMs"
set north_macros {}
set south_macros {}
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set box [box_of [$inst getBBox]]
  lassign $box x1 y1 x2 y2
  set orient [$inst getOrient]
  set inside [expr {$x1 >= $core_left && $y1 >= $core_bottom && $x2 <= $core_right && $y2 <= $core_top}]
  if {[regexp {g_lane\\?\[(\d+)\\?\]} $name -> lane]} {
    if {$lane == 1} {
      set ok [expr {$orient eq "R0" && abs($y2 - $core_top) < 0.01}]
      lappend north_macros $box
      set expected "R0 on the north edge"
    } else {
      set ok [expr {$orient eq "MX" && abs($y1 - $core_bottom) < 0.01}]
      lappend south_macros $box
      set expected "MX on the south edge"
    }
    if {[string match *_1P_512x64_* $master]} {
      set ok [expr {$ok && abs($x1 - $core_left) < 0.5}]
      append expected ", west"
    } else {
      set ok [expr {$ok && abs($x2 - $core_right) < 0.5}]
      append expected ", east"
    }
  } elseif {$::env(TABLE_PLACE) eq "west"} {
    set ok [expr {$orient eq "R90" && $x1 - $core_left < $halo}]
    set expected "R90 on the west edge"
  } else {
    set ok [expr {$orient eq "MX" && $y2 + $halo <= $corridor_bottom + 0.01}]
    set expected "MX south of the corridor"
  }
  set label [string map {\\ {}} $name]
  result [expr {$ok && $inside}] "macro $label" [format "%s at %.2f %.2f, expected %s" $orient $x1 $y1 $expected]
  # An upright table on the west edge is where the corridor begins
  if {$::env(TABLE_PLACE) eq "west" && ![regexp {g_lane} $name]} {
    set corridor [lreplace $corridor 0 0 [expr {$x2 + $halo}]]
    result [expr {$x2 + $halo < $core_left + 150.0}] "corridor $label" \
      [format "west of the corridor, which starts at %.2f um" [lindex $corridor 0]]
  } else {
    result [expr {![overlaps $box $corridor]}] "corridor $label" "clear of the corridor"
  }
}

# Check the halos and the corridor
set halo_boxes {}
foreach inst $macros {
  lassign [box_of [$inst getBBox]] x1 y1 x2 y2
  lappend halo_boxes [list [expr {$x1 - $halo + 0.01}] [expr {$y1 - $halo + 0.01}] \
    [expr {$x2 + $halo - 0.01}] [expr {$y2 + $halo - 0.01}]]
}
set intruders 0
set unplaced 0
foreach inst $macros {
  foreach other $macros {
    if {$inst ne $other && [overlaps [box_of [$inst getBBox]] [box_of [$other getBBox]]]} {
      incr intruders
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set box [box_of [$inst getBBox]]
  foreach halo_box $halo_boxes {
    if {[overlaps $box $halo_box]} {
      incr intruders
      if {$intruders <= 3} {
        puts "  [$inst getName] lies in a macro halo"
      }
    }
  }
}
result [expr {$intruders == 0 && $unplaced == 0}] keep_outs "$intruders cells in macro halos or overlapping macros, $unplaced unplaced"
set crossing 0
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    if {[overlaps [box_of $box] $corridor]} {
      incr crossing
    }
  }
}
result [expr {$crossing == 0 && [llength [$block getRegions]] > 0}] corridor_slices \
  "[llength [$block getRegions]] slices, $crossing in the corridor [format {%.2f to %.2f} $corridor_bottom $corridor_top]"

# Check the pins
proc pin_info {bterm} {
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  return [list [[$box getTechLayer] getName] [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc side_of {x y} {
  global die_left die_bottom die_right die_top
  if {abs($x - $die_left) < 2.0} { return west }
  if {abs($x - $die_right) < 2.0} { return east }
  if {abs($y - $die_bottom) < 2.0} { return south }
  if {abs($y - $die_top) < 2.0} { return north }
  return inside
}

proc gap_of {boxes} {
  set boxes [lsort -real -index 0 $boxes]
  return [list [lindex $boxes 0 2] [lindex $boxes 1 0]]
}

set north_gap [gap_of $north_macros]
set south_gap [gap_of $south_macros]
set pin_rules {
  {hit_in_*}      west  corridor {Metal3 Metal5}
  {hit_out_*}     east  corridor {Metal3 Metal5}
  {s_axis_*}      west  below    {Metal3}
  {m_axis_*}      north gap      {Metal4}
  {s_axil_*}      south gap      {Metal4}
  {clk lite_clk rst_n lite_rst_n} south gap {Metal4}
  {scan_* test_mode} south gap   {Metal4}
}
set checked 0
foreach {patterns side span layers} $pin_rules {
  set bad {}
  set pins {}
  foreach pattern $patterns {
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend pins [list [$bterm getName] {*}[pin_info $bterm]]
      }
    }
  }
  foreach pin $pins {
    lassign $pin name layer x y
    set ok [expr {[side_of $x $y] eq $side && $layer in $layers}]
    switch $span {
      corridor { set ok [expr {$ok && $y > $corridor_bottom && $y < $corridor_top}] }
      below { set ok [expr {$ok && $y < $corridor_bottom}] }
      gap {
        set gap [expr {$side eq "north" ? $north_gap : $south_gap}]
        set ok [expr {$ok && $x > [lindex $gap 0] && $x < [lindex $gap 1]}]
      }
    }
    if {!$ok} {
      lappend bad "$name ($layer [format {%.2f %.2f} $x $y])"
    }
  }

  # Alternate the corridor layers between neighbouring pins
  if {$span eq "corridor"} {
    set previous ""
    foreach pin [lsort -real -index 3 $pins] {
      if {[lindex $pin 1] eq $previous} {
        lappend bad "[lindex $pin 0] repeats [lindex $pin 1]"
      }
      set previous [lindex $pin 1]
    }
  }
  incr checked [llength $pins]
  result [expr {[llength $bad] == 0 && [llength $pins] > 0}] "pins $patterns" \
    "[llength $pins] on the $side edge ($span, [join $layers /]) [lrange $bad 0 2]"
}

# Count the signal pins against the rules and check the supply pins
set signal_pins 0
set supply_pins 0
set supply_ok 1
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        incr supply_pins
        if {[[$box getTechLayer] getName] ne "TopMetal1"} {
          set supply_ok 0
        }
      }
    }
  } else {
    incr signal_pins
  }
}
result [expr {$checked == $signal_pins}] pins_all "$checked of $signal_pins signal pins have a rule"
result [expr {$supply_ok && $supply_pins > 0}] supply_pins "$supply_pins supply pin shapes, all on TopMetal1 straps"

# Check the routing layers and the grid
# Metal5 straps run over the SRAMs only. The via stacks from Metal1 to the
# TopMetal1 straps leave short Metal5 pads, which are not straps.
set layers_ok [expr {$::env(MAX_ROUTING_LAYER) eq "Metal5" && $::env(MIN_ROUTING_LAYER) in {Metal1 Metal2}}]
result $layers_ok routing_layers "signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
set top_metal2 0
set metal5_outside 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer eq "NULL"} continue
      if {[$layer getName] eq "TopMetal2"} {
        incr top_metal2
      }
      if {[$layer getName] eq "Metal5" && ![$wire isVia] && max([$wire getDX], [$wire getDY]) > [ord::microns_to_dbu 10.0]} {
        set over 0
        foreach halo_box $halo_boxes {
          if {[overlaps [box_of $wire] $halo_box]} {
            set over 1
          }
        }
        if {!$over} {
          incr metal5_outside
        }
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "TopMetal2"} {
        incr top_metal2
      }
    }
  }
}
result [expr {$top_metal2 == 0}] no_topmetal2 "$top_metal2 shapes or pins on TopMetal2"
result [expr {$metal5_outside == 0}] metal5_over_srams "$metal5_outside Metal5 straps outside the SRAMs"

# Check the scan chains
# Each chain is followed from its scan_in port through the SCD pins, across any
# repair buffers, to its scan_out port, and each flip-flop's clock comes from the timer.
proc sinks_of {net} {
  set sinks {}
  set bterms {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      lappend bterms [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        lappend pending [[$inst getFirstOutput] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend sinks $inst
      }
    }
  }
  return [list $sinks $bterms]
}

set scan_total 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr scan_total
  }
}
set chained 0
set chain_count $::env(SCAN_CHAINS)
for {set index 0} {$index < $chain_count} {incr index} {
  set problems {}
  set clocks {}
  set length 0
  set port [$block findBTerm "scan_in\[$index\]"]
  lassign [sinks_of [$port getNet]] sinks bterms
  set last ""
  while {[llength $sinks] == 1 && $length <= $scan_total} {
    set inst [lindex $sinks 0]
    incr length
    set name [$inst getName]
    foreach clock [get_property [get_pins -of_objects [get_cells $name] -filter "name == CLK"] clocks] {
      dict set clocks [get_name $clock] 1
    }
    set last $inst
    lassign [sinks_of [[$inst findITerm Q] getNet]] sinks bterms
  }
  if {[llength $sinks] > 1} {
    lappend problems "splits after [$last getName]"
  }
  if {"scan_out\[$index\]" ni $bterms} {
    lappend problems "does not reach scan_out\[$index\]"
  }
  if {$last ne "" && [string match *sync_first* [$last getName]]} {
    lappend problems "ends on a synchroniser's first stage"
  }
  if {[dict size $clocks] != 1} {
    lappend problems "clocks [dict keys $clocks]"
  }
  incr chained $length
  result [expr {[llength $problems] == 0 && $length > 0}] "scan_chain $index" \
    "$length flip-flops on [join [dict keys $clocks] ,] [join $problems {, }]"
}
result [expr {$chained == $scan_total}] scan_coverage "$chained of $scan_total scan flip-flops on the chains"

# Check the slice plan
set plan_file $stage_dir/slice_plan.txt
if {[catch {
  set plan [open $plan_file]
  set outside 0
  set registers 0
  while {[gets $plan line] >= 0} {
    if {[string match "#*" $line]} continue
    if {[regexp {^slice (\S+) \d+ \S+ \d+ (\S+) (\S+) (\S+) (\S+)} $line -> slice x1 y1 x2 y2]} {
      set slice_box [list [expr {$x1 - 0.001}] [expr {$y1 - 0.001}] [expr {$x2 + 0.001}] [expr {$y2 + 0.001}]]
      continue
    }
    set inst [$block findInst [string trim $line]]
    incr registers
    if {$inst eq "NULL"} {
      incr outside
      continue
    }
    lassign [box_of [$inst getBBox]] x1 y1 x2 y2
    lassign $slice_box sx1 sy1 sx2 sy2
    if {$x1 < $sx1 || $y1 < $sy1 || $x2 > $sx2 || $y2 > $sy2} {
      incr outside
    }
  }
  close $plan
  result [expr {$outside == 0 && $registers > 0}] slice_plan "$registers registers, $outside outside their slice"
} message]} {
  result 0 slice_plan "cannot run: $message"
}

# Give the verdict
if {$failures > 0} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
