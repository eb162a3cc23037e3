# Kit cell models for netlist simulation

# Return the kit's RVT cell models for Icarus, with the sequential models
# copied into a work folder and 100 ps put on every flop and latch output.
# The models have no delay, so a flop behind more clock buffers than the
# flop before it on a chain took that flop's new value in the same edge.
proc cell_models {work} {
  set models $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell
  set cells {}
  file mkdir $work
  foreach path [lsort [glob $models/asap7sc7p5t_*_RVT_*.v]] {
    if {[string match *_SEQ_* [file tail $path]]} {
      set stream [open $path]
      set text [read $stream]
      close $stream
      set count [regsub -all {buf \((QN?), (int_fwire_IQN?)\);} $text {buf #0.1 (\1, \2);} text]
      if {$count == 0} { error "cell_models: no flop output found in $path" }
      set path $work/[file tail $path]
      set stream [open $path w]
      puts -nonewline $stream $text
      close $stream
    }
    lappend cells $path
  }
  lappend cells $models/empty.v
  return $cells
}
