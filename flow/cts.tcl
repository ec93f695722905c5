set block [ord::get_db_block]

# leaf nets of a clock's own tree, down to the clock gates but not through them
proc clock_leaves {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[regexp {__(clkbuf|buf|clkinv|inv)_} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match *dlclkp* [[$inst getMaster] getName]]} {
        incr registers
      }
    }
    if {$registers > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

# SRAM clock pins onto the leaf that passes nearest
set leaves_of [dict create]
foreach {iterm root} $::sram_clock_pins {
  if {![dict exists $leaves_of $root]} {
    set located {}
    foreach leaf [clock_leaves [$block findNet $root]] {
      foreach pin [$leaf getITerms] {
        lappend located $leaf {*}[lrange [$pin getAvgXY] 1 2]
      }
    }
    if {[llength $located] == 0} {
      utl::error FLW 931 "clock $root has no leaf buffer for the SRAM clock pins"
    }
    dict set leaves_of $root $located
  }
  lassign [$iterm getAvgXY] ok pin_x pin_y
  set best ""
  foreach {leaf x y} [dict get $leaves_of $root] {
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  $iterm connect $best
  utl::info FLW 932 [format "%s/%s on %s, %.0f um from its nearest pin" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# tree nets of a clock port, through buffers and gates
proc tree_cell {inst} {
  return [regexp {__(clkbuf|buf|clkinv|inv|dlclkp|sdlclkp)_} [[$inst getMaster] getName]]
}

proc tree_nets {net} {
  set nets {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT" || ![tree_cell [$iterm getInst]]} continue
      if {[[$iterm getMTerm] getName] ni {A CLK}} continue
      set out [[$iterm getInst] findITerm [expr {[string match *dlclkp* [[[$iterm getInst] getMaster] getName]] ? "GCLK" : "X"}]]
      if {$out ne "NULL" && [$out getNet] ne "NULL"} {
        lappend queue [$out getNet]
      }
    }
  }
  return $nets
}

proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && ![tree_cell [$iterm getInst]]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc timing_pins {net} {
  set pins [dict create]
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    dict set pins [sta::sta_to_db_pin $pin] $pin
  }
  return $pins
}

proc sink_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# dummy loads
# the tree builder hangs unconnected buffers on its nets to even out their load, but the branches are
# evened out below by their measured arrival, so the dummies only slow the leaves down
set dummies 0
foreach port {clk pclk} {
  foreach net [tree_nets [[$block findBTerm $port] getNet]] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT" || ![regexp {__clkbuf_} [[$inst getMaster] getName]]} continue
      if {[[$inst findITerm X] getNet] eq "NULL"} {
        odb::dbInst_destroy $inst
        incr dummies
      }
    }
  }
}
utl::info FLW 939 "$dummies dummy loads removed"

# tree nets split for slew
# a net whose worst load pin is over the limit is cut by location into as many parts as the excess asks
# for, and each new part gets a copy of the driving buffer on the same input net, so that the depth of
# the tree stays the same. A leaf with a single register gets its buffer moved next to it instead.
set leaf_slew 0.100
set trunk_slew 0.350
set copies 0
for {set round 0} {$round < 6} {incr round} {
  estimate_parasitics -placement
  set split 0
  foreach port {clk pclk} {
    foreach net [tree_nets [[$block findBTerm $port] getNet]] {
      set output [$net getFirstOutput]
      if {$output eq "NULL"} continue
      set driver [$output getInst]
      if {[$driver getName] eq "${port}_root"} continue
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] == 0} continue
      set leaf [expr {[llength [clock_sinks $net]] > 0}]
      set limit [expr {$leaf ? $leaf_slew : $trunk_slew}]
      set pins [timing_pins $net]
      set worst [tcl::mathfunc::max {*}[lmap iterm $loads {sink_slew [dict get $pins $iterm]}]]
      if {$worst <= $limit} continue
      if {![regexp {__clkbuf_} [[$driver getMaster] getName]]} {
        if {$leaf} {
          utl::warn FLW 936 [format "%s: %.0f ps at its worst clock pin, driven by %s, not split" [$net getName] [expr {1000 * $worst}] [$driver getName]]
        }
        continue
      }
      set points [lmap iterm $loads {list $iterm {*}[lrange [$iterm getAvgXY] 1 2]}]
      if {[llength $loads] == 1} {
        if {$leaf && $round < 5} {
          $driver setLocation {*}[part_site $points]
          incr split
        }
        continue
      }
      set parts [expr {int(ceil($worst / $limit))}]
      set size [expr {int(ceil([llength $points] / double($parts)))}]
      set index 0
      foreach part [split_sinks $points $size 1000000000] {
        if {$index > 0} {
          set copy [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_split_$copies"]
          set copy_net [odb::dbNet_create $block "[$net getName]_split_$copies"]
          $copy_net setSigType CLOCK
          [$copy findITerm A] connect [[$driver findITerm A] getNet]
          [$copy findITerm X] connect $copy_net
          move_sinks $part $copy_net
          $copy setLocation {*}[part_site $part]
          $copy setPlacementStatus PLACED
          incr copies
        } else {
          $driver setLocation {*}[part_site $part]
        }
        incr index
      }
      incr split
    }
  }
  utl::info FLW 935 "round $round: $split tree nets over the slew limit split, $copies buffers added in all"
  if {$split == 0} break
}

# branch latency
# the gates and taps under the root reach their registers at different times, because their subtrees
# differ in depth and a gate is slower than a tap, so every early branch gets a chain of clkbuf_2 in
# front of its clock pin, placed at its driver, until its mean arrival is within one stage of the latest
proc branch_registers {inst} {
  set out [$inst findITerm [expr {[string match *dlclkp* [[$inst getMaster] getName]] ? "GCLK" : "X"}]]
  set pins {}
  foreach net [tree_nets [$out getNet]] {
    set timing [timing_pins $net]
    foreach iterm [clock_sinks $net] {
      if {![[[$iterm getInst] getMaster] isBlock]} {
        lappend pins [dict get $timing $iterm]
      }
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set times [lmap pin $pins {get_property $pin arrival_max_rise}]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

set delay_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_2]
set delay_count 0
set stage 0.17
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set padded 0
  foreach port {clk pclk} {
    set port_padded 0
    set branches {}
    foreach net [tree_nets [[$block findBTerm $port] getNet]] {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm getIoType] eq "INPUT" && ([string match *dlclkp* [[$inst getMaster] getName]] || [string match ${port}_tap_* [$inst getName]])} {
          set pins [branch_registers $inst]
          if {[llength $pins]} {
            lappend branches [list $inst $iterm [mean_arrival $pins]]
          }
        }
      }
    }
    set latest [tcl::mathfunc::max {*}[lmap branch $branches {lindex $branch 2}]]
    foreach branch $branches {
      lassign $branch inst iterm mean
      set count [expr {int(floor(($latest - $mean) / $stage))}]
      if {$count < 1} continue
      set net [$iterm getNet]
      for {set i 0} {$i < $count} {incr i} {
        set buffer [odb::dbInst_create $block $delay_master "${port}_delay_$delay_count"]
        set out [odb::dbNet_create $block "${port}_delayed_$delay_count"]
        $out setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $out
        $buffer setLocation {*}[$inst getLocation]
        $buffer setPlacementStatus PLACED
        set net $out
        incr delay_count
      }
      $iterm disconnect
      $iterm connect $net
      incr port_padded
    }
    incr padded $port_padded
    utl::info FLW 937 [format "%s round %d: %d branches, latest mean %.3f ns, %d padded" $port $round [llength $branches] $latest $port_padded]
  }
  if {$padded == 0} break
}
utl::info FLW 938 "$delay_count delay buffers before the gates and taps"

# port budgets follow the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper

source flow/padding.tcl
detailed_placement
check_placement -verbose
