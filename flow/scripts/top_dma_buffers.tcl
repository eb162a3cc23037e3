# Drivers of the DMA bus nets, for the top's global-route stage.
#
# Each DMA bus net runs about 125 um on M7 over a partition between its port
# buffer at the north edge and its partition pin in the middle channel
# (top_dma_guides.tcl). The partition's output drivers are sized for the
# 5 fF that its own constraints put on every output, so in the eighth pass
# 47 output-port buffers read up to 0.46 ns of slew at SS from a partition's
# rsp_data pin, and one of those paths missed its output budget by 20.2 ps.
# The BUFx4 port buffers that drive the inputs left 34 partition pins over
# the 0.32 ns limit. Needs the database and the timer loaded, and
# top_dma_guides.tcl sourced.

# Put a buffer beside each partition output pin that drives a DMA bus net,
# in the channel in front of the pin, so that the partition's driver sees a
# short wire and the buffer drives the long one; upsize each input port
# buffer that drives a DMA bus net to BUFx6f at least (its own Vt).
proc buffer_dma_nets {cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffered 0
  set resized 0
  set gates 0
  foreach net [dma_bus_nets] {
    set pin ""
    set other ""
    foreach iterm [$net getITerms] {
      if {[dma_pin_end $iterm]} { set pin $iterm } else { set other $iterm }
    }
    set inst [$pin getInst]
    if {[string match dma_pin_buffer* [$inst getName]]} continue
    if {![[$inst getMaster] isBlock] && [$pin isOutputSignal]} {
      # A reset gate drives the long wire itself: give it the largest
      # drive of its function
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*?)x[0-9a-z]+_ASAP7_75t_(L|R|SL)$} $master -> function vt]} continue
      set best ""
      set best_area [get_property [lindex [get_lib_cells */$master] 0] area]
      foreach size [get_lib_cells */${function}x*_ASAP7_75t_$vt] {
        set candidate [get_property $size name]
        if {[string match *xp* $candidate] || [string match *x1p* $candidate]} continue
        if {[get_property $size area] <= $best_area} continue
        set best $candidate
        set best_area [get_property $size area]
      }
      if {$best ne ""} {
        replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$best] 0]
        incr gates
      }
      continue
    }
    if {[$pin isOutputSignal]} {
      set box [$pin getBBox]
      set part [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      if {([$box yMin] + [$box yMax]) / 2 > ([$part yMin] + [$part yMax]) / 2} {
        set y [expr {[$part yMax] / double($dbu) + 0.5}]
      } else {
        set y [expr {[$part yMin] / double($dbu) - 1.0}]
      }
      set name [string map {[ _ ] _} [[$pin getMTerm] getName]]
      # By odb: insert_buffer stops on these nets (RSZ-3003 and RSZ-3017)
      set suffix [$inst getName]_$name
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] dma_pin_buffer_$suffix]
      set master [$buffer getMaster]
      $buffer setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] [expr {round($y * $dbu - [$master getHeight] / 2)}]
      $buffer setPlacementStatus PLACED
      set long [odb::dbNet_create $block dma_pin_net_$suffix]
      $long setSigType SIGNAL
      # The placement stage marks the DMA nets dont_touch so that no
      # repeater lands on them; the two halves keep the mark
      $net setDoNotTouch 0
      $other disconnect
      $other connect $long
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $long
      $net setDoNotTouch 1
      $long setDoNotTouch 1
      incr buffered
    } else {
      set driver [$other getInst]
      set master [[$driver getMaster] getName]
      if {![regexp {^BUFx(\d+)f?_ASAP7_75t_(L|R|SL)$} $master -> size vt] || $size >= 6} continue
      replace_cell [get_cells [$driver getName]] [lindex [get_lib_cells */BUFx6f_ASAP7_75t_$vt] 0]
      incr resized
    }
  }
  puts "top_dma_buffers: $buffered partition outputs buffered at the pin, $resized input port buffers upsized to BUFx6f, $gates reset gates upsized"
}
