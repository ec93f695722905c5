# The nets that the detailed route's last violations name lose their wire and are routed again in
# detail on the guides that the database keeps, with every other net's wire in place and no global
# route. Reads ROUTE_FIX_ODB and ROUTE_FIX_DRC and writes ROUTE_FIX_OUT.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ROUTE_FIX_ODB) 5_1_grt.sdc
source flow/route_patch.tcl
set block [ord::get_db_block]

set nets [drc_report_nets $::env(ROUTE_FIX_DRC)]
if {![llength $nets]} {
  utl::error FLW 992 "the report names no signal net"
}
utl::info FLW 993 "[drc_count $::env(ROUTE_FIX_DRC)] violations on [llength $nets] signal nets: [lmap net $nets {$net getName}]"

read_database_guides $::env(RESULTS_DIR)/route_short.guide
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
# A pin without access point (DRT-1231) stops the router: the named instance's nets lose their wire as
# well, on the same guides, and the router starts again, three times at most
set report $::env(REPORTS_DIR)/5_2_route_short_drc.rpt
set log $::env(LOG_DIR)/5_2_route_short_drt.log
for {set round 1} {1} {incr round} {
  utl::teeFileBegin $log
  set failed [catch {detailed_route -output_drc $report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1} message]
  utl::teeFileEnd
  if {!$failed} break
  set handle [open $log]
  set found [regexp -all -inline {DRT-1231\] Pin (\S+)/[^/\s]+ does not have access point} [read $handle]]
  close $handle
  if {![llength $found] || $round == 3} {
    error $message
  }
  set name [lindex $found end]
  set inst [$block findInst [string map {\\ {}} $name]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $name]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 996 "DRT-1231 names $name, which is not in the database"
  }
  set cleared {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend cleared [$net getName]
    }
  }
  utl::warn FLW 997 "DRT-1231 on $name in round $round: its nets $cleared lose their wire, and the router starts again"
}
utl::info FLW 994 "[drc_count $report] violations left"
if {![design_is_routed]} {
  utl::error FLW 995 "nets are left unrouted"
}
orfs_write_db $::env(RESULTS_DIR)/$::env(ROUTE_FIX_OUT)
