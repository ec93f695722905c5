yosys -import

set rtl $::env(FLOOR_RTL)
set output $::env(FLOOR_VALUES)

read_slang {*}[lmap file {booth_encode booth_tree csa_tree prefix_adder pivot_unit} {file join $rtl $file.sv}] --top pivot_unit
yosys proc
flatten
opt_clean
async2sync
yosys cd pivot_unit

proc wires {pattern} {
  lsort [lmap name [tee -q -s result.string select -list {*}$pattern] {regsub {^[^/]*/} $name {}}]
}

# the registers that floor_hit reaches in one cycle, each of which must take one value after any floored pivot
set reached [wires {w:floor_hit %co*:-$dff[Q] t:$dff %i %co1:+[Q] w:* %i}]
set registers [wires w:rec_s1_*]
foreach name $reached {
  if {$name ni $registers} {
    error "floor_hit reaches $name, which is not a stage 1 register"
  }
}

# stage 1 one cycle after a floored pivot, reached by the sign and by the zero count with other inputs
set vectors {
  {-set-at 1 s5_pivot 20'h80000 -set-at 1 s5_zeros 5'd0 -set-at 1 s5_tag 4'd0 -set-at 1 s5_valid 1'b0}
  {-set-at 1 s5_pivot 20'h0003f -set-at 1 s5_zeros 5'd14 -set-at 1 s5_tag 4'd7 -set-at 1 s5_valid 1'b1}
}
set index 0
foreach vector $vectors {
  tee -q -o $output.sat sat -seq 2 -set rst_n 1'b1 -set-at 1 pivot_floor_en 1'b1 {*}$vector -show [join $registers ,]
  set handle [open $output.sat]
  set text [read $handle]
  close $handle
  file delete $output.sat
  foreach line [split $text \n] {
    if {[regexp {^\s+2 \\(rec_s1_\w+)\s+\d+\s+\S+\s+([01]+)$} $line -> name bits]} {
      set seen($index,$name) $bits
    }
  }
  incr index
}

set handle [open $output w]
foreach name $registers {
  foreach index {0 1} {
    if {![info exists seen($index,$name)]} {
      error "no value of $name after a floored pivot"
    }
  }
  # the flops keep the name of the register or of a port that it drives
  set names [lsearch -all -inline -not [wires [list w:$name %a]] *.*]
  if {$name ni $reached} {
    puts $handle [list unchanged $name $names [string length $seen(0,$name)]]
    continue
  }
  if {$seen(0,$name) ne $seen(1,$name)} {
    error "$name still depends on the pivot after a floored pivot"
  }

  # constant for every floored pivot, not only the two above
  set bits $seen(0,$name)
  sat -seq 2 -set rst_n 1'b1 -set-at 1 floor_hit 1'b1 -prove-skip 1 -prove $name [string length $bits]'b$bits -verify
  puts $handle [list constant $name $names [string length $bits] $bits]
}
close $handle
