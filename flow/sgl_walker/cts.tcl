# =============================================================================
# cts.tcl               Top clock trunk, row taps and timing repair
# =============================================================================

source $::env(FLOW_DIR)/common/read.tcl
source $::env(FLOW_DIR)/common/util.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/sgl_walker/budgets.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_estimate_layer

# -----------------------------------------------------------------------------
# Trunk and row taps
# -----------------------------------------------------------------------------

# clk enters at the foot and climbs the spine's centre line to the middle of
# the four row taps, where it splits into a branch for rows 1 and 2 and one
# for rows 3 and 4. Every tap then sits the same wire length from the split,
# so the slices' clock pins meet without delay padding. Each tap stands level
# with its row's slice clock pins and drives both of them and the row's own
# registers; the tree below each tap is built after.

proc clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

set clock_net [$block findNet clk]
set spine_x [expr {([[$block getDieArea] xMax] / double($dbu)) / 2}]

# Row of each slice and the height of its clock pin
set tap_height {}
foreach slice [get_macros $slice_cell] {
  regexp {(\d+)} [$slice getName] -> index
  set row [expr {$index / 2}]
  lassign [[$slice findITerm clk] getAvgXY] found x y
  dict lappend tap_height $row [expr {$y / double($dbu)}]
}
set rows [lsort -integer [dict keys $tap_height]]
foreach row $rows {
  set heights [dict get $tap_height $row]
  dict set tap_height $row [expr {([tcl::mathop::+ {*}$heights]) / [llength $heights]}]
}
set low_split  [expr {([dict get $tap_height 0] + [dict get $tap_height 1]) / 2}]
set high_split [expr {([dict get $tap_height 2] + [dict get $tap_height 3]) / 2}]
set split      [expr {($low_split + $high_split) / 2}]

# Root at the pin, then trunk buffers no more than trunk_step apart
set root_pin [lindex [$clock_net getBTerms] 0]
lassign [$root_pin getFirstPinLocation] found pin_x pin_y
set drive [clock_buffer clk_root $trunk_cell [expr {$pin_x / double($dbu)}] $core_margin $clock_net]
set sinks {}
foreach iterm [$clock_net getITerms] {
  if {[[$iterm getInst] getName] ne "clk_root"} {
    $iterm disconnect
    lappend sinks $iterm
  }
}
set stages [expr {int(ceil(($split - $core_margin) / $trunk_step))}]
for {set stage 1} {$stage <= $stages} {incr stage} {
  set y [expr {$core_margin + $stage * ($split - $core_margin) / $stages}]
  set drive [clock_buffer clk_trunk_$stage $trunk_cell $spine_x $y $drive]
}
set low  [clock_buffer clk_branch_low  $trunk_cell $spine_x $low_split  $drive]
set high [clock_buffer clk_branch_high $trunk_cell $spine_x $high_split $drive]
route_nets_on_layers [get_nets {clk_root_net clk_trunk_*_net clk_branch_*_net}] $trunk_layer
set taps {}
foreach row $rows {
  set branch [expr {$row < 2 ? $low : $high}]
  dict set taps $row [clock_buffer clk_tap_[expr {$row + 1}] $trunk_cell $spine_x [dict get $tap_height $row] $branch]
}

# Every sink to the tap of its row: slices by their number, registers by the
# nearest tap, so the foot's registers hang on row 1
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    regexp {(\d+)} [$inst getName] -> index
    set row [expr {$index / 2}]
  } else {
    set y [expr {[lindex [$inst getLocation] 1] / double($dbu)}]
    set row [lindex $rows 0]
    foreach candidate $rows {
      if {abs($y - [dict get $tap_height $candidate]) < abs($y - [dict get $tap_height $row])} {
        set row $candidate
      }
    }
  }
  $iterm connect [dict get $taps $row]
}
foreach row $rows {
  puts [format "Clock tap of row %d at %.1f um: %d sinks" [expr {$row + 1}] [dict get $tap_height $row] \
          [expr {[llength [[dict get $taps $row] getITerms]] - 1}]]
}
detailed_placement

# -----------------------------------------------------------------------------
# Trees below the taps and for ring_clk
# -----------------------------------------------------------------------------

# Nets behind the clock gates get trees of their own first, since the
# builder leaves a net that its list does not name as it stands. The trees
# below the taps come after and count the time behind each gate, so gated
# and free registers meet.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match $clock_gate_cell [[$inst getMaster] getName]]} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
puts "Clock gates: [llength $gated_nets]"
if {[llength $gated_nets]} {
  clock_tree_synthesis -clk_nets $gated_nets -buf_list $clock_buffers -max_skew $clock_max_skew
}
set tree_nets [concat [lmap row $rows {[dict get $taps $row] getName}] ring_clk]

# The foot's port registers launch the northbound buses 500 um up the spine.
# Useful skew lets the builder clock them early where those paths need it.
clock_tree_synthesis -clk_nets $tree_nets -buf_list $clock_buffers -max_skew $clock_max_skew \
                     -useful_skew $clock_useful_skew
propagate_clocks

# -----------------------------------------------------------------------------
# Taps balanced
# -----------------------------------------------------------------------------

# The trees below the taps differ in depth, since the rows hold different
# numbers of registers. The branches and taps even them out: each round
# tries every step up or down in size of these cells, and a pad buffer ahead
# of each tap, and keeps the move that narrows the spread of the slices'
# clock pins most, until the spread is within the aim or no move narrows it.
proc slice_clock_arrivals {} {
  estimate_parasitics -placement
  set arrivals {}
  foreach pin [get_pins u_slice_*/clk] {
    regexp {u_slice_(\d+)} [get_full_name $pin] -> index
    set row [expr {$index / 2}]
    set arrival [get_property $pin arrival_max_rise]
    if {![dict exists $arrivals $row] || $arrival > [dict get $arrivals $row]} {
      dict set arrivals $row $arrival
    }
  }
  return $arrivals
}

proc arrival_spread {arrivals} {
  expr {[tcl::mathfunc::max {*}[dict values $arrivals]] - [tcl::mathfunc::min {*}[dict values $arrivals]]}
}

proc balance_moves {cells pad_cells} {
  global tap_cells
  set moves {}
  foreach inst $cells {
    set cell [get_property [get_cells $inst] ref_name]
    set at [lsearch -exact $tap_cells $cell]
    foreach step {-1 1} {
      set next [lindex $tap_cells [expr {$at + $step}]]
      if {$at >= 0 && $next ne ""} {
        lappend moves [list size $inst $next]
      }
    }
    if {[string match clk_tap_* $inst]} {
      foreach cell $pad_cells {
        lappend moves [list pad $inst $cell]
      }
    }
  }
  return $moves
}

proc apply_move {move name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign $move kind inst cell
  if {$kind eq "size"} {
    replace_cell $inst $cell
    return
  }
  lassign [[$block findInst $inst] getLocation] x y
  insert_buffer -buffer_cell $cell -load_pins [get_pins $inst/A] \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) - 1.0}]] \
                -buffer_name $name -net_name ${name}_net
}

set arrivals [slice_clock_arrivals]
set balance_cells [concat clk_branch_low clk_branch_high [lmap row $rows {format clk_tap_%d [expr {$row + 1}]}]]
for {set round 0} {$round < $tap_balance_rounds && [arrival_spread $arrivals] > $tap_balance_aim} {incr round} {
  set best {}
  foreach move [balance_moves $balance_cells $tap_pad_cells] {
    trial_begin
    apply_move $move clk_pad_trial
    set spread [arrival_spread [slice_clock_arrivals]]
    trial_undo
    if {$spread < [arrival_spread $arrivals] && (![llength $best] || $spread < [lindex $best 1])} {
      set best [list $move $spread]
    }
  }
  if {![llength $best]} {
    break
  }
  apply_move [lindex $best 0] clk_pad_$round
  set arrivals [slice_clock_arrivals]
  puts [format "Tap balance, round %d: %s, spread %.1f ps" $round [lindex $best 0] [arrival_spread $arrivals]]
}
puts [format "Slice clock pins by row: %s ps" [join [lmap {row arrival} $arrivals {format %.1f $arrival}] " "]]
detailed_placement

# Port budgets now count from the mean clock arrival at the registers, which
# the constraints find from the tree with its wires
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
propagate_clocks

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# -----------------------------------------------------------------------------
# Reports and results
# -----------------------------------------------------------------------------

estimate_parasitics -placement
set report_dir $build_dir/reports
file mkdir $report_dir

# Clock arrival at the slices' pins and at the top's registers
set channel [open $report_dir/5_cts_clock.rpt w]
set slice_arrivals {}
foreach slice [get_macros $slice_cell] {
  set arrival [get_property [get_pins [$slice getName]/clk] arrival_max_rise]
  lappend slice_arrivals $arrival
  puts $channel [format "%-10s clk %7.1f ps" [$slice getName] $arrival]
}
set register_arrival [register_clock_arrival]
puts $channel [format "slice clock pins: %.1f to %.1f ps, spread %.1f ps" \
                 [tcl::mathfunc::min {*}$slice_arrivals] [tcl::mathfunc::max {*}$slice_arrivals] \
                 [expr {[tcl::mathfunc::max {*}$slice_arrivals] - [tcl::mathfunc::min {*}$slice_arrivals]}]]
puts $channel [format "top registers: mean %.1f ps" $register_arrival]
close $channel
puts [exec cat $report_dir/5_cts_clock.rpt]

report_clock_latency -digits 1 > $report_dir/5_cts_latency.rpt
report_clock_skew -digits 1 >> $report_dir/5_cts_latency.rpt
report_checks -path_delay max -group_path_count 30 -fields {slew cap fanout} -digits 1 > $report_dir/5_cts_setup.rpt
report_checks -path_delay min -group_path_count 30 -fields {slew cap fanout} -digits 1 > $report_dir/5_cts_hold.rpt
report_vt_mix $report_dir/5_cts_vt_mix.rpt
report_slice_budgets $report_dir/5_cts_budgets.rpt $register_arrival
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area

write_db  $build_dir/5_cts.odb
write_def $build_dir/5_cts.def
