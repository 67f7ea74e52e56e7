# ------------------------------------------------------------------
# b12.mk   Twelve-bank part, build folder and settings
# ------------------------------------------------------------------

BUILD_ROOT     := build/b12
PART_SETTINGS  := flow/parts/b12.mk flow/parts/b12/$(LEVEL).mk

# ---- synthesis ----------------------------------------------------

# The RTL and the lane's port budgets read the bank count.
ACS_NUM_BANKS  := 12
SYNTH_DEFINES  := ACS_NUM_BANKS=$(ACS_NUM_BANKS)
export ACS_NUM_BANKS

# ---- hand-off ------------------------------------------------------

# The part has the 1.25 GHz grade alone.
HANDOFF_GRADES := 1250

include flow/parts/b12/$(LEVEL).mk
