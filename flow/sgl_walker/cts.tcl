# =============================================================================
# cts.tcl               Top clock trunk, slice leaves and register trees
# =============================================================================

source $::env(FLOW_DIR)/common/read.tcl
source $::env(FLOW_DIR)/common/util.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/sgl_walker/budgets.tcl
source $::env(FLOW_DIR)/sgl_walker/clock_rows.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_estimate_layer

# -----------------------------------------------------------------------------
# Trunk, slice leaves and register roots
# -----------------------------------------------------------------------------

# clk enters at the foot and climbs the spine's centre line to the middle of
# the four rows. There it feeds two separate networks. The slices' clock pins
# hang on a fixed network of their own: a branch for rows 1 and 2 and one for
# rows 3 and 4, each driving one leaf buffer per row, level with that row's
# two pins and midway between them. Every pin so sees the same cells, loads
# and wire lengths. The top's registers hang on one root per row beside the
# split, and the builder grows a tree below each, so the slice pins never
# share a net with a register tree.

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

# Clock pins of each row's slices, and the height of the row's leaf
set row_pins {}
set leaf_height {}
foreach slice [get_macros $slice_cell] {
  regexp {(\d+)} [$slice getName] -> index
  set row [expr {$index / 2}]
  set pin [$slice findITerm clk]
  lassign [$pin getAvgXY] found x y
  dict lappend row_pins $row $pin
  dict lappend leaf_height $row [expr {$y / double($dbu)}]
  puts [format "Slice clock pin %s: %.2f um from the spine's centre, at %.2f um" \
          [$slice getName] [expr {$x / double($dbu) - $spine_x}] [expr {$y / double($dbu)}]]
}
set rows [lsort -integer [dict keys $leaf_height]]
foreach row $rows {
  set heights [dict get $leaf_height $row]
  dict set leaf_height $row [expr {([tcl::mathop::+ {*}$heights]) / [llength $heights]}]
}
set low_split  [expr {([dict get $leaf_height 0] + [dict get $leaf_height 1]) / 2}]
set high_split [expr {([dict get $leaf_height 2] + [dict get $leaf_height 3]) / 2}]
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
set climb {}
set stages [expr {int(ceil(($split - $core_margin) / $trunk_step))}]
for {set stage 1} {$stage <= $stages} {incr stage} {
  lappend climb [$drive getName]
  set y [expr {$core_margin + $stage * ($split - $core_margin) / $stages}]
  set drive [clock_buffer clk_trunk_$stage $trunk_cell $spine_x $y $drive]
}
route_nets_on_layers [get_nets $climb] $trunk_layer

# Slice network
set low  [clock_buffer clk_branch_low  $trunk_cell $spine_x $low_split  $drive]
set high [clock_buffer clk_branch_high $trunk_cell $spine_x $high_split $drive]
route_nets_on_layers [get_nets [list [$drive getName] clk_branch_low_net clk_branch_high_net]] $branch_layer
foreach row $rows {
  set branch [expr {$row < 2 ? $low : $high}]
  set leaf [clock_buffer clk_slice_[expr {$row + 1}] $slice_leaf_cell $spine_x [dict get $leaf_height $row] $branch]
  foreach pin [dict get $row_pins $row] {
    $pin connect $leaf
  }
}

# One register root for each row, all beside the split, so that both slice
# branches carry the same loads. Registers go to the row nearest them and the
# foot's to row 1. A row with fewer registers than register_row_minimum joins
# its neighbour, since the builder gives a handful of sinks no tree of their
# own and their root would come out far ahead.
set register_row {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set y [expr {[lindex [$inst getLocation] 1] / double($dbu)}]
  set row [lindex $rows 0]
  foreach candidate $rows {
    if {abs($y - [dict get $leaf_height $candidate]) < abs($y - [dict get $leaf_height $row])} {
      set row $candidate
    }
  }
  dict lappend register_row $row $iterm
}
foreach row [lsort -integer -decreasing [dict keys $register_row]] {
  set count [llength [dict get $register_row $row]]
  if {$count < $register_row_minimum && [dict size $register_row] > 1} {
    set nearest ""
    foreach other [dict keys $register_row] {
      if {$other != $row && ($nearest eq "" || abs($other - $row) < abs($nearest - $row))} {
        set nearest $other
      }
    }
    dict lappend register_row $nearest {*}[dict get $register_row $row]
    dict unset register_row $row
    puts "Clock registers of row [expr {$row + 1}]: $count, joined to row [expr {$nearest + 1}]"
  }
}
set register_roots {}
foreach row [lsort -integer [dict keys $register_row]] {
  set name clk_registers_[expr {$row + 1}]
  set root [clock_buffer $name $trunk_cell $spine_x $split $drive]
  foreach iterm [dict get $register_row $row] {
    $iterm connect $root
  }
  lappend register_roots $name
  puts "Clock register root of row [expr {$row + 1}]: [llength [dict get $register_row $row]] sinks"
}
detailed_placement

# -----------------------------------------------------------------------------
# Register trees and ring_clk
# -----------------------------------------------------------------------------

# Every clock cell in RVT, so that the corners scale the gated and free
# branches alike. With the gates and the leaves behind them in SLVT and the
# other trees in RVT, route-35's gated registers came about 20 ps late at FF.
# Cells that the flow bars anyway stay barred afterwards.
set barred_cells {}
foreach cell [get_lib_cells [lmap pattern $clock_barred_cells {format */%s $pattern}]] {
  set name [get_name $cell]
  set flow_barred 0
  foreach pattern $::env(PNR_DONT_USE) {
    if {[string match $pattern $name]} {
      set flow_barred 1
    }
  }
  if {!$flow_barred} {
    lappend barred_cells $cell
  }
}
set_dont_use $barred_cells
puts "Clock cells barred while the trees are built: [llength $barred_cells]"

# Nets behind the clock gates get trees of their own first, since the
# builder leaves a net that its list does not name as it stands. The
# register trees come after and count the time behind each gate, so gated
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

# The register trees get no useful skew, which their skew target leaves no
# room for. One tree over all rows came to 28.7 ps at this stage and 39.6 ps
# once routed.
clock_tree_synthesis -clk_nets [lmap name $register_roots {format %s_net $name}] -buf_list $clock_buffers \
                     -max_skew $register_max_skew
clock_tree_synthesis -clk_nets ring_clk -buf_list $clock_buffers -max_skew $clock_max_skew
unset_dont_use $barred_cells
propagate_clocks

# -----------------------------------------------------------------------------
# Register trees aligned to the slices
# -----------------------------------------------------------------------------

# Each row's tree has the depth that the builder gave it, so its mean
# arrival is set against the slice pins afterwards: each round tries, for
# every row off its aim, a pad buffer ahead of its root and a step in the
# root's size, and keeps the move that brings that row nearest. Pads and
# sizes move every register of a row alike, so no tree's own spread changes.

# Late arrival of each row's registers after the slice pins, in ps. The aims
# are set from the constraints' measure once, since it is too slow to take
# at every trial: the mean midway between early and late at the slow corner.
proc row_offsets {} {
  global row_pins
  estimate_parasitics -placement
  set slice [mean [lmap pin [get_pins u_slice_*/clk] {get_property $pin arrival_max_rise}]]
  dict map {root pins} $row_pins {
    expr {[mean [lmap pin $pins {get_property $pin arrival_max_rise}]] - $slice}
  }
}

proc row_aims {offset} {
  global row_pins
  set late [row_offsets]
  set slice [mean [lmap pin [get_pins u_slice_*/clk] {get_property $pin arrival_max_rise}]]
  set root_of {}
  dict for {root pins} $row_pins {
    foreach pin $pins {
      dict set root_of [get_full_name $pin] $root
    }
  }
  set middle {}
  dict for {pin latency} [dict get [::clock_arrival::sinks clk] slow] {
    set name [get_full_name $pin]
    if {[dict exists $root_of $name]} {
      dict lappend middle [dict get $root_of $name] $latency
    }
  }
  dict map {root values} $middle {
    expr {$offset + [dict get $late $root] - ([mean $values] - $slice)}
  }
}

# The cell that a new pad ahead of a root is to drive: the first pad in
# front of the root, else the root itself
proc root_head {root {head ""}} {
  if {$head eq ""} {
    set head $root
  }
  set driver [[[[ord::get_db_block] findInst $head] findITerm A] getNet]
  set inst [[$driver getFirstOutput] getInst]
  if {[string match ${root}_pad_* [$inst getName]]} {
    return [root_head $root [$inst getName]]
  }
  return $head
}

proc align_moves {root} {
  global register_root_cells register_pad_cells
  set moves {}
  set cell [get_property [get_cells $root] ref_name]
  set at [lsearch -exact $register_root_cells $cell]
  foreach step {-1 1} {
    set next [lindex $register_root_cells [expr {$at + $step}]]
    if {$at >= 0 && $next ne ""} {
      lappend moves [list size $root $next]
    }
  }
  foreach cell $register_pad_cells {
    lappend moves [list pad [root_head $root] $cell]
  }
  return $moves
}

proc apply_move {move name} {
  clock_move $move $name 1.0
}

# The constraints' mean arrival counts only once the tree is marked built
set ::clock_tree_built 1
set row_pins [register_rows $register_roots]
set aims [row_aims $register_clock_offset]
set offsets [row_offsets]
dict for {root offset} $offsets {
  puts [format "Register tree of %s: late arrival %.1f ps after the slice pins, aim %.1f ps" $root $offset \
          [dict get $aims $root]]
}
for {set round 0} {$round < $register_align_rounds} {incr round} {
  set moved 0
  foreach root $register_roots {
    set aim [dict get $aims $root]
    set error [expr {abs([dict get $offsets $root] - $aim)}]
    if {$error <= $register_align_aim} {
      continue
    }
    set best {}
    foreach move [align_moves $root] {
      trial_begin
      apply_move $move ${root}_pad_trial
      set trial [expr {abs([dict get [row_offsets] $root] - $aim)}]
      trial_undo
      if {$trial < $error && (![llength $best] || $trial < [lindex $best 1])} {
        set best [list $move $trial]
      }
    }
    if {[llength $best]} {
      apply_move [lindex $best 0] ${root}_pad_$round
      set offsets [row_offsets]
      puts [format "Register alignment, round %d: %s, late arrival %.1f ps" $round [lindex $best 0] \
              [dict get $offsets $root]]
      incr moved
    }
  }
  if {!$moved} {
    break
  }
}
detailed_placement

# The slice network and the register roots stay as built, so that later
# repairs and the trees' evening out on the routes keep the slice pins level
set fixed_cells [get_cells {clk_root clk_trunk_* clk_branch_* clk_slice_* clk_registers_*}]
set_dont_touch $fixed_cells
set_dont_touch [get_nets -of_objects [get_pins -of_objects $fixed_cells -filter "direction == output"]]
puts "Clock network held: [llength $fixed_cells] cells"

# The register trees and their clock gates are held too, since the repairs
# resize cells in Vt as well as in drive, and the trees are to stay RVT. The
# ECO's levelling releases them for its own moves.
puts "Register trees held: [hold_register_tree $register_roots set_dont_touch] cells"

# Port budgets now count from the mean clock arrival at the registers, which
# the constraints find from the tree with its wires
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
puts $channel [format "top registers: mean %.1f ps, %.1f ps after the slice pins' mean" $register_arrival \
                 [expr {$register_arrival - [tcl::mathop::+ {*}$slice_arrivals] / [llength $slice_arrivals]}]]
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
