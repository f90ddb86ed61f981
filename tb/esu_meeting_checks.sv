// ----------------------------------------------------------------------------
// esu_meeting_checks.sv  Assertions on requests that meet
// ----------------------------------------------------------------------------

package esu_meeting_pkg;

  // ------------------------------------------------------------ cases
  typedef enum int {
    CASE_ATOMIC_VS_REGISTRATION,
    CASE_ATOMIC_VS_REGISTRATION_SAME_CYCLE,
    CASE_WAIT_VS_DECREMENT,
    CASE_TWO_REGISTRATIONS_ONE_LINE,
    CASE_TWO_GPU_WRITES_ONE_LINE,
    CASE_GPU_REQUESTS_OTHER_BANKS,
    CASE_GPU_READ_VS_WRITE,
    CASE_REQUEST_DURING_BURST_DRAIN,
    CASE_WRITES_OTHER_LINE_ONE_MACRO,
    CASE_TWO_WAKES_BEFORE_LINE_READ,
    CASE_WAKE_AFTER_LINE_READ,
    CASE_LINE_READ_VS_ATOMIC_SAME_SLOT,
    CASE_WRITE_BEFORE_LINE_READ,
    CASE_HIT_ON_VICTIM_BEING_EVICTED,
    CASE_STASH_OF_LINE_BEING_EVICTED,
    CASE_STASH_OF_EVICTED_LINE,
    CASE_REQUEST_BEHIND_MISS,
    CASE_MISS_INTO_WAITED_SET,
    CASE_FILL_AND_WRITEBACK_ONE_BANK,
    CASE_FILLS_OF_DIFFERENT_BANKS,
    CASE_STASH_BACKPRESSURE,
    CASE_ANSWER_BACKPRESSURE,
    CASE_ANSWER_VS_STASH,
    CASE_REGISTER_READ_DURING_TRAFFIC,
    CASE_REGISTER_READ_VS_WRITE,
    CASE_REGISTER_ACCESS_IN_CORE_RESET,
    CASE_REGISTER_ACCESS_IN_REGISTER_RESET,
    CASE_COUNT
  } meeting_case_e;

  localparam string CASE_NAME [CASE_COUNT] = '{
    "gpu_atomic_vs_registration",
    "gpu_atomic_vs_registration_same_cycle",
    "wait_vs_decrement",
    "two_registrations_one_line",
    "two_gpu_writes_one_line",
    "gpu_requests_other_banks",
    "gpu_read_vs_write",
    "request_during_burst_drain",
    "writes_other_line_one_macro",
    "two_wakes_before_line_read",
    "wake_after_line_read",
    "line_read_vs_atomic_same_slot",
    "write_before_line_read",
    "hit_on_victim_being_evicted",
    "stash_of_line_being_evicted",
    "stash_of_evicted_line",
    "request_behind_miss",
    "miss_into_waited_set",
    "fill_and_writeback_one_bank",
    "fills_of_different_banks",
    "stash_backpressure",
    "answer_backpressure",
    "answer_vs_stash",
    "register_read_during_traffic",
    "register_read_vs_write",
    "register_access_in_core_reset",
    "register_access_in_register_reset"
  };

  int unsigned meeting_count [CASE_COUNT];

  function automatic void note(meeting_case_e which);
    meeting_count[which] = meeting_count[which] + 1;
  endfunction

  // ------------------------------------------------------------ bank records
  // Same layout as the bank's operation record.
  typedef struct packed {
    logic [2:0]   kind;
    logic         replay;
    logic [3:0]   op;
    logic [41:0]  line;
    logic [2:0]   word;
    logic [2:0]   source;
    logic [1:0]   slot;
    logic [3:0]   tag;
    logic [3:0]   core;
    logic [2:0]   cond;
    logic         probe;
    logic         reserved;
    logic [1:0]   way;
    logic         dirty;
  } meeting_op_t;

  localparam logic [2:0] KIND_GPU     = 3'd0;
  localparam logic [2:0] KIND_WAIT    = 3'd1;
  localparam logic [2:0] KIND_LREAD   = 3'd2;
  localparam logic [2:0] KIND_EVICT   = 3'd3;
  localparam logic [2:0] KIND_FORWARD = 3'd5;

  localparam logic [2:0] MISS_IDLE    = 3'd0;
  localparam logic [2:0] MISS_CHOOSE  = 3'd1;
  localparam logic [2:0] MISS_EVICT   = 3'd2;
  localparam logic [2:0] MISS_FILL    = 3'd3;

  typedef struct packed {
    logic         any;
    logic [2:0]   word;
    logic [2:0]   cond;
    logic [15:0]  mask;
    logic [63:0]  threshold;
  } waiter_t;

  function automatic logic condition_met(logic [2:0] cond, logic [63:0] value, logic [63:0] threshold);
    case (cond)
      3'd0:    return value == threshold;
      3'd1:    return value != threshold;
      3'd2:    return value >= threshold;
      3'd3:    return value < threshold;
      3'd4:    return $signed(value) >= $signed(threshold);
      3'd5:    return $signed(value) < $signed(threshold);
      default: return 1'b1;
    endcase
  endfunction

  function automatic logic [63:0] atomic_result(logic [3:0] op, logic [63:0] old, logic [63:0] operand,
                                                logic [63:0] compare);
    case (op)
      4'd2:    return old + operand;
      4'd3:    return old & ~operand;
      4'd4:    return old | operand;
      4'd5:    return operand;
      4'd6:    return (old == compare) ? operand : old;
      4'd7:    return ($signed(old) < $signed(operand)) ? operand : old;
      4'd8:    return ($signed(old) < $signed(operand)) ? old : operand;
      4'd9:    return (old < operand) ? operand : old;
      4'd10:   return (old < operand) ? old : operand;
      default: return old;
    endcase
  endfunction

  // ------------------------------------------------------------ scan shift
  typedef struct packed {
    bit shifted;
    bit reset_seen;
  } shift_state_t;

  // The checks rest from an edge with test_mode 1 until a core reset in mode
  // func has followed and its tag sweep has ended. A shift leaves the
  // registers at random, and a sweep while test_mode is 1 writes no tag.
  function automatic shift_state_t shift_step(shift_state_t state, logic test_mode, logic core_reset_n,
                                              logic sweep_busy);
    if (test_mode !== 1'b0) begin
      state.shifted    = 1'b1;
      state.reset_seen = 1'b0;
    end else if (state.shifted && core_reset_n === 1'b0) begin
      state.reset_seen = 1'b1;
    end else if (state.reset_seen && core_reset_n === 1'b1 && sweep_busy === 1'b0) begin
      state.shifted    = 1'b0;
      state.reset_seen = 1'b0;
    end
    return state;
  endfunction

endpackage

// ------------------------------------------------------------ bank
module esu_meeting_bank_checks
  import esu_pkg::*;
  import esu_meeting_pkg::*;
#(
  parameter int BANK_INDEX = 0,
  parameter int NUM_BANKS  = 4
) (
  input logic                clk,
  input logic                rst_n,
  input logic                test_mode,
  input logic                req_valid,
  input logic [47:0]         req_addr,
  input logic [3:0]          req_tag,
  input logic [127:0]        req_data,
  input logic [15:0]         req_strb,
  input logic                wreq_valid,
  input logic [3:0]          wreq_tag,
  input logic [63:0]         wreq_threshold,

  // arbiter
  input logic                run,
  input logic                gpu_update,
  input logic                wait_available,
  input logic                wait_store,
  input logic                wait_half,
  input logic                retry_valid,
  input meeting_op_t         retry_op,
  input logic                miss_busy,
  input logic                lread_go,
  input logic                gpu_go,
  input logic                take_lread,
  input logic                take_gpu,
  input logic                take_retry,
  input logic                take_wait,
  input meeting_op_t         gpu_candidate,
  input meeting_op_t         lread_candidate,
  input logic [1:0]          block_half,
  input logic                block_waiter,
  input logic [1:0]          block_half_next,
  input logic                block_waiter_next,
  input logic [3:0]          wake_free,
  input logic [3:0]          wake_count,
  input logic [2:0]          wake_reserved,
  input logic                request_hold,

  // tag stage
  input logic                t_valid,
  input meeting_op_t         t_op,
  input logic                t_hit,
  input logic [1:0]          hit_way,
  input logic                t_fail,
  input logic                t_take,
  input logic                t_fill,
  input logic [1:0]          t_access_half,
  input logic                t_access_waiter,

  // data and write-back stages
  input logic                d_valid,
  input meeting_op_t         d_op,
  input logic                line_push,
  input logic                line_bus_valid,
  input logic [41:0]         line_bus_line,
  input logic [511:0]        line_bus_data,
  input logic                w_valid,
  input meeting_op_t         w_op,
  input logic [127:0]        w_beat,
  input logic [255:0]        buffer_data [2],
  input logic [63:0]         w_old_word,
  input logic                w_registration_met,
  input logic                w_store,
  input logic                w_present,
  input logic [127:0]        w_new_entry,
  input logic                w_wake_update,
  input logic                w_wake_evict,
  input logic                w_clears,
  input logic [15:0]         entry_mask,
  input logic [1:0]          buffer_valid,
  input logic [7:0]          buffer_set_way [2],
  input logic                waiter_buffer_valid,
  input logic [7:0]          waiter_buffer_set_way,

  // miss register
  input logic [2:0]          miss_state,
  input meeting_op_t         miss_op,
  input logic [1:0]          miss_way,
  input logic [3:0]          miss_ways_valid,
  input logic [41:0]         victim_line,
  input logic                take_evict,
  input logic                tag_write,
  input logic                sweep_busy,
  input logic                fill_valid,
  input logic [2:0]          fill_bank,
  input logic                fill_beat,
  input logic [255:0]        fill_data
);

  typedef struct {
    logic [41:0]  line;
    logic [3:0]   tag;
  } dispatched_t;

  typedef struct {
    logic [2:0]   kind;
    logic [41:0]  line;
    logic [511:0] data;
  } line_t;

  typedef struct {
    logic [41:0]  line;
    logic [2:0]   word;
    logic [511:0] old_data;
    logic [511:0] new_data;
    int           edge_index;
  } update_t;

  // Newest value and waiter entry of each line, in the order of write-back
  logic [511:0]  shadow [logic [41:0]];
  waiter_t       waiters [logic [41:0]];
  int            stored_edge [logic [41:0]];
  bit            woken_since [logic [41:0]];
  dispatched_t   dispatched [$];
  // Operands as the ports sent them, by response and answer slot
  logic [127:0]  request_data [16];
  logic [15:0]   request_strb [16];
  logic [63:0]   request_threshold [16];
  update_t       recent [$];

  bit            line_seen;
  logic [2:0]    line_seen_kind;
  logic [41:0]   line_seen_line;
  logic [511:0]  line_seen_data;
  line_t         lines_queued [$];
  bit            lread_miss;
  int            edge_index;
  // The fill beats of this bank as the memory port sent them
  logic [255:0]  fill_seen [2];
  shift_state_t  shift;

  function automatic logic [5:0] set_of(logic [41:0] line);
    return line_set(line, NUM_BANKS);
  endfunction

  function automatic logic [63:0] word_of(logic [511:0] data, logic [2:0] word);
    return data[64*word +: 64];
  endfunction

  always @(posedge clk) begin
    logic [41:0]  line;
    logic [511:0] data;
    logic [511:0] old_data;
    logic [255:0] expect_half;
    logic [63:0]  value;
    waiter_t      entry;
    waiter_t      merged;
    bit           exists;
    bit           fire;
    bit           met;
    bit           conflict;
    bit           found;
    bit           nearby;

    edge_index++;
    shift = shift_step(shift, test_mode, rst_n, sweep_busy);
    if (rst_n !== 1'b1 || sweep_busy !== 1'b0 || shift.shifted) begin
      shadow.delete();
      waiters.delete();
      stored_edge.delete();
      woken_since.delete();
      dispatched.delete();
      recent.delete();
      line_seen = 0;
      lines_queued.delete();
      lread_miss = 0;
    end else begin

      // ---------------------------------------------------------- line reads, evictions and forwards
      if (line_seen) begin
        if (line_seen_kind == KIND_FORWARD) begin
          if (!shadow.exists(line_seen_line))
            shadow[line_seen_line] = line_seen_data;
          lines_queued.push_back('{line_seen_kind, line_seen_line, shadow[line_seen_line]});
        end else if (shadow.exists(line_seen_line)) begin
          lines_queued.push_back('{line_seen_kind, line_seen_line, shadow[line_seen_line]});
        end else begin
          line_read_in_line_order_known: assert (0)
            else $error("meeting check line_read_in_line_order: bank %0d line %h kind %0d read with no fill seen",
                        BANK_INDEX, line_seen_line, line_seen_kind);
          lines_queued.push_back('{line_seen_kind, line_seen_line, '0});
        end
        if (line_seen_kind == KIND_LREAD && woken_since.exists(line_seen_line)) begin
          if (woken_since[line_seen_line])
            note(CASE_WRITE_BEFORE_LINE_READ);
          woken_since.delete(line_seen_line);
        end
        line_seen = 0;
      end

      // The bank's merged line is compared where it leaves the line queue,
      // against the newest value at the slot of its read.
      if (line_bus_valid) begin
        line_t queued;
        queued = lines_queued.size() > 0 ? lines_queued[0] : '{3'd7, '0, '0};
        if (queued.kind == KIND_LREAD)
          line_read_in_line_order: assert (line_bus_line == queued.line && line_bus_data == queued.data)
            else $error("meeting check line_read_in_line_order: bank %0d line %h sent %h, newest at its read %h",
                        BANK_INDEX, line_bus_line, line_bus_data, queued.data);
        else
          evicted_and_forwarded_lines_newest: assert (line_bus_line == queued.line && line_bus_data == queued.data)
            else $error("meeting check evicted_and_forwarded_lines_newest: bank %0d line %h kind %0d sent %h, newest %h",
                        BANK_INDEX, line_bus_line, queued.kind, line_bus_data, queued.data);
        if (lines_queued.size() > 0)
          void'(lines_queued.pop_front());
      end

      // ---------------------------------------------------------- GPU requests in write-back
      if (w_valid && w_op.kind == KIND_GPU) begin
        line = w_op.line;
        found = 0;
        foreach (dispatched[i])
          if (!found && dispatched[i].line == line) begin
            found = 1;
            gpu_line_order: assert (dispatched[i].tag == w_op.tag)
              else $error("meeting check gpu_line_order: bank %0d line %h executes request %0d ahead of %0d",
                          BANK_INDEX, line, w_op.tag, dispatched[i].tag);
            dispatched.delete(i);
          end
        gpu_line_order_known: assert (found)
          else $error("meeting check gpu_line_order: bank %0d request %0d on line %h was never dispatched",
                      BANK_INDEX, w_op.tag, line);

        if (!shadow.exists(line)) begin
          update_in_line_order_known: assert (0)
            else $error("meeting check update_in_line_order: bank %0d line %h used with no fill seen", BANK_INDEX, line);
        end else begin
          old_data = shadow[line];
          expect_half = old_data[256*w_op.word[2] +: 256];
          // The beat of the half as read, before the write
          update_in_line_order: assert (w_beat == expect_half[128*w_op.word[1] +: 128])
            else $error("meeting check update_in_line_order: bank %0d request %0d on line %h half %0d saw %h, expected %h",
                        BANK_INDEX, w_op.tag, line, w_op.word[2], w_beat, expect_half[128*w_op.word[1] +: 128]);
          if (w_op.op == OP_WRITE)
            for (int i = 0; i < 32; i++)
              if (request_strb[w_op.tag][i % 16] && w_op.word[1] == 1'(i / 16))
                expect_half[8*i +: 8] = request_data[w_op.tag][8*(i % 16) +: 8];
          if (w_op.op >= OP_ADD) begin
            value = atomic_result(w_op.op, expect_half[64*w_op.word[1:0] +: 64], request_data[w_op.tag][63:0],
                                  request_data[w_op.tag][127:64]);
            expect_half[64*w_op.word[1:0] +: 64] = value;
          end
          // The new half is in the write buffer of its half in write-back.
          update_result_in_line_order: assert (w_op.op == OP_READ || buffer_data[w_op.word[2]] == expect_half)
            else $error("meeting check update_in_line_order: bank %0d request %0d on line %h half %0d wrote %h, expected %h",
                        BANK_INDEX, w_op.tag, line, w_op.word[2], buffer_data[w_op.word[2]], expect_half);

          if (w_op.op != OP_READ) begin
            nearby = 0;
            foreach (recent[i])
              if (recent[i].line == line && edge_index - recent[i].edge_index <= 3)
                nearby = 1;
            if (nearby)
              note(CASE_TWO_GPU_WRITES_ONE_LINE);

            data = old_data;
            data[256*w_op.word[2] +: 256] = buffer_data[w_op.word[2]];
            shadow[line] = data;
            recent.push_back('{line, w_op.word, old_data, data, edge_index});
            if (recent.size() > 4)
              void'(recent.pop_front());
            if (woken_since.exists(line))
              woken_since[line] = 1;

            // the entry of the line against the new value
            fire = 0;
            entry = '0;
            if (waiters.exists(line)) begin
              entry = waiters[line];
              value = word_of(data, entry.word);
              fire = entry.any || (entry.word[2] == w_op.word[2] && condition_met(entry.cond, value, entry.threshold));
            end
            if (fire && stored_edge[line] >= edge_index - 3) begin
              note(CASE_WAIT_VS_DECREMENT);
              race_wake_kept: assert (w_wake_update)
                else $error("meeting check race_wake_kept: bank %0d line %h, entry stored %0d cycles before the write that meets it, no wake",
                            BANK_INDEX, line, edge_index - stored_edge[line]);
            end
            wake_on_met_write: assert (w_wake_update == fire && (!fire || entry_mask == entry.mask))
              else $error("meeting check wake_on_met_write: bank %0d line %h wake %0d mask %h, expected wake %0d mask %h",
                          BANK_INDEX, line, w_wake_update, entry_mask, fire, entry.mask);
            if (fire) begin
              waiters.delete(line);
              stored_edge.delete(line);
              woken_since[line] = 0;
            end
          end
        end
      end

      // ---------------------------------------------------------- registrations in write-back
      if (w_valid && w_op.kind == KIND_WAIT) begin
        line = w_op.line;
        if (!shadow.exists(line)) begin
          registration_in_line_order_known: assert (0)
            else $error("meeting check registration_in_line_order: bank %0d line %h used with no fill seen",
                        BANK_INDEX, line);
        end else begin
          value = word_of(shadow[line], w_op.word);
          met = w_op.probe || condition_met(w_op.cond, value, request_threshold[w_op.tag]);
          registration_in_line_order: assert (w_old_word == value && (w_op.probe || w_registration_met == met)
                                              && w_store == !met)
            else $error("meeting check registration_in_line_order: bank %0d core %0d line %h answered %h met %0d stored %0d, expected %h met %0d",
                        BANK_INDEX, w_op.core, line, w_old_word, w_registration_met, w_store, value, met);

          nearby = (t_valid && t_op.kind == KIND_GPU && t_op.op != OP_READ && t_op.line == line)
                || (d_valid && d_op.kind == KIND_GPU && d_op.op != OP_READ && d_op.line == line);
          foreach (recent[i])
            if (recent[i].line == line && edge_index - recent[i].edge_index <= 3) begin
              nearby = 1;
              if (recent[i].word == w_op.word && met && !w_op.probe
                  && !condition_met(w_op.cond, word_of(recent[i].old_data, w_op.word), request_threshold[w_op.tag]))
                note(CASE_WAIT_VS_DECREMENT);
            end
          if (nearby)
            note(CASE_ATOMIC_VS_REGISTRATION);

          if (!met) begin
            exists = waiters.exists(line);
            if (exists) begin
              entry = waiters[line];
              merged = entry;
              merged.mask = entry.mask | (16'd1 << w_op.core);
              merged.any = entry.any || entry.word != w_op.word || entry.cond != w_op.cond
                        || entry.threshold != request_threshold[w_op.tag];
              note(CASE_TWO_REGISTRATIONS_ONE_LINE);
            end else begin
              merged.any = 1'b0;
              merged.word = w_op.word;
              merged.cond = w_op.cond;
              merged.mask = 16'd1 << w_op.core;
              merged.threshold = request_threshold[w_op.tag];
            end
            registration_merge: assert (w_present == exists && w_new_entry[86:0] == 87'(merged))
              else $error("meeting check registration_merge: bank %0d line %h entry %h present %0d, expected %h present %0d",
                          BANK_INDEX, line, w_new_entry[86:0], w_present, 87'(merged), exists);
            waiters[line] = merged;
            stored_edge[line] = edge_index;
          end
        end
      end

      // ---------------------------------------------------------- victims
      if (w_valid && w_op.kind == KIND_EVICT) begin
        exists = waiters.exists(w_op.line);
        entry = exists ? waiters[w_op.line] : '0;
        if (w_wake_evict)
          note(CASE_MISS_INTO_WAITED_SET);
        victim_entry_woken: assert (w_wake_evict == exists && (!exists || entry_mask == entry.mask))
          else $error("meeting check victim_entry_woken: bank %0d victim %h wake %0d mask %h, entry %0d mask %h",
                      BANK_INDEX, w_op.line, w_wake_evict, entry_mask, exists, entry.mask);
        waiters.delete(w_op.line);
        stored_edge.delete(w_op.line);
      end

      // ---------------------------------------------------------- fills
      if (t_fill) begin
        line = miss_op.line;
        data = {fill_seen[1], fill_seen[0]};
        if (miss_ways_valid[miss_way]) begin
          victim_entry_woken_at_fill: assert (!waiters.exists(victim_line))
            else $error("meeting check victim_entry_woken: bank %0d victim %h replaced with its entry unsent",
                        BANK_INDEX, victim_line);
          waiters.delete(victim_line);
          stored_edge.delete(victim_line);
        end
        if (shadow.exists(line))
          fill_data_is_newest: assert (data == shadow[line])
            else $error("meeting check fill_data_is_newest: bank %0d line %h filled with %h, newest %h",
                        BANK_INDEX, line, data, shadow[line]);
        shadow[line] = data;
      end

      // ---------------------------------------------------------- tag stage
      if (t_valid && (t_op.kind == KIND_GPU || t_op.kind == KIND_WAIT || t_op.kind == KIND_LREAD)) begin
        conflict = set_of(miss_op.line) == set_of(t_op.line)
                && (miss_state == MISS_CHOOSE
                    || ((miss_state == MISS_EVICT || miss_state == MISS_FILL) && t_hit && hit_way == miss_way));
        if (conflict)
          note(t_op.kind == KIND_LREAD ? CASE_STASH_OF_LINE_BEING_EVICTED : CASE_HIT_ON_VICTIM_BEING_EVICTED);
        victim_hit_waits: assert (!conflict || t_fail)
          else $error("meeting check victim_hit_waits: bank %0d kind %0d line %h passes while the miss of set %0d chooses or replaces way %0d",
                      BANK_INDEX, t_op.kind, t_op.line, set_of(miss_op.line), miss_way);
        if (t_op.kind != KIND_LREAD && !t_op.replay && miss_state != MISS_IDLE && t_op.line == miss_op.line) begin
          note(CASE_REQUEST_BEHIND_MISS);
          miss_line_waits: assert (t_fail)
            else $error("meeting check miss_line_waits: bank %0d kind %0d line %h passes the tag stage ahead of its miss",
                        BANK_INDEX, t_op.kind, t_op.line);
        end
      end

      // A line read that takes the miss register allocates nothing.
      if (t_take && t_op.kind == KIND_LREAD) begin
        lread_miss = 1;
        note(CASE_STASH_OF_EVICTED_LINE);
      end else if (miss_state == MISS_IDLE) begin
        lread_miss = 0;
      end
      if (lread_miss)
        stash_miss_allocates_nothing: assert (!tag_write && !take_evict && miss_state != MISS_CHOOSE)
          else $error("meeting check stash_miss_allocates_nothing: bank %0d line %h, miss state %0d tag write %0d",
                      BANK_INDEX, miss_op.line, miss_state, tag_write);

      // ---------------------------------------------------------- arbiter
      if (lread_go && gpu_go && gpu_update && lread_candidate.line == gpu_candidate.line) begin
        note(CASE_LINE_READ_VS_ATOMIC_SAME_SLOT);
        line_read_first: assert (take_lread && !take_gpu)
          else $error("meeting check line_read_first: bank %0d line %h, the update passes ahead of the line read",
                      BANK_INDEX, gpu_candidate.line);
      end

      no_update_without_wake_place: assert (wake_free != 4'd0
                                            || !((take_gpu && gpu_update) || (take_retry && retry_op.reserved)))
        else $error("meeting check no_update_without_wake_place: bank %0d takes an update with no wake place", BANK_INDEX);

      // A registration waits one cycle behind a GPU read or registration in
      // the tag stage, which can fail for want of the place.
      if (wake_free == 4'd0 && run && wait_available && !retry_valid && !miss_busy && !lread_go && !gpu_go
          && !(wait_store && block_waiter) && !block_half[wait_half] && !request_hold) begin
        note(CASE_STASH_BACKPRESSURE);
        registration_passes_full_wake_queue: assert (take_wait)
          else $error("meeting check registration_passes_full_wake_queue: bank %0d holds a registration for a wake place",
                      BANK_INDEX);
      end

      // Every miss that can choose a victim holds a place, and the replay of
      // an update whose place went to a spurious victim wakes nobody.
      wake_places_never_overcommitted: assert (wake_count + 4'(wake_reserved) <= 4'd5)
        else $error("meeting check wake_places_never_overcommitted: bank %0d has %0d wakes and %0d places reserved",
                    BANK_INDEX, wake_count, wake_reserved);

      wake_only_with_place: assert (!w_wake_update || w_op.reserved)
        else $error("meeting check wake_only_with_place: bank %0d line %h wakes without a place (replay %0d)",
                    BANK_INDEX, w_op.line, w_op.replay);

      wake_queue_never_overflows: assert (!(w_clears && wake_count == 4'd5))
        else $error("meeting check wake_queue_never_overflows: bank %0d wake %h pushed into a full queue",
                    BANK_INDEX, w_op.line);

      // ---------------------------------------------------------- write buffers
      if (|block_half_next || block_waiter_next)
        note(CASE_WRITES_OTHER_LINE_ONE_MACRO);
      // A write enters its buffer at the end of the data stage.
      for (int h = 0; h < 2; h++)
        drain_slot_keeps_buffer: assert (!(buffer_valid[h] && d_valid && d_op.kind == KIND_GPU && d_op.op != OP_READ
                                           && d_op.word[2] == 1'(h) && t_access_half[h]
                                           && buffer_set_way[h] != {set_of(d_op.line), d_op.way}))
          else $error("meeting check drain_slot_keeps_buffer: bank %0d half %0d buffer of set-way %h overwritten",
                      BANK_INDEX, h, buffer_set_way[h]);
      drain_slot_keeps_waiter_buffer: assert (!(waiter_buffer_valid && w_store && t_access_waiter
                                                && waiter_buffer_set_way != {set_of(w_op.line), w_op.way}))
        else $error("meeting check drain_slot_keeps_buffer: bank %0d waiter buffer of set-way %h overwritten",
                    BANK_INDEX, waiter_buffer_set_way);

      // ---------------------------------------------------------- captures for the next edge
      if (line_push) begin
        line_seen = 1;
        line_seen_kind = d_op.kind;
        line_seen_line = d_op.line;
        line_seen_data = {fill_seen[1], fill_seen[0]};
      end
      if (w_clears && w_op.kind == KIND_GPU)
        woken_since[w_op.line] = 0;
      if (fill_valid && fill_bank == 3'(BANK_INDEX))
        fill_seen[fill_beat] = fill_data;
      if (req_valid) begin
        dispatched.push_back('{req_addr[47:6], req_tag});
        request_data[req_tag] = req_data;
        request_strb[req_tag] = req_strb;
      end
      if (wreq_valid)
        request_threshold[wreq_tag] = wreq_threshold;
    end
  end

endmodule

// ------------------------------------------------------------ coalescer
module esu_meeting_coalescer_checks
  import esu_meeting_pkg::*;
#(
  parameter int NUM_BANKS = 4
) (
  input logic                 clk,
  input logic                 rst_n,
  input logic                 test_mode,
  input logic                 sweep_busy,
  input logic                 take,
  input logic [41:0]          take_line,
  input logic [15:0]          take_mask,
  input logic [NUM_BANKS-1:0] lread_valid,
  input logic [41:0]          lread_line,
  input logic [15:0]          lread_mask
);

  typedef struct {
    logic [41:0] line;
    logic [15:0] mask;
    int          edge_index;
  } wake_t;

  wake_t        wakes [$];
  int           issued_edge [logic [41:0]];
  int           edge_index;
  shift_state_t shift;

  // A wake taken at edge e settles in the cycle after e + 1, so it merges into
  // an entry that issues at edge e + 3 or later. The issue shows on the
  // line-read bus one edge later.
  localparam int MERGE_LEAD = 4;

  always @(posedge clk) begin
    logic [15:0] mask;
    int          first;
    int          merged;
    int          left;

    edge_index++;
    shift = shift_step(shift, test_mode, rst_n, sweep_busy);
    if (rst_n !== 1'b1 || shift.shifted) begin
      wakes.delete();
      issued_edge.delete();
    end else begin
      if (|lread_valid) begin
        first = -1;
        foreach (wakes[i])
          if (first < 0 && wakes[i].line == lread_line)
            first = i;
        mask = '0;
        merged = 0;
        left = 0;
        if (first >= 0) begin
          mask = wakes[first].mask;
          merged = 1;
          for (int i = wakes.size() - 1; i > first; i--)
            if (wakes[i].line == lread_line) begin
              if (wakes[i].edge_index <= edge_index - MERGE_LEAD) begin
                mask = mask | wakes[i].mask;
                merged++;
                wakes.delete(i);
              end else begin
                left++;
              end
            end
          wakes.delete(first);
        end
        if (merged > 1)
          note(CASE_TWO_WAKES_BEFORE_LINE_READ);
        if (issued_edge.exists(lread_line) && issued_edge[lread_line] >= edge_index - 16)
          note(CASE_WAKE_AFTER_LINE_READ);
        issued_edge[lread_line] = edge_index;
        wake_merge_before_line_read: assert (first >= 0 && mask == lread_mask)
          else $error("meeting check wake_merge_before_line_read: line read of %h mask %h, wakes give %h (%0d merged, %0d later)",
                      lread_line, lread_mask, mask, merged, left);
      end
      if (take)
        wakes.push_back('{take_line, take_mask, edge_index});
    end
  end

endmodule

// ------------------------------------------------------------ block
module esu_meeting_checks
  import esu_pkg::*;
  import esu_meeting_pkg::*;
#(
  parameter int NUM_BANKS = 4
) (
  input logic                   clk,
  input logic                   rst_n,
  input logic                   csr_rst_n,
  input logic                   core_reset_n,
  input logic                   csr_reset_n,
  input logic                   core_csr_reset_n,
  input logic                   reg_clk_phase,
  input logic                   test_mode,

  input logic                   gpu_awvalid,
  input logic                   gpu_awready,
  input logic [7:0]             gpu_awid,
  input logic [47:0]            gpu_awaddr,
  input logic [7:0]             gpu_awlen,
  input logic [5:0]             gpu_awatop,
  input logic                   gpu_wvalid,
  input logic                   gpu_wready,
  input logic                   gpu_bvalid,
  input logic                   gpu_bready,
  input logic [7:0]             gpu_bid,
  input logic                   gpu_arvalid,
  input logic                   gpu_arready,
  input logic [7:0]             gpu_arid,
  input logic                   gpu_rvalid,
  input logic                   gpu_rready,
  input logic [7:0]             gpu_rid,
  input logic                   gpu_rlast,

  input logic                   stash_valid,
  input logic                   stash_ready,
  input logic [41:0]            stash_addr,
  input logic [511:0]           stash_data,
  input logic [15:0]            stash_mask,

  input logic                   wait_valid,
  input logic                   wait_ready,
  input logic [127:0]           wait_data,
  input logic                   wait_rsp_valid,
  input logic                   wait_rsp_ready,
  input logic [3:0]             wait_rsp_core,
  input logic                   wait_rsp_met,

  input logic                   mem_awvalid,
  input logic                   mem_awready,
  input logic [2:0]             mem_awid,
  input logic                   mem_bvalid,
  input logic                   mem_bready,
  input logic [2:0]             mem_bid,
  input logic                   mem_arvalid,
  input logic                   mem_arready,
  input logic [2:0]             mem_arid,
  input logic [47:0]            mem_araddr,
  input logic                   mem_rvalid,
  input logic                   mem_rready,
  input logic [2:0]             mem_rid,
  input logic                   mem_rlast,

  input logic                   csr_awvalid,
  input logic                   csr_awready,
  input logic [11:0]            csr_awaddr,
  input logic                   csr_wvalid,
  input logic [31:0]            csr_wdata,
  input logic [3:0]             csr_wstrb,
  input logic                   csr_arvalid,
  input logic                   csr_arready,
  input logic [11:0]            csr_araddr,
  input logic                   csr_bvalid,
  input logic                   csr_bready,
  input logic                   csr_rvalid,
  input logic                   csr_rready,
  input logic [31:0]            csr_rdata,
  input logic [1:0]             csr_rresp,

  // internal buses
  input logic [NUM_BANKS-1:0]   req_valid,
  input logic [3:0]             req_tag,
  input logic [NUM_BANKS-1:0]   rsp_valid,
  input logic [3:0]             rsp_tag [NUM_BANKS],
  input logic [127:0]           rsp_data [NUM_BANKS],
  input logic [NUM_BANKS-1:0]   wreq_valid,
  input logic [3:0]             wreq_tag,
  input logic [NUM_BANKS-1:0]   wans_valid,
  input logic [3:0]             wans_tag [NUM_BANKS],
  input logic [63:0]            wans_value [NUM_BANKS],
  input logic [NUM_BANKS-1:0]   lread_valid,
  input logic                   line_bus_valid,
  input logic                   line_bus_dest,
  input logic [41:0]            line_bus_line,
  input logic [15:0]            line_bus_mask,
  input logic [511:0]           line_bus_data,
  input logic [2:0]             line_bus_bank,
  input logic [NUM_BANKS-1:0]   fill_req_valid,
  input logic                   sweep_busy,
  input logic [4:0]             entries_used,
  input logic [3:0]             slots_used,
  input logic [31:0]            counters [8]
);

  localparam int BANK_BITS = $clog2(NUM_BANKS);
  localparam int CLEAR_LANDS_AT = 5;

  typedef struct {
    logic [7:0]  id;
    logic [3:0]  tag;
    bit          has_b;
    bit          has_r;
    bit          got_b;
    bit          got_r;
    bit          answered;
  } gpu_entry_t;

  typedef struct {
    logic [3:0]  core;
    logic [41:0] line;
    int          accepted;
    int          group;
  } wait_entry_t;

  typedef struct {
    logic [3:0]  core;
    logic [41:0] line;
    int          accepted;
  } stored_t;

  typedef struct {
    logic [41:0]  line;
    logic [15:0]  mask;
    logic [511:0] data;
    int           read_edge;
  } stash_entry_t;

  // ------------------------------------------------------------ state
  int            edge_index;
  gpu_entry_t    gpu_queue [$];
  wait_entry_t   wait_queue [$];
  stash_entry_t  stash_queue [$];
  logic [3:0]    gpu_alloc;
  bit            last_gpu_valid;
  bit            last_gpu_read;
  int            drain_beats;

  int            bank_lreads [NUM_BANKS];
  bit            pair_open;
  int            pair_bank;
  int            pair_edge;
  bit            pair_idle;
  bit            pair_have_wait_tag;
  bit            pair_have_gpu_tag;
  logic [3:0]    pair_wait_tag;
  logic [3:0]    pair_gpu_tag;
  bit            pair_answered;
  logic [63:0]   pair_value;

  // Registrations answered unmet and not yet taken by a stash
  stored_t       stored [$];
  // Stashes with no stored cause, by group of outstanding registrations
  int            unmatched_stashes [int];
  int            next_group;
  shift_state_t  port_shift;
  shift_state_t  register_shift;

  bit            ar_open [8];
  bit            aw_open [8];
  bit            writeback_open [8];
  logic [41:0]   writeback_line [8];
  // The writeback and the fill of one miss may come in either order. A
  // writeback that starts while no fill of its bank is outstanding can be
  // that of the bank's next miss, whose fill may follow it.
  bit            fill_outstanding [8];
  bit            writeback_of_next_miss [8];
  bit            r_beat_open [8];

  int            reset_low_edges;
  int            high_edges;
  int            register_reset_edges;
  bit            csr_busy;
  bit            last_csr_valid;
  bit            last_csr_read;
  bit            csr_read_open;
  logic [9:0]    csr_read_word;
  bit            rvalid_before;
  int            csr_wait_edges;
  logic [31:0]   value_before [2][9];
  logic          core_csr_reset_before;
  int            csr_released_edges;
  logic [31:0]   counters_before [8];
  int            clear_age;

  function automatic logic [31:0] status_now();
    return {12'd0, slots_used, 3'd0, entries_used, 7'd0, sweep_busy | !core_reset_n};
  endfunction

  // ------------------------------------------------------------ GPU and wait ports, stash, memory
  always @(posedge clk) begin
    bit          write_accept;
    bit          read_accept;
    bit          wait_accept;
    bit          both_waiting;
    bit          older_open;
    int          bank;
    logic [3:0]  tag;
    wait_entry_t answered;
    int          group;
    int          earlier;
    int          members;
    int          owed;
    int          taken;
    int          read_edge;

    edge_index++;
    port_shift = shift_step(port_shift, test_mode, core_reset_n, sweep_busy);
    if (rst_n !== 1'b1 || core_reset_n !== 1'b1 || port_shift.shifted) begin
      gpu_queue.delete();
      wait_queue.delete();
      stash_queue.delete();
      stored.delete();
      unmatched_stashes.delete();
      gpu_alloc = '0;
      last_gpu_valid = 0;
      drain_beats = 0;
      pair_open = 0;
      foreach (bank_lreads[b])
        bank_lreads[b] = 0;
      for (int b = 0; b < 8; b++) begin
        ar_open[b] = 0;
        aw_open[b] = 0;
        writeback_open[b] = 0;
        r_beat_open[b] = 0;
        fill_outstanding[b] = 0;
        writeback_of_next_miss[b] = 0;
      end
      high_edges = 0;
    end else begin
      high_edges++;
      write_accept = gpu_awvalid && gpu_awready;
      read_accept  = gpu_arvalid && gpu_arready;
      wait_accept  = wait_valid && wait_ready;
      both_waiting = gpu_awvalid && gpu_wvalid && gpu_arvalid;

      // ---------------------------------------------------------- GPU acceptance
      gpu_one_request_per_cycle: assert (!(write_accept && read_accept))
        else $error("meeting check gpu_one_request_per_cycle: a write and a read accepted at one edge");
      if (both_waiting && (write_accept || read_accept)) begin
        note(CASE_GPU_READ_VS_WRITE);
        if (last_gpu_valid)
          gpu_read_write_alternate: assert (read_accept != last_gpu_read)
            else $error("meeting check gpu_read_write_alternate: %s taken again with both waiting",
                        read_accept ? "read" : "write");
      end
      if (drain_beats > 0) begin
        if (gpu_arvalid || gpu_awvalid)
          note(CASE_REQUEST_DURING_BURST_DRAIN);
        nothing_accepted_during_burst_drain: assert (!write_accept && !read_accept)
          else $error("meeting check nothing_accepted_during_burst_drain: %s accepted with %0d beats of a burst left",
                      write_accept ? "write" : "read", drain_beats);
        if (gpu_wvalid && gpu_wready)
          drain_beats--;
      end else if (write_accept && gpu_awlen != 8'd0) begin
        drain_beats = int'(gpu_awlen);
      end

      // ---------------------------------------------------------- GPU responses
      foreach (gpu_queue[i])
        for (int b = 0; b < NUM_BANKS; b++)
          if (rsp_valid[b] && rsp_tag[b] == gpu_queue[i].tag && !gpu_queue[i].answered) begin
            gpu_queue[i].answered = 1;
            older_open = 0;
            for (int j = 0; j < i; j++)
              if (!gpu_queue[j].answered)
                older_open = 1;
            if (older_open)
              note(CASE_GPU_REQUESTS_OTHER_BANKS);
          end
      if (gpu_bvalid || gpu_rvalid) begin
        gpu_responses_in_acceptance_order: assert (gpu_queue.size() > 0
            && (!gpu_bvalid || (gpu_queue[0].has_b && !gpu_queue[0].got_b && gpu_bid == gpu_queue[0].id))
            && (!gpu_rvalid || (gpu_queue[0].has_r && !gpu_queue[0].got_r && gpu_rid == gpu_queue[0].id)))
          else $error("meeting check gpu_responses_in_acceptance_order: B %0d id %h, R %0d id %h, oldest id %h of %0d",
                      gpu_bvalid, gpu_bid, gpu_rvalid, gpu_rid,
                      gpu_queue.size() > 0 ? gpu_queue[0].id : 8'h0, gpu_queue.size());
        if (gpu_queue.size() > 0) begin
          if (gpu_bvalid && gpu_bready)
            gpu_queue[0].got_b = 1;
          if (gpu_rvalid && gpu_rready && gpu_rlast)
            gpu_queue[0].got_r = 1;
          if (gpu_queue[0].got_b == gpu_queue[0].has_b && gpu_queue[0].got_r == gpu_queue[0].has_r)
            void'(gpu_queue.pop_front());
        end
      end

      // ---------------------------------------------------------- same-cycle atomic and registration
      // The order is fixed only on a bank with no other work, so the check
      // applies when nothing was outstanding at acceptance and no line read
      // reached the bank in the next three cycles.
      if (pair_open) begin
        if (!pair_have_wait_tag && wreq_valid[pair_bank]) begin
          pair_have_wait_tag = 1;
          pair_wait_tag = wreq_tag;
          pair_idle = pair_idle && edge_index == pair_edge + 1;
        end
        if (!pair_have_gpu_tag && req_valid[pair_bank]) begin
          pair_have_gpu_tag = 1;
          pair_gpu_tag = req_tag;
        end
        if (edge_index <= pair_edge + 3 && lread_valid[pair_bank])
          pair_idle = 0;
        if (pair_have_wait_tag && wans_valid[pair_bank] && wans_tag[pair_bank] == pair_wait_tag) begin
          pair_answered = 1;
          pair_value = wans_value[pair_bank];
        end
        if (pair_have_gpu_tag && rsp_valid[pair_bank] && rsp_tag[pair_bank] == pair_gpu_tag) begin
          if (pair_idle)
            same_cycle_registration_first: assert (pair_answered && pair_value == rsp_data[pair_bank][63:0])
              else $error("meeting check same_cycle_registration_first: bank %0d answered %0d value %h, atomic read %h",
                          pair_bank, pair_answered, pair_value, rsp_data[pair_bank][63:0]);
          pair_open = 0;
        end
        if (edge_index > pair_edge + 200)
          pair_open = 0;
      end
      if (write_accept && wait_accept && gpu_awatop != 6'd0 && gpu_awaddr[47:3] == wait_data[111:67]) begin
        note(CASE_ATOMIC_VS_REGISTRATION_SAME_CYCLE);
        bank = int'(gpu_awaddr[6 +: BANK_BITS]);
        pair_open = 1;
        pair_bank = bank;
        pair_edge = edge_index;
        pair_idle = gpu_queue.size() == 0 && wait_queue.size() == 0 && bank_lreads[bank] == 0 && drain_beats == 0
                 && gpu_awlen == 8'd0 && gpu_awaddr[2:0] == 3'd0;
        pair_have_wait_tag = 0;
        pair_have_gpu_tag = 0;
        pair_answered = 0;
      end

      // ---------------------------------------------------------- wait port
      if (wait_rsp_valid && wait_rsp_ready) begin
        answers_in_registration_order: assert (wait_queue.size() > 0 && wait_rsp_core == wait_queue[0].core)
          else $error("meeting check answers_in_registration_order: answer for core %0d, oldest registration core %0d",
                      wait_rsp_core, wait_queue.size() > 0 ? wait_queue[0].core : 4'd0);
        if (wait_queue.size() > 0) begin
          answered = wait_queue.pop_front();
          group = answered.group;
          if (group >= 0)
            note(CASE_ANSWER_VS_STASH);
          if (!unmatched_stashes.exists(group))
            group = -1;
          if (wait_rsp_met && group >= 0) begin
            members = 0;
            foreach (wait_queue[i])
              if (wait_queue[i].group == group)
                members++;
            stash_before_answer_means_unmet: assert (members >= unmatched_stashes[group])
              else $error("meeting check stash_before_answer_means_unmet: core %0d stashed on line %h, then every registration that could have caused it answered met",
                          answered.core, answered.line);
            if (members < unmatched_stashes[group])
              unmatched_stashes.delete(group);
          end else if (!wait_rsp_met && group >= 0) begin
            unmatched_stashes[group]--;
            if (unmatched_stashes[group] == 0)
              unmatched_stashes.delete(group);
          end else if (!wait_rsp_met) begin
            stored.push_back('{answered.core, answered.line, answered.accepted});
          end
        end
      end
      if (wait_rsp_valid && !wait_rsp_ready && (write_accept || read_accept || (stash_valid && stash_ready)))
        note(CASE_ANSWER_BACKPRESSURE);

      // ---------------------------------------------------------- stash port
      if (stash_valid && stash_ready) begin
        stash_carries_its_line_read: assert (stash_queue.size() > 0 && stash_addr == stash_queue[0].line
                                             && stash_mask == stash_queue[0].mask && stash_data == stash_queue[0].data)
          else $error("meeting check stash_carries_its_line_read: stash of %h mask %h differs from the oldest line read (%0d queued)",
                      stash_addr, stash_mask, stash_queue.size());
        read_edge = edge_index;
        if (stash_queue.size() > 0) begin
          read_edge = stash_queue[0].read_edge;
          void'(stash_queue.pop_front());
        end

        // Each registration of a core on the line can stand behind its bit of
        // the waiter entry. One accepted after the line read left the bank was
        // stored after the write that fired, and of the stored ones only the
        // oldest was taken for certain. With no stored one, the outstanding
        // ones owe the stash an unmet answer.
        for (int c = 0; c < 16; c++)
          if (stash_mask[c]) begin
            taken = -1;
            foreach (stored[i])
              if (taken < 0 && stored[i].core == 4'(c) && stored[i].line == stash_addr
                  && stored[i].accepted < read_edge)
                taken = i;
            if (taken >= 0) begin
              stored.delete(taken);
            end else begin
              owed = 1;
              members = 0;
              foreach (wait_queue[i])
                if (wait_queue[i].core == 4'(c) && wait_queue[i].line == stash_addr
                    && wait_queue[i].accepted < read_edge) begin
                  earlier = wait_queue[i].group;
                  if (unmatched_stashes.exists(earlier)) begin
                    owed += unmatched_stashes[earlier];
                    unmatched_stashes.delete(earlier);
                    foreach (wait_queue[j])
                      if (wait_queue[j].group == earlier)
                        wait_queue[j].group = next_group;
                  end
                  wait_queue[i].group = next_group;
                  members++;
                end
              if (members > 0) begin
                unmatched_stashes[next_group] = owed;
                next_group++;
              end
            end
          end
      end

      // ---------------------------------------------------------- memory port
      if (high_edges > 2) begin
        memory_responses_taken: assert ((!mem_rvalid || mem_rready) && (!mem_bvalid || mem_bready))
          else $error("meeting check memory_responses_taken: R %0d ready %0d, B %0d ready %0d",
                      mem_rvalid, mem_rready, mem_bvalid, mem_bready);
      end
      for (int b = 0; b < NUM_BANKS; b++)
        if (fill_req_valid[b]) begin
          writeback_before_next_fill: assert (!writeback_open[b] || writeback_of_next_miss[b])
            else $error("meeting check writeback_before_next_fill: bank %0d asks for a fill with writeback of %h unanswered",
                        b, writeback_line[b]);
          writeback_of_next_miss[b] = 0;
          fill_outstanding[b] = 1;
        end
      if (mem_arvalid && mem_arready) begin
        one_fill_one_writeback_per_bank: assert (!ar_open[mem_arid])
          else $error("meeting check one_fill_one_writeback_per_bank: second fill of bank %0d", mem_arid);
        for (int b = 0; b < 8; b++)
          if (writeback_open[b])
            no_fill_of_line_in_writeback: assert (writeback_line[b] != mem_araddr[47:6])
              else $error("meeting check no_fill_of_line_in_writeback: fill of %h while its writeback is unanswered",
                          mem_araddr[47:6]);
        if (writeback_open[mem_arid])
          note(CASE_FILL_AND_WRITEBACK_ONE_BANK);
        ar_open[mem_arid] = 1;
      end
      if (mem_awvalid && mem_awready) begin
        one_writeback_per_bank: assert (!aw_open[mem_awid])
          else $error("meeting check one_fill_one_writeback_per_bank: second writeback of bank %0d", mem_awid);
        aw_open[mem_awid] = 1;
      end
      if (mem_rvalid && mem_rready) begin
        for (int b = 0; b < 8; b++)
          if (r_beat_open[b] && 3'(b) != mem_rid)
            note(CASE_FILLS_OF_DIFFERENT_BANKS);
        r_beat_open[mem_rid] = !mem_rlast;
        if (mem_rlast) begin
          ar_open[mem_rid] = 0;
          fill_outstanding[mem_rid] = 0;
        end
      end
      if (mem_bvalid && mem_bready) begin
        aw_open[mem_bid] = 0;
        writeback_open[mem_bid] = 0;
      end

      // ---------------------------------------------------------- line bus
      if (line_bus_valid && line_bus_dest) begin
        writeback_open[line_bus_bank] = 1;
        writeback_line[line_bus_bank] = line_bus_line;
        writeback_of_next_miss[line_bus_bank] = !fill_outstanding[line_bus_bank];
      end
      if (line_bus_valid && !line_bus_dest) begin
        stash_queue.push_back('{line_bus_line, line_bus_mask, line_bus_data, edge_index});
        if (bank_lreads[line_bus_bank] > 0)
          bank_lreads[line_bus_bank]--;
      end
      for (int b = 0; b < NUM_BANKS; b++)
        if (lread_valid[b])
          bank_lreads[b]++;

      // ---------------------------------------------------------- new requests
      if (write_accept) begin
        gpu_queue.push_back('{gpu_awid, gpu_alloc, 1, gpu_awatop[5], 0, 0, 0});
        last_gpu_valid = 1;
        last_gpu_read = 0;
      end
      if (read_accept) begin
        gpu_queue.push_back('{gpu_arid, gpu_alloc, 0, 1, 0, 0, 0});
        last_gpu_valid = 1;
        last_gpu_read = 1;
      end
      if (write_accept || read_accept)
        gpu_alloc = gpu_alloc + 4'd1;
      if (wait_accept)
        wait_queue.push_back('{wait_data[115:112], wait_data[111:70], edge_index, -1});
      at_most_sixteen_registrations: assert (wait_queue.size() <= 16)
        else $error("meeting check at_most_sixteen_registrations: %0d registrations outstanding", wait_queue.size());
    end
  end

  // ------------------------------------------------------------ register port
  // Register transfers take place at the clk edges that end a cycle with
  // reg_clk_phase high.
  always @(posedge clk) begin
    bit         reg_edge;
    bit         write_accept;
    bit         read_accept;
    bit         both_waiting;
    bit         in_window;
    logic [31:0] value_now [9];

    reg_edge     = reg_clk_phase === 1'b1;
    write_accept = csr_awvalid && csr_awready;
    read_accept  = csr_arvalid && csr_arready;
    both_waiting = csr_awvalid && csr_wvalid && csr_arvalid;
    for (int k = 0; k < 8; k++)
      value_now[k] = counters[k];
    value_now[8] = status_now();

    register_shift = shift_step(register_shift, test_mode, core_reset_n, sweep_busy);
    if (register_shift.shifted) begin
      reset_low_edges = 0;
      register_reset_edges = 0;
      csr_released_edges = -1;
      clear_age = -1;
      csr_busy = 0;
      last_csr_valid = 0;
      csr_read_open = 0;
    end else begin
      // ---------------------------------------------------------- core reset
      if (rst_n === 1'b0)
        reset_low_edges++;
      if (reg_edge && rst_n === 1'b0 && (csr_busy || csr_awvalid || csr_arvalid || csr_bvalid || csr_rvalid))
        note(CASE_REGISTER_ACCESS_IN_CORE_RESET);
      // The reset reaches the register port through its two-flop pipeline and
      // one reg_clk edge, so a transfer can still be taken at the fourth edge.
      if (reg_edge && reset_low_edges >= 5) begin
        register_quiet_in_core_reset: assert (!write_accept && !read_accept)
          else $error("meeting check register_quiet_in_core_reset: register transfer %0d edges into the core reset",
                      reset_low_edges);
      end
      if (reg_edge && rst_n === 1'b0 && csr_rst_n === 1'b1 && register_reset_edges == 0 && csr_busy && csr_wait_edges >= 1)
        register_response_kept_in_core_reset: assert (csr_bvalid || csr_rvalid)
          else $error("meeting check register_response_kept_in_core_reset: register response pending %0d edges dropped in the core reset",
                      csr_wait_edges);
      // The port can take a CTRL write with the clear bit in the first reg_clk
      // edges of a core reset. It is carried out at the next reg_clk edge and
      // registered once more in the core domain, so the counters are cleared at
      // the fourth clk edge after the one that takes it and read zero here at
      // the fifth. Only that drop is put down to the write.
      if (reg_edge && write_accept && csr_awaddr[11:2] == 10'h003 && csr_wstrb[0] && csr_wdata[1])
        clear_age = 0;
      else if (clear_age >= 0 && clear_age < CLEAR_LANDS_AT)
        clear_age++;
      else
        clear_age = -1;
      if (core_reset_n === 1'b0 && core_csr_reset_n === 1'b1 && core_csr_reset_before === 1'b1)
        for (int k = 0; k < 8; k++)
          counters_kept_in_core_reset: assert (counters[k] - counters_before[k] <= 32'd1
                                               || (counters[k] == 32'd0 && clear_age == CLEAR_LANDS_AT))
            else $error("meeting check counters_kept_in_core_reset: counter %0d went from %h to %h in the core reset",
                        k, counters_before[k], counters[k]);
      if (rst_n === 1'b1)
        reset_low_edges = 0;

      // ---------------------------------------------------------- register reset
      if (reg_edge) begin
        if (csr_rst_n === 1'b0)
          register_reset_edges++;
        if (csr_rst_n === 1'b0 && (csr_busy || csr_awvalid || csr_arvalid || csr_bvalid || csr_rvalid))
          note(CASE_REGISTER_ACCESS_IN_REGISTER_RESET);
        if (register_reset_edges >= 3) begin
          register_quiet_in_register_reset: assert (!write_accept && !read_accept)
            else $error("meeting check register_quiet_in_register_reset: register transfer %0d edges into the register reset",
                        register_reset_edges);
        end
        if (register_reset_edges >= 4)
          register_response_dropped: assert (!csr_bvalid && !csr_rvalid)
            else $error("meeting check register_response_dropped: register response valid %0d edges into the register reset",
                        register_reset_edges);
        if (csr_rst_n === 1'b1)
          register_reset_edges = 0;
      end
      if (core_csr_reset_n === 1'b1 && core_csr_reset_before !== 1'b1)
        csr_released_edges = 0;
      else if (csr_released_edges >= 0)
        csr_released_edges++;
      if (csr_released_edges == 1)
        for (int k = 0; k < 8; k++)
          counters_clear_in_register_reset: assert (counters[k] == 32'd0)
            else $error("meeting check counters_clear_in_register_reset: counter %0d is %h after the register reset",
                        k, counters[k]);

      // ---------------------------------------------------------- accesses
      if (csr_rst_n !== 1'b1 || csr_reset_n !== 1'b1) begin
        csr_busy = 0;
        last_csr_valid = 0;
        csr_read_open = 0;
      end else if (reg_edge) begin
        register_one_access_at_a_time: assert (!(write_accept || read_accept) || (!csr_busy && !(write_accept && read_accept)))
          else $error("meeting check register_one_access_at_a_time: access accepted with one in flight");
        if (both_waiting && (write_accept || read_accept)) begin
          note(CASE_REGISTER_READ_VS_WRITE);
          if (last_csr_valid)
            register_read_write_alternate: assert (read_accept != last_csr_read)
              else $error("meeting check register_read_write_alternate: %s taken again with both waiting",
                          read_accept ? "read" : "write");
        end
        if (csr_busy)
          csr_wait_edges++;
        if ((csr_bvalid && csr_bready) || (csr_rvalid && csr_rready))
          csr_busy = 0;
        if (write_accept || read_accept) begin
          csr_busy = 1;
          csr_wait_edges = 0;
          last_csr_valid = 1;
          last_csr_read = read_accept;
        end
        if (read_accept) begin
          csr_read_open = 1;
          csr_read_word = csr_araddr[11:2];
        end
      end

      // A read returns the value after one of the two edges before the edge
      // that raises csr_rvalid.
      if (csr_read_open && csr_rvalid === 1'b1 && !rvalid_before && csr_rresp == 2'b00) begin
        csr_read_open = 0;
        if (csr_read_word == 10'h002 || (csr_read_word >= 10'h008 && csr_read_word <= 10'h00F)) begin
          int k;
          k = (csr_read_word == 10'h002) ? 8 : int'(csr_read_word[2:0]);
          in_window = csr_rdata == value_before[0][k] || csr_rdata == value_before[1][k];
          if (value_before[0][k] != value_before[1][k] || gpu_queue.size() > 0 || wait_queue.size() > 0)
            note(CASE_REGISTER_READ_DURING_TRAFFIC);
          register_read_in_window: assert (in_window)
            else $error("meeting check register_read_in_window: word %h read %h, values in the window %h and %h",
                        csr_read_word, csr_rdata, value_before[1][k], value_before[0][k]);
        end
      end
    end

    rvalid_before = csr_rvalid === 1'b1;
    value_before[1] = value_before[0];
    value_before[0] = value_now;
    counters_before = counters;
    core_csr_reset_before = core_csr_reset_n;
  end

  initial begin
    reset_low_edges = 0;
    register_reset_edges = 0;
    csr_released_edges = -1;
    clear_age = -1;
  end

  // ------------------------------------------------------------ counts
  final begin
    for (int i = 0; i < CASE_COUNT; i++)
      $display("meeting %s: %0d", CASE_NAME[i], meeting_count[i]);
  end

endmodule

// ------------------------------------------------------------ binds
bind esu_bank esu_meeting_bank_checks #(
  .BANK_INDEX (BANK_INDEX),
  .NUM_BANKS  (NUM_BANKS)
) u_meeting_checks (
  .miss_state ({miss_state}),
  .*
);

bind guadiana_esu esu_meeting_coalescer_checks #(
  .NUM_BANKS (NUM_BANKS)
) u_meeting_coalescer_checks (
  .clk         (clk),
  .rst_n       (core_reset_n),
  .test_mode   (test_mode),
  .sweep_busy  (sweep_busy),
  .take        (u_coalescer.take),
  .take_line   (u_coalescer.take_line),
  .take_mask   (u_coalescer.take_mask),
  .lread_valid (lread_valid),
  .lread_line  (lread_line),
  .lread_mask  (lread_mask)
);

bind guadiana_esu esu_meeting_checks #(
  .NUM_BANKS (NUM_BANKS)
) u_meeting_checks (
  .core_csr_reset_n (u_csr.core_csr_reset_n),
  .counters         (u_csr.counter),
  .*
);
