# Slice register moved out of its slice

read_db $::env(SOURCE_DB)
set block [ord::get_db_block]

# Take the first flip-flop of the first slice
# The slice groups also hold clock and repair buffers, which the check leaves out.
set region [lindex [$block getRegions] 0]
if {$region eq ""} {
  puts "move_register: the database holds no slices"
  exit 1
}
set inst ""
foreach member [[lindex [$region getGroups] 0] getInsts] {
  set master [$member getMaster]
  if {$inst eq "" && [$master findMTerm CLK] ne "NULL" && [$master findMTerm Q] ne "NULL"} {
    set inst $member
  }
}
if {$inst eq ""} {
  puts "move_register: [$region getName] holds no flip-flop"
  exit 1
}
set box [lindex [$region getBoundaries] 0]

# Move it just past the east edge of its slice, on the same row
# The slice registers are fixed, so the status is lifted for the move and put back.
set status [$inst getPlacementStatus]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [$box xMax] $y
$inst setPlacementStatus $status
puts [format "move_register: %s moved from x %.2f to %.2f um, east of %s" [$inst getName] \
  [ord::dbu_to_microns $x] [ord::dbu_to_microns [$box xMax]] [$region getName]]
write_db $::env(OUTPUT_DB)
puts "move_register: wrote $::env(OUTPUT_DB)"
