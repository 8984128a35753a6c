# Scan replacement and stitching

# Find the clock port behind a clock pin, through clock gates and buffers
proc scan_clock_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_slgcp_* { set net [[$inst findITerm CLK] getNet] }
      sg13g2_buf_* -
      sg13g2_inv_* { set net [[$inst findITerm A] getNet] }
      default { return "" }
    }
  }
  return ""
}

# Order elements along horizontal strips, alternating direction
# Each element is {x y names}. Strips of 40 um keep the hops between neighbours
# short while limiting the number of full-width returns.
proc scan_serpentine {elements} {
  set strip_height 40.0
  set keyed {}
  foreach element $elements {
    lassign $element x y
    set strip [expr {int($y / $strip_height)}]
    set key [expr {$strip % 2 ? -$x : $x}]
    lappend keyed [list $strip $key $element]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Replace every flip-flop by its scan twin
# This runs before the power grid, because scan_replace stops on IHP once the grid exists.
proc replace_scan_flops {} {
  set block [ord::get_db_block]
  scan_replace
  set plain 0
  set scanned 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match sg13g2_df* $name]} {
      incr plain
    } elseif {[string match sg13g2_sdf* $name]} {
      incr scanned
    }
  }
  puts "scan: $scanned scan flip-flops, $plain plain flip-flops"
  if {$plain > 0} {
    error "scan: $plain flip-flops were not replaced"
  }
}

# Stitch the chains by placement
# The lite_clk registers form the last chain and the clk registers are shared
# among the others. A synchroniser's first stage is kept next to its second, so
# no chain ends on a first stage and the first stage feeds its second stage only.
proc stitch_scan_chains {chain_count chain_file} {
  set block [ord::get_db_block]

  # Group the scan flip-flops by clock
  set domains {}
  set first_stages {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set clock [scan_clock_of [$inst findITerm CLK]]
    if {$clock eq ""} {
      error "scan: no clock port found for [$inst getName]"
    }
    dict lappend domains $clock $inst
    if {[string match *sync_first* [$inst getName]]} {
      lappend first_stages $inst
    }
  }
  dict for {clock insts} $domains {
    puts "scan: [llength $insts] flip-flops on $clock"
  }
  if {[dict size $domains] != 2 || ![dict exists $domains lite_clk] || ![dict exists $domains clk]} {
    error "scan: expected the clock domains clk and lite_clk, found [dict keys $domains]"
  }

  # Pair each synchroniser's first stage with its second
  set follower {}
  set paired {}
  foreach first $first_stages {
    set second ""
    foreach sink [[[$first findITerm Q] getNet] getITerms] {
      if {[[$sink getMTerm] getName] eq "D"} {
        set second [$sink getInst]
      }
    }
    if {$second eq ""} {
      error "scan: no second stage after [$first getName]"
    }
    dict set follower [$first getName] $second
    dict set paired [$second getName] 1
  }

  # Order each domain along the placement
  set ordered {}
  dict for {clock insts} $domains {
    set elements {}
    foreach inst $insts {
      if {[dict exists $paired [$inst getName]]} continue
      set members [list $inst]
      if {[dict exists $follower [$inst getName]]} {
        lappend members [dict get $follower [$inst getName]]
      }
      lassign [$inst getLocation] x y
      lappend elements [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $members]
    }
    dict set ordered $clock [scan_serpentine $elements]
  }

  # Cut the clk order into chains of nearly equal length
  set chains {}
  set clk_elements [dict get $ordered clk]
  set clk_chains [expr {$chain_count - 1}]
  set total 0
  foreach element $clk_elements {
    incr total [llength [lindex $element 2]]
  }
  set chain {}
  set length 0
  set done 0
  foreach element $clk_elements {
    lappend chain {*}[lindex $element 2]
    incr length [llength [lindex $element 2]]
    if {[llength $chains] < $clk_chains - 1 && $done + $length >= $total * ([llength $chains] + 1) / $clk_chains} {
      lappend chains [list clk $chain]
      incr done $length
      set chain {}
      set length 0
    }
  }
  lappend chains [list clk $chain]
  set chain {}
  foreach element [dict get $ordered lite_clk] {
    lappend chain {*}[lindex $element 2]
  }
  lappend chains [list lite_clk $chain]

  # Find the reset nets
  # They are the outputs of each reset synchroniser's last register and the
  # buffers and inverters behind them.
  set reset_nets {}
  foreach inst [$block getInsts] {
    set output [$inst findITerm Q]
    if {$output ne "NULL" && [string match {*reset_sync.rst$*} [$inst getName]]} {
      dict set reset_nets [[$output getNet] getName] 1
    }
  }
  set pending [dict keys $reset_nets]
  while {[llength $pending] > 0} {
    set net [$block findNet [lindex $pending 0]]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match {sg13g2_buf_*} [[$inst getMaster] getName]] && \
          ![string match {sg13g2_inv_*} [[$inst getMaster] getName]]} continue
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL" && ![dict exists $reset_nets [$output getName]]} {
        dict set reset_nets [$output getName] 1
        lappend pending [$output getName]
      }
    }
  }
  if {[dict size $reset_nets] == 0} {
    error "scan: no reset synchroniser found"
  }

  # Find the registers that the reset sets
  # Their data input comes from a gate that the reset controls, and their clock
  # passes no clock gate, which may stay closed in reset.
  set gates {sg13g2_and* sg13g2_nand* sg13g2_or* sg13g2_nor* sg13g2_a21oi* sg13g2_o21ai* sg13g2_a21o_* sg13g2_o21a_*}
  set reset_set {}
  foreach entry $chains {
    foreach inst [lindex $entry 1] {
      if {[string match *sync_* [$inst getName]]} continue
      set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
      set gated 0
      while {$driver ne "NULL"} {
        set clock_cell [$driver getInst]
        if {[string match sg13g2_slgcp_* [[$clock_cell getMaster] getName]]} {
          set gated 1
          break
        }
        set input [$clock_cell findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        set driver [[$input getNet] getFirstOutput]
      }
      if {$gated} continue
      set data_net [[$inst findITerm D] getNet]
      if {$data_net eq "NULL" || [$data_net getFirstOutput] eq "NULL"} continue
      set gate [[$data_net getFirstOutput] getInst]
      set controlled 0
      foreach pattern $gates {
        if {[string match $pattern [[$gate getMaster] getName]]} {
          set controlled 1
        }
      }
      if {!$controlled} continue
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [dict exists $reset_nets [[$iterm getNet] getName]]} {
          dict set reset_set [$inst getName] 1
        }
      }
    }
  }
  puts "scan: [dict size $reset_set] flip-flops set by the reset"

  # End every chain on one of them
  # scan_out is then known once the block leaves reset. A chain that holds none
  # takes the nearest one from another chain of its clock.
  set ends {}
  for {set index 0} {$index < [llength $chains]} {incr index} {
    set end ""
    foreach inst [lreverse [lindex $chains $index 1]] {
      if {[dict exists $reset_set [$inst getName]]} {
        set end $inst
        break
      }
    }
    lappend ends $end
  }
  for {set index 0} {$index < [llength $chains]} {incr index} {
    if {[lindex $ends $index] ne ""} continue
    lassign [lindex $chains $index] clock insts
    lassign [[lindex $insts end] getLocation] last_x last_y
    set best ""
    set best_distance inf
    for {set other 0} {$other < [llength $chains]} {incr other} {
      if {$other == $index || [lindex $chains $other 0] ne $clock} continue
      foreach inst [lindex $chains $other 1] {
        if {![dict exists $reset_set [$inst getName]] || $inst eq [lindex $ends $other]} continue
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $last_x) + abs($y - $last_y)}]
        if {$distance < $best_distance} {
          set best $inst
          set best_distance $distance
          set best_chain $other
        }
      }
    }
    if {$best eq ""} {
      error "scan: no register set by the reset for chain $index ($clock)"
    }
    set donor [lindex $chains $best_chain 1]
    set position [lsearch -exact $donor $best]
    lset chains $best_chain 1 [lreplace $donor $position $position]
    lset chains $index 1 [concat $insts [list $best]]
    lset ends $index $best
    puts [format "scan: chain %d ends on %s, taken from chain %d %.0f um away" $index [$best getName] \
      $best_chain [ord::dbu_to_microns $best_distance]]
  }
  set ended {}
  for {set index 0} {$index < [llength $chains]} {incr index} {
    lassign [lindex $chains $index] clock insts
    set end [lindex $ends $index]
    set position [lsearch -exact $insts $end]
    lappend ended [list $clock [concat [lreplace $insts $position $position] [list $end]]]
  }
  set chains $ended

  # Connect the scan enable, data and ports
  set scan_enable [[$block findBTerm scan_en] getNet]
  set report [open $chain_file w]
  set index 0
  foreach entry $chains {
    lassign $entry clock insts
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach inst $insts {
      [$inst findITerm SCE] connect $scan_enable
      [$inst findITerm SCD] connect $previous
      set previous [[$inst findITerm Q] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_q_[$inst getId]"]
        [$inst findITerm Q] connect $previous
      }
    }

    # Drive scan_out from the last flip-flop in place of its tie cell
    set port [$block findBTerm "scan_out\[$index\]"]
    set old_net [$port getNet]
    foreach iterm [$old_net getITerms] {
      if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    $port connect $previous
    if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
      odb::dbNet_destroy $old_net
    }

    puts "scan: chain $index on $clock, [llength $insts] flip-flops"
    puts $report "chain $index clock $clock length [llength $insts] in scan_in\[$index\] out scan_out\[$index\]"
    foreach inst $insts {
      puts $report "  [$inst getName]"
    }
    incr index
  }
  close $report
}

# Run the replacement stage
if {![info exists ::scan_procedures_only]} {
  set stage_dir $::env(STAGE_DIR)
  read_db $stage_dir/1_floorplan.odb
  source [file join [file dirname [info script]] corners.tcl]
  replace_scan_flops
  write_db $stage_dir/2_scan.odb
}
