# =============================================================================
# stamp.tcl             Content stamps that decide whether a stage reruns
# =============================================================================
#
#   tclsh stamp.tcl fresh OUTPUT ITEM...   exit 0 if OUTPUT and a matching stamp exist
#   tclsh stamp.tcl write OUTPUT ITEM...   record the stamp after a run
#
# An ITEM is one of:
#   FILE                        the file's content
#   setting:NAME=TEXT           a setting given by make
#   settings:SETUP:RECORD       the variables of the Tcl file SETUP that the
#                               stage read, as its run listed them in RECORD
#
# The stamp lies beside the output as OUTPUT.sha256. File dates are never
# read, because a fresh checkout gives every file a new one. The inputs are
# read by fresh, ahead of the run, so an edit made while a stage runs still
# counts as a change at the next call.

proc digest_of_text {text} {
  lindex [exec sha256sum << $text] 0
}

proc digest_of_file {path} {
  lindex [exec sha256sum $path] 0
}

# Values of the variables that a settings file sets, in a scratch interpreter
proc setup_values {setup} {
  set scratch [interp create]
  $scratch eval [list source $setup]
  set values {}
  foreach name [$scratch eval {info globals}] {
    if {[$scratch eval [list array exists ::$name]]} {
      dict set values $name [$scratch eval [list array get ::$name]]
    } elseif {[$scratch eval [list info exists ::$name]]} {
      dict set values $name [$scratch eval [list set ::$name]]
    }
  }
  interp delete $scratch
  return $values
}

proc read_lines {path} {
  set channel [open $path]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  return $lines
}

proc write_lines {path lines} {
  set channel [open $path.new w]
  puts $channel [join $lines "\n"]
  close $channel
  file rename -force $path.new $path
}

# One line for each item, and one for each variable of a settings file
proc describe {items} {
  set lines {}
  foreach item $items {
    if {[regexp {^setting:([^=]*)=(.*)$} $item -> name text]} {
      regsub -all {\s+} [string trim $text] { } text
      lappend lines "setting [digest_of_text $text] $name"
    } elseif {[regexp {^settings:([^:]+):(.+)$} $item -> setup record]} {
      dict for {name value} [setup_values $setup] {
        lappend lines "variable [digest_of_text $value] $setup $name"
      }
    } else {
      if {![file isfile $item]} {
        error "input $item does not exist"
      }
      lappend lines "file [digest_of_file $item] $item"
    }
  }
  return $lines
}

# Variables that the run read, from the records that the items name
proc variables_read {items} {
  set names {}
  foreach item $items {
    if {[regexp {^settings:([^:]+):(.+)$} $item -> setup record]} {
      if {![file exists $record]} {
        error "no record of the settings read, $record"
      }
      foreach name [read_lines $record] {
        if {$name ne ""} {
          dict set names "$setup $name" 1
        }
      }
    }
  }
  return $names
}

lassign $argv action output
set items   [lrange $argv 2 end]
set stamp   $output.sha256
set pending $output.sha256.pending

switch -- $action {
  fresh {
    if {[catch {describe $items} lines]} {
      puts stderr "  $lines"
      exit 1
    }
    write_lines $pending $lines
    if {![file exists $output] || ![file exists $stamp]} {
      exit 1
    }

    # Every file and make setting alike, and every variable that the last run read
    set stored  [read_lines $stamp]
    set changed {}
    foreach line $lines {
      if {[lindex $line 0] ne "variable" && $line ni $stored} {
        lappend changed [lrange $line 2 end]
      }
    }
    foreach line $stored {
      if {$line ni $lines} {
        lappend changed [lrange $line 2 end]
      }
    }
    if {![llength $changed]} {
      exit 0
    }
    foreach name [lsort -unique $changed] {
      puts stderr "  changed: $name"
    }
    exit 1
  }
  write {
    if {![file exists $pending]} {
      puts stderr "stamp: no inputs were read ahead of the run of $output"
      exit 1
    }
    set read [variables_read $items]
    set lines {}
    foreach line [read_lines $pending] {
      if {[lindex $line 0] ne "variable" || [dict exists $read [lrange $line 2 end]]} {
        lappend lines $line
        dict unset read [lrange $line 2 end]
      }
    }
    foreach name [dict keys $read] {
      lappend lines "variable unset $name"
    }
    write_lines $stamp $lines
    file delete $pending
  }
  default {
    puts stderr "usage: tclsh stamp.tcl fresh|write OUTPUT ITEM..."
    exit 2
  }
}
