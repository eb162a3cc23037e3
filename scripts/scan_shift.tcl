# Scan shift through every chain

# Run with sta. SCAN_LEVEL is partition or top, SCAN_NETLIST the level's final
# netlist, SCAN_PORT_NETLIST the partition's for the top, SCAN_WORK a build folder.
proc stop {message} {
  puts "scan_shift: FAIL $message"
  exit 1
}

foreach variable {SCAN_LEVEL SCAN_NETLIST SCAN_WORK} {
  if {![info exists ::env($variable)]} { stop "$variable is not set" }
}
set level $::env(SCAN_LEVEL)
set netlists [list $::env(SCAN_NETLIST)]
switch $level {
  partition {
    set top_module tbu_port
    set chain_count 4
  }
  top {
    set top_module khamsin_tbu
    set chain_count 36
    if {![info exists ::env(SCAN_PORT_NETLIST)]} { stop "SCAN_PORT_NETLIST is not set" }
    lappend netlists $::env(SCAN_PORT_NETLIST)
  }
  default { stop "SCAN_LEVEL is '$level', not partition or top" }
}
foreach netlist $netlists {
  if {![file isfile $netlist]} { stop "no netlist $netlist" }
  puts "scan_shift: netlist $netlist ([clock format [file mtime $netlist] -format {%Y-%m-%d %H:%M}])"
}
set timeout [expr {[info exists ::env(SCAN_TIMEOUT)] ? $::env(SCAN_TIMEOUT) : 3600}]
set work $::env(SCAN_WORK)
file mkdir $work
set platform $::env(FLOW_HOME)/platforms/asap7

# Read the cells, the macros and the netlists
puts "scan_shift: reading libraries and netlists for $top_module"
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
foreach netlist [lreverse $netlists] {
  if {[catch {read_verilog $netlist} message]} { stop "cannot read $netlist: $message" }
}
if {![link_design $top_module]} { stop "cannot link $top_module" }

# Follow one chain from its scan_out back to its scan_in
proc trace {chain} {
  set net [get_nets -quiet "scan_out\[$chain\]"]
  if {$net eq ""} { error "no net on scan_out\[$chain\]" }
  set flops {}
  set inverters 0
  set lockups 0
  set seen [dict create]
  while {1} {
    set drivers [sta::net_driver_pins $net]
    if {[llength $drivers] != 1} {
      error "net [get_full_name $net] has [llength $drivers] drivers"
    }
    set driver [lindex $drivers 0]
    if {[$driver is_top_level_port]} {
      set name [get_full_name $driver]
      if {$name ne "scan_in\[$chain\]"} { error "reaches $name, not scan_in\[$chain\]" }
      break
    }
    set inst [$driver instance]
    set name [get_full_name $inst]
    set cell [get_name [$inst cell]]
    if {[dict exists $seen $name]} { error "loops at $name" }
    dict set seen $name 1
    if {[regexp {^SDFH} $cell]} {
      if {[$driver port_name] ne "QN"} { error "leaves $name ($cell) by [$driver port_name]" }
      lappend flops $name
      set input SI
    } elseif {[regexp {^(BUF|HB)} $cell]} {
      set input A
    } elseif {[regexp {^INV} $cell]} {
      incr inverters
      set input A
    } elseif {[regexp {^(DLL|DHL)} $cell]} {
      incr lockups
      set input D
    } else {
      error "passes through $name ($cell)"
    }
    set net [[$inst find_pin $input] net]
    if {$net eq "NULL"} { error "$name has nothing on $input" }
  }
  return [list [lreverse $flops] $inverters $lockups]
}

# Trace every chain from the netlist
set chains {}
set on_chain [dict create]
set faults {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {[catch {trace $chain} result]} {
    lappend faults "chain $chain $result"
    lappend chains [list {} 0 0]
    continue
  }
  lassign $result flops inverters lockups
  if {[llength $flops] == 0} { lappend faults "chain $chain holds no flop" }
  foreach flop $flops { dict set on_chain $flop $chain }
  lappend chains $result
}

# Check that chain 4p + c runs through partition p and the rest through the top's own flops
if {$level eq "top"} {
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set partition [expr {$chain < 32 ? "u_port[expr {$chain / 4}]/" : ""}]
    set strays 0
    foreach flop [lindex $chains $chain 0] {
      set inside [regexp {^u_port(\d)/} $flop -> index]
      if {$partition eq "" ? $inside : ![string match $partition* $flop]} { incr strays }
    }
    if {$strays} {
      lappend faults "chain $chain has $strays flops outside [expr {$partition eq "" ? "the top's own logic" : $partition}]"
    }
  }
}

# Find scan flops off every chain and flops without scan
set scan_flops 0
set off_chain {}
set plain {}
foreach inst [get_cells -hierarchical *] {
  set cell [get_property $inst ref_name]
  if {[string match SDFH* $cell]} {
    incr scan_flops
    if {![dict exists $on_chain [get_full_name $inst]]} { lappend off_chain [get_full_name $inst] }
  } elseif {[regexp {^(DFF|SDFL|ASYNC)} $cell]} {
    lappend plain "[get_full_name $inst] ($cell)"
  }
}
puts "scan_shift: $scan_flops scan flops, [dict size $on_chain] on the $chain_count chains"
if {[llength $off_chain]} {
  lappend faults "[llength $off_chain] scan flops on no chain: [lrange $off_chain 0 4]"
}

# Flops with an asynchronous set or reset have no scan twin in the kit, so the
# reset synchronizers stay outside the chains; any other plain flop is a miss.
foreach flop $plain {
  if {[string match *DFFASRHQN* $flop]} {
    puts "scan_shift: not scanned, asynchronous reset: $flop"
  } else {
    lappend faults "plain flop $flop"
  }
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [lindex $chains $chain] flops inverters lockups
  puts [format "scan_shift: chain %2d: %5d flops, %d inverters, %d lockup latches" $chain [llength $flops] $inverters $lockups]
}
if {[llength $faults]} {
  foreach fault $faults { puts "scan_shift: FAIL $fault" }
  exit 1
}

# Write a copy of each netlist on the RVT cell models. The kit's Verilog models
# cover RVT alone, and the flavours of a cell share its function.
set sources {}
foreach netlist $netlists {
  set stream [open $netlist]
  set text [read $stream]
  close $stream
  regsub -all {(_ASAP7_75t)_(L|SL)\M} $text {\1_R} text
  set copy $work/[file rootname [file tail $netlist]]_[llength $sources].v
  set stream [open $copy w]
  puts -nonewline $stream $text
  close $stream
  lappend sources $copy
}

# Collect the ports of the design for the testbench
set widths [dict create]
set directions [dict create]
set iterator [[sta::top_instance] pin_iterator]
while {[$iterator has_next]} {
  set pin [$iterator next]
  set name [get_full_name $pin]
  set index 0
  if {![regexp {^(\w+)\[(\d+)\]$} $name -> base index]} { set base $name }
  dict set directions $base [sta::pin_direction $pin]
  if {![dict exists $widths $base] || $index + 1 > [dict get $widths $base]} { dict set widths $base [expr {$index + 1}] }
}
$iterator finish

# Write the testbench: all clocks on one 100 MHz shift clock, test controls at 1,
# resets released and functional inputs at 0
set longest 0
foreach chain $chains { set longest [expr {max($longest, [llength [lindex $chain 0]])}] }
set window 64
set edges [expr {$longest + $window}]
set bench $work/scan_shift_tb.sv
set stream [open $bench w]
puts $stream "`timescale 1ns/1ps"
puts $stream "module scan_shift_tb;"
puts $stream "  localparam int CHAINS = $chain_count;"
puts $stream "  localparam int WINDOW = $window;"
puts $stream "  localparam int EDGES = $edges;"
puts $stream "  reg shift_clk = 1'b0;"
puts $stream "  always #5 shift_clk = ~shift_clk;"
set connections {}
dict for {base direction} $directions {
  set width [dict get $widths $base]
  set range [expr {$width > 1 || $base in {scan_in scan_out} ? "\[[expr {$width - 1}]:0\]" : ""}]
  if {$direction eq "output"} {
    puts $stream "  wire $range $base;"
  } elseif {$base in {clk ring_clk}} {
    puts $stream "  wire $base = shift_clk;"
  } elseif {$base in {scan_enable test_mode rst_n ring_rst_n}} {
    puts $stream "  reg $base = 1'b1;"
  } else {
    puts $stream "  reg $range $base = '0;"
  }
  lappend connections "    .$base\($base\)"
}
puts $stream "  $top_module dut (\n[join $connections ",\n"]\n  );"
puts $stream "  int length \[CHAINS\];"
puts $stream "  reg parity \[CHAINS\];"
puts $stream "  initial begin"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [lindex $chains $chain] flops inverters
  puts $stream "    length\[$chain\] = [llength $flops];"
  puts $stream "    parity\[$chain\] = 1'b[expr {([llength $flops] + $inverters) % 2}];"
}
puts $stream "  end"
puts $stream {
  // Shift a pseudo-random pattern into every chain; a chain of length L must
  // show X until edge L and the pattern, with its parity, from edge L on
  reg [31:0] lfsr [CHAINS];
  reg [EDGES:0] sent [CHAINS];
  int mismatches [CHAINS];
  int first_bad [CHAINS];
  int first_known [CHAINS];
  reg bit_out;
  initial begin
    for (int k = 0; k < CHAINS; k++) begin
      lfsr[k] = 32'h1D872B41 ^ (32'(k) * 32'h9E3779B9);
      mismatches[k] = 0;
      first_bad[k] = -1;
      first_known[k] = -1;
    end
    for (int n = 0; n <= EDGES; n++) begin
      if (n > 0) begin
        @(negedge shift_clk);
        for (int k = 0; k < CHAINS; k++) begin
          bit_out = scan_out[k];
          if (first_known[k] < 0 && bit_out !== 1'bx) first_known[k] = n;
          if (n >= length[k] && n < length[k] + WINDOW) begin
            if (bit_out !== (sent[k][n - length[k]] ^ parity[k])) begin
              mismatches[k]++;
              if (first_bad[k] < 0) first_bad[k] = n;
            end
          end
        end
        if (n % 200 == 0) $display("scan_shift: edge %0d of %0d", n, EDGES);
      end
      for (int k = 0; k < CHAINS; k++) begin
        lfsr[k] = {lfsr[k][30:0], lfsr[k][31] ^ lfsr[k][21] ^ lfsr[k][1] ^ lfsr[k][0]};
        sent[k][n] = lfsr[k][0];
        scan_in[k] = lfsr[k][0];
      end
    end
    for (int k = 0; k < CHAINS; k++) begin
      if (mismatches[k] == 0 && first_known[k] == length[k]) begin
        $display("CHAIN %0d PASS length %0d, first known bit at edge %0d, %0d bits matched", k, length[k],
                 first_known[k], WINDOW);
      end else begin
        $display("CHAIN %0d FAIL length %0d, first known bit at edge %0d, %0d of %0d bits wrong from edge %0d", k,
                 length[k], first_known[k], mismatches[k], WINDOW, first_bad[k]);
      end
    end
    $display("SCAN DONE");
    $finish;
  end
endmodule}
close $stream

# Compile and run in Icarus with the kit's cell models and the macro models
source [file dirname [info script]]/cell_models.tcl
set cells [cell_models $work/models]
set macros [glob [file dirname [info script]]/../tb/macros/*.sv]
proc run {label limit command} {
  puts "scan_shift: $label"
  set lines {}
  set stream [open "|timeout $limit $command 2>@1" r]
  while {[gets $stream line] >= 0} {
    if {[regexp {sorry: ifnone with an edge-sensitive path} $line]} continue
    puts $line
    flush stdout
    lappend lines $line
  }
  if {[catch {close $stream} message options]} {
    set code [lindex [dict get $options -errorcode] end]
    stop "$label ended with [expr {$code eq 124 ? "a time-out after $limit s" : "exit code $code"}]"
  }
  return $lines
}
set vvp $work/scan_shift.vvp
run "compiling [llength $sources] netlists in Icarus" $timeout \
  "iverilog -g2012 -o $vvp -s scan_shift_tb $bench [join $sources] [join $cells] [join $macros]"
set start [clock seconds]
set lines [run "shifting $edges edges through $chain_count chains" $timeout "vvp -n $vvp"]
puts "scan_shift: simulation took [expr {[clock seconds] - $start}] s"

# Judge each chain from the simulation's own lines
set passed 0
set failed 0
set done 0
foreach line $lines {
  if {[regexp {^CHAIN (\d+) (PASS|FAIL)} $line -> chain verdict]} {
    incr [expr {$verdict eq "PASS" ? "passed" : "failed"}]
  } elseif {$line eq "SCAN DONE"} {
    set done 1
  }
}
if {!$done || $passed + $failed != $chain_count} {
  stop "the simulation reported $passed passing and $failed failing of $chain_count chains"
}
if {$failed} { stop "$failed of $chain_count chains do not shift as traced" }
puts "scan_shift: PASS $chain_count chains of $top_module shift as traced ([dict size $on_chain] flops)"
exit 0
