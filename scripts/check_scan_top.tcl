# =============================================================================
# check_scan_top.tcl    Scan chain order of the placed top
# =============================================================================

# Chain i must run from scan_in[i] through chain i of slices 0 to 7 in turn,
# then the top's own flops, and end at scan_out[i]. Chain 0 ends with clk
# flops, a lockup latch on clk and then every ring_clk flop. A synchronizer's
# first stage feeds its own second stage and nothing else. Exit 1 on any fault.

read_db $::env(STAGE_IN)

set block  [ord::get_db_block]
set chains 8
set slices 8
set faults {}

proc fault {text} {
  lappend ::faults $text
}

# Scan loads of a net: SI pins, a lockup latch's D pin, a slice's scan_in
# pin or the chain's scan_out port, also behind the buffers and inverters
# that repair puts on a link. Returns the loads, or "port", and the net that
# holds them.
proc scan_loads {net chain} {
  set nets [list $net]
  for {set depth 0} {$depth < 64 && [llength $nets]} {incr depth} {
    set found {}
    set onward {}
    foreach candidate $nets {
      foreach bterm [$candidate getBTerms] {
        if {[$bterm getName] eq "scan_out\[$chain\]"} {
          return [list port $candidate]
        }
      }
      foreach iterm [$candidate getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$pin eq "SI" || ($pin eq "D" && [string match DLL* $master]) ||
            ([[$inst getMaster] isBlock] && $pin eq "scan_in\[$chain\]")} {
          lappend found $iterm
          set holder $candidate
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
          lappend onward [[$inst findITerm Y] getNet]
        }
      }
    }
    if {[llength $found]} {
      return [list $found $holder]
    }
    set nets $onward
  }
  return [list {} $net]
}

# Clock port behind a register's clock pin, through the buffers of the tree
proc clock_net {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return ""
  }
  set net [$clock getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return [$net getName]
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    incr scan_flops
  }
}

set visited 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set order {}
  set slice_next 0

  # Follow SI pins, the lockup latch and the slices' chains to the port
  for {set step 0} {$step < 100000} {incr step} {
    lassign [scan_loads $net $chain] next net
    if {$next eq "port"} {
      lappend order port
      break
    }
    if {[llength $next] != 1} {
      fault "chain $chain breaks after [llength $order] steps at net [$net getName] ([llength $next] scan loads)"
      break
    }
    set inst [[lindex $next 0] getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      if {[$inst getName] ne "u_slice_$slice_next"} {
        fault "chain $chain enters [$inst getName] where u_slice_$slice_next was due"
      }
      incr slice_next
      lappend order [$inst getName]
      set net [[$inst findITerm "scan_out\[$chain\]"] getNet]
    } elseif {[string match DLL* $master]} {
      lappend order [list latch [clock_net $inst] [$inst getName]]
      set net [[$inst findITerm Q] getNet]
    } else {
      lappend order [list flop [clock_net $inst] [$inst getName]]
      incr visited
      set net [[$inst findITerm QN] getNet]
    }
  }

  # Order of the parts
  set kinds {}
  foreach item $order {
    switch -glob -- [lindex $item 0] {
      flop    { lappend kinds [expr {[lindex $item 1] eq "ring_clk" ? "R" : "C"}] }
      latch   { lappend kinds [expr {[lindex $item 1] eq "ring_clk" ? "L" : "X"}] }
      u_slice_* { lappend kinds S }
      port    { lappend kinds P }
    }
  }
  set pattern [expr {$chain == 0 ? {^S{8}C+XR+P$} : {^S{8}C+P$}}]
  set shape [join $kinds ""]
  set short [regsub -all {C+} [regsub -all {R+} $shape R] C]
  if {![regexp $pattern $shape]} {
    fault "chain $chain runs $short, expected $pattern"
  }
  if {$slice_next != $slices} {
    fault "chain $chain passes $slice_next slices"
  }

  # Synchronizers: the link after a first stage goes to its own second stage
  set previous ""
  foreach item $order {
    if {[lindex $previous 0] eq "flop" && [regexp {\.stage_1(\$|\[)} [lindex $previous 2]]} {
      set due [regsub {\.stage_1} [lindex $previous 2] {.stage_2}]
      if {[lindex $item 2] ne $due} {
        fault "chain $chain goes from first stage [lindex $previous 2] to [lindex $item 0] [lindex $item 2]"
      }
    }
    set previous $item
  }
  puts [format "Chain %d: %d top flops, %s" $chain [llength [lsearch -all -index 0 $order flop]] $short]

  # Lockup latch beside the flop that it follows
  set previous ""
  foreach item $order {
    if {[lindex $item 0] eq "latch" && [lindex $previous 0] eq "flop"} {
      lassign [[$block findInst [lindex $item 2]] getLocation] latch_x latch_y
      lassign [[$block findInst [lindex $previous 2]] getLocation] flop_x flop_y
      set distance [expr {(abs($latch_x - $flop_x) + abs($latch_y - $flop_y)) / double([$block getDbUnitsPerMicron])}]
      puts [format "Chain %d: lockup latch %s on %s, %.2f um from %s" $chain [lindex $item 2] [lindex $item 1] \
              $distance [lindex $previous 2]]
    }
    set previous $item
  }
}

if {$visited != $scan_flops} {
  fault "chains hold $visited of $scan_flops scan flops"
}

if {[llength $faults]} {
  foreach text $faults {
    puts "FAULT: $text"
  }
  puts "Scan check: [llength $faults] faults"
  exit 1
}
puts "Scan check: $chains chains in the order of the specification, $visited top flops"
