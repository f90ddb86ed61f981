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
  input  logic [3:0]   wreq_tag,
  input  logic         wreq_probe,
  output logic         wreq_credit,
  output logic         wans_valid,
  output logic [3:0]   wans_tag,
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
  output logic [1:0]   line_evict,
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
  localparam int WAKE_DEPTH = 5;
  localparam int LINE_DEPTH = 2;
  localparam int GPU_W      = 53;
  localparam int WAIT_W     = 57;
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

  // Where the data stage finds the operand of an operation. A queue place
  // stays readable until the data stage of the operation popped from it.
  typedef enum logic [2:0] {
    SOURCE_NONE        = 3'd0,
    SOURCE_GPU         = 3'd1,
    SOURCE_WAIT        = 3'd2,
    SOURCE_LREAD       = 3'd3,
    SOURCE_RETRY       = 3'd4,
    SOURCE_LREAD_RETRY = 3'd5,
    SOURCE_MISS        = 3'd6
  } source_e;

  // reserved marks an operation that holds a place in the wake queue.
  typedef struct packed {
    kind_e             kind;
    logic              replay;
    logic [3:0]        op;
    logic [LINE_W-1:0] line;
    logic [2:0]        word;
    source_e           source;
    logic [1:0]        slot;
    logic [3:0]        tag;
    logic [3:0]        core;
    logic [2:0]        cond;
    logic              probe;
    logic              reserved;
    logic [1:0]        way;
    logic              dirty;
  } op_t;

  // data holds the GPU beat or operands, and the wait threshold in [63:0].
  // strb holds the GPU byte enables, and the stash mask of a line read.
  typedef struct packed {
    logic [127:0] data;
    logic [15:0]  strb;
  } operand_t;

  typedef enum logic [2:0] {
    MISS_IDLE         = 3'd0,
    MISS_CHOOSE       = 3'd1,
    MISS_EVICT        = 3'd2,
    MISS_FILL         = 3'd3,
    MISS_REPLAY       = 3'd4,
    MISS_FORWARD      = 3'd5,
    MISS_FORWARD_SENT = 3'd6
  } miss_e;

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

  // macros read in the tag stage: {waiter table, high half, low half}
  function automatic logic [2:0] accesses(input op_t r);
    return {reads_waiter(r), reads_half(r, 1'b1), reads_half(r, 1'b0)};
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
  logic               w_store;
  logic               w_store_data;
  logic               w_waiter_load;
  logic               w_registration_met;
  logic               w_same_half;
  logic [127:0]       w_beat;
  logic [63:0]        w_result;
  logic [63:0]        w_threshold;
  logic [86:0]        w_entry;
  logic               w_present;
  logic               w_reserve_kept;

  // write buffers, one per data half and one for the waiter table
  logic [1:0]         buffer_valid;
  logic [7:0]         buffer_set_way [2];
  logic [255:0]       buffer_data [2];
  logic               waiter_buffer_valid;
  logic [7:0]         waiter_buffer_set_way;
  logic [86:0]        waiter_buffer_data;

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
  logic [5:0]         miss_set;
  operand_t           miss_operand;
  logic [3:0]         miss_ways_valid;
  logic [TAG_W-1:0]   miss_ways_tag [4];
  logic [1:0]         miss_pointer;
  logic [1:0]         miss_way;
  logic               miss_dirty;
  logic               miss_spurious;
  logic [3:0]         set_present;
  logic [3:0]         set_dirty;
  logic [1:0]         fill_beats;
  logic               fill_asked;
  logic               fill_request;
  logic               beat_arrives;
  logic [1:0]         buffer_load;
  logic [1:0]         d_writes_half;
  logic               evict_pending;
  logic               miss_idle;

  // arbiter state
  logic [1:0]         block_half;
  logic               block_waiter;
  logic [LINE_W-1:0]  last_half_line [2];
  logic [LINE_W-1:0]  last_waiter_line;
  logic [2:0]         wake_reserved;
  logic [1:0]         line_reserved;
  logic               line_place;
  logic [5:0]         sweep_set;
  logic               arbiter_run;

  // ------------------------------------------------------------ input queues
  logic               gpu_available;
  logic [GPU_W-1:0]   gpu_entry;
  logic               gpu_pop;
  logic               gpu_update;
  logic               gpu_half;
  logic               wait_available;
  logic               wait_store;
  logic               wait_half;
  logic [WAIT_W-1:0]  wait_entry;
  logic               wait_pop;
  logic               lread_available;
  logic [LINE_W-1:0]  lread_entry;
  logic               lread_pop;
  logic [1:0]         gpu_head;
  logic               wait_head;
  logic               lread_head;
  logic [143:0]       gpu_late;
  logic [63:0]        wait_late;
  logic [15:0]        lread_late;
  // The line read queue has no admission flags.
  /* verilator lint_off UNUSEDSIGNAL */
  logic               lread_flag;
  /* verilator lint_on UNUSEDSIGNAL */

  // Operands wait in their queue place until the data stage, so the tag
  // stage carries none.
  esu_request_queue #(.WIDTH(GPU_W), .LATE_W(144), .DEPTH(4)) gpu_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (req_valid),
    .push_data  ({req_op, req_addr[47:3], req_tag}),
    .push_late  ({req_data, req_strb}),
    .push_flags ({req_op != OP_READ, req_addr[5]}),
    .pop        (gpu_pop),
    .available  (gpu_available),
    .read_data  (gpu_entry),
    .head_flags ({gpu_update, gpu_half}),
    .head_index (gpu_head),
    .late_index (d_op.slot),
    .late_data  (gpu_late),
    .credit     (req_credit)
  );

  esu_request_queue #(.WIDTH(WAIT_W), .LATE_W(64), .DEPTH(2)) wait_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (wreq_valid),
    .push_data  ({wreq_addr[47:3], wreq_core, wreq_cond, wreq_tag, wreq_probe}),
    .push_late  (wreq_threshold),
    .push_flags ({!wreq_probe, wreq_addr[5]}),
    .pop        (wait_pop),
    .available  (wait_available),
    .read_data  (wait_entry),
    .head_flags ({wait_store, wait_half}),
    .head_index (wait_head),
    .late_index (d_op.slot[0]),
    .late_data  (wait_late),
    .credit     (wreq_credit)
  );

  esu_request_queue #(.WIDTH(LINE_W), .LATE_W(16), .FLAG_W(1), .DEPTH(2)) lread_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (lread_valid),
    .push_data  (lread_line),
    .push_late  (lread_mask),
    .push_flags (1'b0),
    .pop        (lread_pop),
    .available  (lread_available),
    .read_data  (lread_entry),
    .head_flags (lread_flag),
    .head_index (lread_head),
    .late_index (d_op.slot[0]),
    .late_data  (lread_late),
    .credit     (lread_credit)
  );

  // ------------------------------------------------------------ retry registers
  // An operation leaves its input queue, and returns its credit, when the
  // arbiter takes it. One that fails in the tag stage waits here instead and
  // blocks its queues until it is issued again. A GPU request or registration
  // fails only while the miss register is busy, and none is admitted then, so
  // one place is enough for both queues. A line read is admitted behind
  // another line read only while the miss register is idle, for the same
  // reason.
  logic              retry_valid;
  op_t               retry_op;
  logic              lread_retry_valid;
  logic [LINE_W-1:0] lread_retry_line;
  logic [15:0]       lread_retry_mask;
  operand_t          retry_operand;
  logic              t_request;
  logic              t_lread;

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
    gpu_candidate.op       = gpu_entry[52:49];
    gpu_candidate.line     = gpu_entry[48:7];
    gpu_candidate.word     = gpu_entry[6:4];
    gpu_candidate.source   = SOURCE_GPU;
    gpu_candidate.slot     = gpu_head;
    gpu_candidate.tag      = gpu_entry[3:0];
    gpu_candidate.reserved = gpu_entry[52:49] != OP_READ;
  end

  always_comb begin
    wait_candidate           = '0;
    wait_candidate.kind      = KIND_WAIT;
    wait_candidate.op        = OP_READ;
    wait_candidate.line      = wait_entry[56:15];
    wait_candidate.word      = wait_entry[14:12];
    wait_candidate.source    = SOURCE_WAIT;
    wait_candidate.slot      = {1'b0, wait_head};
    wait_candidate.core      = wait_entry[11:8];
    wait_candidate.cond      = wait_entry[7:5];
    wait_candidate.tag       = wait_entry[4:1];
    wait_candidate.probe     = wait_entry[0];
  end

  always_comb begin
    lread_candidate      = '0;
    lread_candidate.kind = KIND_LREAD;
    lread_candidate.slot = {1'b0, lread_head};
    if (lread_retry_valid) begin
      lread_candidate.line   = lread_retry_line;
      lread_candidate.source = SOURCE_LREAD_RETRY;
    end else begin
      lread_candidate.line   = lread_entry;
      lread_candidate.source = SOURCE_LREAD;
    end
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
    fill_candidate.line   = miss_op.line;
    fill_candidate.source = SOURCE_MISS;
    fill_candidate.way    = miss_way;
  end

  always_comb begin
    replay_candidate          = miss_op;
    replay_candidate.replay   = 1'b1;
    replay_candidate.source   = SOURCE_MISS;
    replay_candidate.reserved = miss_op.reserved && !miss_spurious;
  end

  // ------------------------------------------------------------ arbiter
  logic [3:0] wake_count;
  logic [1:0] queue_line_count;
  logic [3:0] wake_free;
  logic       t_claims;
  logic       wake_room;
  logic       request_hold;
  logic       run;
  logic       fill_go;
  logic       evict_go;
  logic       lread_go;
  logic       replay_go;
  logic       retry_go;
  logic       gpu_go;
  logic       wait_go;
  logic       take_fill;
  logic       take_evict;
  logic       take_lread;
  logic       take_replay;
  logic       take_retry;
  logic       take_gpu;
  logic       take_wait;
  logic       arb_valid;
  op_t        arb_op;
  logic       arb_wake;
  logic       admitted;
  logic       miss_busy;
  logic [2:0] blocks;
  logic [2:0] evict_access;
  logic [2:0] gpu_access;
  logic [2:0] wait_access;
  logic [2:0] replay_access;
  logic [2:0] retry_access;

  assign blocks        = {block_waiter, block_half};
  assign evict_access  = {miss_spurious, miss_dirty, miss_dirty};
  assign gpu_access    = {gpu_update, gpu_half, !gpu_half};
  assign wait_access   = {wait_store, wait_half, !wait_half};

  assign wake_free = 4'(WAKE_DEPTH) - wake_count - 4'(wake_reserved);
  // A GPU read or registration in the tag stage takes a wake place if it
  // misses, so an update admitted in the same cycle leaves that place to it.
  assign t_claims   = t_request && !t_op.reserved;
  assign wake_room  = (wake_free != 4'd0) && !(t_claims && (wake_free == 4'd1));
  // With no place free, that GPU read or registration fails if it misses and
  // takes the retry register, which has one place. No request is admitted
  // behind it, so a second one cannot fail in the next cycle and overwrite
  // it, nor pass it.
  assign request_hold = t_claims && (wake_free == 4'd0);
  assign run       = arbiter_run;
  assign miss_busy = !miss_idle;

  // The fill data is in the write buffers, so the fill writes only the tag.
  assign fill_go   = run && (fill_beats == 2'b11)
                         && ((miss_state == MISS_FILL) || ((miss_state == MISS_FORWARD) && line_place));
  assign evict_go  = run && (miss_state == MISS_EVICT)
                         && (!miss_dirty || line_place)
                         && !(|(evict_access & blocks));
  assign lread_go  = run && line_place
                         && (lread_retry_valid ? !miss_busy : (lread_available && (!miss_busy || !t_lread)))
                         && !(|block_half);
  assign replay_go = run && (miss_state == MISS_REPLAY) && !evict_pending
                         && !(|(replay_access & blocks));
  assign retry_go  = run && retry_valid && !miss_busy
                         && (!retry_op.reserved || wake_room)
                         && !(|(retry_access & blocks));
  assign gpu_go    = run && !retry_valid && gpu_available && !miss_busy && !request_hold
                         && (!gpu_update || wake_room)
                         && !(|(gpu_access & blocks));
  assign wait_go   = run && !retry_valid && wait_available && !miss_busy && !request_hold
                         && !(|(wait_access & blocks));

  // Priority: fill, eviction, line read, replay, retry, GPU, registration.
  // Fill, eviction and replay each need their own miss state, and retry,
  // GPU and registration need the idle state, so only the line read takes
  // part in every decision. A full retry register holds back both queues.
  // A registration that has lost seven slots to GPU requests goes before
  // the next one, so a stream of GPU requests cannot hold it off.
  logic [2:0] wait_lost;
  logic       wait_first;

  assign wait_first  = (wait_lost == 3'd7) && wait_go;
  assign take_fill   = fill_go;
  assign take_evict  = evict_go;
  assign take_lread  = lread_go && !fill_go && !evict_go;
  assign take_replay = replay_go && !lread_go;
  assign take_retry  = retry_go && !lread_go;
  assign take_gpu    = gpu_go && !lread_go && !wait_first;
  assign take_wait   = wait_go && !lread_go && (!gpu_go || wait_first);

  // Counts the slots that the registration at the head of the queue has
  // lost to GPU requests; it stops at seven and clears when one is taken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_lost <= 3'd0;
    end else if (take_wait) begin
      wait_lost <= 3'd0;
    end else if (wait_go && take_gpu) begin
      wait_lost <= wait_lost + 3'd1;
    end
  end

  assign arb_valid = fill_go || evict_go || lread_go || replay_go || retry_go || gpu_go || wait_go;
  assign arb_op    = ({$bits(op_t){take_fill}}   & fill_candidate)
                   | ({$bits(op_t){take_evict}}  & evict_candidate)
                   | ({$bits(op_t){take_lread}}  & lread_candidate)
                   | ({$bits(op_t){take_replay}} & replay_candidate)
                   | ({$bits(op_t){take_retry}}  & retry_op)
                   | ({$bits(op_t){take_gpu}}    & gpu_candidate)
                   | ({$bits(op_t){take_wait}}   & wait_candidate);

  assign arb_wake = (take_retry && retry_op.reserved) || (take_gpu && gpu_update);
  assign admitted = arb_valid;

  assign gpu_pop   = take_gpu;
  assign wait_pop  = take_wait;
  assign lread_pop = take_lread && !lread_retry_valid;

  // ------------------------------------------------------------ drain rule
  // After a write is admitted whose macro still has a pending write for another
  // line, the next slot leaves that macro idle so the older write can drain
  // before the write buffer is needed again. The line compare is made for each
  // writing candidate beside the arbiter, so only three bits pass its select.
  logic [1:0] pending_half;
  logic       pending_waiter;
  logic [1:0] block_half_next;
  logic       block_waiter_next;
  logic [2:0] replay_block;
  logic [2:0] retry_block;
  logic [2:0] gpu_block;
  logic [2:0] wait_block;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      pending_half[h] = buffer_valid[h]
                     || (t_valid && writes_half(t_op, h[0]))
                     || d_writes_half[h];
    end
  end

  assign pending_waiter = waiter_buffer_valid
                       || (t_valid && writes_waiter(t_op))
                       || (d_valid && writes_waiter(d_op))
                       || (w_valid && writes_waiter(w_op));

  function automatic logic [2:0] drain_block(input op_t r, input logic [1:0] pending_h, input logic pending_w,
                                             input logic [LINE_W-1:0] line_low, input logic [LINE_W-1:0] line_high,
                                             input logic [LINE_W-1:0] line_waiter);
    return {writes_waiter(r) && pending_w && (line_waiter != r.line),
            writes_half(r, 1'b1) && pending_h[1] && (line_high != r.line),
            writes_half(r, 1'b0) && pending_h[0] && (line_low != r.line)};
  endfunction

  assign replay_block = drain_block(replay_candidate, pending_half, pending_waiter,
                                    last_half_line[0], last_half_line[1], last_waiter_line);
  assign retry_block  = drain_block(retry_op, pending_half, pending_waiter,
                                    last_half_line[0], last_half_line[1], last_waiter_line);
  assign gpu_block    = drain_block(gpu_candidate, pending_half, pending_waiter,
                                    last_half_line[0], last_half_line[1], last_waiter_line);
  assign wait_block   = drain_block(wait_candidate, pending_half, pending_waiter,
                                    last_half_line[0], last_half_line[1], last_waiter_line);

  always_comb begin
    {block_waiter_next, block_half_next} = ({3{take_replay}} & replay_block) | ({3{take_retry}} & retry_block)
                                         | ({3{take_gpu}} & gpu_block) | ({3{take_wait}} & wait_block);
  end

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
      end else if (beat_arrives && (fill_beat == h[0])) begin
        last_half_line[h] <= miss_op.line;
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

  // The controls come from the go signals, not from the loaded take
  // signals. A line read that loses to an eviction reads the tag macro for
  // nothing, which is harmless. A fill and a replay both address the miss set.
  logic [5:0] arb_set;

  always_comb begin
    if (fill_go || (replay_go && !lread_go)) begin
      arb_set = line_set(miss_op.line, NUM_BANKS);
    end else if (lread_go) begin
      arb_set = line_set(lread_candidate.line, NUM_BANKS);
    end else if (retry_go) begin
      arb_set = line_set(retry_op.line, NUM_BANKS);
    end else if (gpu_go && !wait_first) begin
      arb_set = line_set(gpu_candidate.line, NUM_BANKS);
    end else begin
      arb_set = line_set(wait_candidate.line, NUM_BANKS);
    end
  end

  assign tag_enable  = sweep_busy || (fill_go && (miss_state == MISS_FILL))
                    || lread_go || replay_go || retry_go || gpu_go || wait_go;
  assign tag_write   = sweep_busy || (fill_go && (miss_state == MISS_FILL));
  assign tag_address = sweep_busy ? sweep_set : arb_set;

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
  logic             t_conflict;
  logic             t_miss;
  logic             t_place;
  logic             t_take;
  logic             t_fail;
  logic             t_pass;

  assign t_set    = line_set(t_op.line, NUM_BANKS);
  assign t_tag    = line_tag(t_op.line, NUM_BANKS)[TAG_W-1:0];
  assign t_lookup = looks_up(t_op);

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      hit_vector[w] = tag_read_data[64*w+63] && (tag_read_data[64*w +: TAG_W] == t_tag);
    end
  end

  // A set-way compare against the tag stage takes the hit vector directly,
  // without waiting for the encoded way.
  function automatic logic t_matches(input logic [7:0] other, input logic [5:0] set, input logic lookup,
                                     input logic [3:0] hits, input logic [1:0] way);
    return (other[7:2] == set) && (lookup ? hits[other[1:0]] : (other[1:0] == way));
  endfunction

  assign t_hit   = |hit_vector;
  assign hit_way = {hit_vector[3] | hit_vector[2], hit_vector[3] | hit_vector[1]};
  assign t_way   = t_lookup ? hit_way : t_op.way;

  // Requests to a set whose victim is still being chosen, or to the chosen victim, wait behind the miss.
  assign t_conflict = t_valid && t_lookup && (line_set(miss_op.line, NUM_BANKS) == t_set)
                   && ((miss_state == MISS_CHOOSE)
                       || (((miss_state == MISS_EVICT) || (miss_state == MISS_FILL)) && t_hit && (hit_way == miss_way)));
  assign t_miss     = t_valid && t_lookup && !t_hit && !t_conflict;
  // A miss that may choose a victim holds a wake place from here on: an
  // update its own, a GPU read or registration one that it takes now. With
  // none free it fails and waits in the retry register, so the victim choice
  // never waits for the wake queue.
  assign t_place    = t_lread || t_op.reserved || (wake_free != 4'd0);
  assign t_take     = t_miss && (miss_state == MISS_IDLE) && t_place;
  assign t_fail     = t_conflict || (t_miss && !t_take);
  assign t_pass     = t_valid && !t_fail && !t_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry_valid       <= 1'b0;
      lread_retry_valid <= 1'b0;
    end else begin
      retry_valid       <= (t_request && t_fail) || (retry_valid && !take_retry);
      lread_retry_valid <= (t_lread && t_fail) || (lread_retry_valid && !take_lread);
    end
  end

  // Loaded from every queue operation in the tag stage, so the enable does
  // not wait for the tag compare.
  always_ff @(posedge clk) begin
    if (t_request) begin
      retry_op        <= t_op;
      retry_op.source <= SOURCE_RETRY;
      retry_access    <= accesses(t_op);
    end
    if (t_lread) begin
      lread_retry_line <= t_op.line;
    end
  end

  // The source and macro flags of the tag stage are registers of their own,
  // because t_valid has a large fan-out and the flags feed the arbiter and
  // the macro controls.
  logic [1:0] t_access_half;
  logic       t_access_waiter;
  logic       t_fill;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t_valid         <= 1'b0;
      t_request       <= 1'b0;
      t_lread         <= 1'b0;
      t_fill          <= 1'b0;
      t_access_half   <= 2'b00;
      t_access_waiter <= 1'b0;
    end else begin
      t_valid         <= admitted;
      t_request       <= take_retry || take_gpu || take_wait;
      t_lread         <= take_lread;
      t_fill          <= take_fill && (miss_state == MISS_FILL);
      {t_access_waiter, t_access_half} <= ({3{take_evict}}  & evict_access)
                                        | ({3{take_lread}}  & 3'b011)
                                        | ({3{take_replay}} & replay_access)
                                        | ({3{take_retry}}  & retry_access)
                                        | ({3{take_gpu}}    & gpu_access)
                                        | ({3{take_wait}}   & wait_access);
    end
  end

  always_ff @(posedge clk) begin
    t_op <= arb_op;
  end

  // ------------------------------------------------------------ data and waiter macros
  logic [7:0]   t_set_way;
  logic [7:0]   fill_set_way;
  logic [7:0]   w_set_way;
  logic [7:0]   d_set_way;
  logic [255:0] d_new_half;
  logic [7:0]   load_set_way;
  logic [1:0]   drain_half;
  logic [1:0]   data_enable;
  logic [1:0]   data_write;
  logic [7:0]   data_address [2];
  logic [255:0] data_write_data [2];
  logic [255:0] data_read_data [2];

  assign t_set_way    = {t_set, t_way};
  assign fill_set_way = {t_set, t_op.way};
  assign w_set_way    = set_way(w_op);
  assign d_set_way    = set_way(d_op);

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      d_writes_half[h]   = d_valid && writes_half(d_op, h[0]);
      drain_half[h]      = !t_access_half[h] && buffer_valid[h];
      data_enable[h]     = t_access_half[h] || drain_half[h];
      data_write[h]      = !t_access_half[h];
      data_address[h]    = t_access_half[h] ? t_set_way : buffer_set_way[h];
      data_write_data[h] = buffer_data[h];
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
  // The new half of a write enters its buffer at the end of the data stage,
  // and the buffer drains in the next cycle in which its macro is free, so it
  // also serves as the write-back register of the half. The drain rule keeps
  // the buffer free, or holding the same set and way, when a write arrives.
  // A fill beat enters the same way, as a write of the victim's way, or is
  // only held there for the forward of a line read that missed. No write is
  // in the data stage then, because the fill request waits for the buffers.
  assign load_set_way = beat_arrives ? {miss_set, miss_way} : d_set_way;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      buffer_load[h] = d_writes_half[h] || (beat_arrives && (fill_beat == h[0]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid <= 2'b00;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (d_writes_half[h] || (beat_arrives && (fill_beat == h[0]) && (miss_state == MISS_FILL))) begin
          buffer_valid[h] <= 1'b1;
        end else if (drain_half[h]) begin
          buffer_valid[h] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (buffer_load[h]) begin
        buffer_set_way[h] <= load_set_way;
        buffer_data[h]    <= d_new_half;
      end
    end
  end

  // waiter table
  logic         d_store;
  logic [127:0] w_new_entry;
  logic         direct_waiter;
  logic         drain_waiter;
  logic         waiter_enable;
  logic [7:0]   waiter_address;
  logic [127:0] waiter_write_data;
  logic [127:0] waiter_read_data;

  assign direct_waiter   = !t_access_waiter && w_store
                        && (!waiter_buffer_valid || (waiter_buffer_set_way == w_set_way));
  assign drain_waiter    = !t_access_waiter && waiter_buffer_valid
                        && !(w_store && (waiter_buffer_set_way == w_set_way));
  assign waiter_enable   = t_access_waiter || direct_waiter || drain_waiter;
  assign waiter_address  = t_access_waiter ? t_set_way : (direct_waiter ? w_set_way : waiter_buffer_set_way);
  // w_store_data is a copy of w_store for this 128-bit select.
  // An entry takes 87 bits of the word, and the rest is written as zeros.
  assign waiter_write_data = (w_store_data && (!waiter_buffer_valid || (waiter_buffer_set_way == w_set_way)))
                           ? w_new_entry : {41'd0, waiter_buffer_data};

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
    if (w_waiter_load) begin
      waiter_buffer_set_way <= w_set_way;
      waiter_buffer_data    <= w_new_entry[86:0];
    end
  end

  // ------------------------------------------------------------ tag stage to data stage
  // The word select and the forwarding sources are decided here, a stage
  // early, so the data stage runs from the macro through one half select and
  // one word select into the ALU. The operation now in the data stage loads
  // its write buffer at this edge.
  logic [3:0] t_word_select;
  logic       t_forward_write;
  logic       t_forward_result;
  logic [1:0] t_forward_buffer;
  logic       t_entry_from_buffer;
  logic [1:0] d_forward_buffer;
  logic [3:0] d_word_select;
  logic       d_result_select;
  logic       d_entry_from_buffer;
  logic       d_match_write;
  logic       d_entry_from_write;
  logic       d_match_update;
  logic [3:0] d_set_present;

  assign t_word_select    = 4'd1 << t_op.word[1:0];
  assign t_forward_write  = d_valid && writes_half(d_op, t_op.word[2])
                         && t_matches(d_set_way, t_set, t_lookup, hit_vector, t_op.way);
  assign t_forward_result = t_forward_write && is_atomic(d_op) && (d_op.word[1:0] == t_op.word[1:0]);

  // Match against the waiter buffer as it will be after this edge. An
  // operation that uses the entry reads the waiter table in this cycle, so the
  // buffer neither drains nor is bypassed now, and a registration in
  // write-back goes into it.
  assign t_entry_from_buffer = w_store ? t_matches(w_set_way, t_set, t_lookup, hit_vector, t_op.way)
                                       : (waiter_buffer_valid
                                          && t_matches(waiter_buffer_set_way, t_set, t_lookup, hit_vector, t_op.way));

  // Match against the write buffer as it will be after this edge. Only a
  // half that the operation reads in this cycle matters, and that half does
  // not drain now. A fill beat that lands at this edge is for the victim's
  // way, which no lookup passes.
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      t_forward_buffer[h] = (t_op.kind == KIND_FORWARD)
                         || (d_writes_half[h] ? t_matches(d_set_way, t_set, t_lookup, hit_vector, t_op.way)
                                              : (buffer_valid[h]
                                                 && t_matches(buffer_set_way[h], t_set, t_lookup, hit_vector,
                                                              t_op.way)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= t_pass && (t_op.kind != KIND_FILL);
    end
  end

  // Loaded every cycle, because each use of the data stage is qualified by d_valid.
  always_ff @(posedge clk) begin
    d_op                <= t_op;
    d_op.way            <= t_way;
    d_forward_buffer    <= t_forward_buffer;
    d_word_select       <= t_word_select;
    d_result_select     <= t_forward_result;
    d_entry_from_buffer <= t_entry_from_buffer;
    d_match_write       <= t_matches(d_set_way, t_set, t_lookup, hit_vector, t_op.way);
    d_match_update      <= t_matches(w_set_way, t_set, t_lookup, hit_vector, t_op.way);
    for (int w = 0; w < 4; w++) begin
      d_set_present[w] <= present[{t_set, 2'(w)}];
      if (u_set_way == {t_set, 2'(w)}) begin
        if (u_present_set) begin
          d_set_present[w] <= 1'b1;
        end else if (u_present_clear) begin
          d_set_present[w] <= 1'b0;
        end
      end
    end
  end

  // ------------------------------------------------------------ data stage
  logic [255:0] merged_half [2];
  logic         d_half;
  logic [1:0]   d_word;
  logic [63:0]  half_word;
  logic [63:0]  old_word;
  logic [63:0]  d_result;
  operand_t     d_operand;
  logic         d_retry_load;
  logic         d_lread_retry_load;
  logic         d_miss_load;
  logic [255:0] half_merged;
  logic [255:0] write_half;
  logic [255:0] d_half_old;

  assign d_half = d_op.word[2];

  // operand from its queue place, or from the register that kept it
  always_comb begin
    case (d_op.source)
      SOURCE_GPU:         d_operand = gpu_late;
      SOURCE_WAIT:        d_operand = {64'd0, wait_late, 16'd0};
      SOURCE_LREAD:       d_operand = {128'd0, lread_late};
      SOURCE_RETRY:       d_operand = retry_operand;
      SOURCE_LREAD_RETRY: d_operand = {128'd0, lread_retry_mask};
      SOURCE_MISS:        d_operand = miss_operand;
      default:            d_operand = '0;
    endcase
  end

  // A request that failed or missed in the tag stage keeps its operand from
  // here, the last cycle in which its queue place is sure to hold it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_retry_load       <= 1'b0;
      d_lread_retry_load <= 1'b0;
      d_miss_load        <= 1'b0;
    end else begin
      d_retry_load       <= t_request && t_fail;
      d_lread_retry_load <= t_lread && t_fail;
      d_miss_load        <= t_take;
    end
  end

  always_ff @(posedge clk) begin
    if (d_retry_load) begin
      retry_operand <= d_operand;
    end
    if (d_lread_retry_load) begin
      lread_retry_mask <= d_operand.strb;
    end
    if (d_miss_load) begin
      miss_operand <= d_operand;
    end
  end

  assign d_word = d_op.word[1:0];

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      merged_half[h] = d_forward_buffer[h] ? buffer_data[h] : data_read_data[h];
    end
  end

  // The merged half already holds the newest copy of every word, so the old
  // word is taken from it. The result register keeps a short path of its own
  // for the forwarding loop.
  always_comb begin
    half_word = '0;
    for (int i = 0; i < 4; i++) begin
      half_word = half_word | ({64{d_word_select[i]}} & half_merged[64*i +: 64]);
    end
  end

  assign half_merged = merged_half[d_half];
  assign old_word    = d_result_select ? w_result : half_word;

  // The registration is checked against the old word here, beside the ALU,
  // so the write-back stage knows early whether it stores an entry.
  logic registration_met;

  esu_waiter_check registration_check (
    .condition (d_op.cond),
    .value     (old_word),
    .threshold (d_operand.data[63:0]),
    .met       (registration_met)
  );

  assign d_store = d_valid && (d_op.kind == KIND_WAIT) && !d_op.probe && !registration_met;

  esu_atomic_alu alu (
    .op        (d_op.op),
    .old_value (old_word),
    .operand   (d_operand.data[63:0]),
    .compare   (d_operand.data[127:64]),
    .new_value (d_result)
  );

  // Lanes are decoded with constant selects. Synthesis reads a variable
  // part-select on the left as a negative shift, which its netlist then
  // simulates wrongly.
  always_comb begin
    write_half = half_merged;
    for (int i = 0; i < 32; i++) begin
      if (d_operand.strb[i%16] && (d_word[1] == 1'(i/16))) begin
        write_half[8*i +: 8] = d_operand.data[8*(i%16) +: 8];
      end
    end
  end

  // A fill beat takes the place of the half, so that only the word select of
  // the result follows the ALU on the way into the write buffer.
  always_comb begin
    if (beat_arrives) begin
      d_half_old = fill_data;
    end else if (d_op.op == OP_WRITE) begin
      d_half_old = write_half;
    end else begin
      d_half_old = half_merged;
    end
  end

  // Decoded per word for the same reason as write_half.
  always_comb begin
    d_new_half = d_half_old;
    for (int i = 0; i < 4; i++) begin
      if (is_atomic(d_op) && !beat_arrives && (d_word == 2'(i))) begin
        d_new_half[64*i +: 64] = d_result;
      end
    end
  end

  // waiter entry through the write-back stage and the waiter buffer
  logic         w_clears;
  logic         entry_from_write;
  logic         entry_cleared;
  logic         entry_from_buffer;
  logic [86:0]  d_entry;
  logic [7:0]   w_value_select;
  logic         d_present;
  logic         d_present_early;

  assign entry_from_write  = d_entry_from_write;
  assign entry_cleared     = w_clears && d_match_write;
  assign entry_from_buffer = d_entry_from_buffer;
  assign d_entry           = entry_from_write ? w_new_entry[86:0]
                           : (entry_from_buffer ? waiter_buffer_data : waiter_read_data[86:0]);
  // The same without the clear by the write-back stage, which is late.
  assign d_present_early   = entry_from_write
                          || (u_present_set && d_match_update)
                          || (!(u_present_clear && d_match_update) && d_set_present[d_op.way]);
  assign d_present         = entry_from_write
                          || (!entry_cleared && ((u_present_set && d_match_update)
                                                 || (!(u_present_clear && d_match_update)
                                                     && d_set_present[d_op.way])));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid            <= 1'b0;
      w_store            <= 1'b0;
      w_store_data       <= 1'b0;
      w_waiter_load      <= 1'b0;
      d_entry_from_write <= 1'b0;
    end else begin
      w_valid            <= d_valid && ((d_op.kind == KIND_GPU) || (d_op.kind == KIND_WAIT) || (d_op.kind == KIND_EVICT));
      w_store            <= d_store;
      w_store_data       <= d_store;
      w_waiter_load      <= d_store;
      d_entry_from_write <= d_store && t_matches(d_set_way, t_set, t_lookup, hit_vector, t_op.way);
    end
  end

  // Loaded every cycle, because each use of the write-back stage is qualified
  // by w_valid or by a flag that it qualifies.
  always_ff @(posedge clk) begin
    w_op                <= d_op;
    w_beat              <= half_merged[128*d_word[1] +: 128];
    w_result            <= d_result;
    w_threshold         <= d_operand.data[63:0];
    w_entry             <= d_entry;
    w_value_select      <= 8'd1 << {d_op.word[2], d_entry[84:83]};
    w_present           <= d_present;
    w_reserve_kept      <= d_op.reserved && d_present_early;
    w_registration_met  <= registration_met;
    w_same_half         <= entry_from_write ? (w_new_entry[85] == d_op.word[2])
                         : entry_from_buffer ? (waiter_buffer_data[85] == d_op.word[2])
                         : (waiter_read_data[85] == d_op.word[2]);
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

  // The old word comes from the beat kept for the response. The entry's word
  // is read from the new half, which is in the write buffer of its half in
  // this cycle.
  assign w_old_word  = w_op.word[0] ? w_beat[127:64] : w_beat[63:0];
  // The word is chosen by a one-hot select decoded a stage earlier, since the
  // waiter check behind it decides the wake in this cycle.
  always_comb begin
    entry_value = '0;
    for (int k = 0; k < 8; k++) begin
      entry_value = entry_value | ({64{w_value_select[k]}} & buffer_data[k / 4][64*(k % 4) +: 64]);
    end
  end

  esu_waiter_check wake_check (
    .condition (entry_cond),
    .value     (entry_value),
    .threshold (entry_threshold),
    .met       (entry_met)
  );

  // Only a write to the half that holds the waited word can meet the condition.
  assign w_update      = w_valid && is_update(w_op);
  assign w_wake_update = w_update && w_present && (entry_any || (w_same_half && entry_met));
  assign w_wake_evict  = w_valid && (w_op.kind == KIND_EVICT) && w_present;
  assign w_clears      = w_wake_update || w_wake_evict;

  assign w_met    = w_op.probe || w_registration_met;
  assign core_bit = 16'd1 << w_op.core;

  assign entry_same = (entry_word == w_op.word) && (entry_cond == w_op.cond) && (entry_threshold == w_threshold);

  always_comb begin
    w_new_entry = '0;
    if (w_present) begin
      w_new_entry[63:0]  = entry_threshold;
      w_new_entry[79:64] = entry_mask | core_bit;
      w_new_entry[82:80] = entry_cond;
      w_new_entry[85:83] = entry_word;
      w_new_entry[86]    = entry_any || !entry_same;
    end else begin
      w_new_entry[63:0]  = w_threshold;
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
      wans_tag   <= w_op.tag;
      wans_value <= w_old_word;
      wans_met   <= w_met;
      if (w_op.op == OP_READ) begin
        rsp_data <= w_beat;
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
  logic [31:0]  u_select;
  logic [255:0] fill_select;
  logic [7:0]   u_dirty_group;
  logic [7:0]   u_present_set_group;
  logic [7:0]   u_present_clear_group;

  assign u_select     = 32'd1 << u_set_way[4:0];
  assign fill_select  = {256{t_fill}} & (256'd1 << fill_set_way);

  // Each eighth of the arrays takes its own copy of the update flags, which
  // cuts their fan-out to 32 bits.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      u_dirty_group         <= 8'd0;
      u_present_set_group   <= 8'd0;
      u_present_clear_group <= 8'd0;
    end else begin
      for (int g = 0; g < 8; g++) begin
        u_dirty_group[g]         <= w_update && (w_set_way[7:5] == 3'(g));
        u_present_set_group[g]   <= w_store && (w_set_way[7:5] == 3'(g));
        u_present_clear_group[g] <= w_clears && (w_set_way[7:5] == 3'(g));
      end
    end
  end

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
        end else if (u_select[i % 32]) begin
          if (u_dirty_group[i / 32]) begin
            dirty[i] <= 1'b1;
          end
          if (u_present_set_group[i / 32]) begin
            present[i] <= 1'b1;
          end else if (u_present_clear_group[i / 32]) begin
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
  logic             wake_add_admit;
  logic             wake_add_take;
  logic [WAKE_W-1:0] wake_out;

  esu_wake_queue #(.WIDTH(WAKE_W), .DEPTH(WAKE_DEPTH)) wake_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (w_clears),
    .push_data ({w_op.line, entry_mask}),
    .count     (wake_count[2:0]),
    .credit    (wake_credit),
    .out_valid (wake_valid),
    .out_data  (wake_out)
  );

  assign wake_count[3] = 1'b0;
  assign wake_line     = wake_out[57:16];
  assign wake_mask     = wake_out[15:0];

  logic victim_found;
  logic [1:0] victim_way;
  logic victim_spurious;
  logic choose_now;

  assign wake_add_admit     = admitted && arb_wake;
  assign wake_add_take      = t_take && !t_lread && !t_op.reserved;
  // An update whose line has no waiter entry cannot wake, so its place is
  // returned from the data stage. This keeps back-to-back atomics on one bank
  // at full rate with two places. An entry that the write-back stage clears
  // in the same cycle is not seen here, and that place is returned a cycle
  // later.
  assign wake_release_data  = d_valid && d_op.reserved && !d_present_early;
  assign wake_release_write = w_valid && w_reserve_kept;

  // The admission and the miss take, both decided late, are added last.
  logic [2:0] wake_reserved_base;

  assign wake_reserved_base = wake_reserved
                            - 3'(wake_release_tag) - 3'(wake_release_data) - 3'(wake_release_write);

  // The place of an operation that failed in the tag stage is returned one
  // cycle late, to keep the tag compare out of the count.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wake_release_tag <= 1'b0;
      wake_reserved    <= 3'd0;
    end else begin
      wake_release_tag <= t_valid && t_fail && t_op.reserved;
      wake_reserved    <= wake_reserved_base + 3'(wake_add_admit) + 3'(wake_add_take);
    end
  end

  // ------------------------------------------------------------ line queue
  logic               line_push;
  logic [ENTRY_W-1:0] line_push_data;
  logic [ENTRY_W-1:0] line_head;
  logic               line_release_tag;
  logic [1:0]         queue_line_count_next;
  logic [1:0]         line_reserved_next;
  logic               line_landing;

  assign line_push = d_valid && makes_line(d_op);

  always_comb begin
    line_push_data[570]     = d_op.kind == KIND_EVICT;
    line_push_data[569:528] = d_op.line;
    line_push_data[527:512] = (d_op.kind == KIND_EVICT) ? 16'd0 : d_operand.strb;
    line_push_data[511:0]   = {merged_half[1], merged_half[0]};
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

  assign queue_line_count_next = queue_line_count + 2'(line_push) - 2'(line_grant);
  assign line_reserved_next    = line_reserved + 2'(take_lread || (take_fill && (miss_state == MISS_FORWARD))
                                                    || (take_evict && miss_dirty))
                               - 2'(line_release_tag) - 2'(line_push);
  assign line_landing          = t_pass && makes_line(t_op);

  // A line read that failed or missed returns its place one cycle late.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_release_tag <= 1'b0;
      line_reserved    <= 2'd0;
      line_place       <= 1'b1;
      line_count       <= 2'd0;
    end else begin
      line_release_tag <= t_lread && !t_pass;
      line_reserved    <= line_reserved_next;
      line_place       <= (3'(queue_line_count_next) + 3'(line_reserved_next)) < 3'(LINE_DEPTH);
      line_count       <= queue_line_count_next + 2'(line_landing);
    end
  end

  // ------------------------------------------------------------ line destinations
  // Bit i of line_evict marks line i of line_count as an eviction, so both
  // move together: a grant shifts the bits down and a landing line is added
  // behind the lines kept. Bits beyond the count stay clear.
  logic [1:0] line_evict_kept;
  logic       line_kept;

  assign line_evict_kept = line_grant ? {1'b0, line_evict[1]} : line_evict;
  assign line_kept       = line_count != 2'(line_grant);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_evict <= 2'b00;
    end else begin
      line_evict <= line_evict_kept;
      if (line_landing) begin
        line_evict[line_kept] <= t_op.kind == KIND_EVICT;
      end
    end
  end

  // ------------------------------------------------------------ line bus drive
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

  assign miss_set      = line_set(miss_op.line, NUM_BANKS);
  assign fill_req_line = miss_op.line;

  // A fill beat enters the write buffer of its half through the half select
  // of the data stage, as a write of the victim's way, or held for the
  // forward of a line read that missed. The request therefore waits until the
  // victim has been read, no write to a data half is pending and no request
  // or eviction read is past the arbiter. None is admitted before the
  // replay, which follows the fill.
  assign beat_arrives = fill_valid && (fill_bank == BANK_ID);
  assign fill_request = !fill_asked && ((miss_state == MISS_FILL) || (miss_state == MISS_FORWARD))
                     && !pending_half[0] && !pending_half[1] && !w_valid
                     && !(t_valid && ((t_op.kind == KIND_GPU) || (t_op.kind == KIND_WAIT) || (t_op.kind == KIND_EVICT)))
                     && !(d_valid && ((d_op.kind == KIND_GPU) || (d_op.kind == KIND_WAIT) || (d_op.kind == KIND_EVICT)));

  // The waiter and dirty bits of the miss set are copied every cycle with the
  // update of this edge applied, so the victim choice reads four registers
  // instead of two 256-bit arrays. The copy is valid from the second cycle in
  // MISS_CHOOSE, which costs no time because the fill is still on its way.
  logic       set_loaded;

  always_ff @(posedge clk) begin
    for (int w = 0; w < 4; w++) begin
      set_present[w] <= present[{miss_set, 2'(w)}];
      set_dirty[w]   <= dirty[{miss_set, 2'(w)}];
      if (t_fill && (fill_set_way == {miss_set, 2'(w)})) begin
        set_present[w] <= 1'b0;
        set_dirty[w]   <= 1'b0;
      end else if (u_set_way == {miss_set, 2'(w)}) begin
        if (u_dirty) begin
          set_dirty[w] <= 1'b1;
        end
        if (u_present_set) begin
          set_present[w] <= 1'b1;
        end else if (u_present_clear) begin
          set_present[w] <= 1'b0;
        end
      end
    end
  end

  // Ways with an update past the tag stage are not yet final in the dirty and
  // waiter bits. The exclusion is taken one stage early, from the operations
  // that will be in the data, write-back and update stages, and may exclude a
  // way that a failing operation only appears to hit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_loaded <= 1'b0;
    end else begin
      set_loaded <= miss_state == MISS_CHOOSE;
    end
    for (int w = 0; w < 4; w++) begin
      victim_excluded[w] <= (t_valid && changes_line_state(t_op)
                             && t_matches({miss_set, 2'(w)}, t_set, t_lookup, hit_vector, t_op.way))
                         || (d_valid && changes_line_state(d_op) && (d_set_way == {miss_set, 2'(w)}))
                         || (w_valid && (changes_line_state(w_op) || (w_op.kind == KIND_EVICT))
                             && (w_set_way == {miss_set, 2'(w)}));
    end
  end

  assign victim_waiters = set_present;

  esu_victim_select victim_select (
    .pointer  (miss_pointer),
    .waiters  (victim_waiters),
    .excluded (victim_excluded),
    .found    (victim_found),
    .way      (victim_way),
    .spurious (victim_spurious)
  );

  // A victim whose every way has waiters takes the miss's wake place for its
  // spurious wake, so the choice does not wait for the wake queue. The replay
  // then holds no place: its line was just filled with no waiter, and no
  // registration is admitted before it, so it cannot wake.
  assign choose_now = (miss_state == MISS_CHOOSE) && set_loaded && victim_found;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_state     <= MISS_IDLE;
      miss_idle      <= 1'b1;
      evict_pending  <= 1'b0;
      fill_beats     <= 2'b00;
      fill_asked     <= 1'b0;
      fill_req_valid <= 1'b0;
    end else begin
      fill_req_valid <= fill_request;
      fill_asked     <= (miss_state != MISS_IDLE) && (fill_asked || fill_request);
      if (miss_state == MISS_IDLE) begin
        fill_beats <= 2'b00;
      end else if (fill_valid && (fill_bank == BANK_ID)) begin
        fill_beats[fill_beat] <= 1'b1;
      end
      if (evict_done) begin
        evict_pending <= 1'b0;
      end
      case (miss_state)
        MISS_IDLE: begin
          if (t_take) begin
            miss_state <= (t_op.kind == KIND_LREAD) ? MISS_FORWARD : MISS_CHOOSE;
            miss_idle  <= 1'b0;
          end
        end
        MISS_CHOOSE: begin
          if (choose_now) begin
            miss_state <= (set_dirty[victim_way] || victim_spurious) ? MISS_EVICT : MISS_FILL;
          end
        end
        MISS_EVICT: begin
          if (take_evict) begin
            miss_state    <= MISS_FILL;
            evict_pending <= miss_dirty;
          end
        end
        MISS_FILL: begin
          if (take_fill) begin
            miss_state <= MISS_REPLAY;
          end
        end
        MISS_REPLAY: begin
          if (take_replay) begin
            miss_state <= MISS_IDLE;
            miss_idle  <= 1'b1;
          end
        end
        MISS_FORWARD: begin
          if (take_fill) begin
            miss_state <= MISS_FORWARD_SENT;
          end
        end
        MISS_FORWARD_SENT: begin
          if (d_valid && (d_op.kind == KIND_FORWARD)) begin
            miss_state <= MISS_IDLE;
            miss_idle  <= 1'b1;
          end
        end
        default: begin
          miss_state <= MISS_IDLE;
          miss_idle  <= 1'b1;
        end
      endcase
    end
  end

  // The payload follows the tag stage while the register is idle, so it holds
  // the operation that takes it without waiting for the tag compare.
  always_ff @(posedge clk) begin
    if ((miss_state == MISS_IDLE) && t_valid && t_lookup) begin
      miss_op          <= t_op;
      miss_op.source   <= SOURCE_MISS;
      miss_op.reserved <= t_op.reserved || !t_lread;
      replay_access <= accesses(t_op);
      miss_pointer  <= tag_read_data[62:61];
      for (int w = 0; w < 4; w++) begin
        miss_ways_valid[w] <= tag_read_data[64*w+63];
        miss_ways_tag[w]   <= tag_read_data[64*w +: TAG_W];
      end
    end
    if (choose_now) begin
      miss_way      <= victim_way;
      miss_dirty    <= set_dirty[victim_way];
      miss_spurious <= victim_spurious;
    end
  end

  // ------------------------------------------------------------ tag sweep
  // arbiter_run is the complement of sweep_busy, kept apart because
  // sweep_busy also drives the 256-bit tag write data.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_busy  <= 1'b1;
      arbiter_run <= 1'b0;
      sweep_set   <= 6'd0;
    end else if (sweep_busy) begin
      sweep_set <= sweep_set + 6'd1;
      if (sweep_set == 6'd63) begin
        sweep_busy  <= 1'b0;
        arbiter_run <= 1'b1;
      end
    end
  end

endmodule
