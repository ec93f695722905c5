# coarse passes in modules with arrays
# the synthesis runs these again later, but the read ports must be shared and the arithmetic extracted
# before the arrays become flops, or the solver grows by about 4 %
select -set arrays t:\$memwr_v2 %m
opt_expr @arrays
opt_clean @arrays
opt -nodffe -nosdff @arrays
opt @arrays
wreduce @arrays
peepopt @arrays
opt_clean @arrays
alumacc @arrays
share @arrays
opt @arrays

# register arrays to flops
# arrays up to SYNTH_MEMORY_MAX_BITS are mapped here, one word per element, because the memory pass of the
# synthesis merges their constant-index ports into wide ones and widens the words, which renames every
# flop (u_chol_solve.diag[1][0] held diag[4][0]) and breaks the register pairing against the rtl
memory_collect
foreach path [tee -q -s result.string select -list t:\$mem_v2 r:WR_PORTS>0 %i] {
  set index [string first "/" $path]
  set module [string range $path 0 [expr {$index - 1}]]
  set instance [string range $path [expr {$index + 1}] end]
  set bits [expr {[rtlil::get_param -uint $module $instance WIDTH] * [rtlil::get_param -uint $module $instance SIZE]}]
  if {$bits <= $::env(SYNTH_MEMORY_MAX_BITS)} {
    rtlil::set_attr -true $module $instance flop_array
  }
}
memory -nowiden a:flop_array
memory_unpack

# reads past the last word
# the mapping leaves these mux inputs undriven, so they are tied to x as the later passes would
setundef -undriven -undef w:\$memory*
