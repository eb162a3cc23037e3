# Flat timing of the top with its eight partitions

# Run with tclsh from the project's root; each mode and corner runs in sta. FLAT_TOP_NETLIST and FLAT_PORT_NETLIST
# name the levels' final netlists, FLAT_TOP_SPEF and FLAT_PORT_SPEF the folders
# of their CORNER.spef files. FLAT_TOP_SPEF=none times the top's own nets without
# parasitics, which only a stand-in run (FLAT_STANDIN=1) may do.
set script [file normalize [info script]]
set root [file dirname [file dirname $script]]
set signoff $root/build/signoff
proc setting {name default} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return $default
}
set top_netlist [setting FLAT_TOP_NETLIST $signoff/khamsin_tbu/layout/final.v]
set port_netlist [setting FLAT_PORT_NETLIST $signoff/tbu_port/layout/final.v]
set top_spef [setting FLAT_TOP_SPEF $signoff/khamsin_tbu/parasitics]
set port_spef [setting FLAT_PORT_SPEF $signoff/tbu_port/parasitics]
set standin [setting FLAT_STANDIN 0]
set work [setting FLAT_WORK $root/build/checks/flat_timing]
set timeout [setting FLAT_TIMEOUT 1800]
set corners [dict filter {slow SS fast FF} key {*}[setting FLAT_ROLES {slow fast}]]
set modes [setting FLAT_MODES {func shift}]

proc stop {message} {
  puts "flat_timing: FAIL $message"
  exit 1
}

# Check the inputs of every mode and corner before any run
set inputs [list $top_netlist $port_netlist]
foreach {role corner} $corners {
  if {$top_spef ne "none"} { lappend inputs $top_spef/$corner.spef }
  lappend inputs $port_spef/$corner.spef
}
foreach mode $modes { lappend inputs $root/constraints/khamsin_tbu.$mode.sdc }
foreach path $inputs {
  if {![file isfile $path]} { stop "no $path" }
}
if {$top_spef eq "none" && !$standin} { stop "FLAT_TOP_SPEF=none needs FLAT_STANDIN=1" }

# Time one mode at one corner in this session
proc analyse {mode role corner} {
  global top_netlist port_netlist top_spef port_spef root
  set platform $::env(FLOW_HOME)/platforms/asap7
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*] 0]
    }
  }
  read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
  read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
  read_verilog $port_netlist
  read_verilog $top_netlist
  if {![link_design khamsin_tbu]} { error "cannot link khamsin_tbu" }

  # Read the top's parasitics, then the partition's into each copy. A flat
  # layout's SPEF may divide names with | because / is part of them.
  set spefs {}
  if {$top_spef ne "none"} { lappend spefs [list $top_spef/$corner.spef ""] }
  for {set p 0} {$p < 8} {incr p} { lappend spefs [list $port_spef/$corner.spef u_port$p] }
  foreach entry $spefs {
    lassign $entry path instance
    set divider [lindex [exec grep -m1 DIVIDER $path] 1]
    sta::set_path_divider $divider
    puts "flat_timing: reading $path[expr {$instance eq "" ? "" : " into $instance"}]"
    if {$instance eq ""} {
      read_spef $path
    } else {
      read_spef -path $instance $path
    }
    sta::set_path_divider /
  }

  # Constrain the mode with propagated clocks
  set ::clock_tree_built 1
  read_sdc $root/constraints/khamsin_tbu.$mode.sdc

  # Count the drivers that no SPEF annotated, per copy and at the top
  with_output_to_variable report { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $report -> total]} { error "unparsed annotation report: $report" }
  set unannotated [dict create]
  set unloaded 0
  foreach line [lrange [split $report \n] 1 end] {
    set pin [string trim $line]
    if {[string match Found* $pin]} break
    if {$pin eq ""} continue

    # Leave out drivers that reach no load (the clock tree's dummy loads,
    # unread inputs): they have no wire for a SPEF to describe
    if {[llength [get_pins -quiet $pin]]} {
      set net [get_nets -quiet -of_objects [get_pins $pin]]
    } elseif {[llength [get_ports -quiet $pin]]} {
      set net [get_nets -quiet $pin]
    } else {
      error "unannotated driver $pin not found"
    }
    set loads 0
    if {$net ne ""} {
      set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    if {$loads == 0} {
      incr unloaded
      incr total -1
      continue
    }
    dict incr unannotated [expr {[regexp {^(u_port\d)/} $pin -> copy] ? $copy : "top"}]
  }
  puts "flat_timing: $unloaded drivers without a load left out"
  puts "flat_timing: $total drivers without parasitics ([expr {[dict size $unannotated] ? $unannotated : "none"}])"

  # Without the top's SPEF, the partition's output buffers drive nets that
  # leave the copy and stay partly unannotated, so only a full run is held to it
  if {$top_spef ne "none" && $total > 0} { error "$total drivers have no parasitics" }

  # Report setup and hold, with the worst paths
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
  report_checks -path_delay max -group_path_count 5 -format end
  report_checks -path_delay min -group_path_count 5 -format end
  report_checks -path_delay max -digits 1
  report_checks -path_delay min -digits 1
  puts [format "flat_timing: RESULT %s %s setup %.1f %.1f hold %.1f %.1f" $mode $role $setup $setup_tns $hold $hold_tns]
}

if {[info exists ::env(FLAT_MODE)]} {
  if {[catch {analyse $::env(FLAT_MODE) $::env(FLAT_ROLE) $::env(FLAT_CORNER)} message]} {
    puts "flat_timing: FAIL $::env(FLAT_MODE) $::env(FLAT_ROLE): $message"
  }
  exit 0
}

# Run each mode and corner in a session of its own, so that no corner's
# latency mixes with another's
puts "flat_timing: top netlist $top_netlist ([clock format [file mtime $top_netlist] -format {%Y-%m-%d %H:%M}])"
puts "flat_timing: partition netlist $port_netlist ([clock format [file mtime $port_netlist] -format {%Y-%m-%d %H:%M}]), eight copies"
puts "flat_timing: top parasitics [expr {$top_spef eq "none" ? "none, the top's own nets are timed without wires" : $top_spef}]"
puts "flat_timing: partition parasitics $port_spef"
if {$standin} { puts "flat_timing: STAND-IN inputs, so the figures are no sign-off result" }
file mkdir $work
set results {}
foreach mode $modes {
  foreach {role corner} $corners {
    set log $work/$mode.$role.log
    puts "flat_timing: timing $mode at the $role corner ($corner), log $log"
    flush stdout
    set start [clock seconds]
    set line ""
    if {[catch {
      exec env FLAT_MODE=$mode FLAT_ROLE=$role FLAT_CORNER=$corner timeout $timeout \
        sta -no_init -exit $script > $log 2>@1
    } message options]} {
      set code [lindex [dict get $options -errorcode] end]
      set line "flat_timing: FAIL $mode $role: [expr {$code eq 124 ? "time-out after $timeout s" : "exit code $code"}]"
    }
    set stream [open $log]
    foreach text [split [read $stream] \n] {
      if {[string match "flat_timing: *" $text]} { puts "  $text" }
      if {[string match "flat_timing: RESULT *" $text]} { set line $text }
    }
    close $stream
    puts "flat_timing: $mode $role took [expr {[clock seconds] - $start}] s"
    lappend results [list $mode $role $line]
  }
}

# Judge every mode and corner: no negative setup or hold slack
set failures 0
puts [format "flat_timing: %-6s %-5s %12s %12s %12s %12s" mode corner "setup ps" "setup tns" "hold ps" "hold tns"]
foreach result $results {
  lassign $result mode role line
  if {[regexp {RESULT \S+ \S+ setup (\S+) (\S+) hold (\S+) (\S+)$} $line -> setup setup_tns hold hold_tns]} {
    set verdict [expr {$setup >= 0 && $hold >= 0 ? "PASS" : "FAIL"}]
    puts [format "flat_timing: %-6s %-5s %12.1f %12.1f %12.1f %12.1f %s" $mode $role $setup $setup_tns $hold $hold_tns $verdict]
  } else {
    set verdict FAIL
    puts [format "flat_timing: %-6s %-5s no result: %s" $mode $role [expr {$line eq "" ? "see the log" : $line}]]
  }
  if {$verdict ne "PASS"} { incr failures }
}
puts [expr {$failures ? "flat_timing: FAIL $failures of [llength $results] mode and corner runs" : "flat_timing: PASS every mode and corner"}]
exit [expr {$failures ? 1 : 0}]
