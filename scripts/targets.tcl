# Floorplan and cell targets of both levels

# Run with openroad. PORT_DB and TOP_DB name the levels' databases, and
# PORT_FLOORPLAN_DB the partition's floorplan, where its utilization starts.
set failures 0
proc result {name passed detail} {
  global failures
  puts "targets: [expr {$passed ? "PASS" : "FAIL"}] $name: $detail"
  if {!$passed} { incr failures }
}

foreach variable {PORT_DB TOP_DB PORT_FLOORPLAN_DB} {
  if {![info exists ::env($variable)] || ![file isfile $::env($variable)]} {
    puts "targets: FAIL inputs: $variable is not set or names no file"
    exit 1
  }
  puts "targets: $variable $::env($variable) ([clock format [file mtime $::env($variable)] -format {%Y-%m-%d %H:%M}])"
}

# Open a database of its own for each level
proc open_block {path} {
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    puts "targets: FAIL inputs: cannot read $path: $message"
    exit 1
  }
  set chip [$db getChip]
  if {$chip eq "NULL"} {
    puts "targets: FAIL inputs: $path holds no design"
    exit 1
  }
  return [$chip getBlock]
}
set port [open_block $::env(PORT_DB)]
set top [open_block $::env(TOP_DB)]
set floorplan [open_block $::env(PORT_FLOORPLAN_DB)]

# Count cells, their area and the SLVT share. Taps, fill and decap are
# physical cells and count in neither.
proc cell_figures {block} {
  set cells 0
  set slvt 0
  set area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $size}]
      continue
    }
    set name [$master getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      set area [expr {$area + $size}]
      continue
    }
    incr cells
    set area [expr {$area + $size}]
    if {[string match *_SL $name]} { incr slvt }
  }
  set core [$block getCoreArea]
  set utilization [expr {100.0 * ($area + $macro_area) / ([$core dx] * double([$core dy]))}]
  return [list $cells $slvt $utilization]
}

# Check utilization: the partition starts at 54% at its floorplan
lassign [cell_figures $floorplan] cells slvt start
result "partition utilization at the floorplan" [expr {abs($start - 54.0) <= 2.0}] \
  [format "%.1f%%, 54%% planned within 2 points" $start]
foreach {name block} [list partition $port top $top] {
  lassign [cell_figures $block] cells slvt utilization
  puts [format "targets: %s utilization %.1f%% (cells, taps and macros over the core)" $name $utilization]
  set share [expr {100.0 * $slvt / max(1, $cells)}]
  result "$name SLVT share" [expr {$cells > 0 && $share <= 32.0}] [format "%d of %d cells, %.1f%%, at most 32%%" $slvt $cells $share]
}

# Check the top's outline: about 2:1 and on the 50 um bump grid
set dbu [$top getDbUnitsPerMicron]
set die [$top getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set ratio [expr {$width / $height}]
result "top outline ratio" [expr {$ratio >= 1.8 && $ratio <= 2.2}] [format "%.1f x %.1f um, %.2f:1, 2:1 within 10%%" $width $height $ratio]
set grid [expr {50 * $dbu}]
result "top outline bump grid" [expr {[$die dx] % $grid == 0 && [$die dy] % $grid == 0 && [$die xMin] == 0 && [$die yMin] == 0}] \
  [format "%.3f x %.3f um on a 50 um pitch" $width $height]

# Find the partitions in the top
set partitions [dict create]
foreach inst [$top getInsts] {
  if {[[$inst getMaster] getName] eq "tbu_port" && [regexp {^u_port(\d)$} [$inst getName] -> index]} {
    dict set partitions $index $inst
  }
}
result "top partitions" [expr {[dict size $partitions] == 8}] "[dict size $partitions] tbu_port instances, 8 expected"

# Check the channel from each partition to its nearest neighbour east and north:
# at most 12 um, and no overlap
set nearest [dict create]
dict for {index inst} $partitions {
  set box [$inst getBBox]
  dict for {other neighbour} $partitions {
    if {$other == $index} continue
    set next [$neighbour getBBox]
    set overlap_x [expr {min([$box xMax], [$next xMax]) - max([$box xMin], [$next xMin])}]
    set overlap_y [expr {min([$box yMax], [$next yMax]) - max([$box yMin], [$next yMin])}]
    if {$overlap_x > 0 && $overlap_y > 0} {
      if {$index < $other} { result "top channel" 0 "u_port$index overlaps u_port$other" }
      continue
    }
    if {$overlap_y > 0 && [$next xMin] >= [$box xMax]} {
      set direction east
      set gap [expr {([$next xMin] - [$box xMax]) / double($dbu)}]
    } elseif {$overlap_x > 0 && [$next yMin] >= [$box yMax]} {
      set direction north
      set gap [expr {([$next yMin] - [$box yMax]) / double($dbu)}]
    } else {
      continue
    }
    set key "u_port$index $direction"
    if {![dict exists $nearest $key] || $gap < [lindex [dict get $nearest $key] 1]} {
      dict set nearest $key [list u_port$other $gap]
    }
  }
}
set widest 0.0
dict for {key value} $nearest {
  lassign $value to gap
  set widest [expr {max($widest, $gap)}]
  result "top channel" [expr {$gap > 0.0 && $gap <= 12.0 + 1e-6}] [format "%s of %s to %s: %.3f um, at most 12 um" \
    [lindex $key 1] [lindex $key 0] $to $gap]
}
puts [format "targets: widest channel %.3f um over %d channels" $widest [dict size $nearest]]

# Group the top's wide pins by interface and find each group's span on the north edge
proc span {block pattern} {
  set xs {}
  set off_north {}
  set die [$block getDieArea]
  foreach bterm [$block getBTerms] {
    if {![regexp $pattern [$bterm getName]]} continue
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      if {[$box yMax] != [$die yMax]} { lappend off_north [$bterm getName] }
    }
  }
  return [list $xs $off_north]
}
set order {p0 p1 p2 p3 walk p4 p5 p6 p7}
set previous ""
set previous_max ""
foreach group $order {
  lassign [span $top "^${group}_(req|rsp|fill)_"] xs off_north
  if {$group eq "walk"} { lassign [span $top {^walk_(req|fill)_}] xs off_north }
  if {![llength $xs]} {
    result "top pin order" 0 "no pins of $group"
    continue
  }
  result "top pins north" [expr {[llength $off_north] == 0}] "[llength $off_north] of [llength $xs] $group pins off the north edge [lrange $off_north 0 3]"
  set low [tcl::mathfunc::min {*}$xs]
  set high [tcl::mathfunc::max {*}$xs]
  if {$previous ne ""} {
    result "top pin order" [expr {$low > $previous_max}] [format "%s from %.2f um after %s up to %.2f um" \
      $group [expr {$low / double($dbu)}] $previous [expr {$previous_max / double($dbu)}]]
  }
  set previous $group
  set previous_max $high

  # Each port's pins must lie over its partition's req and rsp pins
  if {$group eq "walk" || ![dict exists $partitions [string index $group 1]]} continue
  set below {}
  foreach iterm [[dict get $partitions [string index $group 1]] getITerms] {
    if {![regexp {^(req|rsp)_} [[$iterm getMTerm] getName]]} continue
    set box [$iterm getBBox]
    lappend below [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  if {![llength $below]} {
    result "top pins over partition" 0 "$group: u_port[string index $group 1] shows no req or rsp pins"
    continue
  }
  set slack [expr {round(2.0 * $dbu)}]
  set outside 0
  foreach x $xs {
    if {$x < [tcl::mathfunc::min {*}$below] - $slack || $x > [tcl::mathfunc::max {*}$below] + $slack} { incr outside }
  }
  result "top pins over partition" [expr {$outside == 0}] [format "%s: %d of %d pins outside %.2f to %.2f um, the span of u_port%s req and rsp pins within 2 um" \
    $group $outside [llength $xs] [expr {[tcl::mathfunc::min {*}$below] / double($dbu)}] \
    [expr {[tcl::mathfunc::max {*}$below] / double($dbu)}] [string index $group 1]]
}

puts [expr {$failures ? "targets: $failures checks failed" : "targets: all checks passed"}]
exit [expr {$failures ? 1 : 0}]
