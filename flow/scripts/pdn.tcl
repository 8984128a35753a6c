# Power grid

set stage_dir $::env(STAGE_DIR)
read_db $stage_dir/2_scan.odb
set block [ord::get_db_block]

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# Metal1 rails follow the rows and join the TopMetal1 straps, which run north to
# south across the block and are its supply pins. Metal5 stays free for signals.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 68.4 -offset 20.0 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Add a strap pair over the VDD! band of an upright track table
if {$::env(TABLE_PLACE) eq "west"} {
  add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 68.4 -offset 52.24 \
    -number_of_straps 1 -extend_to_boundary
}

# Build a grid over each SRAM
# The SRAM supply pins (VDD!, VDDARRAY! and VSS!) run north to south on Metal4.
# Metal5 straps at a 15 um pitch cross both the VDD! band and the shorter
# VDDARRAY! band in either orientation and join them to TopMetal1.
# An SRAM turned upright (R90) has its Metal4 supply pins east to west, along
# Metal5, so the TopMetal1 straps that cross it join them directly instead.
set sram_count 0
set sram_masters {}
set upright_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr sram_count
    if {[$inst getOrient] in {R90 R270 MXR90 MYR90}} {
      lappend upright_masters [[$inst getMaster] getName]
    } else {
      lappend sram_masters [[$inst getMaster] getName]
    }
  }
}
set sram_masters [lsort -unique $sram_masters]
set upright_masters [lsort -unique $upright_masters]
foreach master $upright_masters {
  if {$master in $sram_masters} {
    error "pdn: $master is placed both upright and flat"
  }
}
puts "pdn: grids over $sram_count SRAMs of [llength $sram_masters] kinds, [llength $upright_masters] upright"
define_pdn_grid -macro -name sram -cells $sram_masters -halo 2.0 -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 15.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
if {[llength $upright_masters]} {
  define_pdn_grid -macro -name sram_upright -cells $upright_masters -halo 2.0 -voltage_domains CORE
  add_pdn_connect -grid sram_upright -layers {Metal4 TopMetal1}
}

pdngen

# Check the grid and save
# check_power_grid stops the stage on any macro that the grid does not reach.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
write_db $stage_dir/3_pdn.odb
