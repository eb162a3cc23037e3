# Floorplan and scan targets of the partition

set failures 0
proc result {name passed detail} {
  global failures
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

foreach variable {FLOORPLAN_DB PLACED_DB PORT_CONFIG TOP_CONFIG} {
  if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
    puts "FAIL inputs: $variable is not set or names no file"
    exit 1
  }
}

# Open the floorplan beside the placed database
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_DB)
set floorplan [[$floorplan_db getChip] getBlock]
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set width [$die dx]
set height [$die dy]

# Check utilization at the floorplan
set used 0.0
foreach inst [$floorplan getInsts] {
  set master [$inst getMaster]
  if {[string match TAPCELL* [$master getName]]} continue
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set floorplan_core [$floorplan getCoreArea]
set utilization [expr {100.0 * $used / ([$floorplan_core dx] * double([$floorplan_core dy]))}]
result utilization [expr {abs($utilization - 54.0) <= 2.0}] [format "%.1f%% at the floorplan, target 54%% within 2 points" $utilization]

# Check a near-square outline
set aspect [expr {double($width) / $height}]
result outline [expr {$aspect >= 0.95 && $aspect <= 1.05}] \
  [format "%.3f x %.3f um, aspect %.3f" [expr {$width / double($dbu)}] [expr {$height / double($dbu)}] $aspect]

# Find the macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
result macros [expr {[llength $macros] == 5}] "[llength $macros] macros, 5 expected"

# Check the keep-out around each macro, and that no cell sits in it
set keepouts {}
foreach inst $macros {
  set halo [$inst getHalo]
  set box [$inst getBBox]
  if {$halo eq "NULL" || [$halo xMin] <= 0 || [$halo yMin] <= 0 || [$halo xMax] <= 0 || [$halo yMax] <= 0} {
    result "macro halo" 0 "[$inst getName] has no halo on every side"
    continue
  }
  lappend keepouts [list [$inst getName] [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
    [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  result "macro halo" 1 [format "%s %.2f um" [$inst getName] [expr {[$halo xMin] / double($dbu)}]]
}
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend intruders "[$inst getName] in $name"
    }
  }
}
result "macro keep-out" [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells inside a macro halo [lrange $intruders 0 4]"

# Check each macro's corner, edge and orientation
proc macro_named {pattern} {
  foreach inst $::macros {
    if {[string match $pattern [$inst getName]]} { return $inst }
  }
  return NULL
}
set slack [expr {round(0.2 * $dbu)}]
set tag_ram [macro_named *u_tag_ram*]
set data_ram [macro_named *u_data_ram*]
foreach {inst orient corner} [list $tag_ram MY south-west $data_ram R0 south-east] {
  if {$inst eq "NULL"} {
    result "macro orientation" 0 "an SRAM is missing"
    continue
  }
  set box [$inst getBBox]
  set west [expr {abs([$box xMin] - [$core xMin]) <= $slack}]
  set east [expr {abs([$box xMax] - [$core xMax]) <= $slack}]
  set south [expr {abs([$box yMin] - [$core yMin]) <= $slack}]
  set placed [expr {$south && ($corner eq "south-west" ? $west : $east)}]
  result "macro orientation" [expr {[$inst getOrient] eq $orient}] "[$inst getName] is [$inst getOrient], $orient planned"
  result "macro corner" $placed "[$inst getName] in the $corner corner of the core"
}
foreach pattern {*u_s1_table* *u_key_table* *u_s2_table*} {
  set inst [macro_named $pattern]
  if {$inst eq "NULL"} {
    result "macro orientation" 0 "no table macro matches $pattern"
    continue
  }
  set box [$inst getBBox]
  set west [expr {abs([$box xMin] - [$core xMin]) <= $slack}]
  set east [expr {abs([$box xMax] - [$core xMax]) <= $slack}]
  set orient [expr {$west ? "MY" : "R0"}]
  set above [expr {$tag_ram ne "NULL" && [$box yMin] >= [[$tag_ram getBBox] yMax]}]
  result "macro orientation" [expr {($west || $east) && [$inst getOrient] eq $orient}] \
    "[$inst getName] is [$inst getOrient] on the [expr {$west ? "west" : $east ? "east" : "no"}] edge, pins inward needs $orient"
  result "macro corner" $above "[$inst getName] stands above the SRAMs"
}

# Check the signal pins: north edge, request and response in the west 40%, clock at the middle
set off_edge {}
set misplaced {}
set clock_x -1
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  set name [$bterm getName]
  set box [$bterm getBBox]
  if {[$box yMax] != [$die yMax]} { lappend off_edge $name }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$name eq "clk"} {
    set clock_x $x
  } elseif {[regexp {^(req|rsp)_} $name]} {
    if {$x > 0.40 * $width} { lappend misplaced $name }
  } elseif {$x < 0.40 * $width} {
    lappend misplaced $name
  }
}
result "pins north" [expr {[llength $off_edge] == 0}] "[llength $off_edge] signal pins off the north edge [lrange $off_edge 0 4]"
result "pins west" [expr {[llength $misplaced] == 0}] \
  "[llength $misplaced] pins on the wrong side of 40% of the edge [lrange $misplaced 0 4]"
result "pins clock" [expr {abs($clock_x - $width / 2.0) <= 0.05 * $width}] \
  [format "clk at %.2f um of %.2f um" [expr {$clock_x / double($dbu)}] [expr {$width / double($dbu)}]]

# Check that every flop is a scan flop with its shift enable joined
set plain 0
set scan 0
set loose 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match DFF* $name]} { incr plain }
  if {[string match SDF* $name]} {
    incr scan
    if {[[$inst findITerm SE] getNet] eq "NULL"} { incr loose }
  }
}
result "scan flops" [expr {$plain == 0 && $scan > 0}] "$scan scan flops, $plain plain flops"
result "scan enable" [expr {$loose == 0}] "$loose scan flops without a shift enable"

# Check the routing layers of both levels
proc setting {file name} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  if {[regexp -line "^export\\s+$name\\s*\\??=\\s*(\\S+)" $text -> value]} { return $value }
  return ""
}
set port_layer [setting $::env(PORT_CONFIG) MAX_ROUTING_LAYER]
set top_layer [setting $::env(TOP_CONFIG) MAX_ROUTING_LAYER]
result "routing layers" [expr {$port_layer eq "M6"}] "partition routes up to '$port_layer', M6 planned"
result "routing layers" [expr {$top_layer eq "M7"}] "top routes up to '$top_layer', M7 planned"
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > 6} { lappend high_pins [$bterm getName] }
    }
  }
}
result "pin layers" [expr {[llength $high_pins] == 0}] "[llength $high_pins] signal pins above M6"

# Check that the power pins are the M6 straps
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  set layers {}
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] { lappend layers [[$box getTechLayer] getName] }
    }
  }
  set layers [lsort -unique $layers]
  result "power pins" [expr {$layers eq "M6"}] "$net pins on [expr {$layers eq "" ? "no layer" : $layers}]"
}

puts [expr {$failures ? "check_floorplan: $failures checks failed" : "check_floorplan: all checks passed"}]
exit [expr {$failures ? 1 : 0}]
