# Top timing view and abstract, one corner a session

source [file dirname [info script]]/top_corners.tcl
if {[llength $corners] != 1} { error "top_views: one corner a session, not '$corners'" }
set corner [lindex $corners 0]
read_db $results/6_final.odb

# Read the extracted parasitics, then the SDC without driving cells
set ::clock_tree_built 1
read_spef $results/6_final.spef
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Write the Liberty view of this corner
set view $results/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $view

# Give outputs driven by tie cells, through buffers or inverters, their
# constant. The model has no arc for them, so the chip would otherwise see
# unconstrained endpoints instead of constants.
set constants [dict create]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set net [$bterm getNet]
  set inverted 0
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} break
    set cell [[[$driver getInst] getMaster] getName]
    if {[regexp {^TIE(HI|LO)} $cell -> level]} {
      dict set constants [$bterm getName] [expr {($level eq "HI") ^ $inverted}]
      break
    }
    if {![regexp {^(BUF|INV)x} $cell -> kind]} break
    set inverted [expr {$inverted ^ ($kind eq "INV")}]
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
set stream [open $view]
set text [read $stream]
close $stream
dict for {pin value} $constants {
  set header "pin(\"$pin\") \{\n      direction : output;"
  if {[string first $header $text] < 0} { error "top_views: no output pin $pin in $view" }
  set text [string map [list $header "$header\n      function : \"$value\";"] $text]
}
set stream [open $view w]
puts -nonewline $stream $text
close $stream
puts "top_views: [dict size $constants] constant outputs in $view: [dict keys $constants]"

# Write the abstract once, with the slow view
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/$design.lef
  puts "top_views: abstract in $results/$design.lef"
}
