source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set block [ord::get_db_block]
file copy -force $::env(RESULTS_DIR)/5_2_route.odb $::env(RESULTS_DIR)/5_2_route_drt.odb

# the trunk's wide rule is off while diodes go in, because the repair's incremental global route dropped it
# net by net and then stopped on a heap underflow (GRT-0183), which lost route-5's first detailed route
set rule [$block findNonDefaultRule clk_trunk]
set trunk_nets {}
foreach net [$block getNets] {
  if {$rule ne "NULL" && [$net getNonDefaultRule] eq $rule} {
    lappend trunk_nets $net
  }
}

set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_antenna_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
for {set round 1} {$round <= $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {incr round} {
  if {![check_antennas]} {
    break
  }
  foreach net $trunk_nets {
    $net setNonDefaultRule NULL
  }
  set inserted [repair_antennas]
  foreach net $trunk_nets {
    $net setNonDefaultRule $rule
  }
  if {!$inserted} {
    break
  }
  detailed_route {*}$route_args
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
  utl::info FLW 960 "antenna round $round routed and saved"
}

check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
  utl::error FLW 961 "nets are left unrouted after the antenna repair"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
