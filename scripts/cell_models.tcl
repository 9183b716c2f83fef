# =============================================================================
# cell_models.tcl       Kit cell models for every threshold flavour
# =============================================================================

lassign $argv output model_files own_modules

set flavours {R L SL}
set units    {}
set seen     {}

# Modules and primitives of the kit files, each once, without the modules
# that the project models itself
foreach path $model_files {
  set channel [open $path]
  set name {}
  while {[gets $channel line] >= 0} {
    if {$name eq {} && [regexp {^\s*(module|primitive)\s+(\w+)} $line -> kind name]} {
      set body {}
    }
    if {$name eq {}} {
      continue
    }
    append body $line "\n"
    if {[regexp {^\s*end(module|primitive)\M} $line]} {
      if {![dict exists $seen $name] && $name ni $own_modules} {
        dict set seen $name 1
        lappend units [list $kind $name $body]
      }
      set name {}
    }
  }
  close $channel
}

# The kit models its RVT cells alone. LVT and SLVT cells have the same
# function, so each RVT module is written again under their names.
set channel [open $output w]
puts $channel "`timescale 1ns/10ps"
set cells 0
foreach unit $units {
  lassign $unit kind name text
  if {$kind eq "primitive" || ![regexp {^(\w+)_ASAP7_75t_R$} $name -> base]} {
    puts $channel $text
    continue
  }
  foreach flavour $flavours {
    set renamed ${base}_ASAP7_75t_$flavour
    if {$renamed in $own_modules} {
      continue
    }
    regsub "^module $name\\M" $text "module $renamed" copy
    puts $channel $copy
    incr cells
  }
}
close $channel
puts "cell models: $cells modules in $output"
if {$cells == 0} {
  exit 1
}
