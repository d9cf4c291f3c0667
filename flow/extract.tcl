# Parasitics of a routed stage, one SPEF for each corner
source flow/setup.tcl
file mkdir $::env(SPEF_DIR)

foreach {corner rc} $extraction_corners {
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
  write_spef $::env(SPEF_DIR)/$corner.spef
}
