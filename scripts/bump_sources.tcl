# Bump feed points of the top grid

# Run with openroad from the project's root: BUMP_DB names the top's grid
# database, BUMP_OUT the TOML file to write. Bumps stand at (25 + 50i,
# 25 + 50j) um with VDD at (25, 25) and the rails alternating as a
# checkerboard; each 16 um pad feeds the M9 straps of its own rail that lie
# wholly under it, at three points along each strap.
read_db $::env(BUMP_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]

# Collect each rail's M9 straps as x ranges
set straps [dict create VDD {} VSS {}]
foreach rail {VDD VSS} {
  foreach swire [[$block findNet $rail] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      dict lappend straps $rail [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
    }
  }
  if {![llength [dict get $straps $rail]]} { error "bump_sources: no M9 strap on $rail" }
}

# Find each pad's straps and put three points on each
set points [dict create VDD {} VSS {}]
set fewest 99
for {set i 0} {25 + 50 * $i < $width} {incr i} {
  for {set j 0} {25 + 50 * $j < $height} {incr j} {
    set x [expr {25 + 50 * $i}]
    set y [expr {25 + 50 * $j}]
    set rail [expr {($i + $j) % 2 ? "VSS" : "VDD"}]
    set covered 0
    foreach strap [lsort -unique -real -index 0 [dict get $straps $rail]] {
      lassign $strap x0 x1
      if {$x0 < $x - 8.0 || $x1 > $x + 8.0} continue
      incr covered
      foreach dy {-6.0 0.0 6.0} {
        dict lappend points $rail [format {["M9", %.3f, %.1f]} [expr {($x0 + $x1) / 2}] [expr {$y + $dy}]]
      }
    }
    if {$covered == 0} { error "bump_sources: the $rail pad at ($x, $y) covers no strap" }
    set fewest [expr {min($fewest, $covered)}]
  }
}

# Write the power table
set stream [open $::env(BUMP_OUT) w]
puts $stream "# Written by scripts/bump_sources.tcl from the top's grid database; do not edit."
puts $stream "\[power\]"
foreach rail {VDD VSS} {
  set items [dict get $points $rail]
  puts $stream "sources.$rail = \["
  for {set k 0} {$k < [llength $items]} {incr k 4} {
    puts $stream "  [join [lrange $items $k [expr {$k + 3}]] {, }],"
  }
  puts $stream "\]"
  puts "bump_sources: $rail [llength $items] points"
}
close $stream
puts "bump_sources: every pad covers at least $fewest straps of its rail"
