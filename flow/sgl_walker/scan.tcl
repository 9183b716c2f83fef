# =============================================================================
# scan.tcl              Top scan segments behind the slices' chains
# =============================================================================

# The netlist already joins chain i from scan_in[i] through slices 0 to 7.
# Stitching cuts only the net into scan_out[i] and puts the top's own segment
# i there, so the slices' scan inputs stay as the RTL drives them.
#
# The ring_clk flops end chain 0. The last clk flop hands over through a
# latch on clk that is open while clk is low, so the first ring_clk flop sees
# that flop's old bit until half a period after the clk edge, whatever the
# offset between the two clocks' pins or trees within that half period. A
# synchronizer's second stage follows its first stage directly, so the first
# stage feeds nothing else and no chain ends on it.

proc scan_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    error "scan flop [$inst getName] has no clock"
  }
  return [$net getName]
}

proc is_second_stage {name} {
  regexp {\.stage_2(\$|\[)} $name
}

proc first_stage_of {name} {
  regsub {\.stage_2(\$|\[)} $name {.stage_1\1}
}

# Flops in units, each synchronizer pair as one unit, sorted south to north
proc scan_units {flops} {
  set second_of {}
  foreach flop $flops {
    set name [[lindex $flop 0] getName]
    if {[is_second_stage $name]} {
      dict set second_of [first_stage_of $name] $flop
    }
  }
  set firsts {}
  foreach flop $flops {
    dict set firsts [[lindex $flop 0] getName] 1
  }
  set units {}
  foreach flop $flops {
    set name [[lindex $flop 0] getName]
    if {[is_second_stage $name] && [dict exists $firsts [first_stage_of $name]]} {
      continue
    }
    if {[dict exists $second_of $name]} {
      lappend units [list $flop [dict get $second_of $name]]
    } else {
      lappend units [list $flop]
    }
  }
  return [lsort -integer -index {0 2} $units]
}

# Second stages moved behind their first stages within a segment
proc pair_synchronizers {segment} {
  set second_of {}
  foreach flop $segment {
    set name [[lindex $flop 0] getName]
    if {[is_second_stage $name]} {
      dict set second_of [first_stage_of $name] $flop
    }
  }
  set ordered {}
  foreach flop $segment {
    set name [[lindex $flop 0] getName]
    if {[is_second_stage $name] && [dict exists $second_of [first_stage_of $name]]} {
      continue
    }
    lappend ordered $flop
    if {[dict exists $second_of $name]} {
      lappend ordered [dict get $second_of $name]
    }
  }
  return $ordered
}

# Snake order through the strips, starting at the end nearer the entry point
proc segment_order {flops strip entry} {
  set ordered [lsort -command [list snake_order $strip] $flops]
  lassign $entry x y
  set head [lindex $ordered 0]
  set tail [lindex $ordered end]
  if {abs([lindex $tail 1] - $x) + abs([lindex $tail 2] - $y) <
      abs([lindex $head 1] - $x) + abs([lindex $head 2] - $y)} {
    set ordered [lreverse $ordered]
  }
  return [pair_synchronizers $ordered]
}

# Location of the pin that drives a net
proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        return [list $x $y]
      }
      return [[$iterm getInst] getLocation]
    }
  }
  error "net [$net getName] has no driver"
}

proc stitch_top_scan_chains {chains strip_height slice_lengths tail_clock lockup_master lockup_clock} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set strip [expr {int($strip_height * $dbu)}]

  # Flops by clock
  set tail {}
  set core {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    if {[scan_clock $inst] eq $tail_clock} {
      lappend tail [list $inst $x $y]
    } else {
      lappend core [list $inst $x $y]
    }
  }
  if {![llength $tail]} {
    error "no $tail_clock flop to end chain 0"
  }

  # Segment lengths that make every chain equally long, the slices' own
  # chains counted. The first (total mod chains) chains take one flop more.
  set slices 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst findITerm "scan_in\[0\]"] ne "NULL"} {
      incr slices
    }
  }
  set total [expr {[llength $tail] + [llength $core]}]
  foreach length $slice_lengths {
    incr total [expr {$slices * $length}]
  }
  set sizes {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set size [expr {$total / $chains + ($chain < $total % $chains) - $slices * [lindex $slice_lengths $chain]}]
    if {$chain == 0} {
      incr size -[llength $tail]
    }
    if {$size < 1} {
      error "scan segment $chain would hold $size clk flops"
    }
    lappend sizes $size
  }

  # Core flops in bands from south to north. A synchronizer pair that does
  # not fit at the end of a band goes to the next one, and a single flop
  # takes its place, so every band keeps its size.
  set pending [scan_units $core]
  set bands {}
  foreach size $sizes {
    set band {}
    set deferred {}
    while {[llength $band] < $size} {
      if {![llength $pending]} {
        error "scan bands run out of flops"
      }
      set pending [lassign $pending unit]
      if {[llength $band] + [llength $unit] > $size} {
        lappend deferred $unit
        continue
      }
      lappend band {*}$unit
    }
    set pending [concat $deferred $pending]
    lappend bands $band
  }
  if {[llength $pending]} {
    error "scan bands leave [llength $pending] flops over"
  }

  # Links from slice 7's scan_out[i] through the segment to the port
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old  [$port getNet]
    set flops [segment_order [lindex $bands $chain] $strip [driver_location $old]]
    set link [odb::dbNet_create $block "scan_link_$chain"]
    foreach iterm [lmap iterm [$old getITerms] {set iterm}] {
      $iterm disconnect
      $iterm connect $link
    }
    $port disconnect
    odb::dbNet_destroy $old

    # Lockup latch beside the last clk flop of chain 0, then the ring_clk flops
    if {$chain == 0} {
      set last [lindex $flops end 0]
      set master [[ord::get_db] findMaster $lockup_master]
      set latch [odb::dbInst_create $block $master scan_lockup_0]
      $latch setLocation {*}[$last getLocation]
      $latch setPlacementStatus PLACED
      [$latch findITerm CLK] connect [$block findNet $lockup_clock]
      [$latch findITerm D] connect [[$last findITerm QN] getNet]
      set latch_out [odb::dbNet_create $block scan_lockup_0_q]
      [$latch findITerm Q] connect $latch_out
      set flops [concat $flops [list latch] [segment_order $tail $strip [$last getLocation]]]
    }

    set previous $link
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
    if {[llength [$previous getBTerms]]} {
      error "scan segment $chain ends on [$previous getName], which already drives a port"
    }
    $port connect $previous
    lappend lengths [expr {[llength $flops] - ($chain == 0)}]
  }
  global_connect

  set chain_lengths {}
  foreach length $lengths slice_length $slice_lengths {
    lappend chain_lengths [expr {$length + $slices * $slice_length}]
  }
  puts "Scan segments stitched: $lengths top flops ([llength $tail] $tail_clock flops and a lockup latch on\
        $lockup_clock end chain 0)"
  puts "Scan chain lengths with $slices slices: $chain_lengths"
}
