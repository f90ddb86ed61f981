// ----------------------------------------------------------------------------
// esu_gpu_port.sv  GPU AXI5 subordinate with ordered response queue
// ----------------------------------------------------------------------------

module esu_gpu_port
  import esu_pkg::*;
#(
  parameter int NUM_BANKS = 4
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
  logic                        offer_write;
  logic                        offer_read;
  logic                        offer_next;
  logic                        read_turn_next;
  logic                        read_turn;
  logic                        drain;
  logic [7:0]                  drain_count;
  logic                        drain_last;
  logic                        drain_next;

  logic                        write_pair;
  logic                        write_accept;
  logic                        read_accept;
  logic                        read_pick;
  logic                        accept;

  logic                        ingress_valid;
  logic                        ingress_write;
  logic [7:0]                  write_id;
  logic [ADDR_W-1:0]           write_addr;
  logic [7:0]                  write_len;
  logic [2:0]                  write_size;
  logic [5:0]                  write_atop;
  logic [7:0]                  read_id;
  logic [ADDR_W-1:0]           read_addr;
  logic [7:0]                  read_len;
  logic [2:0]                  read_size;
  logic [7:0]                  ingress_id;
  logic [ADDR_W-1:0]           ingress_addr;
  logic [7:0]                  ingress_len;
  logic [2:0]                  ingress_size;
  logic [5:0]                  ingress_atop;
  logic [BEAT_W-1:0]           ingress_data;
  logic [15:0]                 ingress_strb;
  logic [3:0]                  ingress_tag;
  logic [BANK_BITS-1:0]        ingress_bank;

  logic                        atomic;
  logic                        atomic_swap;
  logic                        atomic_compare;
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
  logic [NUM_BANKS-1:0]        ok_if_sent;
  logic [NUM_BANKS-1:0]        ok_if_kept;
  logic [NUM_BANKS-1:0]        sent;

  logic                        ingress_valid_next;
  logic                        ingress_stays;
  logic                        drain_stays;
  logic [BANK_BITS-1:0]        write_bank;
  logic [BANK_BITS-1:0]        read_bank;
  logic                        offer_if_write;
  logic                        offer_if_read;
  logic                        offer_if_idle;
  logic [4:0]                  count;
  logic [4:0]                  count_down;
  logic [4:0]                  count_up;
  logic                        room_if_accept;
  logic                        room_if_idle;
  logic [3:0]                  alloc_ptr;
  logic [QUEUE_DEPTH-1:0]      head;
  logic [3:0]                  head_index;
  logic [QUEUE_DEPTH-1:0]      head_after;
  logic                        head_done;
  logic                        done_at_head;
  logic                        done_after_head;

  logic [QUEUE_DEPTH-1:0]      entry_done;
  logic [QUEUE_DEPTH-1:0]      entry_has_b;
  logic [QUEUE_DEPTH-1:0]      entry_has_r;
  logic [QUEUE_DEPTH-1:0]      entry_error;
  logic [QUEUE_DEPTH-1:0]      entry_atomic;
  logic [7:0]                  entry_id    [QUEUE_DEPTH];
  logic [BEAT_W-1:0]           entry_data  [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0]      entry_fill;
  logic [QUEUE_DEPTH-1:0]      done_next;

  logic [QUEUE_DEPTH-1:0]      rsp_hit;
  logic [BEAT_W-1:0]           rsp_merged  [QUEUE_DEPTH];

  logic                        head_has_b;
  logic                        head_has_r;
  logic                        head_error;
  logic                        head_atomic;
  logic [7:0]                  head_id;
  logic [BEAT_W-1:0]           head_data;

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
  assign read_pick    = gpu_arvalid & (!write_pair | read_turn);
  assign write_accept = offer & write_pair & !read_pick;
  assign read_accept  = offer & read_pick;
  assign accept       = offer & (write_pair | gpu_arvalid);

  // The offer is kept split by turn, so each ready is one complex gate from
  // registers and the valids of the other channels.
  assign offer       = offer_write | offer_read;
  assign gpu_awready = gpu_wvalid & (offer_write | (offer_read & !gpu_arvalid));
  assign gpu_wready  = drain | (gpu_awvalid & (offer_write | (offer_read & !gpu_arvalid)));
  assign gpu_arready = offer_read | (offer_write & !write_pair);

  assign read_turn_next = write_accept | (read_turn & !read_accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_turn <= 1'b0;
    end else begin
      read_turn <= read_turn_next;
    end
  end

  // ------------------------------------------------------------ burst drain
  // An erroneous write of more than one beat keeps wready high until its
  // remaining awlen beats are taken. Nothing else is accepted meanwhile.
  assign drain_last  = drain & gpu_wvalid & (drain_count == 8'd1);
  assign drain_stays = drain & !drain_last;
  assign drain_next  = (write_accept & (gpu_awlen != 8'd0)) | drain_stays;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain <= 1'b0;
    end else begin
      drain <= drain_next;
    end
  end

  // The port offers only while no drain runs, so the length can be taken in
  // every offered cycle.
  always_ff @(posedge clk) begin
    if (offer) begin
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

  // Both channels are taken in every cycle that offers, because the register
  // is then empty or its request leaves at this edge. The registered channel
  // choice selects between them, so no valid reaches a wide enable or select.
  always_ff @(posedge clk) begin
    if (offer) begin
      ingress_write <= !read_pick;
      write_id      <= gpu_awid;
      write_addr    <= gpu_awaddr;
      write_len     <= gpu_awlen;
      write_size    <= gpu_awsize;
      write_atop    <= gpu_awatop;
      ingress_data  <= gpu_wdata;
      ingress_strb  <= gpu_wstrb;
      read_id       <= gpu_arid;
      read_addr     <= gpu_araddr;
      read_len      <= gpu_arlen;
      read_size     <= gpu_arsize;
      ingress_tag   <= alloc_ptr;
    end
  end

  assign ingress_id   = ingress_write ? write_id : read_id;
  assign ingress_addr = ingress_write ? write_addr : read_addr;
  assign ingress_len  = ingress_write ? write_len : read_len;
  assign ingress_size = ingress_write ? write_size : read_size;
  assign ingress_atop = ingress_write ? write_atop : 6'd0;

  assign atomic         = ingress_atop != 6'd0;
  assign atomic_swap    = ingress_atop == 6'b110000;
  assign atomic_compare = ingress_atop == 6'b110001;

  // ------------------------------------------------------------ request checks
  // The checks run on the port inputs of both channels, so that the ingress
  // register holds the verdict and the bank of its request.
  function automatic logic request_error(input logic [7:0] len, input logic [2:0] size,
                                         input logic [3:0] low_addr, input logic [5:0] atop);
    logic aligned;
    logic plain_legal;
    logic store_or_load;
    logic swap;
    logic compare;
    logic atop_legal;
    logic shape_legal;
    aligned = 1'b1;
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      if (size > 3'(bit_index)) begin
        aligned = aligned & !low_addr[bit_index];
      end
    end
    plain_legal   = (len == 8'd0) & (size <= 3'd4) & aligned;
    store_or_load = atop[5] ^ atop[4];
    swap          = atop == 6'b110000;
    compare       = atop == 6'b110001;
    atop_legal    = (store_or_load & !atop[3] & (atop[2:0] != 3'b010)) | swap | compare;
    shape_legal   = (len == 8'd0) & (low_addr[2:0] == 3'd0) & (size == (compare ? 3'd4 : 3'd3));
    return (atop != 6'd0) ? !(atop_legal & shape_legal) : !plain_legal;
  endfunction

  always_ff @(posedge clk) begin
    if (offer) begin
      ingress_error <= read_pick ? request_error(gpu_arlen, gpu_arsize, gpu_araddr[3:0], 6'd0)
                                 : request_error(gpu_awlen, gpu_awsize, gpu_awaddr[3:0], gpu_awatop);
      ingress_bank  <= read_pick ? read_bank : write_bank;
    end
  end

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
  // An erroneous request leaves in the cycle after its burst drain, so no
  // W valid reaches the queue entries.
  assign ingress_move = ingress_valid & (ingress_error ? !drain : credit_ok[ingress_bank]);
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

    // Whether a credit is left after this cycle, prepared for both cases
    assign sent[bank]           = dispatch & (ingress_bank == BANK_BITS'(bank));
    assign ok_if_sent[bank]     = (credit[bank] > 3'd1) | req_credit[bank];
    assign ok_if_kept[bank]     = (credit[bank] != 3'd0) | req_credit[bank];
    assign credit_ok[bank]      = credit[bank] != 3'd0;
    assign credit_ok_next[bank] = sent[bank] ? ok_if_sent[bank] : ok_if_kept[bank];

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
  // The three outcomes are prepared from registers, and the valids only
  // choose among them.
  assign ingress_valid_next = accept | ingress_stays;
  assign ingress_stays      = ingress_valid & !ingress_move;
  assign count_down         = count - 5'd1;
  assign count_up           = count + 5'd1;
  assign room_if_accept     = retire | (count < 5'(QUEUE_DEPTH - 1));
  assign room_if_idle       = retire | (count != 5'(QUEUE_DEPTH));
  assign write_bank         = gpu_awaddr[6 +: BANK_BITS];
  assign read_bank          = gpu_araddr[6 +: BANK_BITS];

  assign offer_if_write = room_if_accept & (gpu_awlen == 8'd0) & credit_ok_next[write_bank];
  assign offer_if_read  = room_if_accept & credit_ok_next[read_bank];
  assign offer_if_idle  = room_if_idle & !drain_stays & (!ingress_stays | ingress_error | ok_if_kept[ingress_bank]);

  always_comb begin
    if (sweep_seen) begin
      offer_next = 1'b0;
    end else if (write_accept) begin
      offer_next = offer_if_write;
    end else if (read_accept) begin
      offer_next = offer_if_read;
    end else begin
      offer_next = offer_if_idle;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_write <= 1'b0;
      offer_read  <= 1'b0;
    end else begin
      offer_write <= offer_next & !read_turn_next;
      offer_read  <= offer_next & read_turn_next;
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
      head      <= QUEUE_DEPTH'(1);
      head_index <= 4'd0;
    end else begin
      count     <= accept ? (retire ? count : count_up) : (retire ? count_down : count);
      alloc_ptr <= alloc_ptr + 4'(accept);
      if (load) begin
        head       <= head_after;
        head_index <= head_index + 4'd1;
      end
    end
  end

  assign head_after = {head[QUEUE_DEPTH-2:0], head[QUEUE_DEPTH-1]};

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

    // An erroneous request gets no bank response, so its entry keeps the
    // length of its R burst in the low byte of the data word instead.
    assign entry_fill[entry] = ingress_move & ingress_error & (ingress_tag == 4'(entry));
    assign done_next[entry]  = entry_done[entry] | rsp_hit[entry] | entry_fill[entry];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_done[entry] <= 1'b0;
      end else begin
        entry_done[entry] <= done_next[entry] & !(load & head[entry]);
      end
    end

    always_ff @(posedge clk) begin
      if (ingress_move && ingress_tag == 4'(entry)) begin
        entry_has_b[entry]  <= ingress_write;
        entry_has_r[entry]  <= !ingress_write | ingress_atop[5];
        entry_error[entry]  <= ingress_error;
        entry_atomic[entry] <= atomic;
        entry_id[entry]     <= ingress_id;
      end
    end

    always_ff @(posedge clk) begin
      if (rsp_hit[entry]) begin
        entry_data[entry][BEAT_W-1:8] <= rsp_merged[entry][BEAT_W-1:8];
      end
      if (rsp_hit[entry]) begin
        entry_data[entry][7:0] <= rsp_merged[entry][7:0];
      end else if (entry_fill[entry]) begin
        entry_data[entry][7:0] <= ingress_write ? 8'd0 : ingress_len;
      end
    end
  end

  // ------------------------------------------------------------ head entry
  // Whether the head is done is prepared for the next cycle, for the kept
  // and the advanced head, so a load starts from registers.
  // The head looks up the bank tags itself, apart from the entry decode that
  // steers the wide data.
  always_comb begin
    done_at_head    = |(head & entry_done) | (ingress_move & ingress_error & head[ingress_tag]);
    done_after_head = |(head_after & entry_done) | (ingress_move & ingress_error & head_after[ingress_tag]);
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      done_at_head    = done_at_head | (rsp_valid[bank] & head[rsp_tag[bank]]);
      done_after_head = done_after_head | (rsp_valid[bank] & head_after[rsp_tag[bank]]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_done <= 1'b0;
    end else begin
      head_done <= load ? done_after_head : done_at_head;
    end
  end

  // The one-hot head serves the narrow control, and the index selects the
  // payload, where a binary mux tree is smaller.
  always_comb begin
    head_has_b  = 1'b0;
    head_has_r  = 1'b0;
    head_error  = 1'b0;
    head_atomic = 1'b0;
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      head_has_b  = head_has_b | (head[entry] & entry_has_b[entry]);
      head_has_r  = head_has_r | (head[entry] & entry_has_r[entry]);
      head_error  = head_error | (head[entry] & entry_error[entry]);
      head_atomic = head_atomic | (head[entry] & entry_atomic[entry]);
    end
  end

  assign head_id   = entry_id[head_index];
  assign head_data = entry_data[head_index];

  // ------------------------------------------------------------ response output
  // One entry is presented at a time, with B and R of an atomic together.
  // The entry retires when the last of its transfers is taken.
  assign output_free = (!gpu_bvalid | gpu_bready) & (!gpu_rvalid | (gpu_rready & gpu_rlast));
  assign load        = head_done & output_free;
  assign retire      = (gpu_bvalid | gpu_rvalid) & output_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gpu_bvalid <= 1'b0;
      gpu_rvalid <= 1'b0;
    end else if (load) begin
      gpu_bvalid <= head_has_b;
      gpu_rvalid <= head_has_r;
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
      response_error <= head_error;
      gpu_rlast      <= !head_error | (head_data[7:0] == 8'd0);
    end else if (gpu_rvalid && gpu_rready) begin
      gpu_rlast      <= beats_left == 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      response_id <= head_id;
      gpu_rdata   <= head_error ? '0 : head_data;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      beats_left <= head_error ? head_data[7:0] : 8'd0;
    end else if (gpu_rvalid && gpu_rready) begin
      beats_left <= beats_left - 8'd1;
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
      atomic_ok <= load & !head_error & head_atomic;
      access_ok <= load & !head_error & !head_atomic;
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
