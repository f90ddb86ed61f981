// ----------------------------------------------------------------------------
// esu_csr.sv  AXI4-Lite registers, counters and error capture
// ----------------------------------------------------------------------------

module esu_csr
  import esu_pkg::*;
#(
  parameter int NUM_BANKS = 4
) (
  input  logic               clk,
  input  logic               reg_clk,
  input  logic               csr_reset_n,
  input  logic               core_reset_n,

  // ------------------------------------------------------------ AXI4-Lite
  input  logic               csr_awvalid,
  output logic               csr_awready,
  input  logic [11:0]        csr_awaddr,
  input  logic               csr_wvalid,
  output logic               csr_wready,
  input  logic [31:0]        csr_wdata,
  input  logic [3:0]         csr_wstrb,
  output logic               csr_bvalid,
  input  logic               csr_bready,
  output logic [1:0]         csr_bresp,
  input  logic               csr_arvalid,
  output logic               csr_arready,
  input  logic [11:0]        csr_araddr,
  output logic               csr_rvalid,
  input  logic               csr_rready,
  output logic [31:0]        csr_rdata,
  output logic [1:0]         csr_rresp,

  // ------------------------------------------------------------ events
  input  logic               atomic_ok,
  input  logic               access_ok,
  input  logic               wake_taken,
  input  logic               stash_sent,
  input  logic               miss,
  input  logic               evict,
  input  logic               gpu_error,
  input  logic [ADDR_W-1:0]  gpu_error_addr,
  input  logic [7:0]         gpu_error_id,
  input  logic               mem_error,
  input  logic [2:0]         mem_error_bank,
  input  logic [LINE_W-1:0]  mem_error_line,

  // ------------------------------------------------------------ status
  input  logic               sweep_busy,
  input  logic [4:0]         entries_used,
  input  logic [3:0]         slots_used
);

  localparam int NUM_COUNTERS = 8;

  localparam logic [1:0]  RESP_OKAY   = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;

  localparam logic [31:0] ID_VALUE     = 32'h4553_0100;
  localparam logic [31:0] CONFIG_VALUE = {12'd0, 4'd7, 3'd0, 5'd16, 4'd0, 4'(NUM_BANKS)};

  // ------------------------------------------------------------ word offsets
  localparam logic [9:0] WORD_ID            = 10'h000;
  localparam logic [9:0] WORD_CONFIG        = 10'h001;
  localparam logic [9:0] WORD_STATUS        = 10'h002;
  localparam logic [9:0] WORD_CTRL          = 10'h003;
  localparam logic [9:0] WORD_SCRATCH       = 10'h004;
  localparam logic [9:0] WORD_COUNTER_FIRST = 10'h008;
  localparam logic [9:0] WORD_COUNTER_LAST  = 10'h00F;
  localparam logic [9:0] WORD_ERROR_ADDR_LO = 10'h010;
  localparam logic [9:0] WORD_ERROR_ADDR_HI = 10'h011;
  localparam logic [9:0] WORD_ERROR_INFO    = 10'h012;

  // ------------------------------------------------------------ declarations
  logic                     offer;
  logic                     offer_write;
  logic                     offer_read;
  logic                     offer_next;
  logic                     read_turn;
  logic                     read_turn_next;
  logic                     write_pair;
  logic                     read_pick;
  logic                     write_accept;
  logic                     read_accept;
  logic                     write_pending;
  logic                     read_pending;
  logic                     bvalid_held;
  logic                     rvalid_held;

  logic [9:0]               write_word;
  logic [31:0]              write_data;
  logic [3:0]               write_strobe;
  logic [9:0]               read_word;
  logic                     write_mapped;
  logic                     read_mapped;
  logic [31:0]              read_value;

  logic                     count_enable;
  logic [31:0]              scratch;
  logic                     clear_counters;
  logic                     clear_error;

  logic                     core_csr_reset_n;
  logic                     clear_counters_seen;
  logic                     clear_error_seen;
  logic                     clear_error_pulse;
  logic [NUM_COUNTERS-1:0]  counter_clear;

  logic [NUM_COUNTERS-1:0]  event_pulse;
  logic [NUM_COUNTERS-1:0]  count_step;
  logic [31:0]              counter [NUM_COUNTERS];

  logic                     error_valid;
  logic                     error_source;
  logic [ADDR_W-1:0]        error_addr;
  logic [7:0]               error_info;
  logic                     error_event;

  logic                     core_busy;
  logic [31:0]              status_value;

  // ------------------------------------------------------------ handshake
  // AW and W are taken together, and one access is in flight at a time.
  // When a write and a read are both offered, they take turns.
  assign write_pair   = csr_awvalid & csr_wvalid;
  assign read_pick    = csr_arvalid & (!write_pair | read_turn);
  assign write_accept = offer & write_pair & !read_pick;
  assign read_accept  = offer & read_pick;

  // The offer is kept split by turn, so each ready is one complex gate from
  // registers and the valids of the other channels.
  assign offer        = offer_write | offer_read;
  assign csr_awready  = csr_wvalid & (offer_write | (offer_read & !csr_arvalid));
  assign csr_wready   = csr_awvalid & (offer_write | (offer_read & !csr_arvalid));
  assign csr_arready  = offer_read | (offer_write & !write_pair);

  // An accepted access is carried out on the next reg_clk edge, from
  // registered address and data, and its response is then raised.
  assign bvalid_held = csr_bvalid & !csr_bready;
  assign rvalid_held = csr_rvalid & !csr_rready;

  assign offer_next     = core_reset_n & !write_accept & !read_accept & !write_pending & !read_pending & !bvalid_held & !rvalid_held;
  assign read_turn_next = write_accept | (read_turn & !read_accept);

  always_ff @(posedge reg_clk) begin
    if (!csr_reset_n) begin
      offer_write   <= 1'b0;
      offer_read    <= 1'b0;
      read_turn     <= 1'b0;
      write_pending <= 1'b0;
      read_pending  <= 1'b0;
      csr_bvalid    <= 1'b0;
      csr_rvalid    <= 1'b0;
    end else begin
      offer_write   <= offer_next & !read_turn_next;
      offer_read    <= offer_next & read_turn_next;
      read_turn     <= read_turn_next;
      write_pending <= write_accept;
      read_pending  <= read_accept;
      csr_bvalid    <= write_pending | bvalid_held;
      csr_rvalid    <= read_pending | rvalid_held;
    end
  end

  // ------------------------------------------------------------ request registers
  // Address and data are taken in every cycle that offers, so no input
  // reaches the register enables.
  always_ff @(posedge reg_clk) begin
    if (offer) begin
      write_word   <= csr_awaddr[11:2];
      write_data   <= csr_wdata;
      write_strobe <= csr_wstrb;
      read_word    <= csr_araddr[11:2];
    end
  end

  // ------------------------------------------------------------ address decode
  assign write_mapped = (write_word <= WORD_SCRATCH) | ((write_word >= WORD_COUNTER_FIRST) & (write_word <= WORD_ERROR_INFO));
  assign read_mapped  = (read_word <= WORD_SCRATCH) | ((read_word >= WORD_COUNTER_FIRST) & (read_word <= WORD_ERROR_INFO));

  // ------------------------------------------------------------ write responses
  always_ff @(posedge reg_clk) begin
    if (!csr_reset_n) begin
      csr_bresp <= RESP_OKAY;
    end else if (write_pending) begin
      csr_bresp <= write_mapped ? RESP_OKAY : RESP_SLVERR;
    end
  end

  // ------------------------------------------------------------ control registers
  always_ff @(posedge reg_clk) begin
    if (!csr_reset_n) begin
      count_enable   <= 1'b1;
      scratch        <= 32'd0;
      clear_counters <= 1'b0;
      clear_error    <= 1'b0;
    end else begin
      clear_counters <= 1'b0;
      clear_error    <= 1'b0;
      if (write_pending && write_word == WORD_CTRL && write_strobe[0]) begin
        count_enable   <= write_data[0];
        clear_counters <= write_data[1];
      end
      if (write_pending && write_word == WORD_SCRATCH) begin
        for (int byte_index = 0; byte_index < 4; byte_index++) begin
          if (write_strobe[byte_index]) begin
            scratch[8*byte_index +: 8] <= write_data[8*byte_index +: 8];
          end
        end
      end
      if (write_pending && write_word == WORD_ERROR_INFO && write_strobe[0]) begin
        clear_error <= write_data[0];
      end
    end
  end

  // ------------------------------------------------------------ clear pulses
  // A clear request stays high for one reg_clk period, which is two core
  // cycles. It is cut to one core cycle so that an error captured in the
  // second cycle is not lost. The register reset and the counter clear are
  // registered again in the core domain before they fan out.
  always_ff @(posedge clk) begin
    core_csr_reset_n <= csr_reset_n;
  end

  always_ff @(posedge clk) begin
    if (!core_csr_reset_n) begin
      clear_counters_seen <= 1'b0;
      clear_error_seen    <= 1'b0;
    end else begin
      clear_counters_seen <= clear_counters;
      clear_error_seen    <= clear_error;
    end
  end

  assign clear_error_pulse = clear_error & !clear_error_seen;

  always_ff @(posedge clk) begin
    counter_clear <= {NUM_COUNTERS{!core_csr_reset_n | (clear_counters & !clear_counters_seen)}};
  end

  // ------------------------------------------------------------ counters
  assign event_pulse[0] = atomic_ok;
  assign event_pulse[1] = access_ok;
  assign event_pulse[2] = wake_taken;
  assign event_pulse[3] = stash_sent;
  assign event_pulse[4] = miss;
  assign event_pulse[5] = evict;
  assign event_pulse[6] = gpu_error;
  assign event_pulse[7] = mem_error;

  // Events are registered once before they count, and each counter
  // increments in two halves. The upper half steps when the lower one wraps,
  // which keeps the carry chain to 16 bits.
  always_ff @(posedge clk) begin
    count_step <= {NUM_COUNTERS{count_enable}} & event_pulse;
  end

  for (genvar index = 0; index < NUM_COUNTERS; index++) begin : g_counter
    always_ff @(posedge clk) begin
      if (counter_clear[index]) begin
        counter[index] <= 32'd0;
      end else if (count_step[index]) begin
        counter[index][15:0] <= counter[index][15:0] + 16'd1;
        if (&counter[index][15:0]) begin
          counter[index][31:16] <= counter[index][31:16] + 16'd1;
        end
      end
    end
  end

  // ------------------------------------------------------------ error capture
  // A new error wins over a clear in the same cycle, so it is never lost.
  assign error_event = gpu_error | mem_error;

  always_ff @(posedge clk) begin
    if (!core_csr_reset_n) begin
      error_valid <= 1'b0;
    end else if (error_event && (!error_valid || clear_error_pulse)) begin
      error_valid <= 1'b1;
    end else if (clear_error_pulse) begin
      error_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_csr_reset_n) begin
      error_source <= 1'b0;
      error_addr   <= '0;
      error_info   <= 8'd0;
    end else if (error_event && (!error_valid || clear_error_pulse)) begin
      if (gpu_error) begin
        error_source <= 1'b0;
        error_addr   <= gpu_error_addr;
        error_info   <= gpu_error_id;
      end else begin
        error_source <= 1'b1;
        error_addr   <= {mem_error_line, 6'd0};
        error_info   <= {5'd0, mem_error_bank};
      end
    end
  end

  // ------------------------------------------------------------ status
  assign core_busy    = sweep_busy | !core_reset_n;
  assign status_value = {12'd0, slots_used, 3'd0, entries_used, 7'd0, core_busy};

  // ------------------------------------------------------------ read data
  always_comb begin
    read_value = 32'd0;
    case (read_word)
      WORD_ID:            read_value = ID_VALUE;
      WORD_CONFIG:        read_value = CONFIG_VALUE;
      WORD_STATUS:        read_value = status_value;
      WORD_CTRL:          read_value = {31'd0, count_enable};
      WORD_SCRATCH:       read_value = scratch;
      WORD_ERROR_ADDR_LO: read_value = error_addr[31:0];
      WORD_ERROR_ADDR_HI: read_value = {16'd0, error_addr[47:32]};
      WORD_ERROR_INFO:    read_value = {16'd0, error_info, 6'd0, error_source, error_valid};
      default: begin
        if (read_word >= WORD_COUNTER_FIRST && read_word <= WORD_COUNTER_LAST) begin
          read_value = counter[read_word[2:0]];
        end
      end
    endcase
  end

  always_ff @(posedge reg_clk) begin
    if (!csr_reset_n) begin
      csr_rdata <= 32'd0;
      csr_rresp <= RESP_OKAY;
    end else if (read_pending) begin
      csr_rdata <= read_value;
      csr_rresp <= read_mapped ? RESP_OKAY : RESP_SLVERR;
    end
  end

endmodule
