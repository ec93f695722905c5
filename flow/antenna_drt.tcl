# Antenna repair on the detailed route, ahead of fill. Reads ANTENNA_ODB (the timing ECO's database, or the
# detailed route's where that stage is skipped) and writes 5_2_route.odb after each round, for the fill.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ANTENNA_ODB) 5_1_grt.sdc
source flow/route_patch.tcl

# each round's diodes are routed at once and the database saved, since the stock rounds inside the routing
# stage stopped on a global-route heap underflow (GRT-0183) and lost route-5's whole detailed route
set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_antenna_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 -drc_report_iter_step 5]
for {set round 1} {$round <= $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {incr round} {
  if {![check_antennas]} {
    break
  }
  set inserted [repair_antennas_plain]
  if {!$inserted} {
    break
  }
  route_patch $::env(LOG_DIR)/5_2_antenna_drt_$round.log {*}$route_args
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
  utl::info FLW 960 "antenna round $round routed and saved (the repair returned $inserted)"
}

check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
  utl::error FLW 961 "nets are left unrouted after the antenna repair"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
