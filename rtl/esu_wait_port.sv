// ----------------------------------------------------------------------------
// esu_wait_port.sv  CPU wait registration ingress and answer egress
// ----------------------------------------------------------------------------

module esu_wait_port
  import esu_pkg::*;
#(
  parameter int NUM_BANKS = 4
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              sweep_busy,

  // ------------------------------------------------------------ registration
  input  logic                              wait_valid,
  output logic                              wait_ready,
  input  logic [127:0]                      wait_data,

  // ------------------------------------------------------------ answer
  output logic                              wait_rsp_valid,
  input  logic                              wait_rsp_ready,
  output logic [WORD_W-1:0]                 wait_rsp_value,
  output logic [3:0]                        wait_rsp_core,
  output logic                              wait_rsp_met,

  // ------------------------------------------------------------ bank requests
  output logic [NUM_BANKS-1:0]              wreq_valid,
  output logic [ADDR_W-1:0]                 wreq_addr,
  output logic [3:0]                        wreq_core,
  output cond_e                             wreq_cond,
  output logic [WORD_W-1:0]                 wreq_threshold,
  output logic [3:0]                        wreq_tag,
  output logic                              wreq_probe,
  input  logic [NUM_BANKS-1:0]              wreq_credit,

  // ------------------------------------------------------------ bank answers
  input  logic [NUM_BANKS-1:0]              wans_valid,
  input  logic [3:0]                        wans_tag [NUM_BANKS],
  input  logic [WORD_W-1:0]                 wans_value [NUM_BANKS],
  input  logic [NUM_BANKS-1:0]              wans_met
);

  localparam int BANK_BITS = $clog2(NUM_BANKS);
  localparam int SLOTS     = 16;
  localparam int CREDITS   = 2;

  // ------------------------------------------------------------ declarations
  logic                        sweep_seen;
  logic                        offer;
  logic                        accept;

  logic                        held;
  logic                        held_next;
  logic [ADDR_W-1:3]           held_addr;
  logic [2:0]                  held_cond;
  logic [BANK_BITS-1:0]        held_bank;
  logic [BANK_BITS-1:0]        offered_bank;

  logic [1:0]                  credit      [NUM_BANKS];
  logic [NUM_BANKS-1:0]        credit_free;
  logic [1:0][1:0]             credit_after [NUM_BANKS];
  logic [NUM_BANKS-1:0]        send;

  logic [4:0]                  count;
  logic [4:0]                  count_down;
  logic [4:0]                  count_up;
  logic                        room_if_accept;
  logic                        room_if_idle;
  logic [3:0]                  alloc_ptr;
  logic [SLOTS-1:0]            head;
  logic [SLOTS-1:0]            head_after;
  logic [SLOTS-1:0]            target;
  logic [3:0]                  head_index;
  logic [3:0]                  target_index;
  logic                        retire;
  logic                        answer_load;

  logic [SLOTS-1:0]            slot_done;
  logic [SLOTS-1:0]            slot_probe;
  logic [SLOTS-1:0]            slot_met;
  logic [3:0]                  slot_core  [SLOTS];
  logic [WORD_W-1:0]           slot_value [SLOTS];

  logic [SLOTS-1:0]            answer_select [NUM_BANKS];
  logic [SLOTS-1:0]            answer_hit;
  logic [SLOTS-1:0]            answer_met;
  logic [WORD_W-1:0]           answer_value  [SLOTS];

  logic                        bypass_hit;
  logic                        bypass_met;
  logic [WORD_W-1:0]           bypass_value;
  logic                        stored_done;
  logic                        stored_met;
  logic                        stored_probe;
  logic [3:0]                  stored_core;
  logic [WORD_W-1:0]           stored_value;

  // ------------------------------------------------------------ sweep
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_seen <= 1'b1;
    end else begin
      sweep_seen <= sweep_busy;
    end
  end

  // ------------------------------------------------------------ credits
  // A credit pulse that arrives in a cycle can be spent in that same cycle.
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_credit
    assign credit_free[bank]     = (credit[bank] != 2'd0) | wreq_credit[bank];
    assign credit_after[bank][0] = credit[bank] + 2'(wreq_credit[bank]);
    assign credit_after[bank][1] = credit[bank] - 2'(!wreq_credit[bank]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[bank] <= 2'(CREDITS);
      end else begin
        credit[bank] <= credit_after[bank][send[bank]];
      end
    end
  end

  // ------------------------------------------------------------ dispatch
  // The dispatch register is also the ingress register. A registration whose
  // bank has no credit stays held in it, and wait_ready falls until it goes.
  assign accept       = offer & wait_valid;
  assign offered_bank = wait_data[64 + 6 +: BANK_BITS];

  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      if (accept) begin
        send[bank] = (offered_bank == BANK_BITS'(bank)) & credit_free[bank];
      end else begin
        send[bank] = held & (held_bank == BANK_BITS'(bank)) & credit_free[bank];
      end
    end
  end

  assign held_next = accept ? !credit_free[offered_bank] : (held & !credit_free[held_bank]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held       <= 1'b0;
      wreq_valid <= '0;
    end else begin
      held       <= held_next;
      wreq_valid <= send;
    end
  end

  // The payload is taken in every cycle that offers, because the register is
  // then empty or its registration leaves at this edge.
  always_ff @(posedge clk) begin
    if (offer) begin
      wreq_threshold <= wait_data[63:0];
      held_addr      <= wait_data[111:67];
      wreq_core      <= wait_data[115:112];
      held_cond      <= wait_data[118:116];
      wreq_tag       <= alloc_ptr;
    end
  end

  assign held_bank  = held_addr[6 +: BANK_BITS];
  assign wreq_addr  = {held_addr, 3'd0};

  // Reserved conditions go to the bank as a probe, which is answered with the
  // value and never stored.
  assign wreq_probe = held_cond[2] & held_cond[1];
  assign wreq_cond  = wreq_probe ? COND_EQ : cond_e'(held_cond);

  // ------------------------------------------------------------ offer
  // Both neighbours of the count are prepared, and retire and accept only
  // choose among them.
  assign count_down     = count - 5'd1;
  assign count_up       = count + 5'd1;
  assign room_if_accept = retire | (count < 5'(SLOTS - 1));
  assign room_if_idle   = retire | (count != 5'(SLOTS));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer <= 1'b0;
    end else begin
      offer <= !sweep_seen & !held_next & (accept ? room_if_accept : room_if_idle);
    end
  end

  assign wait_ready = offer;

  // ------------------------------------------------------------ slot pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count     <= 5'd0;
      alloc_ptr <= 4'd0;
      head      <= SLOTS'(1);
      head_index <= 4'd0;
    end else begin
      count     <= (accept == retire) ? count : (accept ? count_up : count_down);
      alloc_ptr <= alloc_ptr + 4'(accept);
      if (retire) begin
        head       <= head_after;
        head_index <= head_index + 4'd1;
      end
    end
  end

  assign head_after = {head[SLOTS-2:0], head[SLOTS-1]};

  // ------------------------------------------------------------ answer slots
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_select
    always_comb begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        answer_select[bank][slot] = wans_valid[bank] & (wans_tag[bank] == 4'(slot));
      end
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    always_comb begin
      answer_hit[slot]   = 1'b0;
      answer_met[slot]   = 1'b0;
      answer_value[slot] = '0;
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        answer_hit[slot]   = answer_hit[slot] | answer_select[bank][slot];
        answer_met[slot]   = answer_met[slot] | (answer_select[bank][slot] & wans_met[bank]);
        answer_value[slot] = answer_value[slot] | ({WORD_W{answer_select[bank][slot]}} & wans_value[bank]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_done[slot] <= 1'b0;
      end else if (retire && head[slot]) begin
        slot_done[slot] <= 1'b0;
      end else if (answer_hit[slot]) begin
        slot_done[slot] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (|wreq_valid && wreq_tag == 4'(slot)) begin
        slot_core[slot]  <= wreq_core;
        slot_probe[slot] <= wreq_probe;
      end
    end

    always_ff @(posedge clk) begin
      if (answer_hit[slot]) begin
        slot_value[slot] <= answer_value[slot];
        slot_met[slot]   <= answer_met[slot];
      end
    end
  end

  // ------------------------------------------------------------ answer output
  // The output register holds the head slot. It loads the slot after the
  // head when the head is taken, and the head itself when it is empty. An
  // answer for that slot arriving in the same cycle is taken straight from
  // the bank, so the register adds no cycle.
  assign target       = wait_rsp_valid ? head_after : head;
  assign target_index = head_index + 4'(wait_rsp_valid);

  always_comb begin
    bypass_hit   = 1'b0;
    bypass_met   = 1'b0;
    bypass_value = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      if (wans_valid[bank] && target[wans_tag[bank]]) begin
        bypass_hit   = 1'b1;
        bypass_met   = bypass_met | wans_met[bank];
        bypass_value = bypass_value | wans_value[bank];
      end
    end
  end

  always_comb begin
    stored_done  = 1'b0;
    stored_met   = 1'b0;
    stored_probe = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      stored_done  = stored_done | (target[slot] & slot_done[slot]);
      stored_met   = stored_met | (target[slot] & slot_met[slot]);
      stored_probe = stored_probe | (target[slot] & slot_probe[slot]);
    end
  end

  assign stored_core  = slot_core[target_index];
  assign stored_value = slot_value[target_index];

  assign retire      = wait_rsp_valid & wait_rsp_ready;
  assign answer_load = !wait_rsp_valid | wait_rsp_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_rsp_valid <= 1'b0;
      wait_rsp_met   <= 1'b0;
    end else if (answer_load) begin
      wait_rsp_valid <= bypass_hit | stored_done;
      wait_rsp_met   <= (bypass_hit | stored_done) & ((bypass_hit ? bypass_met : stored_met) | stored_probe);
    end
  end

  always_ff @(posedge clk) begin
    if (answer_load) begin
      wait_rsp_value <= bypass_hit ? bypass_value : stored_value;
      wait_rsp_core  <= stored_core;
    end
  end

endmodule
