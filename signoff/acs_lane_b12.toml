# ------------------------------------------------------------------
# acs_lane_b12.toml   Lane sign-off, twelve-bank part
# ------------------------------------------------------------------

include = "signoff/acs_lane_b12.limits.toml"
design  = "signoff/designs/acs_lane_b12.json"

# Layouts judged
[vars]
layouts = "build/b12/spare"

[files]
synth = "build/b12/lane/synth/acs_lane.v"
def   = "$layouts/lane/final/acs_lane.def"
gds   = "$layouts/lane/final/acs_lane.gds"

# ---- modes --------------------------------------------------------

# The constraints take the part's port budgets from its bank count.

[[mode]]
name = "func"
sdc  = ["constraints/grades/1250.sdc", "constraints/modes/func.sdc", "constraints/acs_lane.sdc"]
vars = { ACS_NUM_BANKS = "12" }

[[mode]]
name = "shift"
sdc  = ["constraints/grades/1250.sdc", "constraints/modes/shift.sdc", "constraints/acs_lane.sdc"]
vars = { ACS_NUM_BANKS = "12" }

[[mode]]
name = "capture"
sdc  = ["constraints/grades/1250.sdc", "constraints/modes/capture.sdc", "constraints/acs_lane.sdc"]
vars = { ACS_NUM_BANKS = "12" }

[[mode]]
name = "bist"
sdc  = ["constraints/grades/1250.sdc", "constraints/modes/bist.sdc", "constraints/acs_lane.sdc"]
vars = { ACS_NUM_BANKS = "12" }

# ---- port budgets -------------------------------------------------

# Figures count from the mean clock arrival at the lane's registers.

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Budgets of the twelve-bank part, derived from the top's measured
# share on the routed trial of the part (specification, section 12.1).
# The more specific names come first, since a later "*" entry would
# also match them.
[[timing.port]]
name     = "hdr_out_ready"
input_ns = [0.0, 0.530]

[[timing.port]]
name     = "hdr_in_valid"
input_ns = [0.0, 0.545]

[[timing.port]]
name     = "hdr_in_slot*"
input_ns = [0.0, 0.505]

[[timing.port]]
name      = "hdr_out_valid"
output_ns = [0.0, 0.580]

[[timing.port]]
name      = "hdr_out_*"
output_ns = [0.0, 0.535]

[[timing.port]]
name      = "bank_req_*"
output_ns = [0.0, 0.595]

[[timing.port]]
name     = "bank_rsp_*"
input_ns = [0.0, 0.580]

[[timing.port]]
name     = ["front_hold", "back_hold"]
input_ns = [0.0, 0.405]

[[timing.port]]
name      = "maint_rsp_*"
output_ns = [0.0, 0.560]

[[timing.port]]
name     = "maint_*"
input_ns = [0.0, 0.520]

[[timing.port]]
name      = "bist_fail"
output_ns = [0.0, 0.570]

[[timing.port]]
name      = ["rst_n", "cfg_*", "bist_*"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.300, 4.0]

[[timing.port]]
name      = ["scan_out*", "scan_en", "scan_mode"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Outside shift the scan pins carry no timed transfer. They take the
# top's figures, so that they keep a hold check at speed. In every mode
# the top's lockup latches hand scan_in over in the second half of the
# cycle.
[[timing.port]]
name      = "scan_in*"
modes     = ["func", "capture", "bist"]
input_ns  = [0.300, 0.545]

[[timing.port]]
name      = "scan_out*"
modes     = ["func", "capture", "bist"]
output_ns = [0.0, 0.200]

[[timing.port]]
name      = "scan_en"
modes     = ["func", "capture", "bist"]
input_ns  = [0.0, 0.200]

[[timing.port]]
name      = "scan_mode"
modes     = ["func", "capture", "bist"]
input_ns  = [0.0, 0.200]

# ---- macros -------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

# ---- scan ---------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what   = "latch"
names  = ["*lockup*"]
reason = "lockup latches where a chain passes between clock branches or out to the top"

[[allow]]
what   = "constant_output"
names  = ["maint_rsp_data[57]", "maint_rsp_data[58]", "maint_rsp_data[59]", "maint_rsp_data[60]",
          "maint_rsp_data[61]", "maint_rsp_data[62]", "maint_rsp_data[63]"]
reason = "a maintenance read returns the 57 corrected data bits, and the bits above them read 0"

[[allow]]
what   = "unread_input"
names  = ["scan_mode"]
reason = "the reset bypass that scan_mode selects sits at the top, and the lane keeps the pin of the interface"

# ---- power --------------------------------------------------------

[power]
mode     = "func"
workload = "test=workload"

# ---- lane-level bench ---------------------------------------------

# A bench at the lane's own ports, written from the interface
# specification's lane sections, sees what the top's ports hide, such
# as a maintenance response to a status write. Sign-off counts it for
# coverage and mutants, and not at a release.
[[extra_bench]]
top      = "lane_tb"
files    = ["tb/acs_fault_pkg.sv", "tb/lane_tb.sv"]
plusargs = ["+test=traffic", "+test=status", "+test=holds", "+test=reset"]

# ---- planted faults -----------------------------------------------

# Failing cases of the design review record whose fault lies in the
# lane's RTL. The bench holds the lane as dut.u_lane0, so its own runs
# catch them.
[[fault]]
patch = "tests/faults/egress_registered_ready.patch"
fails = "bench:run/test=backpressure"

[[fault]]
patch = "tests/faults/rid_access_in_held_cycle.patch"
fails = "bench:run/test=config"

[[fault]]
patch = "tests/faults/rid_index_wraps.patch"
fails = "bench:run/test=checks"

# The completion rule of releases 1.0 and 1.1
[[fault]]
patch = "tests/faults/old_completion_rule.patch"
fails = "bench:run/test=checks"

# The decode stage's command register gated on valid in place of maint
[[fault]]
patch = "tests/faults/maint_dropped_from_enable.patch"
fails = "bench:run/test=config"

# The stored base split without the bit that SEC-DED corrects, so that
# a base with a single-bit error reads another bank or row
[[fault]]
patch = "tests/faults/base_correction_dropped.patch"
fails = "bench:run/test=ecc"

# ---- committed views ----------------------------------------------

# The abstract, the timing models and the clock latency files in
# views/ are the ones that the routed layout gives.
[[rebuilt]]
committed = "views/b12/acs_lane/acs_lane.lef"
built     = "$layouts/lane/views/acs_lane.lef"

[[rebuilt]]
committed = "views/b12/acs_lane/acs_lane_*.lib"
built     = "$layouts/lane/views/acs_lane_*.lib"

[[rebuilt]]
committed = "views/b12/acs_lane/acs_lane_*.latency"
built     = "$layouts/lane/views/acs_lane_*.latency"
