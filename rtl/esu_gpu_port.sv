// ----------------------------------------------------------------------------
// esu_gpu_port.sv  GPU AXI5 subordinate with ordered response queue
// ----------------------------------------------------------------------------

module esu_gpu_port
  import esu_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              sweep_busy,

  // ------------------------------------------------------------ AXI5 write
  input  logic                              gpu_awvalid,
  output logic                              gpu_awready,
  input  logic [7:0]                        gpu_awid,
  input  logic [ADDR_W-1:0]                 gpu_awaddr,
  input  logic [7:0]                        gpu_awlen,
  input  logic [2:0]                        gpu_awsize,
  input  logic [5:0]                        gpu_awatop,
  input  logic                              gpu_wvalid,
  output logic                              gpu_wready,
  input  logic [BEAT_W-1:0]                 gpu_wdata,
  input  logic [15:0]                       gpu_wstrb,
  output logic                              gpu_bvalid,
  input  logic                              gpu_bready,
  output logic [7:0]                        gpu_bid,
  output logic [1:0]                        gpu_bresp,

  // ------------------------------------------------------------ AXI5 read
  input  logic                              gpu_arvalid,
  output logic                              gpu_arready,
  input  logic [7:0]                        gpu_arid,
  input  logic [ADDR_W-1:0]                 gpu_araddr,
  input  logic [7:0]                        gpu_arlen,
  input  logic [2:0]                        gpu_arsize,
  output logic                              gpu_rvalid,
  input  logic                              gpu_rready,
  output logic [7:0]                        gpu_rid,
  output logic [BEAT_W-1:0]                 gpu_rdata,
  output logic [1:0]                        gpu_rresp,
  output logic                              gpu_rlast,

  // ------------------------------------------------------------ bank requests
  output logic [NUM_BANKS-1:0]              req_valid,
  output op_e                               req_op,
  output logic [ADDR_W-1:0]                 req_addr,
  output logic [BEAT_W-1:0]                 req_data,
  output logic [15:0]                       req_strb,
  output logic [3:0]                        req_tag,
  input  logic [NUM_BANKS-1:0]              req_credit,

  // ------------------------------------------------------------ bank responses
  input  logic [NUM_BANKS-1:0]              rsp_valid,
  input  logic [3:0]                        rsp_tag [NUM_BANKS],
  input  logic [BEAT_W-1:0]                 rsp_data [NUM_BANKS],

  // ------------------------------------------------------------ events
  output logic                              atomic_ok,
  output logic                              access_ok,
  output logic                              gpu_error,
  output logic [ADDR_W-1:0]                 error_addr,
  output logic [7:0]                        error_id
);

  localparam int BANK_BITS   = $clog2(NUM_BANKS);
  localparam int QUEUE_DEPTH = 16;
  localparam int CREDITS     = 4;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // ------------------------------------------------------------ declarations
  logic                        sweep_seen;
  logic                        offer;
  logic                        read_turn;
  logic                        drain;
  logic [7:0]                  drain_count;
  logic                        drain_last;
  logic                        drain_next;

  logic                        write_pair;
  logic                        write_accept;
  logic                        read_accept;
  logic                        accept;

  logic                        ingress_valid;
  logic                        ingress_write;
  logic [7:0]                  ingress_id;
  logic [ADDR_W-1:0]           ingress_addr;
  logic [7:0]                  ingress_len;
  logic [2:0]                  ingress_size;
  logic [5:0]                  ingress_atop;
  logic [BEAT_W-1:0]           ingress_data;
  logic [15:0]                 ingress_strb;
  logic [3:0]                  ingress_tag;
  logic [BANK_BITS-1:0]        ingress_bank;

  logic                        size_legal;
  logic                        aligned;
  logic                        plain_legal;
  logic                        atomic;
  logic                        store_or_load;
  logic                        atomic_swap;
  logic                        atomic_compare;
  logic                        atop_legal;
  logic                        atomic_shape_legal;
  logic                        ingress_error;
  logic                        ingress_move;
  logic                        dispatch;
  op_e                         ingress_op;
  logic [15:0]                 container;
  logic                        swap_lanes;

  logic [2:0]                  credit      [NUM_BANKS];
  logic [2:0]                  credit_next [NUM_BANKS];
  logic [NUM_BANKS-1:0]        credit_ok;
  logic [NUM_BANKS-1:0]        credit_ok_next;

  logic                        ingress_valid_next;
  logic [BANK_BITS-1:0]        ingress_bank_next;
  logic [4:0]                  count;
  logic [4:0]                  count_next;
  logic [3:0]                  alloc_ptr;
  logic [3:0]                  head_ptr;

  logic [QUEUE_DEPTH-1:0]      entry_done;
  logic [QUEUE_DEPTH-1:0]      entry_has_b;
  logic [QUEUE_DEPTH-1:0]      entry_has_r;
  logic [QUEUE_DEPTH-1:0]      entry_error;
  logic [QUEUE_DEPTH-1:0]      entry_atomic;
  logic [7:0]                  entry_id    [QUEUE_DEPTH];
  logic [7:0]                  entry_beats [QUEUE_DEPTH];
  logic [BEAT_W-1:0]           entry_data  [QUEUE_DEPTH];

  logic [QUEUE_DEPTH-1:0]      rsp_hit;
  logic [BEAT_W-1:0]           rsp_merged  [QUEUE_DEPTH];

  logic                        output_free;
  logic                        load;
  logic                        retire;
  logic [7:0]                  beats_left;
  logic [7:0]                  response_id;
  logic                        response_error;

  // ------------------------------------------------------------ sweep
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_seen <= 1'b1;
    end else begin
      sweep_seen <= sweep_busy;
    end
  end

  // ------------------------------------------------------------ acceptance
  // AW and the first W beat are taken together, so the ready of each channel
  // follows the valid of the other. These are the only input-to-output paths.
  assign write_pair   = gpu_awvalid & gpu_wvalid;
  assign write_accept = offer & write_pair & (!gpu_arvalid | !read_turn);
  assign read_accept  = offer & gpu_arvalid & (!write_pair | read_turn);
  assign accept       = write_accept | read_accept;

  assign gpu_awready  = offer & gpu_wvalid & (!gpu_arvalid | !read_turn);
  assign gpu_wready   = drain | (offer & gpu_awvalid & (!gpu_arvalid | !read_turn));
  assign gpu_arready  = offer & (!write_pair | read_turn);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_turn <= 1'b0;
    end else if (write_accept) begin
      read_turn <= 1'b1;
    end else if (read_accept) begin
      read_turn <= 1'b0;
    end
  end

  // ------------------------------------------------------------ burst drain
  // An erroneous write of more than one beat keeps wready high until its
  // remaining awlen beats are taken. Nothing else is accepted meanwhile.
  assign drain_last = drain & gpu_wvalid & (drain_count == 8'd1);
  assign drain_next = (write_accept & (gpu_awlen != 8'd0)) | (drain & !drain_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain <= 1'b0;
    end else begin
      drain <= drain_next;
    end
  end

  always_ff @(posedge clk) begin
    if (write_accept) begin
      drain_count <= gpu_awlen;
    end else if (drain && gpu_wvalid) begin
      drain_count <= drain_count - 8'd1;
    end
  end

  // ------------------------------------------------------------ ingress register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingress_valid <= 1'b0;
    end else begin
      ingress_valid <= ingress_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (write_accept) begin
      ingress_write <= 1'b1;
      ingress_id    <= gpu_awid;
      ingress_addr  <= gpu_awaddr;
      ingress_len   <= gpu_awlen;
      ingress_size  <= gpu_awsize;
      ingress_atop  <= gpu_awatop;
      ingress_data  <= gpu_wdata;
      ingress_strb  <= gpu_wstrb;
      ingress_tag   <= alloc_ptr;
    end else if (read_accept) begin
      ingress_write <= 1'b0;
      ingress_id    <= gpu_arid;
      ingress_addr  <= gpu_araddr;
      ingress_len   <= gpu_arlen;
      ingress_size  <= gpu_arsize;
      ingress_atop  <= 6'd0;
      ingress_tag   <= alloc_ptr;
    end
  end

  assign ingress_bank = ingress_addr[6 +: BANK_BITS];

  // ------------------------------------------------------------ request checks
  assign size_legal = ingress_size <= 3'd4;

  always_comb begin
    aligned = 1'b1;
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      if (ingress_size > 3'(bit_index)) begin
        aligned = aligned & !ingress_addr[bit_index];
      end
    end
  end

  assign plain_legal        = (ingress_len == 8'd0) & size_legal & aligned;
  assign atomic             = ingress_atop != 6'd0;
  assign store_or_load      = ingress_atop[5] ^ ingress_atop[4];
  assign atomic_swap        = ingress_atop == 6'b110000;
  assign atomic_compare     = ingress_atop == 6'b110001;
  assign atop_legal         = (store_or_load & !ingress_atop[3] & (ingress_atop[2:0] != 3'b010)) | atomic_swap | atomic_compare;
  assign atomic_shape_legal = (ingress_len == 8'd0) & (ingress_addr[2:0] == 3'd0) & (ingress_size == (atomic_compare ? 3'd4 : 3'd3));
  assign ingress_error      = atomic ? !(atop_legal & atomic_shape_legal) : !plain_legal;

  // ------------------------------------------------------------ opcode
  always_comb begin
    ingress_op = OP_READ;
    if (ingress_write) begin
      ingress_op = OP_WRITE;
      if (atomic_swap) begin
        ingress_op = OP_SWAP;
      end else if (atomic_compare) begin
        ingress_op = OP_CMP;
      end else if (atomic) begin
        case (ingress_atop[2:0])
          3'b000:  ingress_op = OP_ADD;
          3'b001:  ingress_op = OP_CLR;
          3'b011:  ingress_op = OP_SET;
          3'b100:  ingress_op = OP_SMAX;
          3'b101:  ingress_op = OP_SMIN;
          3'b110:  ingress_op = OP_UMAX;
          default: ingress_op = OP_UMIN;
        endcase
      end
    end
  end

  // ------------------------------------------------------------ byte lanes
  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      container[lane] = 1'b1;
      for (int bit_index = 0; bit_index < 4; bit_index++) begin
        if (ingress_size <= 3'(bit_index)) begin
          container[lane] = container[lane] & (ingress_addr[bit_index] == 1'(lane >> bit_index));
        end
      end
    end
  end

  // The bank takes the operand (or the swap value of a compare) in the low
  // lane and the compare value in the high lane.
  assign swap_lanes = atomic & (ingress_addr[3] ^ atomic_compare);

  // ------------------------------------------------------------ credits
  assign ingress_move = ingress_valid & (ingress_error ? (!drain | drain_last) : credit_ok[ingress_bank]);
  assign dispatch     = ingress_move & !ingress_error;

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_credit
    always_comb begin
      credit_next[bank] = credit[bank];
      if (dispatch && ingress_bank == BANK_BITS'(bank)) begin
        credit_next[bank] = credit_next[bank] - 3'd1;
      end
      if (req_credit[bank]) begin
        credit_next[bank] = credit_next[bank] + 3'd1;
      end
    end

    assign credit_ok[bank]      = credit[bank] != 3'd0;
    assign credit_ok_next[bank] = credit_next[bank] != 3'd0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[bank] <= 3'(CREDITS);
      end else begin
        credit[bank] <= credit_next[bank];
      end
    end
  end

  // ------------------------------------------------------------ offer
  // The next cycle may accept only if the ingress register will then be free
  // or certain to pass its request on, that is when its bank has a credit.
  assign ingress_valid_next = accept | (ingress_valid & !ingress_move);
  assign count_next         = count + 5'(accept) - 5'(retire);

  always_comb begin
    ingress_bank_next = ingress_bank;
    if (write_accept) begin
      ingress_bank_next = gpu_awaddr[6 +: BANK_BITS];
    end else if (read_accept) begin
      ingress_bank_next = gpu_araddr[6 +: BANK_BITS];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer <= 1'b0;
    end else begin
      offer <= !sweep_seen & !drain_next & (count_next != 5'(QUEUE_DEPTH)) & (!ingress_valid_next | credit_ok_next[ingress_bank_next]);
    end
  end

  // ------------------------------------------------------------ dispatch register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= '0;
    end else begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        req_valid[bank] <= dispatch & (ingress_bank == BANK_BITS'(bank));
      end
    end
  end

  always_ff @(posedge clk) begin
    req_op   <= ingress_op;
    req_addr <= ingress_addr;
    req_data <= swap_lanes ? {ingress_data[63:0], ingress_data[127:64]} : ingress_data;
    req_strb <= ingress_strb & container;
    req_tag  <= ingress_tag;
  end

  // ------------------------------------------------------------ queue pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count     <= 5'd0;
      alloc_ptr <= 4'd0;
      head_ptr  <= 4'd0;
    end else begin
      count     <= count_next;
      alloc_ptr <= alloc_ptr + 4'(accept);
      head_ptr  <= head_ptr + 4'(load);
    end
  end

  // ------------------------------------------------------------ queue entries
  // Each entry is filled from the bank response that carries its tag. Every
  // bank can deliver a response in the same cycle.
  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
    always_comb begin
      rsp_hit[entry]    = 1'b0;
      rsp_merged[entry] = '0;
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        if (rsp_valid[bank] && rsp_tag[bank] == 4'(entry)) begin
          rsp_hit[entry]    = 1'b1;
          rsp_merged[entry] = rsp_merged[entry] | rsp_data[bank];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_done[entry] <= 1'b0;
      end else if (load && head_ptr == 4'(entry)) begin
        entry_done[entry] <= 1'b0;
      end else if (rsp_hit[entry]) begin
        entry_done[entry] <= 1'b1;
      end else if (ingress_move && ingress_tag == 4'(entry)) begin
        entry_done[entry] <= ingress_error;
      end
    end

    always_ff @(posedge clk) begin
      if (ingress_move && ingress_tag == 4'(entry)) begin
        entry_has_b[entry]  <= ingress_write;
        entry_has_r[entry]  <= !ingress_write | ingress_atop[5];
        entry_error[entry]  <= ingress_error;
        entry_atomic[entry] <= atomic;
        entry_id[entry]     <= ingress_id;
        entry_beats[entry]  <= ingress_write ? 8'd0 : ingress_len;
      end
    end

    always_ff @(posedge clk) begin
      if (rsp_hit[entry]) begin
        entry_data[entry] <= rsp_merged[entry];
      end
    end
  end

  // ------------------------------------------------------------ response output
  // One entry is presented at a time, with B and R of an atomic together.
  // The entry retires when the last of its transfers is taken.
  assign output_free = (!gpu_bvalid | gpu_bready) & (!gpu_rvalid | (gpu_rready & gpu_rlast));
  assign load        = entry_done[head_ptr] & output_free;
  assign retire      = (gpu_bvalid | gpu_rvalid) & output_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gpu_bvalid <= 1'b0;
      gpu_rvalid <= 1'b0;
    end else if (load) begin
      gpu_bvalid <= entry_has_b[head_ptr];
      gpu_rvalid <= entry_has_r[head_ptr];
    end else begin
      if (gpu_bready) begin
        gpu_bvalid <= 1'b0;
      end
      if (gpu_rready && gpu_rlast) begin
        gpu_rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_error <= 1'b0;
      gpu_rlast      <= 1'b0;
    end else if (load) begin
      response_error <= entry_error[head_ptr];
      gpu_rlast      <= entry_beats[head_ptr] == 8'd0;
    end else if (gpu_rvalid && gpu_rready) begin
      gpu_rlast      <= beats_left == 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      response_id <= entry_id[head_ptr];
      gpu_rdata   <= entry_error[head_ptr] ? '0 : entry_data[head_ptr];
      beats_left  <= entry_beats[head_ptr];
    end else if (gpu_rvalid && gpu_rready) begin
      beats_left  <= beats_left - 8'd1;
    end
  end

  assign gpu_bid   = response_id;
  assign gpu_rid   = response_id;
  assign gpu_bresp = response_error ? RESP_SLVERR : RESP_OKAY;
  assign gpu_rresp = response_error ? RESP_SLVERR : RESP_OKAY;

  // ------------------------------------------------------------ events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      atomic_ok <= 1'b0;
      access_ok <= 1'b0;
      gpu_error <= 1'b0;
    end else begin
      atomic_ok <= load & !entry_error[head_ptr] & entry_atomic[head_ptr];
      access_ok <= load & !entry_error[head_ptr] & !entry_atomic[head_ptr];
      gpu_error <= ingress_move & ingress_error;
    end
  end

  always_ff @(posedge clk) begin
    if (ingress_move) begin
      error_addr <= ingress_addr;
      error_id   <= ingress_id;
    end
  end

endmodule
