# Liberty model with one arc scaled

set pin_name $::env(PIN)
set scale $::env(SCALE)
set file [open $::env(SOURCE_LIB)]
set lines [split [read $file] "\n"]
close $file

# Scale every table of the pin's first timing group
set in_pin 0
set depth 0
set done 0
set tables 0
set scaled {}
foreach line $lines {
  if {!$done && [string trim $line] eq "pin(\"$pin_name\") \{"} {
    set in_pin 1
  } elseif {$in_pin && $depth == 0 && [regexp {^\s*timing\(\) \{$} $line]} {
    set depth 1
  } elseif {$depth > 0} {
    if {[regexp {^\s*timing_type : (\S+);$} $line -> type]} {
      set arc $type
    } elseif {[regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head numbers tail]} {
      set values {}
      foreach value [split $numbers ","] {
        lappend values [format %.5f [expr {$scale * [string trim $value]}]]
      }
      set line "$head[join $values ,]$tail"
      incr tables
    }
    incr depth [expr {[string match "*\{" $line] - [string match "*\}" [string trim $line]]}]
    if {$depth == 0} {
      set in_pin 0
      set done 1
    }
  }
  lappend scaled $line
}
if {$tables == 0} {
  puts "scale_arc: no timing group with tables under pin $pin_name"
  exit 1
}

# Write the copy
set file [open $::env(OUTPUT_LIB) w]
puts -nonewline $file [join $scaled "\n"]
close $file
puts "scale_arc: $tables tables of the $arc arc of $pin_name scaled by $scale in $::env(OUTPUT_LIB)"
