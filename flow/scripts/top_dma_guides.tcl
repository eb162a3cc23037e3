# Straight M7 guides for the DMA bus nets, for the top's detailed route and
# its ECO.
#
# Each DMA bus net runs straight down on M7, from its port buffer to its
# partition pin. The global router sent half of them along the vertical
# channels on M3 (net49 of p0_req_data[53]: 150 um of M3, 163 ps and 497 ps
# of slew at the pin), where nets straight over the partition met timing.
# A gcell column under an M7 strap is moved to the nearest free one, with
# an M6 jog at each end; the pin end spans the rows beside the pin.

set dma_gcell 570

# The DMA bus nets: for each p<N>_req_* and p<N>_rsp_* port, the net between
# its port buffer and its partition pin, as a list of dbNet
proc dma_bus_nets {} {
  set block [ord::get_db_block]
  set nets {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^p\d_(req|rsp)_} [$bterm getName]]} continue
    set net ""
    foreach iterm [[$bterm getNet] getITerms] {
      foreach other [[$iterm getInst] getITerms] {
        set other_net [$other getNet]
        if {$other_net eq "NULL" || $other_net eq [$bterm getNet] || [$other_net getSigType] ne "SIGNAL"} continue
        set net $other_net
      }
    }
    if {$net eq "" || [llength [$net getITerms]] != 2} continue
    set block_pins 0
    foreach load [$net getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} { incr block_pins }
    }
    if {$block_pins == 1} { lappend nets $net }
  }
  return $nets
}

proc dma_guide {net name via x0 y0 x1 y1} {
  global dma_gcell
  set tech [ord::get_db_tech]
  set box [odb::Rect]
  $box init [expr {min($x0, $x1) * $dma_gcell}] [expr {min($y0, $y1) * $dma_gcell}] \
    [expr {(max($x0, $x1) + 1) * $dma_gcell}] [expr {(max($y0, $y1) + 1) * $dma_gcell}]
  odb::dbGuide_create $net [$tech findLayer $name] [$tech findLayer $via] $box 0
}

# Replace the guides of the DMA bus nets (of those in the list only, when
# one is given) by straight ones; returns how many nets were guided
proc guide_dma_straight {{only ""}} {
  global dma_gcell
  set block [ord::get_db_block]
  set strap_columns [dict create]
  foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
        for {set column [expr {([$box xMin] - 100) / $dma_gcell}]} {$column <= ([$box xMax] + 100) / $dma_gcell} {incr column} {
          dict set strap_columns $column 1
        }
      }
    }
  }
  set straight 0
  foreach net [dma_bus_nets] {
    if {$only ne "" && [lsearch -exact $only $net] < 0} continue
    set buffer_pin ""
    set partition_pin ""
    foreach load [$net getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} { set partition_pin $load } else { set buffer_pin $load }
    }
    set box [$buffer_pin getBBox]
    set buffer_x [expr {(([$box xMin] + [$box xMax]) / 2) / $dma_gcell}]
    set buffer_y [expr {(([$box yMin] + [$box yMax]) / 2) / $dma_gcell}]
    set box [$partition_pin getBBox]
    set pin_x [expr {(([$box xMin] + [$box xMax]) / 2) / $dma_gcell}]
    set pin_y [expr {(([$box yMin] + [$box yMax]) / 2) / $dma_gcell}]
    set column $pin_x
    for {set step 1} {[dict exists $strap_columns $column]} {incr step} {
      set column [expr {$pin_x + ($step % 2 ? 1 : -1) * (($step + 1) / 2)}]
    }
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    foreach {name via} {M1 M2 M2 M3 M3 M4 M4 M5 M5 M6} {
      dma_guide $net $name $via $buffer_x $buffer_y $buffer_x $buffer_y
    }
    dma_guide $net M6 M7 $buffer_x $buffer_y $column $buffer_y
    dma_guide $net M7 M7 $column [expr {$pin_y - 1}] $column $buffer_y
    dma_guide $net M6 M7 $pin_x [expr {$pin_y - 1}] $column [expr {$pin_y + 1}]
    dma_guide $net M5 M6 $pin_x [expr {$pin_y - 1}] $pin_x [expr {$pin_y + 1}]
    incr straight
  }
  return $straight
}
