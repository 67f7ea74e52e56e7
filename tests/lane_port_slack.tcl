# ------------------------------------------------------------------
# lane_port_slack.tcl   Lane slack at each port budget, alone at SS
# ------------------------------------------------------------------

foreach lib [concat $::env(SS_LIBS) $::env(MACRO_LIB)] {
  read_liberty $lib
}
read_verilog $::env(LANE_NETLIST)
link_design $::env(LANE_NAME)
read_spef $::env(LANE_SPEF_SS)

# The lane's resolved hand-off constraints fix the reference register of
# every budget, as the flow picked it.
read_sdc $::env(RESOLVED_SDC)

# On-chip variation, so that the SDC's early and late derates apply to
# launch and capture apart
set_operating_conditions -analysis_type on_chip_variation

# ---- port groups ------------------------------------------------------

# The groups of the specification's budget table, section 12.1
set groups {
  in  hdr_in_valid    {hdr_in_valid}
  in  hdr_in_slot*    {hdr_in_slot[*]}
  in  hdr_out_ready   {hdr_out_ready}
  in  bank_rsp_data*  {bank_rsp_data[*]}
  in  bank_rsp_valid  {bank_rsp_valid}
  in  front_hold      {front_hold}
  in  back_hold       {back_hold}
  in  maint_*         {maint_valid maint_op[*] maint_target[*] maint_index[*] maint_data[*]}
  in  rst_n           {rst_n}
  in  cfg_*           {cfg_rid_base[*] cfg_secondary_bus[*] cfg_subordinate_bus[*] cfg_own_port[*] cfg_upstream_port[*]}
  in  bist_*          {bist_en bist_we bist_addr[*] bist_data}
  in  scan_in*        {scan_in[*]}
  out hdr_out_valid   {hdr_out_valid}
  out hdr_out_slot*   {hdr_out_slot[*]}
  out hdr_out_action* {hdr_out_action[*]}
  out hdr_out_egress* {hdr_out_egress[*]}
  out hdr_out_reason* {hdr_out_reason[*]}
  out bank_req_*      {bank_req_valid bank_req_read bank_req_addr[*] bank_req_maint}
  out maint_rsp_*     {maint_rsp_valid maint_rsp_data[*] maint_rsp_status[*]}
  out bist_fail       {bist_fail}
}

set missing 0
foreach {direction name ports} $groups {
  if {$direction eq "in"} {
    set paths [find_timing_paths -from [get_ports $ports] -path_delay max -group_path_count 1 -sort_by_slack]
  } else {
    set paths [find_timing_paths -to [get_ports $ports] -path_delay max -group_path_count 1 -sort_by_slack]
  }
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  # A group without a timed path is a fault of the constraints.
  if {$worst eq "" || abs($worst) > 1e6} {
    puts [format "lane port slack: %-4s %-16s no timed path" $direction $name]
    incr missing
    continue
  }
  puts [format "lane port slack: %-4s %-16s %+7.1f ps" $direction $name $worst]
}
if {$missing > 0} {
  puts "lane port slack: $missing groups without a timed path"
  exit 1
}
