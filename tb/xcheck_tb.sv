// ----------------------------------------------------------------------------
// xcheck_tb.sv  Unknown control outputs after the minimum resets
// ----------------------------------------------------------------------------

`timescale 1ps/1ps

module xcheck_tb;

  localparam int CLOCK_PERIOD      = 900;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int CSR_AFTER_CORE    = 4;
  localparam int CSR_RESET_EDGES   = 4;
  localparam int SWEEP_LIMIT       = 72;
  localparam int MEMORY_READY      = 3;
  localparam int REGISTER_LIMIT    = 6;
  localparam int IDLE_CYCLES       = 100;

  // ------------------------------------------------------------ ports
  logic          clk = 1'b0;
  logic          rst_n;
  logic          csr_rst_n;
  logic          reg_clk_phase;
  logic          test_mode;
  logic          scan_en;
  logic [15:0]   scan_in;
  logic [15:0]   scan_out;

  logic          gpu_awvalid;
  logic          gpu_awready;
  logic [7:0]    gpu_awid;
  logic [47:0]   gpu_awaddr;
  logic [7:0]    gpu_awlen;
  logic [2:0]    gpu_awsize;
  logic [1:0]    gpu_awburst;
  logic [5:0]    gpu_awatop;
  logic          gpu_wvalid;
  logic          gpu_wready;
  logic [127:0]  gpu_wdata;
  logic [15:0]   gpu_wstrb;
  logic          gpu_wlast;
  logic          gpu_bvalid;
  logic          gpu_bready;
  logic [7:0]    gpu_bid;
  logic [1:0]    gpu_bresp;
  logic          gpu_arvalid;
  logic          gpu_arready;
  logic [7:0]    gpu_arid;
  logic [47:0]   gpu_araddr;
  logic [7:0]    gpu_arlen;
  logic [2:0]    gpu_arsize;
  logic [1:0]    gpu_arburst;
  logic          gpu_rvalid;
  logic          gpu_rready;
  logic [7:0]    gpu_rid;
  logic [127:0]  gpu_rdata;
  logic [1:0]    gpu_rresp;
  logic          gpu_rlast;

  logic          stash_valid;
  logic          stash_ready;
  logic [41:0]   stash_addr;
  logic [511:0]  stash_data;
  logic [15:0]   stash_mask;

  logic          wait_valid;
  logic          wait_ready;
  logic [127:0]  wait_data;
  logic          wait_rsp_valid;
  logic          wait_rsp_ready;
  logic [63:0]   wait_rsp_value;
  logic [3:0]    wait_rsp_core;
  logic          wait_rsp_met;

  logic          mem_awvalid;
  logic          mem_awready;
  logic [2:0]    mem_awid;
  logic [47:0]   mem_awaddr;
  logic [7:0]    mem_awlen;
  logic [2:0]    mem_awsize;
  logic [1:0]    mem_awburst;
  logic          mem_wvalid;
  logic          mem_wready;
  logic [255:0]  mem_wdata;
  logic [31:0]   mem_wstrb;
  logic          mem_wlast;
  logic          mem_bvalid;
  logic          mem_bready;
  logic [2:0]    mem_bid;
  logic [1:0]    mem_bresp;
  logic          mem_arvalid;
  logic          mem_arready;
  logic [2:0]    mem_arid;
  logic [47:0]   mem_araddr;
  logic [7:0]    mem_arlen;
  logic [2:0]    mem_arsize;
  logic [1:0]    mem_arburst;
  logic          mem_rvalid;
  logic          mem_rready;
  logic [2:0]    mem_rid;
  logic [255:0]  mem_rdata;
  logic [1:0]    mem_rresp;
  logic          mem_rlast;

  logic          csr_awvalid;
  logic          csr_awready;
  logic [11:0]   csr_awaddr;
  logic          csr_wvalid;
  logic          csr_wready;
  logic [31:0]   csr_wdata;
  logic [3:0]    csr_wstrb;
  logic          csr_bvalid;
  logic          csr_bready;
  logic [1:0]    csr_bresp;
  logic          csr_arvalid;
  logic          csr_arready;
  logic [11:0]   csr_araddr;
  logic          csr_rvalid;
  logic          csr_rready;
  logic [31:0]   csr_rdata;
  logic [1:0]    csr_rresp;

  guadiana_esu dut (.*);

  always #(CLOCK_PERIOD / 2) clk = !clk;

  // ------------------------------------------------------------ idle inputs
  // Every request is held off and every response is taken.
  initial begin
    rst_n          = 1'b0;
    csr_rst_n      = 1'b0;
    test_mode      = 1'b0;
    scan_en        = 1'b0;
    scan_in        = '0;
    gpu_awvalid    = 1'b0;
    gpu_awid       = '0;
    gpu_awaddr     = '0;
    gpu_awlen      = '0;
    gpu_awsize     = '0;
    gpu_awburst    = '0;
    gpu_awatop     = '0;
    gpu_wvalid     = 1'b0;
    gpu_wdata      = '0;
    gpu_wstrb      = '0;
    gpu_wlast      = 1'b0;
    gpu_bready     = 1'b1;
    gpu_arvalid    = 1'b0;
    gpu_arid       = '0;
    gpu_araddr     = '0;
    gpu_arlen      = '0;
    gpu_arsize     = '0;
    gpu_arburst    = '0;
    gpu_rready     = 1'b1;
    stash_ready    = 1'b1;
    wait_valid     = 1'b0;
    wait_data      = '0;
    wait_rsp_ready = 1'b1;
    mem_awready    = 1'b1;
    mem_wready     = 1'b1;
    mem_bvalid     = 1'b0;
    mem_bid        = '0;
    mem_bresp      = '0;
    mem_arready    = 1'b1;
    mem_rvalid     = 1'b0;
    mem_rid        = '0;
    mem_rdata      = '0;
    mem_rresp      = '0;
    mem_rlast      = 1'b0;
    csr_awvalid    = 1'b0;
    csr_awaddr     = '0;
    csr_wvalid     = 1'b0;
    csr_wdata      = '0;
    csr_wstrb      = '0;
    csr_bready     = 1'b1;
    csr_arvalid    = 1'b0;
    csr_araddr     = '0;
    csr_rready     = 1'b1;
  end

  // ------------------------------------------------------------ watched outputs
  localparam int CORE_OUTPUTS = 18;
  localparam int CSR_OUTPUTS  = 7;

  localparam string CORE_NAMES [CORE_OUTPUTS] = '{
    "reg_clk_phase", "gpu_awready", "gpu_wready", "gpu_bvalid", "gpu_bresp",
    "gpu_arready", "gpu_rvalid", "gpu_rresp", "gpu_rlast", "stash_valid",
    "wait_ready", "wait_rsp_valid", "mem_awvalid", "mem_wvalid", "mem_wlast",
    "mem_bready", "mem_arvalid", "mem_rready"
  };
  localparam string CSR_NAMES [CSR_OUTPUTS] = '{
    "csr_awready", "csr_wready", "csr_bvalid", "csr_bresp",
    "csr_arready", "csr_rvalid", "csr_rresp"
  };

  logic [1:0] core_values [CORE_OUTPUTS];
  logic [1:0] csr_values  [CSR_OUTPUTS];

  always_comb begin
    core_values[0]  = {1'b0, reg_clk_phase};
    core_values[1]  = {1'b0, gpu_awready};
    core_values[2]  = {1'b0, gpu_wready};
    core_values[3]  = {1'b0, gpu_bvalid};
    core_values[4]  = gpu_bresp;
    core_values[5]  = {1'b0, gpu_arready};
    core_values[6]  = {1'b0, gpu_rvalid};
    core_values[7]  = gpu_rresp;
    core_values[8]  = {1'b0, gpu_rlast};
    core_values[9]  = {1'b0, stash_valid};
    core_values[10] = {1'b0, wait_ready};
    core_values[11] = {1'b0, wait_rsp_valid};
    core_values[12] = {1'b0, mem_awvalid};
    core_values[13] = {1'b0, mem_wvalid};
    core_values[14] = {1'b0, mem_wlast};
    core_values[15] = {1'b0, mem_bready};
    core_values[16] = {1'b0, mem_arvalid};
    core_values[17] = {1'b0, mem_rready};
    csr_values[0]   = {1'b0, csr_awready};
    csr_values[1]   = {1'b0, csr_wready};
    csr_values[2]   = {1'b0, csr_bvalid};
    csr_values[3]   = csr_bresp;
    csr_values[4]   = {1'b0, csr_arready};
    csr_values[5]   = {1'b0, csr_rvalid};
    csr_values[6]   = csr_rresp;
  end

  // ------------------------------------------------------------ checking
  // Outputs are sampled at the falling edge, once the rising edge's updates
  // have settled. The core outputs are watched from the end of the minimum
  // core reset, the register port's from the end of its own.
  int  cycle;
  bit  core_watched;
  bit  csr_watched;
  int  unknowns;
  int  misses;
  int  samples;

  always @(posedge clk) cycle <= cycle + 1;

  always @(negedge clk) begin
    if (core_watched) begin
      for (int i = 0; i < CORE_OUTPUTS; i++) begin
        samples++;
        if ($isunknown(core_values[i])) begin
          unknowns++;
          $error("xcheck: %s is %b in cycle %0d", CORE_NAMES[i], core_values[i], cycle);
        end
      end
    end
    if (csr_watched) begin
      for (int i = 0; i < CSR_OUTPUTS; i++) begin
        samples++;
        if ($isunknown(csr_values[i])) begin
          unknowns++;
          $error("xcheck: %s is %b in cycle %0d", CSR_NAMES[i], csr_values[i], cycle);
        end
      end
    end
  end

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  function automatic void miss(input string text);
    misses++;
    $error("xcheck: %s in cycle %0d", text, cycle);
  endfunction

  // ------------------------------------------------------------ reset steps
  // One clk cycle, counting the reg_clk edge that ends it. The phase is
  // sampled at the falling edge, so an unknown phase counts no edge.
  bit reg_edge;

  task automatic step();
    @(negedge clk);
    reg_edge = reg_clk_phase === 1'b1;
    @(posedge clk);
    #1;
  endtask

  task automatic reg_edges(input int count);
    while (count > 0) begin
      step();
      if (reg_edge)
        count--;
    end
  endtask

  // After the third edge in reset every ready and valid of the core ports
  // is 0, and the memory port takes responses within three cycles of the
  // first edge out of reset.
  task automatic check_core_reset_outputs(input int edges_in_reset);
    if (edges_in_reset < 3)
      return;
    if (gpu_awready !== 1'b0 || gpu_wready !== 1'b0 || gpu_arready !== 1'b0 || wait_ready !== 1'b0 ||
        mem_bready !== 1'b0 || mem_rready !== 1'b0)
      miss($sformatf("a ready is not 0 after edge %0d in core reset", edges_in_reset));
    if (gpu_bvalid !== 1'b0 || gpu_rvalid !== 1'b0 || wait_rsp_valid !== 1'b0 || stash_valid !== 1'b0 ||
        mem_awvalid !== 1'b0 || mem_wvalid !== 1'b0 || mem_arvalid !== 1'b0)
      miss($sformatf("a valid is not 0 after edge %0d in core reset", edges_in_reset));
  endtask

  task automatic core_reset_alone();
    rst_n = 1'b0;
    for (int edge_count = 1; edge_count <= CORE_RESET_CYCLES; edge_count++) begin
      step();
      check_core_reset_outputs(edge_count);
    end
    rst_n = 1'b1;
    core_watched = 1'b1;
  endtask

  // csr_rst_n goes low just after a reg_clk edge and stays low for exactly
  // four of them. A response left pending must be gone after the third.
  task automatic register_reset_alone();
    reg_edges(1);
    csr_rst_n = 1'b0;
    for (int edge_count = 1; edge_count <= CSR_RESET_EDGES; edge_count++) begin
      reg_edges(1);
      if (edge_count >= 3 && (csr_bvalid !== 1'b0 || csr_rvalid !== 1'b0))
        miss($sformatf("register response not dropped after edge %0d in register reset", edge_count));
    end
    csr_rst_n = 1'b1;
    csr_watched = 1'b1;
  endtask

  // Both resets at their minimum lengths: rst_n for eight cycles, csr_rst_n
  // until it has seen four edges of a running reg_clk and rst_n has been
  // high for four cycles. With a running reg_clk both go low just after one
  // of its edges.
  task automatic both_resets(input bit clock_running);
    int edges;
    int since_core;
    if (clock_running)
      reg_edges(1);
    rst_n = 1'b0;
    csr_rst_n = 1'b0;
    edges = 0;
    since_core = 0;
    for (int edge_count = 1; edge_count <= CORE_RESET_CYCLES; edge_count++) begin
      step();
      if (reg_edge)
        edges++;
      check_core_reset_outputs(edge_count);
    end
    rst_n = 1'b1;
    core_watched = 1'b1;
    while (!(reg_edge && edges >= CSR_RESET_EDGES && since_core >= CSR_AFTER_CORE)) begin
      step();
      since_core++;
      if (reg_edge)
        edges++;
    end
    csr_rst_n = 1'b1;
    csr_watched = 1'b1;
    $display("xcheck: both resets: csr_rst_n released %0d cycles after rst_n", since_core);
  endtask

  // ------------------------------------------------------------ after a reset
  task automatic check_memory_ready(input string phase);
    cycles(MEMORY_READY);
    if (mem_bready !== 1'b1 || mem_rready !== 1'b1)
      miss($sformatf("%s: mem_bready %b mem_rready %b %0d cycles after the reset", phase, mem_bready, mem_rready,
                     MEMORY_READY));
  endtask

  // The GPU port offers a read once every bank has swept its tags, and
  // gpu_awready waits for gpu_wvalid, so gpu_arready tells the end.
  task automatic wait_for_sweep(input string phase);
    int waited;
    waited = MEMORY_READY;
    while (gpu_arready !== 1'b1 && waited < SWEEP_LIMIT) begin
      cycles(1);
      waited++;
    end
    if (gpu_arready !== 1'b1) begin
      unknowns++;
      $error("xcheck: %s: gpu_arready not 1 within %0d cycles of the reset", phase, SWEEP_LIMIT);
    end else begin
      $display("xcheck: %s: tag sweep ended %0d cycles after the reset", phase, waited);
    end
  endtask

  // A register read, answered with the reset value. The first one is offered
  // just after the release edge and must be taken within three reg_clk
  // periods of the next reg_clk edge.
  task automatic check_register(input string phase, input logic [11:0] address, input logic [31:0] expected,
                                input bit timed = 1'b0);
    int waited;
    csr_araddr  = address;
    csr_arvalid = 1'b1;
    waited = 0;
    do begin
      @(negedge clk);
      reg_edge = reg_clk_phase === 1'b1 && csr_arready === 1'b1;
      @(posedge clk);
      #1;
      waited++;
    end while (!reg_edge && waited < 40);
    csr_arvalid = 1'b0;
    if (!reg_edge) begin
      miss($sformatf("%s: register read of %03h not taken", phase, address));
      return;
    end
    if (timed && waited > REGISTER_LIMIT + 2)
      miss($sformatf("%s: first register read taken %0d cycles after release", phase, waited));
    waited = 0;
    while (csr_rvalid !== 1'b1 && waited < 40) begin
      cycles(1);
      waited++;
    end
    if (csr_rvalid !== 1'b1 || csr_rdata !== expected || csr_rresp !== 2'b00)
      miss($sformatf("%s: register %03h reads %h resp %b valid %b, expected %h", phase, address, csr_rdata, csr_rresp,
                     csr_rvalid, expected));
    reg_edges(1);
  endtask

  task automatic check_register_defaults(input string phase);
    check_register(phase, 12'h000, 32'h4553_0100, 1'b1);
    check_register(phase, 12'h004, 32'h0007_1004);
    check_register(phase, 12'h00C, 32'h0000_0001);
    check_register(phase, 12'h010, 32'h0000_0000);
  endtask

  // ------------------------------------------------------------ sequence
  // The first reset from the start state is chosen by +start: both
  // resets (default), the core reset alone or the register reset alone.
  // Alone, the other domain keeps its start state until the both resets
  // that follow.
  string start;

  initial begin
    cycle        = 0;
    core_watched = 1'b0;
    csr_watched  = 1'b0;
    unknowns     = 0;
    misses       = 0;
    samples      = 0;
    start        = "both";
    void'($value$plusargs("start=%s", start));

    // The idle inputs are set at time 0 too, so the start levels follow them.
    #1;
    $display("xcheck: start with %s", start);

    if (start == "core") begin
      csr_rst_n = 1'b1;
      core_reset_alone();
      check_memory_ready("core reset from the start state");
      wait_for_sweep("core reset from the start state");
      cycles(IDLE_CYCLES);
      core_watched = 1'b0;
    end else if (start == "csr") begin
      rst_n      = 1'b1;
      csr_rst_n  = 1'b1;
      csr_bready = 1'b0;
      csr_rready = 1'b0;
      register_reset_alone();
      csr_bready = 1'b1;
      csr_rready = 1'b1;
      check_register_defaults("register reset from the start state");
      cycles(IDLE_CYCLES);
      csr_watched = 1'b0;
    end else if (start != "both") begin
      miss($sformatf("unknown start %s", start));
    end

    // both resets together
    both_resets(start != "both");
    fork
      check_register_defaults("both resets");
      begin
        check_memory_ready("both resets");
        wait_for_sweep("both resets");
      end
    join
    cycles(IDLE_CYCLES);

    // register reset alone
    register_reset_alone();
    check_register_defaults("register reset alone");
    cycles(IDLE_CYCLES);

    // core reset alone
    core_reset_alone();
    check_memory_ready("core reset alone");
    wait_for_sweep("core reset alone");
    cycles(IDLE_CYCLES);

    if (unknowns == 0 && misses == 0 && samples > 0) begin
      $display("XCHECK PASS %0d samples over %0d cycles, no unknown control output", samples, cycle);
    end else begin
      $error("XCHECK FAIL %0d unknown samples of %0d, %0d other misses", unknowns, samples, misses);
    end
    $finish;
  end

endmodule
