source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set block [ord::get_db_block]

# port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# parasitics of the routed database, extracted in a session of its own
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_extract_$corner.spef
}

proc report_corners {label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    utl::info FLW 950 [format "%s, %s corner: setup wns %.3f ns, tns %.1f ns, hold wns %.3f ns, tns %.2f ns" $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  utl::info FLW 953 "$label: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}

report_corners "routed"

# placement and pins of every cell and net before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  dict set pins_before [$net getName] $pins
}

# repair on the extracted delays, legalized among the routed cells
remove_fillers
source $::env(FASTROUTE_TCL)
source_env_var_if_exists PRE_GLOBAL_ROUTE_TCL
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)

# repair_design estimates the nets it changes from placement, because from the stored guides it stops with
# RSZ-0074 at once. The capacitance margin covers routed wire that the estimate misses. No slew margin is
# given, because with one repair_design looped for minutes at tight slew limits.
est::set_parasitics_src placement
repair_design -cap_margin 20

# setup repair only resizes and swaps pins, because on a routed database the resizer takes its net trees from
# the stored guides, which go stale once a buffer is added or removed, and repair_timing then stops with RSZ-0074
repair_timing -setup -setup_margin 0.02 -repair_tns 100 -sequence "sizeup,swap"
repair_timing -hold -hold_margin 0.05
report_corners "repaired"
source flow/padding.tcl
detailed_placement
check_placement -verbose

# nets whose pins changed or moved lose their wires and are routed again
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend changed $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    lappend changed $net
  }
}
set changed [lsort -unique $changed]
utl::info FLW 951 "[llength $changed] nets changed by the repair"
foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# the router also revisits what the first detailed route left
set route_args [list -output_drc $::env(REPORTS_DIR)/5_5_eco_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$route_args

# the trunk's wide rule is off while diodes go in (see antenna_drt.tcl)
set rule [$block findNonDefaultRule clk_trunk]
set trunk_nets {}
foreach net [$block getNets] {
  if {$rule ne "NULL" && [$net getNonDefaultRule] eq $rule} {
    lappend trunk_nets $net
    $net setNonDefaultRule NULL
  }
}
set inserted [repair_antennas]
foreach net $trunk_nets {
  $net setNonDefaultRule $rule
}
if {$inserted} {
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_5_eco_antennas.log
if {![design_is_routed]} {
  utl::error FLW 952 "nets are left unrouted after the repair"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
