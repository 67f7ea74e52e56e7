# ------------------------------------------------------------------
# scan_chain_table.tcl   Chain lengths and parities from segment files
# ------------------------------------------------------------------

lassign $argv output lane_file top_file lane_segments

# ---- segments -------------------------------------------------------

# A row's parity is the inversion from the segment input through that
# cell, so the last row of a segment gives the segment's parity.
# Lockup latches neither invert nor add a shift cycle.
proc read_segments {path} {
  set segments [dict create]
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[string match #* $line] || [string match segment* $line] || [string trim $line] eq ""} {
      continue
    }
    lassign $line segment position parity name cell
    if {![dict exists $segments $segment]} {
      dict set segments $segment [dict create flops 0 latches 0 parity 0]
    }
    if {[string match DLL* $cell]} {
      dict update segments $segment entry {dict incr entry latches}
    } else {
      dict update segments $segment entry {dict incr entry flops}
    }
    dict update segments $segment entry {dict set entry parity $parity}
  }
  close $file
  if {[dict size $segments] == 0} {
    puts "scan_chain_table: no segments in $path"
    exit 1
  }
  return $segments
}

set lane [read_segments $lane_file]

# ---- chains -----------------------------------------------------------

# A lane file alone makes each lane segment a chain of its own.
set rows {}
if {$top_file eq ""} {
  foreach segment [lsort -integer [dict keys $lane]] {
    set entry [dict get $lane $segment]
    lappend rows [list $segment [dict get $entry flops] [dict get $entry parity] [dict get $entry latches]]
  }
} else {
  set top [read_segments $top_file]
  foreach segment [lsort -integer [dict keys $top]] {
    set lane_segment [expr {$segment % $lane_segments}]
    if {![dict exists $lane $lane_segment]} {
      puts "scan_chain_table: top segment $segment feeds lane segment $lane_segment, which does not exist"
      exit 1
    }
    set upper [dict get $top $segment]
    set lower [dict get $lane $lane_segment]
    lappend rows [list $segment \
      [expr {[dict get $upper flops] + [dict get $lower flops]}] \
      [expr {[dict get $upper parity] ^ [dict get $lower parity]}] \
      [expr {[dict get $upper latches] + [dict get $lower latches]}]]
  }
}

set file [open $output w]
puts $file [format "# %-6s %-7s %-7s %s" chain length parity latches]
foreach row $rows {
  puts $file [format "  %-6s %-7s %-7s %s" {*}$row]
}
close $file
puts "scan_chain_table: [llength $rows] chains written to $output"
