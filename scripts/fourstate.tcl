# Four-state run after reset

# Run with tclsh from the project's root. Each argument is LEVEL=SOURCES, with
# LEVEL partition or top and SOURCES either rtl or netlists joined by commas
# (the top's netlist first, then the partition's).
set root [file normalize [file dirname [info script]]/..]
set work [expr {[info exists ::env(FOURSTATE_WORK)] ? $::env(FOURSTATE_WORK) : "$root/build/checks/fourstate"}]
set timeout [expr {[info exists ::env(FOURSTATE_TIMEOUT)] ? $::env(FOURSTATE_TIMEOUT) : 1800}]
source [file dirname [info script]]/cell_models.tcl
set cells [cell_models $work/models]
set macros [glob $root/tb/macros/*.sv]

# RTL of each level, packages first
set port_rtl [concat [glob $root/rtl/lib/*.sv] [glob $root/rtl/mem/*.sv] [glob $root/rtl/port/*.sv]]
set top_rtl [concat [glob $root/rtl/top/*_pkg.sv] $port_rtl [lsearch -all -inline -not [glob $root/rtl/top/*.sv] *_pkg.sv]]

if {$argc == 0} {
  puts "fourstate: FAIL no run named"
  exit 1
}

# Run a command with a time limit and print its lines as they come
proc run {label limit command} {
  puts "fourstate: $label"
  flush stdout
  set lines {}
  set stream [open "|timeout $limit $command 2>@1" r]
  while {[gets $stream line] >= 0} {
    if {[regexp {sorry: (ifnone with an edge-sensitive path|constant selects in always_\* processes)} $line]} continue
    puts "  $line"
    flush stdout
    lappend lines $line
  }
  if {[catch {close $stream} message options]} {
    set code [lindex [dict get $options -errorcode] end]
    lappend lines "RUN FAILED [expr {$code eq 124 ? "time-out after $limit s" : "exit code $code"}]"
  }
  return $lines
}

# Map the netlist's cell flavours onto the kit's RVT models, which share their function
proc model_copy {netlist copy} {
  set stream [open $netlist]
  set text [read $stream]
  close $stream
  regsub -all {(_ASAP7_75t)_(L|SL)\M} $text {\1_R} text
  set stream [open $copy w]
  puts -nonewline $stream $text
  close $stream
}

set results {}
set index 0
foreach argument $argv {
  incr index
  if {![regexp {^(partition|top)=(.+)$} $argument -> level sources]} {
    lappend results [list $argument FAIL "not LEVEL=SOURCES"]
    continue
  }
  set bench $root/tb/checks/fourstate_[expr {$level eq "top" ? "top" : "port"}]_tb.sv
  set run_dir $work/run$index
  file mkdir $run_dir

  # Gather the design's files
  set files {}
  set missing {}
  if {$sources eq "rtl"} {
    set files [expr {$level eq "top" ? $top_rtl : $port_rtl}]
  } else {
    set count 0
    foreach source [split $sources ,] {
      if {![file isfile $source]} {
        lappend missing $source
        continue
      }
      puts "fourstate: $level netlist $source ([clock format [file mtime $source] -format {%Y-%m-%d %H:%M}])"
      set copy $run_dir/netlist[incr count].v
      model_copy $source $copy
      lappend files $copy
    }
  }
  if {[llength $missing]} {
    lappend results [list $argument FAIL "missing [join $missing {, }]"]
    continue
  }

  # Compile with the kit's cell models, which hold the clock gate, and the macro models
  set vvp $run_dir/fourstate.vvp
  set lines [run "compiling $level from $sources" $timeout \
    "iverilog -g2012 -o $vvp -s [file rootname [file tail $bench]] $bench [join $files] [join $cells] [join $macros]"]
  if {[lsearch -glob $lines "RUN FAILED*"] >= 0} {
    lappend results [list $argument FAIL "compilation failed"]
    continue
  }
  set lines [run "simulating $level from $sources" $timeout "vvp -n $vvp"]

  # Take the verdict from the bench's last line
  set verdict [lsearch -inline -regexp $lines {^(FOURSTATE (PASS|FAIL)|RUN FAILED)}]
  if {$verdict eq "FOURSTATE PASS" && [lsearch -glob $lines "RUN FAILED*"] < 0} {
    lappend results [list $argument PASS "no control output unknown after reset"]
  } elseif {$verdict eq ""} {
    lappend results [list $argument FAIL "the bench gave no verdict"]
  } else {
    lappend results [list $argument FAIL $verdict]
  }
}

# Report each run and the total
set failed 0
foreach result $results {
  lassign $result name verdict detail
  puts "fourstate: $verdict $name: $detail"
  if {$verdict ne "PASS"} { incr failed }
}
puts "fourstate: [expr {[llength $results] - $failed}] of [llength $results] runs passed"
exit [expr {$failed ? 1 : 0}]
