# Widened top channel

# Move the partitions of column 1 six um east in a copy of the top's database,
# so that the channel west of them is 18 um wide; targets must reject the copy
read_db $::env(TOP_DB)
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "tbu_port" && [$inst getName] in {u_port2 u_port3}} {
    lassign [$inst getLocation] x y
    set shift [expr {6 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    puts "wide_channel: [$inst getName] from x $x to [expr {$x + $shift}]"
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $shift}] $y
    $inst setPlacementStatus FIRM
  }
}
write_db $::env(COPY_DB)
