# ------------------------------------------------------------------
# acs_top.toml   Top level sign-off configuration
# ------------------------------------------------------------------

include = "signoff/acs_top.limits.toml"
design  = "design.json"

# The lane's abstract and timing views, one Liberty file a corner
[vars]
lane_views = "build/lane/views"

[files]
synth = "build/top/synth/acs_top.v"
def   = "build/top/final/acs_top.def"
gds   = "build/top/final/acs_top.gds"

# ---- modes --------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/modes/func.sdc", "constraints/acs_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/modes/shift.sdc", "constraints/acs_top.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/modes/capture.sdc", "constraints/acs_top.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/modes/bist.sdc", "constraints/acs_top.sdc"]

# ---- scan pins outside shift --------------------------------------

# Outside shift the tester holds scan_in and strobes scan_out only
# while shifting. The pins are still timed, so that they keep a hold
# check at speed: scan_in at the header link's input figure, and
# scan_out at 200 ps, since the chain ends of the northern lane cross
# the die to the south pins.
[[timing.port]]
name      = "scan_*"
modes     = ["func", "capture", "bist"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.200]

# ---- macros -------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[macro]]
name = "acs_lane"
lef  = "$lane_views/acs_lane.lef"
gds  = "build/lane/final/acs_lane.gds"
lib  = { slow = "$lane_views/acs_lane_slow.lib", typical = "$lane_views/acs_lane_typical.lib", fast = "$lane_views/acs_lane_fast.lib" }

# ---- scan ---------------------------------------------------------

# The lanes' scan inputs are tied low in the RTL, and the stitched
# chains drive them from the top's segments.
[[inserted]]
hold   = { scan_en = 0, "u_lane*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what   = "latch"
names  = ["*lockup*"]
reason = "lockup latches where a chain passes between a lane and the top or between clock branches"

# ---- crossings ----------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "bist"]
reason = "asserted asynchronously and released through the two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift", "capture"]
reason = "scan_mode routes rst_n around the synchronizer to the synchronous resets, and the tester holds it steady through shift and capture"

[[crossing]]
scheme = "synchroniser"
from   = ["u_tap_ctrl.run*"]
reason = "MBIST run bit, a level from the TAP into the two-stage acs_sync of mbist_ctrl"

[[crossing]]
scheme = "synchroniser"
from   = ["u_mbist_ctrl.status_done*", "u_mbist_ctrl.status_busy*"]
reason = "MBIST done and busy levels into the two-stage acs_sync instances of tap_ctrl"

[[crossing]]
scheme = "qualified"
from   = ["u_mbist_ctrl.status_fail*", "u_mbist_ctrl.status_address*"]
reason = "MBIST results, loaded before done rises and held until the next run, read by the TAP only while the synchronized done is set"

[[crossing]]
scheme = "other"
from   = ["trst_n"]
reason = "IEEE 1149.1 reset of the TAP flops alone, released with tap_tms high so that Test-Logic-Reset holds whichever flop leaves reset first"

# ---- power --------------------------------------------------------

[power]
mode     = "func"
workload = "test=workload"

# One feed point a bump, where each rail's M9 and M8 straps cross on
# the 50 um bump pitch of the grid
sources.VDD = [
  ["M9",  30.27,  30.27], ["M9",  80.27,  30.27], ["M9", 130.27,  30.27],
  ["M9",  30.27,  80.27], ["M9",  80.27,  80.27], ["M9", 130.27,  80.27],
  ["M9",  30.27, 130.27], ["M9",  80.27, 130.27], ["M9", 130.27, 130.27],
  ["M9",  30.27, 180.27], ["M9",  80.27, 180.27], ["M9", 130.27, 180.27],
  ["M9",  30.27, 230.27], ["M9",  80.27, 230.27], ["M9", 130.27, 230.27]
]
sources.VSS = [
  ["M9",   5.27,   5.27], ["M9",  55.27,   5.27], ["M9", 105.27,   5.27], ["M9", 155.27,   5.27],
  ["M9",   5.27,  55.27], ["M9",  55.27,  55.27], ["M9", 105.27,  55.27], ["M9", 155.27,  55.27],
  ["M9",   5.27, 105.27], ["M9",  55.27, 105.27], ["M9", 105.27, 105.27], ["M9", 155.27, 105.27],
  ["M9",   5.27, 155.27], ["M9",  55.27, 155.27], ["M9", 105.27, 155.27], ["M9", 155.27, 155.27],
  ["M9",   5.27, 205.27], ["M9",  55.27, 205.27], ["M9", 105.27, 205.27], ["M9", 155.27, 205.27],
  ["M9",   5.27, 255.27], ["M9",  55.27, 255.27], ["M9", 105.27, 255.27], ["M9", 155.27, 255.27]
]
