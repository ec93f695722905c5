# The timing ECO's new and changed buffers, put on the side of a macro where their wire runs before the
# ECO's legalization.
#
# The repair places buffers along each net's Steiner tree, which crosses the SRAMs, and the legalizer takes a
# buffer that lands over a macro to the nearest free row, which can be the macro's far side from its loads.
# For each buffer or inverter off the clock tree, the cost of a place is the length of its longest path from
# the driver of its input through the cell to a load, each leg measured round the macros that block it. A
# cell over a macro, or one whose cost exceeds its straight Manhattan length by more than the gain below,
# is moved to the cheapest of a set of places on the edges of the macros near its nets (each macro widened
# by its halo and a margin). The legalizer then puts it on the nearest free site from there.
#
# Before every legalization of the whole flow it moved 619 buffers at detailed placement, and the global
# route then still had 5,570 tracks of overflow after 30 rounds, against 277 without it (grt-18), so the
# flow's own legalizations run without it.

namespace eval macro_side {
  variable boxes {}
  variable margin_um 3.0
  # a cell is moved only when that shortens its path by at least this much and by a tenth
  variable gain_um 20.0
}

# macro boxes widened by the halo and the margin, in DBU
proc macro_side::load_boxes {block} {
  variable boxes
  variable margin_um
  set dbu [$block getDbUnitsPerMicron]
  set grow [expr {round(($::env(MACRO_HALO) + $margin_um) * $dbu)}]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
      [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
  }
  return [llength $boxes]
}

# Manhattan length from p to q, with the way round each macro that lies between them within its span
proc macro_side::distance {px py qx qy} {
  variable boxes
  set length [expr {abs($px - $qx) + abs($py - $qy)}]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {(($py <= $y0 && $qy >= $y1) || ($qy <= $y0 && $py >= $y1)) \
          && $px > $x0 && $px < $x1 && $qx > $x0 && $qx < $x1} {
      set length [expr {$length + min($px + $qx - 2 * $x0, 2 * $x1 - $px - $qx)}]
    } elseif {(($px <= $x0 && $qx >= $x1) || ($qx <= $x0 && $px >= $x1)) \
          && $py > $y0 && $py < $y1 && $qy > $y0 && $qy < $y1} {
      set length [expr {$length + min($py + $qy - 2 * $y0, 2 * $y1 - $py - $qy)}]
    }
  }
  return $length
}

proc macro_side::inside {x y} {
  variable boxes
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return $box
    }
  }
  return {}
}

proc macro_side::centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the places of a net's other pins: the driver of the cell's input, and the loads of its output
proc macro_side::pins {net skip_iterm want_driver} {
  set points {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $skip_iterm} {
      continue
    }
    if {($want_driver && [$iterm isOutputSignal]) || (!$want_driver && [$iterm isInputSignal])} {
      lappend points [centre $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    set io [$bterm getIoType]
    if {($want_driver && $io eq "INPUT") || (!$want_driver && $io eq "OUTPUT")} {
      lappend points [centre $bterm]
    }
  }
  return $points
}

proc macro_side::cost {x y source loads} {
  lassign $source sx sy
  set longest 0
  foreach load $loads {
    lassign $load lx ly
    set longest [expr {max($longest, [distance $x $y $lx $ly])}]
  }
  return [expr {[distance $sx $sy $x $y] + $longest}]
}

proc macro_side::clamp {value low high} {
  return [expr {min(max($value, $low), $high)}]
}

# moves the buffers and inverters that the rule above selects; returns the number moved
proc macro_side::move {} {
  variable boxes
  variable gain_um
  set block [ord::get_db_block]
  if {![load_boxes $block]} {
    return 0
  }
  set dbu [$block getDbUnitsPerMicron]
  set gain [expr {$gain_um * $dbu}]
  set core [$block getCoreArea]
  set moved 0
  set inside_count 0
  set shortened 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^sky130_fd_sc_hd__(buf|inv|clkbuf|clkinv)_[0-9]+$} [$master getName]]} {
      continue
    }
    if {[$inst getPlacementStatus] ni {PLACED UNPLACED}} {
      continue
    }
    set input {}
    set output {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        set input $iterm
      } elseif {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    if {$input eq "" || $output eq ""} {
      continue
    }
    set out_net [$output getNet]
    if {[$out_net getSigType] eq "CLOCK" || [[$input getNet] getSigType] eq "CLOCK"} {
      continue
    }
    set sources [pins [$input getNet] $input 1]
    set loads [pins $out_net $output 0]
    if {[llength $sources] != 1 || ![llength $loads]} {
      continue
    }
    set source [lindex $sources 0]
    lassign [centre $inst] cx cy
    set box [inside $cx $cy]
    set here [cost $cx $cy $source $loads]
    if {$box eq ""} {
      # the straight length through the cell's place, with no macro in the way
      lassign $source sx sy
      set straight 0
      foreach load $loads {
        lassign $load lx ly
        set straight [expr {max($straight, abs($cx - $lx) + abs($cy - $ly))}]
      }
      set straight [expr {$straight + abs($sx - $cx) + abs($sy - $cy)}]
      if {$here - $straight < $gain} {
        continue
      }
    }
    # places on the edges of the macros within reach of the cell's pins
    set xs [list $cx [lindex $source 0]]
    set ys [list $cy [lindex $source 1]]
    foreach load $loads {
      lappend xs [lindex $load 0]
      lappend ys [lindex $load 1]
    }
    set reach_x0 [tcl::mathfunc::min {*}$xs]
    set reach_x1 [tcl::mathfunc::max {*}$xs]
    set reach_y0 [tcl::mathfunc::min {*}$ys]
    set reach_y1 [tcl::mathfunc::max {*}$ys]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set best {}
    set best_cost [expr {$box eq "" ? $here : 1e18}]
    foreach macro $boxes {
      lassign $macro x0 y0 x1 y1
      if {$x1 < $reach_x0 || $x0 > $reach_x1 || $y1 < $reach_y0 || $y0 > $reach_y1} {
        continue
      }
      set candidates {}
      foreach x $xs {
        set x [clamp $x $x0 $x1]
        lappend candidates [list $x [expr {$y0 - 1}] [expr {$x - $width / 2}] [expr {$y0 - $height}]]
        lappend candidates [list $x [expr {$y1 + 1}] [expr {$x - $width / 2}] $y1]
      }
      foreach y $ys {
        set y [clamp $y $y0 $y1]
        lappend candidates [list [expr {$x0 - 1}] $y [expr {$x0 - $width}] [expr {$y - $height / 2}]]
        lappend candidates [list [expr {$x1 + 1}] $y $x1 [expr {$y - $height / 2}]]
      }
      foreach candidate $candidates {
        lassign $candidate px py lx ly
        if {$lx < [$core xMin] || $ly < [$core yMin] || $lx + $width > [$core xMax] || $ly + $height > [$core yMax]} {
          continue
        }
        if {[inside $px $py] ne ""} {
          continue
        }
        set value [cost $px $py $source $loads]
        if {$value < $best_cost} {
          set best_cost $value
          set best [list $lx $ly]
        }
      }
    }
    if {$best eq ""} {
      continue
    }
    if {$box eq "" && ($here - $best_cost < $gain || $best_cost > 0.9 * $here)} {
      continue
    }
    $inst setLocation {*}$best
    $inst setPlacementStatus PLACED
    incr moved
    if {$box ne ""} {
      incr inside_count
    } else {
      incr shortened
    }
  }
  utl::info FLW 950 "macro side: $moved buffers moved, $inside_count from over a macro, $shortened to a shorter way round"
  return $moved
}
