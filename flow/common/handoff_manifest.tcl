# ------------------------------------------------------------------
# handoff_manifest.tcl   File list of the hand-off folder
# ------------------------------------------------------------------

lassign $argv folder layout_root
if {$layout_root eq ""} {
  puts "handoff_manifest: no layout folder given"
  exit 1
}

proc digest {path} {
  lindex [exec sha256sum $path] 0
}

# ---- layouts and commit -------------------------------------------

# A layout is named by the digest of its final DEF, which the run
# records give beside the layout's name.
set lane_layout "acs_lane.def:[string range [digest $layout_root/lane/final/acs_lane.def] 0 11]"
set top_layout  "acs_top.def:[string range [digest $layout_root/top/final/acs_top.def] 0 11]"

set commit [exec git rev-parse --short=12 HEAD]
if {[exec git status --porcelain --untracked-files=no] ne ""} {
  append commit "+local-changes"
}

# ---- files --------------------------------------------------------

set rows {}
foreach path [lsort [exec find $folder -type f ! -name MANIFEST.tsv]] {
  set name [string range $path [string length $folder/] end]
  switch -glob -- $name {
    acs_lane/* { set level acs_lane; set layout $lane_layout }
    default    { set level acs_top;  set layout "$top_layout $lane_layout" }
  }
  lappend rows [join [list $name $level $layout $commit [digest $path]] "\t"]
}
if {![llength $rows]} {
  puts "handoff_manifest: $folder holds no file"
  exit 1
}

set file [open $folder/MANIFEST.tsv w]
puts $file "# hand-off views of acs_top and acs_lane, written by flow/common/handoff_manifest.tcl"
puts $file [join {file level layout commit sha256} "\t"]
puts $file [join $rows "\n"]
close $file
puts "handoff_manifest: [llength $rows] files listed in $folder/MANIFEST.tsv"
