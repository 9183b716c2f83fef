# =============================================================================
# bump_sources.tcl      Sign-off supply sources from the bump feed points
# =============================================================================
#
#   tclsh bump_sources.tcl BUMPS.tsv OUT.toml

lassign $argv bumps_file out_file

set channel [open $bumps_file]
set header [gets $channel]
if {$header ne "bump\tnet\tlayer\tx_um\ty_um"} {
  error "$bumps_file: unexpected header '$header'"
}
set points [dict create VDD {} VSS {}]
while {[gets $channel line] >= 0} {
  if {[llength [split $line \t]] != 5} {
    error "$bumps_file: unparsed line '$line'"
  }
  lassign [split $line \t] bump net layer x y
  if {![dict exists $points $net] || ![string is double -strict $x] || ![string is double -strict $y]} {
    error "$bumps_file: unparsed line '$line'"
  }
  dict lappend points $net [format {["%s", %.3f, %.3f]} $layer $x $y]
}
close $channel

set channel [open $out_file w]
puts $channel "# =============================================================================="
puts $channel "# [format %-21s [file tail $out_file]] Bump feed points of the top, generated"
puts $channel "# =============================================================================="
puts $channel "# Written by scripts/bump_sources.tcl (make bump-sources) from the feed points"
puts $channel "# that the top's power grid stage lists in build/sgl_walker/bumps.tsv."
puts $channel ""
puts $channel "\[power.sources\]"
dict for {net list} $points {
  if {![llength $list]} {
    error "$bumps_file: no feed point of $net"
  }
  puts $channel "$net = \["
  foreach point $list {
    puts $channel "  $point,"
  }
  puts $channel "\]"
}
close $channel
puts "bump sources: [llength [dict get $points VDD]] VDD and [llength [dict get $points VSS]] VSS points in $out_file"
