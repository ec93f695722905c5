source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(EXTRACT_ODB) 5_1_grt.sdc

# the extractor drops the router's patches from the database, so it runs in a session that writes none
define_process_corner -ext_model_index 0 X
foreach {corner rules} {slow max fast min} {
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
  write_spef $::env(RESULTS_DIR)/$::env(EXTRACT_STEM)_$corner.spef
}
