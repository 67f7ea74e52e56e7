// ------------------------------------------------------------------
// power_ram_output.sv   SRAM read data while idle, as in two states
// ------------------------------------------------------------------

`timescale 1ns/1ps

module power_ram_output;

  // The model sets its read data to x in every cycle without a read.
  // Four states count no toggle on an x, while a two-state run, such
  // as sign-off's power run, holds one value drawn for each instance.
  // Here the x becomes this instance's drawn word as soon as it
  // appears, which brings the top's combinational power from 4.4 to
  // sign-off's 5.1 mW on release 2.0.
  logic [63:0] idle_word;

  initial idle_word = {$urandom, $urandom};

  always @(fakeram_256x64.rd_out) begin
    if ($isunknown(fakeram_256x64.rd_out))
      fakeram_256x64.rd_out = idle_word;
  end

endmodule
