// ------------------------------------------------------------------
// bank_sram.sv   PASID-context bank with maintenance and test ports
// ------------------------------------------------------------------

module bank_sram
  import acs_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 read_enable,
  input  logic [ROW_BITS-1:0]  read_row,
  input  logic                 maint_enable,
  input  logic                 maint_write,
  input  logic [ROW_BITS-1:0]  maint_row,
  input  logic [WORD_BITS-1:0] maint_wdata,
  input  logic                 test_enable,
  input  logic                 test_write,
  input  logic [ROW_BITS-1:0]  test_addr,
  input  logic                 test_data,
  output logic [WORD_BITS-1:0] rdata,
  output logic                 test_fail
);

  logic                 test_enable_q;
  logic                 test_write_q;
  logic [ROW_BITS-1:0]  test_addr_q;
  logic                 test_data_q;
  logic                 pattern_write;
  logic                 side_enable;
  logic [ROW_BITS-1:0]  side_row;
  logic                 ram_ce;
  logic                 ram_we;
  logic [ROW_BITS-1:0]  ram_addr;
  logic [WORD_BITS-1:0] ram_wdata;
  logic                 check;
  logic                 expected;

  // ---- test port register ----------------------------------------------

  // Registered like the lanes' test inputs, so that a test read of a
  // bank reports in the same cycle as one of a RID table.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      test_enable_q <= 1'b0;
      test_write_q  <= 1'b0;
      test_addr_q   <= '0;
      test_data_q   <= 1'b0;
      pattern_write <= 1'b0;
    end else begin
      test_enable_q <= test_enable;
      test_write_q  <= test_write;
      test_addr_q   <= test_addr;
      test_data_q   <= test_data;
      pattern_write <= test_enable & test_write;
    end
  end

  // ---- macro inputs ----------------------------------------------------

  // A grant never meets a maintenance or test access, and the grant
  // address is zero without a read, so the two are merged by an OR gate
  // at the macro pins. The write data select has its own register, so
  // the test enable does not also drive 64 data muxes.
  assign side_enable = test_enable_q | maint_enable;
  assign side_row    = {ROW_BITS{side_enable}} & (test_enable_q ? test_addr_q : maint_row);

  assign ram_ce    = side_enable | read_enable;
  assign ram_we    = test_enable_q ? test_write_q : maint_enable & maint_write;
  assign ram_addr  = side_row | read_row;
  assign ram_wdata = pattern_write ? {WORD_BITS{test_data_q}} : maint_wdata;

  acs_sram_256x64 u_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (rdata)
  );

  // ---- test compare ----------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check     <= 1'b0;
      expected  <= 1'b0;
      test_fail <= 1'b0;
    end else begin
      check     <= test_enable_q & ~test_write_q;
      expected  <= test_data_q;
      test_fail <= check & (rdata != {WORD_BITS{expected}});
    end
  end

endmodule
