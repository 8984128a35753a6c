# Liberty model check

set stage_dir $::env(STAGE_DIR)
set design $::env(DESIGN_NAME)
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : ""}]
set views_dir $stage_dir/views/$design

# Pick the database, the parasitics and the model
# LIBERTY_DB replaces the final database and LIBERTY_MODEL the corner's model.
# LIBERTY_SPEF replaces the corner's SPEF, and an empty LIBERTY_SPEF estimates the
# parasitics from placement.
set database [expr {[info exists ::env(LIBERTY_DB)] ? $::env(LIBERTY_DB) : "$stage_dir/8_final.odb"}]
set parasitics [expr {[info exists ::env(LIBERTY_SPEF)] ? $::env(LIBERTY_SPEF) : "$views_dir/${design}_$corner.spef"}]
set model_file [expr {[info exists ::env(LIBERTY_MODEL)] ? $::env(LIBERTY_MODEL) : "$views_dir/${design}_$corner.lib"}]

# Largest difference allowed between the flat design and the model (ns)
# 30 ps is a little over the delay of one small buffer and far below the 0.26 ns
# setup uncertainty. A model written from the same database comes within it. Its
# output tables take the load as lumped at the driver, which overstates the delay
# behind a resistive wire by 5 to 25 ps.
set tolerance 0.030

# Ports compared, by interface
set interfaces {
  s_axis {inputs {s_axis_tdata[0] s_axis_tdata[63] s_axis_tvalid s_axis_tlast} outputs {s_axis_tready}}
  hit {inputs {hit_in_data[0] hit_in_data[127] hit_in_valid} outputs {hit_out_data[0] hit_out_data[127] hit_out_valid}}
  m_axis {inputs {m_axis_tready} outputs {m_axis_tdata[0] m_axis_tdata[15] m_axis_tvalid m_axis_tlast}}
  s_axil {inputs {s_axil_awaddr[2] s_axil_awvalid s_axil_wdata[0] s_axil_wdata[15] s_axil_wvalid s_axil_bready
    s_axil_araddr[7] s_axil_arvalid s_axil_rready}
    outputs {s_axil_awready s_axil_wready s_axil_bvalid s_axil_arready s_axil_rdata[0] s_axil_rdata[31] s_axil_rvalid}}
  scan {inputs {scan_in[0] scan_in[7] scan_en} outputs {scan_out[0] scan_out[7]}}
}

# Stop on a check that cannot run
proc fail {message} {
  puts "check_liberty: FAIL $message"
  exit 1
}

switch $corner {
  slow { set libs $::env(SLOW_LIB_FILES) }
  fast { set libs $::env(FAST_LIB_FILES) }
  default { fail "VIEW_CORNER must be slow or fast, not '$corner'" }
}
foreach file [list $database $model_file {*}$libs {*}[expr {$parasitics eq "" ? {} : [list $parasitics]}]] {
  if {![file isfile $file]} {
    fail "$file not found"
  }
}

# Read the model
# Each statement of the model is on a line of its own, and a line that ends in a
# backslash goes on in the next one. Any other line fails the check.
puts "check_liberty: reading $model_file"
set file [open $model_file]
set text [string map [list "\\\n" " "] [read $file]]
close $file
set stack {}
set unparsed {}
set units {}
set templates {}
set model_pins {}
set model_arcs {}
set cell_name ""
set number 0
foreach line [split $text "\n"] {
  incr number
  set line [string trim $line]
  if {$line eq ""} continue
  if {[regexp {^(\w+)\s*\(\s*"?([^"()]*)"?\s*\)\s*\{$} $line -> group name]} {
    lappend stack [list $group $name]
    switch $group {
      cell { set cell_name $name }
      lu_table_template { dict set templates $name {} }
      pin {
        set pin $name
        dict set model_pins $pin 1
      }
      timing { set arc {} }
      cell_rise - cell_fall - rise_transition - fall_transition - rise_constraint - fall_constraint {
        set table [dict create template $name]
      }
    }
  } elseif {$line eq "\}"} {
    if {[llength $stack] == 0} {
      lappend unparsed "line $number: $line"
      continue
    }
    lassign [lindex $stack end] group name
    set stack [lrange $stack 0 end-1]
    switch $group {
      timing {
        if {[lindex $stack end 0] ne "pin"} {
          lappend unparsed "line $number: a timing group outside a pin"
        }
        dict lappend model_arcs $pin $arc
      }
      cell_rise - cell_fall - rise_transition - fall_transition - rise_constraint - fall_constraint {
        dict set arc tables $group $table
      }
    }
  } elseif {[regexp {^(\w+)\s*:\s*"?([^";]*?)"?\s*;?$} $line -> attribute value]} {
    set group [lindex $stack end 0]
    if {$group eq "library" && $attribute eq "time_unit"} {
      dict set units time $value
    } elseif {$group eq "lu_table_template" && [regexp {^variable_[123]$} $attribute]} {
      dict set templates [lindex $stack end 1] $attribute $value
    } elseif {$group eq "timing" && $attribute in {related_pin timing_type}} {
      dict set arc $attribute $value
    }
  } elseif {[regexp {^(\w+)\s*\((.*)\)\s*;?$} $line -> attribute arguments]} {
    set group [lindex $stack end 0]
    if {$group eq "library" && $attribute eq "capacitive_load_unit"} {
      dict set units capacitance [string map {" " ""} $arguments]
    } elseif {$attribute in {index_1 index_2 index_3 values}} {
      set rows {}
      foreach {all row} [regexp -all -inline {"([^"]*)"} $arguments] {
        set numbers [split [string map {" " ""} $row] ","]
        foreach value $numbers {
          if {![string is double -strict $value]} {
            lappend unparsed "line $number: $line"
          }
        }
        lappend rows $numbers
      }
      if {[llength $rows] == 0} {
        lappend unparsed "line $number: $line"
      }
      if {$attribute ne "values"} {
        set rows [lindex $rows 0]
      }
      if {$group eq "lu_table_template"} {
        dict set templates [lindex $stack end 1] $attribute $rows
      } elseif {$group in {cell_rise cell_fall rise_transition fall_transition rise_constraint fall_constraint}} {
        dict set table $attribute $rows
      }
    }
  } else {
    lappend unparsed "line $number: $line"
  }
}
if {[llength $stack] > 0} {
  lappend unparsed "end of file: [llength $stack] groups left open"
}
if {[llength $unparsed] > 0} {
  foreach line [lrange $unparsed 0 4] {
    puts "  $line"
  }
  fail "[llength $unparsed] lines of $model_file not understood"
}
if {$cell_name ne $design} {
  fail "$model_file describes cell '$cell_name', not $design"
}
if {[dict get $units time] ne "1ns" || [string tolower [dict get $units capacitance]] ne "1,pf"} {
  fail "$model_file is not in ns and pF: $units"
}
puts "check_liberty: $cell_name, [dict size $model_arcs] pins with arcs, [dict size $templates] table templates"

# Look up a table at the flat design's conditions
# A transition axis takes the nearest index, as the check's figures are read at
# one transition. The load axis is interpolated, as a timer does, because the
# load falls between index points whose delays differ by tens of ps.
proc table_value {table conditions} {
  global templates
  set template [dict get $table template]
  set values [dict get $table values]
  set points {}
  if {$template ne "scalar"} {
    if {![dict exists $templates $template]} {
      return -code error "no template $template"
    }
    set axes {}
    foreach axis {1 2} {
      if {![dict exists $templates $template variable_$axis]} continue
      set variable [dict get $templates $template variable_$axis]
      if {[dict exists $table index_$axis]} {
        set index [dict get $table index_$axis]
      } elseif {[dict exists $templates $template index_$axis]} {
        set index [dict get $templates $template index_$axis]
      } else {
        return -code error "no index_$axis for $variable"
      }
      if {![dict exists $conditions $variable]} {
        return -code error "no condition for the axis $variable"
      }
      set at [dict get $conditions $variable]
      if {$variable eq "total_output_net_capacitance" && [llength $index] > 1} {
        set low 0
        while {$low < [llength $index] - 2 && $at > [lindex $index $low+1]} {
          incr low
        }
        set span [expr {[lindex $index $low+1] - [lindex $index $low]}]
        set fraction [expr {($at - [lindex $index $low]) / $span}]
        lappend axes [list [list $low [expr {1.0 - $fraction}]] [list [expr {$low + 1}] $fraction]]
        lappend points [format "%.4f pF" $at]
      } else {
        set nearest 0
        for {set i 1} {$i < [llength $index]} {incr i} {
          if {abs([lindex $index $i] - $at) < abs([lindex $index $nearest] - $at)} {
            set nearest $i
          }
        }
        lappend axes [list [list $nearest 1.0]]
        lappend points [format "%s %.4f ns" [string map {_transition ""} $variable] [lindex $index $nearest]]
      }
    }
    if {[llength $axes] == 1} {
      set weights {}
      foreach entry [lindex $axes 0] {
        lappend weights [list 0 [lindex $entry 0] [lindex $entry 1]]
      }
    } elseif {[llength $axes] == 2} {
      set weights {}
      foreach row [lindex $axes 0] {
        foreach column [lindex $axes 1] {
          lappend weights [list [lindex $row 0] [lindex $column 0] [expr {[lindex $row 1] * [lindex $column 1]}]]
        }
      }
    } else {
      return -code error "template $template has [llength $axes] axes"
    }
  } else {
    set weights {{0 0 1.0}}
  }
  set sum 0.0
  foreach entry $weights {
    lassign $entry row column weight
    set value [lindex $values $row $column]
    if {$value eq ""} {
      return -code error "values hold no entry $row $column"
    }
    set sum [expr {$sum + $weight * $value}]
  }
  return [list $sum [expr {[llength $points] ? [join $points ", "] : "scalar"}]]
}

# Load the flat design at this corner
puts "check_liberty: loading $database at the $corner corner"
if {[catch {
  define_corners $corner
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
  read_db $database
} message]} {
  fail "cannot load the design: $message"
}
set block [ord::get_db_block]
if {$parasitics ne ""} {
  if {[catch {read_spef $parasitics} message]} {
    fail "cannot read $parasitics: $message"
  }
} else {
  # Estimate from placement
  # wire_rc.tcl sets both corners, so the other corner's settings are skipped.
  foreach command {set_layer_rc set_wire_rc} {
    rename $command all_corners_$command
    proc $command {args} [format {
      if {[lindex $args [lsearch $args -corner]+1] eq "%s"} {
        all_corners_%s {*}$args
      }
    } $corner $command]
  }
  source [file join [file dirname [info script]] wire_rc.tcl]
  estimate_parasitics -placement

  # wire_rc.tcl leaves its own loop value in corner
  set corner $::env(VIEW_CORNER)
}

# Read the functional constraints without set_driving_cell
# The model is written without the driving cells, whose delay is the chip's, and
# OpenSTA cannot remove a driving cell once read. The pins then switch with the
# transition that the SDC gives them, ideal unless it sets one, as they did when
# the model was written.
set sdc_file [open $::env(SDC_FILE)]
set kept {}
foreach line [split [read $sdc_file] "\n"] {
  if {![regexp {^\s*set_driving_cell\s} $line]} {
    lappend kept $line
  } elseif {[string index $line end] eq "\\"} {
    fail "a continued set_driving_cell line is not handled"
  }
}
close $sdc_file
set check_sdc $stage_dir/check_liberty_$corner.sdc
set sdc_file [open $check_sdc w]
puts $sdc_file [join $kept "\n"]
close $sdc_file
set ::clock_tree_built 1
if {[catch {read_sdc $check_sdc} message]} {
  fail "cannot read the constraints: $message"
}

# Leave out the derates
# A Liberty arc holds none, and the chip's timing derates the model's arcs itself.
unset_timing_derate
puts "check_liberty: $corner corner, [expr {$parasitics eq "" ? "placement estimates" : [file tail $parasitics]}],\
  tolerance [format %.0f [expr {$tolerance * 1000}]] ps"

# Note the transition at each clock pin
set clock_pins {}
foreach clock [all_clocks] {
  set source [get_full_name [lindex [$clock sources] 0]]
  dict set clock_pins [get_name $clock] $source
  puts [format "check_liberty: clock %s at pin %s, transition %.4f ns" [get_name $clock] $source \
    [get_property [get_ports $source] slew_max_rise]]
}

# Time the setup and hold requirements of an input
# Each requirement is the worst over the flip-flops and memories that the input
# reaches, from the data at the pin to the capture edge at the clock pin.
proc input_figures {port} {
  global clock_pins
  set figures {}
  foreach {check delay} {setup max hold min} {
    foreach rf {rise fall} {
      foreach path_end [find_timing_paths -${rf}_from [get_ports $port] -path_delay $delay \
          -group_path_count 100000 -endpoint_path_count 1] {
        if {![$path_end is_check]} continue
        set start [lindex [get_property $path_end points] 0]
        if {[get_full_name [$start pin]] ne $port} {
          return -code error "a path from $port starts at [get_full_name [$start pin]]"
        }
        set data [expr {[[$path_end path] arrival] - [$start arrival]}]
        set clock_path [$path_end target_clk_path]
        set latency [expr {[$clock_path arrival] - [[$clock_path start_path] arrival]}]
        set margin [$path_end margin]
        set value [expr {1e9 * ($check eq "setup" ? $data - $latency + $margin : $latency - $data + $margin)}]
        set edge [expr {[[$path_end target_clk_edge] transition] eq "^" ? "rising" : "falling"}]
        set key [list [dict get $clock_pins [get_name [$path_end target_clk]]] ${check}_$edge $rf]
        if {![dict exists $figures $key] || $value > [dict get $figures $key]} {
          dict set figures $key $value
        }
      }
    }
  }
  return $figures
}

# Time the delay from the clock pin to an output
# Each path that arrives at the output counts from its launching clock edge at the
# clock pin. A path that starts at an input port is a combinational arc.
proc output_figures {port} {
  global clock_pins
  set figures {}
  set vertex [lindex [[sta::get_port_pin_error port [get_ports $port]] vertices] 0]
  foreach rf {rise fall} {
    set paths [$vertex path_iterator $rf max]
    while {[$paths has_next]} {
      set path [$paths next]
      set start [[$path start_path] pin]
      if {[$start is_top_level_port]} {
        set key [list [get_full_name $start] combinational $rf]
        set value [expr {1e9 * ([$path arrival] - [[$path start_path] arrival])}]
      } elseif {[regexp {^\S+ \S+ [v^]max (\S+) ([v^]) } [$path tag] -> clock mark]} {
        set edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set key [list [dict get $clock_pins $clock] [expr {$mark eq "^" ? "rising_edge" : "falling_edge"}] $rf]
        set value [expr {1e9 * ([$path arrival] - [[sta::find_clock $clock] time $edge])}]
      } else {
        continue
      }
      if {![dict exists $figures $key] || $value > [dict get $figures $key]} {
        dict set figures $key $value
      }
    }
    $paths finish
  }
  return $figures
}

# Print one comparison and count a miss
set compared 0
set failures 0
proc result {ok text} {
  global failures
  puts "[expr {$ok ? "PASS" : "FAIL"}] $text"
  if {!$ok} {
    incr failures
  }
}

# Time the outputs, then the inputs
# A search from one input leaves its filtered paths at the outputs, so the
# outputs are read from the full search first.
sta::worst_slack_cmd max
set flat_figures {}
foreach direction {outputs inputs} {
  foreach {interface ports} $interfaces {
    puts "check_liberty: timing the $interface $direction"
    foreach port [dict get $ports $direction] {
      if {[$block findBTerm $port] eq "NULL"} continue
      if {[catch {
        dict set flat_figures $port [expr {$direction eq "inputs" ? [input_figures $port] : [output_figures $port]}]
      } message]} {
        dict set flat_figures $port [list error $message]
      }
    }
  }
}

# Compare each port with its arcs in the model
foreach {interface ports} $interfaces {
  set interface_compared 0
  foreach {direction names} $ports {
    foreach port $names {
      if {[$block findBTerm $port] eq "NULL"} {
        result 0 "$port: no such port in $database"
        continue
      }
      if {![dict exists $model_pins $port]} {
        result 0 "$port: no such pin in $model_file"
        continue
      }
      set figures [dict get $flat_figures $port]
      if {[dict exists $figures error]} {
        result 0 "$port: cannot time the flat design: [dict get $figures error]"
        continue
      }
      set arcs [expr {[dict exists $model_arcs $port] ? [dict get $model_arcs $port] : {}}]

      # Match every flat figure to a table of the model
      set matched {}
      dict for {key flat} $figures {
        lassign $key related type rf
        set found ""
        for {set index 0} {$index < [llength $arcs]} {incr index} {
          set arc [lindex $arcs $index]
          if {[dict exists $arc related_pin] && [dict get $arc related_pin] eq $related
              && [dict exists $arc timing_type] && [dict get $arc timing_type] eq $type} {
            set found $index
            break
          }
        }
        set label [format "%-18s %-13s %-8s %-4s" $port $type $related $rf]
        if {$found eq ""} {
          result 0 "$label flat [format %.3f $flat] ns, no $type arc from $related in the model"
          continue
        }
        dict set matched $found 1
        if {$direction eq "inputs"} {
          set side [expr {[string match hold* $type] ? "min" : "max"}]
          set table_name ${rf}_constraint
          set conditions [dict create \
            related_pin_transition [get_property [get_ports $related] slew_${side}_rise] \
            constrained_pin_transition [get_property [get_ports $port] slew_${side}_$rf]]
        } else {
          # The model's table is read at the load outside the block, as the chip's
          # timing reads it, because its values already hold the block's own wire.
          set table_name cell_$rf
          set outside [expr {[sta::port_ext_pin_cap [get_ports $port] max] + [sta::port_ext_wire_cap [get_ports $port] max]}]
          set conditions [dict create \
            input_net_transition [get_property [get_ports $related] slew_max_rise] \
            total_output_net_capacitance [expr {1e12 * $outside}]]
        }
        if {![dict exists [lindex $arcs $found] tables $table_name]} {
          result 0 "$label flat [format %.3f $flat] ns, the model's arc has no $table_name table"
          continue
        }
        if {[catch {table_value [dict get [lindex $arcs $found] tables $table_name] $conditions} lookup]} {
          result 0 "$label flat [format %.3f $flat] ns, cannot read the model's $table_name table: $lookup"
          continue
        }
        lassign $lookup model point
        set difference [expr {$model - $flat}]
        incr compared
        incr interface_compared
        result [expr {abs($difference) <= $tolerance}] [format "%s flat %7.3f ns, model %7.3f ns (%s), difference %+.3f ns" \
          $label $flat $model $point $difference]
      }

      # Every arc of the model must have its flat figure
      for {set index 0} {$index < [llength $arcs]} {incr index} {
        set arc [lindex $arcs $index]
        if {[dict exists $matched $index]} continue
        set type [expr {[dict exists $arc timing_type] ? [dict get $arc timing_type] : "combinational"}]
        set related [expr {[dict exists $arc related_pin] ? [dict get $arc related_pin] : "?"}]
        result 0 [format "%-18s %-13s %-8s the model has this arc and the flat design no path" $port $type $related]
      }
      if {[dict size $figures] == 0 && [llength $arcs] == 0} {
        puts [format "note %-18s no timing in the flat design or the model" $port]
      }
    }
  }
  if {$interface_compared == 0} {
    result 0 "$interface: no figure compared"
  }
}

# Print the verdict
if {$failures > 0} {
  puts "check_liberty: $failures failures, $compared figures compared with a tolerance of\
    [format %.0f [expr {$tolerance * 1000}]] ps"
  exit 1
}
puts "check_liberty: all $compared figures within [format %.0f [expr {$tolerance * 1000}]] ps of $model_file"
