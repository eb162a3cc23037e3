# Unplaced partition pin

read_db $::env(PLACED_DB)
set block [ord::get_db_block]

# Count each name in the pin order written from the placed partition
set listed [dict create]
set stream [open $::env(PIN_ORDER)]
foreach line [split [read $stream] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  dict incr listed [lindex $line 2]
}
close $stream

# Check that every signal pin is listed exactly once, and nothing else
set signals {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} { lappend signals [$bterm getName] }
}
set faults 0
foreach name $signals {
  set count [expr {[dict exists $listed $name] ? [dict get $listed $name] : 0}]
  if {$count != 1} {
    puts "FAIL unplaced_pin: $name listed $count times"
    incr faults
  }
  dict unset listed $name
}
foreach name [dict keys $listed] {
  puts "FAIL unplaced_pin: $name is listed but is no signal pin"
  incr faults
}
if {$faults} { exit 1 }
puts "unplaced_pin: all [llength $signals] signal pins listed once"

# Take the placement off the first request pin in a copy, so that the pin
# order must reject the copy
foreach bterm [$block getBTerms] {
  if {![string match req_* [$bterm getName]]} continue
  foreach bpin [$bterm getBPins] { $bpin setPlacementStatus UNPLACED }
  puts "unplaced_pin: [$bterm getName] unplaced"
  break
}
write_db $::env(COPY_DB)
