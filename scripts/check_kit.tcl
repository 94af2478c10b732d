# PLATFORM_DIR and VT_FLAVOURS come from the flow settings
set platform $::env(PLATFORM_DIR)

proc read_kit_lefs {} {
  read_lef $::platform/lef/asap7_tech_1x_201209.lef
  foreach flavour $::env(VT_FLAVOURS) {
    read_lef $::platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $::platform/lef/fakeram_256x64.lef
  read_lef $::platform/lef/fakeram7_128x64.lef
}

# the macros have a typical view only, used at every corner
proc read_kit_liberty {corner} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    foreach flavour $::env(VT_FLAVOURS) {
      read_liberty $::platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_$release
    }
  }
  read_liberty $::platform/lib/NLDM/fakeram_256x64.lib
  read_liberty $::platform/lib/NLDM/fakeram7_128x64.lib
}

proc check_fail {message} {
  puts "$::check_name: $message"
  exit 1
}

proc require_file {path} {
  if {$path eq "" || ![file isfile $path]} { check_fail "missing input '$path'" }
  return $path
}
