# The patched copy's synthesized netlist, linked and written flat with the
# database's hierarchy separator, so that its names meet the routed design's.
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(TRF_ECO_SYNTH)
link_design $::env(DESIGN_NAME)
write_verilog $::env(TRF_ECO_FLAT)
