// ----------------------------------------------------------------------------
// esu_pkg.sv  Shared codes, widths and address fields
// ----------------------------------------------------------------------------

package esu_pkg;

  // ------------------------------------------------------------ widths
  localparam int ADDR_W      = 48;
  localparam int LINE_W      = 42;
  localparam int MASK_W      = 16;
  localparam int WORD_W      = 64;
  localparam int HALF_W      = 256;
  localparam int LINE_DATA_W = 512;
  localparam int BEAT_W      = 128;
  localparam int SET_BITS    = 6;
  localparam int WAY_BITS    = 2;
  localparam int NUM_WAYS    = 4;
  localparam int NUM_SETS    = 64;
  localparam int TAG_MAX_W   = 34;
  localparam int OP_W        = 4;
  localparam int COND_W      = 3;

  // ------------------------------------------------------------ request codes
  typedef enum logic [3:0] {
    OP_READ  = 4'd0,
    OP_WRITE = 4'd1,
    OP_ADD   = 4'd2,
    OP_CLR   = 4'd3,
    OP_SET   = 4'd4,
    OP_SWAP  = 4'd5,
    OP_CMP   = 4'd6,
    OP_SMAX  = 4'd7,
    OP_SMIN  = 4'd8,
    OP_UMAX  = 4'd9,
    OP_UMIN  = 4'd10
  } op_e;

  // ------------------------------------------------------------ wait conditions
  typedef enum logic [2:0] {
    COND_EQ  = 3'd0,
    COND_NE  = 3'd1,
    COND_UGE = 3'd2,
    COND_ULT = 3'd3,
    COND_SGE = 3'd4,
    COND_SLT = 3'd5
  } cond_e;

  // ------------------------------------------------------------ address fields
  // Each helper returns one field, so the other address bits are unused here.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic int bank_bits(input int num_banks);
    return $clog2(num_banks);
  endfunction

  function automatic logic [LINE_W-1:0] addr_line(input logic [ADDR_W-1:0] addr);
    return addr[ADDR_W-1:6];
  endfunction

  function automatic logic [2:0] addr_word(input logic [ADDR_W-1:0] addr);
    return addr[5:3];
  endfunction

  function automatic logic addr_half(input logic [ADDR_W-1:0] addr);
    return addr[5];
  endfunction

  function automatic logic [1:0] addr_beat(input logic [ADDR_W-1:0] addr);
    return addr[5:4];
  endfunction

  // Fields of a line address (byte address bits 47:6)
  function automatic logic [2:0] line_bank(input logic [LINE_W-1:0] line, input int num_banks);
    logic [2:0] bank;
    bank = 3'd0;
    for (int i = 0; i < 3; i++) begin
      if (i < $clog2(num_banks)) begin
        bank[i] = line[i];
      end
    end
    return bank;
  endfunction

  function automatic logic [SET_BITS-1:0] line_set(input logic [LINE_W-1:0] line, input int num_banks);
    return line[$clog2(num_banks) +: SET_BITS];
  endfunction

  function automatic logic [TAG_MAX_W-1:0] line_tag(input logic [LINE_W-1:0] line, input int num_banks);
    return TAG_MAX_W'(line >> ($clog2(num_banks) + SET_BITS));
  endfunction

  function automatic logic [LINE_W-1:0] line_join(input logic [TAG_MAX_W-1:0] tag, input logic [SET_BITS-1:0] set,
                                                  input int bank, input int num_banks);
    logic [LINE_W-1:0] line;
    line = (LINE_W'(tag) << ($clog2(num_banks) + SET_BITS)) | (LINE_W'(set) << $clog2(num_banks)) | LINE_W'(bank);
    return line;
  endfunction

  // Fields of a byte address
  function automatic logic [2:0] addr_bank(input logic [ADDR_W-1:0] addr, input int num_banks);
    return line_bank(addr_line(addr), num_banks);
  endfunction

  function automatic logic [SET_BITS-1:0] addr_set(input logic [ADDR_W-1:0] addr, input int num_banks);
    return line_set(addr_line(addr), num_banks);
  endfunction

  function automatic logic [TAG_MAX_W-1:0] addr_tag(input logic [ADDR_W-1:0] addr, input int num_banks);
    return line_tag(addr_line(addr), num_banks);
  endfunction

  /* verilator lint_on UNUSEDSIGNAL */

endpackage
