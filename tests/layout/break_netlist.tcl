# Netlist with one fault

read_db $::env(SOURCE_DB)
set block [ord::get_db_block]

# Follow a port back through buffers and inverters to the flip-flop behind it
proc flop_behind {port_name} {
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "break_netlist: nothing drives [$net getName]"
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
      return $driver
    }
    if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      error "break_netlist: $port_name reaches $master [$driver getName]"
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Break one connection and write the netlist
switch $::env(FAULT) {
  scan_enable {
    # Tie the scan enable of the last flip-flop of chain 3 low
    set flop [flop_behind {scan_out[3]}]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] fault_tie]
    set low [odb::dbNet_create $block fault_low]
    [$tie findITerm L_LO] connect $low
    set enable [$flop findITerm SCE]
    $enable disconnect
    $enable connect $low
    puts "break_netlist: [$flop getName] has its scan enable tied low"
  }
  result_last {
    # Feed the result-last register from its own output
    # The register then keeps its unknown start value, as it would without a reset.
    set flop [flop_behind m_axis_tlast]
    set data [$flop findITerm D]
    $data disconnect
    $data connect [[$flop findITerm Q] getNet]
    puts "break_netlist: [$flop getName] holds its own output"
  }
  default {
    error "break_netlist: unknown fault $::env(FAULT)"
  }
}
write_verilog $::env(OUTPUT_NETLIST)
puts "break_netlist: wrote $::env(OUTPUT_NETLIST)"
