set_thread_count $::env(THREADS)

set platform $::env(PLATFORM_DIR)

# setup at the slow corner and hold at the fast one, unless a script names its own
if {![info exists ::timing_corners]} {
  set ::timing_corners {ss SS ff FF}
}
define_corners {*}[dict keys $::timing_corners]
foreach {corner process} $::timing_corners {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    foreach flavour $::env(VT_FLAVOURS) {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${process}_nldm_$release
    }
  }

  # the memories ship a typical view only, used at every corner
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeram7_128x64.lib
}
