# ------------------------------------------------------------------
# lane_budgets.tcl   Top's share of each lane port, flat at SS
# ------------------------------------------------------------------

set ::env(FLAT_SETUP_ONLY) 1
source tests/flat_timing.tcl

# Properties read in the SDC's unit, ps.
set period [get_property [get_clocks clk] period]
set uncertainty 25.0
set lanes [get_cells -filter "ref_name == $::env(LANE_NAME)" *]
set scene ss

# ---- mean clock arrival at the lanes' registers ---------------------

set total 0.0
set count 0
set lane_names [lmap lane $lanes {get_full_name $lane}]
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {[lsearch -exact $lane_names [lindex [split $name /] 0]] < 0} {
    continue
  }
  # Spare flops have a tied clock and no arrival.
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    continue
  }
  set total [expr {$total + $arrival}]
  incr count
}
if {$count == 0} {
  puts "lane budgets: no clocked register found in the lanes"
  exit 1
}
set mean [expr {$total / $count}]
puts [format "lane budgets: mean clock arrival %.1f ps over %d lane registers, period %.1f ps" $mean $count $period]

# ---- ports ------------------------------------------------------------

# Input: latest arrival at the lane pin after the mean. Output: time the
# top needs after the lane pin, counted as an output delay from the mean.
set groups {
  {in  hdr_in_valid}
  {in  hdr_in_slot*}
  {in  hdr_out_ready}
  {in  bank_rsp_valid}
  {in  bank_rsp_data*}
  {in  front_hold}
  {in  back_hold}
  {in  maint_*}
  {in  cfg_*}
  {in  bist_*}
  {in  rst_n}
  {out hdr_out_valid}
  {out hdr_out_slot*}
  {out hdr_out_action*}
  {out hdr_out_egress*}
  {out hdr_out_reason*}
  {out bank_req_*}
  {out maint_rsp_*}
  {out bist_fail}
}

set file [open $::env(REPORT_PREFIX).tsv w]
puts $file "direction\tports\tworst_pin\tdelay_ps"
foreach group $groups {
  lassign $group direction pattern
  set worst -1e9
  set worst_pin ""
  foreach lane $lanes {
    foreach pin [get_pins [get_full_name $lane]/$pattern] {
      if {[get_property $pin direction] ne [dict get {in input out output} $direction]} {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      set fall    [get_property $pin arrival_max_fall]
      set slack   [get_property $pin slack_max]
      if {$arrival eq "" || $slack eq "" || $slack eq "INF"} {
        continue
      }
      set arrival [expr {max($arrival, $fall)}]
      if {$direction eq "in"} {
        set delay [expr {$arrival - $mean}]
      } else {
        set required [expr {$arrival + $slack}]
        set delay [expr {$period - $uncertainty + $mean - $required}]
      }
      if {$delay > $worst} {
        set worst $delay
        set worst_pin [get_full_name $pin]
      }
    }
  }
  if {$worst_pin eq ""} {
    puts [format "lane budgets: %-4s %-16s no timed pin" $direction $pattern]
    continue
  }
  puts [format "lane budgets: %-4s %-16s %7.1f ps  %s" $direction $pattern $worst $worst_pin]
  puts $file [format "%s\t%s\t%s\t%.1f" $direction $pattern $worst_pin $worst]
}
close $file
