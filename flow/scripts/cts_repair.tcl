# Timing repair after the clock tree

source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/report.tcl
read_db $results/4_1_tree.odb
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_stage 4_cts_tree
report_clock_skew

# Repair setup, then hold with margin for sign-off and flat timing, at both corners
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 15 -max_buffer_percent 40
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage 4_cts
report_clock_skew

write_db $results/4_cts.odb
