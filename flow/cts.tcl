set block [ord::get_db_block]

proc tree_cell {inst} {
  return [regexp {__(clkbuf|buf|clkinv|inv|dlclkp|sdlclkp)_} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# tree nets of a clock net, through buffers, inverters and gates
# a trunk stage of two cells in parallel reaches its output net twice
proc tree_nets {net} {
  set nets {}
  set seen [dict create]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT" || ![tree_cell [$iterm getInst]]} continue
      if {[[$iterm getMTerm] getName] ni {A CLK}} continue
      set out [output_net [$iterm getInst]]
      if {$out ne ""} {
        lappend queue $out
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

# the trunk was held only against the inverter cloning before the tree builder
foreach inst [$block getInsts] {
  if {[string match clk_trunk_* [$inst getName]]} {
    unset_dont_touch [get_cells [$inst getName]]
  }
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

# leaf nets split for slew
# a leaf of the tree builder can take a sink a few hundred um away, and its clock pins then approach the
# 150 ps limit at tt on placement parasitics already. A leaf whose worst clock pin is over 0.18 ns at ss is
# cut by location into as many parts as the excess asks for, and each new part gets a copy of the leaf
# buffer on the same input net, so that the depth of the tree stays the same.
proc sink_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

set leaf_slew 0.18
set copies 0
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set split 0
  foreach port {clk pclk} {
    foreach net [tree_nets [[$block findBTerm $port] getNet]] {
      set sinks [clock_sinks $net]
      set output [$net getFirstOutput]
      if {[llength $sinks] < 2 || $output eq "NULL"} continue
      set driver [$output getInst]
      set pins [timing_pins $net]
      set worst [tcl::mathfunc::max {*}[lmap iterm $sinks {sink_slew [dict get $pins $iterm]}]]
      if {$worst <= $leaf_slew} continue
      if {![regexp {__clkbuf_} [[$driver getMaster] getName]]} {
        utl::warn FLW 936 [format "%s: %.0f ps at its worst clock pin, driven by %s, not split" [$net getName] [expr {1000 * $worst}] [$driver getName]]
        continue
      }
      set points [lmap iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        list $iterm {*}[lrange [$iterm getAvgXY] 1 2]
      }]
      set size [expr {int(ceil([llength $points] / ceil($worst / $leaf_slew)))}]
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
  utl::info FLW 935 "round $round: $split leaf nets over the slew limit split, $copies buffers added in all"
  if {$split == 0} break
}

# branch latency
# the trunk reaches the gates, taps and SRAM drivers at different times, and the subtrees below them
# differ in depth, so every early branch gets a chain of clkbuf_2 in front of its clock pin, placed at its
# driver. Each hub is delayed first, to its latest branch, so that the branches of one hub share a chain;
# then every branch is delayed to the latest branch of its clock. Each round is legalized before it is
# measured, because a chain spread out by the legalizer is slower than its cells alone, and a cell once
# added is never taken out. The first round adds four fifths of the estimate and the last one rounds to
# the nearest cell.
proc branch_sinks {inst} {
  set pins {}
  foreach net [tree_nets [output_net $inst]] {
    set timing [timing_pins $net]
    foreach iterm [clock_sinks $net] {
      lappend pins [dict get $timing $iterm]
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set times [lmap pin $pins {get_property $pin arrival_max_rise}]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc branch_driver {inst port} {
  set name [$inst getName]
  return [expr {[string match *dlclkp* [[$inst getMaster] getName]] || [string match ${port}_tap_* $name] \
    || [string match *_clkbuf $name]}]
}

# branch drivers of a clock with their clock pin, mean sink arrival and hub
proc branches {port} {
  set block [ord::get_db_block]
  set found {}
  foreach net [tree_nets [[$block findBTerm $port] getNet]] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getName] ni {A CLK} || ![branch_driver $inst $port]} continue
      set pins [branch_sinks $inst]
      if {[llength $pins] == 0} continue
      set hub $net
      while {[string match ${port}_delayed_* [$hub getName]]} {
        set hub [[[[$hub getFirstOutput] getInst] findITerm A] getNet]
      }
      lappend found [list $inst $iterm [mean_arrival $pins] [$hub getName]]
    }
  }
  return $found
}

# the last cell of a chain in front of a hub is a clkbuf_8, since a clkbuf_2 into a clkinv_16 is slower
# than its nominal stage and slows the hub's own edge
proc delay_chain {port iterms count {last clkbuf_2}} {
  set block [ord::get_db_block]
  set location [[[lindex $iterms 0] getInst] getLocation]
  set net [[lindex $iterms 0] getNet]
  for {set i 0} {$i < $count} {incr i} {
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__[expr {$i == $count - 1 ? $last : "clkbuf_2"}]]
    set buffer [odb::dbInst_create $block $master "${port}_delay_$::delay_count"]
    set out [odb::dbNet_create $block "${port}_delayed_$::delay_count"]
    $out setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    set net $out
    incr ::delay_count
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# chain delay, first as estimated and then as measured on the previous round. The first cell of a chain
# costs more than the others, because it takes the slow edge of its hub and drives the branch input.
set ::chain_first 0.34
set ::chain_next 0.21

proc cells_for {gap share {chained 0}} {
  set first [expr {$chained ? $::chain_next : $::chain_first}]
  if {$share eq "nearest"} {
    return [expr {$gap < $first / 2 ? 0 : 1 + int(round(($gap - $first) / $::chain_next))}]
  }
  set gap [expr {$gap * $share}]
  return [expr {$gap < $first ? 0 : 1 + int(floor(($gap - $first) / $::chain_next))}]
}

proc median_of {values} {
  return [lindex [lsort -real $values] [expr {[llength $values] / 2}]]
}

source flow/padding.tcl
set ::delay_count 0

# hub chains, for the core clock, whose hubs drive several branches
estimate_parasitics -placement
set found [branches clk]
set latest [tcl::mathfunc::max {*}[lmap branch $found {lindex $branch 2}]]
set hub_latest [dict create]
foreach branch $found {
  lassign $branch inst iterm mean hub
  if {![dict exists $hub_latest $hub] || $mean > [dict get $hub_latest $hub]} {
    dict set hub_latest $hub $mean
  }
}
# a hub fed by a pair of trunk inverters is left to its branch chains, because after a chain was put on
# the pair's net the stage measured its branches up to 0.26 ns later than a new session did
set hubs_padded 0
dict for {hub mean} $hub_latest {
  set output [[$block findNet $hub] getFirstOutput]
  if {$output eq "NULL" || ![string match clk_trunk_* [[$output getInst] getName]]} continue
  set driver [$output getInst]
  set input [$driver findITerm A]
  set feeders [llength [lsearch -all [lmap iterm [[$input getNet] getITerms] {$iterm getIoType}] OUTPUT]]
  if {$feeders > 1} continue
  set count [cells_for [expr {$latest - $mean}] 0.8]
  if {$count < 1} continue
  delay_chain clk $input $count clkbuf_8
  incr hubs_padded
}
utl::info FLW 942 [format "clk: %d hubs, latest branch mean %.3f ns, %d hubs delayed" [dict size $hub_latest] $latest $hubs_padded]
detailed_placement

# branch chains
set rounds 6
set targets [dict create]
set chained [dict create]
set chain_cells [dict create]
for {set round 0} {$round < $rounds} {incr round} {
  estimate_parasitics -placement
  set padded 0
  set previous $chained
  set chained [dict create]
  foreach port {clk pclk} {
    set port_padded 0
    set found [branches $port]
    set latest [tcl::mathfunc::max {*}[lmap branch $found {lindex $branch 2}]]

    # every round pads to the latest mean of the first one. Chasing each round's new latest took the
    # latest branch 0.11 ns higher over six rounds, through branches that the chains beside them had slowed.
    if {![dict exists $targets $port]} {
      dict set targets $port $latest
    }
    set target [dict get $targets $port]

    # calibration on the chains of the previous round
    set firsts {}
    set nexts {}
    foreach branch $found {
      lassign $branch inst iterm mean
      if {![dict exists $previous $inst]} continue
      lassign [dict get $previous $inst] before count had
      set delta [expr {$mean - $before}]
      if {$had} {
        lappend nexts [expr {$delta / $count}]
      } elseif {$count == 1} {
        lappend firsts $delta
      }
    }
    if {[llength $nexts] >= 5} {
      set ::chain_next [median_of $nexts]
    }
    if {[llength $firsts] >= 5} {
      set ::chain_first [median_of $firsts]
    }

    foreach branch $found {
      lassign $branch inst iterm mean
      set had [dict exists $chain_cells $inst]
      set share [expr {$round == 0 ? 0.8 : ($round == $rounds - 1 ? "nearest" : 1.0)}]
      set count [cells_for [expr {$target - $mean}] $share $had]
      if {$count < 1} continue
      delay_chain $port $iterm $count
      dict set chained $inst [list $mean $count $had]
      dict incr chain_cells $inst $count
      incr port_padded
    }
    incr padded $port_padded
    utl::info FLW 937 [format "%s round %d: %d branches, latest mean %.3f ns, target %.3f ns, %d delayed, cells of %.3f then %.3f ns" \
      $port $round [llength $found] $latest $target $port_padded $::chain_first $::chain_next]
  }
  if {$padded == 0} break
  detailed_placement
}
utl::info FLW 938 "$::delay_count delay cells before the hubs, gates, taps and SRAM drivers"

# port budgets follow the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper

source flow/padding.tcl
detailed_placement
check_placement -verbose

# branch spread and cells of the tree after repair
estimate_parasitics -placement
foreach port {clk pclk} {
  set means [lmap branch [branches $port] {lindex $branch 2}]
  set cells 0
  set gates 0
  foreach net [tree_nets [[$block findBTerm $port] getNet]] {
    set output [$net getFirstOutput]
    if {$output eq "NULL"} continue
    set inst [$output getInst]
    set driving [llength [lsearch -all [lmap iterm [$net getITerms] {$iterm getIoType}] OUTPUT]]
    if {[string match *dlclkp* [[$inst getMaster] getName]]} {
      incr gates $driving
    } else {
      incr cells $driving
    }
  }
  utl::info FLW 943 [format "%s after repair: %d buffers and inverters, %d clock gates, %d branches, mean arrival %.3f to %.3f ns" \
    $port $cells $gates [llength $means] [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
}
