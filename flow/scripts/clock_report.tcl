# Clock network report

# Read the typical corner and the sign-off run's workload activity
# The macro views are the power check's own copies, so that the figures add up
# to its total.
set signoff_dir $::env(SIGNOFF_POWER)
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach lib [lsort [glob $signoff_dir/power/macro*.lib]] {
  read_liberty $lib
}
read_db $::env(REPORT_DB)
set block [ord::get_db_block]

# Load the extraction, or estimate wires at nominal RC
# The values are wire_rc.tcl's fit to sign-off's extraction, unscaled.
if {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(REPORT_SPEF)] 1]
  read_spef $::env(REPORT_SPEF)
  sta::set_path_divider /
  set parasitics "extraction [file tail $::env(REPORT_SPEF)]"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  foreach {layer resistance capacitance} {Metal2 2.53519E-03 1.46E-04 Metal3 1.54329E-03 1.86E-04
                                          Metal4 6.31424E-04 1.43E-04 Metal5 6.84051E-04 1.81E-04} {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }
  set_wire_rc -signal -resistance 2.07259E-03 -capacitance 1.71E-04
  set_wire_rc -clock -resistance 7.0E-04 -capacitance 1.71E-04
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $signoff_dir/power/ports.sdc
namespace eval ::so {}
source $signoff_dir/activity/activity.tcl

# Walk each clock from its port through buffers, inverters and clock gates
# Every cell met gets a class and its depth in cells from the port.
proc cell_kind {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return sram
  }
  set name [$master getName]
  if {[string match *lgcp* $name]} {
    return gate
  }
  set cell [lindex [get_lib_cells $name] 0]
  if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    return buffer
  }
  return register
}

set depth_of {}
set kind_of {}
set register_pins {}
set sram_pins {}
set leaf_of {}
foreach port {clk lite_clk} {
  set nets [list [list [[$block findBTerm $port] getNet] 0]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    lassign [lindex $nets $index] net depth
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set kind [cell_kind $inst]
      if {$kind eq "register" || $kind eq "sram"} {
        if {$kind eq "register"} {
          lappend register_pins $iterm
        } else {
          lappend sram_pins $iterm
        }
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
          dict set leaf_of [[$driver getInst] getName] 1
        }
        continue
      }
      if {[dict exists $depth_of [$inst getName]]} continue
      dict set depth_of [$inst getName] [expr {$depth + 1}]
      dict set kind_of [$inst getName] $kind
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend nets [list [$output getNet] [expr {$depth + 1}]]
      }
    }
  }
}
puts "clock_report: [dict size $depth_of] cells in the clock network, [llength $register_pins] register and [llength $sram_pins] SRAM clock pins ($parasitics)"

# Name the part of the tree each cell belongs to
proc tree_part {name kind leaf} {
  if {$kind eq "gate"} {
    return "clock gates"
  }
  switch -glob -- $name {
    *_trunk_* { return "trunk" }
    clkload* { return "dummy loads" }
    delaybuf* { return "balance chains" }
    *lite_clk_balance* { return "balance chains" }
    *_port_tap* - *_port_delay* { return "port-register taps" }
    *_clock_tap* - *_clock_delay* { return "SRAM taps" }
  }
  if {$leaf} {
    return "leaf buffers"
  }
  return "upper tree"
}

# Add up power by part and by cell
proc add_power {table key values} {
  upvar $table sums
  if {![dict exists $sums $key]} {
    dict set sums $key {0 0.0 0.0 0.0 0.0}
  }
  lassign [dict get $sums $key] count internal switching leakage area
  lassign $values new_internal new_switching new_leakage new_area
  dict set sums $key [list [expr {$count + 1}] [expr {$internal + $new_internal}] \
    [expr {$switching + $new_switching}] [expr {$leakage + $new_leakage}] [expr {$area + $new_area}]]
}

set scene [sta::cmd_scene]
set by_part {}
set by_cell {}
set by_depth {}
set total 0.0
dict for {name depth} $depth_of {
  set inst [$block findInst $name]
  set kind [dict get $kind_of $name]
  set part [tree_part $name $kind [dict exists $leaf_of $name]]
  lassign [sta::instance_power [sta::find_instance $name] $scene] internal switching leakage
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set values [list $internal $switching $leakage $area]
  add_power by_part $part $values
  add_power by_cell "$part [$master getName]" $values
  add_power by_depth "$kind [format %02d $depth]" $values
  set total [expr {$total + $internal + $switching + $leakage}]
}

# Add the hold delay cells
set hold {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_dlygate* [[$inst getMaster] getName]]} continue
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  lassign [sta::instance_power [sta::find_instance [$inst getName]] $scene] internal switching leakage
  add_power hold [$master getName] [list $internal $switching $leakage $area]
}

proc print_table {title sums} {
  puts "\n$title"
  puts [format "%-44s %6s %10s %10s %10s %10s %10s" part cells internal_mW switching_mW leakage_mW total_mW area_um2]
  foreach key [lsort [dict keys $sums]] {
    lassign [dict get $sums $key] count internal switching leakage area
    puts [format "%-44s %6d %10.3f %10.3f %10.4f %10.3f %10.0f" $key $count [expr {$internal * 1e3}] \
      [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {($internal + $switching + $leakage) * 1e3}] $area]
  }
}
print_table "Clock network by part" $by_part
print_table "Clock network by part and cell" $by_cell
print_table "Clock network by kind and depth from the port" $by_depth
print_table "Hold delay cells" $hold
puts [format "\nclock_report: clock network %.3f mW" [expr {$total * 1e3}]]

# Split off the clock pins' own power
# With every other pin of the registers and SRAMs held still, what is left of
# their power is what the clock pins draw.
set held_insts {}
foreach iterm [concat $register_pins $sram_pins] {
  dict set held_insts [[$iterm getInst] getName] [[$iterm getMTerm] getName]
}
set before {register 0.0 sram 0.0}
dict for {name clock_pin} $held_insts {
  set kind [expr {[[[$block findInst $name] getMaster] isBlock] ? "sram" : "register"}]
  dict set before $kind [expr {[dict get $before $kind] + [lindex [sta::instance_power [sta::find_instance $name] $scene] 3]}]
}
dict for {name clock_pin} $held_insts {
  foreach pin [get_pins -of_objects [sta::find_instance $name]] {
    if {[lindex [split [get_full_name $pin] /] end] eq $clock_pin || [$pin is_pwr_gnd]} continue
    sta::set_power_pin_activity $pin 0 0
  }
}
set after {register 0.0 sram 0.0}
set counts {register 0 sram 0}
dict for {name clock_pin} $held_insts {
  set kind [expr {[[[$block findInst $name] getMaster] isBlock] ? "sram" : "register"}]
  dict incr counts $kind
  dict set after $kind [expr {[dict get $after $kind] + [lindex [sta::instance_power [sta::find_instance $name] $scene] 3]}]
}
foreach kind {register sram} {
  puts [format "clock_report: %d %ss draw %.3f mW, %.3f mW of it with data held (clock pins)" \
    [dict get $counts $kind] $kind [expr {[dict get $before $kind] * 1e3}] [expr {[dict get $after $kind] * 1e3}]]
}
