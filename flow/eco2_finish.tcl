# the edited and routed layout as the database of the finish stage, with its
# netlist and parasitics
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef

# The layer file gives resistances in the library's units (kilohms). With no
# library read, the router takes them in ohms and every via is extracted at a
# thousandth of its resistance, so the libraries come first, and the layer
# values go into the database before it is written, as in the flow's own.
foreach file $::env(ECO2_LIBERTY) {
  read_liberty $file
}
source $::env(LAYER_PARASITICS_FILE)

read_def $::env(ECO2_FINAL_DEF)
write_db $::env(RESULTS_DIR)/6_final.odb
write_verilog $::env(RESULTS_DIR)/6_final.v

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
