# =============================================================================
# scan_chains.tcl       Scan chains traced through a gate-level netlist
# =============================================================================

set start_time [clock milliseconds]
lassign $argv top chain_count output
set netlists [lrange $argv 3 end]

# -----------------------------------------------------------------------------
# Netlist reading
# -----------------------------------------------------------------------------

# Strip escapes so that "\a.b[3] " and "a.b[3]" name the same bit
proc bit_name {text} {
  set text [string trim $text]
  if {[string index $text 0] eq "\\"} {
    set text [string range $text 1 end]
  }
  return [string trim $text]
}

# Bits of a connection, most significant first
proc connection_bits {module text} {
  set text [string trim $text]
  if {$text eq ""} {
    return {}
  }
  if {[string index $text 0] eq "\{"} {
    set bits {}
    foreach part [split_top_level [string range $text 1 end-1]] {
      lappend bits {*}[connection_bits $module $part]
    }
    return $bits
  }
  if {[regexp {^\d+'[bB]([01xzXZ]+)$} $text -> value]} {
    return [lmap digit [split $value ""] {string cat "const_" $digit}]
  }
  if {[regexp {^([^\s\[]+)\s*\[(\d+):(\d+)\]$} $text -> name high low]} {
    set bits {}
    set step [expr {$high >= $low ? -1 : 1}]
    for {set index $high} {1} {incr index $step} {
      lappend bits "[bit_name $name]\[$index\]"
      if {$index == $low} {
        break
      }
    }
    return $bits
  }
  set name [bit_name $text]
  if {[dict exists $::widths $module $name]} {
    lassign [dict get $::widths $module $name] high low
    return [connection_bits $module "$name\[$high:$low\]"]
  }
  return [list $name]
}

# Comma-separated parts that are not inside braces
proc split_top_level {text} {
  if {[string first "\{" $text] < 0} {
    return [split $text ","]
  }
  set parts {}
  set depth 0
  set current ""
  foreach char [split $text ""] {
    if {$char eq "\{"} {
      incr depth
    } elseif {$char eq "\}"} {
      incr depth -1
    } elseif {$char eq "," && $depth == 0} {
      lappend parts $current
      set current ""
      continue
    }
    append current $char
  }
  lappend parts $current
  return $parts
}

set modules {}
set widths  {}
set ports   {}
set assigns {}
array set cell_list {}

foreach path $netlists {
  set channel [open $path]
  set text [read $channel]
  close $channel
  regsub -all {//[^\n]*} $text "" text
  regsub -all {/\*.*?\*/} $text "" text

  # Statements end at ";", which never occurs inside an escaped name here
  set module ""
  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {[regexp {^module\s+(\S+)} $statement -> name]} {
      set module $name
      lappend modules $module
      set cell_list($module) {}
      dict set ports $module {}
      continue
    }
    if {[regexp {^endmodule} $statement]} {
      set rest [string trim [string range $statement 9 end]]
      set module ""
      if {[regexp {^module\s+(\S+)} $rest -> name]} {
        set module $name
        lappend modules $module
        set cell_list($module) {}
        dict set ports $module {}
      }
      continue
    }
    if {$module eq "" || [string match "*()" $statement]} {
      continue
    }
    if {[regexp {^(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$} $statement -> kind high low names]} {
      foreach name [split $names ","] {
        set name [bit_name $name]
        if {$high ne ""} {
          dict set widths $module $name [list $high $low]
        }
        if {$kind in {input output}} {
          foreach bit [connection_bits $module $name] {
            dict set ports $module $bit $kind
          }
        }
      }
      continue
    }
    if {[regexp {^assign\s+(.*?)\s*=\s*(.*)$} $statement -> left right]} {
      foreach bit [connection_bits $module $left] source [connection_bits $module $right] {
        dict lappend assigns $module [list $bit $source]
      }
      continue
    }
    if {[regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> master name body]} {
      set pins {}
      foreach part [split_top_level $body] {
        if {[regexp {^\s*\.(\w+)\s*\((.*)\)\s*$} $part -> pin net]} {
          dict set pins $pin [connection_bits $module $net]
        }
      }
      lappend cell_list($module) [list [bit_name $name] $master $pins]
    }
  }
}

if {$top ni $modules} {
  puts "scan chains: no module $top in $netlists"
  exit 1
}

# -----------------------------------------------------------------------------
# Drivers
# -----------------------------------------------------------------------------

# Pins that drive, for kit cells and macros; blocks read from their ports
proc is_output {master pin} {
  global ports
  if {[dict exists $ports $master]} {
    set bits [dict keys [dict filter [dict get $ports $master] key "$pin*"]]
    foreach bit $bits {
      if {$bit eq $pin || [string match "$pin\\\[*" $bit]} {
        return [expr {[dict get $ports $master $bit] eq "output"}]
      }
    }
    return 0
  }
  expr {$pin in {Y Q QN GCLK CON SN H L rdata_out}}
}

proc build_drivers {module} {
  global cell_list assigns drivers
  if {[dict exists $drivers $module]} {
    return
  }
  set table {}
  foreach cell $cell_list($module) {
    lassign $cell name master pins
    dict for {pin bits} $pins {
      if {![is_output $master $pin]} {
        continue
      }
      set count [llength $bits]
      set index [expr {$count - 1}]
      foreach bit $bits {
        dict set table $bit [list $name $master $pin $index]
        incr index -1
      }
    }
  }
  if {[dict exists $assigns $module]} {
    foreach pair [dict get $assigns $module] {
      lassign $pair bit source
      dict set table $bit [list assign assign $source 0]
    }
  }
  dict set drivers $module $table
}

proc cell_pins {module name} {
  global cell_index cell_list
  if {![dict exists $cell_index $module]} {
    set index {}
    foreach cell $cell_list($module) {
      dict set index [lindex $cell 0] [lindex $cell 2]
    }
    dict set cell_index $module $index
  }
  dict get $cell_index $module $name
}

# Bit I (counted from the least significant) of an instance's pin
proc pin_bit {module name pin index} {
  set bits [dict get [cell_pins $module $name] $pin]
  lindex $bits end-$index
}

# A flop, or a chain of a block, that two chains pass is a fault
proc visit {module item} {
  global visited
  if {[dict exists $visited $module $item]} {
    error "$item lies on two chains"
  }
  dict set visited $module $item 1
}

set visited    {}
set drivers    {}
set cell_index {}
set summaries  {}

# -----------------------------------------------------------------------------
# Chain trace
# -----------------------------------------------------------------------------

# Each chain is followed backwards from its output through buffers,
# inverters, lockup latches, scan flops (QN back to SI) and the chains of
# hardened blocks, until it reaches an input port. Any other cell on the way
# is a fault. Returns {source flops latches invert} for an output port bit.
proc trace_back {module port} {
  global ports summaries
  if {[dict exists $summaries "$module $port"]} {
    return [dict get $summaries "$module $port"]
  }
  build_drivers $module
  set table [dict get $::drivers $module]
  set net $port
  set flops 0
  set latches 0
  set invert 0
  set steps 0
  while {1} {
    if {[incr steps] > 1000000} {
      error "$module $port: the chain loops"
    }
    if {[dict exists $ports $module $net] && [dict get $ports $module $net] eq "input"} {
      break
    }
    if {![dict exists $table $net]} {
      error "$module $port: net $net has no driver"
    }
    lassign [dict get $table $net] name master pin index
    switch -regexp -matchvar match -- $master {
      {^assign$} {
        set net $pin
      }
      {^(BUF|HB)\w*_ASAP7_75t_} {
        set net [pin_bit $module $name A 0]
      }
      {^(CK)?INV\w*_ASAP7_75t_} {
        set invert [expr {!$invert}]
        set net [pin_bit $module $name A 0]
      }
      {^SDFH\w*_ASAP7_75t_} {
        visit $module $name
        incr flops
        set invert [expr {!$invert}]
        set net [pin_bit $module $name SI 0]
      }
      {^(DLL|DHL)\w*_ASAP7_75t_} {
        incr latches
        set net [pin_bit $module $name D 0]
      }
      default {
        if {![dict exists $ports $master]} {
          error "$module $port: chain passes $master $name at $net"
        }
        set inner [trace_back $master "$pin\[$index\]"]
        lassign $inner source inner_flops inner_latches inner_invert
        regexp {^(\w+)\[(\d+)\]$} $source -> source_pin source_index
        visit $module "$name $source"
        incr flops $inner_flops
        incr latches $inner_latches
        set invert [expr {$invert ^ $inner_invert}]
        set net [pin_bit $module $name $source_pin $source_index]
      }
    }
  }
  set result [list $net $flops $latches $invert]
  dict set summaries "$module $port" $result
  return $result
}

# Scan flops of a module, its blocks' included
proc scan_flops {module} {
  global cell_list ports
  set count 0
  foreach cell $cell_list($module) {
    set master [lindex $cell 1]
    if {[regexp {^SDFH\w*_ASAP7_75t_} $master]} {
      incr count
    } elseif {[regexp {^DFF\w*_ASAP7_75t_} $master]} {
      puts "scan chains: $module has a flop without scan, [lindex $cell 0] ($master)"
      incr ::faults
    } elseif {[dict exists $ports $master]} {
      incr count [scan_flops $master]
    }
  }
  return $count
}

puts "scan chains: netlists read in [expr {[clock milliseconds] - $start_time}] ms"

set faults 0
set total  0
set lines  {}
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {[catch {trace_back $top "scan_out\[$chain\]"} result]} {
    puts "scan chains: chain $chain: $result"
    incr faults
    continue
  }
  lassign $result source flops latches invert
  if {$source ne "scan_in\[$chain\]"} {
    puts "scan chains: chain $chain starts at $source, not at scan_in\[$chain\]"
    incr faults
  }
  incr total $flops
  lappend lengths $flops
  set line "chain $chain length $flops latches $latches invert $invert"
  puts "scan chains: $line"
  lappend lines $line
}

puts "scan chains: traced in [expr {[clock milliseconds] - $start_time}] ms"
set design_flops [scan_flops $top]
puts "scan chains: $total flops on the chains, $design_flops scan flops in $top"
if {$total != $design_flops} {
  puts "scan chains: the chains do not hold every scan flop exactly once"
  incr faults
}

# Balance
if {[llength $lengths]} {
  set longest  [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  if {$longest - $shortest > 1} {
    puts "scan chains: chains of $shortest to $longest flops, more than one flop apart"
    incr faults
  }
}

# Invert 1 means that scan_out[i] gives the complement of the bit that
# entered scan_in[i] a chain length earlier, since SDFH has only QN
set channel [open $output w]
puts $channel [join $lines "\n"]
close $channel

if {$faults} {
  puts "scan chains: $faults faults"
  exit 1
}
