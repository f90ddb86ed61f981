// ----------------------------------------------------------------------------
// esu_mem_port.sv  AXI5 memory manager for fills and evictions
// ----------------------------------------------------------------------------

module esu_mem_port
  import esu_pkg::*;
#(
  parameter int NUM_BANKS = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // AXI5 write address
  output logic                   mem_awvalid,
  input  logic                   mem_awready,
  output logic [2:0]             mem_awid,
  output logic [ADDR_W-1:0]      mem_awaddr,
  output logic [7:0]             mem_awlen,
  output logic [2:0]             mem_awsize,
  output logic [1:0]             mem_awburst,

  // AXI5 write data
  output logic                   mem_wvalid,
  input  logic                   mem_wready,
  output logic [HALF_W-1:0]      mem_wdata,
  output logic [HALF_W/8-1:0]    mem_wstrb,
  output logic                   mem_wlast,

  // AXI5 write response
  input  logic                   mem_bvalid,
  output logic                   mem_bready,
  input  logic [2:0]             mem_bid,
  input  logic [1:0]             mem_bresp,

  // AXI5 read address
  output logic                   mem_arvalid,
  input  logic                   mem_arready,
  output logic [2:0]             mem_arid,
  output logic [ADDR_W-1:0]      mem_araddr,
  output logic [7:0]             mem_arlen,
  output logic [2:0]             mem_arsize,
  output logic [1:0]             mem_arburst,

  // AXI5 read data
  input  logic                   mem_rvalid,
  output logic                   mem_rready,
  input  logic [2:0]             mem_rid,
  input  logic [HALF_W-1:0]      mem_rdata,
  input  logic [1:0]             mem_rresp,
  input  logic                   mem_rlast,

  // fill requests and fill beats
  input  logic [NUM_BANKS-1:0]   fill_req_valid,
  input  logic [LINE_W-1:0]      fill_req_line [NUM_BANKS],
  output logic                   fill_valid,
  output logic [2:0]             fill_bank,
  output logic                   fill_beat,
  output logic [HALF_W-1:0]      fill_data,

  // eviction lines from the line bus
  input  logic [NUM_BANKS-1:0]   line_grant,
  input  logic                   line_bus_valid,
  input  logic                   line_bus_dest,
  input  logic [LINE_W-1:0]      line_bus_line,
  input  logic [LINE_DATA_W-1:0] line_bus_data,
  input  logic [2:0]             line_bus_bank,
  output logic                   evict_free,
  output logic [NUM_BANKS-1:0]   evict_done,

  // events
  output logic                   miss,
  output logic                   evict,
  output logic                   mem_error,
  output logic [2:0]             mem_error_bank,
  output logic [LINE_W-1:0]      mem_error_line
);

  localparam logic [7:0] BURST_LENGTH = 8'd1;
  localparam logic [2:0] BURST_SIZE   = 3'd5;
  localparam logic [1:0] BURST_INCR   = 2'd1;
  localparam logic [1:0] RESP_OKAY    = 2'b00;

  // Every channel that this port drives carries at most one transfer every
  // other cycle. Payload registers then load only while their valid is low,
  // and each ready input reaches a single flop through one gate.

  // ------------------------------------------------------------ response sinks
  logic                  sink_ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sink_ready_q <= 1'b0;
    end else begin
      sink_ready_q <= 1'b1;
    end
  end

  assign mem_rready = sink_ready_q;
  assign mem_bready = sink_ready_q;

  // ------------------------------------------------------------ fill requests
  logic [NUM_BANKS-1:0] fill_pending_q;
  logic [LINE_W-1:0]    fill_line_q [NUM_BANKS];
  logic [NUM_BANKS-1:0] read_pick;
  logic                 arvalid_q;
  logic                 read_start;

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (fill_req_valid[b]) begin
        fill_line_q[b] <= fill_req_line[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_pending_q <= '0;
    end else begin
      fill_pending_q <= (fill_pending_q & ~({NUM_BANKS{!arvalid_q}} & read_pick)) | fill_req_valid;
    end
  end

  esu_round_robin #(
    .WIDTH (NUM_BANKS)
  ) u_read_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (fill_pending_q),
    .advance (read_start),
    .grant   (read_pick)
  );

  assign read_start = !arvalid_q && |fill_pending_q;

  // ------------------------------------------------------------ read address
  logic [2:0]        arid_q;
  logic [LINE_W-1:0] arline_q;
  logic [2:0]        read_pick_index;
  logic [LINE_W-1:0] read_pick_line;
  logic              miss_q;

  always_comb begin
    read_pick_index = '0;
    read_pick_line  = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      read_pick_index = read_pick_index | ({3{read_pick[b]}} & 3'(b));
      read_pick_line  = read_pick_line | ({LINE_W{read_pick[b]}} & fill_line_q[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arvalid_q <= 1'b0;
      miss_q    <= 1'b0;
    end else begin
      arvalid_q <= arvalid_q ? !mem_arready : read_start;
      miss_q    <= arvalid_q && mem_arready;
    end
  end

  always_ff @(posedge clk) begin
    if (!arvalid_q) begin
      arid_q   <= read_pick_index;
      arline_q <= read_pick_line;
    end
  end

  assign mem_arvalid = arvalid_q;
  assign mem_arid    = arid_q;
  assign mem_araddr  = {arline_q, 6'd0};
  assign mem_arlen   = BURST_LENGTH;
  assign mem_arsize  = BURST_SIZE;
  assign mem_arburst = BURST_INCR;
  assign miss        = miss_q;

  // ------------------------------------------------------------ read data
  // Beats of one burst arrive in order, so rlast tells the beat number.
  logic              rvalid_q;
  logic [2:0]        rid_q;
  logic [HALF_W-1:0] rdata_q;
  logic [1:0]        rresp_q;
  logic              rlast_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rvalid_q <= 1'b0;
    end else begin
      rvalid_q <= mem_rvalid && sink_ready_q;
    end
  end

  always_ff @(posedge clk) begin
    rid_q   <= mem_rid;
    rdata_q <= mem_rdata;
    rresp_q <= mem_rresp;
    rlast_q <= mem_rlast;
  end

  assign fill_valid = rvalid_q;
  assign fill_bank  = rid_q;
  assign fill_beat  = rlast_q;
  assign fill_data  = rdata_q;

  // ------------------------------------------------------------ eviction buffer
  logic                   evict_full_q;
  logic [LINE_W-1:0]      evict_line_q;
  logic [LINE_DATA_W-1:0] evict_data_q;
  logic [2:0]             evict_bank_q;
  logic                   evict_arrive;
  logic                   evict_load;
  logic                   evict_finish;

  // The buffer is shared by all banks. The line-bus arbiter grants an
  // eviction only while evict_free is set and no eviction is on the bus, so
  // an eviction always finds the buffer empty. An empty buffer takes every
  // granted line, stash lines too, so its enable comes from the registered
  // grant and not from the bus. Only an eviction fills it.
  assign evict_arrive = line_bus_valid && line_bus_dest;
  assign evict_load   = |line_grant && !evict_full_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evict_full_q <= 1'b0;
    end else begin
      evict_full_q <= (evict_full_q && !evict_finish) || evict_arrive;
    end
  end

  always_ff @(posedge clk) begin
    if (evict_load) begin
      evict_line_q <= line_bus_line;
      evict_data_q <= line_bus_data;
      evict_bank_q <= line_bus_bank;
    end
  end

  assign evict_free = !evict_full_q;

  // ------------------------------------------------------------ writeback sequence
  // AW and beat 0 are offered together, beat 1 follows beat 0, and the
  // buffer frees once AW and both beats are taken.
  logic evict_busy_q;
  logic beats_done_q;
  logic awvalid_q;
  logic wvalid_q;
  logic wlast_q;
  logic evict_start;

  assign evict_start  = !evict_busy_q && evict_full_q;
  assign evict_finish = evict_busy_q && beats_done_q && !awvalid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evict_busy_q <= 1'b0;
      beats_done_q <= 1'b0;
    end else begin
      if (evict_start) begin
        evict_busy_q <= 1'b1;
      end else if (evict_finish) begin
        evict_busy_q <= 1'b0;
      end
      if (evict_finish) begin
        beats_done_q <= 1'b0;
      end else if (wvalid_q && mem_wready && wlast_q) begin
        beats_done_q <= 1'b1;
      end
    end
  end

  // ------------------------------------------------------------ written lines
  // The buffer is reused before the B response returns, so the line of each
  // bank's outstanding write is kept for the error report.
  logic [LINE_W-1:0] written_line_q [NUM_BANKS];

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (evict_start && (evict_bank_q == 3'(b))) begin
        written_line_q[b] <= evict_line_q;
      end
    end
  end

  // ------------------------------------------------------------ write address
  logic [2:0]        awid_q;
  logic [LINE_W-1:0] awline_q;
  logic              evict_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awvalid_q <= 1'b0;
      evict_q   <= 1'b0;
    end else begin
      awvalid_q <= awvalid_q ? !mem_awready : evict_start;
      evict_q   <= awvalid_q && mem_awready;
    end
  end

  always_ff @(posedge clk) begin
    if (!awvalid_q) begin
      awid_q   <= evict_bank_q;
      awline_q <= evict_line_q;
    end
  end

  assign mem_awvalid = awvalid_q;
  assign mem_awid    = awid_q;
  assign mem_awaddr  = {awline_q, 6'd0};
  assign mem_awlen   = BURST_LENGTH;
  assign mem_awsize  = BURST_SIZE;
  assign mem_awburst = BURST_INCR;
  assign evict       = evict_q;

  // ------------------------------------------------------------ write data
  // Idle, the register holds beat 0 of the buffer; busy, it holds beat 1.
  logic [HALF_W-1:0] wdata_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wvalid_q <= 1'b0;
      wlast_q  <= 1'b0;
    end else begin
      wvalid_q <= wvalid_q ? !mem_wready : (evict_start || (evict_busy_q && !beats_done_q));
      if (!wvalid_q) begin
        wlast_q <= evict_busy_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!wvalid_q) begin
      wdata_q <= evict_busy_q ? evict_data_q[LINE_DATA_W-1:HALF_W] : evict_data_q[HALF_W-1:0];
    end
  end

  assign mem_wvalid = wvalid_q;
  assign mem_wdata  = wdata_q;
  assign mem_wstrb  = '1;
  assign mem_wlast  = wlast_q;

  // ------------------------------------------------------------ write response
  logic                 bvalid_q;
  logic [2:0]           bid_q;
  logic [1:0]           bresp_q;
  logic [NUM_BANKS-1:0] evict_done_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bvalid_q <= 1'b0;
    end else begin
      bvalid_q <= mem_bvalid && sink_ready_q;
    end
  end

  always_ff @(posedge clk) begin
    bid_q   <= mem_bid;
    bresp_q <= mem_bresp;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evict_done_q <= '0;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        evict_done_q[b] <= bvalid_q && (bid_q == 3'(b));
      end
    end
  end

  assign evict_done = evict_done_q;

  // ------------------------------------------------------------ error report
  // A fill is one memory transfer, so a failed fill is reported once, in the
  // cycle after its last beat; a failed first beat waits in a flag per bank.
  // Write errors wait in a flag per bank for a cycle without a read error,
  // because at most one report leaves per cycle.
  logic                 read_error;
  logic [NUM_BANKS-1:0] first_error_q;
  logic [NUM_BANKS-1:0] write_error_q;
  logic [NUM_BANKS-1:0] write_report;
  logic [2:0]           write_report_index;
  logic [LINE_W-1:0]    write_report_line;
  logic [LINE_W-1:0]    read_report_line;
  logic                 mem_error_q;
  logic [2:0]           mem_error_bank_q;
  logic [LINE_W-1:0]    mem_error_line_q;
  logic                 first_error;

  assign read_error   = rvalid_q && rlast_q && ((rresp_q != RESP_OKAY) || first_error);
  assign write_report = {NUM_BANKS{!read_error}} & write_error_q & (~write_error_q + NUM_BANKS'(1));

  always_comb begin
    write_report_index = '0;
    write_report_line  = '0;
    read_report_line   = '0;
    first_error        = 1'b0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      first_error        = first_error | ((rid_q == 3'(b)) && first_error_q[b]);
      write_report_index = write_report_index | ({3{write_report[b]}} & 3'(b));
      write_report_line  = write_report_line | ({LINE_W{write_report[b]}} & written_line_q[b]);
      read_report_line   = read_report_line | ({LINE_W{rid_q == 3'(b)}} & fill_line_q[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_error_q <= '0;
      first_error_q <= '0;
      mem_error_q   <= 1'b0;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (rvalid_q && (rid_q == 3'(b))) begin
          first_error_q[b] <= !rlast_q && (rresp_q != RESP_OKAY);
        end
        write_error_q[b] <= (write_error_q[b] && !write_report[b]) || (bvalid_q && (bresp_q != RESP_OKAY) && (bid_q == 3'(b)));
      end
      mem_error_q <= read_error || |write_error_q;
    end
  end

  always_ff @(posedge clk) begin
    mem_error_bank_q <= read_error ? rid_q : write_report_index;
    mem_error_line_q <= read_error ? read_report_line : write_report_line;
  end

  assign mem_error      = mem_error_q;
  assign mem_error_bank = mem_error_bank_q;
  assign mem_error_line = mem_error_line_q;

endmodule
