// ----------------------------------------------------------------------------
// guadiana_esu.sv  Event-queue stash unit top level
// ----------------------------------------------------------------------------

module guadiana_esu
  import esu_pkg::*;
#(
  parameter int NUM_BANKS = 4
) (
  // ------------------------------------------------------------ clock, reset, test
  input  logic          clk,
  input  logic          rst_n,
  input  logic          csr_rst_n,
  output logic          reg_clk_phase,
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out,

  // ------------------------------------------------------------ GPU AXI5 subordinate
  input  logic          gpu_awvalid,
  output logic          gpu_awready,
  input  logic [7:0]    gpu_awid,
  input  logic [47:0]   gpu_awaddr,
  input  logic [7:0]    gpu_awlen,
  input  logic [2:0]    gpu_awsize,
  input  logic [1:0]    gpu_awburst,
  input  logic [5:0]    gpu_awatop,
  input  logic          gpu_wvalid,
  output logic          gpu_wready,
  input  logic [127:0]  gpu_wdata,
  input  logic [15:0]   gpu_wstrb,
  input  logic          gpu_wlast,
  output logic          gpu_bvalid,
  input  logic          gpu_bready,
  output logic [7:0]    gpu_bid,
  output logic [1:0]    gpu_bresp,
  input  logic          gpu_arvalid,
  output logic          gpu_arready,
  input  logic [7:0]    gpu_arid,
  input  logic [47:0]   gpu_araddr,
  input  logic [7:0]    gpu_arlen,
  input  logic [2:0]    gpu_arsize,
  input  logic [1:0]    gpu_arburst,
  output logic          gpu_rvalid,
  input  logic          gpu_rready,
  output logic [7:0]    gpu_rid,
  output logic [127:0]  gpu_rdata,
  output logic [1:0]    gpu_rresp,
  output logic          gpu_rlast,

  // ------------------------------------------------------------ stash egress
  output logic          stash_valid,
  input  logic          stash_ready,
  output logic [41:0]   stash_addr,
  output logic [511:0]  stash_data,
  output logic [15:0]   stash_mask,

  // ------------------------------------------------------------ CPU wait port
  input  logic          wait_valid,
  output logic          wait_ready,
  input  logic [127:0]  wait_data,
  output logic          wait_rsp_valid,
  input  logic          wait_rsp_ready,
  output logic [63:0]   wait_rsp_value,
  output logic [3:0]    wait_rsp_core,
  output logic          wait_rsp_met,

  // ------------------------------------------------------------ memory AXI5 manager
  output logic          mem_awvalid,
  input  logic          mem_awready,
  output logic [2:0]    mem_awid,
  output logic [47:0]   mem_awaddr,
  output logic [7:0]    mem_awlen,
  output logic [2:0]    mem_awsize,
  output logic [1:0]    mem_awburst,
  output logic          mem_wvalid,
  input  logic          mem_wready,
  output logic [255:0]  mem_wdata,
  output logic [31:0]   mem_wstrb,
  output logic          mem_wlast,
  input  logic          mem_bvalid,
  output logic          mem_bready,
  input  logic [2:0]    mem_bid,
  input  logic [1:0]    mem_bresp,
  output logic          mem_arvalid,
  input  logic          mem_arready,
  output logic [2:0]    mem_arid,
  output logic [47:0]   mem_araddr,
  output logic [7:0]    mem_arlen,
  output logic [2:0]    mem_arsize,
  output logic [1:0]    mem_arburst,
  input  logic          mem_rvalid,
  output logic          mem_rready,
  input  logic [2:0]    mem_rid,
  input  logic [255:0]  mem_rdata,
  input  logic [1:0]    mem_rresp,
  input  logic          mem_rlast,

  // ------------------------------------------------------------ registers, AXI4-Lite
  input  logic          csr_awvalid,
  output logic          csr_awready,
  input  logic [11:0]   csr_awaddr,
  input  logic          csr_wvalid,
  output logic          csr_wready,
  input  logic [31:0]   csr_wdata,
  input  logic [3:0]    csr_wstrb,
  output logic          csr_bvalid,
  input  logic          csr_bready,
  output logic [1:0]    csr_bresp,
  input  logic          csr_arvalid,
  output logic          csr_arready,
  input  logic [11:0]   csr_araddr,
  output logic          csr_rvalid,
  input  logic          csr_rready,
  output logic [31:0]   csr_rdata,
  output logic [1:0]    csr_rresp
);

  // ------------------------------------------------------------ declarations
  logic                    core_reset_n;
  logic                    csr_reset_n;
  logic                    reg_clk;

  logic [NUM_BANKS-1:0]    bank_sweep_busy;
  logic                    sweep_busy;

  logic [NUM_BANKS-1:0]    req_valid;
  op_e                     req_op;
  logic [ADDR_W-1:0]       req_addr;
  logic [BEAT_W-1:0]       req_data;
  logic [15:0]             req_strb;
  logic [3:0]              req_tag;
  logic [NUM_BANKS-1:0]    req_credit;
  logic [NUM_BANKS-1:0]    rsp_valid;
  logic [3:0]              rsp_tag        [NUM_BANKS];
  logic [BEAT_W-1:0]       rsp_data       [NUM_BANKS];

  logic [NUM_BANKS-1:0]    wreq_valid;
  logic [ADDR_W-1:0]       wreq_addr;
  logic [3:0]              wreq_core;
  cond_e                   wreq_cond;
  logic [WORD_W-1:0]       wreq_threshold;
  logic [3:0]              wreq_tag;
  logic                    wreq_probe;
  logic [NUM_BANKS-1:0]    wreq_credit;
  logic [NUM_BANKS-1:0]    wans_valid;
  logic [3:0]              wans_tag       [NUM_BANKS];
  logic [WORD_W-1:0]       wans_value     [NUM_BANKS];
  logic [NUM_BANKS-1:0]    wans_met;

  logic [NUM_BANKS-1:0]    wake_valid;
  logic [LINE_W-1:0]       wake_line      [NUM_BANKS];
  logic [MASK_W-1:0]       wake_mask      [NUM_BANKS];
  logic [NUM_BANKS-1:0]    wake_credit;
  logic [NUM_BANKS-1:0]    lread_valid;
  logic [LINE_W-1:0]       lread_line;
  logic [MASK_W-1:0]       lread_mask;
  logic [NUM_BANKS-1:0]    lread_credit;
  logic                    egress_credit;

  logic [1:0]              line_count     [NUM_BANKS];
  logic [1:0]              line_evict     [NUM_BANKS];
  logic                    evict_free;
  logic [NUM_BANKS-1:0]    line_grant;
  logic [NUM_BANKS-1:0]    bank_line_valid;
  logic [NUM_BANKS-1:0]    bank_line_dest;
  logic [LINE_W-1:0]       bank_line_line [NUM_BANKS];
  logic [MASK_W-1:0]       bank_line_mask [NUM_BANKS];
  logic [LINE_DATA_W-1:0]  bank_line_data [NUM_BANKS];
  logic [2:0]              bank_line_bank [NUM_BANKS];
  logic                    line_bus_valid;
  logic                    line_bus_dest;
  logic [LINE_W-1:0]       line_bus_line;
  logic [MASK_W-1:0]       line_bus_mask;
  logic [LINE_DATA_W-1:0]  line_bus_data;
  logic [2:0]              line_bus_bank;

  logic [NUM_BANKS-1:0]    fill_req_valid;
  logic [LINE_W-1:0]       fill_req_line  [NUM_BANKS];
  logic                    fill_valid;
  logic [2:0]              fill_bank;
  logic                    fill_beat;
  logic [HALF_W-1:0]       fill_data;
  logic [NUM_BANKS-1:0]    evict_done;

  logic                    atomic_ok;
  logic                    access_ok;
  logic                    gpu_error;
  logic [ADDR_W-1:0]       gpu_error_addr;
  logic [7:0]              gpu_error_id;
  logic                    wake_taken;
  logic                    stash_sent;
  logic                    miss;
  logic                    evict;
  logic                    mem_error;
  logic [2:0]              mem_error_bank;
  logic [LINE_W-1:0]       mem_error_line;
  logic [4:0]              entries_used;
  logic [3:0]              slots_used;

  // ------------------------------------------------------------ resets and clocks
  esu_reset_pipeline u_core_reset (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .reset_out_n (core_reset_n)
  );

  esu_reset_pipeline u_csr_reset (
    .clk         (reg_clk),
    .reset_in_n  (csr_rst_n),
    .reset_out_n (csr_reset_n)
  );

  esu_clock_divider u_clock_divider (
    .clk           (clk),
    .core_reset_n  (core_reset_n),
    .csr_reset_n   (csr_reset_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .reg_clk       (reg_clk),
    .reg_clk_phase (reg_clk_phase)
  );

  // ------------------------------------------------------------ scan
  // Chains are stitched in the layout flow, which drives scan_out.
  assign scan_out = '0;

  // ------------------------------------------------------------ GPU port
  esu_gpu_port #(
    .NUM_BANKS (NUM_BANKS)
  ) u_gpu_port (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .sweep_busy  (sweep_busy),
    .gpu_awvalid (gpu_awvalid),
    .gpu_awready (gpu_awready),
    .gpu_awid    (gpu_awid),
    .gpu_awaddr  (gpu_awaddr),
    .gpu_awlen   (gpu_awlen),
    .gpu_awsize  (gpu_awsize),
    .gpu_awatop  (gpu_awatop),
    .gpu_wvalid  (gpu_wvalid),
    .gpu_wready  (gpu_wready),
    .gpu_wdata   (gpu_wdata),
    .gpu_wstrb   (gpu_wstrb),
    .gpu_bvalid  (gpu_bvalid),
    .gpu_bready  (gpu_bready),
    .gpu_bid     (gpu_bid),
    .gpu_bresp   (gpu_bresp),
    .gpu_arvalid (gpu_arvalid),
    .gpu_arready (gpu_arready),
    .gpu_arid    (gpu_arid),
    .gpu_araddr  (gpu_araddr),
    .gpu_arlen   (gpu_arlen),
    .gpu_arsize  (gpu_arsize),
    .gpu_rvalid  (gpu_rvalid),
    .gpu_rready  (gpu_rready),
    .gpu_rid     (gpu_rid),
    .gpu_rdata   (gpu_rdata),
    .gpu_rresp   (gpu_rresp),
    .gpu_rlast   (gpu_rlast),
    .req_valid   (req_valid),
    .req_op      (req_op),
    .req_addr    (req_addr),
    .req_data    (req_data),
    .req_strb    (req_strb),
    .req_tag     (req_tag),
    .req_credit  (req_credit),
    .rsp_valid   (rsp_valid),
    .rsp_tag     (rsp_tag),
    .rsp_data    (rsp_data),
    .atomic_ok   (atomic_ok),
    .access_ok   (access_ok),
    .gpu_error   (gpu_error),
    .error_addr  (gpu_error_addr),
    .error_id    (gpu_error_id)
  );

  // ------------------------------------------------------------ wait port
  esu_wait_port #(
    .NUM_BANKS (NUM_BANKS)
  ) u_wait_port (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .sweep_busy     (sweep_busy),
    .wait_valid     (wait_valid),
    .wait_ready     (wait_ready),
    .wait_data      (wait_data),
    .wait_rsp_valid (wait_rsp_valid),
    .wait_rsp_ready (wait_rsp_ready),
    .wait_rsp_value (wait_rsp_value),
    .wait_rsp_core  (wait_rsp_core),
    .wait_rsp_met   (wait_rsp_met),
    .wreq_valid     (wreq_valid),
    .wreq_addr      (wreq_addr),
    .wreq_core      (wreq_core),
    .wreq_cond      (wreq_cond),
    .wreq_threshold (wreq_threshold),
    .wreq_tag       (wreq_tag),
    .wreq_probe     (wreq_probe),
    .wreq_credit    (wreq_credit),
    .wans_valid     (wans_valid),
    .wans_tag       (wans_tag),
    .wans_value     (wans_value),
    .wans_met       (wans_met)
  );

  // ------------------------------------------------------------ banks
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    esu_bank #(
      .BANK_INDEX (bank),
      .NUM_BANKS  (NUM_BANKS)
    ) u_bank (
      .clk            (clk),
      .rst_n          (core_reset_n),
      .test_mode      (test_mode),
      .sweep_busy     (bank_sweep_busy[bank]),
      .req_valid      (req_valid[bank]),
      .req_op         (req_op),
      .req_addr       (req_addr),
      .req_data       (req_data),
      .req_strb       (req_strb),
      .req_tag        (req_tag),
      .req_credit     (req_credit[bank]),
      .rsp_valid      (rsp_valid[bank]),
      .rsp_tag        (rsp_tag[bank]),
      .rsp_data       (rsp_data[bank]),
      .wreq_valid     (wreq_valid[bank]),
      .wreq_addr      (wreq_addr),
      .wreq_core      (wreq_core),
      .wreq_cond      (wreq_cond),
      .wreq_threshold (wreq_threshold),
      .wreq_tag       (wreq_tag),
      .wreq_probe     (wreq_probe),
      .wreq_credit    (wreq_credit[bank]),
      .wans_valid     (wans_valid[bank]),
      .wans_tag       (wans_tag[bank]),
      .wans_value     (wans_value[bank]),
      .wans_met       (wans_met[bank]),
      .lread_valid    (lread_valid[bank]),
      .lread_line     (lread_line),
      .lread_mask     (lread_mask),
      .lread_credit   (lread_credit[bank]),
      .wake_valid     (wake_valid[bank]),
      .wake_line      (wake_line[bank]),
      .wake_mask      (wake_mask[bank]),
      .wake_credit    (wake_credit[bank]),
      .line_count     (line_count[bank]),
      .line_evict     (line_evict[bank]),
      .line_grant     (line_grant[bank]),
      .line_bus_valid (bank_line_valid[bank]),
      .line_bus_dest  (bank_line_dest[bank]),
      .line_bus_line  (bank_line_line[bank]),
      .line_bus_mask  (bank_line_mask[bank]),
      .line_bus_data  (bank_line_data[bank]),
      .line_bus_bank  (bank_line_bank[bank]),
      .fill_req_valid (fill_req_valid[bank]),
      .fill_req_line  (fill_req_line[bank]),
      .fill_valid     (fill_valid),
      .fill_bank      (fill_bank),
      .fill_beat      (fill_beat),
      .fill_data      (fill_data),
      .evict_done     (evict_done[bank])
    );
  end

  assign sweep_busy = |bank_sweep_busy;

  // ------------------------------------------------------------ line bus
  // Every bank drives zeros unless granted, so the bus is an OR.
  always_comb begin
    line_bus_valid = 1'b0;
    line_bus_dest  = 1'b0;
    line_bus_line  = '0;
    line_bus_mask  = '0;
    line_bus_data  = '0;
    line_bus_bank  = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      line_bus_valid = line_bus_valid | bank_line_valid[bank];
      line_bus_dest  = line_bus_dest | bank_line_dest[bank];
      line_bus_line  = line_bus_line | bank_line_line[bank];
      line_bus_mask  = line_bus_mask | bank_line_mask[bank];
      line_bus_data  = line_bus_data | bank_line_data[bank];
      line_bus_bank  = line_bus_bank | bank_line_bank[bank];
    end
  end

  // ------------------------------------------------------------ coalescer
  esu_coalescer #(
    .NUM_BANKS (NUM_BANKS)
  ) u_coalescer (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .wake_valid    (wake_valid),
    .wake_line     (wake_line),
    .wake_mask     (wake_mask),
    .wake_credit   (wake_credit),
    .lread_valid   (lread_valid),
    .lread_line    (lread_line),
    .lread_mask    (lread_mask),
    .lread_credit  (lread_credit),
    .egress_credit (egress_credit),
    .entries_used  (entries_used),
    .wake_taken    (wake_taken)
  );

  // ------------------------------------------------------------ stash port
  esu_stash_port #(
    .NUM_BANKS (NUM_BANKS)
  ) u_stash_port (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .stash_valid    (stash_valid),
    .stash_ready    (stash_ready),
    .stash_addr     (stash_addr),
    .stash_data     (stash_data),
    .stash_mask     (stash_mask),
    .line_count     (line_count),
    .line_evict     (line_evict),
    .evict_free     (evict_free),
    .line_grant     (line_grant),
    .line_bus_valid (line_bus_valid),
    .line_bus_dest  (line_bus_dest),
    .line_bus_line  (line_bus_line),
    .line_bus_mask  (line_bus_mask),
    .line_bus_data  (line_bus_data),
    .egress_credit  (egress_credit),
    .slots_used     (slots_used),
    .stash_sent     (stash_sent)
  );

  // ------------------------------------------------------------ memory port
  esu_mem_port #(
    .NUM_BANKS (NUM_BANKS)
  ) u_mem_port (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .mem_awvalid    (mem_awvalid),
    .mem_awready    (mem_awready),
    .mem_awid       (mem_awid),
    .mem_awaddr     (mem_awaddr),
    .mem_awlen      (mem_awlen),
    .mem_awsize     (mem_awsize),
    .mem_awburst    (mem_awburst),
    .mem_wvalid     (mem_wvalid),
    .mem_wready     (mem_wready),
    .mem_wdata      (mem_wdata),
    .mem_wstrb      (mem_wstrb),
    .mem_wlast      (mem_wlast),
    .mem_bvalid     (mem_bvalid),
    .mem_bready     (mem_bready),
    .mem_bid        (mem_bid),
    .mem_bresp      (mem_bresp),
    .mem_arvalid    (mem_arvalid),
    .mem_arready    (mem_arready),
    .mem_arid       (mem_arid),
    .mem_araddr     (mem_araddr),
    .mem_arlen      (mem_arlen),
    .mem_arsize     (mem_arsize),
    .mem_arburst    (mem_arburst),
    .mem_rvalid     (mem_rvalid),
    .mem_rready     (mem_rready),
    .mem_rid        (mem_rid),
    .mem_rdata      (mem_rdata),
    .mem_rresp      (mem_rresp),
    .mem_rlast      (mem_rlast),
    .fill_req_valid (fill_req_valid),
    .fill_req_line  (fill_req_line),
    .fill_valid     (fill_valid),
    .fill_bank      (fill_bank),
    .fill_beat      (fill_beat),
    .fill_data      (fill_data),
    .line_grant     (line_grant),
    .line_bus_valid (line_bus_valid),
    .line_bus_dest  (line_bus_dest),
    .line_bus_line  (line_bus_line),
    .line_bus_data  (line_bus_data),
    .line_bus_bank  (line_bus_bank),
    .evict_free     (evict_free),
    .evict_done     (evict_done),
    .miss           (miss),
    .evict          (evict),
    .mem_error      (mem_error),
    .mem_error_bank (mem_error_bank),
    .mem_error_line (mem_error_line)
  );

  // ------------------------------------------------------------ registers
  esu_csr #(
    .NUM_BANKS (NUM_BANKS)
  ) u_csr (
    .clk            (clk),
    .reg_clk        (reg_clk),
    .csr_reset_n    (csr_reset_n),
    .core_reset_n   (core_reset_n),
    .csr_awvalid    (csr_awvalid),
    .csr_awready    (csr_awready),
    .csr_awaddr     (csr_awaddr),
    .csr_wvalid     (csr_wvalid),
    .csr_wready     (csr_wready),
    .csr_wdata      (csr_wdata),
    .csr_wstrb      (csr_wstrb),
    .csr_bvalid     (csr_bvalid),
    .csr_bready     (csr_bready),
    .csr_bresp      (csr_bresp),
    .csr_arvalid    (csr_arvalid),
    .csr_arready    (csr_arready),
    .csr_araddr     (csr_araddr),
    .csr_rvalid     (csr_rvalid),
    .csr_rready     (csr_rready),
    .csr_rdata      (csr_rdata),
    .csr_rresp      (csr_rresp),
    .atomic_ok      (atomic_ok),
    .access_ok      (access_ok),
    .wake_taken     (wake_taken),
    .stash_sent     (stash_sent),
    .miss           (miss),
    .evict          (evict),
    .gpu_error      (gpu_error),
    .gpu_error_addr (gpu_error_addr),
    .gpu_error_id   (gpu_error_id),
    .mem_error      (mem_error),
    .mem_error_bank (mem_error_bank),
    .mem_error_line (mem_error_line),
    .sweep_busy     (sweep_busy),
    .entries_used   (entries_used),
    .slots_used     (slots_used)
  );

endmodule
