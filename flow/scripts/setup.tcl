# Libraries and settings for every stage

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set results $::env(RESULTS)
set design $::env(DESIGN)
set_thread_count $::env(NUM_CORES)
source $platform_dir/liberty_suppressions.tcl

# One corner a session, the slow one unless named
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "slow"}]
set corner_tag [dict get {slow SS fast FF typical TT} $corner]
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_*] 0]
  }
}

# Macros, with their typical view alone
foreach macro {fakeram7_64x256 fakeregfile_64x64} {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}

# Partition views, for the top
foreach view [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : {}}] {
  read_liberty $view
}
