# ------------------------------------------------------------------
# model_timing_compare.tcl   Model against routed slacks by port
# ------------------------------------------------------------------

lassign $argv corner routed_file model_file report_file
set optimism_limit  $::env(MODEL_OPTIMISM_LIMIT)
set pessimism_limit $::env(MODEL_PESSIMISM_LIMIT)
set reported_only   $::env(MODEL_REPORTED_PORTS)
set clock_ports     $::env(MODEL_CLOCK_PORTS)

proc read_slacks {path} {
  if {![file exists $path]} {
    puts "model_timing: $path is missing, so the comparison cannot run"
    exit 1
  }
  set slacks [dict create]
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[string match #* $line] || $line eq ""} {
      continue
    }
    set fields [split $line "\t"]
    if {[llength $fields] != 4} {
      puts "model_timing: unreadable line in $path: $line"
      exit 1
    }
    lassign $fields port direction setup hold
    dict set slacks $port [list $direction $setup $hold]
  }
  close $file
  if {[dict size $slacks] == 0} {
    puts "model_timing: no port in $path"
    exit 1
  }
  return $slacks
}

set routed [read_slacks $routed_file]
set model  [read_slacks $model_file]
set misses 0

# An unconstrained pin reads INF, which Tcl would take as a number.
proc timed {slack} {
  expr {[string is double -strict $slack] && ![string match -nocase *inf* $slack]}
}

proc miss {message} {
  global misses
  puts "model_timing: $message FAIL"
  incr misses
}

# ---- port by port -------------------------------------------------

# Differences are model minus routed slack, so a positive one means
# that the model is optimistic.
set groups [dict create]
set listed {}
dict for {port entry} $routed {
  if {$port in $clock_ports} {
    continue
  }
  if {![dict exists $model $port]} {
    miss "$port has no pin in the model"
    continue
  }
  lassign $entry direction routed_setup routed_hold
  lassign [dict get $model $port] model_direction model_setup model_hold
  foreach check {setup hold} routed_slack [list $routed_setup $routed_hold] model_slack [list $model_setup $model_hold] {
    if {[timed $routed_slack] != [timed $model_slack]} {
      miss "$port $check is timed on one side only (routed $routed_slack, model $model_slack)"
      continue
    }
    if {![timed $routed_slack]} {
      continue
    }
    set difference [expr {$model_slack - $routed_slack}]
    if {$port in $reported_only} {
      lappend listed [format "%-14s %-5s routed %9.1f  model %9.1f  difference %+8.1f" \
        $port $check $routed_slack $model_slack $difference]
      continue
    }
    set key "$direction $check"
    if {![dict exists $groups $key]} {
      dict set groups $key [list 0 $difference $port $difference $port]
    }
    lassign [dict get $groups $key] count low low_port high high_port
    if {$difference < $low} {
      set low $difference
      set low_port $port
    }
    if {$difference > $high} {
      set high $difference
      set high_port $port
    }
    dict set groups $key [list [incr count] $low $low_port $high $high_port]
  }
}

# ---- summary ------------------------------------------------------

set report [open $report_file a]
puts $report "corner $corner: $routed_file against $model_file"
foreach key [lsort [dict keys $groups]] {
  lassign [dict get $groups $key] count low low_port high high_port
  set ok [expr {$high <= $optimism_limit && -$low <= $pessimism_limit}]
  set line [format "model_timing %-8s %-13s %5d ports  model - routed %+6.1f ps (%s) to %+6.1f ps (%s)  %s" \
    $corner $key $count $low $low_port $high $high_port [expr {$ok ? "pass" : "FAIL"}]]
  puts $line
  puts $report $line
  if {!$ok} {
    incr misses
  }
}
foreach line $listed {
  puts "model_timing $corner reported only: $line"
  puts $report "  reported only: $line"
}
close $report
if {$misses} {
  puts "model_timing: $corner has $misses misses (optimism limit $optimism_limit ps, pessimism limit $pessimism_limit ps)"
  exit 1
}
puts "model_timing: $corner model within +$optimism_limit and -$pessimism_limit ps of the routed top at every data port"
