# ------------------------------------------------------------------
# acs_top_b12.toml   Top level sign-off, twelve-bank part
# ------------------------------------------------------------------

include = "signoff/acs_top_b12.limits.toml"
design  = "signoff/designs/acs_top_b12.json"

# Layouts judged, the lane's views in them (one Liberty file a
# corner), and the lane's own run at this grade
[vars]
layouts     = "build/b12/spare"
lane_views  = "$layouts/lane/views"
lane_report = "build/signoff/acs_lane_b12/report.json"

[files]
synth = "build/b12/top/synth/acs_top.v"
def   = "$layouts/top/final/acs_top.def"
gds   = "$layouts/top/final/acs_top.gds"

# ---- modes --------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/grades/1250.sdc", "constraints/modes/func.sdc", "constraints/acs_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/grades/1250.sdc", "constraints/modes/shift.sdc", "constraints/acs_top.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/grades/1250.sdc", "constraints/modes/capture.sdc", "constraints/acs_top.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/grades/1250.sdc", "constraints/modes/bist.sdc", "constraints/acs_top.sdc"]

# ---- scan pins outside shift --------------------------------------

# Outside shift the tester holds scan_in and strobes scan_out only
# while shifting. The pins are still timed, so that they keep a hold
# check at speed, at 200 ps each way, since the chain ends of the
# northern lane cross the die to the south pins.
[[timing.port]]
name      = "scan_*"
modes     = ["func", "capture", "bist"]
input_ns  = [0.0, 0.200]
output_ns = [0.0, 0.200]

# ---- macros -------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[macro]]
name = "acs_lane"
lef  = "$lane_views/acs_lane.lef"
gds  = "$layouts/lane/final/acs_lane.gds"
lib  = { slow = "$lane_views/acs_lane_slow.lib", typical = "$lane_views/acs_lane_typical.lib", fast = "$lane_views/acs_lane_fast.lib" }
# The lane's own run at this grade
report = "$lane_report"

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

# Bumps stand on a 50 um pitch for each rail, VDD offset from VSS by
# half a pitch both ways, over the whole height of the part's die
# (307.26 um), wherever a bump's 16 um pad fits. Each bump has its pad
# over the three M9 straps of its column, and is fed at nine points:
# on each of the three straps, at its middle and 6 um either side.
# VDD bumps at x 35.27 + 50i, y 41 + 50j
sources.VDD = [
  ["M9",  30.27,  35.00], ["M9",  35.27,  35.00], ["M9",  40.27,  35.00], ["M9",  30.27,  41.00], ["M9",  35.27,  41.00], ["M9",  40.27,  41.00], ["M9",  30.27,  47.00], ["M9",  35.27,  47.00], ["M9",  40.27,  47.00],
  ["M9",  80.27,  35.00], ["M9",  85.27,  35.00], ["M9",  90.27,  35.00], ["M9",  80.27,  41.00], ["M9",  85.27,  41.00], ["M9",  90.27,  41.00], ["M9",  80.27,  47.00], ["M9",  85.27,  47.00], ["M9",  90.27,  47.00],
  ["M9", 130.27,  35.00], ["M9", 135.27,  35.00], ["M9", 140.27,  35.00], ["M9", 130.27,  41.00], ["M9", 135.27,  41.00], ["M9", 140.27,  41.00], ["M9", 130.27,  47.00], ["M9", 135.27,  47.00], ["M9", 140.27,  47.00],
  ["M9",  30.27,  85.00], ["M9",  35.27,  85.00], ["M9",  40.27,  85.00], ["M9",  30.27,  91.00], ["M9",  35.27,  91.00], ["M9",  40.27,  91.00], ["M9",  30.27,  97.00], ["M9",  35.27,  97.00], ["M9",  40.27,  97.00],
  ["M9",  80.27,  85.00], ["M9",  85.27,  85.00], ["M9",  90.27,  85.00], ["M9",  80.27,  91.00], ["M9",  85.27,  91.00], ["M9",  90.27,  91.00], ["M9",  80.27,  97.00], ["M9",  85.27,  97.00], ["M9",  90.27,  97.00],
  ["M9", 130.27,  85.00], ["M9", 135.27,  85.00], ["M9", 140.27,  85.00], ["M9", 130.27,  91.00], ["M9", 135.27,  91.00], ["M9", 140.27,  91.00], ["M9", 130.27,  97.00], ["M9", 135.27,  97.00], ["M9", 140.27,  97.00],
  ["M9",  30.27, 135.00], ["M9",  35.27, 135.00], ["M9",  40.27, 135.00], ["M9",  30.27, 141.00], ["M9",  35.27, 141.00], ["M9",  40.27, 141.00], ["M9",  30.27, 147.00], ["M9",  35.27, 147.00], ["M9",  40.27, 147.00],
  ["M9",  80.27, 135.00], ["M9",  85.27, 135.00], ["M9",  90.27, 135.00], ["M9",  80.27, 141.00], ["M9",  85.27, 141.00], ["M9",  90.27, 141.00], ["M9",  80.27, 147.00], ["M9",  85.27, 147.00], ["M9",  90.27, 147.00],
  ["M9", 130.27, 135.00], ["M9", 135.27, 135.00], ["M9", 140.27, 135.00], ["M9", 130.27, 141.00], ["M9", 135.27, 141.00], ["M9", 140.27, 141.00], ["M9", 130.27, 147.00], ["M9", 135.27, 147.00], ["M9", 140.27, 147.00],
  ["M9",  30.27, 185.00], ["M9",  35.27, 185.00], ["M9",  40.27, 185.00], ["M9",  30.27, 191.00], ["M9",  35.27, 191.00], ["M9",  40.27, 191.00], ["M9",  30.27, 197.00], ["M9",  35.27, 197.00], ["M9",  40.27, 197.00],
  ["M9",  80.27, 185.00], ["M9",  85.27, 185.00], ["M9",  90.27, 185.00], ["M9",  80.27, 191.00], ["M9",  85.27, 191.00], ["M9",  90.27, 191.00], ["M9",  80.27, 197.00], ["M9",  85.27, 197.00], ["M9",  90.27, 197.00],
  ["M9", 130.27, 185.00], ["M9", 135.27, 185.00], ["M9", 140.27, 185.00], ["M9", 130.27, 191.00], ["M9", 135.27, 191.00], ["M9", 140.27, 191.00], ["M9", 130.27, 197.00], ["M9", 135.27, 197.00], ["M9", 140.27, 197.00],
  ["M9",  30.27, 235.00], ["M9",  35.27, 235.00], ["M9",  40.27, 235.00], ["M9",  30.27, 241.00], ["M9",  35.27, 241.00], ["M9",  40.27, 241.00], ["M9",  30.27, 247.00], ["M9",  35.27, 247.00], ["M9",  40.27, 247.00],
  ["M9",  80.27, 235.00], ["M9",  85.27, 235.00], ["M9",  90.27, 235.00], ["M9",  80.27, 241.00], ["M9",  85.27, 241.00], ["M9",  90.27, 241.00], ["M9",  80.27, 247.00], ["M9",  85.27, 247.00], ["M9",  90.27, 247.00],
  ["M9", 130.27, 235.00], ["M9", 135.27, 235.00], ["M9", 140.27, 235.00], ["M9", 130.27, 241.00], ["M9", 135.27, 241.00], ["M9", 140.27, 241.00], ["M9", 130.27, 247.00], ["M9", 135.27, 247.00], ["M9", 140.27, 247.00],
  ["M9",  30.27, 285.00], ["M9",  35.27, 285.00], ["M9",  40.27, 285.00], ["M9",  30.27, 291.00], ["M9",  35.27, 291.00], ["M9",  40.27, 291.00], ["M9",  30.27, 297.00], ["M9",  35.27, 297.00], ["M9",  40.27, 297.00],
  ["M9",  80.27, 285.00], ["M9",  85.27, 285.00], ["M9",  90.27, 285.00], ["M9",  80.27, 291.00], ["M9",  85.27, 291.00], ["M9",  90.27, 291.00], ["M9",  80.27, 297.00], ["M9",  85.27, 297.00], ["M9",  90.27, 297.00],
  ["M9", 130.27, 285.00], ["M9", 135.27, 285.00], ["M9", 140.27, 285.00], ["M9", 130.27, 291.00], ["M9", 135.27, 291.00], ["M9", 140.27, 291.00], ["M9", 130.27, 297.00], ["M9", 135.27, 297.00], ["M9", 140.27, 297.00]
]
# VSS bumps at x 10.27 + 50i, y 16 + 50j
sources.VSS = [
  ["M9",   5.27,  10.00], ["M9",  10.27,  10.00], ["M9",  15.27,  10.00], ["M9",   5.27,  16.00], ["M9",  10.27,  16.00], ["M9",  15.27,  16.00], ["M9",   5.27,  22.00], ["M9",  10.27,  22.00], ["M9",  15.27,  22.00],
  ["M9",  55.27,  10.00], ["M9",  60.27,  10.00], ["M9",  65.27,  10.00], ["M9",  55.27,  16.00], ["M9",  60.27,  16.00], ["M9",  65.27,  16.00], ["M9",  55.27,  22.00], ["M9",  60.27,  22.00], ["M9",  65.27,  22.00],
  ["M9", 105.27,  10.00], ["M9", 110.27,  10.00], ["M9", 115.27,  10.00], ["M9", 105.27,  16.00], ["M9", 110.27,  16.00], ["M9", 115.27,  16.00], ["M9", 105.27,  22.00], ["M9", 110.27,  22.00], ["M9", 115.27,  22.00],
  ["M9", 155.27,  10.00], ["M9", 160.27,  10.00], ["M9", 165.27,  10.00], ["M9", 155.27,  16.00], ["M9", 160.27,  16.00], ["M9", 165.27,  16.00], ["M9", 155.27,  22.00], ["M9", 160.27,  22.00], ["M9", 165.27,  22.00],
  ["M9",   5.27,  60.00], ["M9",  10.27,  60.00], ["M9",  15.27,  60.00], ["M9",   5.27,  66.00], ["M9",  10.27,  66.00], ["M9",  15.27,  66.00], ["M9",   5.27,  72.00], ["M9",  10.27,  72.00], ["M9",  15.27,  72.00],
  ["M9",  55.27,  60.00], ["M9",  60.27,  60.00], ["M9",  65.27,  60.00], ["M9",  55.27,  66.00], ["M9",  60.27,  66.00], ["M9",  65.27,  66.00], ["M9",  55.27,  72.00], ["M9",  60.27,  72.00], ["M9",  65.27,  72.00],
  ["M9", 105.27,  60.00], ["M9", 110.27,  60.00], ["M9", 115.27,  60.00], ["M9", 105.27,  66.00], ["M9", 110.27,  66.00], ["M9", 115.27,  66.00], ["M9", 105.27,  72.00], ["M9", 110.27,  72.00], ["M9", 115.27,  72.00],
  ["M9", 155.27,  60.00], ["M9", 160.27,  60.00], ["M9", 165.27,  60.00], ["M9", 155.27,  66.00], ["M9", 160.27,  66.00], ["M9", 165.27,  66.00], ["M9", 155.27,  72.00], ["M9", 160.27,  72.00], ["M9", 165.27,  72.00],
  ["M9",   5.27, 110.00], ["M9",  10.27, 110.00], ["M9",  15.27, 110.00], ["M9",   5.27, 116.00], ["M9",  10.27, 116.00], ["M9",  15.27, 116.00], ["M9",   5.27, 122.00], ["M9",  10.27, 122.00], ["M9",  15.27, 122.00],
  ["M9",  55.27, 110.00], ["M9",  60.27, 110.00], ["M9",  65.27, 110.00], ["M9",  55.27, 116.00], ["M9",  60.27, 116.00], ["M9",  65.27, 116.00], ["M9",  55.27, 122.00], ["M9",  60.27, 122.00], ["M9",  65.27, 122.00],
  ["M9", 105.27, 110.00], ["M9", 110.27, 110.00], ["M9", 115.27, 110.00], ["M9", 105.27, 116.00], ["M9", 110.27, 116.00], ["M9", 115.27, 116.00], ["M9", 105.27, 122.00], ["M9", 110.27, 122.00], ["M9", 115.27, 122.00],
  ["M9", 155.27, 110.00], ["M9", 160.27, 110.00], ["M9", 165.27, 110.00], ["M9", 155.27, 116.00], ["M9", 160.27, 116.00], ["M9", 165.27, 116.00], ["M9", 155.27, 122.00], ["M9", 160.27, 122.00], ["M9", 165.27, 122.00],
  ["M9",   5.27, 160.00], ["M9",  10.27, 160.00], ["M9",  15.27, 160.00], ["M9",   5.27, 166.00], ["M9",  10.27, 166.00], ["M9",  15.27, 166.00], ["M9",   5.27, 172.00], ["M9",  10.27, 172.00], ["M9",  15.27, 172.00],
  ["M9",  55.27, 160.00], ["M9",  60.27, 160.00], ["M9",  65.27, 160.00], ["M9",  55.27, 166.00], ["M9",  60.27, 166.00], ["M9",  65.27, 166.00], ["M9",  55.27, 172.00], ["M9",  60.27, 172.00], ["M9",  65.27, 172.00],
  ["M9", 105.27, 160.00], ["M9", 110.27, 160.00], ["M9", 115.27, 160.00], ["M9", 105.27, 166.00], ["M9", 110.27, 166.00], ["M9", 115.27, 166.00], ["M9", 105.27, 172.00], ["M9", 110.27, 172.00], ["M9", 115.27, 172.00],
  ["M9", 155.27, 160.00], ["M9", 160.27, 160.00], ["M9", 165.27, 160.00], ["M9", 155.27, 166.00], ["M9", 160.27, 166.00], ["M9", 165.27, 166.00], ["M9", 155.27, 172.00], ["M9", 160.27, 172.00], ["M9", 165.27, 172.00],
  ["M9",   5.27, 210.00], ["M9",  10.27, 210.00], ["M9",  15.27, 210.00], ["M9",   5.27, 216.00], ["M9",  10.27, 216.00], ["M9",  15.27, 216.00], ["M9",   5.27, 222.00], ["M9",  10.27, 222.00], ["M9",  15.27, 222.00],
  ["M9",  55.27, 210.00], ["M9",  60.27, 210.00], ["M9",  65.27, 210.00], ["M9",  55.27, 216.00], ["M9",  60.27, 216.00], ["M9",  65.27, 216.00], ["M9",  55.27, 222.00], ["M9",  60.27, 222.00], ["M9",  65.27, 222.00],
  ["M9", 105.27, 210.00], ["M9", 110.27, 210.00], ["M9", 115.27, 210.00], ["M9", 105.27, 216.00], ["M9", 110.27, 216.00], ["M9", 115.27, 216.00], ["M9", 105.27, 222.00], ["M9", 110.27, 222.00], ["M9", 115.27, 222.00],
  ["M9", 155.27, 210.00], ["M9", 160.27, 210.00], ["M9", 165.27, 210.00], ["M9", 155.27, 216.00], ["M9", 160.27, 216.00], ["M9", 165.27, 216.00], ["M9", 155.27, 222.00], ["M9", 160.27, 222.00], ["M9", 165.27, 222.00],
  ["M9",   5.27, 260.00], ["M9",  10.27, 260.00], ["M9",  15.27, 260.00], ["M9",   5.27, 266.00], ["M9",  10.27, 266.00], ["M9",  15.27, 266.00], ["M9",   5.27, 272.00], ["M9",  10.27, 272.00], ["M9",  15.27, 272.00],
  ["M9",  55.27, 260.00], ["M9",  60.27, 260.00], ["M9",  65.27, 260.00], ["M9",  55.27, 266.00], ["M9",  60.27, 266.00], ["M9",  65.27, 266.00], ["M9",  55.27, 272.00], ["M9",  60.27, 272.00], ["M9",  65.27, 272.00],
  ["M9", 105.27, 260.00], ["M9", 110.27, 260.00], ["M9", 115.27, 260.00], ["M9", 105.27, 266.00], ["M9", 110.27, 266.00], ["M9", 115.27, 266.00], ["M9", 105.27, 272.00], ["M9", 110.27, 272.00], ["M9", 115.27, 272.00],
  ["M9", 155.27, 260.00], ["M9", 160.27, 260.00], ["M9", 165.27, 260.00], ["M9", 155.27, 266.00], ["M9", 160.27, 266.00], ["M9", 165.27, 266.00], ["M9", 155.27, 272.00], ["M9", 160.27, 272.00], ["M9", 165.27, 272.00]
]

# ---- second top-level bench ---------------------------------------

# Two BIST runs in a row, on quiet ports and under traffic, each
# followed by configuration accesses, then traffic on new tables. A
# register of the BIST controller stopped in idle would leave busy high
# and both ready outputs low after the first run. Sign-off counts this
# bench for coverage and mutants, and not at a release.
[[extra_bench]]
top      = "top_bist_twice_tb"
files    = ["model/acs_model.sv", "tb/acs_fault_pkg.sv", "tb/acs_tb_pkg.sv", "tb/top_bist_twice_tb.sv"]
plusargs = ["+test=twice", "+test=twice_waiting"]

# ---- twelve-bank bench --------------------------------------------

# The part's own cases at the top's ports: a lookup of every context
# entry, the last address and the first past it, rows 0 and 255 of
# banks 8 to 11, bases corrected before the PASID is added, conflicts
# on the new banks, configuration accesses of every bank, and BIST with
# a stuck bit in each of macros 12 to 15. The main bench has its twelve
# runs already. Sign-off counts this bench for coverage and mutants,
# and not at a release.
[[extra_bench]]
top      = "top_twelve_banks_tb"
files    = ["model/acs_model.sv", "tb/acs_fault_pkg.sv", "tb/acs_tb_pkg.sv", "tb/top_twelve_banks_tb.sv"]
plusargs = ["+test=edges", "+test=conflicts", "+test=config", "+test=bist_fault"]

# ---- planted faults -----------------------------------------------

# Failing cases of the design review record whose fault lies in the
# top's RTL.
[[fault]]
patch = "tests/faults/front_hold_second_cycle.patch"
fails = "bench:run/test=conflicts"

[[fault]]
patch = "tests/faults/grant_under_back_hold.patch"
fails = "bench:run/test=backpressure"

[[fault]]
patch = "tests/faults/bist_start_across_reset.patch"
fails = "bench:run/test=reset_timing"

[[fault]]
patch = "tests/faults/tap_reset_needs_tck.patch"
fails = "bench:run/test=tap"

[[fault]]
patch = "tests/faults/run_bit_kept_in_reset_state.patch"
fails = "bench:run/test=bist"

[[fault]]
patch = "tests/faults/request_ends_on_lane_answer.patch"
fails = "bench:run/test=config"

# The IDCODE of release 1.2
[[fault]]
patch = "tests/faults/old_idcode.patch"
fails = "bench:run/test=tap"

# The IDCODE of release 2.0
[[fault]]
patch = "tests/faults/release2_idcode.patch"
fails = "bench:run/test=tap"

# The BIST controller's finished register stopped in idle
[[fault]]
patch = "tests/faults/bist_finished_stopped.patch"
fails = "bench:run/test=bist"

# The IDCODE of the eight-bank part
[[fault]]
patch = "tests/faults/twelve_bank_idcode.patch"
fails = "bench:run/test=tap"

# The stored base split without the bit that SEC-DED corrects, so that
# a base with a single-bit error reads another bank or row
[[fault]]
patch = "tests/faults/base_correction_dropped.patch"
fails = "bench:run/test=ecc"

# ---- committed views ----------------------------------------------

# The abstract, the timing models and the clock latency files in
# views/ are the ones that the routed layout gives.
[[rebuilt]]
committed = "views/b12/acs_top/acs_top.lef"
built     = "$layouts/top/views/acs_top.lef"

[[rebuilt]]
committed = "views/b12/acs_top/acs_top_*.lib"
built     = "$layouts/top/views/acs_top_*.lib"

[[rebuilt]]
committed = "views/b12/acs_top/acs_top_*.latency"
built     = "$layouts/top/views/acs_top_*.latency"
