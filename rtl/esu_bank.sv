// ----------------------------------------------------------------------------
// esu_bank.sv  Cache bank with atomic pipeline and waiter table
// ----------------------------------------------------------------------------

module esu_bank
  import esu_pkg::*;
#(
  parameter int BANK_INDEX = 0,
  parameter int NUM_BANKS  = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  output logic         sweep_busy,

  input  logic         req_valid,
  input  logic [3:0]   req_op,
  input  logic [47:0]  req_addr,
  input  logic [127:0] req_data,
  input  logic [15:0]  req_strb,
  input  logic [3:0]   req_tag,
  output logic         req_credit,
  output logic         rsp_valid,
  output logic [3:0]   rsp_tag,
  output logic [127:0] rsp_data,

  input  logic         wreq_valid,
  input  logic [47:0]  wreq_addr,
  input  logic [3:0]   wreq_core,
  input  logic [2:0]   wreq_cond,
  input  logic [63:0]  wreq_threshold,
  input  logic [1:0]   wreq_tag,
  input  logic         wreq_probe,
  output logic         wreq_credit,
  output logic         wans_valid,
  output logic [1:0]   wans_tag,
  output logic [63:0]  wans_value,
  output logic         wans_met,

  input  logic         lread_valid,
  input  logic [41:0]  lread_line,
  input  logic [15:0]  lread_mask,
  output logic         lread_credit,
  output logic         wake_valid,
  output logic [41:0]  wake_line,
  output logic [15:0]  wake_mask,
  input  logic         wake_credit,

  output logic [1:0]   line_count,
  input  logic         line_grant,
  output logic         line_bus_valid,
  output logic         line_bus_dest,
  output logic [41:0]  line_bus_line,
  output logic [15:0]  line_bus_mask,
  output logic [511:0] line_bus_data,
  output logic [2:0]   line_bus_bank,

  output logic         fill_req_valid,
  output logic [41:0]  fill_req_line,
  input  logic         fill_valid,
  input  logic [2:0]   fill_bank,
  input  logic         fill_beat,
  input  logic [255:0] fill_data,
  input  logic         evict_done
);

  // ------------------------------------------------------------ sizes
  localparam int BANK_BITS  = $clog2(NUM_BANKS);
  localparam int TAG_W      = LINE_W - BANK_BITS - SET_BITS;
  localparam int WAKE_DEPTH = 3;
  localparam int LINE_DEPTH = 2;
  localparam int GPU_W      = 197;
  localparam int WAIT_W     = 119;
  localparam int LREAD_W    = 58;
  localparam int WAKE_W     = 58;
  localparam int ENTRY_W    = 571;

  localparam logic [2:0] BANK_ID = 3'(BANK_INDEX);

  // ------------------------------------------------------------ operation record
  typedef enum logic [2:0] {
    KIND_GPU     = 3'd0,
    KIND_WAIT    = 3'd1,
    KIND_LREAD   = 3'd2,
    KIND_EVICT   = 3'd3,
    KIND_FILL    = 3'd4,
    KIND_FORWARD = 3'd5
  } kind_e;

  // data holds the GPU beat or operands, and the wait threshold in [63:0].
  // strb holds the GPU byte enables, and the stash mask of a line read.
  // reserved marks an operation that holds a place in the wake queue.
  typedef struct packed {
    kind_e             kind;
    logic              replay;
    logic [3:0]        op;
    logic [LINE_W-1:0] line;
    logic [2:0]        word;
    logic [127:0]      data;
    logic [15:0]       strb;
    logic [3:0]        tag;
    logic [3:0]        core;
    logic [2:0]        cond;
    logic              probe;
    logic              reserved;
    logic [1:0]        way;
    logic              dirty;
  } op_t;

  typedef enum logic [2:0] {
    MISS_IDLE         = 3'd0,
    MISS_CHOOSE       = 3'd1,
    MISS_EVICT        = 3'd2,
    MISS_FILL         = 3'd3,
    MISS_REPLAY       = 3'd4,
    MISS_FORWARD      = 3'd5,
    MISS_FORWARD_SENT = 3'd6
  } miss_e;

  typedef enum logic [2:0] {
    SOURCE_FILL   = 3'd0,
    SOURCE_EVICT  = 3'd1,
    SOURCE_LREAD  = 3'd2,
    SOURCE_REPLAY = 3'd3,
    SOURCE_GPU    = 3'd4,
    SOURCE_WAIT   = 3'd5
  } source_e;

  // ------------------------------------------------------------ operation properties
  // Each property reads a few fields of the record, so the rest is unused here.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic is_update(input op_t r);
    return (r.kind == KIND_GPU) && (r.op != OP_READ);
  endfunction

  function automatic logic is_atomic(input op_t r);
    return (r.kind == KIND_GPU) && (r.op >= OP_ADD);
  endfunction

  function automatic logic looks_up(input op_t r);
    return (r.kind == KIND_GPU) || (r.kind == KIND_WAIT) || (r.kind == KIND_LREAD);
  endfunction

  function automatic logic reads_half(input op_t r, input logic half);
    logic result;
    case (r.kind)
      KIND_GPU:   result = r.word[2] == half;
      KIND_WAIT:  result = r.word[2] == half;
      KIND_LREAD: result = 1'b1;
      KIND_FILL:  result = 1'b1;
      KIND_EVICT: result = r.dirty;
      default:    result = 1'b0;
    endcase
    return result;
  endfunction

  function automatic logic reads_waiter(input op_t r);
    return is_update(r) || ((r.kind == KIND_WAIT) && !r.probe) || ((r.kind == KIND_EVICT) && r.reserved);
  endfunction

  function automatic logic writes_half(input op_t r, input logic half);
    return is_update(r) && (r.word[2] == half);
  endfunction

  function automatic logic writes_waiter(input op_t r);
    return (r.kind == KIND_WAIT) && !r.probe;
  endfunction

  function automatic logic changes_line_state(input op_t r);
    return is_update(r) || writes_waiter(r);
  endfunction

  function automatic logic makes_line(input op_t r);
    return (r.kind == KIND_LREAD) || (r.kind == KIND_FORWARD) || ((r.kind == KIND_EVICT) && r.dirty);
  endfunction

  function automatic logic [SET_BITS+1:0] set_way(input op_t r);
    return {line_set(r.line, NUM_BANKS), r.way};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // ------------------------------------------------------------ declarations
  // pipeline registers: tag stage (t_), data stage (d_), write-back stage (w_)
  logic               t_valid;
  op_t                t_op;
  logic               d_valid;
  op_t                d_op;
  logic               w_valid;
  op_t                w_op;
  logic [255:0]       w_half_old;
  logic [63:0]        w_result;
  logic [86:0]        w_entry;
  logic               w_present;

  // write buffers, one per data half and one for the waiter table
  logic [1:0]         buffer_valid;
  logic [7:0]         buffer_set_way [2];
  logic [255:0]       buffer_data [2];
  logic               waiter_buffer_valid;
  logic [7:0]         waiter_buffer_set_way;
  logic [127:0]       waiter_buffer_data;

  // per-line state, updated one cycle after write-back (u_)
  logic [255:0]       dirty;
  logic [255:0]       present;
  logic               u_dirty;
  logic               u_present_set;
  logic               u_present_clear;
  logic [7:0]         u_set_way;

  // miss register
  miss_e              miss_state;
  op_t                miss_op;
  logic [3:0]         miss_ways_valid;
  logic [TAG_W-1:0]   miss_ways_tag [4];
  logic [1:0]         miss_pointer;
  logic [1:0]         miss_way;
  logic               miss_dirty;
  logic               miss_spurious;
  logic               miss_victim_held;
  logic [1:0]         fill_beats;
  logic [255:0]       fill_buffer [2];
  logic               evict_pending;

  // arbiter state
  logic [1:0]         block_half;
  logic               block_waiter;
  logic [LINE_W-1:0]  last_half_line [2];
  logic [LINE_W-1:0]  last_waiter_line;
  logic               lread_hold;
  logic [2:0]         wake_reserved;
  logic [1:0]         line_reserved;
  logic [5:0]         sweep_set;

  // ------------------------------------------------------------ input queues
  logic               gpu_available;
  logic [GPU_W-1:0]   gpu_entry;
  logic               gpu_pop;
  logic               gpu_offset;
  logic               wait_available;
  logic [WAIT_W-1:0]  wait_entry;
  logic               wait_pop;
  logic               wait_offset;
  logic               lread_available;
  logic [LREAD_W-1:0] lread_entry;
  logic               lread_pop;
  logic               lread_offset;

  esu_request_queue #(.WIDTH(GPU_W), .DEPTH(4)) gpu_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (req_valid),
    .push_data ({req_op, req_addr[47:3], req_data, req_strb, req_tag}),
    .pop       (gpu_pop),
    .offset    (gpu_offset),
    .available (gpu_available),
    .read_data (gpu_entry),
    .credit    (req_credit)
  );

  esu_request_queue #(.WIDTH(WAIT_W), .DEPTH(2)) wait_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (wreq_valid),
    .push_data ({wreq_addr[47:3], wreq_core, wreq_cond, wreq_threshold, wreq_tag, wreq_probe}),
    .pop       (wait_pop),
    .offset    (wait_offset),
    .available (wait_available),
    .read_data (wait_entry),
    .credit    (wreq_credit)
  );

  esu_request_queue #(.WIDTH(LREAD_W), .DEPTH(2)) lread_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (lread_valid),
    .push_data ({lread_line, lread_mask}),
    .pop       (lread_pop),
    .offset    (lread_offset),
    .available (lread_available),
    .read_data (lread_entry),
    .credit    (lread_credit)
  );

  // The operation of a queue in the tag stage is its head, so the arbiter offers the next one.
  assign gpu_offset   = t_valid && (t_op.kind == KIND_GPU) && !t_op.replay;
  assign wait_offset  = t_valid && (t_op.kind == KIND_WAIT) && !t_op.replay;
  assign lread_offset = t_valid && (t_op.kind == KIND_LREAD);

  // ------------------------------------------------------------ candidates
  op_t gpu_candidate;
  op_t wait_candidate;
  op_t lread_candidate;
  op_t evict_candidate;
  op_t fill_candidate;
  op_t replay_candidate;
  logic [LINE_W-1:0] victim_line;

  always_comb begin
    gpu_candidate          = '0;
    gpu_candidate.kind     = KIND_GPU;
    gpu_candidate.op       = gpu_entry[196:193];
    gpu_candidate.line     = gpu_entry[192:151];
    gpu_candidate.word     = gpu_entry[150:148];
    gpu_candidate.data     = gpu_entry[147:20];
    gpu_candidate.strb     = gpu_entry[19:4];
    gpu_candidate.tag      = gpu_entry[3:0];
    gpu_candidate.reserved = gpu_entry[196:193] != OP_READ;
  end

  always_comb begin
    wait_candidate           = '0;
    wait_candidate.kind      = KIND_WAIT;
    wait_candidate.op        = OP_READ;
    wait_candidate.line      = wait_entry[118:77];
    wait_candidate.word      = wait_entry[76:74];
    wait_candidate.core      = wait_entry[73:70];
    wait_candidate.cond      = wait_entry[69:67];
    wait_candidate.data      = {64'd0, wait_entry[66:3]};
    wait_candidate.tag       = {2'd0, wait_entry[2:1]};
    wait_candidate.probe     = wait_entry[0];
  end

  always_comb begin
    lread_candidate      = '0;
    lread_candidate.kind = KIND_LREAD;
    lread_candidate.line = lread_entry[57:16];
    lread_candidate.strb = lread_entry[15:0];
  end

  assign victim_line = line_join(TAG_MAX_W'(miss_ways_tag[miss_way]), line_set(miss_op.line, NUM_BANKS),
                                 BANK_INDEX, NUM_BANKS);

  always_comb begin
    evict_candidate          = '0;
    evict_candidate.kind     = KIND_EVICT;
    evict_candidate.line     = victim_line;
    evict_candidate.way      = miss_way;
    evict_candidate.dirty    = miss_dirty;
    evict_candidate.reserved = miss_spurious;
  end

  always_comb begin
    fill_candidate      = '0;
    fill_candidate.kind = (miss_state == MISS_FORWARD) ? KIND_FORWARD : KIND_FILL;
    fill_candidate.line = miss_op.line;
    fill_candidate.strb = miss_op.strb;
    fill_candidate.way  = miss_way;
  end

  always_comb begin
    replay_candidate        = miss_op;
    replay_candidate.replay = 1'b1;
  end

  // ------------------------------------------------------------ arbiter
  logic [3:0] wake_count;
  logic [1:0] queue_line_count;
  logic [3:0] wake_free;
  logic [2:0] line_free;
  logic       run;
  logic       fill_go;
  logic       evict_go;
  logic       lread_go;
  logic       replay_go;
  logic       gpu_go;
  logic       wait_go;
  logic       arb_valid;
  source_e    arb_source;
  op_t        arb_op;
  logic       arb_wake;
  logic       squash;
  logic       admitted;
  logic       miss_busy;

  function automatic logic blocked(input op_t r, input logic [1:0] halves, input logic waiter);
    return (halves[0] && reads_half(r, 1'b0)) || (halves[1] && reads_half(r, 1'b1)) || (waiter && reads_waiter(r));
  endfunction

  assign wake_free = 4'(WAKE_DEPTH) - wake_count - 4'(wake_reserved);
  assign line_free = 3'(LINE_DEPTH) - 3'(queue_line_count) - 3'(line_reserved);
  assign run       = !sweep_busy;
  assign miss_busy = miss_state != MISS_IDLE;

  assign fill_go   = run && (fill_beats == 2'b11)
                         && ((miss_state == MISS_FILL) || ((miss_state == MISS_FORWARD) && (line_free != 3'd0)))
                         && !blocked(fill_candidate, block_half, block_waiter);
  assign evict_go  = run && (miss_state == MISS_EVICT)
                         && (!miss_dirty || (line_free != 3'd0))
                         && !blocked(evict_candidate, block_half, block_waiter);
  assign lread_go  = run && lread_available && !lread_hold && (line_free != 3'd0)
                         && !blocked(lread_candidate, block_half, block_waiter);
  assign replay_go = run && (miss_state == MISS_REPLAY) && !evict_pending
                         && !blocked(replay_candidate, block_half, block_waiter);
  assign gpu_go    = run && gpu_available && !miss_busy
                         && (!gpu_candidate.reserved || (wake_free != 4'd0))
                         && !blocked(gpu_candidate, block_half, block_waiter);
  assign wait_go   = run && wait_available && !miss_busy
                         && !blocked(wait_candidate, block_half, block_waiter);

  always_comb begin
    arb_valid  = 1'b1;
    arb_source = SOURCE_WAIT;
    arb_op     = wait_candidate;
    if (fill_go) begin
      arb_source = SOURCE_FILL;
      arb_op     = fill_candidate;
    end else if (evict_go) begin
      arb_source = SOURCE_EVICT;
      arb_op     = evict_candidate;
    end else if (lread_go) begin
      arb_source = SOURCE_LREAD;
      arb_op     = lread_candidate;
    end else if (replay_go) begin
      arb_source = SOURCE_REPLAY;
      arb_op     = replay_candidate;
    end else if (gpu_go) begin
      arb_source = SOURCE_GPU;
      arb_op     = gpu_candidate;
    end else if (!wait_go) begin
      arb_valid  = 1'b0;
    end
  end

  assign arb_wake = arb_valid && (arb_source == SOURCE_GPU) && arb_op.reserved;

  // ------------------------------------------------------------ drain rule
  // After a write is admitted whose macro still has a pending write for another
  // line, the next slot leaves that macro idle so the older write can drain
  // before the write buffer is needed again.
  logic [1:0] pending_half;
  logic       pending_waiter;
  logic [1:0] block_half_next;
  logic       block_waiter_next;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      pending_half[h] = buffer_valid[h]
                     || (t_valid && writes_half(t_op, h[0]))
                     || (d_valid && writes_half(d_op, h[0]))
                     || (w_valid && writes_half(w_op, h[0]));
      block_half_next[h] = arb_valid && writes_half(arb_op, h[0]) && pending_half[h]
                        && (last_half_line[h] != arb_op.line);
    end
  end

  assign pending_waiter = waiter_buffer_valid
                       || (t_valid && writes_waiter(t_op))
                       || (d_valid && writes_waiter(d_op))
                       || (w_valid && writes_waiter(w_op));
  assign block_waiter_next = arb_valid && writes_waiter(arb_op) && pending_waiter
                          && (last_waiter_line != arb_op.line);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_half   <= 2'b00;
      block_waiter <= 1'b0;
    end else begin
      block_half   <= block_half_next;
      block_waiter <= block_waiter_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (arb_valid && writes_half(arb_op, h[0])) begin
        last_half_line[h] <= arb_op.line;
      end
    end
    if (arb_valid && writes_waiter(arb_op)) begin
      last_waiter_line <= arb_op.line;
    end
  end

  // ------------------------------------------------------------ tag macro
  logic [255:0] tag_read_data;
  logic [255:0] fill_tag_word;
  logic         tag_enable;
  logic         tag_write;
  logic [5:0]   tag_address;

  always_comb begin
    fill_tag_word = '0;
    for (int w = 0; w < 4; w++) begin
      if (2'(w) == miss_way) begin
        fill_tag_word[64*w+63]        = 1'b1;
        fill_tag_word[64*w +: TAG_W]  = line_tag(miss_op.line, NUM_BANKS)[TAG_W-1:0];
      end else begin
        fill_tag_word[64*w+63]        = miss_ways_valid[w];
        fill_tag_word[64*w +: TAG_W]  = miss_ways_tag[w];
      end
    end
    fill_tag_word[62:61] = miss_way + 2'd1;
  end

  assign tag_enable  = sweep_busy || (arb_valid && (looks_up(arb_op) || (arb_op.kind == KIND_FILL)));
  assign tag_write   = sweep_busy || (arb_valid && (arb_op.kind == KIND_FILL));
  assign tag_address = sweep_busy ? sweep_set : line_set(arb_op.line, NUM_BANKS);

  esu_sram_tag tag_ram (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (tag_enable),
    .write      (tag_write),
    .address    (tag_address),
    .write_data (sweep_busy ? 256'd0 : fill_tag_word),
    .read_data  (tag_read_data)
  );

  // ------------------------------------------------------------ tag compare
  logic [5:0]       t_set;
  logic [TAG_W-1:0] t_tag;
  logic [3:0]       hit_vector;
  logic             t_hit;
  logic [1:0]       hit_way;
  logic [1:0]       t_way;
  logic             t_lookup;
  logic             victim_place_ok;
  logic             t_conflict;
  logic             t_miss;
  logic             t_take;
  logic             t_fail;
  logic             t_pass;
  logic             t_from_queue;

  assign t_set    = line_set(t_op.line, NUM_BANKS);
  assign t_tag    = line_tag(t_op.line, NUM_BANKS)[TAG_W-1:0];
  assign t_lookup = looks_up(t_op);

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      hit_vector[w] = tag_read_data[64*w+63] && (tag_read_data[64*w +: TAG_W] == t_tag);
    end
  end

  assign t_hit   = |hit_vector;
  assign hit_way = {hit_vector[3] | hit_vector[2], hit_vector[3] | hit_vector[1]};
  assign t_way   = t_lookup ? hit_way : t_op.way;

  // A miss needs a wake place in case every way of its set has waiters. A
  // request behind it in the GPU queue is squashed by the take, so it does not
  // compete for that place.
  assign victim_place_ok = wake_free > 4'(arb_wake && !gpu_offset);

  // Requests to a set whose victim is still being chosen, or to the chosen victim, wait behind the miss.
  assign t_conflict = t_valid && t_lookup && (line_set(miss_op.line, NUM_BANKS) == t_set)
                   && ((miss_state == MISS_CHOOSE)
                       || (((miss_state == MISS_EVICT) || (miss_state == MISS_FILL)) && t_hit && (hit_way == miss_way)));
  assign t_miss     = t_valid && t_lookup && !t_hit && !t_conflict;
  assign t_take     = t_miss && (miss_state == MISS_IDLE) && ((t_op.kind == KIND_LREAD) || victim_place_ok);
  assign t_fail     = t_conflict || (t_miss && !t_take);
  assign t_pass     = t_valid && !t_fail && !t_take;

  assign t_from_queue = (t_op.kind == KIND_LREAD) || (((t_op.kind == KIND_GPU) || (t_op.kind == KIND_WAIT)) && !t_op.replay);

  assign gpu_pop   = gpu_offset && (t_pass || t_take);
  assign wait_pop  = wait_offset && (t_pass || t_take);
  assign lread_pop = lread_offset && (t_pass || t_take);

  // The younger operation of a queue whose head left the pipeline is dropped and issued again.
  always_comb begin
    squash = 1'b0;
    if (t_valid && t_from_queue && (t_fail || t_take)) begin
      case (arb_source)
        SOURCE_GPU:   squash = gpu_offset;
        SOURCE_WAIT:  squash = wait_offset;
        SOURCE_LREAD: squash = lread_offset;
        default:      squash = 1'b0;
      endcase
    end
  end

  assign admitted = arb_valid && !squash;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t_valid <= 1'b0;
    end else begin
      t_valid <= admitted;
    end
  end

  always_ff @(posedge clk) begin
    if (arb_valid) begin
      t_op <= arb_op;
    end
  end

  // ------------------------------------------------------------ data and waiter macros
  logic [1:0]   t_access_half;
  logic         t_fill;
  logic [7:0]   t_set_way;
  logic [7:0]   w_set_way;
  logic [7:0]   d_set_way;
  logic [255:0] w_new_half;
  logic [1:0]   w_writes_half;
  logic [1:0]   direct_half;
  logic [1:0]   drain_half;
  logic [1:0]   data_enable;
  logic [1:0]   data_write;
  logic [7:0]   data_address [2];
  logic [255:0] data_write_data [2];
  logic [255:0] data_read_data [2];

  assign t_fill    = t_valid && (t_op.kind == KIND_FILL);
  assign t_set_way = {t_set, t_way};
  assign w_set_way = set_way(w_op);
  assign d_set_way = set_way(d_op);

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      t_access_half[h] = t_valid && reads_half(t_op, h[0]);
      w_writes_half[h] = w_valid && writes_half(w_op, h[0]);
      direct_half[h]   = !t_access_half[h] && w_writes_half[h]
                      && (!buffer_valid[h] || (buffer_set_way[h] == w_set_way));
      drain_half[h]    = !t_access_half[h] && buffer_valid[h]
                      && !(w_writes_half[h] && (buffer_set_way[h] == w_set_way));
      data_enable[h]   = t_access_half[h] || direct_half[h] || drain_half[h];
      data_write[h]    = t_access_half[h] ? t_fill : 1'b1;
      if (t_access_half[h]) begin
        data_address[h]    = t_set_way;
        data_write_data[h] = fill_buffer[h];
      end else if (direct_half[h]) begin
        data_address[h]    = w_set_way;
        data_write_data[h] = w_new_half;
      end else begin
        data_address[h]    = buffer_set_way[h];
        data_write_data[h] = buffer_data[h];
      end
    end
  end

  esu_sram_data data_ram_low (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (data_enable[0]),
    .write      (data_write[0]),
    .address    (data_address[0]),
    .write_data (data_write_data[0]),
    .read_data  (data_read_data[0])
  );

  esu_sram_data data_ram_high (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (data_enable[1]),
    .write      (data_write[1]),
    .address    (data_address[1]),
    .write_data (data_write_data[1]),
    .read_data  (data_read_data[1])
  );

  // write buffers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid <= 2'b00;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (w_writes_half[h] && !direct_half[h]) begin
          buffer_valid[h] <= 1'b1;
        end else if (direct_half[h] || drain_half[h]) begin
          buffer_valid[h] <= 1'b0;
        end else if (t_fill && (buffer_set_way[h] == t_set_way)) begin
          buffer_valid[h] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (w_writes_half[h] && !direct_half[h]) begin
        buffer_set_way[h] <= w_set_way;
        buffer_data[h]    <= w_new_half;
      end
    end
  end

  // waiter table
  logic         t_access_waiter;
  logic         w_store;
  logic [127:0] w_new_entry;
  logic         direct_waiter;
  logic         drain_waiter;
  logic         waiter_enable;
  logic [7:0]   waiter_address;
  logic [127:0] waiter_write_data;
  logic [127:0] waiter_read_data;

  assign t_access_waiter = t_valid && reads_waiter(t_op);
  assign direct_waiter   = !t_access_waiter && w_store
                        && (!waiter_buffer_valid || (waiter_buffer_set_way == w_set_way));
  assign drain_waiter    = !t_access_waiter && waiter_buffer_valid
                        && !(w_store && (waiter_buffer_set_way == w_set_way));
  assign waiter_enable   = t_access_waiter || direct_waiter || drain_waiter;
  assign waiter_address  = t_access_waiter ? t_set_way : (direct_waiter ? w_set_way : waiter_buffer_set_way);
  assign waiter_write_data = direct_waiter ? w_new_entry : waiter_buffer_data;

  esu_sram_waiter waiter_ram (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (waiter_enable),
    .write      (!t_access_waiter),
    .address    (waiter_address),
    .write_data (waiter_write_data),
    .read_data  (waiter_read_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiter_buffer_valid <= 1'b0;
    end else if (w_store && !direct_waiter) begin
      waiter_buffer_valid <= 1'b1;
    end else if (direct_waiter || drain_waiter) begin
      waiter_buffer_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (w_store && !direct_waiter) begin
      waiter_buffer_set_way <= w_set_way;
      waiter_buffer_data    <= w_new_entry;
    end
  end

  // ------------------------------------------------------------ tag stage to data stage
  // The word select and the source of the old word are decided here, a stage
  // early, so the data stage runs from the macro straight into the ALU. The
  // operation now in the data stage is the one in write-back next cycle.
  logic [7:0] t_word_select;
  logic       t_forward_write;
  logic       t_forward_result;
  logic [7:0] d_word_select;
  logic       d_forward_result;
  logic       d_forward_half;

  assign t_word_select    = 8'd1 << t_op.word;
  assign t_forward_write  = d_valid && writes_half(d_op, t_op.word[2]) && (d_set_way == t_set_way);
  assign t_forward_result = t_forward_write && is_atomic(d_op) && (d_op.word[1:0] == t_op.word[1:0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= t_pass && (t_op.kind != KIND_FILL);
    end
  end

  always_ff @(posedge clk) begin
    if (t_valid) begin
      d_op             <= t_op;
      d_op.way         <= t_way;
      d_word_select    <= t_word_select;
      d_forward_result <= t_forward_result;
      d_forward_half   <= t_forward_write && !t_forward_result;
    end
  end

  // ------------------------------------------------------------ data stage
  logic [1:0]   forward_write;
  logic [1:0]   forward_buffer;
  logic [255:0] early_half [2];
  logic [255:0] merged_half [2];
  logic         d_half;
  logic [1:0]   d_word;
  logic [63:0]  sram_word;
  logic [63:0]  buffer_word;
  logic [63:0]  written_word;
  logic [63:0]  old_word;
  logic [63:0]  d_result;
  logic [255:0] half_merged;
  logic [255:0] write_half;
  logic [255:0] d_half_old;

  assign d_half = d_op.word[2];
  assign d_word = d_op.word[1:0];

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      forward_write[h]  = w_writes_half[h] && (w_set_way == d_set_way);
      forward_buffer[h] = buffer_valid[h] && (buffer_set_way[h] == d_set_way);
      early_half[h]     = forward_write[h] ? w_new_half : buffer_data[h];
      merged_half[h]    = (forward_write[h] || forward_buffer[h]) ? early_half[h] : data_read_data[h];
    end
  end

  // old word: result register, write-back half, write buffer or macro, newest first
  always_comb begin
    sram_word    = '0;
    buffer_word  = '0;
    written_word = '0;
    for (int i = 0; i < 8; i++) begin
      sram_word   = sram_word   | ({64{d_word_select[i]}} & data_read_data[i/4][64*(i%4) +: 64]);
      buffer_word = buffer_word | ({64{d_word_select[i]}} & buffer_data[i/4][64*(i%4) +: 64]);
    end
    for (int i = 0; i < 4; i++) begin
      written_word = written_word | ({64{d_word_select[i] | d_word_select[i+4]}} & w_half_old[64*i +: 64]);
    end
  end

  assign old_word    = d_forward_result ? w_result
                     : (d_forward_half ? written_word : (forward_buffer[d_half] ? buffer_word : sram_word));
  assign half_merged = merged_half[d_half];

  esu_atomic_alu alu (
    .op        (d_op.op),
    .old_value (old_word),
    .operand   (d_op.data[63:0]),
    .compare   (d_op.data[127:64]),
    .new_value (d_result)
  );

  always_comb begin
    write_half = half_merged;
    for (int i = 0; i < 16; i++) begin
      if (d_op.strb[i]) begin
        write_half[128*d_word[1] + 8*i +: 8] = d_op.data[8*i +: 8];
      end
    end
  end

  assign d_half_old = (d_op.op == OP_WRITE) ? write_half : half_merged;

  // waiter entry through the write-back stage and the waiter buffer
  logic         w_clears;
  logic         entry_from_write;
  logic         entry_cleared;
  logic         entry_from_buffer;
  logic [86:0]  d_entry;
  logic         d_present;

  assign entry_from_write  = w_store && (w_set_way == d_set_way);
  assign entry_cleared     = w_clears && (w_set_way == d_set_way);
  assign entry_from_buffer = waiter_buffer_valid && (waiter_buffer_set_way == d_set_way);
  assign d_entry           = entry_from_write ? w_new_entry[86:0]
                           : (entry_from_buffer ? waiter_buffer_data[86:0] : waiter_read_data[86:0]);
  assign d_present         = entry_from_write
                          || (!entry_cleared && ((u_present_set && (u_set_way == d_set_way))
                                                 || (!(u_present_clear && (u_set_way == d_set_way))
                                                     && present[d_set_way])));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid <= 1'b0;
    end else begin
      w_valid <= d_valid && ((d_op.kind == KIND_GPU) || (d_op.kind == KIND_WAIT) || (d_op.kind == KIND_EVICT));
    end
  end

  always_ff @(posedge clk) begin
    if (d_valid) begin
      w_op       <= d_op;
      w_half_old <= d_half_old;
      w_result   <= d_result;
      w_entry    <= d_entry;
      w_present  <= d_present;
    end
  end

  // ------------------------------------------------------------ write-back stage
  logic [63:0] entry_threshold;
  logic [15:0] entry_mask;
  logic [2:0]  entry_cond;
  logic [2:0]  entry_word;
  logic        entry_any;
  logic [63:0] entry_value;
  logic [63:0] w_old_word;
  logic        entry_met;
  logic        registration_met;
  logic        w_met;
  logic        w_update;
  logic        w_wake_update;
  logic        w_wake_evict;
  logic        entry_same;
  logic [15:0] core_bit;

  assign entry_threshold = w_entry[63:0];
  assign entry_mask      = w_entry[79:64];
  assign entry_cond      = w_entry[82:80];
  assign entry_word      = w_entry[85:83];
  assign entry_any       = w_entry[86];

  always_comb begin
    w_new_half = w_half_old;
    if (is_atomic(w_op)) begin
      w_new_half[64*w_op.word[1:0] +: 64] = w_result;
    end
  end

  // The old word and the entry's word are taken from the registered half, not
  // from w_new_half, to keep the wake decision short. Only an atomic on the
  // same word sees its result.
  assign w_old_word  = w_half_old[64*w_op.word[1:0] +: 64];
  assign entry_value = (is_atomic(w_op) && (entry_word[1:0] == w_op.word[1:0])) ? w_result
                     : w_half_old[64*entry_word[1:0] +: 64];

  esu_waiter_check wake_check (
    .condition (entry_cond),
    .value     (entry_value),
    .threshold (entry_threshold),
    .met       (entry_met)
  );

  esu_waiter_check registration_check (
    .condition (w_op.cond),
    .value     (w_old_word),
    .threshold (w_op.data[63:0]),
    .met       (registration_met)
  );

  // Only a write to the half that holds the waited word can meet the condition.
  assign w_update      = w_valid && is_update(w_op);
  assign w_wake_update = w_update && w_present && (entry_any || ((entry_word[2] == w_op.word[2]) && entry_met));
  assign w_wake_evict  = w_valid && (w_op.kind == KIND_EVICT) && w_present;
  assign w_clears      = w_wake_update || w_wake_evict;

  assign w_met    = w_op.probe || registration_met;
  assign w_store  = w_valid && (w_op.kind == KIND_WAIT) && !w_met;
  assign core_bit = 16'd1 << w_op.core;

  assign entry_same = (entry_word == w_op.word) && (entry_cond == w_op.cond) && (entry_threshold == w_op.data[63:0]);

  always_comb begin
    w_new_entry = '0;
    if (w_present) begin
      w_new_entry[63:0]  = entry_threshold;
      w_new_entry[79:64] = entry_mask | core_bit;
      w_new_entry[82:80] = entry_cond;
      w_new_entry[85:83] = entry_word;
      w_new_entry[86]    = entry_any || !entry_same;
    end else begin
      w_new_entry[63:0]  = w_op.data[63:0];
      w_new_entry[79:64] = core_bit;
      w_new_entry[82:80] = w_op.cond;
      w_new_entry[85:83] = w_op.word;
    end
  end

  // responses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid  <= 1'b0;
      wans_valid <= 1'b0;
    end else begin
      rsp_valid  <= w_valid && (w_op.kind == KIND_GPU);
      wans_valid <= w_valid && (w_op.kind == KIND_WAIT);
    end
  end

  always_ff @(posedge clk) begin
    if (w_valid) begin
      rsp_tag    <= w_op.tag;
      wans_tag   <= w_op.tag[1:0];
      wans_value <= w_old_word;
      wans_met   <= w_met;
      if (w_op.op == OP_READ) begin
        rsp_data <= w_half_old[128*w_op.word[1] +: 128];
      end else if (w_op.op == OP_WRITE) begin
        rsp_data <= 128'd0;
      end else begin
        rsp_data <= {w_old_word, w_old_word};
      end
    end
  end

  // ------------------------------------------------------------ per-line dirty and waiter bits
  // The write-back decision is registered and applied one cycle later. The data
  // stage forwards the pending update, and the victim choice excludes its way.
  logic [255:0] u_select;
  logic [255:0] fill_select;
  logic [7:0]   fill_set_way;

  assign fill_set_way = {t_set, t_op.way};
  assign u_select     = 256'd1 << u_set_way;
  assign fill_select  = {256{t_fill}} & (256'd1 << fill_set_way);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      u_dirty         <= 1'b0;
      u_present_set   <= 1'b0;
      u_present_clear <= 1'b0;
    end else begin
      u_dirty         <= w_update;
      u_present_set   <= w_store;
      u_present_clear <= w_clears;
    end
  end

  always_ff @(posedge clk) begin
    if (w_valid) begin
      u_set_way <= w_set_way;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dirty   <= '0;
      present <= '0;
    end else begin
      for (int i = 0; i < 256; i++) begin
        if (fill_select[i]) begin
          dirty[i]   <= 1'b0;
          present[i] <= 1'b0;
        end else if (u_select[i]) begin
          if (u_dirty) begin
            dirty[i] <= 1'b1;
          end
          if (u_present_set) begin
            present[i] <= 1'b1;
          end else if (u_present_clear) begin
            present[i] <= 1'b0;
          end
        end
      end
    end
  end

  // ------------------------------------------------------------ wake queue
  logic             wake_release_tag;
  logic             wake_release_data;
  logic             wake_release_write;
  logic             wake_release_choice;
  logic             wake_add_admit;
  logic             wake_add_take;
  logic [WAKE_W-1:0] wake_out;

  esu_wake_queue #(.WIDTH(WAKE_W), .DEPTH(WAKE_DEPTH)) wake_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (w_clears),
    .push_data ({w_op.line, entry_mask}),
    .count     (wake_count[1:0]),
    .credit    (wake_credit),
    .out_valid (wake_valid),
    .out_data  (wake_out)
  );

  assign wake_count[3:2] = 2'b00;
  assign wake_line     = wake_out[57:16];
  assign wake_mask     = wake_out[15:0];

  logic victim_found;
  logic [1:0] victim_way;
  logic victim_spurious;
  logic choose_now;

  assign wake_add_admit      = admitted && arb_wake;
  assign wake_add_take       = t_take && (t_op.kind != KIND_LREAD);
  assign wake_release_tag    = t_valid && t_fail && t_op.reserved;
  // An update whose line has no waiter entry cannot wake, so its place is
  // returned from the data stage. This keeps back-to-back atomics on one bank
  // at full rate with two places.
  assign wake_release_data   = d_valid && d_op.reserved && !d_present;
  assign wake_release_write  = w_valid && w_op.reserved && w_present;
  assign wake_release_choice = choose_now && !victim_spurious && miss_victim_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wake_reserved <= 3'd0;
    end else begin
      wake_reserved <= wake_reserved + 3'(wake_add_admit) + 3'(wake_add_take)
                     - 3'(wake_release_tag) - 3'(wake_release_data) - 3'(wake_release_write)
                     - 3'(wake_release_choice);
    end
  end

  // ------------------------------------------------------------ line queue
  logic               line_push;
  logic [ENTRY_W-1:0] line_push_data;
  logic [ENTRY_W-1:0] line_head;
  logic               line_release_tag;
  logic [1:0]         queue_line_count_next;
  logic               line_landing;

  assign line_push = d_valid && makes_line(d_op);

  always_comb begin
    line_push_data[570]     = d_op.kind == KIND_EVICT;
    line_push_data[569:528] = d_op.line;
    line_push_data[527:512] = (d_op.kind == KIND_EVICT) ? 16'd0 : d_op.strb;
    if (d_op.kind == KIND_FORWARD) begin
      line_push_data[511:0] = {fill_buffer[1], fill_buffer[0]};
    end else begin
      line_push_data[511:0] = {merged_half[1], merged_half[0]};
    end
  end

  esu_line_queue #(.WIDTH(ENTRY_W)) line_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (line_push),
    .push_data (line_push_data),
    .pop       (line_grant),
    .count     (queue_line_count),
    .head_data (line_head)
  );

  assign line_release_tag      = t_valid && (t_op.kind == KIND_LREAD) && (t_fail || t_take);
  assign queue_line_count_next = queue_line_count + 2'(line_push) - 2'(line_grant);
  assign line_landing          = t_pass && makes_line(t_op);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_reserved <= 2'd0;
      line_count    <= 2'd0;
    end else begin
      line_reserved <= line_reserved + 2'(admitted && makes_line(arb_op)) - 2'(line_release_tag) - 2'(line_push);
      line_count    <= queue_line_count_next + 2'(line_landing);
    end
  end

  // The bus is an OR of every bank, so a bank drives zeros unless granted.
  assign line_bus_valid = line_grant;
  assign line_bus_dest  = line_grant & line_head[570];
  assign line_bus_line  = {42{line_grant}} & line_head[569:528];
  assign line_bus_mask  = {16{line_grant}} & line_head[527:512];
  assign line_bus_data  = {512{line_grant}} & line_head[511:0];
  assign line_bus_bank  = {3{line_grant}} & BANK_ID;

  // ------------------------------------------------------------ miss register
  logic [3:0] victim_excluded;
  logic [3:0] victim_waiters;
  logic [5:0] miss_set;

  assign miss_set      = line_set(miss_op.line, NUM_BANKS);
  assign fill_req_line = miss_op.line;

  // Ways with an update past the tag stage are not yet final in the dirty and waiter bits.
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      victim_excluded[w] = (d_valid && changes_line_state(d_op) && (d_set_way == {miss_set, 2'(w)}))
                        || (w_valid && changes_line_state(w_op) && (w_set_way == {miss_set, 2'(w)}))
                        || ((u_dirty || u_present_set || u_present_clear) && (u_set_way == {miss_set, 2'(w)}));
      victim_waiters[w]  = present[{miss_set, 2'(w)}];
    end
  end

  esu_victim_select victim_select (
    .pointer  (miss_pointer),
    .waiters  (victim_waiters),
    .excluded (victim_excluded),
    .found    (victim_found),
    .way      (victim_way),
    .spurious (victim_spurious)
  );

  assign choose_now = (miss_state == MISS_CHOOSE) && victim_found;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_state       <= MISS_IDLE;
      miss_victim_held <= 1'b0;
      evict_pending    <= 1'b0;
      fill_beats       <= 2'b00;
      fill_req_valid   <= 1'b0;
    end else begin
      fill_req_valid <= t_take;
      if (fill_valid && (fill_bank == BANK_ID)) begin
        fill_beats[fill_beat] <= 1'b1;
      end
      if (evict_done) begin
        evict_pending <= 1'b0;
      end
      case (miss_state)
        MISS_IDLE: begin
          if (t_take) begin
            miss_state       <= (t_op.kind == KIND_LREAD) ? MISS_FORWARD : MISS_CHOOSE;
            miss_victim_held <= t_op.kind != KIND_LREAD;
            fill_beats       <= 2'b00;
          end
        end
        MISS_CHOOSE: begin
          if (victim_found) begin
            miss_state       <= (dirty[{miss_set, victim_way}] || victim_spurious) ? MISS_EVICT : MISS_FILL;
            miss_victim_held <= 1'b0;
          end
        end
        MISS_EVICT: begin
          if (admitted && (arb_source == SOURCE_EVICT)) begin
            miss_state    <= MISS_FILL;
            evict_pending <= miss_dirty;
          end
        end
        MISS_FILL: begin
          if (admitted && (arb_source == SOURCE_FILL)) begin
            miss_state <= MISS_REPLAY;
          end
        end
        MISS_REPLAY: begin
          if (admitted && (arb_source == SOURCE_REPLAY)) begin
            miss_state <= MISS_IDLE;
          end
        end
        MISS_FORWARD: begin
          if (admitted && (arb_source == SOURCE_FILL)) begin
            miss_state <= MISS_FORWARD_SENT;
          end
        end
        MISS_FORWARD_SENT: begin
          if (d_valid && (d_op.kind == KIND_FORWARD)) begin
            miss_state <= MISS_IDLE;
          end
        end
        default: begin
          miss_state <= MISS_IDLE;
        end
      endcase
    end
  end

  // miss payload
  always_ff @(posedge clk) begin
    if (t_take) begin
      miss_op       <= t_op;
      miss_pointer  <= tag_read_data[62:61];
      for (int w = 0; w < 4; w++) begin
        miss_ways_valid[w] <= tag_read_data[64*w+63];
        miss_ways_tag[w]   <= tag_read_data[64*w +: TAG_W];
      end
    end
    if (choose_now) begin
      miss_way      <= victim_way;
      miss_dirty    <= dirty[{miss_set, victim_way}];
      miss_spurious <= victim_spurious;
    end
    if (fill_valid && (fill_bank == BANK_ID)) begin
      fill_buffer[fill_beat] <= fill_data;
    end
  end

  // ------------------------------------------------------------ line read hold
  // A line read that found the miss register busy waits until it frees.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lread_hold <= 1'b0;
    end else if (t_valid && (t_op.kind == KIND_LREAD) && t_fail) begin
      lread_hold <= 1'b1;
    end else if (miss_state == MISS_IDLE) begin
      lread_hold <= 1'b0;
    end
  end

  // ------------------------------------------------------------ tag sweep
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_busy <= 1'b1;
      sweep_set  <= 6'd0;
    end else if (sweep_busy) begin
      sweep_set <= sweep_set + 6'd1;
      if (sweep_set == 6'd63) begin
        sweep_busy <= 1'b0;
      end
    end
  end

endmodule
