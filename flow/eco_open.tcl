# The timing ECO's stage from the database that it saves when its route of the block leaves nets without
# wire (ECO_IN, ${stem}_unrouted.odb): those nets are routed as the stage itself routes them
# (route_open_nets), and ECO_OUT is written as the stage writes it. make eco-open runs it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_IN) 5_1_grt.sdc
source flow/route_patch.tcl

set stem [file rootname $::env(ECO_OUT)]
set route_args [list -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 \
  -drc_report_iter_step 5]
route_open_nets $stem {*}$route_args
if {![design_is_routed -verbose]} {
  utl::error FLW 952 "nets are left unrouted after the timing ECO"
}
check_antennas -report_file $::env(REPORTS_DIR)/${stem}_antennas.log
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUT)
