# The nets that the detailed route's last violations name are routed again, globally and then in detail,
# on the routed database. Reads ROUTE_FIX_ODB and ROUTE_FIX_DRC (the router's report) and writes
# ROUTE_FIX_OUT. scripts/wire_compare.py then lists the other nets whose wire the router changed.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ROUTE_FIX_ODB) 5_1_grt.sdc
source flow/route_patch.tcl
source $::env(FASTROUTE_TCL)
source_env_var_if_exists PRE_GLOBAL_ROUTE_TCL
set block [ord::get_db_block]

# signal nets named by the violations
set nets [drc_report_nets $::env(ROUTE_FIX_DRC)]
utl::info FLW 987 "[drc_count $::env(ROUTE_FIX_DRC)] violations on [llength $nets] signal nets: [lmap net $nets {$net getName}]"

# The GR overflow that the detailed route cannot take lies in the named nets' guides, as on net38032,
# whose guides cross u_wgt_bank_a on met1 to met3 (run signoff-3). Each net loses its wire and gets new
# guides from a global route that sees every other net's guides.
read_database_guides $::env(RESULTS_DIR)/route_fix.guide
route_again $nets

set report $::env(REPORTS_DIR)/5_2_route_fix_drc.rpt
route_patch $::env(LOG_DIR)/5_2_route_fix_drt.log -output_drc $report \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

utl::info FLW 988 "[drc_count $report] violations left after the fix"
if {![design_is_routed]} {
  utl::error FLW 990 "nets are left unrouted after the fix"
}
orfs_write_db $::env(RESULTS_DIR)/$::env(ROUTE_FIX_OUT)
