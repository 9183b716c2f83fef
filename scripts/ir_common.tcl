# =============================================================================
# ir_common.tcl         Budget, resistances, loads and solves for IR drop
# =============================================================================

set out_dir      $::env(OUT_DIR)
set supply_volts $::env(SUPPLY_VOLTS)
set_thread_count $::env(IR_THREADS)
file mkdir $out_dir

# -----------------------------------------------------------------------------
# Budget of the specification
# -----------------------------------------------------------------------------

# Share of the drop and load at 1.25 times the full-load power for LEVEL
# (slice or top), and the power of a register file, from section 8.3
proc read_ir_budget {path level} {
  set channel [open $path]
  set text [read $channel]
  close $channel

  if {![regexp {\n8\.3 Power and IR drop\n(.*?)\n9\. } $text -> section]} {
    error "no section 8.3 in $path"
  }
  if {![regexp -line {^Level\s+Share at 1\.25 x\s} $section]} {
    error "no table of shares at 1.25 x in section 8.3 of $path"
  }
  if {![regexp -line {^Item\s+1\.0 x\s+1\.25 x\s*$} $section]} {
    error "no power table at 1.0 x and 1.25 x in section 8.3 of $path"
  }
  if {![regexp -line "^$level\\s+(\[0-9.\]+)%\\s" $section -> share]} {
    error "no share of the drop for the $level in section 8.3 of $path"
  }
  set rows {
    slice {^slice, of which [0-9.]+ mW macros\s+[0-9.]+ mW\s+([0-9.]+) mW\s*$}
    top   {^top\s+[0-9.]+ mW\s+([0-9.]+) mW\s*$}
  }
  if {![regexp -line [dict get $rows $level] $section -> load]} {
    error "no load at 1.25 x for the $level in section 8.3 of $path"
  }
  if {![regexp {register\s+file\s+counts\s+([0-9.]+)\s+mW} $section -> macro]} {
    error "no power of a register file in section 8.3 of $path"
  }
  foreach figure [list $share $load $macro] {
    if {![string is double -strict $figure] || $figure <= 0} {
      error "figure '$figure' of section 8.3 is no positive number"
    }
  }
  dict create share_pct $share load_mw $load macro_mw $macro
}

# -----------------------------------------------------------------------------
# Layer resistances
# -----------------------------------------------------------------------------

# Resistance per um of a layer at the rules' own width, as the first entry
# of its RESOVER table, in the unit of the platform's setRC.tcl
proc rule_resistance {rules layer} {
  set channel [open $rules]
  set text [read $channel]
  close $channel
  set number [string range $layer 1 end]
  if {![regexp "\nMetal $number RESOVER 0\nDIST count \[0-9\]+ width \[0-9.\]+\n0 0 0 (\[0-9.eE+-\]+)\n" \
          $text -> value] || ![string is double -strict $value] || $value <= 0} {
    error "no resistance of $layer in $rules"
  }
  return $value
}

# The platform's values, and the extraction rules' for M8 and M9, which the
# platform leaves at zero. Liberty must be read first, because set_layer_rc
# takes the session's units, and without them every layer comes out a
# billion times too low.
proc set_supply_resistance {platform_dir} {
  source $platform_dir/setRC.tcl
  foreach layer {M8 M9} {
    set_layer_rc -layer $layer -resistance [rule_resistance $platform_dir/rcx_patterns.rules $layer]
  }

  set table {}
  foreach name {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    set layer [[ord::get_db_tech] findLayer $name]
    set ohms [$layer getResistance]
    if {$ohms < 0.05 || $ohms > 50} {
      error "$name has $ohms ohm, outside the range of the kit"
    }
    lappend table "$name [format %.4g $ohms]"
  }
  puts "Resistance (ohm a square, or a cut): [join $table {, }]"
}

# -----------------------------------------------------------------------------
# Loads
# -----------------------------------------------------------------------------

# Logic cells of BLOCK, each with its area in um2; fill, decap and tap cells
# draw nothing
proc logic_cells {block} {
  set dbu [$block getDbUnitsPerMicron]
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
      lappend cells $inst [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    }
  }
  return $cells
}

# Shares POWER_W among CELLS in proportion to their area
proc spread_by_area {cells power_w} {
  set area 0.0
  foreach {inst cell_area} $cells {
    set area [expr {$area + $cell_area}]
  }
  foreach {inst cell_area} $cells {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power_w * $cell_area / $area}]
  }
  return $area
}

# -----------------------------------------------------------------------------
# Solves
# -----------------------------------------------------------------------------

set ir_failed 0

# Solves NET, checks the solver's figures against its pin voltages and the
# load, prints one result line and returns the drop in mV. A JUDGE of 0
# prints the figure beside the limit without a verdict.
proc solve_net {level net case load_w limit_pct judge args} {
  global out_dir supply_volts
  set csv $out_dir/$case.$net.csv
  file delete $csv
  with_output_to_variable report {
    analyze_power_grid -net $net -voltage_file $csv {*}$args
  }
  puts -nonewline $report
  if {![regexp -line {^Worstcase IR drop\s*:\s*(\S+) V} $report -> solver_drop]
      || ![regexp -line {^Total power\s*:\s*(\S+) W} $report -> total_w]
      || ![string is double -strict $solver_drop] || ![string is double -strict $total_w]} {
    error "$level $net $case: no drop or power in the solver's report"
  }
  if {abs($total_w - $load_w) > 0.01 * $load_w} {
    error "$level $net $case: the solver drew [format %.4g $total_w] W, not the load of [format %.4g $load_w] W"
  }

  # Worst pin of the voltage file: lowest on a power net, highest on ground
  set ground [expr {[[[ord::get_db_block] findNet $net] getSigType] eq "GROUND"}]
  set rail_volts [expr {$ground ? 0.0 : $supply_volts}]
  set channel [open $csv]
  gets $channel
  set worst {}
  set pins 0
  while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    set drop [expr {abs([lindex $fields 5] - $rail_volts)}]
    if {$worst eq {} || $drop > [lindex $worst 0]} {
      set worst [list $drop {*}[lrange $fields 0 4]]
    }
    incr pins
  }
  close $channel
  if {$pins == 0} {
    error "$level $net $case: $csv holds no pin"
  }
  lassign $worst drop_v inst terminal layer x y
  if {abs($drop_v - $solver_drop) > 0.01 * $solver_drop + 1e-6} {
    error "$level $net $case: worst pin drop [format %.4g $drop_v] V differs from the solver's $solver_drop V"
  }

  set drop_mv [expr {$drop_v * 1000}]
  set pct     [expr {100 * $drop_v / $supply_volts}]
  if {!$judge} {
    set verdict [expr {$pct <= $limit_pct ? "within" : "over"}]
  } elseif {$pct <= $limit_pct} {
    set verdict PASS
  } else {
    set verdict FAIL
    set ::ir_failed 1
  }
  # The solver gives a block the voltage of its worst pin node, placed at
  # the block's centre, so no place is shown for it
  set place "($layer $x, $y um)"
  set worst_inst [[ord::get_db_block] findInst $inst]
  if {$worst_inst eq "NULL"} {
    set worst_inst [[ord::get_db_block] findInst [string map {\\ {}} $inst]]
  }
  if {$worst_inst ne "NULL" && [[$worst_inst getMaster] getType] eq "BLOCK"} {
    set place "(worst node of its supply pins)"
  }
  puts [format "IR %-5s %-3s %-24s %8.3f mV %7.3f %%  limit %4.2f %%  %-6s at %s %s" \
          $level $net $case $drop_mv $pct $limit_pct $verdict $inst $place]
  return $drop_mv
}

# Last line of a level's log and its exit code
proc finish_level {level} {
  if {$::ir_failed} {
    puts "IR $level FAIL"
    exit 1
  }
  puts "IR $level PASS"
}
