// ------------------------------------------------------------------
// lane_rewrite.sv   OHC-A PASID and privilege rewrite
// ------------------------------------------------------------------

module lane_rewrite
  import acs_pkg::*;
(
  input  logic [SLOT_BITS-1:0]  slot,
  input  logic                  rewrite,
  input  logic                  wide,
  input  logic [PASID_BITS-1:0] host_pasid,
  input  logic                  privileged,
  output logic [SLOT_BITS-1:0]  rewritten
);

  always_comb begin
    rewritten = slot;
    if (rewrite && wide) begin
      rewritten[SLOT_OHC_A_WORD4_LSB + OHC_A_PASID_LSB +: PASID_BITS] = host_pasid;
      rewritten[SLOT_OHC_A_WORD4_LSB + OHC_A_PMR]                     = slot[SLOT_OHC_A_WORD4_LSB + OHC_A_PMR] && privileged;
    end
    if (rewrite && !wide) begin
      rewritten[SLOT_OHC_A_WORD3_LSB + OHC_A_PASID_LSB +: PASID_BITS] = host_pasid;
      rewritten[SLOT_OHC_A_WORD3_LSB + OHC_A_PMR]                     = slot[SLOT_OHC_A_WORD3_LSB + OHC_A_PMR] && privileged;
    end
  end

endmodule
