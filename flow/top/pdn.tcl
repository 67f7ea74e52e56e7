# ------------------------------------------------------------------
# pdn.tcl   Top power grid from M1 to the M9 bump straps
# ------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---- standard cells and straps ------------------------------------

# M9 pairs repeat every 50 um, the bump pitch of each rail. M9 is
# thin, and a strap may be 2 um wide at most, so each bump column
# feeds three straps 5 um apart under its 16 um pad. With one strap of
# 1.6 um the top's static drop read 4.7% on VDD and 6.0% on VSS.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 pairs every 2.7 um, as in the lane. At 5.4 um the clock and
# late-gate buffers of the bank strip sat up to 2.7 um from a strap and
# read the top's worst drop (2.8% on VDD in a trial of release 2.1).
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
# M7 pairs every 5.4 um carry each lane's current to its M6 pins. At
# 10.8 um the drop at the middle of a lane read 3.0% on VDD. The drop
# analysis feeds a lane's current in at the middle of its M6 pins, so
# one pair straddles the lanes' middle (VSS to the left). With the
# nearest straps 2.0 and 2.6 um from it, VSS read 2.18% against 1.83%.
set lane_middle [microns [lindex [inst_center [lindex [macro_instances $::env(LANE_NAME)] 0]] 0]]
set core_left   [microns [[[ord::get_db_block] getCoreArea] xMin]]
set m7_offset   [expr {fmod($lane_middle - $core_left - 0.32, 5.4)}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 5.4  -offset $m7_offset
# M8 alternates the rails every 5 um, so that both reach every lane.
# With M8 on the 50 um bump rows, the VSS rows fell between the lanes,
# and the lanes' ground current ran 20 um along M7 (3.4% against 2.4%
# on VDD).
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 3.0 -pitch 10.0 -offset 5.0
foreach offset {5.0 10.0 15.0} {
  add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 23.0 -pitch 50.0 -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default cuts between M6 and M7, and between M8 and M9,
# stand closer than the kit's via spacing allows.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ---- lanes --------------------------------------------------------

# Each lane brings its supply on M6; the M7 straps land on it. The
# top's M6 straps stop 0.216 um short of a lane. Cut at its edge, they
# ended 48 nm from the lane's M6 obstruction once the lane stood at
# x = 15.984 um, and broke M6 spacing in 64 places (release 2.1).
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells $::env(LANE_NAME) \
  -halo [list 0.216 $::env(LANE_HALO) 0.216 $::env(LANE_HALO)]
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

# ---- bank SRAMs -----------------------------------------------------

define_pdn_grid -name banks -voltage_domains CORE -macro -cells $::env(MACRO_NAME) \
  -halo [list $::env(MACRO_HALO_X) $::env(MACRO_HALO_Y) $::env(MACRO_HALO_X) $::env(MACRO_HALO_Y)]
add_pdn_connect -grid banks -layers {M4 M5}
