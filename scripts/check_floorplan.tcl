source flow/netlist.tcl

set passed 0
set failed 0

proc pass {name detail} {
  incr ::passed
  puts "PASS $name $detail"
}

proc fail {name detail} {
  incr ::failed
  puts "FAIL $name $detail"
}

# a miss that signoff/pending lists under floorplan-NAME is printed and counted, but does not fail the run
set listed 0
set pending_rows {}
if {[file exists signoff/pending]} {
  set pending_file [open signoff/pending]
  foreach line [split [read $pending_file] "\n"] {
    if {[regexp {^floorplan-(\S+)\s+\S} $line -> key]} {
      lappend pending_rows $key
    }
  }
  close $pending_file
}

proc check {name ok detail} {
  if {$ok} {
    pass $name $detail
  } elseif {$name in $::pending_rows} {
    incr ::listed
    puts "MISS $name $detail (listed in signoff/pending)"
  } else {
    fail $name $detail
  }
}

proc finish {} {
  puts "check_floorplan: $::passed passed, $::failed failed, $::listed listed misses"
  exit [expr {$::failed > 0 || $::passed == 0}]
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box {rect} {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

# targets
set halo_um 10.0
set shared_slot_um 50.0
set plain_slot_um 30.0
set grid_pitch_um 6.9
set grid_offset_um 0.8
set grid_tolerance_um 0.1
set channel_um 100.0
set utilization_target 46.0
set region_limit 60.0
set side_counts {west 194 east 53 south 103 north 0}
set chain_count 8
set balance_limit 0.10
set orientations {
  u_cov_bank0 MY u_cov_bank1 R0 u_cov_bank2 MY u_breath_ram R0
  u_cov_bank3 R180 u_cov_bank4 MX u_cov_bank5 R180 u_steer_ram MX
  u_wgt_bank_a MX u_wgt_bank_b R0
}
set north_row {u_cov_bank0 u_cov_bank1 u_cov_bank2 u_breath_ram}
set south_row {u_cov_bank3 u_cov_bank4 u_cov_bank5 u_steer_ram}
set pair {u_wgt_bank_a u_wgt_bank_b}

foreach var {CHECK_ODB MAX_ROUTING_LAYER MIN_ROUTING_LAYER MACRO_HALO} {
  if {![info exists ::env($var)]} {
    fail setup "$var is not set"
    finish
  }
}
set placed_odb $::env(CHECK_ODB)
set floorplan_odb [expr {[info exists ::env(CHECK_FLOORPLAN_ODB)] ? $::env(CHECK_FLOORPLAN_ODB) : [file join [file dirname $placed_odb] 2_floorplan.odb]}]
foreach file [list $placed_odb $floorplan_odb] {
  if {![file exists $file]} {
    fail setup "$file does not exist"
    finish
  }
}

# flow settings
check routing_layers [expr {$::env(MIN_ROUTING_LAYER) eq "met1" && $::env(MAX_ROUTING_LAYER) eq "met4"}] \
  "signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
check halo_setting [expr {$::env(MACRO_HALO) >= $halo_um}] "MACRO_HALO $::env(MACRO_HALO) um"

# utilization at the floorplan
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_odb
set block [[$floorplan_db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set core [box [$block getCoreArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
set core_area [expr {[um [expr {$core_x1 - $core_x0}]] * [um [expr {$core_y1 - $core_y0}]]}]
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
check utilization [expr {$utilization <= $utilization_target + 0.5 && $utilization >= $utilization_target - 4.0}] \
  [format "%.1f%% at the floorplan (%.0f um2 of cells in %.0f um2 outside the macros), target %.0f%%" \
    $utilization $cell_area [expr {$core_area - $macro_area}] $utilization_target]

# the placed design from here on
read_db $placed_odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [box [$block getCoreArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
set die [box [$block getDieArea]]
set halo [expr {round($halo_um * $dbu)}]

# macros, found by master and name
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set matched 0
  foreach {name orient} $orientations {
    if {[string match "$name/*" [$inst getName]] || [string match "$name.*" [$inst getName]]} {
      if {[info exists macro($name)]} {
        fail macros "two macros match $name"
      }
      set macro($name) $inst
      set matched 1
    }
  }
  if {!$matched} {
    fail macros "[$inst getName] is not a planned macro"
  }
}
foreach {name orient} $orientations {
  if {![info exists macro($name)]} {
    fail macros "no macro matches $name"
    finish
  }
  set bbox($name) [box [$macro($name) getBBox]]
}
pass macros "[array size macro] macros found"

foreach {name orient} $orientations {
  set found [$macro($name) getOrient]
  check "orientation $name" [expr {$found eq $orient}] "$found, planned $orient"
  check "fixed $name" [expr {[$macro($name) getPlacementStatus] in {FIRM LOCKED COVER}}] [$macro($name) getPlacementStatus]
  set top [um [lindex $bbox($name) 3]]
  set offset [expr {fmod($top, $grid_pitch_um)}]
  check "grid $name" [expr {abs($offset - $grid_offset_um) <= $grid_tolerance_um}] \
    [format "top edge %.2f um, %.2f um above the %.1f um grid" $top $offset $grid_pitch_um]
}

# the side of each macro that carries port 0's control pins
proc control_side {inst} {
  set csb [$inst findITerm csb0]
  set pin [box [$csb getBBox]]
  set body [box [$inst getBBox]]
  set centre [expr {([lindex $pin 0] + [lindex $pin 2]) / 2}]
  return [expr {$centre < ([lindex $body 0] + [lindex $body 2]) / 2 ? "west" : "east"}]
}

# rows against the core edges
foreach name $north_row {
  set gap [expr {$core_y1 - [lindex $bbox($name) 3]}]
  check "edge $name" [expr {$gap >= 0 && $gap <= $halo}] [format "%.2f um below the core top" [um $gap]]
}
foreach name $south_row {
  set gap [expr {[lindex $bbox($name) 1] - $core_y0}]
  check "edge $name" [expr {$gap >= 0 && $gap <= $halo}] [format "%.2f um above the core bottom" [um $gap]]
}
# the west ends of the rows may stand off the core edge by a west column, never with control pins facing the edge
foreach name {u_cov_bank0 u_cov_bank3} {
  set gap [expr {[lindex $bbox($name) 0] - $core_x0}]
  set facing [expr {$gap <= $halo && [control_side $macro($name)] eq "west"}]
  check "edge $name" [expr {$gap >= 0 && !$facing}] \
    [format "%.2f um from the west core edge, control pins %s" [um $gap] [control_side $macro($name)]]
}
set rows_x0 [lindex $bbox(u_cov_bank0) 0]
foreach name {u_breath_ram u_steer_ram} {
  set gap [expr {$core_x1 - [lindex $bbox($name) 2]}]
  check "edge $name" [expr {$gap >= 0 && $gap <= $halo && [control_side $macro($name)] eq "west"}] \
    [format "%.2f um from the east core edge, control pins %s" [um $gap] [control_side $macro($name)]]
}

# slots between neighbours, with a soft blockage over each
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft [box [$blockage getBBox]]
  }
}
set slots {}
foreach row [list [lrange $north_row 0 end] [lrange $south_row 0 2] $pair] {
  foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
    set width [expr {[lindex $bbox($right) 0] - [lindex $bbox($left) 2]}]
    set shared [expr {[control_side $macro($left)] eq "east" && [control_side $macro($right)] eq "west"}]
    set needed [expr {$shared ? $shared_slot_um : $plain_slot_um}]
    check "slot $left $right" [expr {[um $width] >= $needed - 0.01}] \
      [format "%.2f um, %s, at least %.0f um" [um $width] [expr {$shared ? "two control pin edges" : "one or no control pin edge"}] $needed]
    set y0 [expr {max([lindex $bbox($left) 1], [lindex $bbox($right) 1])}]
    set y1 [expr {min([lindex $bbox($left) 3], [lindex $bbox($right) 3])}]
    set slot [list [lindex $bbox($left) 2] $y0 [lindex $bbox($right) 0] $y1]
    lappend slots $slot
    set covered 0
    foreach rect $soft {
      lassign $rect x0 by0 x1 by1
      if {$x0 <= [lindex $slot 0] && $x1 >= [lindex $slot 2] && $by0 <= [lindex $slot 1] + $halo && $by1 >= [lindex $slot 3] - $halo} {
        set covered 1
      }
    }
    check "blockage $left $right" $covered "soft blockage over the slot"
  }
}

# channels above and below the weight pair
set pair_x0 [lindex $bbox(u_wgt_bank_a) 0]
set pair_x1 [lindex $bbox(u_wgt_bank_b) 2]
set pair_y0 [expr {min([lindex $bbox(u_wgt_bank_a) 1], [lindex $bbox(u_wgt_bank_b) 1])}]
set pair_y1 [expr {max([lindex $bbox(u_wgt_bank_a) 3], [lindex $bbox(u_wgt_bank_b) 3])}]
set above $core_y1
set below $core_y0
foreach name [concat $north_row $south_row] {
  lassign $bbox($name) x0 y0 x1 y1
  if {$x1 <= $pair_x0 || $x0 >= $pair_x1} continue
  if {$y0 >= $pair_y1} {
    set above [expr {min($above, $y0)}]
  } elseif {$y1 <= $pair_y0} {
    set below [expr {max($below, $y1)}]
  }
}
set upper [um [expr {$above - $pair_y1}]]
set lower [um [expr {$pair_y0 - $below}]]
check "channel upper" [expr {$upper >= $channel_um}] [format "%.1f um, at least %.0f" $upper $channel_um]
check "channel lower" [expr {$lower >= $channel_um}] [format "%.1f um, at least %.0f" $lower $channel_um]

# halos: no row inside a macro's keep-out, so that a legal placement leaves the halos empty
set legal [expr {![catch {check_placement} violations] && ($violations eq "" || $violations == 0)}]
foreach {name orient} $orientations {
  set keepout [list [expr {[lindex $bbox($name) 0] - $halo + 1}] [expr {[lindex $bbox($name) 1] - $halo + 1}] \
    [expr {[lindex $bbox($name) 2] + $halo - 1}] [expr {[lindex $bbox($name) 3] + $halo - 1}]]
  set rows 0
  foreach row [$block getRows] {
    if {[overlap [box [$row getBBox]] $keepout]} {
      incr rows
    }
  }
  set kept [$macro($name) getHalo]
  set halo_ok [expr {$kept ne "NULL" && min([$kept xMin], [$kept yMin], [$kept xMax], [$kept yMax]) >= $halo}]
  check "halo $name" [expr {$rows == 0 && $halo_ok}] \
    "$rows rows inside the [format %.0f $halo_um] um halo, halo [expr {$halo_ok ? "set" : "missing"}]"
}
puts "INFO placement [expr {$legal ? "legal" : "not legalized"}]"

# pins: sides, counts, layers and windows
set middle_low [expr {max([lindex $bbox(u_cov_bank3) 3], [lindex $bbox(u_cov_bank4) 3])}]
set middle_high [expr {min([lindex $bbox(u_cov_bank0) 1], [lindex $bbox(u_cov_bank1) 1])}]
set window_x0 [lindex $bbox(u_cov_bank5) 2]
set window_x1 [lindex $bbox(u_steer_ram) 0]
array set count {west 0 east 0 south 0 north 0 none 0}
set misplaced {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  set layers {}
  set side none
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      lappend layers [[$shape getTechLayer] getName]
      lassign [box $shape] x0 y0 x1 y1
      if {$x0 <= [lindex $die 0]} {
        set side west
      } elseif {$x1 >= [lindex $die 2]} {
        set side east
      } elseif {$y0 <= [lindex $die 1]} {
        set side south
      } elseif {$y1 >= [lindex $die 3]} {
        set side north
      }
      set x [expr {($x0 + $x1) / 2}]
      set y [expr {($y0 + $y1) / 2}]
    }
  }
  set layers [lsort -unique $layers]
  if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
    set supply_pins($name) $layers
    continue
  }
  incr count($side)
  if {[string match snap_* $name]} {
    set wanted west
  } elseif {[string match beam_* $name] || [string match map_* $name]} {
    set wanted east
  } else {
    set wanted south
  }
  set in_window [expr {$side eq "south" ? $x > $window_x0 && $x < $window_x1 : $y > $middle_low && $y < $middle_high}]
  set layer_ok [expr {[llength $layers] == 1 && [lindex $layers 0] in {met2 met3}}]
  if {$side ne $wanted || !$in_window || !$layer_ok} {
    lappend misplaced "$name ($side, $layers)"
  }
}
foreach {side wanted} $side_counts {
  check "pins $side" [expr {$count($side) == $wanted}] "$count($side) pins, planned $wanted"
}
check "pins unplaced" [expr {$count(none) == 0}] "$count(none) pins off the die edge"
check "pins placement" [expr {[llength $misplaced] == 0}] \
  "[llength $misplaced] pins off their edge, window or layer [lrange $misplaced 0 4]"

# supply pins and grid
foreach net {vccd1 vssd1} {
  check "supply pins $net" [expr {[info exists supply_pins($net)] && $supply_pins($net) eq "met5"}] \
    "[expr {[info exists supply_pins($net)] ? $supply_pins($net) : "none"}]"
  set layers {}
  set vias {}
  set supply [$block findNet $net]
  if {$supply ne "NULL"} {
    foreach swire [$supply getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getBlockVia]
          }
          lappend vias [list "[[$via getBottomLayer] getName]-[[$via getTopLayer] getName]" [box $shape]]
        } else {
          lappend layers [[$shape getTechLayer] getName]
        }
      }
    }
  }
  set layers [lsort -unique $layers]
  set straps [expr {"met1" in $layers && "met4" in $layers && "met5" in $layers}]
  check "grid layers $net" $straps "rails and straps on $layers"
  foreach {name orient} $orientations {
    set joined 0
    foreach via $vias {
      if {[lindex $via 0] eq "met4-met5" && [overlap [lindex $via 1] $bbox($name)]} {
        incr joined
      }
    }
    check "grid $name $net" [expr {$joined > 0}] "$joined met4 to met5 vias on its supply pins"
  }
}
set high {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        if {[[$shape getTechLayer] getName] eq "met5"} {
          lappend high [$bterm getName]
        }
      }
    }
  }
}
check "signal layers" [expr {[llength $high] == 0}] "[llength $high] signal pins on met5"

# density by region
proc rows_area {region} {
  set area 0.0
  foreach row [[ord::get_db_block] getRows] {
    lassign [box [$row getBBox]] x0 y0 x1 y1
    lassign $region rx0 ry0 rx1 ry1
    set w [expr {min($x1, $rx1) - max($x0, $rx0)}]
    set h [expr {min($y1, $ry1) - max($y0, $ry0)}]
    if {$w > 0 && $h > 0} {
      set area [expr {$area + [um $w] * [um $h]}]
    }
  }
  return $area
}
set open_x1 [expr {$pair_x0 - $halo}]
set regions {}
if {$rows_x0 - $core_x0 > $halo} {
  lappend regions west_column [list $core_x0 $core_y0 [expr {$rows_x0 - $halo}] $core_y1]
}
lappend regions \
  open [list [expr {max($core_x0, $rows_x0 - $halo)}] $middle_low $open_x1 $middle_high] \
  upper_channel [list $open_x1 $pair_y1 $pair_x1 $above] \
  lower_channel [list $open_x1 $below $pair_x1 $pair_y0] \
  east_column [list $pair_x1 [lindex $bbox(u_steer_ram) 3] $core_x1 [lindex $bbox(u_breath_ram) 1]] \
  window [list $window_x0 $core_y0 $window_x1 $middle_low]
set index 0
foreach slot $slots {
  lappend regions "slot_$index" $slot
  incr index
}
foreach {name region} $regions {
  set placed_area($name) 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
  # fill and decap cells of a routed database take the room that the logic leaves
  if {[$master getType] eq "CORE_SPACER" || [regexp {__(fill|decap)_} [$master getName]]} continue
  lassign [box [$inst getBBox]] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  foreach {name region} $regions {
    lassign $region rx0 ry0 rx1 ry1
    if {$x >= $rx0 && $x < $rx1 && $y >= $ry0 && $y < $ry1} {
      set placed_area($name) [expr {$placed_area($name) + [um [$master getWidth]] * [um [$master getHeight]]}]
      break
    }
  }
}
foreach {name region} $regions {
  set rows [rows_area $region]
  if {$rows <= 0} {
    puts "INFO density $name: no rows"
    continue
  }
  set density [expr {100.0 * $placed_area($name) / $rows}]
  check "density $name" [expr {$density <= $region_limit}] [format "%.1f%% (%.0f um2 of cells on %.0f um2 of rows), limit %.0f%%" $density $placed_area($name) $rows $region_limit]
}

# nets through each channel mouth: pins on both sides of the mouth and at least one inside the channel
set mouths [list \
  "upper west" $pair_x0 [list $pair_x0 $pair_y1 $pair_x1 $above] \
  "upper east" $pair_x1 [list $pair_x0 $pair_y1 $pair_x1 $above] \
  "lower west" $pair_x0 [list $pair_x0 $below $pair_x1 $pair_y0] \
  "lower east" $pair_x1 [list $pair_x0 $below $pair_x1 $pair_y0]]
foreach {name line region} $mouths {
  set crossing($name) 0
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  set points {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {$ok} {
      lappend points $x $y
    }
  }
  if {[llength $points] < 4} continue
  foreach {name line region} $mouths {
    lassign $region rx0 ry0 rx1 ry1
    set west 0
    set east 0
    set inside 0
    foreach {x y} $points {
      if {$x < $line} { set west 1 } else { set east 1 }
      if {$x >= $rx0 && $x <= $rx1 && $y >= $ry0 && $y <= $ry1} { set inside 1 }
    }
    if {$west && $east && $inside} {
      incr crossing($name)
    }
  }
}
foreach {name line region} $mouths {
  puts [format "INFO mouth %s: %d nets cross x = %.1f um" $name $crossing($name) [um $line]]
}

# scan chains
proc scan_loads {net} {
  set found {}
  set ports {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found $inst
      } elseif {[regexp {__(buf|clkbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)_} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return [list $found $ports]
}

set scan_flops 0
set plain_flops {}
set enables {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
    set sce [[$inst findITerm SCE] getNet]
    if {$sce eq "NULL" || [trace_to_port $sce] ne "scan_en"} {
      lappend enables [$inst getName]
    }
  } elseif {[regexp {__e?df} $master]} {
    lappend plain_flops [$inst getName]
  }
}
check "scan flops" [expr {[llength $plain_flops] == 0 && $scan_flops > 0}] "$scan_flops scan flops, [llength $plain_flops] plain flops [lrange $plain_flops 0 4]"
check "scan enable" [expr {[llength $enables] == 0}] "[llength $enables] scan flops not enabled from scan_en [lrange $enables 0 4]"

set lengths {}
set chained 0
for {set index 0} {$index < $chain_count} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "chain $index" "scan_in\[$index\] is missing"
    lappend lengths 0
    continue
  }
  set net [$port getNet]
  set members {}
  set domains {}
  set ends {}
  set broken ""
  while {1} {
    lassign [scan_loads $net] loads ends
    if {[llength $loads] == 0} break
    if {[llength $loads] > 1} {
      set broken "fans out to [llength $loads] scan inputs after [llength $members] flops"
      break
    }
    set inst [lindex $loads 0]
    if {[info exists visited([$inst getName])]} {
      set broken "loops back at [$inst getName]"
      break
    }
    set visited([$inst getName]) 1
    lappend members $inst
    lappend domains [trace_to_port [[clock_pin $inst] getNet]]
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      set broken "ends at an open Q of [$inst getName]"
      break
    }
  }
  set length [llength $members]
  incr chained $length
  lappend lengths $length
  set domains [lsort -unique $domains]
  set wanted [expr {$index == $chain_count - 1 ? "pclk" : "clk"}]
  set ok [expr {$broken eq "" && $length > 0 && $domains eq $wanted && "scan_out\[$index\]" in $ends}]
  set last [lindex $members end]
  set foreign [expr {$length > 0 && [captures_foreign $last $wanted]}]
  check "chain $index" [expr {$ok && !$foreign}] \
    "$length flops, domains {$domains}, planned $wanted, ends at [join $ends][expr {$broken ne "" ? ", $broken" : ""}][expr {$foreign ? ", last flop [$last getName] captures a foreign or constant signal" : ""}]"
}
set shared {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  set q [[$inst findITerm Q] getNet]
  set domain [trace_to_port [[clock_pin $inst] getNet]]
  if {$q eq "NULL" || ![captures_foreign $inst $domain]} continue
  set flops {}
  foreach iterm [$q getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] findITerm SCD] ne "NULL"} {
      lappend flops [[$iterm getInst] getName]
    }
  }
  if {[llength [lsort -unique $flops]] > 1} {
    lappend shared [$inst getName]
  }
}
check "chain synchronizers" [expr {[llength $shared] == 0}] "[llength $shared] first stages whose output reaches more than one flop [lrange $shared 0 2]"
check "chains cover" [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops on a chain"
set core_lengths [lrange $lengths 0 end-1]
set mean [expr {double([tcl::mathop::+ {*}$core_lengths]) / [llength $core_lengths]}]
set spread [expr {$mean > 0 ? ([tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]) / $mean : 1.0}]
check "chain balance" [expr {$spread <= $balance_limit}] [format "clk chains %s, spread %.1f%% of the mean, limit %.0f%%" $core_lengths [expr {100 * $spread}] [expr {100 * $balance_limit}]]

finish
