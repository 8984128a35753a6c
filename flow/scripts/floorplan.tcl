# Floorplan

set stage_dir $::env(STAGE_DIR)

# Read the netlist
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
source [file join [file dirname [info script]] corners.tcl]
read_verilog $stage_dir/synth.v
link_design $::env(DESIGN_NAME)
source [file join [file dirname [info script]] wire_rc.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
puts "floorplan: [llength [$block getInsts]] instances from synthesis"

# Remove synthesis buffers
if {$::env(REMOVE_ABC_BUFFERS)} {
  remove_buffers
  puts "floorplan: [llength [$block getInsts]] instances without synthesis buffers"
}

# Give every tied pin its own tie cell
# Every flip-flop of the kit has a reset pin, so each register without a reset
# holds RESET_B high through a tie cell.
foreach tie [list $::env(TIEHI_CELL_AND_PORT) $::env(TIELO_CELL_AND_PORT)] {
  lassign $tie cell port
  repair_tie_fanout -separation $::env(TIE_SEPARATION) [get_lib_pins */$cell/$port]
}

# Sum the areas as the cells will enter placement
# Each flip-flop is counted as the scan flip-flop that replaces it.
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    continue
  }
  if {[regsub {^sg13g2_df} [$master getName] sg13g2_sdf scan_name]} {
    set master [$db findMaster $scan_name]
    incr flop_count
  }
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts [format "floorplan: cells %.0f um2 (%d flip-flops as scan), macros %.0f um2" $cell_area $flop_count $macro_area]

# Size the die
# The core holds the cells and macros at the target utilization, inside a margin
# on every side. Solving (r h - 2 m) (h - 2 m) = A for the height h gives
# h = (m (r + 1) + sqrt(m^2 (r - 1)^2 + r A)) / r.
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set ratio $::env(DIE_ASPECT_RATIO)
set margin $::env(CORE_MARGIN)
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set height [expr {(($ratio + 1) * $margin + sqrt(pow(($ratio - 1) * $margin, 2) + $ratio * $core_target)) / $ratio}]

# Round the height to 0.96 um, so that the width stays on the 0.48 um site grid
set height [expr {0.96 * ceil($height / 0.96)}]
set width [expr {$ratio * $height}]
puts [format "floorplan: sized die %.2f x %.2f um, target core %.0f um2" $width $height $core_target]

# Keep the outline fixed at RTL freeze
# Later RTL changes move the sized die by a few um, so the frozen outline stands
# whenever DIE_WIDTH and DIE_HEIGHT are set.
if {$::env(DIE_WIDTH) ne "" && $::env(DIE_HEIGHT) ne ""} {
  set width $::env(DIE_WIDTH)
  set height $::env(DIE_HEIGHT)
  puts [format "floorplan: frozen die %.2f x %.2f um" $width $height]
}

initialize_floorplan \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]] \
  -site $::env(PLACE_SITE)

# Make the routing tracks
# Vertical tracks follow the 0.48 um site and horizontal ones the 0.42 um pin
# grid on every signal layer, because the platform's tracks miss the cells' pins.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Find the core and the hit corridor
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set middle [expr {0.5 * ($core_bottom + $core_top)}]
set corridor_bottom [expr {$middle - 0.5 * $::env(HIT_CORRIDOR)}]
set corridor_top [expr {$middle + 0.5 * $::env(HIT_CORRIDOR)}]
set halo $::env(MACRO_HALO)

# Place the SRAMs
# Lane 1 runs along the north edge with its pins down and lane 0 along the south
# edge, mirrored so that its pins face up. The list sits at the west end of each
# row and the accumulator at the east end, and the gap between them takes the
# north and south pins. The track table stands upright against the west edge,
# pins east, beside the loader. Nothing but Metal5 crosses a macro, and lying in
# the band south of the corridor it sent every wire between the two halves round
# one of its ends.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name [$inst getName]
  set macro_width [ord::dbu_to_microns [$master getWidth]]
  set macro_height [ord::dbu_to_microns [$master getHeight]]
  switch -glob [$master getName] {
    *_2P_512x32_* { set x [expr {$core_right - $macro_width}] }
    *_1P_512x64_* { set x $core_left }
    *_1P_64x64_* {
      if {$::env(TABLE_PLACE) eq "west"} {
        # Upright against the west edge, pins facing east
        # It sits 12.48 um in, so that the core's TopMetal1 VDD strap crosses its
        # VDDARRAY! band and an extra strap (pdn.tcl) its VDD! band. Below it lie
        # the s_axis pins, above the south list and its halo.
        set list_height [ord::dbu_to_microns [[$db findMaster RM_IHPSG13_1P_512x64_c2_bm_bist] getHeight]]
        set stream_span [expr {1.26 * [llength [get_ports s_axis_*]]}]
        set x [expr {$core_left + 12.48}]
        set y [expr {$core_bottom + $list_height + 2 * $halo + $stream_span + 1.0}]
        set orientation R90
        set table_bottom $y
      } else {
        set x [expr {$core_left + $::env(TABLE_CHANNEL)}]
        set y [expr {$corridor_bottom - $halo - $macro_height}]
        set orientation MX
        set table_bottom $y
      }
    }
  }
  if {[regexp {g_lane\\?\[(\d+)\\?\]} $name -> lane]} {
    if {$lane == 1} {
      set y [expr {$core_top - $macro_height}]
      set orientation R0
    } else {
      set y $core_bottom
      set orientation MX
    }
  }
  set x [expr {0.48 * floor($x / 0.48)}]
  set y [expr {0.01 * round($y / 0.01)}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %-40s %-3s at %.2f %.2f" $name $orientation $x $y]
}

# Cut the rows under the macros and their halos
cut_rows -halo_width_x $halo -halo_width_y $halo

# Place the pins
# Bus bits run in order along their edge. The hit bus alternates between Metal3
# and Metal5 across the corridor, two tracks apart.
proc place_pin_row {ports side layers start step} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set position $start
  set index 0
  foreach port $ports {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $side {
      west { set location [list [ord::dbu_to_microns [$die xMin]] $position] }
      east { set location [list [ord::dbu_to_microns [$die xMax]] $position] }
      south { set location [list $position [ord::dbu_to_microns [$die yMin]]] }
      north { set location [list $position [ord::dbu_to_microns [$die yMax]]] }
    }
    if {$side in {west east}} {
      set size {1.0 0.2}
    } else {
      set size {0.2 1.0}
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
    set position [expr {$position + $step}]
    incr index
  }
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach port [get_ports $pattern] {
      lappend group [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

set hit_step 0.84
set hit_in [port_names {hit_in_data[*] hit_in_valid}]
set hit_start [expr {0.42 * round(($middle - 0.5 * $hit_step * ([llength $hit_in] - 1)) / 0.42)}]
place_pin_row $hit_in west {Metal3 Metal5} $hit_start $hit_step
place_pin_row [port_names {hit_out_data[*] hit_out_valid}] east {Metal3 Metal5} $hit_start $hit_step

# Contribution input, west, below the track table
set stream_step 1.26
set stream_in [port_names {s_axis_*}]
set stream_start [expr {0.42 * floor(($table_bottom - $halo - $stream_step * [llength $stream_in]) / 0.42)}]
place_pin_row $stream_in west Metal3 $stream_start $stream_step

# Result stream, north, and register, clock, reset and scan ports, south, centred in the gaps
set gap_middle [expr {0.5 * ($core_left + $core_right)}]
set edge_step 0.96
set result_ports [port_names {m_axis_*}]
set result_start [expr {0.48 * round(($gap_middle - 0.5 * $edge_step * [llength $result_ports]) / 0.48)}]
place_pin_row $result_ports north Metal4 $result_start $edge_step

set south_ports [concat [port_names {s_axil_*}] [port_names {clk rst_n lite_clk lite_rst_n}] \
  [port_names {scan_en test_mode scan_in[*] scan_out[*]}]]
set south_start [expr {0.48 * round(($gap_middle - 0.5 * $edge_step * [llength $south_ports]) / 0.48)}]
place_pin_row $south_ports south Metal4 $south_start $edge_step

# Report and save
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  error "floorplan: $unplaced pins are not placed"
}
puts [format "floorplan: core %.2f %.2f %.2f %.2f, corridor %.2f to %.2f" \
  $core_left $core_bottom $core_right $core_top $corridor_bottom $corridor_top]
write_db $stage_dir/1_floorplan.odb
