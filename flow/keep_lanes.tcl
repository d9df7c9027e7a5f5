# Lane cells kept as instantiated

set block [ord::get_db_block]

# Keep the lane buffers and leave the lane pins unbuffered
# Global placement removes every buffer before it starts and then buffers the ports. The lane buffers,
# clock leaf included, are instantiated so that every pin of a lane leaves through matched cells. This
# runs after the grid, because global_connect skips cells that are kept.
set kept 0
foreach region [$block getRegions] {
  if {![string match fence_dac* [$region getName]]} {
    continue
  }
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      if {[string match BUF* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        incr kept
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[string match dac* [$bterm getName]]} {
    [$bterm getNet] setDoNotTouch 1
  }
}
if {$kept < 4 * 9 + 4} {
  utl::error FLW 922 "Kept $kept lane buffers, expected at least one a pin and one leaf a lane."
}
puts "lanes: kept $kept lane buffers"
