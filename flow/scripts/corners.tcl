# Libraries of the timing corners

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set results $::env(RESULTS)
set design $::env(DESIGN)
set_thread_count $::env(NUM_CORES)
source $platform_dir/liberty_suppressions.tcl

# Read the releases that the platform names, every flavour, at each corner
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast}}]
define_corners {*}$corners
foreach corner $corners {
  set tag [dict get {slow SS typical TT fast FF} $corner]
  foreach vt {LVT RVT SLVT} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib
      SIMPLE 211120.lib.gz} {
      read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$release
    }
  }

  # The macros have a typical view alone, derated in the SDC
  foreach macro {fakeram7_64x256 fakeregfile_64x64} {
    read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
  }
}
