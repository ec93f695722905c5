source flow/padding.tcl

set block [ord::get_db_block]

# the tree builder would give the SRAMs a macro tree of their own, clocked apart from the flops, so their
# clock pins leave the clock net here and are hung on the register tree once it is built
# port 1 of every macro is tied off, so only clk0 is on the clock
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getName] ne "clk0"} continue
    lappend ::sram_clock_pins $iterm [$net getName]
    $iterm disconnect
  }
}
utl::info FLW 930 "[expr {[llength $::sram_clock_pins] / 2}] SRAM clock pins held off the tree"

# root buffers in the south window, just inside the clock pins
# the port's driver then sees one input instead of the wire to the middle of the core
set root_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set core_y0 [[$block getCoreArea] yMin]
foreach port {clk pclk} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set root [odb::dbInst_create $block $root_master "${port}_root"]
  set tree [odb::dbNet_create $block "${port}_root"]
  $tree setSigType CLOCK
  foreach iterm [$net getITerms] {
    $iterm connect $tree
  }
  [$root findITerm A] connect $net
  [$root findITerm X] connect $tree
  $root setLocation [expr {([$pin xMin] + [$pin xMax]) / 2 - [$root_master getWidth] / 2}] $core_y0
  $root setPlacementStatus PLACED
}

# clock sinks by location
# a branch is halved (two-means along the longer side) until a part holds at most 800 sinks within
# a half perimeter of 900 um, so that no gate or tap drives a subtree across the core
set part_sinks 800
set part_span 900
set dbu [$block getDbUnitsPerMicron]

proc sink_box {points} {
  set xs [lsort -integer [lmap point $points {lindex $point 1}]]
  set ys [lsort -integer [lmap point $points {lindex $point 2}]]
  return [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]]
}

proc split_sinks {points limit span} {
  lassign [sink_box $points] x0 y0 x1 y1
  if {[llength $points] <= $limit && ($x1 - $x0) + ($y1 - $y0) <= $span} {
    return [list $points]
  }
  set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  set centres [list [lrange [lindex $sorted 0] 1 2] [lrange [lindex $sorted end] 1 2]]
  for {set pass 0} {$pass < 12} {incr pass} {
    set halves {{} {}}
    foreach point $points {
      lassign $point iterm x y
      set distances [lmap centre $centres {expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}}]
      lset halves [expr {[lindex $distances 1] < [lindex $distances 0]}] end+1 $point
    }
    if {[llength [lindex $halves 0]] == 0 || [llength [lindex $halves 1]] == 0} {
      set middle [expr {[llength $sorted] / 2}]
      set halves [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]]
      break
    }
    set centres [lmap half $halves {
      list [expr {[tcl::mathop::+ {*}[lmap point $half {lindex $point 1}]] / [llength $half]}] \
        [expr {[tcl::mathop::+ {*}[lmap point $half {lindex $point 2}]] / [llength $half]}]
    }]
  }
  return [concat [split_sinks [lindex $halves 0] $limit $span] [split_sinks [lindex $halves 1] $limit $span]]
}

# parts of a few registers are split off by the halving, and each would become a branch of its own,
# so they join the nearest part of the same driver if the two fit in half as much again
proc merge_small {parts span} {
  set small 32
  set merged 1
  while {$merged} {
    set merged 0
    for {set i 0} {$i < [llength $parts]} {incr i} {
      set part [lindex $parts $i]
      if {[llength $part] >= $small} continue
      set best ""
      for {set j 0} {$j < [llength $parts]} {incr j} {
        if {$j == $i} continue
        lassign [sink_box [concat $part [lindex $parts $j]]] x0 y0 x1 y1
        set size [expr {($x1 - $x0) + ($y1 - $y0)}]
        if {$size <= 1.5 * $span && ($best eq "" || $size < $best_size)} {
          set best $j
          set best_size $size
        }
      }
      if {$best ne ""} {
        lset parts $best [concat [lindex $parts $best] $part]
        set parts [lreplace $parts $i $i]
        set merged 1
        break
      }
    }
  }
  return $parts
}

# register clock pins
proc register_sinks {net} {
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT" || ![regexp {^CLK(_N)?$} [[$iterm getMTerm] getName]]} continue
    set inst [$iterm getInst]
    if {[string match *dlclkp* [[$inst getMaster] getName]]} continue
    lappend points [list $iterm {*}[$inst getLocation]]
  }
  return $points
}

# driver site
# the sink nearest the centroid, so that the driver is legalized among its own loads and never over a macro
proc part_site {points} {
  set cx [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  set cy [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 2}]] / [llength $points]}]
  set best ""
  foreach point $points {
    set distance [expr {abs([lindex $point 1] - $cx) + abs([lindex $point 2] - $cy)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [lrange $point 1 2]
      set best_distance $distance
    }
  }
  return $best
}

proc move_sinks {points net} {
  foreach point $points {
    set iterm [lindex $point 0]
    $iterm disconnect
    $iterm connect $net
  }
}

proc report_part {driver points} {
  lassign [sink_box $points] x0 y0 x1 y1
  set um [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  utl::info FLW 934 [format "%s: %d sinks, %.0f x %.0f um, at %.0f %.0f" $driver [llength $points] \
    [expr {($x1 - $x0) / $um}] [expr {($y1 - $y0) / $um}] {*}[lmap value [part_site $points] {expr {$value / $um}}]]
}

# gates cloned by location
# every clone takes the original's clock, enable and test enable and a part of its registers, and is
# named after it (u_gate, u_gate_1, ...) so that the equivalence and clock checks can pair them
set gates {}
foreach inst [$block getInsts] {
  if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set clones 0
foreach gate $gates {
  set out_net [[$gate findITerm GCLK] getNet]
  if {$out_net eq "NULL"} continue
  set parts [merge_small [split_sinks [register_sinks $out_net] $part_sinks [expr {$part_span * $dbu}]] [expr {$part_span * $dbu}]]
  set index 0
  foreach part $parts {
    if {$index == 0} {
      set clone $gate
    } else {
      set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$index"]
      foreach pin {CLK GATE SCE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$out_net getName]_$index"]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      move_sinks $part $net
      incr clones
    }
    $clone setLocation {*}[part_site $part]
    $clone setPlacementStatus PLACED
    report_part [$clone getName] $part
    incr index
  }
}
utl::info FLW 933 "$clones clock gates cloned from [llength $gates]"

# taps for the ungated registers
# a clkbuf_16 drives each part of the registers on the root, so that the tree builder balances them
# like the gated branches instead of spanning the core with one tree
set tap_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
foreach port {clk pclk} {
  set root_net [$block findNet "${port}_root"]
  set parts [merge_small [split_sinks [register_sinks $root_net] $part_sinks [expr {$part_span * $dbu}]] [expr {$part_span * $dbu}]]
  set index 0
  foreach part $parts {
    set tap [odb::dbInst_create $block $tap_master "${port}_tap_$index"]
    set net [odb::dbNet_create $block "${port}_tap_$index"]
    $net setSigType CLOCK
    [$tap findITerm A] connect $root_net
    [$tap findITerm X] connect $net
    move_sinks $part $net
    $tap setLocation {*}[part_site $part]
    $tap setPlacementStatus PLACED
    report_part "${port}_tap_$index" $part
    incr index
  }
}

# enable nets of the clones
# each enable now runs to every part of its unit, so slew and capacitance are repaired before the tree
estimate_parasitics -placement
repair_design
