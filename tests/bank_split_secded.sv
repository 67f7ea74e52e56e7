// ------------------------------------------------------------------
// bank_split_secded.sv   SEC-DED decode of every single-bit error
// ------------------------------------------------------------------

module bank_split_secded
  import acs_pkg::*;
(
  input  logic [DATA_BITS-1:0] entry,
  input  logic [6:0]           error_position
);

  logic [WORD_BITS-1:0] word;
  logic [DATA_BITS-1:0] data;
  logic                 uncorrectable;

  // An error position of 64 or more leaves the word as encoded.
  always_comb begin
    word = secded_encode(entry);
    if (error_position < 7'(WORD_BITS)) begin
      word[error_position[5:0]] = ~word[error_position[5:0]];
    end
  end

  acs_secded_dec u_decode (
    .word          (word),
    .data          (data),
    .corrected     (),
    .uncorrectable (uncorrectable)
  );

  always_comb begin
    entry_restored: assert (data == entry && !uncorrectable);
  end

endmodule
