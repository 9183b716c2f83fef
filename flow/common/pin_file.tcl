# =============================================================================
# pin_file.tcl          Reader of a block's pin order file
# =============================================================================

# Rows of a pins.tsv file, each a dict of its columns, sorted by order. Rows
# of one order keep the file's sequence.
proc read_pin_file {path} {
  set columns {pin interface field edge order}
  set channel [open $path]
  set header {}
  set keyed {}
  set seen {}
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set values [split $line \t]
    if {![llength $header]} {
      set header $values
      if {$header ne $columns} {
        error "$path:$number: header is '$header', not '$columns'"
      }
      continue
    }
    if {[llength $values] != [llength $columns]} {
      error "$path:$number: [llength $values] columns where [llength $columns] belong"
    }
    set row {}
    foreach column $columns value $values {
      dict set row $column $value
    }
    set pin [dict get $row pin]
    if {[dict exists $seen $pin]} {
      error "$path:$number: pin $pin is listed twice"
    }
    dict set seen $pin 1
    if {[dict get $row edge] ni {north south east west}} {
      error "$path:$number: edge [dict get $row edge] is not a compass edge"
    }
    if {![string is integer -strict [dict get $row order]] || [dict get $row order] < 0} {
      error "$path:$number: order [dict get $row order] is not a whole number"
    }
    lappend keyed [list [dict get $row order] $row]
  }
  close $channel
  if {![llength $keyed]} {
    error "$path holds no pins"
  }
  lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}
}
