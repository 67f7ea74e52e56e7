// ------------------------------------------------------------------
// bank_split_harness.sv   Lane stages 4 to 6 against the context address
// ------------------------------------------------------------------

module bank_split_harness
  import acs_pkg::*;
(
  input  logic                  clk,
  input  logic [WORD_BITS-1:0]  word,
  input  logic [PASID_BITS-1:0] pasid
);

  // From the word on the macro's data pins to the stage 5 register
  localparam int LATENCY  = 3;
  localparam int SUM_BITS = PASID_BITS + 1;

  logic [3:0]                       cycles = '0;
  logic                             reset;
  logic [PASID_BITS-1:0]            stage3_pasid;
  decode_fields_t                   stage3_fields;
  maint_command_t                   command;

  logic                             stage5_valid;
  logic [SLOT_BITS-1:0]             stage5_slot;
  decode_fields_t                   stage5_fields;
  logic [3:0]                       stage5_reason;
  logic                             stage5_bus_outside;
  logic                             stage5_rid_read;
  logic [DATA_BITS-1:0]             stage5_entry;
  logic                             stage5_uncorrectable;
  logic                             stage5_maint;
  bank_split_t                      stage5_stored_split;
  bank_split_t                      stage5_offset_split;
  logic                             stage5_context_outside;

  check_fields_t                    check;
  logic                             bank_req_read;
  logic [CTX_ADDR_BITS-1:0]         bank_req_addr;

  logic [LATENCY-1:0][WORD_BITS-1:0]  sent_word;
  logic [LATENCY-1:0][PASID_BITS-1:0] sent_pasid;
  logic [DATA_BITS-1:0]               decoded;
  logic                               decoded_uncorrectable;
  logic [DATA_BITS-1:0]               stored_data;
  logic [CONTEXT_BASE_BITS-1:0]       stored_base;
  logic                               checked;
  logic [SUM_BITS-1:0]                expected;
  logic                               raised;
  logic                               lowered;
  logic [BANK_BITS-1:0]               bank;
  logic [ROW_BITS-1:0]                row;
  logic [SUM_BITS-1:0]                rebuilt;

  // ---- reset ---------------------------------------------------------

  always_ff @(posedge clk) begin
    if (cycles != 4'(LATENCY + 2)) begin
      cycles <= cycles + 1'b1;
    end
  end

  assign reset = cycles == '0;

  // ---- stage 3 -------------------------------------------------------

  // The macro returns the word that stood on its data pins in the cycle
  // of the read, and the header's fields follow one cycle later, as the
  // stage 3 register gives them.
  always_ff @(posedge clk) begin
    stage3_pasid <= pasid;
  end

  always_comb begin
    stage3_fields               = '0;
    stage3_fields.request_class = CLS_READ;
    stage3_fields.pasid_present = 1'b1;
    stage3_fields.pasid         = stage3_pasid;
    command                     = '0;
    command.data                = word;
  end

  // ---- stages 4 and 5 ------------------------------------------------

  lane_rid_table u_rid_table (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (1'b0),
    .front_hold           (1'b0),
    .bist_en              (1'b0),
    .bist_we              (1'b0),
    .bist_addr            (8'd0),
    .bist_data            (1'b0),
    .bist_fail            (),
    .lookup_read          (1'b1),
    .lookup_index         (8'd0),
    .command_maint        (1'b0),
    .command              (command),
    .status_word          ('0),
    .in_valid             (1'b1),
    .in_slot              ('0),
    .in_fields            (stage3_fields),
    .in_reason            (RSN_NONE),
    .in_bus_outside       (1'b0),
    .in_rid_read          (1'b1),
    .in_maint             (1'b0),
    .in_maint_rid_read    (1'b0),
    .in_maint_status_read (1'b0),
    .out_valid            (stage5_valid),
    .out_slot             (stage5_slot),
    .out_fields           (stage5_fields),
    .out_reason           (stage5_reason),
    .out_bus_outside      (stage5_bus_outside),
    .out_rid_read         (stage5_rid_read),
    .out_entry            (stage5_entry),
    .out_uncorrectable    (stage5_uncorrectable),
    .out_maint            (stage5_maint),
    .out_stored_split     (stage5_stored_split),
    .out_offset_split     (stage5_offset_split),
    .out_context_outside  (stage5_context_outside),
    .maint_rsp_valid      (),
    .maint_rsp_data       (),
    .maint_rsp_status     ()
  );

  // ---- stage 6 -------------------------------------------------------

  lane_pasid_check u_pasid_check (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (1'b0),
    .front_hold         (1'b0),
    .in_valid           (stage5_valid),
    .in_slot            (stage5_slot),
    .in_fields          (stage5_fields),
    .in_reason          (stage5_reason),
    .in_bus_outside     (stage5_bus_outside),
    .in_rid_read        (stage5_rid_read),
    .in_entry           (stage5_entry),
    .in_uncorrectable   (stage5_uncorrectable),
    .in_maint           (stage5_maint),
    .in_stored_split    (stage5_stored_split),
    .in_offset_split    (stage5_offset_split),
    .in_context_outside (stage5_context_outside),
    .out_valid          (),
    .out_slot           (),
    .out_fields         (check),
    .bank_req_read      (bank_req_read),
    .bank_req_addr      (bank_req_addr),
    .bank_req_maint     ()
  );

  // ---- stage 5 reference ---------------------------------------------

  always_ff @(posedge clk) begin
    sent_word  <= {sent_word[LATENCY-2:0], word};
    sent_pasid <= {sent_pasid[LATENCY-2:0], pasid};
  end

  acs_secded_dec u_reference (
    .word          (sent_word[LATENCY-1]),
    .data          (decoded),
    .corrected     (),
    .uncorrectable (decoded_uncorrectable)
  );

  // ---- stage 6 reference ---------------------------------------------

  // Taken from the stage 5 register, which the first two properties tie
  // to the word and the PASID. Every check before CONTEXT_RANGE must
  // pass, so that the read and the reason show the range alone.
  assign stored_data = secded_data(sent_word[LATENCY-1]);
  assign stored_base = stored_data[RID_BASE_LSB +: CONTEXT_BASE_BITS];

  always_ff @(posedge clk) begin
    checked  <= !stage5_uncorrectable && stage5_entry[RID_VALID] && !stage5_entry[RID_SV] && stage5_entry[RID_PASID_EN]
                && (stage5_entry[RID_LIMIT_LSB +: PASID_BITS] == '1);
    expected <= SUM_BITS'(stage5_entry[RID_BASE_LSB +: CONTEXT_BASE_BITS]) + SUM_BITS'(stage5_fields.pasid);
    raised   <= |(stored_base & ~decoded[RID_BASE_LSB +: CONTEXT_BASE_BITS]);
    lowered  <= |(decoded[RID_BASE_LSB +: CONTEXT_BASE_BITS] & ~stored_base);
  end

  // A bank below NUM_BANKS with row x NUM_BANKS + bank equal to the sum
  // is its remainder and quotient. The product stands in for a division,
  // which the solver finds hard to compare with the lane's.
  assign {row, bank} = bank_req_addr;
  assign rebuilt     = SUM_BITS'(row) * SUM_BITS'(NUM_BANKS) + SUM_BITS'(bank);

  // ---- properties ----------------------------------------------------

  always_comb begin
    if (cycles == 4'(LATENCY + 2)) begin
      entry_decoded: assert (stage5_entry == decoded && stage5_uncorrectable == decoded_uncorrectable);
      pasid_carried: assert (stage5_fields.pasid == sent_pasid[LATENCY-1]);
      if (checked && expected < SUM_BITS'(CONTEXT_ENTRIES)) begin
        read_in_range: assert (bank_req_read && check.reason == RSN_NONE);
        bank_in_range: assert (bank < BANK_BITS'(NUM_BANKS));
        address_equal: assert (rebuilt == expected);
      end
      if (checked && expected >= SUM_BITS'(CONTEXT_ENTRIES)) begin
        range_blocked: assert (!bank_req_read && check.reason == RSN_CONTEXT_RANGE);
      end
    end
  end

  // ---- covers --------------------------------------------------------

  // A base bit raised by an error, which the correction takes off, and
  // one lowered, each at the last context address and the first beyond.
  always_comb begin
    if (cycles == 4'(LATENCY + 2) && checked) begin
      raised_last: cover (raised && expected == SUM_BITS'(CONTEXT_ENTRIES - 1));
      lowered_last: cover (lowered && expected == SUM_BITS'(CONTEXT_ENTRIES - 1));
      raised_beyond: cover (raised && expected == SUM_BITS'(CONTEXT_ENTRIES));
      lowered_beyond: cover (lowered && expected == SUM_BITS'(CONTEXT_ENTRIES));
    end
  end

endmodule
