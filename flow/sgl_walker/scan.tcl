# =============================================================================
# scan.tcl              Top scan segments ahead of the slices' chains
# =============================================================================

# Chain i runs from scan_in[i] through the top's own segment i into chain i
# of slice 0. The netlist joins the slices' chains in turn, so each chain
# leaves slice 7 at scan_out[i].
#
# The ring_clk flops lead chain 0 and hand over to the clk flops through a
# latch that is open while ring_clk is low, so the clk flop behind it sees
# the ring side's data half a period late and both clocks may rise together
# while shifting. A synchronizer's second stage follows its first stage
# directly, so the first stage feeds nothing else and no segment ends on it.

proc scan_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    error "scan flop [$inst getName] has no clock"
  }
  return [$net getName]
}

# Second stages moved behind their first stages, within and across segments
proc pair_synchronizers {segments} {
  set second_of {}
  foreach segment $segments {
    foreach flop $segment {
      set name [[lindex $flop 0] getName]
      if {[regsub {\.stage_2(\$|\[)} $name {.stage_1\1} first] } {
        dict set second_of $first $flop
      }
    }
  }
  set paired {}
  foreach segment $segments {
    set ordered {}
    foreach flop $segment {
      set name [[lindex $flop 0] getName]
      if {[regexp {\.stage_2(\$|\[)} $name] && [dict exists $second_of [regsub {\.stage_2} $name {.stage_1}]]} {
        continue
      }
      lappend ordered $flop
      if {[dict exists $second_of $name]} {
        lappend ordered [dict get $second_of $name]
      }
    }
    lappend paired $ordered
  }
  return $paired
}

proc stitch_top_scan_chains {chains strip_height lockup_master lockup_clock} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set strip [expr {int($strip_height * $dbu)}]

  # Flops by clock
  set lead {}
  set core {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    if {[scan_clock $inst] eq $lockup_clock} {
      lappend lead [list $inst $x $y]
    } else {
      lappend core [list $inst $x $y]
    }
  }
  if {![llength $lead]} {
    error "no $lockup_clock flop to lead chain 0"
  }

  # Core flops in bands from south to north. Chain 0 takes fewer of them, so
  # every segment has about the same length with the lead flops counted.
  set core  [lsort -integer -index 2 $core]
  set total [expr {[llength $lead] + [llength $core]}]
  set first_band [expr {$total / $chains - [llength $lead]}]
  set segments [list [lsort -command [list snake_order $strip] $lead]]
  set start 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    if {$chain == 0} {
      set end [expr {$first_band - 1}]
    } else {
      set end [expr {$first_band + $chain * ([llength $core] - $first_band) / ($chains - 1) - 1}]
    }
    lappend segments [lsort -command [list snake_order $strip] [lrange $core $start $end]]
    set start [expr {$end + 1}]
  }
  set segments [pair_synchronizers $segments]

  # Lockup latch beside the last lead flop
  set last_lead [lindex $segments 0 end 0]
  set master [[ord::get_db] findMaster $lockup_master]
  set latch [odb::dbInst_create $block $master scan_lockup_0]
  $latch setLocation {*}[$last_lead getLocation]
  $latch setPlacementStatus PLACED
  [$latch findITerm CLK] connect [$block findNet $lockup_clock]
  [$latch findITerm D] connect [[$last_lead findITerm QN] getNet]
  set latch_out [odb::dbNet_create $block scan_lockup_0_q]
  [$latch findITerm Q] connect $latch_out

  # Links from scan_in[i] through the segment into what scan_in[i] fed
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set flops [lindex $segments [expr {$chain + 1}]]
    if {$chain == 0} {
      set flops [concat [lindex $segments 0] [list latch] $flops]
    }
    set head [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set onward [$head getITerms]
    foreach iterm $onward {
      $iterm disconnect
    }
    set previous $head
    foreach flop $flops {
      if {$flop eq "latch"} {
        set previous $latch_out
        continue
      }
      set si [[lindex $flop 0] findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $previous
      set previous [[[lindex $flop 0] findITerm QN] getNet]
    }
    foreach iterm $onward {
      $iterm connect $previous
    }
    lappend lengths [expr {[llength $flops] - ($chain == 0)}]
  }
  global_connect
  puts "Scan segments stitched: $lengths flops, [llength [lindex $segments 0]] $lockup_clock flops and a lockup latch ahead of chain 0"
}
