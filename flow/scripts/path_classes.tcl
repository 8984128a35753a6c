# Failing setup endpoints by path class, at the slow corner
#
# Times one database at one corner with the committed SDC and sorts every
# endpoint with negative setup slack into the classes of the 125 MHz plan
# (doc/plan.rst, Speed grades). For each class it writes the count, the worst
# slack and the total negative slack, and splits the worst path into launch
# clock, data path and capture clock:
#   late launch   launch latency less capture latency, both without derates;
#                 an input port launches at the mean arrival of its clock
#   clock OCV     what the 5% derates add to that, less the pessimism removed
#   wire          the data path's net delays, derated
#   weak cells    delay of data-path cells whose output slew exceeds WEAK_SLEW
#   macro         a macro's clock-to-output
#   other cells   the rest of the data path
#
# Inputs (environment):
#   CLASS_DB          database to time
#   CLASS_PARASITICS  placement, global_route or a SPEF file
#   CLASS_MODE        func (default) or shift
#   CLASS_REPORT      report file
#   CLASS_LABEL       name of the database in the report
#   CLASS_TREE        1 when the database has a clock tree (default 1)
#   SLOW_LIB_FILES, FAST_LIB_FILES, PLATFORM_DIR, SDC_FILE, SHIFT_SDC_FILE as in the flow

proc fail {message} {
  puts "path_classes: FAIL $message"
  exit 1
}

foreach name {CLASS_DB CLASS_PARASITICS CLASS_REPORT SLOW_LIB_FILES SDC_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set database $::env(CLASS_DB)
set parasitics $::env(CLASS_PARASITICS)
set mode [expr {[info exists ::env(CLASS_MODE)] ? $::env(CLASS_MODE) : "func"}]
set label [expr {[info exists ::env(CLASS_LABEL)] ? $::env(CLASS_LABEL) : $database}]
set tree [expr {[info exists ::env(CLASS_TREE)] ? $::env(CLASS_TREE) : 1}]
set weak_slew 0.4
set setup_uncertainty 0.26
set sdc [expr {$mode eq "shift" ? $::env(SHIFT_SDC_FILE) : $::env(SDC_FILE)}]
foreach file [list $database $sdc {*}$::env(SLOW_LIB_FILES)] {
  if {![file isfile $file]} {
    fail "$file not found"
  }
}

# Load the design with the flow's corners and report the slow one
# The design has no generated clocks, whose latencies would mix the corners.
if {[catch {
  source [file join [file dirname [info script]] corners.tcl]
  read_db $database
  source [file join [file dirname [info script]] wire_rc.tcl]
  set ::clock_tree_built $tree
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $sdc
  switch $parasitics {
    placement { estimate_parasitics -placement }
    global_route {
      # From the guides that the database holds
      estimate_parasitics -global_routing
    }
    default {
      if {![file isfile $parasitics]} {
        error "$parasitics not found"
      }
      read_spef $parasitics
    }
  }
} message]} {
  fail "cannot load the design: $message"
}
puts "path_classes: $label, $mode mode, slow corner, parasitics $parasitics"

# Class of one path
# The first class that matches a path takes it, in this order.
set class_names {
  "clk to lite_clk transfers" "stream input to clock-gate enables" "ports" "SRAM reads"
  "SRAM address and enable" "update loop" "arg-max and track gain" "loader to lanes"
  "log and delta-sum pipeline" "other clock-gate enables" "other" "shift mode"
}
proc inst_of {pin} {
  if {[$pin is_top_level_port]} {
    return ""
  }
  return [sta::sta_to_db_inst [$pin instance]]
}
proc is_macro {pin} {
  set inst [inst_of $pin]
  return [expr {$inst ne "" && [[$inst getMaster] isBlock]}]
}
proc is_macro_cell {cell} {
  set inst [sta::sta_to_db_inst $cell]
  return [expr {$inst ne "NULL" && $inst ne "" && [[$inst getMaster] isBlock]}]
}
proc is_clock_gate {pin} {
  set inst [inst_of $pin]
  return [expr {$inst ne "" && [string match *lgcp* [[$inst getMaster] getName]]}]
}
proc path_class {path_end} {
  global mode
  if {$mode eq "shift"} {
    return "shift mode"
  }
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  set launch [get_property [get_property $path_end startpoint_clock] full_name]
  set capture [get_property [get_property $path_end endpoint_clock] full_name]
  if {$launch ne $capture} {
    return "clk to lite_clk transfers"
  }
  if {[$start is_top_level_port] && [string match s_axis_* $start_name] && [is_clock_gate $end]} {
    return "stream input to clock-gate enables"
  }
  if {[$start is_top_level_port] || [$end is_top_level_port]} {
    return "ports"
  }
  if {[is_macro $start]} {
    return "SRAM reads"
  }
  if {[is_macro $end]} {
    return "SRAM address and enable"
  }
  if {[string match */u_update.* $end_name]} {
    return "update loop"
  }
  if {[string match u_argmax.* $end_name] || [string match u_sequencer.* $end_name]} {
    return "arg-max and track gain"
  }
  if {[string match u_loader.* $start_name] && [string match g_lane* $end_name]} {
    return "loader to lanes"
  }
  if {[string match g_lane* $end_name] && [regexp {/(u_log|g_log|log_|delta|yield_diff|upd_delta)} $end_name]} {
    return "log and delta-sum pipeline"
  }
  if {[is_clock_gate $end]} {
    return "other clock-gate enables"
  }
  return "other"
}

# Clock pin of the register or macro port that drives a path's first pin
# The latest arrival over the loaded corners is the slow corner's.
proc launch_clock_pin {pin} {
  if {[$pin is_top_level_port]} {
    return ""
  }
  set inst [$pin instance]
  set port [get_property $pin lib_pin_name]
  set found ""
  foreach candidate [get_pins -of_objects [get_cells [get_full_name $inst]]] {
    if {![get_property $candidate is_register_clock]} continue
    set name [get_property $candidate lib_pin_name]
    # A macro's A_DOUT comes from A_CLK, B_DOUT from B_CLK
    if {[string match ?_* $name] && [string index $name 0] ne [string index $port 0]} continue
    set found $candidate
  }
  return $found
}

# Split a path into its parts
# Everything is read from the path end first: a later query of arrivals frees it.
proc path_parts {path_end} {
  global weak_slew
  global mean_arrival
  set points {}
  foreach point [get_property $path_end points] {
    lappend points [list [get_property $point pin] [get_property $point arrival]]
  }
  set launch_clock [get_property [get_property $path_end startpoint_clock] full_name]
  set clock [get_property $path_end endpoint_clock]
  set capture_clock [get_property $clock full_name]
  set period [get_property $clock period]
  set is_check [$path_end is_check]
  set capture [sta::time_sta_ui [$path_end target_clk_delay]]
  set required [sta::time_sta_ui [$path_end data_required_time]]
  set margin [sta::time_sta_ui [$path_end margin]]

  lassign [lindex $points 0] first first_arrival
  set launch_pin [launch_clock_pin $first]
  if {!$::tree} {
    # Ideal clocks: no latency to split
    set launch_nominal 0.0
    set launch 0.0
    set clock_to_output [expr {$launch_pin eq "" ? 0.0 : $first_arrival}]
    set capture [expr {0.95 * $capture}]
  } elseif {$launch_pin eq ""} {
    # An input counts from the register nearest the mean arrival
    set launch_nominal [dict get $mean_arrival $launch_clock]
    set launch [expr {1.05 * $launch_nominal}]
    set clock_to_output 0.0
  } else {
    set launch [get_property $launch_pin arrival_max_rise]
    set launch_nominal [expr {$launch / 1.05}]
    set clock_to_output [expr {$first_arrival - $launch}]
  }
  # The pessimism removed: what the required time holds beyond the capture
  # edge, its clock delay, the uncertainty and the setup time. clk and lite_clk
  # come from separate ports and share no clock path.
  set crpr 0.0
  if {$is_check && $capture_clock eq $launch_clock} {
    set crpr [expr {$required - ($period + $capture - $::setup_uncertainty - $margin)}]
  }
  set late_launch [expr {$launch_nominal - $capture / 0.95}]
  set ocv [expr {($launch - $launch_nominal) + ($capture / 0.95 - $capture) - $crpr}]
  set wire 0.0
  set weak 0.0
  set macro [expr {[is_macro $first] ? $clock_to_output : 0.0}]
  set cells [expr {[is_macro $first] ? 0.0 : $clock_to_output}]
  set previous ""
  set weakest ""
  set weakest_delay 0.0
  foreach point $points {
    lassign $point pin arrival
    if {$previous ne ""} {
      set delay [expr {$arrival - $previous}]
      set is_output [expr {![$pin is_top_level_port] && [get_property $pin direction] eq "output"}]
      if {!$is_output} {
        set wire [expr {$wire + $delay}]
      } elseif {[is_macro $pin]} {
        set macro [expr {$macro + $delay}]
      } elseif {[get_property $pin slew_max] > $weak_slew} {
        set weak [expr {$weak + $delay}]
        if {$delay > $weakest_delay} {
          set weakest_delay $delay
          set inst [inst_of $pin]
          set weakest [format "%s (%s) %.2f ns" [$inst getName] [[$inst getMaster] getName] $delay]
        }
      } else {
        set cells [expr {$cells + $delay}]
      }
    }
    set previous $arrival
  }
  return [list $late_launch $ocv $wire $weak $macro $cells [llength $points] $weakest]
}

# Mean clock arrival at the registers, from which the ports count
set mean_arrival {}
foreach clock {clk lite_clk} {
  dict set mean_arrival $clock [expr {$tree ? [mean_clock_arrival $clock slow] : 0.0}]
}

# Sort the failing endpoints
set classes {}
set found 0
set worst_all 0.0
set tns_all 0.0
set path_ends [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 \
  -slack_max 0.0 -sort_by_slack -corner slow]
foreach path_end $path_ends {
  if {![$path_end is_check] && ![$path_end is_output_delay] && ![$path_end is_gated_clock]} continue
  set slack [get_property $path_end slack]
  if {![string is double -strict $slack]} {
    fail "unparsed slack '$slack' at [get_full_name [get_property $path_end endpoint]]"
  }
  incr found
  set worst_all [expr {min($worst_all, $slack)}]
  set tns_all [expr {$tns_all + $slack}]
  set class [path_class $path_end]
  if {$class ni $class_names} {
    fail "no class '$class'"
  }
  if {![dict exists $classes $class]} {
    dict set classes $class [dict create count 0 tns 0.0 worst $slack end [get_property $path_end endpoint]]
  }
  dict with classes $class {
    incr count
    set tns [expr {$tns + $slack}]
  }
}

# Write the report
set lines {}
lappend lines "Setup at the slow corner, $mode mode: $label"
lappend lines "Parasitics: $parasitics. SDC: [file tail $sdc], clk [get_property [get_clocks clk] period] ns"
lappend lines [format "Worst slack %.3f ns, total negative slack %.3f ns, %d failing endpoints" $worst_all $tns_all $found]
lappend lines ""
lappend lines [format "%-36s %6s %8s %9s   %7s %6s %6s %6s %6s %6s" class count worst TNS \
  "launch" OCV wire weak macro cells]
set details {}
foreach class $class_names {
  if {![dict exists $classes $class]} {
    lappend lines [format "%-36s %6d %8s %9.3f" $class 0 - 0.0]
    continue
  }
  dict with classes $class {
    # Time the class's worst endpoint afresh: any later query of the timer frees
    # the path ends found before it.
    set path [lindex [find_timing_paths -path_delay max -to $end -corner slow] 0]
    if {$path eq "" || abs([get_property $path slack] - $worst) > 1e-4} {
      fail "the worst path of $class to [get_full_name $end] does not time again alike"
    }
    lassign [path_parts $path] late_launch ocv wire weak macro cells depth weakest
    lappend lines [format "%-36s %6d %8.3f %9.3f   %7.3f %6.3f %6.3f %6.3f %6.3f %6.3f" $class $count $worst $tns \
      $late_launch $ocv $wire $weak $macro $cells]
    lappend details [format "%-36s %s -> %s, %d points%s" $class \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] $depth \
      [expr {$weakest eq "" ? "" : ", weakest $weakest"}]]
  }
}

# The worst path out of and into each macro, failing or not
lappend lines ""
lappend lines "Macro paths, worst setup slack (ns)"
set macro_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
set macro_cells {}
foreach cell [get_cells -hierarchical -quiet *] {
  if {[is_macro_cell $cell]} {
    lappend macro_cells $cell
  }
}
if {[llength $macro_cells] != $macro_count || $macro_count == 0} {
  fail "[llength $macro_cells] macros in the timer, $macro_count in the database"
}
foreach cell $macro_cells {
  set name [get_full_name $cell]
  set slacks {}
  foreach direction {from to} {
    set path [lindex [find_timing_paths -path_delay max -$direction $cell -corner slow] 0]
    lappend slacks [expr {$path eq "" ? "none" : [format %.3f [get_property $path slack]]}]
  }
  lappend lines [format "%-44s reads %8s   address, data and enable %8s" $name {*}$slacks]
}
lappend lines ""
lappend lines "Worst path of each class"
lappend lines {*}$details
set out [open $::env(CLASS_REPORT) w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
puts "path_classes: wrote $::env(CLASS_REPORT)"
