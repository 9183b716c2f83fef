# =============================================================================
# session_verdict.tcl   Verdict over the logs of timing sessions
# =============================================================================

set kind [lindex $argv 0]
set logs [lrange $argv 1 end]
set failed 0
set exceptions {}

proc miss {text} {
  puts "FAIL  $text"
  set ::failed 1
}

foreach log $logs {
  set session [file rootname [file tail $log]]
  if {![file exists $log]} {
    miss "$session: no log"
    continue
  }
  set channel [open $log]
  set text [read $channel]
  close $channel

  set status [expr {[regexp -line {^EXIT (\d+)} $text -> code] ? $code : "missing"}]
  if {$status eq "124" || $status eq "137"} {
    miss "$session: timed out"
    continue
  }
  if {$status ne "0"} {
    miss "$session: ended with exit $status"
    continue
  }

  # A warning raised while reading a constraint or script file means that a
  # constraint bound less than it names, such as a path end that is none in
  # this view
  set warnings [regexp -all -inline -line {^(?:Warning \d+:|\[WARNING \S+\]) \S+\.(?:sdc|tcl) line \d+.*$} $text]
  set kinds {}
  foreach line [lsort -unique $warnings] {
    dict lappend kinds [regsub -all {'[^']*'} $line '*'] $line
  }
  dict for {pattern lines} $kinds {
    miss "$session: [llength $lines] warnings, the first: [lindex $lines 0]"
  }

  # Multicycle paths' endpoints and capture edges, compared across views below
  dict set exceptions $session [regexp -all -inline -line {^EXCEPTION .*$} $text]
  if {[string match macro_* $session]} {
    if {![regexp -line {^MACRO (\S+) (\S+) exceptions (\d+)$} $text -> mode corner count]} {
      miss "$session: no summary line in $log"
    } elseif {$count != [llength [dict get $exceptions $session]]} {
      miss "$session: $count multicycle paths, [llength [dict get $exceptions $session]] counted"
    }
    continue
  }

  if {$kind eq "flat"} {
    set pattern {^FLAT (\S+) (\S+) setup_wns (\S+) setup_tns (\S+) hold_wns (\S+) hold_tns (\S+) cross_setup (\S+) cross_hold (\S+) inside_hold (\S+)$}
    if {![regexp -line $pattern $text -> mode corner setup_wns setup_tns hold_wns hold_tns cross_setup cross_hold inside_hold]} {
      miss "$session: no summary line in $log"
      continue
    }
    if {![string is double -strict $setup_wns] || ![string is double -strict $hold_wns]} {
      miss "$session: slack '$setup_wns' '$hold_wns' is no number"
      continue
    }
    set verdict ok
    if {$setup_wns < 0 || $hold_wns < 0} {
      set verdict FAIL
      miss "$session: negative slack, setup $setup_wns ps, hold $hold_wns ps"
    }
    puts [format "%-6s %-3s  setup WNS %8.1f  TNS %10.1f  hold WNS %7.1f  TNS %9.1f  across setup %7s hold %6s  inside hold %6s  %s" \
            $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $cross_setup $cross_hold $inside_hold $verdict]
  } elseif {$kind eq "crosstalk"} {
    set pattern {^CROSSTALK (\S+) (\S+) (\S+) factor (\S+) (setup|hold)_wns (\S+) \S+_tns (\S+) violated (\d+) unannotated (\d+) loaded (\d+)$}
    set found [regexp -all -inline -line $pattern $text]
    if {[llength $found] != 11} {
      miss "$session: [expr {[llength $found] / 11}] summary lines in $log, not one"
      continue
    }
    lassign $found -> level mode corner factor check wns tns violated unannotated loaded
    if {![string is double -strict $wns] || ![string is double -strict $tns]} {
      miss "$session: slack '$wns' '$tns' is no number"
      continue
    }
    set verdict ok
    if {$wns < 0 || $loaded > 0} {
      set verdict FAIL
      miss "$session: $check WNS $wns ps, $loaded loaded drivers without parasitics"
    }
    puts [format "%-6s %-6s %-3s coupling x%-3s %-5s WNS %8.1f ps  TNS %10.1f ps  endpoints %5d  loaded unannotated %d  %s" \
            $level $mode $corner $factor $check $wns $tns $violated $loaded $verdict]
  } else {
    if {![regexp -line {^CLOCK (\S+) (\S+) faults (\d+)$} $text -> level corner count]} {
      miss "$session: no summary line in $log"
      continue
    }
    foreach line [regexp -all -inline -line {^(?:slice|top)\s+(?:SS|FF)\s.*$} $text] {
      puts $line
    }
    foreach line [regexp -all -inline -line {^FAIL  .*$} $text] {
      miss "$session: [string range $line 6 end]"
    }
    if {$count > 0 && ![regexp -line {^FAIL  } $text]} {
      miss "$session: $count faults"
    }
  }
}

# Each multicycle path binds endpoints, as many and captured at the same edges
# in the flat view as with the slices as macros, and a setup multiplier of N
# captures at N periods
foreach {flat macro} {func_SS macro_func_SS} {
  if {![dict exists $exceptions $macro]} {
    continue
  }
  if {![dict exists $exceptions $flat]} {
    miss "$macro: no flat session $flat to compare with"
    continue
  }
  set flat_lines  [dict get $exceptions $flat]
  set macro_lines [dict get $exceptions $macro]
  if {![llength $macro_lines] || [llength $flat_lines] != [llength $macro_lines]} {
    miss "multicycle paths: [llength $flat_lines] counted flat, [llength $macro_lines] as macros"
    continue
  }
  foreach flat_line $flat_lines macro_line $macro_lines {
    set pattern {^EXCEPTION (\d+) (setup|hold) x(\d+) period (\S+) endpoints (\d+) capture (\S+)$}
    if {![regexp $pattern $flat_line -> index check multiplier period count edges]} {
      miss "unreadable line '$flat_line'"
      continue
    }
    set verdict ok
    if {$count == 0} {
      set verdict FAIL
      miss "multicycle path $index ($check x$multiplier) binds no endpoint flat"
    }
    if {[lrange $macro_line 1 end] ne [lrange $flat_line 1 end]} {
      set verdict FAIL
      miss "multicycle path $index: flat '[lrange $flat_line 5 end]', as macros '[lrange $macro_line 5 end]'"
    }
    if {$check eq "setup" && $count > 0 && $edges ne [format "%.1f:%d" [expr {$multiplier * $period}] $count]} {
      set verdict FAIL
      miss "multicycle path $index: setup x$multiplier captured at $edges"
    }
    puts [format "multicycle %d %-5s x%s  endpoints flat %4d  as macros %4d  capture %s  %s" $index $check $multiplier \
            $count [lindex $macro_line 7] $edges $verdict]
  }
}

if {$failed} {
  puts "$kind: FAIL"
  exit 1
}
puts "$kind: PASS"
