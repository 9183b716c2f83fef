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

# Share of the drop and load for LEVEL (slice, top or total) at LOAD times
# the full-load power (1.0 or 1.25), and the power of a register file, from
# section 8.3. At 1.0 times the share is the one that sign-off reads.
proc read_ir_budget {path level load} {
  set columns {1.25 {0 1} 1.0 {1 0}}
  if {![dict exists $columns $load]} {
    error "load '$load' is neither 1.0 nor 1.25 times the full-load power"
  }
  lassign [dict get $columns $load] share_column load_column

  set channel [open $path]
  set text [read $channel]
  close $channel

  if {![regexp {\n8\.3 Power and IR drop\n(.*?)\n9\. } $text -> section]} {
    error "no section 8.3 in $path"
  }
  if {![regexp -line {^Level\s+Share at 1\.25 x\s+Sign-off at 1\.0 x\s} $section]} {
    error "no table of shares at 1.25 x and 1.0 x in section 8.3 of $path"
  }
  if {![regexp -line {^Item\s+1\.0 x\s+1\.25 x\s*$} $section]} {
    error "no power table at 1.0 x and 1.25 x in section 8.3 of $path"
  }
  if {![regexp -line "^$level\\s+(\[0-9.\]+)%\\s+(\[0-9.\]+)%\\s" $section -> share(0) share(1)]} {
    error "no share of the drop for the $level in section 8.3 of $path"
  }
  set budget [dict create share_pct $share($share_column)]
  if {$level eq "total"} {
    set figures [list $share($share_column)]
  } else {
    set rows {
      slice {^slice, of which [0-9.]+ mW macros\s+([0-9.]+) mW\s+([0-9.]+) mW\s*$}
      top   {^top\s+([0-9.]+) mW\s+([0-9.]+) mW\s*$}
    }
    if {![regexp -line [dict get $rows $level] $section -> power(0) power(1)]} {
      error "no load at 1.0 x and 1.25 x for the $level in section 8.3 of $path"
    }
    if {![regexp {register\s+file\s+counts\s+([0-9.]+)\s+mW} $section -> macro]} {
      error "no power of a register file in section 8.3 of $path"
    }
    set figures [list $share($share_column) $power($load_column) $macro]
    dict set budget load_mw  $power($load_column)
    dict set budget macro_mw $macro
  }
  foreach figure $figures {
    if {![string is double -strict $figure] || $figure <= 0} {
      error "figure '$figure' of section 8.3 is no positive number"
    }
  }
  return $budget
}

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

# The routed DEF on the kit's LEF and the macros' abstracts, as sign-off
# reads it
proc read_layout {def} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_def $def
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

# Ohms in the resistance unit of a Liberty file, which is the unit of the
# platform's setRC.tcl
proc liberty_ohms {path} {
  set channel [open $path rb]
  if {[file extension $path] eq ".gz"} {
    zlib push gunzip $channel
  }
  set head [read $channel 20000]
  close $channel
  set units {ohm 1.0 kohm 1000.0 Mohm 1e6}
  if {![regexp {pulling_resistance_unit\s*:\s*"?1(ohm|kohm|Mohm)"?} $head -> unit]} {
    error "no resistance unit in the head of $path"
  }
  return [dict get $units $unit]
}

# The platform's values, and the extraction rules' for M8 and M9, which the
# platform leaves at zero, set in the database as ohm a square or a cut.
# setRC.tcl is read, not run, and no Liberty is read where the solver runs:
# with Liberty read, OpenROAD's solver takes the estimator's values in place
# of the database's, and read every drop of the slice about 190 times too
# high. UNIT is the ohms in the unit of setRC.tcl.
proc set_supply_resistance {platform_dir unit} {
  set channel [open $platform_dir/setRC.tcl]
  set text [read $channel]
  close $channel
  set values [dict create]
  foreach {-> kind name value} [regexp -all -line -inline \
      {^\s*set_layer_rc\s+-(layer|via)\s+(\w+)\s+-resistance\s+(\S+)} $text] {
    dict set values $name $value
  }
  foreach layer {M8 M9} {
    dict set values $layer [rule_resistance $platform_dir/rcx_patterns.rules $layer]
  }

  set tech  [ord::get_db_tech]
  set table {}
  foreach name {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    if {![dict exists $values $name] || ![string is double -strict [dict get $values $name]]} {
      error "no resistance of $name in $platform_dir/setRC.tcl"
    }
    set layer [$tech findLayer $name]
    set ohms  [expr {[dict get $values $name] * $unit}]
    if {[$layer getType] eq "ROUTING"} {
      set ohms [expr {$ohms * [$layer getWidth] / double([$tech getDbUnitsPerMicron])}]
    }
    if {$ohms < 0.05 || $ohms > 50} {
      error "$name has $ohms ohm, outside the range of the kit"
    }
    $layer setResistance $ohms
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

  # OpenROAD's with_output_to_variable runs its body outside the caller and
  # swallows its errors, so the report is redirected here
  sta::redirect_string_begin
  set failed [catch {analyze_power_grid -net $net -voltage_file $csv {*}$args} message]
  set report [sta::redirect_string_end]
  puts -nonewline $report
  if {$failed} {
    error "$level $net $case: the solver stopped: $message"
  }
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
  # The solver draws a block's whole current at one node, which it ties to
  # the centre of each supply pin shape of the block, and places that node at
  # the block's centre. No place is shown for it.
  set place "($layer $x, $y um)"
  set worst_inst [[ord::get_db_block] findInst $inst]
  if {$worst_inst eq "NULL"} {
    set worst_inst [[ord::get_db_block] findInst [string map {\\ {}} $inst]]
  }
  if {$worst_inst ne "NULL" && [[$worst_inst getMaster] getType] eq "BLOCK"} {
    set place "(centres of its supply pins)"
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
