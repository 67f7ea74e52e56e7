// ------------------------------------------------------------------
// acs_pkg.sv   Shared sizes, field positions and codes
// ------------------------------------------------------------------

// The part is chosen at build by ACS_NUM_BANKS: 8 for the eight-bank
// part, 12 for the twelve-bank part.
`ifndef ACS_NUM_BANKS
`define ACS_NUM_BANKS 8
`endif

package acs_pkg;

  // ---- sizes ---------------------------------------------------------

  localparam int NUM_LANES     = 4;
  localparam int NUM_BANKS     = `ACS_NUM_BANKS;
  localparam int BANK_BITS     = $clog2(NUM_BANKS);
  localparam int ROW_BITS      = 8;
  localparam int CTX_ADDR_BITS = ROW_BITS + BANK_BITS;
  localparam int SLOT_BITS     = 256;
  localparam int WORD_BITS     = 64;
  localparam int DATA_BITS     = 57;
  localparam int PORT_BITS     = 9;
  localparam int NUM_MACROS    = NUM_LANES + NUM_BANKS;

  // ---- actions -------------------------------------------------------

  localparam logic [1:0] ACT_NONE     = 2'd0;
  localparam logic [1:0] ACT_FORWARD  = 2'd1;
  localparam logic [1:0] ACT_REDIRECT = 2'd2;
  localparam logic [1:0] ACT_BLOCK    = 2'd3;

  // ---- reason codes --------------------------------------------------

  localparam logic [3:0] RSN_NONE            = 4'd0;
  localparam logic [3:0] RSN_RID_RANGE       = 4'd1;
  localparam logic [3:0] RSN_RID_ECC         = 4'd2;
  localparam logic [3:0] RSN_RID_INVALID     = 4'd3;
  localparam logic [3:0] RSN_SOURCE_BUS      = 4'd4;
  localparam logic [3:0] RSN_AT_RESERVED     = 4'd5;
  localparam logic [3:0] RSN_TRANSLATED      = 4'd6;
  localparam logic [3:0] RSN_PASID_OFF       = 4'd7;
  localparam logic [3:0] RSN_PASID_LIMIT     = 4'd8;
  localparam logic [3:0] RSN_CONTEXT_RANGE   = 4'd9;
  localparam logic [3:0] RSN_CONTEXT_ECC     = 4'd10;
  localparam logic [3:0] RSN_CONTEXT_INVALID = 4'd11;
  localparam logic [3:0] RSN_DOMAIN          = 4'd12;
  localparam logic [3:0] RSN_PERMISSION      = 4'd13;
  localparam logic [3:0] RSN_EGRESS          = 4'd14;
  localparam logic [3:0] RSN_LOOPBACK        = 4'd15;

  // ---- header classes ------------------------------------------------

  localparam logic [1:0] CLS_OTHER      = 2'd0;
  localparam logic [1:0] CLS_READ       = 2'd1;
  localparam logic [1:0] CLS_WRITE      = 2'd2;
  localparam logic [1:0] CLS_ATOMIC     = 2'd3;

  // ---- maintenance operations and targets ----------------------------

  localparam logic [1:0] MOP_READ       = 2'd1;
  localparam logic [1:0] MOP_WRITE      = 2'd2;
  localparam logic [1:0] MOP_RAW_WRITE  = 2'd3;

  localparam logic [1:0] TGT_PORT       = 2'd0;
  localparam logic [1:0] TGT_RID        = 2'd1;
  localparam logic [1:0] TGT_CONTEXT    = 2'd2;
  localparam logic [1:0] TGT_STATUS     = 2'd3;

  // ---- RID context entry ---------------------------------------------

  localparam int RID_VALID        = 0;
  localparam int RID_SV           = 1;
  localparam int RID_TB           = 2;
  localparam int RID_RR           = 3;
  localparam int RID_CR           = 4;
  localparam int RID_UF           = 5;
  localparam int RID_EC           = 6;
  localparam int RID_DT           = 7;
  localparam int RID_PASID_EN     = 8;
  localparam int RID_LIMIT_LSB    = 9;
  localparam int RID_BASE_LSB     = 29;
  localparam int RID_DOMAIN_LSB   = 41;

  // ---- PASID-context entry -------------------------------------------

  localparam int CTX_VALID        = 0;
  localparam int CTX_HOST_LSB     = 1;
  localparam int CTX_READ         = 21;
  localparam int CTX_WRITE        = 22;
  localparam int CTX_EXECUTE      = 23;
  localparam int CTX_PRIVILEGED   = 24;
  localparam int CTX_EGRESS_LSB   = 25;
  localparam int CTX_DOMAIN_LSB   = 34;

  // ---- slot fields ---------------------------------------------------

  localparam int SLOT_RELAXED_ORDERING = 11;
  localparam int SLOT_OHC_A            = 16;
  localparam int SLOT_TYPE_LSB         = 24;
  localparam int SLOT_REQUESTER_LSB    = 48;
  localparam int SLOT_AT_WORD2_LSB     = 64;
  localparam int SLOT_COMPLETER_LSB    = 80;
  localparam int SLOT_AT_WORD3_LSB     = 96;
  localparam int SLOT_OHC_A_WORD3_LSB  = 96;
  localparam int SLOT_OHC_A_WORD4_LSB  = 128;
  localparam int SLOT_DEST_LSB         = 224;

  // OHC-A follows the header base, which is 3 DW for a 32-bit address
  // and 4 DW for a 64-bit one, so it is word 3 or word 4 of the slot.
  localparam int TYPE_WIDE_ADDRESS     = 5;
  localparam int OHC_A_PASID_LSB       = 0;
  localparam int OHC_A_ER              = 20;
  localparam int OHC_A_PMR             = 21;
  localparam int OHC_A_PV              = 22;

  localparam int ID_BITS               = 16;
  localparam int PASID_BITS            = 20;
  localparam int DOMAIN_BITS           = 16;
  localparam int CONTEXT_BASE_BITS     = 12;

  // ---- header types --------------------------------------------------

  // Flit-mode type codes; bit 5 selects the 64-bit address form
  localparam logic [7:0] TYPE_MRD_32      = 8'h03;
  localparam logic [7:0] TYPE_MRD_64      = 8'h20;
  localparam logic [7:0] TYPE_MRDLK_32    = 8'h01;
  localparam logic [7:0] TYPE_MRDLK_64    = 8'h21;
  localparam logic [7:0] TYPE_MWR_32      = 8'h40;
  localparam logic [7:0] TYPE_MWR_64      = 8'h60;
  localparam logic [7:0] TYPE_DMWR_32     = 8'h5B;
  localparam logic [7:0] TYPE_DMWR_64     = 8'h7B;
  localparam logic [7:0] TYPE_FETCHADD_32 = 8'h4C;
  localparam logic [7:0] TYPE_FETCHADD_64 = 8'h6C;
  localparam logic [7:0] TYPE_SWAP_32     = 8'h4D;
  localparam logic [7:0] TYPE_SWAP_64     = 8'h6D;
  localparam logic [7:0] TYPE_CAS_32      = 8'h4E;
  localparam logic [7:0] TYPE_CAS_64      = 8'h6E;
  localparam logic [7:0] TYPE_CPL         = 8'h0A;
  localparam logic [7:0] TYPE_CPLLK       = 8'h0B;
  localparam logic [7:0] TYPE_CPLD        = 8'h4A;
  localparam logic [7:0] TYPE_CPLDLK      = 8'h4B;

  typedef struct packed {
    logic [1:0] request_class;
    logic       completion;
  } header_kind_t;

  function automatic header_kind_t header_kind(input logic [7:0] header_type);
    header_kind_t kind;
    kind.request_class = CLS_OTHER;
    kind.completion    = 1'b0;
    case (header_type)
      TYPE_MRD_32, TYPE_MRD_64, TYPE_MRDLK_32, TYPE_MRDLK_64:         kind.request_class = CLS_READ;
      TYPE_MWR_32, TYPE_MWR_64, TYPE_DMWR_32, TYPE_DMWR_64:           kind.request_class = CLS_WRITE;
      TYPE_FETCHADD_32, TYPE_FETCHADD_64, TYPE_SWAP_32, TYPE_SWAP_64,
      TYPE_CAS_32, TYPE_CAS_64:                                       kind.request_class = CLS_ATOMIC;
      TYPE_CPL, TYPE_CPLLK, TYPE_CPLD, TYPE_CPLDLK:                   kind.completion    = 1'b1;
      default:                                                        ;
    endcase
    return kind;
  endfunction

  // ---- lane header fields --------------------------------------------

  // Decoded at stage 2 and carried to stage 6
  typedef struct packed {
    logic [1:0]            request_class;
    logic                  completion;
    logic [1:0]            address_type;
    logic                  pasid_present;
    logic [PASID_BITS-1:0] pasid;
    logic                  execute;
  } decode_fields_t;

  // Made at stage 6 and carried through the payload queue to stage 11
  typedef struct packed {
    logic [1:0]             request_class;
    logic                   completion;
    logic                   pasid_present;
    logic                   execute;
    logic                   direct_translated;
    logic                   request_redirect;
    logic                   completion_redirect;
    logic                   upstream_forward;
    logic                   egress_control;
    logic [DOMAIN_BITS-1:0] domain;
    logic [3:0]             reason;
  } check_fields_t;

  // Maintenance slot as it arrives at the lane
  typedef struct packed {
    logic [1:0]           op;
    logic [1:0]           target;
    logic [7:0]           index;
    logic [WORD_BITS-1:0] data;
  } maint_request_t;

  // Maintenance slot after decode at stage 2
  typedef struct packed {
    logic                 rid_read;
    logic                 rid_write;
    logic                 status_read;
    logic                 status_write;
    logic [7:0]           index;
    logic [WORD_BITS-1:0] data;
  } maint_command_t;

  // ---- identification ------------------------------------------------

  localparam logic [31:0] IDCODE_EIGHT_BANKS  = 32'h3AC5_0001;
  localparam logic [31:0] IDCODE_TWELVE_BANKS = 32'h0AC5_C001;
  localparam logic [31:0] IDCODE              = (NUM_BANKS == 12) ? IDCODE_TWELVE_BANKS : IDCODE_EIGHT_BANKS;

  // ---- bank split ----------------------------------------------------

  localparam int CONTEXT_ENTRIES = NUM_BANKS * 256;

  // Quotient and remainder of a 12-bit context address term by a bank
  // count that is not a power of two. The quotient is kept modulo 256,
  // which is exact for every context address in range.
  typedef struct packed {
    logic [ROW_BITS-1:0]  quotient;
    logic [BANK_BITS-1:0] remainder;
  } bank_split_t;

  function automatic bank_split_t bank_split(input logic [CONTEXT_BASE_BITS-1:0] value);
    bank_split_t split;
    split.quotient  = ROW_BITS'(value / CONTEXT_BASE_BITS'(NUM_BANKS));
    split.remainder = BANK_BITS'(value % CONTEXT_BASE_BITS'(NUM_BANKS));
    return split;
  endfunction

  // ---- SEC-DED (64,57) encode ----------------------------------------

  // Data bits fill the code positions that are not powers of two, in
  // ascending order; position 0 holds the overall parity.
  function automatic logic [WORD_BITS-1:0] secded_encode(input logic [DATA_BITS-1:0] data);
    logic [WORD_BITS-1:0] word;
    int unsigned          next;
    word = '0;
    next = 0;
    for (int unsigned pos = 3; pos < WORD_BITS; pos++) begin
      if ((pos & (pos - 1)) != 0) begin
        word[pos] = data[next];
        next++;
      end
    end
    for (int unsigned bit_index = 0; bit_index < 6; bit_index++) begin
      logic parity;
      parity = 1'b0;
      for (int unsigned pos = 1; pos < WORD_BITS; pos++) begin
        if (((pos >> bit_index) & 1) != 0) parity ^= word[pos];
      end
      word[1 << bit_index] = parity;
    end
    word[0] = ^word[WORD_BITS-1:1];
    return word;
  endfunction

  // ---- SEC-DED (64,57) data bits -------------------------------------

  // The data bits of a code word as stored, without correction
  function automatic logic [DATA_BITS-1:0] secded_data(input logic [WORD_BITS-1:0] word);
    logic [DATA_BITS-1:0] data;
    int unsigned          next;
    data = '0;
    next = 0;
    for (int unsigned pos = 3; pos < WORD_BITS; pos++) begin
      if ((pos & (pos - 1)) != 0) begin
        data[next] = word[pos];
        next++;
      end
    end
    return data;
  endfunction

endpackage
