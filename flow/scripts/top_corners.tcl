# Libraries of the top's timing corners

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set results $::env(RESULTS)
set design $::env(DESIGN)
set_thread_count $::env(NUM_CORES)
source $platform_dir/liberty_suppressions.tcl

# Read every flavour of the cells, the macros' typical views and the
# partition's view of each corner
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast}}]
define_corners {*}$corners
foreach corner $corners {
  set tag [dict get {slow SS typical TT fast FF} $corner]
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty -corner $corner [lindex [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*] 0]
    }
  }
  foreach macro {fakeram7_64x256 fakeregfile_64x64} {
    read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
  }
  read_liberty -corner $corner $::env(PARTITION_VIEWS)/tbu_port_$corner.lib
}
