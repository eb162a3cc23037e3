# Pin order of a block

read_db $::env(PIN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Find each signal pin's edge, layer and centre
set pins {}
set supplies 0
set faults {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    incr supplies
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    lappend faults "$name has [llength $bpins] pin shapes, not one"
    continue
  }
  set bpin [lindex $bpins 0]
  if {[$bpin getPlacementStatus] ni {PLACED FIRM LOCKED COVER} || [llength [$bpin getBoxes]] == 0} {
    lappend faults "$name is not placed"
    continue
  }
  set layers [lsort -unique [lmap box [$bpin getBoxes] {[$box getTechLayer] getName}]]
  if {[llength $layers] != 1} {
    lappend faults "$name has shapes on [join $layers { and }]"
    continue
  }
  set box [$bpin getBBox]
  set edges {}
  if {[$box yMax] == [$die yMax]} { lappend edges north }
  if {[$box yMin] == [$die yMin]} { lappend edges south }
  if {[$box xMax] == [$die xMax]} { lappend edges east }
  if {[$box xMin] == [$die xMin]} { lappend edges west }
  if {[llength $edges] != 1} {
    lappend faults "$name touches [expr {[llength $edges] ? [join $edges { and }] : {no edge}}]"
    continue
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set along [expr {[lindex $edges 0] in {north south} ? $x : $y}]
  lappend pins [list [lindex $edges 0] $along $name [string tolower [$bterm getIoType]] [lindex $layers 0] $x $y]
}

# Stop on any pin that has no single place on one edge
foreach fault $faults { puts "FAIL pin order: $fault" }
if {[llength $faults]} {
  puts "pin_order: [llength $faults] of [llength [$block getBTerms]] pins cannot be ordered, no file written"
  exit 1
}

# Write each edge from the west or from the south
set stream [open $::env(PIN_ORDER).tmp w]
puts $stream [format "# %s, %.3f x %.3f um" [$block getName] [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
puts $stream "# edge order pin direction layer x_um y_um"
foreach edge {north south east west} {
  set order 0
  foreach pin [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
    lassign $pin edge along name direction layer x y
    puts $stream [format "%s %d %s %s %s %.3f %.3f" $edge [incr order] $name $direction $layer \
      [expr {double($x - [$die xMin]) / $dbu}] [expr {double($y - [$die yMin]) / $dbu}]]
  }
  puts "pin_order: $order pins on the $edge edge"
}
close $stream
file rename -force $::env(PIN_ORDER).tmp $::env(PIN_ORDER)
puts "pin_order: [llength $pins] signal pins in $::env(PIN_ORDER), $supplies supply pins left out"
