# Memory BIST on the netlists

# Run with tclsh from the project's root. Each argument is LEVEL=NETLISTS, with
# LEVEL partition or top and the netlists joined by commas (the top's first,
# then the partition's). BIST_MODELS replaces the macro models, and
# BIST_PLUSARGS is passed to the simulation.
set root [file normalize [file dirname [info script]]/..]
set work [expr {[info exists ::env(BIST_WORK)] ? $::env(BIST_WORK) : "$root/build/checks/bist"}]
set timeout [expr {[info exists ::env(BIST_TIMEOUT)] ? $::env(BIST_TIMEOUT) : 3600}]
set plusargs [expr {[info exists ::env(BIST_PLUSARGS)] ? $::env(BIST_PLUSARGS) : ""}]
source [file dirname [info script]]/cell_models.tcl
set cells [cell_models $work/models]
set macros [expr {[info exists ::env(BIST_MODELS)] ? $::env(BIST_MODELS) : [glob $root/tb/macros/*.sv]}]
foreach model $macros {
  puts "bist_netlist: macro model $model"
}

if {$argc == 0} {
  puts "bist_netlist: FAIL no run named"
  exit 1
}

# Run a command with a time limit and print its lines as they come
proc run {label limit command} {
  puts "bist_netlist: $label"
  flush stdout
  set lines {}
  set stream [open "|timeout $limit $command 2>@1" r]
  while {[gets $stream line] >= 0} {
    if {[regexp {sorry: ifnone with an edge-sensitive path} $line]} continue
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
    lappend results [list $argument FAIL "not LEVEL=NETLISTS"]
    continue
  }
  set bench $root/tb/checks/bist_[expr {$level eq "top" ? "top" : "port"}]_tb.sv
  set run_dir $work/run$index
  file mkdir $run_dir

  # Copy the netlists
  set files {}
  set missing {}
  foreach source [split $sources ,] {
    if {![file isfile $source]} {
      lappend missing $source
      continue
    }
    puts "bist_netlist: $level netlist $source ([clock format [file mtime $source] -format {%Y-%m-%d %H:%M}])"
    set copy $run_dir/netlist[expr {[llength $files] + 1}].v
    model_copy $source $copy
    lappend files $copy
  }
  if {[llength $missing]} {
    lappend results [list $argument FAIL "missing [join $missing {, }]"]
    continue
  }

  # Compile and run
  set vvp $run_dir/bist.vvp
  set lines [run "compiling $level" $timeout \
    "iverilog -g2012 -o $vvp -s [file rootname [file tail $bench]] $bench [join $files] [join $cells] [join $macros]"]
  if {[lsearch -glob $lines "RUN FAILED*"] >= 0} {
    lappend results [list $argument FAIL "compilation failed"]
    continue
  }
  set start [clock seconds]
  set lines [run "running BIST on $level" $timeout "vvp -n $vvp $plusargs"]
  puts "bist_netlist: simulation took [expr {[clock seconds] - $start}] s"

  # Every fail flag must be 0, and the top's engine must have stopped
  set verdicts [lsearch -all -inline -regexp $lines {^(BIST (RESULT|FAIL)|RUN FAILED)}]
  set flags 40
  if {$level eq "partition"} { set flags 5 }
  if {[llength $verdicts] != 1} {
    lappend results [list $argument FAIL "the bench gave [llength $verdicts] verdicts: $verdicts"]
  } elseif {[regexp {^BIST RESULT fail ([01xz]+), (held|running) ([01xz]+)$} [lindex $verdicts 0] -> fail kind other]} {
    set expected [string repeat 0 $flags]
    set other_expected 0
    if {$kind eq "held"} { set other_expected $expected }
    if {$fail eq $expected && $other eq $other_expected} {
      lappend results [list $argument PASS "done, fail flags $fail"]
    } else {
      lappend results [list $argument FAIL "fail flags $fail, $kind $other"]
    }
  } else {
    lappend results [list $argument FAIL [lindex $verdicts 0]]
  }
}

# Report each run and the total
set failed 0
foreach result $results {
  lassign $result name verdict detail
  puts "bist_netlist: $verdict $name: $detail"
  if {$verdict ne "PASS"} { incr failed }
}
puts "bist_netlist: [expr {[llength $results] - $failed}] of [llength $results] runs passed"
exit [expr {$failed ? 1 : 0}]
