# ------------------------------------------------------------------
# pdn.tcl   Top power grid from M1 to the M9 bump straps
# ------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---- standard cells and straps ------------------------------------

# M8 and M9 pairs repeat every 50 um, the bump pitch of each rail.
# M9 is thin, and a strap may be 2 um wide at most, so each bump feeds
# three straps 5 um apart on both layers, the first under the bump.
# With one strap of 1.6 um the top's static drop read 4.7% on VDD and
# 6.0% on VSS.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
# M7 pairs every 5.4 um carry each lane's current to its M6 pins. At
# 10.8 um the drop at the middle of a lane read 3.0% on VDD.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 5.4  -offset 1.5
foreach offset {5.0 10.0 15.0} {
  add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 23.0 -pitch 50.0 -offset $offset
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

# Each lane brings its supply on M6; the M7 straps land on it.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells $::env(LANE_NAME) \
  -halo [list 0 $::env(LANE_HALO) 0 $::env(LANE_HALO)]
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

# ---- bank SRAMs -----------------------------------------------------

define_pdn_grid -name banks -voltage_domains CORE -macro -cells $::env(MACRO_NAME) \
  -halo [list $::env(MACRO_HALO_X) $::env(MACRO_HALO_Y) $::env(MACRO_HALO_X) $::env(MACRO_HALO_Y)]
add_pdn_connect -grid banks -layers {M4 M5}
