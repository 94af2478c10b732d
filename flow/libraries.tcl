set_thread_count $::env(THREADS)

set platform $::env(PLATFORM_DIR)
define_corners ss ff
foreach {corner process} {ss SS ff FF} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    foreach flavour $::env(VT_FLAVOURS) {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${process}_nldm_$release
    }
  }

  # the memories ship a typical view only, used at both corners
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeram7_128x64.lib
}
