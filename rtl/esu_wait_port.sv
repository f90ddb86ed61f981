// ----------------------------------------------------------------------------
// esu_wait_port.sv  CPU wait registration ingress and answer egress
// ----------------------------------------------------------------------------

module esu_wait_port
  import esu_pkg::*;
#(
  parameter int NUM_BANKS = 8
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
  output logic [1:0]                        wreq_tag,
  output logic                              wreq_probe,
  input  logic [NUM_BANKS-1:0]              wreq_credit,

  // ------------------------------------------------------------ bank answers
  input  logic [NUM_BANKS-1:0]              wans_valid,
  input  logic [1:0]                        wans_tag [NUM_BANKS],
  input  logic [WORD_W-1:0]                 wans_value [NUM_BANKS],
  input  logic [NUM_BANKS-1:0]              wans_met
);

  localparam int BANK_BITS = $clog2(NUM_BANKS);
  localparam int SLOTS     = 4;
  localparam int CREDITS   = 2;

  // ------------------------------------------------------------ declarations
  logic                        sweep_seen;
  logic                        offer;
  logic                        accept;

  logic                        ingress_valid;
  logic [WORD_W-1:0]           ingress_threshold;
  logic [ADDR_W-1:0]           ingress_addr;
  logic [3:0]                  ingress_core;
  logic [2:0]                  ingress_cond;
  logic [1:0]                  ingress_tag;
  logic [BANK_BITS-1:0]        ingress_bank;
  logic                        ingress_probe;
  logic                        ingress_move;

  logic [1:0]                  credit      [NUM_BANKS];
  logic [1:0]                  credit_next [NUM_BANKS];
  logic [NUM_BANKS-1:0]        credit_ok;
  logic [NUM_BANKS-1:0]        credit_ok_next;

  logic                        ingress_valid_next;
  logic [BANK_BITS-1:0]        ingress_bank_next;
  logic [2:0]                  count;
  logic [2:0]                  count_next;
  logic [1:0]                  alloc_ptr;
  logic [1:0]                  head_ptr;

  logic [SLOTS-1:0]            slot_done;
  logic [SLOTS-1:0]            slot_probe;
  logic [SLOTS-1:0]            slot_met;
  logic [3:0]                  slot_core  [SLOTS];
  logic [WORD_W-1:0]           slot_value [SLOTS];

  logic [SLOTS-1:0]            answer_hit;
  logic [SLOTS-1:0]            answer_met;
  logic [WORD_W-1:0]           answer_value [SLOTS];

  logic                        output_free;
  logic                        load;
  logic                        retire;

  // ------------------------------------------------------------ sweep
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_seen <= 1'b1;
    end else begin
      sweep_seen <= sweep_busy;
    end
  end

  // ------------------------------------------------------------ ingress register
  assign accept = offer & wait_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingress_valid <= 1'b0;
    end else begin
      ingress_valid <= ingress_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      ingress_threshold <= wait_data[63:0];
      ingress_addr      <= wait_data[111:64];
      ingress_core      <= wait_data[115:112];
      ingress_cond      <= wait_data[118:116];
      ingress_tag       <= alloc_ptr;
    end
  end

  assign ingress_bank  = ingress_addr[6 +: BANK_BITS];
  assign ingress_probe = ingress_cond[2] & ingress_cond[1];

  // ------------------------------------------------------------ credits
  assign ingress_move = ingress_valid & credit_ok[ingress_bank];

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_credit
    always_comb begin
      credit_next[bank] = credit[bank];
      if (ingress_move && ingress_bank == BANK_BITS'(bank)) begin
        credit_next[bank] = credit_next[bank] - 2'd1;
      end
      if (wreq_credit[bank]) begin
        credit_next[bank] = credit_next[bank] + 2'd1;
      end
    end

    assign credit_ok[bank]      = credit[bank] != 2'd0;
    assign credit_ok_next[bank] = credit_next[bank] != 2'd0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[bank] <= 2'(CREDITS);
      end else begin
        credit[bank] <= credit_next[bank];
      end
    end
  end

  // ------------------------------------------------------------ offer
  assign ingress_valid_next = accept | (ingress_valid & !ingress_move);
  assign ingress_bank_next  = accept ? wait_data[64 + 6 +: BANK_BITS] : ingress_bank;
  assign count_next         = count + 3'(accept) - 3'(retire);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer <= 1'b0;
    end else begin
      offer <= !sweep_seen & (count_next != 3'(SLOTS)) & (!ingress_valid_next | credit_ok_next[ingress_bank_next]);
    end
  end

  assign wait_ready = offer;

  // ------------------------------------------------------------ dispatch register
  // Reserved conditions go to the bank as a probe, which is answered with the
  // value and never stored.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wreq_valid <= '0;
    end else begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        wreq_valid[bank] <= ingress_move & (ingress_bank == BANK_BITS'(bank));
      end
    end
  end

  always_ff @(posedge clk) begin
    wreq_addr      <= ingress_addr;
    wreq_core      <= ingress_core;
    wreq_cond      <= ingress_probe ? COND_EQ : cond_e'(ingress_cond);
    wreq_threshold <= ingress_threshold;
    wreq_tag       <= ingress_tag;
    wreq_probe     <= ingress_probe;
  end

  // ------------------------------------------------------------ slot pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count     <= 3'd0;
      alloc_ptr <= 2'd0;
      head_ptr  <= 2'd0;
    end else begin
      count     <= count_next;
      alloc_ptr <= alloc_ptr + 2'(accept);
      head_ptr  <= head_ptr + 2'(load);
    end
  end

  // ------------------------------------------------------------ answer slots
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    always_comb begin
      answer_hit[slot]   = 1'b0;
      answer_met[slot]   = 1'b0;
      answer_value[slot] = '0;
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        if (wans_valid[bank] && wans_tag[bank] == 2'(slot)) begin
          answer_hit[slot]   = 1'b1;
          answer_met[slot]   = answer_met[slot] | wans_met[bank];
          answer_value[slot] = answer_value[slot] | wans_value[bank];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_done[slot] <= 1'b0;
      end else if (load && head_ptr == 2'(slot)) begin
        slot_done[slot] <= 1'b0;
      end else if (answer_hit[slot]) begin
        slot_done[slot] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (ingress_move && ingress_tag == 2'(slot)) begin
        slot_core[slot]  <= ingress_core;
        slot_probe[slot] <= ingress_probe;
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
  assign output_free = !wait_rsp_valid | wait_rsp_ready;
  assign load        = slot_done[head_ptr] & output_free;
  assign retire      = wait_rsp_valid & wait_rsp_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_rsp_valid <= 1'b0;
      wait_rsp_met   <= 1'b0;
    end else if (load) begin
      wait_rsp_valid <= 1'b1;
      wait_rsp_met   <= slot_met[head_ptr] | slot_probe[head_ptr];
    end else if (wait_rsp_ready) begin
      wait_rsp_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      wait_rsp_value <= slot_value[head_ptr];
      wait_rsp_core  <= slot_core[head_ptr];
    end
  end

endmodule
