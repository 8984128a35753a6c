# Clock tree

set stage_dir $::env(STAGE_DIR)
source [file join [file dirname [info script]] corners.tcl]
read_db $::env(PLACED_DB)
read_sdc $::env(SDC_FILE)
source [file join [file dirname [info script]] wire_rc.tcl]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

proc mean_latency {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Latencies of the port registers on one leaf buffer's net
proc leaf_latencies {buffer_name pins} {
  set net [[[ord::get_db_block] findInst $buffer_name] getFirstOutput]
  set net [$net getNet]
  set found {}
  foreach pin $pins {
    if {[[sta::sta_to_db_pin $pin] getNet] eq $net} {
      lappend found [get_property $pin arrival_max_rise]
    }
  }
  if {![llength $found]} {
    error "cts: no port register left on $buffer_name"
  }
  return $found
}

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

# Buffer the given load pins of one net
# insert_buffer takes -net only with several load pins.
proc buffer_loads {load_pins cell location name} {
  set net_option {}
  if {[llength $load_pins] > 1} {
    set net_option [list -net [get_nets -of_objects [lindex $load_pins 0]]]
  }
  insert_buffer {*}$net_option -load_pins $load_pins -buffer_cell $cell \
    -location $location -buffer_name $name -net_name ${name}_net
}

# Find the SRAM clock pins on the clk net
set clk_net [[$block findBTerm clk] getNet]
set sram_pins {}
foreach iterm [$clk_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    dict lappend sram_pins [$iterm getInst] $iterm
  }
}
puts "cts: [dict size $sram_pins] SRAMs on clk"

# Detach them from the clock
# The tree builder would balance the SRAMs with the registers. They are hung
# on the finished tree further down, ahead of their registers.
dict for {sram iterms} $sram_pins {
  foreach iterm $iterms {
    $iterm disconnect
  }
}

# Copy each clock gate that drives many registers
# A gate drives its registers through a tree of its own, and a lane's gate with
# 1,640 registers over half the die took twelve levels of buffers, which the
# tree builder then matched with delay buffers everywhere else. Each group of
# up to CTS_GATE_SINKS registers gets a copy of its gate beside it, on the
# gate's own enable and test pins, so that the trees behind the copies stay
# short.
proc sink_groups {sinks max_sinks} {
  if {[llength $sinks] <= $max_sinks} {
    return [list $sinks]
  }
  set left inf
  set right -inf
  set bottom inf
  set top -inf
  foreach sink $sinks {
    lassign $sink iterm x y
    set left [expr {min($left, $x)}]
    set right [expr {max($right, $x)}]
    set bottom [expr {min($bottom, $y)}]
    set top [expr {max($top, $y)}]
  }
  set axis [expr {$right - $left >= $top - $bottom ? 1 : 2}]
  set sorted [lsort -real -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [sink_groups [lrange $sorted 0 [expr {$half - 1}]] $max_sinks] \
                 [sink_groups [lrange $sorted $half end] $max_sinks]]
}

set cloned 0
set gate_count 0
foreach inst [$block getInsts] {
  if {![string match *lgcp* [[$inst getMaster] getName]]} continue
  incr gate_count
  set output [$inst findITerm GCLK]
  set gated_net [$output getNet]
  if {$gated_net eq "NULL"} continue
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] ok x y
    lappend sinks [list $iterm [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  set groups [sink_groups $sinks $::env(CTS_GATE_SINKS)]
  set index 0
  foreach group $groups {
    set x 0.0
    set y 0.0
    foreach sink $group {
      set x [expr {$x + [lindex $sink 1] / [llength $group]}]
      set y [expr {$y + [lindex $sink 2] / [llength $group]}]
    }
    if {$index == 0} {
      set copy $inst
    } else {
      set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy_$index"]
      foreach pin {GATE SCE CLK} {
        [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set copy_net [odb::dbNet_create $block "[$gated_net getName]_copy_$index"]
      $copy_net setSigType CLOCK
      [$copy findITerm GCLK] connect $copy_net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $copy_net
      }
      incr cloned
    }
    $copy setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $copy setPlacementStatus PLACED
    incr index
  }
}
puts "cts: $cloned copies added to $gate_count clock gates"
estimate_parasitics -placement

# Build the clk and lite_clk trees
# The kit's fanout limit of 8 holds on clock nets too. Leaf clusters stay at 8
# sinks, and every branch point of the H-tree gets a buffer, because a short
# tree such as lite_clk's otherwise leaves 16 branches on its root. The leaves
# and the tree take buffers sized to their loads, and no dummy loads, since a
# 16x buffer at every leaf spent a third of the block's power.
repair_clock_inverters
set dummy_loads [expr {$::env(CTS_DUMMY_LOADS) ? {} : {-dont_use_dummy_load}}]
set gate_clusters {}
if {$::env(CTS_GATE_CLUSTER_DIAMETER) > 0} {
  set gate_clusters [list -macro_clustering_size 8 -macro_clustering_max_diameter $::env(CTS_GATE_CLUSTER_DIAMETER)]
}
clock_tree_synthesis \
  -buf_list $::env(CTS_BUFFERS) \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -tree_buf $::env(CTS_TREE_BUFFER) \
  -sink_clustering_buffer $::env(CTS_SINK_BUFFER) \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 50 \
  {*}$gate_clusters \
  -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) \
  -branching_point_buffers_distance $::env(CTS_BRANCH_DISTANCE) \
  {*}$dummy_loads \
  -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Split clock nets that drive more than 8 pins
# Without a buffer at every branch point, a small tree can leave up to 16
# branches on one net. Each group of up to 8 nearby loads gets a buffer of its
# own on the net.
proc split_clock_net {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] ok x y
    lappend loads [list $iterm [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  if {[llength $loads] <= 8} {
    return 0
  }
  set groups [sink_groups $loads 7]
  set index 0
  foreach group $groups {
    set pins {}
    set x 0.0
    set y 0.0
    foreach load $group {
      lappend pins [sta::find_pin [[[lindex $load 0] getInst] getName]/[[[lindex $load 0] getMTerm] getName]]
      set x [expr {$x + [lindex $load 1] / [llength $group]}]
      set y [expr {$y + [lindex $load 2] / [llength $group]}]
    }
    set name "clksplit_[incr ::split_index]"
    buffer_loads $pins $::env(CTS_TREE_BUFFER) [list $x $y] $name
    incr index
  }
  return $index
}
set split_index 0
foreach net [sta::find_all_clk_nets] {
  split_clock_net $net
}
puts "cts: $split_index buffers split crowded clock nets"
estimate_parasitics -placement

# Size every leaf buffer to its cluster
# The builder leaves the tree buffer at the leaves of small trees, such as
# those behind the lane gates' copies. A leaf drives at most 8 registers within
# 50 um, which the sink buffer serves.
set resized 0
set sink_master [[ord::get_db] findMaster $::env(CTS_SINK_BUFFER)]
foreach net [sta::find_all_clk_nets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {![string match clkbuf_* [$inst getName]] || [$inst getMaster] eq $sink_master} continue
  set leaf 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [get_property [lindex [get_lib_cells [$master getName]] 0] is_buffer]
        || [string match *lgcp* [$master getName]]} {
      set leaf 0
      break
    }
  }
  if {$leaf && [$inst getMaster] ne $sink_master} {
    replace_cell [sta::find_instance [$inst getName]] $::env(CTS_SINK_BUFFER)
    incr resized
  }
}
puts "cts: $resized leaf buffers resized to $::env(CTS_SINK_BUFFER)"
estimate_parasitics -placement

# Drive each clock's trunk from its pin
# The builder roots the tree in the die's middle and leaves the wire from the
# south pin to the root, over 1 mm, to the chip's driver: on the trial placement
# clk reached the root 0.50 ns late with a 0.67 ns slew. A strong buffer at the
# pin drives the trunk, with a repeater every 600 um up to the root buffer.
foreach clock_name {clk lite_clk} {
  set port_net [[$block findBTerm $clock_name] getNet]
  set root_pin ""
  foreach iterm [$port_net getITerms] {
    if {[string match clkbuf_0_* [[$iterm getInst] getName]]} {
      set root_pin $iterm
    }
  }
  if {$root_pin eq ""} {
    error "cts: no root buffer on $clock_name"
  }
  set pin_box [[$block findBTerm $clock_name] getBBox]
  set pin_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set pin_y [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  lassign [$root_pin getAvgXY] ok root_x root_y
  set root_x [ord::dbu_to_microns $root_x]
  set root_y [ord::dbu_to_microns $root_y]
  set root_name "[[$root_pin getInst] getName]/[[$root_pin getMTerm] getName]"
  set before [get_property [sta::find_pin $root_name] arrival_max_rise]
  insert_buffer -net [sta::find_net [$port_net getName]] -buffer_cell sg13g2_buf_16 \
    -location [list $pin_x [expr {$pin_y + 20.0}]] -buffer_name ${clock_name}_trunk_0 \
    -net_name ${clock_name}_trunk_0_net
  set length [expr {abs($root_x - $pin_x) + abs($root_y - $pin_y)}]
  set repeaters [expr {int($length / 600.0)}]
  for {set index 1} {$index <= $repeaters} {incr index} {
    set fraction [expr {double($index) / ($repeaters + 1)}]
    set location [list [expr {$pin_x + $fraction * ($root_x - $pin_x)}] [expr {$pin_y + 20.0 + $fraction * ($root_y - $pin_y - 20.0)}]]
    insert_buffer -load_pins [list [sta::find_pin $root_name]] -buffer_cell sg13g2_buf_16 \
      -location $location -buffer_name ${clock_name}_trunk_$index -net_name ${clock_name}_trunk_${index}_net
  }
  estimate_parasitics -placement
  puts [format "cts: %s trunk of %.0f um with %d repeaters, root reached at %.3f ns, %.3f ns before" \
    $clock_name $length $repeaters [get_property [sta::find_pin $root_name] arrival_max_rise] $before]
}

# The port may now sit on a new net
set clk_net [[$block findBTerm clk] getNet]

# Collect the register clock pins by instance
set clock_pin_of {}
foreach pin [all_registers -clock_pins] {
  dict set clock_pin_of [get_full_name [get_cells -of_objects $pin]] $pin
}

# Collect the ungated clk tree nets
# Only buffers are followed, so nets behind a clock gate are never taps.
set tree_nets [list $clk_net]
for {set index 0} {$index < [llength $tree_nets]} {incr index} {
  foreach iterm [[lindex $tree_nets $index] getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set cell [lindex [get_lib_cells [[$inst getMaster] getName]] 0]
    if {![get_property $cell is_buffer]} continue
    set output [[$inst getFirstOutput] getNet]
    if {$output ne "NULL"} {
      lappend tree_nets $output
    }
  }
}
puts "cts: [llength $tree_nets] nets in the ungated clk tree"

# Hang each SRAM on the clk tree ahead of its registers
# The read paths leave about 1.1 ns at the slow corner and the macros ask up to
# 1.06 ns of input hold, so the SRAM clock pins are clocked 0.6 ns before the
# registers that share nets with the macro. The input paths pay for it out of
# about 7 ns of setup slack.
set sram_lead 0.6
set buffer_delay 0.3
set tolerance 0.05
dict for {sram iterms} $sram_pins {
  set name [$sram getName]

  # Find the registers around the macro
  # They are the first registers in the fan-out of its outputs and the fan-in
  # of its inputs, through buffers and the address and enable logic.
  set macro [sta::find_instance $name]
  set outputs [get_pins -of_objects $macro -filter "direction == output"]
  set inputs [get_pins -of_objects $macro -filter "direction == input"]
  set neighbours {}
  foreach inst [concat [sta::find_fanout_insts $outputs 1 1 0 0 0 0] [sta::find_fanin_insts $inputs 1 1 0 0 0 0]] {
    set inst_name [get_full_name $inst]
    if {[dict exists $clock_pin_of $inst_name]} {
      dict set neighbours $inst_name [dict get $clock_pin_of $inst_name]
    }
  }
  if {![dict size $neighbours]} {
    error "cts: no registers found around $name"
  }
  set target [expr {[mean_latency [dict values $neighbours]] - $sram_lead}]

  # Pick the nearest tree net that is early enough and has a free load
  set pin_box [[lindex $iterms 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set tap ""
  set tap_distance inf
  foreach net $tree_nets {
    set loads [expr {[llength [$net getITerms]] - ($net eq $clk_net ? 0 : 1)}]
    if {$loads >= 8} continue
    if {$net eq $clk_net} {
      set arrival 0.0
      set driver_box [lindex [[lindex [$net getBTerms] 0] getBPins] 0]
      set driver_box [$driver_box getBBox]
      set driver_x [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}]
      set driver_y [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}]
    } else {
      set driver [[$net getFirstOutput] getInst]
      set arrival [get_property [sta::find_pin [$driver getName]/[[[$net getFirstOutput] getMTerm] getName]] arrival_max_rise]
      lassign [$driver getLocation] driver_x driver_y
    }
    if {$arrival > $target - $buffer_delay} continue
    set distance [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]
    if {$distance < $tap_distance} {
      set tap $net
      set tap_distance $distance
      set tap_location [list [ord::dbu_to_microns $driver_x] [ord::dbu_to_microns $driver_y]]
    }
  }
  if {$tap eq ""} {
    error "cts: no clk tree net is early enough for $name"
  }

  # Connect the macro through a buffer beside the tap
  # The estimate is refreshed after the direct connection, or the resizer
  # stops with an inconsistent parasitics state.
  set load_pins {}
  foreach iterm $iterms {
    $iterm connect $tap
    lappend load_pins [sta::find_pin $name/[[$iterm getMTerm] getName]]
  }
  estimate_parasitics -placement
  set buffer_name [string map {/ _ . _ \\ {} [ {} ] {}} $name]_clock
  buffer_loads $load_pins sg13g2_buf_8 $tap_location ${buffer_name}_tap

  # Add delay beside the macro until it meets its target
  set pin_location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]]
  set latency [mean_latency $load_pins]
  while {$latency < $target - $tolerance} {
    buffer_loads $load_pins sg13g2_buf_4 $pin_location ${buffer_name}_delay
    set latency [mean_latency $load_pins]
  }
  puts [format "cts: %s clocked at %.3f ns, %d registers around it at %.3f ns" \
    $name $latency [dict size $neighbours] [expr {$target + $sram_lead}]]
}

# Balance lite_clk to clk
# The two trees share no path, so their insertion delays are matched by
# chaining buffers at the lite_clk root.
set clk_latency [mean_latency [all_registers -clock clk -clock_pins]]
set lite_pins [all_registers -clock lite_clk -clock_pins]
set lite_net [[$block findBTerm lite_clk] getNet]
lassign [[[lindex [$lite_net getITerms] 0] getInst] getLocation] root_x root_y
set root_location [list [ord::dbu_to_microns $root_x] [ord::dbu_to_microns $root_y]]
set lite_latency [mean_latency $lite_pins]
while {$clk_latency - $lite_latency > $tolerance} {
  insert_buffer -net [sta::find_net [$lite_net getName]] -buffer_cell sg13g2_buf_4 \
    -location $root_location -buffer_name lite_clk_balance -net_name lite_clk_balance_net
  set lite_latency [mean_latency $lite_pins]
}
puts [format "cts: mean latency clk %.3f ns, lite_clk %.3f ns" $clk_latency $lite_latency]

# Balance the registers on port paths
# Sign-off holds each clock's port registers within 0.5 ns of their mean arrival
# at every corner. The hit pipe's input and output registers sit at the corridor's
# ends, the far leaves of the tree, and run 5 had 16 of them 0.55 ns late. Each
# leaf net whose port registers fall more than 0.25 ns from the mean is moved: a late
# leaf's buffer is hung on an earlier tree net through a new buffer, and an early
# leaf's buffer gets delay buffers ahead of it.
proc port_register_pins {clock_name} {
  set ports {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in {clk lite_clk scan_en test_mode rst_n lite_rst_n}} continue
    lappend ports $port
  }
  set input_pins [sta::get_port_pins_error inputs $ports]
  set output_pins [sta::get_port_pins_error outputs [all_outputs]]
  set on_clock {}
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    dict set on_clock [get_full_name [get_cells -of_objects $pin]] $pin
  }
  set found {}
  foreach inst [concat [sta::find_fanout_insts $input_pins 1 1 0 0 0 0] \
                  [sta::find_fanin_insts $output_pins 1 1 0 0 0 0]] {
    set name [get_full_name $inst]
    if {[dict exists $on_clock $name]} {
      set pin [dict get $on_clock $name]
      if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
        dict set found $name $pin
      }
    }
  }
  return [dict values $found]
}

# Nets of a clock's tree from its root through buffers only
proc ungated_tree_nets {root} {
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set cell [lindex [get_lib_cells [[$inst getMaster] getName]] 0]
      if {![get_property $cell is_buffer]} continue
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL"} {
        lappend nets $output
      }
    }
  }
  return $nets
}

proc leaf_buffer {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set inst [$driver getInst]
  set cell [lindex [get_lib_cells [[$inst getMaster] getName]] 0]
  if {![get_property $cell is_buffer]} {
    return ""
  }
  return $inst
}

set port_window 0.25
set port_aim 0.1
foreach clock_name {clk lite_clk} {
  for {set round 1} {$round <= 3} {incr round} {
    set candidate_nets [ungated_tree_nets [[$block findBTerm $clock_name] getNet]]
    set pins [port_register_pins $clock_name]
    if {[llength $pins] == 0} {
      error "cts: no port registers on $clock_name"
    }
    set mean [mean_latency $pins]
    set leaves {}
    set lowest inf
    set highest -inf
    foreach pin $pins {
      set latency [get_property $pin arrival_max_rise]
      set lowest [expr {min($lowest, $latency)}]
      set highest [expr {max($highest, $latency)}]
      set buffer [leaf_buffer $pin]
      if {$buffer eq ""} continue
      dict lappend leaves [$buffer getName] $latency
    }
    puts [format "cts: %s port registers, round %d: %d pins, mean %.3f ns, from %.3f to %.3f ns" \
      $clock_name $round [llength $pins] $mean $lowest $highest]
    if {$highest - $mean <= $port_window && $mean - $lowest <= $port_window} break
    if {$round == 3} break
    set moved 0
    dict for {buffer_name latencies} $leaves {
      set late [expr {max(0.0, [tcl::mathfunc::max {*}$latencies] - $mean - $port_aim)}]
      set early [expr {max(0.0, $mean - $port_aim - [tcl::mathfunc::min {*}$latencies])}]
      set buffer [$block findInst $buffer_name]
      set input_pin [sta::find_pin $buffer_name/A]
      set input_arrival [get_property $input_pin arrival_max_rise]
      lassign [$buffer getLocation] buffer_x buffer_y
      set buffer_location [list [ord::dbu_to_microns $buffer_x] [ord::dbu_to_microns $buffer_y]]
      set safe [string map {/ _ . _ \\ {} [ {} ] {}} $buffer_name]
      if {[tcl::mathfunc::max {*}$latencies] - $mean > $port_window} {
        # Hang the leaf on the nearest tree net that is early enough
        set target [expr {$input_arrival - $late}]
        set tap ""
        set tap_distance inf
        set own [[$buffer findITerm A] getNet]
        # A leaf behind a clock gate keeps its gate
        if {[lsearch -exact $candidate_nets $own] < 0} {
          puts "cts: $buffer_name lies behind a clock gate and is left late"
          continue
        }
        foreach net $candidate_nets {
          if {$net eq $own} continue
          set loads [expr {[llength [$net getITerms]] - 1}]
          if {[llength [$net getBTerms]]} continue
          if {$loads >= 8} continue
          set driver [[$net getFirstOutput] getInst]
          set arrival [get_property [sta::find_pin [$driver getName]/[[[$net getFirstOutput] getMTerm] getName]] arrival_max_rise]
          if {$arrival > $target - $buffer_delay} continue
          lassign [$driver getLocation] driver_x driver_y
          set distance [expr {abs($driver_x - $buffer_x) + abs($driver_y - $buffer_y)}]
          if {$distance < $tap_distance} {
            set tap $net
            set tap_distance $distance
            set tap_location [list [ord::dbu_to_microns $driver_x] [ord::dbu_to_microns $driver_y]]
          }
        }
        if {$tap eq ""} {
          puts "cts: no tree net early enough for $buffer_name"
          continue
        }
        set iterm [$buffer findITerm A]
        $iterm disconnect
        $iterm connect $tap
        # A buffer of an earlier round left without load goes, back to the tree
        while {[llength [$own getITerms]] == 1 && [string match *_port_* [[[$own getFirstOutput] getInst] getName]]} {
          set stale [[$own getFirstOutput] getInst]
          set upstream [[$stale findITerm A] getNet]
          odb::dbInst_destroy $stale
          odb::dbNet_destroy $own
          set own $upstream
        }
        estimate_parasitics -placement
        buffer_loads [list $input_pin] sg13g2_buf_8 $tap_location ${safe}_port_tap
        # Delay beside the leaf while it is now early
        set limit 0
        while {[tcl::mathfunc::max {*}[leaf_latencies $buffer_name $pins]] < $mean - $port_aim && $limit < 6} {
          buffer_loads [list $input_pin] sg13g2_buf_4 $buffer_location ${safe}_port_delay
          incr limit
        }
        incr moved
      } elseif {$mean - [tcl::mathfunc::min {*}$latencies] > $port_window} {
        # Delay an early leaf, as long as its latest register stays in the window
        set limit 0
        while {$mean - [tcl::mathfunc::min {*}[leaf_latencies $buffer_name $pins]] > $port_aim && $limit < 6} {
          if {[tcl::mathfunc::max {*}[leaf_latencies $buffer_name $pins]] + $buffer_delay > $mean + $port_aim} break
          buffer_loads [list $input_pin] sg13g2_buf_4 $buffer_location ${safe}_port_delay
          incr limit
        }
        incr moved
      }
    }
    puts "cts: $clock_name round $round moved $moved leaves"
    estimate_parasitics -placement
  }
}

# Check the fanout of every clock net
set crowded 0
foreach net [sta::find_all_clk_nets] {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 8} {
    puts "cts: clock net [$net getName] drives $loads pins"
    incr crowded
  }
}
if {$crowded} {
  error "cts: $crowded clock nets drive more than 8 pins"
}

# Legalize the tree
join_slices
detailed_placement
estimate_parasitics -placement

# Balance lite_clk to clk again on the legal placement
# Legalization spreads the balance chain, and lite_clk came 0.23 ns late on a
# trial. A buffer next to the port is taken out of the chain, or one is added,
# until the means agree.
proc rebalance_lite {tolerance} {
  set block [ord::get_db_block]
  for {set step 0} {$step < 12} {incr step} {
    set clk_latency [mean_latency [all_registers -clock clk -clock_pins]]
    set lite_latency [mean_latency [all_registers -clock lite_clk -clock_pins]]
    set port_net [[$block findBTerm lite_clk] getNet]
    set first ""
    foreach iterm [$port_net getITerms] {
      if {[string match lite_clk_balance* [[$iterm getInst] getName]]} {
        set first [$iterm getInst]
      }
    }
    if {$lite_latency - $clk_latency > $tolerance && $first ne ""} {
      set chain_net [[$first getFirstOutput] getNet]
      foreach iterm [$chain_net getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $port_net
        }
      }
      odb::dbInst_destroy $first
      odb::dbNet_destroy $chain_net
    } elseif {$clk_latency - $lite_latency > $tolerance} {
      lassign [[[lindex [$port_net getITerms] 0] getInst] getLocation] x y
      insert_buffer -net [sta::find_net [$port_net getName]] -buffer_cell sg13g2_buf_4 \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name lite_clk_balance -net_name lite_clk_balance_net
    } else {
      break
    }
    estimate_parasitics -placement
  }
  puts [format "cts: lite_clk rebalanced in %d steps, mean latency clk %.3f ns, lite_clk %.3f ns" \
    $step [mean_latency [all_registers -clock clk -clock_pins]] [mean_latency [all_registers -clock lite_clk -clock_pins]]]
}
rebalance_lite $tolerance
detailed_placement
estimate_parasitics -placement
rebalance_lite $tolerance

# Read the constraints again with the tree built
# The port budgets count from the mean register latency, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Report the tree before repair
# The late figures are the slow corner's and the early ones the fast corner's.
proc report_latency {} {
  foreach clock_name {clk lite_clk} {
    set pins [all_registers -clock $clock_name -clock_pins]
    set late {}
    set early {}
    foreach pin $pins {
      lappend late [get_property $pin arrival_max_rise]
      lappend early [get_property $pin arrival_min_rise]
    }
    set late [lsort -real $late]
    set early [lsort -real $early]
    puts [format "cts: %s latency at %d registers, late %.3f to %.3f ns (mean %.3f), early %.3f to %.3f ns" \
      $clock_name [llength $pins] [lindex $late 0] [lindex $late end] \
      [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] [lindex $early 0] [lindex $early end]]
  }
}
report_latency
foreach corner {slow fast} {
  report_clock_skew -scenes $corner
  set scene [sta::find_scene $corner]
  puts [format "cts: before repair, %s setup %.3f ns, hold %.3f ns" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}

write_db $stage_dir/5_cts_tree.odb

# Repair setup at both corners
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose

# Remove chains of rebuffer cells and repair again without new buffers
# The resizer can string dozens of buffers in series on a path and then fail
# on it. The chains are removed by object, because remove_buffers strips every
# buffer in the design, the clock trees too, when no name matches.
set chained {}
foreach inst [$block getInsts] {
  if {![string match rebuffer* [lindex [split [$inst getName] /] end]]} continue
  set input [[$inst findITerm A] getNet]
  foreach iterm [$input getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [llength [$input getITerms]] == 2
        && [string match rebuffer* [lindex [split [$driver getName] /] end]]} {
      dict set chained [$inst getName] [sta::find_instance [$inst getName]]
      dict set chained [$driver getName] [sta::find_instance [$driver getName]]
    }
  }
}
puts "cts: [dict size $chained] buffers in rebuffer chains"
if {[dict size $chained] > 0} {
  remove_buffers {*}[dict values $chained]
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -skip_buffering -verbose
}

# Repair hold at both corners
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(HOLD_SETUP_MARGIN) -verbose

# Repair the slew that weak hold cells leave on long nets, then hold again
repair_design -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(HOLD_SETUP_MARGIN) -verbose

# Legalize the new cells
join_slices
detailed_placement
estimate_parasitics -placement

# Recover what legalization cost
# Sizing and pin swaps move no cell far, so one more legalization settles them.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -skip_buffering -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(HOLD_SETUP_MARGIN) -verbose
join_slices
detailed_placement
estimate_parasitics -placement
rebalance_lite $tolerance
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the result
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "cts: after repair, %s setup %.3f ns (TNS %.3f), hold %.3f ns (TNS %.3f)" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}

report_latency

# Shift mode's hold is repaired next, in a session of its own (hold_shift.tcl)
write_db $stage_dir/5_cts_func.odb
