set corners [expr {[info exists ::env(SDC_CHECK_CORNERS)] ? $::env(SDC_CHECK_CORNERS) : {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}}]
set modes [expr {[info exists ::env(SDC_CHECK_MODES)] ? $::env(SDC_CHECK_MODES) : {func shift}}]
set clocks {clk pclk}
set tolerance_ps 5.0

set passed 0
set failed 0

proc check {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $name $detail"
  } else {
    incr ::failed
    puts "FAIL $name $detail"
  }
}

proc finish {} {
  puts "views_sdc_check: $::passed passed, $::failed failed"
  exit [expr {$::failed > 0 || $::passed == 0}]
}

# slack in ps, or the word that the timer gives for no path
proc slack_ps {value} {
  if {[string is double -strict $value] && abs($value) < 1e6} {
    return [expr {1000.0 * $value}]
  }
  return none
}

proc differs {signoff plain} {
  if {$signoff eq "none" || $plain eq "none"} {
    return [expr {$signoff ne $plain}]
  }
  return [expr {abs($signoff - $plain) > $::tolerance_ps}]
}

proc read_results {file} {
  set results {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^RESULT (\S+) (\S+) (\S+) (\S+)$} $line -> kind name setup hold]} {
      dict set results "$kind $name" [list $setup $hold]
    }
  }
  close $channel
  return $results
}

# commands of a plain SDC, one to a line after the continuations are joined
set plain_commands {
  current_design create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_clock_transition set_propagated_clock set_clock_groups set_input_delay set_output_delay
  set_max_delay set_min_delay set_false_path set_multicycle_path set_case_analysis
  set_disable_timing set_timing_derate set_load set_driving_cell set_input_transition
  set_max_transition set_max_capacitance set_max_fanout set_units group_path
}

proc plain_file {mode corner} {
  return [file join $::env(SDC_CHECK_VIEWS) seatbf_${mode}_${corner}_plain.sdc]
}

proc plain_lines {file} {
  set channel [open $file]
  set text [string map [list "\\\n" " "] [read $channel]]
  close $channel
  set refused {}
  set commands 0
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    incr commands
    set command [lindex [regexp -inline {^\S+} $line] 0]
    # names are braced, so outside braces a dollar is a variable, a semicolon a second command and a bracket
    # other than an object query a nested command
    set bare [regsub -all {\{[^{}]*\}} $line {}]
    if {$command ni $::plain_commands || [string first "\$" $bare] >= 0 || [string first ";" $bare] >= 0 ||
        [regexp {\[(?!get_(ports|pins|cells|nets|clocks|lib_cells) |list |current_design\])} $bare]} {
      lappend refused $line
    }
  }
  return [list $commands $refused]
}

# driver: one session for each corner, mode and constraint set
if {![info exists ::env(SDC_CHECK_CORNER)]} {
  foreach var {SDC_CHECK_ODB SDC_CHECK_VIEWS OPENROAD SDC_CHECK_LOG_DIR PDK_ROOT ADDITIONAL_LIBS} {
    if {![info exists ::env($var)] || $::env($var) eq ""} {
      check setup 0 "$var is not set"
      finish
    }
  }
  set views $::env(SDC_CHECK_VIEWS)
  set required [list $::env(SDC_CHECK_ODB)]
  foreach corner $corners {
    lappend required [file join $views seatbf_$corner.spef]
    foreach mode $modes {
      lappend required [plain_file $mode $corner]
    }
  }
  foreach file $required {
    if {![file exists $file]} {
      check setup 0 "$file does not exist"
      finish
    }
  }

  foreach corner $corners {
    foreach mode $modes {
      set plain [plain_file $mode $corner]
      lassign [plain_lines $plain] commands refused
      check "plain $corner $mode" [expr {$commands > 0 && [llength $refused] == 0}] \
        "$commands commands in $plain, [llength $refused] not plain SDC [lrange $refused 0 1]"
    }
  }

  file mkdir $::env(SDC_CHECK_LOG_DIR)
  set timeout [expr {[info exists ::env(SDC_CHECK_TIMEOUT)] ? $::env(SDC_CHECK_TIMEOUT) : 1800}]
  foreach corner $corners {
    foreach mode $modes {
      set sessions [list signoff [expr {$mode eq "func" ? "constraints/seatbf.sdc" : "constraints/seatbf_shift.sdc"}] \
        plain [plain_file $mode $corner]]
      set ok 1
      foreach {role sdc} $sessions {
        set log [file join $::env(SDC_CHECK_LOG_DIR) $corner.$mode.$role.log]
        set ::env(SDC_CHECK_CORNER) $corner
        set ::env(SDC_CHECK_ROLE) $role
        set ::env(SDC_CHECK_SDC) $sdc
        set code 0
        if {[catch {exec timeout $timeout {*}$::env(OPENROAD) [info script] > $log 2>@1} message options]} {
          set code [lindex [dict get $options -errorcode] end]
        }
        set results($role) [read_results $log]
        set complete [expr {[dict size $results($role)] > [llength $clocks]}]
        foreach clock $clocks {
          if {![dict exists $results($role) "clock $clock"]} {
            set complete 0
          }
        }
        check "session $corner $mode $role" [expr {$code == 0 && $complete}] \
          "code $code, [dict size $results($role)] results, log $log"
        set ok [expr {$ok && $code == 0 && $complete}]
      }
      if {!$ok} continue

      # worst slack of each clock
      foreach clock $clocks {
        lassign [dict get $results(signoff) "clock $clock"] signoff_setup signoff_hold
        lassign [dict get $results(plain) "clock $clock"] plain_setup plain_hold
        check "slack $corner $mode $clock" \
          [expr {![differs $signoff_setup $plain_setup] && ![differs $signoff_hold $plain_hold]}] \
          "setup $signoff_setup ps signoff, $plain_setup ps plain, hold $signoff_hold ps signoff, $plain_hold ps plain"
      }

      # worst slack through each port
      set compared 0
      set different {}
      dict for {key values} $results(signoff) {
        if {![string match "port *" $key]} continue
        incr compared
        if {![dict exists $results(plain) $key]} {
          lappend different "[lindex $key 1] missing"
          continue
        }
        lassign $values signoff_setup signoff_hold
        lassign [dict get $results(plain) $key] plain_setup plain_hold
        if {[differs $signoff_setup $plain_setup] || [differs $signoff_hold $plain_hold]} {
          lappend different "[lindex $key 1] setup $signoff_setup/$plain_setup hold $signoff_hold/$plain_hold ps"
        }
      }
      check "ports $corner $mode" [expr {$compared > 0 && [llength $different] == 0}] \
        "$compared ports, [llength $different] differ by over $tolerance_ps ps (signoff/plain) [lrange $different 0 3]"
    }
  }
  finish
}

# session: one corner with the extracted parasitics, then the constraints
set corner $::env(SDC_CHECK_CORNER)
read_liberty [file join $::env(PDK_ROOT) sky130A/libs.ref/sky130_fd_sc_hd/lib sky130_fd_sc_hd__$corner.lib]
foreach lib $::env(ADDITIONAL_LIBS) {
  read_liberty $lib
}
read_db $::env(SDC_CHECK_ODB)
read_spef [file join $::env(SDC_CHECK_VIEWS) seatbf_$corner.spef]

if {$::env(SDC_CHECK_ROLE) eq "signoff"} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_CHECK_SDC)

# the plain constraints must time without the sign-off procedures
if {$::env(SDC_CHECK_ROLE) eq "plain" && [info commands at_mean_arrival] ne ""} {
  error "the sign-off procedures are loaded in the plain session"
}
if {[info exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    puts "REFERENCE $key"
  }
}

foreach clock $clocks {
  set slacks {}
  foreach side {max min} {
    set worst ""
    foreach path [find_timing_paths -path_delay $side -to [get_clocks $clock] -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    lappend slacks [expr {$worst eq "" ? "none" : [format %.1f [slack_ps $worst]]}]
  }
  puts "RESULT clock $clock [join $slacks]"
}

foreach port [get_ports *] {
  set slacks {}
  foreach side {max min} {
    set slack [slack_ps [get_property $port slack_$side]]
    lappend slacks [expr {$slack eq "none" ? $slack : [format %.1f $slack]}]
  }
  puts "RESULT port [get_full_name $port] [join $slacks]"
}
