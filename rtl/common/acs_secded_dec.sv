// ------------------------------------------------------------------
// acs_secded_dec.sv   SEC-DED (64,57) decode and correction
// ------------------------------------------------------------------

module acs_secded_dec
  import acs_pkg::*;
(
  input  logic [WORD_BITS-1:0] word,
  output logic [DATA_BITS-1:0] data,
  output logic                 corrected,
  output logic                 uncorrectable
);

  logic [5:0] syndrome;
  logic       odd_parity;

  // ---- syndrome ------------------------------------------------------

  always_comb begin
    syndrome = '0;
    for (int position = 1; position < WORD_BITS; position++) begin
      for (int bit_index = 0; bit_index < 6; bit_index++) begin
        if (((position >> bit_index) & 1) != 0) begin
          syndrome[bit_index] = syndrome[bit_index] ^ word[position];
        end
      end
    end
  end

  assign odd_parity = ^word;

  // ---- correction and data extraction --------------------------------

  always_comb begin
    int next;
    data = '0;
    next = 0;
    for (int position = 3; position < WORD_BITS; position++) begin
      if ((position & (position - 1)) != 0) begin
        data[next] = word[position] ^ (odd_parity && (syndrome == 6'(position)));
        next++;
      end
    end
  end

  assign corrected     = odd_parity;
  assign uncorrectable = !odd_parity && (syndrome != '0);

endmodule
