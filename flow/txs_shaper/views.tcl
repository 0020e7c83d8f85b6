set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(SHAPER_BUILD)
set abstract $::env(SHAPER_ABSTRACT_DIR)
set corner $::env(SHAPER_CORNER)

# the platform's releases of each family
foreach vt $::env(SHAPER_VT) {
  foreach family {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz SEQ_220123.lib} {
    lassign [split $family _] name release
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${name}_${vt}_${corner}_nldm_$release
  }
}
read_liberty $abstract/txs_preeq_$corner.lib
