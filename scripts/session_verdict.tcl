# =============================================================================
# session_verdict.tcl   Verdict over the logs of timing sessions
# =============================================================================

set kind [lindex $argv 0]
set logs [lrange $argv 1 end]
set failed 0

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

if {$failed} {
  puts "$kind: FAIL"
  exit 1
}
puts "$kind: PASS"
