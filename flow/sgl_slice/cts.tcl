# =============================================================================
# cts.tcl               Slice clock tree and repair at both corners
# =============================================================================

source $::env(FLOW_DIR)/common/read.tcl
source $::env(FLOW_DIR)/common/util.tcl
source $::env(FLOW_DIR)/common/checks.tcl

set block [ord::get_db_block]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# -----------------------------------------------------------------------------
# Register file clock gates
# -----------------------------------------------------------------------------

# Each gate that clocks register files stands beside their clock pins and is
# sized for them. Placed by its enable logic, one drove 50 um of wire and two
# macro pins at 400 ps of slew.
set dbu   [$block getDbUnitsPerMicron]
set gates {}
foreach macro [get_macros $register_file] {
  foreach pin $macro_clock_pin_names {
    set iterm [$macro findITerm $pin]
    set net   [$iterm getNet]
    if {$net eq "NULL"} {
      error "[$macro getName]/$pin has no clock"
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        dict lappend gates [[$driver getInst] getName] $iterm
      }
    }
  }
}

set gate_master [[ord::get_db] findMaster $macro_clock_gate]
foreach {name pins} $gates {
  set gate [$block findInst $name]
  $gate swapMaster $gate_master
  set x 0
  set y 0
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
    set macro_box [[$iterm getInst] getBBox]
  }
  set x [expr {$x / [llength $pins]}]
  set y [expr {$y / [llength $pins]}]
  set step [expr {round(($macro_halo + 0.5) * $dbu)}]
  if {$x >= [$macro_box xMax]} {
    set x [expr {$x + $step}]
  } else {
    set x [expr {$x - $step - [$gate_master getWidth]}]
  }
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
}
detailed_placement
puts "Register file clock gates beside their macros: [dict size $gates]"

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# The tree builder would balance the register files on a tree of their own,
# far from the registers, so their pins leave the gated nets for the build.
set macro_clock_pins {}
foreach {name pins} $gates {
  foreach iterm $pins {
    lappend macro_clock_pins $iterm [$iterm getNet]
    $iterm disconnect
  }
}

estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers \
                     -root_buf $clock_root_buffer \
                     -max_skew $clock_max_skew

# Back on their gates, each pair of clock pins gets a buffer of its own
# beside it, since the gate alone gave them 200 ps of slew
foreach {iterm net} $macro_clock_pins {
  $iterm connect $net
}
set index 0
foreach {name pins} $gates {
  set gate [$block findInst $name]
  lassign [$gate getLocation] x y
  insert_buffer -buffer_cell $macro_clock_buffer \
                -net [get_nets [[[$gate findITerm GCLK] getNet] getName]] \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name macro_clkbuf_$index -net_name macro_clknet_$index
  incr index
}
detailed_placement
global_connect

# -----------------------------------------------------------------------------
# Constraints with the tree built
# -----------------------------------------------------------------------------

# Port delays now count from the tree's mean arrival at the registers
set ::clock_tree_built 1
read_constraints
propagate_clocks
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Register files level with the registers
# -----------------------------------------------------------------------------

# The gates leave the leaves for a buffer of their own amid them, fed from
# the inner net of the tree that brings their register files nearest the
# registers' mean arrival at the slow corner. Left at the leaves, the gate
# and its buffer put the register files 100 ps behind, and hold into them
# took 1,700 buffers. Hung straight on an inner net, the gates slowed its
# half of the tree by 40 ps.
proc macro_arrival {iterm} {
  estimate_parasitics -placement
  get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set x 0
set y 0
foreach name [dict keys $gates] {
  lassign [[$block findInst $name] getLocation] gate_x gate_y
  incr x $gate_x
  incr y $gate_y
}
set x [expr {$x / double([dict size $gates] * $dbu)}]
set y [expr {$y / double([dict size $gates] * $dbu)}]
set first_gate [$block findInst [lindex [dict keys $gates] 0]]
set leaf_net   [[$first_gate findITerm CLK] getNet]
insert_buffer -buffer_cell $macro_tap_buffer -net [get_nets [$leaf_net getName]] \
              -load_pins [get_pins "[$first_gate getName]/CLK"] \
              -location [list $x $y] -buffer_name macro_clock_tap -net_name macro_clock
set tap_net    [[$first_gate findITerm CLK] getNet]
set tap_input  [[driver_of $tap_net] findITerm A]
foreach name [dict keys $gates] {
  set clock [[$block findInst $name] findITerm CLK]
  $clock disconnect
  $clock connect $tap_net
}

# Inner nets: driven by a tree buffer, and loading only tree buffers
set inner {}
foreach net [$block getNets] {
  set driver [driver_of $net]
  if {$driver eq "" || ![string match clkbuf* [$driver getName]]} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    [$iterm getInst] getName
  }]
  if {[llength [lsearch -all -inline -not -glob $loads clkbuf*]] == 0} {
    lappend inner $net
  }
}

set sink [lindex [dict values $gates] 0 0]
set register_arrival [mean_clock_arrival clk slow]
set best ""
foreach net $inner {
  $tap_input disconnect
  $tap_input connect $net
  set gap [expr {[macro_arrival $sink] - $register_arrival - $macro_clock_offset}]
  if {$best eq "" || abs($gap) < abs($best_gap)} {
    set best $net
    set best_gap $gap
  }
}
$tap_input disconnect
$tap_input connect $best
detailed_placement
puts [format "Register files fed from %s, %+.1f ps from the registers' mean arrival of %.1f ps" \
        [$best getName] [expr {[macro_arrival $sink] - $register_arrival}] $register_arrival]

report_clock_latency -digits 1
report_clock_skew -digits 1

# -----------------------------------------------------------------------------
# Timing repair, setup at the slow corner and hold at both
# -----------------------------------------------------------------------------

repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement

check_supplies
check_endpoints

# -----------------------------------------------------------------------------
# Reports and results
# -----------------------------------------------------------------------------

estimate_parasitics -placement
set report_dir $build_dir/reports
file mkdir $report_dir
report_cts -out_file $report_dir/5_cts_tree.rpt
report_checks -path_delay max -corner slow -group_path_count 30 -fields {slew cap fanout} -digits 1 \
  > $report_dir/5_cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 30 -fields {slew cap fanout} -digits 1 \
  > $report_dir/5_cts_hold.rpt
report_vt_mix $report_dir/5_cts_vt_mix.rpt
foreach corner {slow fast} {
  puts "Corner $corner"
  report_clock_latency -corner $corner -digits 1
  report_clock_skew -corner $corner -digits 1
}
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area

write_db  $build_dir/5_cts.odb
write_def $build_dir/5_cts.def
