# Slow-corner timing after placement

source [file dirname [info script]]/setup.tcl
read_db $results/3_place.odb
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
estimate_parasitics -placement

set report $results/reports/timing_place.rpt
file mkdir [file dirname $report]

# Count cells, flops and the SLVT share
set cells 0
set flops 0
set plain_flops 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [string match TAPCELL* $name]} continue
  incr cells
  if {[string match *_SL $name]} { incr slvt }
  if {[string match SDFH* $name]} { incr flops }
  if {[string match DFFHQN* $name]} { incr plain_flops }
}
set summary [format "cells %d, scan flops %d, plain flops %d, SLVT %.1f%%" \
  $cells $flops $plain_flops [expr {100.0 * $slvt / max(1, $cells)}]]
puts "timing: $summary"

# Count the cells between a path's start and end
proc logic_depth {path_end} {
  set depth 0
  set launch ""
  foreach pin [lreverse [[$path_end path] pins]] {
    if {[get_property $pin is_port]} continue
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {$launch eq ""} { set launch $cell }
    if {[get_property $pin direction] eq "output" && $cell ne $launch} { incr depth }
  }
  return $depth
}

# Report setup, hold and the worst paths
set stream [open $report w]
puts $stream "$summary"
puts $stream [format "setup wns %.1f ps, tns %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $stream [format "hold worst slack %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $stream "\nWorst setup paths (start, end, slack ps, logic depth)"
foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
  puts $stream [format "%-60s %-60s %8.1f %3d" [get_full_name [get_property $path_end startpoint]] \
    [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack] [logic_depth $path_end]]
}
close $stream
report_design_area
report_wns
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report

# Report each SRAM's worst path, and its worst into the tag compare and way
# select registers of the lookup pipeline
set compare [get_pins -quiet u_lookup.*/D]
foreach cell [get_cells -filter "ref_name == fakeram7_64x256"] {
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  foreach {label ends} [list worst {} compare $compare] {
    if {$label eq "compare" && ![llength $compare]} continue
    set path_end [lindex [find_timing_paths -from $outputs {*}[expr {[llength $ends] ? [list -to $ends] : {}}] \
      -path_delay max] 0]
    set line [format "SRAM %s path from %s: slack %.1f ps, logic depth %d, to %s" $label [get_full_name $cell] \
      [get_property $path_end slack] [logic_depth $path_end] [get_full_name [get_property $path_end endpoint]]]
    puts "timing: $line"
    set stream [open $report a]
    puts $stream "\n$line"
    close $stream
    report_checks -from $outputs {*}[expr {[llength $ends] ? [list -to $ends] : {}}] -path_delay max \
      -fields {slew cap fanout} -digits 1 >> $report
  }
}
puts "timing: report in $report"
