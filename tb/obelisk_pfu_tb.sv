`timescale 1ns/1ps
module obelisk_pfu_tb;
  import pfu_bench_pkg::*;

  // CLOCKS AND RESETS
  real period_ns = 1.176;
  logic clk = 0;
  logic aclk = 0;
  logic rst_n = 0;
  logic aresetn = 0;
  logic checking = 0;
  longint cycle = 0;

  // aclk runs at half the rate, its rising edges on every second clk rising edge
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.176;
    end
    forever begin
      #(period_ns / 2.0);
      clk = 1;
      aclk = !aclk;
      #(period_ns / 2.0);
      clk = 0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // The design's assertions are held off until the power-on reset has acted, because gate-level runs start every
  // flop at an arbitrary value and the core reset takes effect only by edge 4 of rst_n low.
  initial $assertoff;

  // The endpoint is reset with the block only when both resets are asserted.
  wire endpoint_reset = !rst_n && !aresetn;

  // DUT PORTS
  logic         noc_req_valid;
  logic         noc_req_ready;
  logic [41:0]  noc_req_addr;
  logic [6:0]   noc_req_tag;
  logic         noc_rsp_valid;
  logic [6:0]   noc_rsp_tag;
  logic [511:0] noc_rsp_data;
  logic         noc_rsp_credit;
  logic         idx_valid;
  logic         idx_ready;
  logic [2:0]   idx_lane;
  logic [255:0] idx_data;
  logic [7:0]   elem_valid;
  logic [7:0]   elem_ready;
  logic [255:0] elem_data;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [11:0]  axi_awaddr;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [11:0]  axi_araddr;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic [35:0]  scan_out;

  obelisk_pfu dut (
    .clk            (clk),
    .aclk           (aclk),
    .rst_n          (rst_n),
    .aresetn        (aresetn),
    .scan_en        (1'b0),
    .scan_in        (36'd0),
    .scan_out       (scan_out),
    .noc_req_valid  (noc_req_valid),
    .noc_req_ready  (noc_req_ready),
    .noc_req_addr   (noc_req_addr),
    .noc_req_tag    (noc_req_tag),
    .noc_rsp_valid  (noc_rsp_valid),
    .noc_rsp_tag    (noc_rsp_tag),
    .noc_rsp_data   (noc_rsp_data),
    .noc_rsp_credit (noc_rsp_credit),
    .idx_valid      (idx_valid),
    .idx_ready      (idx_ready),
    .idx_lane       (idx_lane),
    .idx_data       (idx_data),
    .elem_valid     (elem_valid),
    .elem_ready     (elem_ready),
    .elem_data      (elem_data),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp)
  );

  // BENCH PARTS
  logic [15:0] generation = 16'd1;
  int memory_errors;
  int checker_errors;
  int axi_errors;
  int errors = 0;

  pfu_noc_memory u_memory (
    .clk            (clk),
    .cycle          (cycle),
    .checking       (checking),
    .rst_n          (rst_n),
    .endpoint_reset (endpoint_reset),
    .generation     (generation),
    .noc_req_valid  (noc_req_valid),
    .noc_req_ready  (noc_req_ready),
    .noc_req_addr   (noc_req_addr),
    .noc_req_tag    (noc_req_tag),
    .noc_rsp_valid  (noc_rsp_valid),
    .noc_rsp_tag    (noc_rsp_tag),
    .noc_rsp_data   (noc_rsp_data),
    .noc_rsp_credit (noc_rsp_credit),
    .errors         (memory_errors)
  );

  pfu_index_source u_source (
    .clk       (clk),
    .idx_valid (idx_valid),
    .idx_ready (idx_ready),
    .idx_lane  (idx_lane),
    .idx_data  (idx_data)
  );

  pfu_element_checker u_checker (
    .clk        (clk),
    .cycle      (cycle),
    .checking   (checking),
    .rst_n      (rst_n),
    .idx_valid  (idx_valid),
    .idx_ready  (idx_ready),
    .idx_lane   (idx_lane),
    .idx_data   (idx_data),
    .elem_valid (elem_valid),
    .elem_ready (elem_ready),
    .elem_data  (elem_data),
    .errors     (checker_errors)
  );

  pfu_axi_master u_axi (
    .aclk        (aclk),
    .aresetn     (aresetn),
    .cycle       (cycle),
    .checking    (checking),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .errors      (axi_errors)
  );

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  // WATCHDOG
  string test_name = "";
  longint watchdog_limit = 30000;

  always @(posedge clk) begin
    if (cycle >= watchdog_limit) begin
      $display("ERROR cycle %0d: watchdog expired in test %s", cycle, test_name);
      $display("INFO pending elements per lane %0d %0d %0d %0d %0d %0d %0d %0d, transfers waiting %0d, reads outstanding %0d",
               u_checker.pending(0), u_checker.pending(1), u_checker.pending(2), u_checker.pending(3),
               u_checker.pending(4), u_checker.pending(5), u_checker.pending(6), u_checker.pending(7),
               u_source.waiting(), u_memory.outstanding_count);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // INDEX FEEDER
  localparam int FEED_OFF = 0;
  localparam int FEED_SEQUENTIAL = 1;      // a new line every 16 elements
  localparam int FEED_RESIDENT = 2;        // a few lines per lane, reused
  localparam int FEED_MIXED = 3;           // reuse, shared lines, far lines and runs

  int feed_mode = FEED_OFF;
  logic [7:0] feed_lanes = 8'hFF;
  int feed_lane = 0;
  logic [31:0] next_index [LANES];
  logic [31:0] region_start [LANES];
  int region_lines = 8;
  logic [31:0] shared_start = 32'h0200_0000;

  function automatic logic [31:0] draw_index(int lane);
    logic [31:0] index;
    int roll;
    case (feed_mode)
      FEED_SEQUENTIAL: begin
        index = next_index[lane];
        next_index[lane] = next_index[lane] + 1;
      end
      FEED_RESIDENT: begin
        index = region_start[lane] + $urandom_range(region_lines * 16 - 1);
      end
      default: begin
        roll = $urandom_range(99);
        if (roll < 55) begin
          index = region_start[lane] + $urandom_range(region_lines * 16 - 1);
        end else if (roll < 75) begin
          index = shared_start + $urandom_range(8 * 16 - 1);
        end else if (roll < 85) begin
          index = $urandom;
        end else begin
          index = next_index[lane];
          next_index[lane] = next_index[lane] + 1;
        end
      end
    endcase
    return index;
  endfunction

  function automatic int pick_lane();
    for (int step = 0; step < LANES; step++) begin
      int lane;
      lane = (feed_mode == FEED_MIXED) ? $urandom_range(LANES - 1) : feed_lane;
      feed_lane = (feed_lane + 1) % LANES;
      if (feed_lanes[lane]) begin
        return lane;
      end
    end
    return -1;
  endfunction

  always @(posedge clk) begin
    if (feed_mode != FEED_OFF && u_source.waiting() < 4) begin
      int lane;
      logic [255:0] data;
      lane = pick_lane();
      if (lane >= 0) begin
        for (int position = 0; position < 8; position++) begin
          data[32 * position +: 32] = draw_index(lane);
        end
        u_source.push(3'(lane), data);
      end
    end
  end

  function automatic logic [255:0] run_of(logic [31:0] first);
    logic [255:0] data;
    for (int position = 0; position < 8; position++) begin
      data[32 * position +: 32] = first + 32'(position);
    end
    return data;
  endfunction

  // WAITING
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic string pending_text();
    string text = "";
    for (int lane = 0; lane < LANES; lane++) begin
      text = {text, $sformatf(" %0d", u_checker.pending(lane))};
    end
    return text;
  endfunction

  task automatic wait_elements(int limit, string what);
    int waited = 0;
    while (u_checker.pending_total() > 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("%s: elements still missing after %0d cycles, per lane%s", what, limit, pending_text()));
    end
  endtask

  task automatic wait_drained(int limit, string what);
    int waited = 0;
    while ((u_source.waiting() > 0 || u_checker.pending_total() > 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("%s: not drained after %0d cycles, %0d transfers waiting, elements missing per lane%s",
                     what, limit, u_source.waiting(), pending_text()));
    end
  endtask

  task automatic wait_memory_quiet(int limit, string what);
    int waited = 0;
    while (!u_memory.quiet() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("%s: %0d reads still unanswered after %0d cycles (credits %0d)",
                     what, u_memory.outstanding_count, limit, u_memory.credits));
    end
  endtask

  // RESETS
  // The pins are asynchronous, so every reset edge is placed inside a clock cycle.
  longint release_cycle = 0;

  task automatic power_on_reset();
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 0;
    aresetn = 0;
    repeat (8) @(posedge clk);
    checking = 1;
    $asserton;
    repeat (6) @(posedge clk);
    #(period_ns * 0.4);
    release_cycle = cycle;
    rst_n = 1;
    aresetn = 1;
    u_checker.indices_forbidden = 1;
  endtask

  task automatic assert_core_reset();
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 0;
  endtask

  task automatic release_core_reset();
    @(posedge clk);
    #(period_ns * 0.4);
    release_cycle = cycle;
    rst_n = 1;
  endtask

  task automatic assert_axi_reset();
    @(posedge clk);
    #(period_ns * 0.3);
    aresetn = 0;
  endtask

  task automatic release_axi_reset();
    @(posedge clk);
    #(period_ns * 0.6);
    aresetn = 1;
  endtask

  // REGISTER ACCESS
  task automatic write_register(logic [11:0] address, logic [31:0] data);
    bit completed;
    u_axi.write(address, data, completed);
    if (!completed) begin
      fail($sformatf("AXI write of %h to %h cut short by the AXI reset", data, address));
    end
  endtask

  task automatic write_bytes(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    bit completed;
    u_axi.write_bytes(address, data, strobe, completed);
    if (!completed) begin
      fail($sformatf("AXI write of %h to %h cut short by the AXI reset", data, address));
    end
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    bit completed;
    u_axi.read(address, data, completed);
    if (!completed) begin
      fail($sformatf("AXI read of %h cut short by the AXI reset", address));
    end
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
    end
  endtask

  task automatic expect_counters(int lane, logic [31:0] hits, logic [31:0] misses, logic [31:0] elements,
                                 string what);
    expect_register(reg_hits(lane), hits, $sformatf("%s HITS_%0d", what, lane));
    expect_register(reg_misses(lane), misses, $sformatf("%s MISSES_%0d", what, lane));
    expect_register(reg_elements(lane), elements, $sformatf("%s ELEMENTS_%0d", what, lane));
  endtask

  bit background_axi = 0;

  task automatic background_reads();
    logic [31:0] data;
    bit completed;
    while (background_axi) begin
      u_axi.read(REG_ID, data, completed);
      if (completed && data !== ID_VALUE) begin
        fail($sformatf("background read of ID gave %h", data));
      end
      u_axi.read(reg_elements($urandom_range(LANES - 1)), data, completed);
      u_axi.read(REG_TAGS, data, completed);
      if (completed && int'(data[7:0]) > TAGS) begin
        fail($sformatf("TAGS reads %0d outstanding, more than %0d tags", data[7:0], TAGS));
      end
    end
  endtask

  task automatic stop_background_reads();
    background_axi = 0;
    while (u_axi.busy) begin
      @(posedge clk);
    end
  endtask

  // KERNELS
  task automatic start_kernel(logic [47:0] base);
    u_checker.kernel_base = base;
    u_checker.kernel_generation = generation;
    u_checker.kernel_number++;
    write_register(REG_BASE_LO, base[31:0]);
    write_register(REG_BASE_HI, {16'd0, base[47:32]});
    u_checker.indices_forbidden = 0;
    write_register(REG_CTRL, 32'd1);
  endtask

  task automatic stop_kernel();
    write_register(REG_CTRL, 32'd0);
    wait_cycles(8);
    u_checker.indices_forbidden = 1;
  endtask

  // The vector is rewritten only while no read is pending, so each read returns one generation.
  task automatic rewrite_vector();
    generation = generation + 16'd1;
  endtask

  task automatic measure(int cycles, output real rate);
    u_checker.window_first = cycle + 1;
    u_checker.window_last = cycle + 1 + longint'(cycles);
    u_checker.window_elements = 0;
    wait_cycles(cycles + 2);
    rate = real'(u_checker.window_elements) / real'(cycles);
  endtask

  // END OF RUN
  task automatic finish_run();
    logic [31:0] data;
    int total;
    feed_mode = FEED_OFF;
    stop_background_reads();
    for (int lane = 0; lane < LANES; lane++) begin
      u_checker.ready_percent[lane] = 100;
    end
    u_memory.ready_percent = 100;
    wait_drained(5000, "end of run");
    wait_memory_quiet(5000, "end of run");
    wait_cycles(40);
    read_register(REG_TAGS, data);
    if (data[15:0] !== 16'd0) begin
      fail($sformatf("end of run: TAGS reads %0d outstanding and %0d draining, expected none", data[7:0], data[15:8]));
    end
    read_register(REG_STATUS, data);
    if (data[STATUS_TAG_ERROR] !== 1'b0 || data[STATUS_DRAINING] !== 1'b0) begin
      fail($sformatf("end of run: STATUS reads %h, tag_error or draining set", data));
    end
    if (u_memory.credits != RESPONSE_CREDITS) begin
      fail($sformatf("end of run: endpoint holds %0d response credits, expected %0d", u_memory.credits,
                     RESPONSE_CREDITS));
    end
    total = errors + memory_errors + checker_errors + axi_errors;
    $display("INFO test %s: %0d elements, %0d index transfers, %0d reads, peak %0d outstanding, errors %0d",
             test_name, u_checker.delivered_total, u_checker.transfers, u_memory.requests,
             u_memory.peak_outstanding, total);
    $display("FIGURE cycles %0d", cycle);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // TEST: WORKLOAD
  localparam int WORKLOAD_CYCLES = 20000;

  task automatic test_workload();
    real rate;
    watchdog_limit = 24000;
    power_on_reset();
    wait_cycles(10);
    u_memory.latency_min = 200;
    u_memory.latency_max = 200;
    start_kernel(48'h3A5C_0000_0000);
    for (int lane = 0; lane < LANES; lane++) begin
      next_index[lane] = 32'(lane) << 20;
    end
    $display("FIGURE workload_start_ns %0.3f", $realtime);
    feed_mode = FEED_SEQUENTIAL;
    measure(WORKLOAD_CYCLES, rate);
    $display("FIGURE workload_end_ns %0.3f", $realtime);
    $display("FIGURE sustained_elements_per_cycle %0.3f", rate);
    if (rate < 7.0) begin
      fail($sformatf("workload: %0.3f elements a cycle sustained, at least 7 required", rate));
    end
    finish_run();
  endtask

  // TEST: RESIDENT
  task automatic test_resident();
    real rate;
    logic [31:0] stalls_before [LANES];
    logic [31:0] data;
    longint misses;
    watchdog_limit = 16000;
    power_on_reset();
    wait_cycles(10);
    u_memory.latency_min = 40;
    u_memory.latency_max = 40;
    start_kernel(48'h0051_2340_0000);
    for (int lane = 0; lane < LANES; lane++) begin
      region_start[lane] = 32'h0001_0000 * 32'(lane + 1) + 32'h40;
    end
    region_lines = 8;
    feed_mode = FEED_RESIDENT;
    wait_cycles(600);
    measure(2000, rate);
    $display("FIGURE resident_elements_per_cycle %0.3f", rate);
    if (u_checker.window_elements != 8 * 2000) begin
      fail($sformatf("resident: %0d elements in 2000 cycles, eight a cycle required", u_checker.window_elements));
    end
    feed_mode = FEED_OFF;
    wait_drained(2000, "resident");
    wait_memory_quiet(500, "resident");
    wait_cycles(10);

    // counters against the bench's own counts
    misses = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      expect_counters(lane, 32'(u_checker.delivered[lane] - 8), 32'd8, 32'(u_checker.delivered[lane]), "resident");
      misses += 8;
    end
    if (u_memory.requests != misses) begin
      fail($sformatf("resident: %0d reads for %0d misses", u_memory.requests, misses));
    end

    // stalls with one lane's output held
    for (int lane = 0; lane < LANES; lane++) begin
      read_register(reg_stalls(lane), stalls_before[lane]);
    end
    u_checker.ready_percent[0] = 0;
    feed_lanes = 8'h01;
    feed_mode = FEED_RESIDENT;
    wait_cycles(1200);
    feed_mode = FEED_OFF;
    read_register(reg_stalls(0), data);
    if (data <= stalls_before[0]) begin
      fail($sformatf("resident: STALLS_0 reads %0d after its output was held, %0d before", data, stalls_before[0]));
    end
    for (int lane = 1; lane < LANES; lane++) begin
      expect_register(reg_stalls(lane), stalls_before[lane], $sformatf("resident STALLS_%0d of an idle lane", lane));
    end
    u_checker.ready_percent[0] = 100;
    feed_lanes = 8'hFF;
    wait_drained(2000, "resident stalls");
    wait_cycles(10);
    expect_register(reg_elements(0), 32'(u_checker.delivered[0]), "resident ELEMENTS_0 after the stall");

    run_counters_case();
    finish_run();
  endtask

  // Stimulus and counts of the reference model's case, read through the design's data list.
  logic [259:0] case_stim [4096];
  logic [95:0]  case_counts [LANES];

  task automatic run_counters_case();
    string stim_file = "tests/cases/counters.stim.hex";
    string expect_file = "tests/cases/counters.expect.hex";
    int handle;
    int transfers;
    logic [47:0] base;
    longint delivered_before [LANES];

    handle = $fopen(stim_file, "r");
    if (handle == 0) begin
      fail($sformatf("case file %s is missing", stim_file));
      return;
    end
    $fclose(handle);
    handle = $fopen(expect_file, "r");
    if (handle == 0) begin
      fail($sformatf("case file %s is missing", expect_file));
      return;
    end
    $fclose(handle);
    // Lines the file does not fill keep all ones, which no transfer line can hold (lane digit F).
    for (int line = 0; line < 4096; line++) begin
      case_stim[line] = '1;
    end
    $readmemh(stim_file, case_stim);
    $readmemh(expect_file, case_counts);
    if (case_stim[0][259:256] !== 4'hF || case_stim[0] === '1) begin
      fail("counters case: first line is not a header");
      return;
    end
    base = case_stim[0][47:0];
    transfers = int'(case_stim[0][63:48]);
    if (transfers == 0 || transfers >= 4095 || case_stim[transfers][259] !== 1'b0 || case_stim[transfers + 1] !== '1) begin
      fail($sformatf("counters case: header announces %0d transfers, file does not match", transfers));
      return;
    end

    // from a core reset, with the base of the case
    stop_kernel();
    wait_drained(1000, "counters case start");
    assert_core_reset();
    wait_cycles(10);
    release_core_reset();
    wait_cycles(10);
    for (int lane = 0; lane < LANES; lane++) begin
      expect_counters(lane, 0, 0, 0, "after the core reset");
      expect_register(reg_stalls(lane), 0, "after the core reset STALLS");
      delivered_before[lane] = u_checker.delivered[lane];
    end
    u_memory.latency_min = 40;
    u_memory.latency_max = 80;
    start_kernel(base);
    for (int line = 1; line <= transfers; line++) begin
      if (case_stim[line][259] !== 1'b0) begin
        fail($sformatf("counters case: line %0d names lane %h", line, case_stim[line][259:256]));
      end
      u_source.push(case_stim[line][258:256], case_stim[line][255:0]);
    end
    wait_drained(8000, "counters case");
    wait_memory_quiet(1000, "counters case");
    wait_cycles(10);
    for (int lane = 0; lane < LANES; lane++) begin
      expect_counters(lane, case_counts[lane][95:64], case_counts[lane][63:32], case_counts[lane][31:0],
                      "counters case");
      if (u_checker.delivered[lane] - delivered_before[lane] != longint'(case_counts[lane][31:0])) begin
        fail($sformatf("counters case: lane %0d delivered %0d elements, the model expects %0d", lane,
                       u_checker.delivered[lane] - delivered_before[lane], case_counts[lane][31:0]));
      end
    end
    $display("INFO counters case: %0d transfers checked", transfers);
  endtask

  // TEST: LATENCY
  task automatic test_latency();
    longint worst;
    watchdog_limit = 8000;
    power_on_reset();
    wait_cycles(10);
    u_memory.latency_min = 60;
    u_memory.latency_max = 60;
    start_kernel(48'h0000_7000_0000);
    worst = -1;
    for (int lane = 0; lane < LANES; lane++) begin
      int mark;
      int waited;
      longint cycles;
      wait_drained(500, "latency");
      wait_memory_quiet(500, "latency");
      wait_cycles(5);
      mark = u_memory.response_log.size();
      u_checker.watch_first_element(lane);
      u_source.push(3'(lane), run_of(32'h0010_0000 * 32'(lane + 1) + 32'h20));
      waited = 0;
      while (u_checker.first_valid_cycle[lane] < 0 && waited < 500) begin
        @(posedge clk);
        waited++;
      end
      if (u_checker.first_valid_cycle[lane] < 0 || u_memory.response_log.size() <= mark) begin
        fail($sformatf("latency: lane %0d delivered no element", lane));
      end else begin
        cycles = u_checker.first_valid_cycle[lane] - u_memory.response_log[mark].cycle;
        $display("INFO lane %0d: response in cycle %0d, first element in cycle %0d, %0d cycles", lane,
                 u_memory.response_log[mark].cycle, u_checker.first_valid_cycle[lane], cycles);
        if (cycles > worst) begin
          worst = cycles;
        end
      end
    end
    $display("FIGURE fill_to_element_cycles %0d", worst);
    finish_run();
  endtask

  // TEST: RANDOM
  task automatic test_random();
    logic [47:0] base;
    watchdog_limit = 16000;
    power_on_reset();
    wait_cycles(10);
    u_memory.latency_min = 10;
    u_memory.latency_max = 150;
    u_memory.ready_percent = 70;
    u_memory.garbage = 1;
    u_source.gap_percent = 20;
    u_source.garbage = 1;
    u_axi.ready_percent = 60;
    u_axi.skew_max = 3;
    base = {16'($urandom), 32'($urandom)};
    $display("INFO random: base %h", base);
    start_kernel(base);
    for (int lane = 0; lane < LANES; lane++) begin
      region_start[lane] = $urandom & 32'h3FFF_FFF0;
      next_index[lane] = $urandom;
    end
    shared_start = $urandom & 32'h3FFF_FFF0;
    region_lines = 40;
    feed_mode = FEED_MIXED;
    background_axi = 1;
    fork
      background_reads();
    join_none
    for (int phase = 0; phase < 8; phase++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        u_checker.ready_percent[lane] = $urandom_range(100, 20);
      end
      u_source.gap_percent = $urandom_range(50);
      // Every other phase opens with the request port held, so misses fill the coalescer.
      u_memory.ready_percent = (phase % 2 == 0) ? 0 : $urandom_range(100, 30);
      wait_cycles(150);
      u_memory.ready_percent = $urandom_range(100, 30);
      wait_cycles(550);
    end
    finish_run();
  endtask

  // TEST: EXHAUST
  localparam logic [47:0] EXHAUST_BASE = 48'h0042_0000_0000;

  function automatic logic [31:0] line_index(int row, int line);
    return 32'(row * 32 + line) * 32'd16;
  endfunction

  // Entries buffered together issue oldest first, and each issue takes its row mates with it.
  task automatic check_row_order(longint arrival [LANES], logic [41:0] lines [LANES], int first, string what);
    int order [$];
    int expected [$];
    bit taken [LANES];
    for (int lane = 0; lane < LANES; lane++) begin
      taken[lane] = 0;
    end
    for (int step = 0; step < LANES; step++) begin
      int best;
      best = -1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (!taken[lane] && (best < 0 || arrival[lane] < arrival[best])) begin
          best = lane;
        end
      end
      taken[best] = 1;
      order.push_back(best);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      taken[lane] = 0;
    end
    foreach (order[i]) begin
      if (!taken[order[i]]) begin
        foreach (order[j]) begin
          if (!taken[order[j]] && lines[order[j]][41:5] == lines[order[i]][41:5]) begin
            taken[order[j]] = 1;
            expected.push_back(order[j]);
          end
        end
      end
    end
    if (u_memory.request_log.size() != first + LANES) begin
      fail($sformatf("%s: %0d reads, expected %0d", what, u_memory.request_log.size() - first, LANES));
      return;
    end
    for (int i = 0; i < LANES; i++) begin
      if (u_memory.request_log[first + i].line != lines[expected[i]]) begin
        fail($sformatf("%s: read %0d is line %h, expected line %h of lane %0d (row order violated)", what, i,
                       u_memory.request_log[first + i].line, lines[expected[i]], expected[i]));
      end
      if (u_memory.request_log[first + i].cycle != u_memory.request_log[first].cycle + longint'(i)) begin
        fail($sformatf("%s: read %0d in cycle %0d, not back to back after cycle %0d", what, i,
                       u_memory.request_log[first + i].cycle, u_memory.request_log[first].cycle));
      end
    end
  endtask

  task automatic restart_kernel(logic [47:0] base);
    wait_drained(3000, "kernel end");
    wait_memory_quiet(3000, "kernel end");
    stop_kernel();
    wait_cycles(10);
    start_kernel(base);
    wait_cycles(10);
  endtask

  // Each lane first fills all 128 slots with its output held. Then every lane takes one element in each period
  // of cycles, so each allocation waits for the slot that the consumer frees next, at least once round all the
  // slots. Line k < 128 is read uses[k % uses.size()] times, later lines once, so that the lookup stage is never
  // busy with hits when a slot comes free.
  //
  // With steady set, every line lies in a row of its own, so no row mates reorder the coalescer, and is read twice
  // in one word. The second use is served from the kept word, so no fill delays the pop that frees the slot. Each
  // allocation follows that pop by one cycle and the pops come two periods apart, so every lane's requests must
  // too. A slot freed a cycle late shows as uneven gaps.
  task automatic sweep_slots(logic [31:0] offset, int uses [$], int lines, int period, bit steady, string what);
    logic [31:0] indices [LANES][$];
    logic [31:0] line_step;
    logic [31:0] misses_before [LANES];
    int line_owner [logic [41:0]];
    int first_request;
    longint requests_before;
    int waited;
    requests_before = u_memory.requests;
    first_request = u_memory.request_log.size();
    line_step = steady ? 32'd512 : 32'd16;
    for (int lane = 0; lane < LANES; lane++) begin
      read_register(reg_misses(lane), misses_before[lane]);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      u_checker.ready_percent[lane] = 0;
      for (int line = 0; line < lines; line++) begin
        logic [31:0] first_index;
        first_index = offset + 32'(lane) * 32'h0010_0000 + 32'(line) * line_step;
        line_owner[line_of(byte_address(u_checker.kernel_base, first_index))] = lane * lines + line;
        if (steady) begin
          indices[lane].push_back(first_index + 32'(2 * (line % 8)));
          indices[lane].push_back(first_index + 32'(2 * (line % 8) + 1));
        end else begin
          for (int use_number = 0; use_number < ((line < 128) ? uses[line % uses.size()] : 1); use_number++) begin
            indices[lane].push_back(first_index + 32'((line + 7 * use_number) % 16));
          end
        end
      end
      while (indices[lane].size() % 8 != 0) begin
        indices[lane].push_back(indices[lane][$]);
      end
    end
    while (indices[0].size() > 0) begin
      for (int lane = 0; lane < LANES; lane++) begin
        logic [255:0] data;
        for (int position = 0; position < 8; position++) begin
          data[32 * position +: 32] = indices[lane].pop_front();
        end
        u_source.push(3'(lane), data);
      end
    end
    wait_requests_settled(requests_before, 8 * 128, 4000, what);

    // The lanes take elements in the same cycles and keep pace, so the index stream, which serves them in turn,
    // leaves none of them short of indices.
    u_checker.ready_period = period;
    waited = 0;
    while (u_source.waiting() > 0 && waited < 8000) begin
      @(posedge clk);
      waited++;
    end

    // The period is kept until the last line has been requested, so the steady phase runs to the end.
    while (steady && u_memory.requests - requests_before < longint'(8 * lines) && waited < 8000) begin
      @(posedge clk);
      waited++;
    end
    u_checker.ready_period = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      u_checker.ready_percent[lane] = 100;
    end
    wait_drained(2000, what);
    wait_memory_quiet(500, what);
    if (u_memory.requests - requests_before != longint'(8 * lines)) begin
      fail($sformatf("%s: %0d reads for %0d lines", what, u_memory.requests - requests_before, 8 * lines));
    end else if (steady) begin
      check_steady_requests(line_owner, first_request, misses_before, lines, 2 * period, what);
    end
    $display("INFO %s: %0d lines a lane in %0d cycles", what, lines, waited);
  endtask

  // Lines 0 to 127 fill the slots while the outputs are held and the next few are allocated from the element
  // credits, so gaps are checked from line STEADY_FIRST_LINE on. The lines checked must span all 128 slots.
  localparam int STEADY_FIRST_LINE = 140;
  localparam int STEADY_LINES = STEADY_FIRST_LINE + 132;

  task automatic check_steady_requests(int line_owner [logic [41:0]], int first_request,
                                       logic [31:0] misses_before [LANES], int lines, int gap_expected, string what);
    longint request_cycle [LANES][];
    int uneven;
    for (int lane = 0; lane < LANES; lane++) begin
      request_cycle[lane] = new[lines];
      foreach (request_cycle[lane][line]) begin
        request_cycle[lane][line] = -1;
      end
    end
    for (int i = first_request; i < u_memory.request_log.size(); i++) begin
      if (line_owner.exists(u_memory.request_log[i].line)) begin
        int owner;
        owner = line_owner[u_memory.request_log[i].line];
        request_cycle[owner / lines][owner % lines] = u_memory.request_log[i].cycle;
      end
    end
    uneven = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int line = STEADY_FIRST_LINE; line < lines; line++) begin
        longint gap;
        gap = request_cycle[lane][line] - request_cycle[lane][line - 1];
        if (request_cycle[lane][line] < 0 || request_cycle[lane][line - 1] < 0 || gap != longint'(gap_expected)) begin
          uneven++;
          if (uneven <= 8) begin
            fail($sformatf("%s: lane %0d requests line %0d (slot %0d) %0d cycles after line %0d, expected %0d", what,
                           lane, line, (misses_before[lane] + 32'(line)) % 128, gap, line - 1, gap_expected));
          end
        end
      end
    end
    $display("INFO %s: %0d lanes, lines %0d to %0d, %0d uneven request gaps", what, LANES, STEADY_FIRST_LINE,
             lines - 1, uneven);
  endtask

  // Slots are allocated in order from the core reset, so MISSES_k gives lane k's next slot. New lines bring lane k
  // to lane 0's next slot plus k.
  task automatic stagger_slots(logic [31:0] offset, string what);
    logic [31:0] misses [LANES];
    longint target;
    for (int lane = 0; lane < LANES; lane++) begin
      read_register(reg_misses(lane), misses[lane]);
    end
    target = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (longint'(misses[lane]) - longint'(lane) > target) begin
        target = longint'(misses[lane]) - longint'(lane);
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      int extra;
      extra = int'(target + longint'(lane) - longint'(misses[lane]));
      for (int first = 0; first < extra; first += 8) begin
        logic [255:0] data;
        for (int position = 0; position < 8; position++) begin
          int line;
          line = (first + position < extra) ? first + position : extra - 1;
          data[32 * position +: 32] = offset + 32'(lane) * 32'h0010_0000 + 32'(line) * 32'd16 + 32'(position);
        end
        u_source.push(3'(lane), data);
      end
    end
    wait_drained(2000, what);
    wait_memory_quiet(500, what);
    for (int lane = 0; lane < LANES; lane++) begin
      logic [31:0] count;
      read_register(reg_misses(lane), count);
      if (longint'(count) != target + longint'(lane)) begin
        fail($sformatf("%s: MISSES_%0d reads %0d, expected %0d", what, lane, count, target + longint'(lane)));
      end
    end
  endtask

  task automatic test_exhaust();
    logic [31:0] hot [LANES];
    logic [31:0] miss [LANES];
    logic [41:0] lines [LANES];
    longint arrival [LANES];
    logic [31:0] data;
    int first;
    int rows [LANES];
    longint requests_before;
    logic [31:0] shared;
    logic [31:0] in_flight;
    longint start;

    watchdog_limit = 20000;
    power_on_reset();
    wait_cycles(10);
    u_memory.latency_min = 30;
    u_memory.latency_max = 30;
    start_kernel(EXHAUST_BASE);

    // every lane misses in one cycle: the hits before each miss line the lanes up
    for (int lane = 0; lane < LANES; lane++) begin
      hot[lane] = line_index(100 + lane, 3);
      u_source.push(3'(lane), run_of(hot[lane]));
    end
    wait_drained(1000, "exhaust warm-up");
    wait_memory_quiet(500, "exhaust warm-up");
    wait_cycles(10);
    first = u_memory.request_log.size();
    u_checker.transfer_log.delete();
    for (int lane = 0; lane < LANES; lane++) begin
      logic [255:0] data256;
      miss[lane] = line_index(10 + lane % 2, lane);
      lines[lane] = line_of(byte_address(EXHAUST_BASE, miss[lane]));
      for (int position = 0; position < 8; position++) begin
        data256[32 * position +: 32] = (position < 7 - lane) ? hot[lane] + 32'(position) : miss[lane] + 32'(position);
      end
      u_source.push(3'(lane), data256);
    end
    wait_drained(1000, "exhaust aligned misses");
    wait_memory_quiet(500, "exhaust aligned misses");
    if (u_checker.transfer_log.size() != LANES) begin
      fail("exhaust aligned misses: transfers not logged");
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        arrival[lane] = u_checker.transfer_log[lane].cycle + longint'(7 - lane);
      end
      check_row_order(arrival, lines, first, "exhaust, eight lanes missing in one cycle");
    end

    // every lane misses in one cycle again, with the coalescer already holding a miss of every lane
    restart_kernel(EXHAUST_BASE);
    for (int lane = 0; lane < LANES; lane++) begin
      u_source.push(3'(lane), run_of(hot[lane]));
    end
    wait_drained(1000, "exhaust near full warm-up");
    wait_memory_quiet(500, "exhaust near full warm-up");
    requests_before = u_memory.requests;
    u_memory.ready_percent = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      u_source.push(3'(lane), run_of(line_index(60 + lane, 1)));
    end
    wait_cycles(40);
    for (int lane = 0; lane < LANES; lane++) begin
      logic [255:0] data256;
      miss[lane] = line_index(70 + lane, 4);
      for (int position = 0; position < 8; position++) begin
        data256[32 * position +: 32] = (position < 7 - lane) ? hot[lane] + 32'(position) : miss[lane] + 32'(position);
      end
      u_source.push(3'(lane), data256);
    end
    wait_cycles(60);
    u_memory.ready_percent = 100;
    wait_drained(1000, "exhaust near full");
    wait_memory_quiet(500, "exhaust near full");
    if (u_memory.requests - requests_before != 2 * LANES) begin
      fail($sformatf("exhaust near full: %0d reads for %0d misses", u_memory.requests - requests_before, 2 * LANES));
    end

    // interleaved rows arriving one cycle apart
    restart_kernel(EXHAUST_BASE);
    rows = '{20, 21, 21, 20, 22, 20, 22, 21};
    first = u_memory.request_log.size();
    u_checker.transfer_log.delete();
    for (int lane = 0; lane < LANES; lane++) begin
      miss[lane] = line_index(rows[lane], 2 * lane);
      lines[lane] = line_of(byte_address(EXHAUST_BASE, miss[lane]));
      u_source.push(3'(lane), run_of(miss[lane]));
    end
    wait_drained(1000, "exhaust interleaved rows");
    wait_memory_quiet(500, "exhaust interleaved rows");
    if (u_checker.transfer_log.size() != LANES) begin
      fail("exhaust interleaved rows: transfers not logged");
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        arrival[lane] = u_checker.transfer_log[lane].cycle;
      end
      check_row_order(arrival, lines, first, "exhaust, interleaved rows");
    end

    // two lanes missing one line, and hits on a line still in flight
    restart_kernel(EXHAUST_BASE);
    u_memory.latency_min = 150;
    u_memory.latency_max = 150;
    shared = line_index(40, 7);
    in_flight = line_index(41, 9);
    u_source.push(3'd2, run_of(shared));
    u_source.push(3'd5, run_of(shared + 8));
    u_source.push(3'd0, run_of(in_flight));
    u_source.push(3'd0, run_of(in_flight + 8));
    u_source.push(3'd0, run_of(in_flight));
    wait_drained(1000, "exhaust shared lines");
    wait_memory_quiet(500, "exhaust shared lines");
    if (u_memory.count_requests(line_of(byte_address(EXHAUST_BASE, shared))) != 2) begin
      fail($sformatf("exhaust: line missed by lanes 2 and 5 read %0d times, expected twice",
                     u_memory.count_requests(line_of(byte_address(EXHAUST_BASE, shared)))));
    end
    if (u_memory.count_requests(line_of(byte_address(EXHAUST_BASE, in_flight))) != 1) begin
      fail($sformatf("exhaust: line hit while in flight read %0d times, expected once",
                     u_memory.count_requests(line_of(byte_address(EXHAUST_BASE, in_flight)))));
    end

    // every slot in use while the consumers run slowly
    restart_kernel(EXHAUST_BASE);
    u_memory.latency_min = 40;
    u_memory.latency_max = 40;
    sweep_slots(32'h0600_0000, '{1}, 296, 10, 0, "exhaust slot sweep, one use a line");

    // Seven lines in a pattern of 16, 1, 1, 2, 1, 1 and 1 uses. Lane k starts k slots after lane 0, so between them
    // the lanes bring nearly every slot each place of the pattern.
    restart_kernel(EXHAUST_BASE);
    stagger_slots(32'h0670_0000, "exhaust slot stagger");
    sweep_slots(32'h0680_0000, '{16, 1, 1, 2, 1, 1, 1}, 296, 4, 0, "exhaust slot sweep, mixed uses");

    // every slot freed by a pop at a steady pace
    restart_kernel(EXHAUST_BASE);
    sweep_slots(32'h0700_0000, '{2}, STEADY_LINES, 5, 1, "exhaust slot sweep, steady frees");

    // tags, coalescer and credits exhausted: 192 lines, slow memory, slow credit return
    restart_kernel(EXHAUST_BASE);
    u_memory.latency_min = 600;
    u_memory.latency_max = 600;
    u_memory.credit_return_delay = 12;
    u_memory.peak_outstanding = 0;
    u_memory.ready_percent = 0;
    requests_before = u_memory.requests;
    start = cycle;
    for (int round = 0; round < 3; round++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        logic [255:0] data256;
        for (int position = 0; position < 8; position++) begin
          // one line per index, spread over rows, some near the top of the index range
          data256[32 * position +: 32] = (round == 2 ? 32'hFFF0_0000 : 32'h0100_0000)
                                         + line_index(300 + 3 * (lane * 8 + position), round);
        end
        u_source.push(3'(lane), data256);
      end
    end
    wait_cycles(120);
    u_memory.ready_percent = 100;
    wait_cycles(330);
    read_register(REG_TAGS, data);
    if (int'(data[7:0]) != TAGS || data[15:8] != 0) begin
      fail($sformatf("exhaust: TAGS reads %0d outstanding and %0d draining with every tag in use, expected %0d and 0",
                     data[7:0], data[15:8], TAGS));
    end
    if (u_memory.peak_outstanding != TAGS) begin
      fail($sformatf("exhaust: at most %0d reads outstanding, expected all %0d tags", u_memory.peak_outstanding, TAGS));
    end
    wait_drained(4000, "exhaust tags");
    wait_memory_quiet(1000, "exhaust tags");
    if (u_memory.requests - requests_before != 192) begin
      fail($sformatf("exhaust: %0d reads for 192 distinct lines", u_memory.requests - requests_before));
    end
    if (u_memory.credit_starved_cycles == 0) begin
      fail("exhaust: the endpoint never ran out of response credits");
    end
    $display("INFO exhaust: peak %0d outstanding, %0d cycles with a response waiting for a credit",
             u_memory.peak_outstanding, u_memory.credit_starved_cycles);
    u_memory.credit_return_delay = 0;
    finish_run();
  endtask

  // SLOTS
  task automatic read_stalls(output logic [31:0] stalls [LANES]);
    for (int lane = 0; lane < LANES; lane++) begin
      read_register(reg_stalls(lane), stalls[lane]);
    end
  endtask

  // Waits until no request has left for 200 cycles, with at least the given number sent since requests_before.
  task automatic wait_requests_settled(longint requests_before, longint at_least, int limit, string what);
    longint seen;
    int waited;
    waited = 0;
    seen = -1;
    while ((u_memory.requests != seen || u_memory.requests - requests_before < at_least) && waited < limit) begin
      seen = u_memory.requests;
      wait_cycles(200);
      waited += 200;
    end
    if (waited >= limit) begin
      fail($sformatf("%s: %0d reads, still changing or fewer than %0d after %0d cycles", what,
                     u_memory.requests - requests_before, at_least, limit));
    end
  endtask

  // Every lane's output is held and every index is a new line, so each lane allocates its 128 slots, sends
  // the elements that its element credits allow, and then waits for the next slot to be freed.
  task automatic hold_every_slot(logic [31:0] offset, int transfers, string what);
    logic [31:0] stalls_before [LANES];
    logic [31:0] stalls [LANES];
    longint requests_before;
    read_stalls(stalls_before);
    requests_before = u_memory.requests;
    for (int lane = 0; lane < LANES; lane++) begin
      u_checker.ready_percent[lane] = 0;
    end
    for (int transfer = 0; transfer < transfers; transfer++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        logic [255:0] data;
        for (int position = 0; position < 8; position++) begin
          data[32 * position +: 32] = offset + 32'(lane) * 32'h0010_0000 + 32'(transfer * 8 + position) * 32'd16
                                      + 32'((transfer + position) % 16);
        end
        u_source.push(3'(lane), data);
      end
    end
    wait_requests_settled(requests_before, 8 * 128, 4000, what);
    if (u_memory.requests - requests_before >= longint'(8 * 8 * transfers)) begin
      fail($sformatf("%s: all %0d lines read with every output held, so no lane waited for a slot", what,
                     u_memory.requests - requests_before));
    end
    read_stalls(stalls);
    for (int lane = 0; lane < LANES; lane++) begin
      if (stalls[lane] <= stalls_before[lane]) begin
        fail($sformatf("%s: STALLS_%0d reads %0d with every slot in use, %0d before", what, lane, stalls[lane],
                       stalls_before[lane]));
      end
    end
    $display("INFO %s: %0d reads with every output held, %0d transfers waiting", what,
             u_memory.requests - requests_before, u_source.waiting());
  endtask

  // Two new lines a transfer, each read four times, sent slowly enough that no miss queue fills and no slot is
  // still in use when its turn comes. Every lookup then completes at once, so the stall counters keep their value.
  task automatic steady_misses(logic [31:0] offset, int transfers, string what);
    logic [31:0] stalls_before [LANES];
    logic [31:0] stalls [LANES];
    logic [31:0] misses_before [LANES];
    logic [31:0] misses;
    read_stalls(stalls_before);
    for (int lane = 0; lane < LANES; lane++) begin
      read_register(reg_misses(lane), misses_before[lane]);
    end
    u_source.gap_percent = 65;
    for (int transfer = 0; transfer < transfers; transfer++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        logic [31:0] first;
        logic [255:0] data;
        first = offset + 32'(lane) * 32'h0010_0000 + 32'(transfer) * 32'd32;
        for (int position = 0; position < 8; position++) begin
          data[32 * position +: 32] = first + 32'((position % 2) * 16 + position / 2 * 5);
        end
        u_source.push(3'(lane), data);
      end
    end
    wait_drained(8 * transfers * 8, what);
    u_source.gap_percent = 0;
    wait_memory_quiet(500, what);
    wait_cycles(10);
    read_stalls(stalls);
    for (int lane = 0; lane < LANES; lane++) begin
      read_register(reg_misses(lane), misses);
      if (misses - misses_before[lane] != 32'(2 * transfers)) begin
        fail($sformatf("%s: MISSES_%0d rose by %0d, expected %0d", what, lane, misses - misses_before[lane],
                       2 * transfers));
      end
      if (stalls[lane] != stalls_before[lane]) begin
        fail($sformatf("%s: STALLS_%0d rose from %0d to %0d with no full queue and no slot in use", what, lane,
                       stalls_before[lane], stalls[lane]));
      end
    end
  endtask

  // TEST: CORE RESET
  task automatic tag_burst(logic [31:0] offset, string what);
    logic [31:0] data;
    u_memory.latency_min = 500;
    u_memory.latency_max = 500;
    u_memory.peak_outstanding = u_memory.outstanding_count;
    for (int round = 0; round < 3; round++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        logic [255:0] data256;
        for (int position = 0; position < 8; position++) begin
          data256[32 * position +: 32] = offset + line_index(500 + lane * 24 + round * 8 + position, 5);
        end
        u_source.push(3'(lane), data256);
      end
    end
    wait_cycles(350);
    read_register(REG_TAGS, data);
    if (int'(data[7:0]) != TAGS || data[15:8] != 0) begin
      fail($sformatf("%s: TAGS reads %0d outstanding and %0d draining, expected %0d and 0", what, data[7:0],
                     data[15:8], TAGS));
    end
    if (u_memory.peak_outstanding != TAGS) begin
      fail($sformatf("%s: at most %0d reads outstanding, expected all %0d tags", what, u_memory.peak_outstanding, TAGS));
    end
    wait_drained(3000, what);
    wait_memory_quiet(1000, what);
  endtask

  task automatic test_core_reset();
    real baseline;
    real recovered;
    logic [31:0] data;
    int before_reset;
    int after_reset;
    int waited;
    int valid_cycles;
    logic [47:0] base;

    watchdog_limit = 24000;
    power_on_reset();
    wait_cycles(10);
    base = 48'h1234_5678_0000;
    u_memory.latency_min = 200;
    u_memory.latency_max = 200;
    start_kernel(base);

    // throughput before any reset
    for (int lane = 0; lane < LANES; lane++) begin
      next_index[lane] = 32'(lane) << 20;
    end
    feed_mode = FEED_SEQUENTIAL;
    wait_cycles(400);
    measure(1500, baseline);
    feed_mode = FEED_OFF;
    wait_drained(2000, "core reset baseline");
    wait_memory_quiet(1000, "core reset baseline");

    // about a hundred reads in flight, answered after the reset with the old vector
    u_memory.latency_min = 320;
    u_memory.latency_max = 320;
    for (int lane = 0; lane < LANES; lane++) begin
      next_index[lane] = (32'(lane) << 20) + 32'h8_0000;
    end
    feed_mode = FEED_SEQUENTIAL;
    waited = 0;
    while (u_memory.outstanding_count < 100 && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    assert_core_reset();
    before_reset = u_memory.outstanding_count;
    feed_mode = FEED_OFF;
    rewrite_vector();
    wait_cycles(10);
    after_reset = u_memory.outstanding_count;
    for (int lane = 0; lane < LANES; lane++) begin
      next_index[lane] = (32'(lane) << 20) + 32'h8_0000;
    end
    u_checker.kernel_generation = generation;
    release_core_reset();
    feed_mode = FEED_SEQUENTIAL;
    read_register(REG_TAGS, data);
    $display("INFO core reset with %0d reads in flight, %0d at release; TAGS reads %h", before_reset, after_reset, data);
    if (int'(data[15:8]) < before_reset || int'(data[15:8]) > after_reset) begin
      fail($sformatf("core reset: TAGS reads %0d draining, expected %0d to %0d", data[15:8], before_reset, after_reset));
    end
    expect_register(REG_STATUS, 32'h4, "core reset STATUS with tags draining");
    wait_cycles(1000);
    feed_mode = FEED_OFF;
    wait_drained(2000, "core reset drain");
    wait_memory_quiet(1000, "core reset drain");
    wait_cycles(20);
    expect_register(REG_TAGS, 0, "core reset TAGS after the old reads returned");

    // repeated resets with a request waiting at the port
    u_memory.latency_min = 60;
    u_memory.latency_max = 90;
    feed_mode = FEED_SEQUENTIAL;
    for (int repeat_number = 0; repeat_number < 12; repeat_number++) begin
      wait_cycles(80);
      u_memory.ready_percent = 0;
      waited = 0;
      valid_cycles = 0;
      while (valid_cycles < 3 && waited < 300) begin
        @(posedge clk);
        valid_cycles = noc_req_valid ? valid_cycles + 1 : 0;
        waited++;
      end
      if (valid_cycles < 3) begin
        fail("core reset: no request waited at the port");
      end
      assert_core_reset();
      wait_cycles(10);
      release_core_reset();
      wait_cycles(3);
      u_memory.ready_percent = 100;
    end
    feed_mode = FEED_OFF;
    wait_drained(2000, "core reset repeats");
    wait_memory_quiet(1000, "core reset repeats");
    wait_cycles(20);
    expect_register(REG_TAGS, 0, "core reset TAGS after the repeated resets");

    // throughput and tag count recovered
    u_memory.latency_min = 200;
    u_memory.latency_max = 200;
    for (int lane = 0; lane < LANES; lane++) begin
      next_index[lane] = (32'(lane) << 20) + 32'h10_0000;
    end
    feed_mode = FEED_SEQUENTIAL;
    wait_cycles(400);
    measure(1500, recovered);
    feed_mode = FEED_OFF;
    $display("INFO core reset: %0.3f elements a cycle before the resets, %0.3f after", baseline, recovered);
    if (recovered < 0.97 * baseline) begin
      fail($sformatf("core reset: throughput %0.3f after the resets, %0.3f before", recovered, baseline));
    end
    wait_drained(2000, "core reset recovery");
    wait_memory_quiet(1000, "core reset recovery");
    tag_burst(32'h0400_0000, "core reset tag burst");

    // a core reset with every slot of every lane in use, then a full round of the slots without a stall
    u_memory.latency_min = 40;
    u_memory.latency_max = 40;
    hold_every_slot(32'h0800_0000, 18, "core reset with every slot in use");
    if (u_source.waiting() != 0) begin
      fail($sformatf("core reset with every slot in use: %0d transfers not taken", u_source.waiting()));
    end
    assert_core_reset();
    wait_cycles(10);
    for (int lane = 0; lane < LANES; lane++) begin
      u_checker.ready_percent[lane] = 100;
    end
    release_core_reset();
    wait_cycles(10);
    steady_misses(32'h0A00_0000, 80, "after the core reset with every slot in use");

    // a core reset with every tag outstanding: no request leaves until the first draining tag comes back
    u_memory.latency_min = 600;
    u_memory.latency_max = 600;
    for (int round = 0; round < 3; round++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        logic [255:0] data256;
        for (int position = 0; position < 8; position++) begin
          data256[32 * position +: 32] = 32'h0C00_0000 + line_index(500 + lane * 24 + round * 8 + position, 9);
        end
        u_source.push(3'(lane), data256);
      end
    end
    waited = 0;
    while (u_memory.outstanding_count < TAGS && waited < 600) begin
      @(posedge clk);
      waited++;
    end
    if (u_memory.outstanding_count < TAGS) begin
      fail($sformatf("core reset with every tag outstanding: only %0d reads outstanding", u_memory.outstanding_count));
    end
    assert_core_reset();
    rewrite_vector();
    wait_cycles(10);
    u_checker.kernel_generation = generation;
    release_core_reset();
    for (int lane = 0; lane < LANES; lane++) begin
      u_source.push(3'(lane), run_of(32'h0E00_0000 + 32'(lane) * 32'h0010_0000));
    end
    begin
      longint requests_at_release;
      longint responses_at_release;
      requests_at_release = u_memory.requests;
      responses_at_release = u_memory.responses;
      read_register(REG_TAGS, data);
      if (data[15:0] !== {8'(TAGS), 8'd0}) begin
        fail($sformatf("core reset with every tag outstanding: TAGS reads %0d outstanding and %0d draining, expected 0 and %0d",
                       data[7:0], data[15:8], TAGS));
      end
      waited = 0;
      while (u_memory.responses == responses_at_release && waited < 800) begin
        @(posedge clk);
        waited++;
        if (u_memory.requests != requests_at_release) begin
          fail("core reset with every tag outstanding: a request left before any draining tag was answered");
          break;
        end
      end
    end
    wait_drained(3000, "core reset with every tag outstanding");
    wait_memory_quiet(1000, "core reset with every tag outstanding");
    finish_run();
  endtask

  // TEST: AXI RESET
  task automatic test_axi_reset();
    int waited;
    logic [47:0] old_base;
    logic [47:0] new_base;
    watchdog_limit = 8000;
    power_on_reset();
    wait_cycles(10);
    old_base = 48'h0777_0000_0F24;
    new_base = 48'h0123_4567_8900;
    u_memory.latency_min = 60;
    u_memory.latency_max = 140;
    start_kernel(old_base);
    for (int lane = 0; lane < LANES; lane++) begin
      region_start[lane] = 32'h0100_0000 * 32'(lane) + 32'h3000;
      u_checker.ready_percent[lane] = 80;
    end
    region_lines = 48;
    feed_mode = FEED_RESIDENT;
    u_axi.ready_percent = 60;
    u_axi.skew_max = 2;
    background_axi = 1;
    fork
      background_reads();
    join_none
    wait_cycles(1200);

    // A read response is held by rready low when the reset arrives.
    u_axi.ready_percent = 0;
    waited = 0;
    while (!axi_rvalid && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (!axi_rvalid) begin
      fail("axi_reset: no read response waiting when the AXI reset was asserted");
    end

    // Indices already taken keep the old base; once enable has fallen no index is taken.
    assert_axi_reset();
    u_axi.ready_percent = 60;
    wait_cycles(12);
    u_checker.indices_forbidden = 1;
    wait_cycles(10);
    release_axi_reset();
    wait_cycles(40);
    feed_mode = FEED_OFF;
    stop_background_reads();
    expect_register(REG_CTRL, 0, "after the AXI reset CTRL");
    expect_register(REG_BASE_LO, 0, "after the AXI reset BASE_LO");
    expect_register(REG_BASE_HI, 0, "after the AXI reset BASE_HI");
    wait_elements(3000, "AXI reset drain with the old base");
    wait_memory_quiet(1000, "AXI reset drain");
    wait_cycles(20);
    expect_register(REG_STATUS, 32'h1, "after the AXI reset drain STATUS");

    // new kernel: the transfer held at the port is taken with the new base
    start_kernel(new_base);
    feed_mode = FEED_RESIDENT;
    wait_cycles(800);
    finish_run();
  endtask

  // TEST: KERNELS
  task automatic test_kernels();
    logic [47:0] base;
    longint requests_before;
    watchdog_limit = 9000;
    power_on_reset();
    wait_cycles(10);
    base = 48'h0000_5000_0000;
    u_memory.latency_min = 40;
    u_memory.latency_max = 60;
    for (int lane = 0; lane < LANES; lane++) begin
      region_start[lane] = 32'h0004_0000 + 32'h1000 * 32'(lane);
    end
    region_lines = 8;

    // first kernel, then the vector rewritten and the same lines read again
    start_kernel(base);
    feed_mode = FEED_RESIDENT;
    wait_cycles(700);
    feed_mode = FEED_OFF;
    wait_drained(2000, "first kernel");
    wait_memory_quiet(500, "first kernel");
    stop_kernel();
    rewrite_vector();
    start_kernel(base);
    feed_mode = FEED_RESIDENT;
    wait_cycles(250);

    // a BASE write while the kernel runs only sets the next kernel's base
    write_register(REG_BASE_LO, 32'hDEAD_0000);
    write_register(REG_BASE_HI, 32'h0000_0F0F);
    wait_cycles(250);

    // lane 3 left holding elements while the next kernel is enabled
    u_checker.ready_percent[3] = 0;
    wait_cycles(150);
    feed_mode = FEED_OFF;
    while (u_source.waiting() > 0) begin
      @(posedge clk);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane != 3) begin
        while (u_checker.pending(lane) > 0) begin
          @(posedge clk);
        end
      end
    end
    wait_memory_quiet(1000, "second kernel");
    wait_cycles(50);
    if (u_checker.pending(3) == 0) begin
      fail("kernels: lane 3 holds no element before the next kernel");
    end
    stop_kernel();
    rewrite_vector();
    requests_before = u_memory.requests;

    // Same lines as before at the new base, so an old line or the old base gives a wrong element.
    for (int lane = 0; lane < LANES; lane++) begin
      region_start[lane] = region_start[lane] - 32'h0004_0000;
    end
    start_kernel(base + 48'h10_0000);
    feed_mode = FEED_RESIDENT;
    wait_cycles(300);
    if (u_memory.requests != requests_before) begin
      fail($sformatf("kernels: %0d reads issued while lane 3 still held the last kernel's elements",
                     u_memory.requests - requests_before));
    end
    if (u_checker.pending(3) == 0) begin
      fail("kernels: lane 3 emptied while its output was held");
    end
    u_checker.ready_percent[3] = 100;
    wait_cycles(800);

    // enable raised and lowered again while lane 3 still holds elements: no kernel starts, no transfer is taken,
    // and the core is idle once lane 3 has drained
    feed_mode = FEED_OFF;
    wait_drained(2000, "kernels third kernel");
    wait_memory_quiet(500, "kernels third kernel");
    u_checker.ready_percent[3] = 0;
    u_source.push(3'd3, run_of(region_start[3] + 32'h10));
    wait_cycles(60);
    stop_kernel();
    write_register(REG_CTRL, 32'd1);
    u_source.push(3'd0, run_of(region_start[0] + 32'h18));
    wait_cycles(100);
    if (u_checker.pending(3) == 0) begin
      fail("kernels: lane 3 emptied while its output was held");
    end
    expect_register(REG_STATUS, 32'h0, "kernels: STATUS with enable set while lane 3 drains");
    write_register(REG_CTRL, 32'd0);
    u_checker.ready_percent[3] = 100;
    wait_elements(1000, "kernels: lane 3 after enable fell again");
    wait_cycles(20);
    expect_register(REG_STATUS, 32'h1, "kernels: STATUS after enable rose and fell during a drain");
    if (u_source.waiting() != 1) begin
      fail($sformatf("kernels: %0d transfers waiting, expected the one held while no kernel ran", u_source.waiting()));
    end

    // the held transfer goes to the next kernel
    rewrite_vector();
    start_kernel(base + 48'h20_0000);
    wait_cycles(200);
    finish_run();
  endtask

  // TEST: REGISTERS
  task automatic test_registers();
    logic [11:0] unmapped [12];
    logic [31:0] patterns [4];
    watchdog_limit = 9000;
    power_on_reset();
    wait_cycles(10);
    u_axi.skew_max = 3;
    u_axi.ready_percent = 70;

    // reset values
    expect_register(REG_CTRL, 0, "reset CTRL");
    expect_register(REG_STATUS, 32'h1, "reset STATUS");
    expect_register(REG_BASE_LO, 0, "reset BASE_LO");
    expect_register(REG_BASE_HI, 0, "reset BASE_HI");
    expect_register(REG_ID, ID_VALUE, "reset ID");
    expect_register(REG_TAGS, 0, "reset TAGS");
    for (int lane = 0; lane < LANES; lane++) begin
      expect_counters(lane, 0, 0, 0, "reset");
      expect_register(reg_stalls(lane), 0, "reset STALLS");
    end

    // read and write
    patterns = '{32'hA5A5_5A5A, 32'h5A5A_A5A5, 32'hFFFF_FFFF, 32'h0000_0000};
    foreach (patterns[i]) begin
      write_register(REG_BASE_LO, patterns[i]);
      expect_register(REG_BASE_LO, patterns[i], "BASE_LO");
      write_register(REG_BASE_HI, patterns[i]);
      expect_register(REG_BASE_HI, {16'd0, patterns[i][15:0]}, "BASE_HI");
    end
    write_register(REG_CTRL, 32'hFFFF_FFFE);
    expect_register(REG_CTRL, 0, "CTRL with enable written 0");
    write_register(REG_CTRL, 32'h1);
    expect_register(REG_CTRL, 32'h1, "CTRL with enable written 1");
    wait_cycles(20);
    expect_register(REG_STATUS, 32'h0, "STATUS while running");
    write_register(REG_CTRL, 32'h0);
    wait_cycles(20);
    expect_register(REG_STATUS, 32'h1, "STATUS after enable fell");
    write_register(REG_ID, 32'h0);
    expect_register(REG_ID, ID_VALUE, "ID after a write");
    write_register(REG_TAGS, 32'hFFFF_FFFF);
    expect_register(REG_TAGS, 0, "TAGS after a write");
    write_register(reg_hits(3), 32'h1234_5678);
    expect_register(reg_hits(3), 0, "HITS_3 after a write");
    write_register(reg_stalls(7), 32'h1234_5678);
    expect_register(reg_stalls(7), 0, "STALLS_7 after a write");

    // byte strobes, and address bits 1:0 ignored
    write_register(REG_BASE_LO, 32'h1122_3344);
    write_bytes(REG_BASE_LO, 32'hAABB_CCDD, 4'b0101);
    expect_register(REG_BASE_LO, 32'h11BB_33DD, "BASE_LO after a write of bytes 0 and 2");
    write_bytes(REG_BASE_LO, 32'hEEFF_0099, 4'b1000);
    expect_register(REG_BASE_LO, 32'hEEBB_33DD, "BASE_LO after a write of byte 3");
    write_bytes(REG_BASE_LO, 32'h0000_0000, 4'b0000);
    expect_register(REG_BASE_LO, 32'hEEBB_33DD, "BASE_LO after a write with no strobe");
    write_register(REG_BASE_HI, 32'h0000_0000);
    write_bytes(REG_BASE_HI, 32'h0000_5A00, 4'b0010);
    expect_register(REG_BASE_HI, 32'h0000_5A00, "BASE_HI after a write of byte 1");
    write_bytes(REG_CTRL, 32'h0000_0001, 4'b1110);
    expect_register(REG_CTRL, 0, "CTRL after a write without byte 0");
    expect_register(REG_BASE_LO | 12'h3, 32'hEEBB_33DD, "BASE_LO read at byte address 0x00B");
    write_register(REG_BASE_HI | 12'h2, 32'h0000_1357);
    expect_register(REG_BASE_HI, 32'h0000_1357, "BASE_HI written at byte address 0x00E");
    expect_register(REG_ID | 12'h1, ID_VALUE, "ID read at byte address 0x011");

    // unmapped addresses read zero and ignore writes
    write_register(REG_BASE_LO, 32'h1357_9BDC);
    write_register(REG_BASE_HI, 32'h0000_2468);
    unmapped = '{12'h018, 12'h01C, 12'h040, 12'h0FC, 12'h180, 12'h1FC, 12'h200, 12'h800, 12'h804, 12'h808,
                 12'h910, 12'hFFC};
    foreach (unmapped[i]) begin
      expect_register(unmapped[i], 0, "unmapped");
      write_register(unmapped[i], 32'hFFFF_FFFF);
    end
    expect_register(REG_CTRL, 0, "CTRL after writes to unmapped addresses");
    expect_register(REG_BASE_LO, 32'h1357_9BDC, "BASE_LO after writes to unmapped addresses");
    expect_register(REG_BASE_HI, 32'h0000_2468, "BASE_HI after writes to unmapped addresses");
    expect_register(REG_STATUS, 32'h1, "STATUS after writes to unmapped addresses");

    // tag_error set by a response of an unknown tag, cleared by writing one
    u_memory.inject_unknown(7'd77);
    wait_cycles(30);
    expect_register(REG_STATUS, 32'h3, "STATUS after a response with an unknown tag");
    write_register(REG_STATUS, 32'h0);
    expect_register(REG_STATUS, 32'h3, "STATUS after writing 0");
    write_register(REG_STATUS, 32'hFFFF_FFFD);
    expect_register(REG_STATUS, 32'h3, "STATUS after writing 1 to the read-only bits");
    write_register(REG_STATUS, 32'h2);
    expect_register(REG_STATUS, 32'h1, "STATUS after clearing tag_error");
    if (u_memory.credits != RESPONSE_CREDITS) begin
      fail($sformatf("registers: endpoint holds %0d credits after the dropped response", u_memory.credits));
    end

    // counters: one lane, two lines, kept across a kernel start
    u_memory.latency_min = 30;
    u_memory.latency_max = 30;
    start_kernel(48'h0000_0ABC_0000);
    for (int transfer = 0; transfer < 4; transfer++) begin
      u_source.push(3'd2, run_of(32'h400 + 32'(transfer % 2) * 32'h10 + 32'(transfer / 2) * 8));
    end
    wait_drained(1000, "registers counters");
    wait_cycles(10);
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane == 2) begin
        expect_counters(lane, 30, 2, 32, "one lane's traffic");
      end else begin
        expect_counters(lane, 0, 0, 0, "one lane's traffic, other lane");
      end
    end
    stop_kernel();
    start_kernel(48'h0000_0ABC_0000);
    wait_cycles(20);
    expect_counters(2, 30, 2, 32, "after a kernel start");
    stop_kernel();
    wait_cycles(20);

    // AXI reset alone keeps the counters and tag_error
    u_memory.inject_unknown(7'd5);
    wait_cycles(30);
    assert_axi_reset();
    wait_cycles(20);
    release_axi_reset();
    expect_register(REG_CTRL, 0, "after the AXI reset CTRL");
    expect_register(REG_BASE_LO, 0, "after the AXI reset BASE_LO");
    expect_register(REG_BASE_HI, 0, "after the AXI reset BASE_HI");
    expect_register(REG_STATUS, 32'h3, "after the AXI reset STATUS");
    expect_counters(2, 30, 2, 32, "after the AXI reset");

    // core reset alone keeps the registers and tag_error, AXI works during it, idle reads 0
    write_register(REG_BASE_LO, 32'hCAFE_0040);
    write_register(REG_BASE_HI, 32'h0000_0012);
    write_register(REG_STATUS, 32'h2);
    assert_core_reset();
    wait_cycles(6);
    write_register(REG_BASE_LO, 32'hCAFE_0080);
    expect_register(REG_BASE_LO, 32'hCAFE_0080, "BASE_LO written during the core reset");
    expect_register(REG_STATUS, 32'h0, "STATUS during the core reset");
    u_memory.inject_unknown(7'd99);
    wait_cycles(10);
    expect_register(REG_STATUS, 32'h2, "STATUS during the core reset after a response with an unknown tag");
    release_core_reset();
    wait_cycles(10);
    expect_counters(2, 0, 0, 0, "after the core reset");
    expect_register(REG_BASE_HI, 32'h0000_0012, "after the core reset BASE_HI");
    expect_register(REG_CTRL, 0, "after the core reset CTRL");
    expect_register(REG_ID, ID_VALUE, "after the core reset ID");
    expect_register(REG_STATUS, 32'h3, "after the core reset STATUS");
    write_register(REG_STATUS, 32'h2);
    expect_register(REG_STATUS, 32'h1, "STATUS cleared after the core reset");
    finish_run();
  endtask

  // TEST: POWER-ON RESET
  // The reset is released once in an even and once in an odd clk cycle, so both aclk phases are seen.
  task automatic power_on_in_traffic(int phase);
    longint expected_credit;
    logic [31:0] data;
    u_memory.latency_min = 150;
    u_memory.latency_max = 150;
    rewrite_vector();
    start_kernel(48'h0BAD_0000_0000 + 48'(phase) * 48'h40_0000);
    for (int lane = 0; lane < LANES; lane++) begin
      next_index[lane] = 32'(lane) << 20;
    end
    feed_mode = FEED_SEQUENTIAL;
    wait_cycles(300);
    u_memory.inject_unknown(7'd127);
    wait_cycles(20);
    expect_register(REG_STATUS, 32'h2, "power-on: STATUS while running with a response of an unknown tag");

    // both resets in mid-traffic, the endpoint with them
    $display("INFO power-on reset with %0d reads in flight", u_memory.outstanding_count);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 0;
    aresetn = 0;
    feed_mode = FEED_OFF;
    wait_cycles(12);
    u_checker.indices_forbidden = 1;
    u_memory.credit_log.delete();
    @(posedge clk);
    #(period_ns * 0.4);
    if (cycle % 2 != longint'(phase)) begin
      @(posedge clk);
      #(period_ns * 0.4);
    end
    release_cycle = cycle;
    rst_n = 1;
    aresetn = 1;

    // an AXI read and an index transfer in the first cycle after the reset; idle may still read 0 here
    read_register(REG_STATUS, data);
    if (data[2:1] !== 2'b00) begin
      fail($sformatf("power-on: first STATUS read after the reset gives %h, tag_error or draining set", data));
    end
    wait_cycles(30);
    expect_register(REG_STATUS, 32'h1, "after the power-on reset STATUS");
    if (u_memory.credit_log.size() != RESPONSE_CREDITS) begin
      fail($sformatf("power-on: %0d credits returned after the reset, expected %0d", u_memory.credit_log.size(),
                     RESPONSE_CREDITS));
    end
    foreach (u_memory.credit_log[i]) begin
      expected_credit = release_cycle + 1 + 8 + longint'(i);
      if (u_memory.credit_log[i] != expected_credit) begin
        fail($sformatf("power-on: release in cycle %0d, credit %0d in cycle %0d after the first edge with rst_n high, expected cycle %0d",
                       release_cycle, i, u_memory.credit_log[i] - release_cycle - 1, 8 + i));
      end
    end
    expect_register(REG_CTRL, 0, "after the power-on reset CTRL");
    expect_register(REG_BASE_LO, 0, "after the power-on reset BASE_LO");
    expect_register(REG_BASE_HI, 0, "after the power-on reset BASE_HI");
    expect_register(REG_TAGS, 0, "after the power-on reset TAGS");
    expect_counters(0, 0, 0, 0, "after the power-on reset");
  endtask

  task automatic test_power_on();
    watchdog_limit = 7000;
    power_on_reset();
    wait_cycles(10);
    power_on_in_traffic(0);
    power_on_in_traffic(1);

    // traffic works again
    rewrite_vector();
    start_kernel(48'h0BAD_0000_0000);
    feed_mode = FEED_SEQUENTIAL;
    wait_cycles(800);
    finish_run();
  endtask

  // TEST: PROTOCOL
  // The cases of doc/protocol_models.rst, Testbench cases, one phase each. Every phase starts from a power-on reset
  // with the base at 0, so index i names line i / 16.
  string protocol_case = "";

  function automatic logic [31:0] index_in(int line, int offset);
    return 32'(line) * 32'd16 + 32'(offset % 16);
  endfunction

  function automatic logic [255:0] line_run(int line);
    logic [255:0] data;
    for (int position = 0; position < 8; position++) begin
      data[32 * position +: 32] = index_in(line, 2 * position + line % 2);
    end
    return data;
  endfunction

  function automatic int requests_since(int first, logic [41:0] wanted);
    int count = 0;
    for (int i = first; i < u_memory.request_log.size(); i++) begin
      if (u_memory.request_log[i].line == wanted) begin
        count++;
      end
    end
    return count;
  endfunction

  // Returns between the edge before the given one and the given one, so that a pin set now is first sampled there.
  task automatic wait_before_edge(longint target, string what);
    while (clk || cycle < target) begin
      @(negedge clk);
    end
    if (cycle != target) begin
      fail($sformatf("protocol %s: %s planned for edge %0d, bench reached it only at edge %0d", protocol_case, what,
                     target, cycle));
    end
  endtask

  task automatic core_reset_at(longint first_low);
    wait_before_edge(first_low, "rst_n low");
    rst_n = 0;
  endtask

  // rst_n is held for the eight cycles that doc/interface.rst, Resets, requires.
  task automatic core_release_after(longint first_low);
    if (clk) begin
      @(negedge clk);
    end
    if (cycle < first_low + 8) begin
      wait_before_edge(first_low + 8, "rst_n high");
    end
    release_cycle = cycle;
    rst_n = 1;
  endtask

  task automatic wait_requests(longint target, int limit, string what);
    int waited = 0;
    while (u_memory.requests < target && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (u_memory.requests < target) begin
      fail($sformatf("protocol %s: %s: %0d of %0d reads taken at noc_req after %0d cycles", protocol_case, what,
                     u_memory.requests, target, limit));
    end
  endtask

  task automatic wait_responses(longint target, int limit, string what);
    int waited = 0;
    while (u_memory.responses < target && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (u_memory.responses < target) begin
      fail($sformatf("protocol %s: %s: %0d of %0d responses sent after %0d cycles", protocol_case, what,
                     u_memory.responses, target, limit));
    end
  endtask

  task automatic wait_request_shown(int limit, string what);
    int waited = 0;
    @(posedge clk);
    while (!noc_req_valid && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!noc_req_valid) begin
      fail($sformatf("protocol %s: %s: noc_req_valid still low after %0d cycles", protocol_case, what, limit));
    end
  endtask

  task automatic expect_tags(int outstanding, int draining, string what);
    logic [31:0] data;
    read_register(REG_TAGS, data);
    if (int'(data[7:0]) != outstanding || int'(data[15:8]) != draining) begin
      fail($sformatf("protocol %s: %s: TAGS reads %0d outstanding and %0d draining, expected %0d and %0d",
                     protocol_case, what, data[7:0], data[15:8], outstanding, draining));
    end
  endtask

  task automatic expect_draining_bit(bit draining, string what);
    logic [31:0] data;
    read_register(REG_STATUS, data);
    if (data[STATUS_DRAINING] !== draining) begin
      fail($sformatf("protocol %s: %s: STATUS reads %h, draining expected %0d", protocol_case, what, data, draining));
    end
  endtask

  task automatic protocol_start(string name);
    protocol_case = name;
    $display("INFO protocol %s: from cycle %0d", name, cycle);
    u_memory.ready_percent = 100;
    u_memory.latency_min = 20;
    u_memory.latency_max = 20;
    power_on_reset();
    wait_cycles(4);
    rewrite_vector();
    start_kernel(48'd0);
  endtask

  task automatic protocol_end();
    logic [31:0] data;
    u_memory.ready_percent = 100;
    wait_drained(3000, $sformatf("protocol %s", protocol_case));
    wait_memory_quiet(3000, $sformatf("protocol %s", protocol_case));
    wait_cycles(20);
    read_register(REG_STATUS, data);
    if (data[STATUS_TAG_ERROR] !== 1'b0 || data[STATUS_DRAINING] !== 1'b0) begin
      fail($sformatf("protocol %s: STATUS reads %h at the end, tag_error or draining set", protocol_case, data));
    end
    expect_tags(0, 0, "end");
    if (u_memory.credits + u_memory.credits_in_transit.size() != RESPONSE_CREDITS) begin
      fail($sformatf("protocol %s: endpoint holds %0d response credits at the end, expected %0d", protocol_case,
                     u_memory.credits + u_memory.credits_in_transit.size(), RESPONSE_CREDITS));
    end
  endtask

  // miss queue full (no_miss_queue_stall)
  task automatic protocol_miss_queue_full();
    int first;
    longint delivered_before;
    logic [31:0] stalls;
    protocol_start("miss queue full");
    first = u_memory.request_log.size();
    delivered_before = u_checker.delivered[0];
    u_memory.ready_percent = 0;
    for (int transfer = 0; transfer < 2; transfer++) begin
      logic [255:0] data;
      for (int position = 0; position < 8; position++) begin
        data[32 * position +: 32] = index_in(transfer * 8 + position, 0);
      end
      u_source.push(3'd0, data);
    end
    wait_cycles(200);
    u_memory.latency_min = 20;
    u_memory.latency_max = 20;
    u_memory.ready_percent = 100;
    wait_drained(1000, "protocol miss queue full");
    wait_memory_quiet(500, "protocol miss queue full");
    wait_cycles(10);
    if (u_memory.request_log.size() - first != 16) begin
      fail($sformatf("protocol %s: %0d reads at noc_req for 16 lines", protocol_case,
                     u_memory.request_log.size() - first));
    end
    for (int line = 0; line < 16; line++) begin
      if (requests_since(first, 42'(line)) != 1) begin
        fail($sformatf("protocol %s: line %0d read %0d times, expected once", protocol_case, line,
                       requests_since(first, 42'(line))));
      end
    end
    if (u_checker.delivered[0] - delivered_before != 16) begin
      fail($sformatf("protocol %s: lane 0 delivered %0d elements, expected 16", protocol_case,
                     u_checker.delivered[0] - delivered_before));
    end
    expect_register(reg_misses(0), 16, "protocol miss queue full MISSES_0");
    read_register(reg_stalls(0), stalls);
    if (stalls == 0) begin
      fail($sformatf("protocol %s: STALLS_0 reads 0 with the miss queue full", protocol_case));
    end
    $display("INFO protocol %s: STALLS_0 reads %0d", protocol_case, stalls);
    protocol_end();
  endtask

  // pending queue full (pending_check_ignores_update)
  task automatic protocol_pending_queue_full();
    int first;
    longint transfers_before;
    longint delivered_before;
    longint taken_early;
    longint taken;
    protocol_start("pending queue full");
    first = u_memory.request_log.size();
    transfers_before = u_checker.transfers;
    delivered_before = u_checker.delivered[0];
    u_memory.latency_min = 2000;
    u_memory.latency_max = 2000;
    for (int transfer = 0; transfer < 70; transfer++) begin
      logic [255:0] data;
      for (int position = 0; position < 8; position++) begin
        data[32 * position +: 32] = index_in(0, 7 * (transfer * 8 + position));
      end
      u_source.push(3'd0, data);
    end
    wait_cycles(1400);
    taken_early = u_checker.transfers - transfers_before;
    wait_cycles(400);
    taken = u_checker.transfers - transfers_before;
    $display("INFO protocol %s: lane 0 took %0d of 70 transfers while the response was held", protocol_case, taken);
    if (taken != taken_early) begin
      fail($sformatf("protocol %s: idx_ready still taking transfers after 1400 cycles (%0d, then %0d)",
                     protocol_case, taken_early, taken));
    end
    if (taken < 64) begin
      fail($sformatf("protocol %s: lane 0 took only %0d transfers with its line held, fewer than its 512-entry pending queue",
                     protocol_case, taken));
    end

    // The 70 transfers reach the limit exactly, so the stop shows at idx_ready.
    @(posedge clk);
    if (idx_ready) begin
      fail($sformatf("protocol %s: idx_ready high with %0d indices of lane 0 held behind one line", protocol_case,
                     8 * taken));
    end
    if (u_checker.delivered[0] != delivered_before) begin
      fail($sformatf("protocol %s: %0d elements delivered before the line's response", protocol_case,
                     u_checker.delivered[0] - delivered_before));
    end
    wait_drained(2000, "protocol pending queue full");
    wait_memory_quiet(500, "protocol pending queue full");
    wait_cycles(10);
    if (u_memory.request_log.size() - first != 1) begin
      fail($sformatf("protocol %s: %0d reads at noc_req, expected one", protocol_case,
                     u_memory.request_log.size() - first));
    end
    if (u_checker.delivered[0] - delivered_before != 560) begin
      fail($sformatf("protocol %s: lane 0 delivered %0d elements, expected 560", protocol_case,
                     u_checker.delivered[0] - delivered_before));
    end
    expect_counters(0, 559, 1, 560, "protocol pending queue full");
    protocol_end();
  endtask

  // fill against a bank read (no_fill_priority)
  task automatic protocol_fill_priority();
    int mark;
    longint delivered_before;
    longint element_cycles [$];
    longint response_cycle;
    longint fill_cycle;
    longint now;
    int waited;
    int empty;
    logic [255:0] data;
    protocol_start("fill against a bank read");
    u_memory.latency_min = 10;
    u_memory.latency_max = 10;
    mark = u_memory.response_log.size();
    delivered_before = u_checker.delivered[0];
    for (int position = 0; position < 8; position++) begin
      data[32 * position +: 32] = index_in(0, 2 * position);
    end
    u_source.push(3'd0, data);
    data[31:0] = index_in(1, 0);
    u_source.push(3'd0, data);
    data[31:0] = index_in(0, 0);
    repeat (6) u_source.push(3'd0, data);
    waited = 0;
    while (u_checker.delivered[0] - delivered_before < 64 && waited < 1000) begin
      longint seen;
      seen = u_checker.delivered[0];
      @(posedge clk);
      now = cycle;
      #(period_ns * 0.3);
      if (u_checker.delivered[0] != seen) begin
        element_cycles.push_back(now);
      end
      waited++;
    end
    response_cycle = -1;
    fill_cycle = -1;
    for (int i = mark; i < u_memory.response_log.size(); i++) begin
      if (u_memory.response_log[i].line == 42'd0) begin
        response_cycle = u_memory.response_log[i].cycle;
      end
      if (u_memory.response_log[i].line == 42'd1) begin
        fill_cycle = u_memory.response_log[i].cycle;
      end
    end
    if (element_cycles.size() != 64 || response_cycle < 0) begin
      fail($sformatf("protocol %s: lane 0 delivered %0d of 64 elements", protocol_case, element_cycles.size()));
    end else begin
      // Without contention the first element is at the pins six cycles after its line's response.
      empty = int'(element_cycles[$] - (response_cycle + 6) + 1) - 64;
      $display("INFO protocol %s: responses of lines 0 and 1 in cycles %0d and %0d, elements in cycles %0d to %0d, %0d cycles without an element",
               protocol_case, response_cycle, fill_cycle, element_cycles[0], element_cycles[$], empty);
      if (empty != 1) begin
        fail($sformatf("protocol %s: elem_valid[0] low in %0d cycles between cycle %0d and the last element, expected one for the fill of line 1",
                       protocol_case, empty, response_cycle + 6));
      end
    end
    protocol_end();
  endtask

  // fill at a core reset (fill_kept_on_core_reset)
  task automatic protocol_fill_at_core_reset();
    protocol_start("fill at a core reset");
    u_memory.latency_min = 40;
    u_memory.latency_max = 40;
    for (int offset = -4; offset <= 4; offset++) begin
      longint requests_before;
      longint responses_before;
      int credits_before;
      longint response_cycle;
      logic [6:0] tag;
      requests_before = u_memory.requests;
      responses_before = u_memory.responses;
      credits_before = u_memory.credit_log.size();
      u_source.push(3'd0, line_run(100 + offset));
      wait_requests(requests_before + 1, 200, $sformatf("read before the reset at %0d", offset));
      tag = u_memory.request_log[$].tag;
      response_cycle = u_memory.due[tag];
      core_reset_at(response_cycle + longint'(offset));
      core_release_after(response_cycle + longint'(offset));
      wait_responses(responses_before + 1, 200, $sformatf("response with the reset at %0d", offset));
      if (u_memory.response_log[$].cycle != response_cycle) begin
        fail($sformatf("protocol %s: response seen in cycle %0d, planned for cycle %0d", protocol_case,
                       u_memory.response_log[$].cycle, response_cycle));
      end
      wait_cycles(RESET_EXIT_CYCLES + 4);
      if (u_memory.credit_log.size() - credits_before != 1) begin
        fail($sformatf("protocol %s: rst_n low from cycle %0d, response in cycle %0d: %0d noc_rsp_credit pulses, expected one",
                       protocol_case, response_cycle + longint'(offset), response_cycle,
                       u_memory.credit_log.size() - credits_before));
      end
      expect_tags(0, 0, $sformatf("rst_n low %0d cycles from the response", offset));
      u_source.push(3'd0, line_run(120 + offset));
      wait_drained(500, $sformatf("protocol fill at a core reset, first read after the reset at %0d", offset));
      wait_memory_quiet(200, "protocol fill at a core reset");
      if (u_memory.requests - requests_before != 2) begin
        fail($sformatf("protocol %s: %0d reads for the read before and the read after the reset", protocol_case,
                       u_memory.requests - requests_before));
      end
    end
    protocol_end();
  endtask

  // request held at a core reset (issued_tag_drained)
  task automatic protocol_request_held();
    longint requests_before;
    longint first_low;
    logic [255:0] data;
    protocol_start("request held at a core reset");
    u_memory.ready_percent = 0;
    for (int repeat_number = 0; repeat_number < 130; repeat_number++) begin
      u_source.push(3'd0, line_run(200 + repeat_number));
      wait_request_shown(200, $sformatf("reset %0d", repeat_number));
      first_low = cycle + 1;
      core_reset_at(first_low);
      core_release_after(first_low);

      // Read once the reset has taken effect, so that a tag it moved to the drain vector is counted.
      wait_cycles(RESET_EXIT_CYCLES);
      expect_tags(0, 0, $sformatf("reset %0d with a request held", repeat_number));
      expect_draining_bit(0, $sformatf("reset %0d with a request held", repeat_number));
    end
    u_memory.latency_min = 20;
    u_memory.latency_max = 20;
    u_memory.ready_percent = 100;
    requests_before = u_memory.requests;
    for (int transfer = 0; transfer < 2; transfer++) begin
      for (int position = 0; position < 8; position++) begin
        data[32 * position +: 32] = index_in(400 + transfer * 8 + position, position);
      end
      u_source.push(3'd0, data);
    end
    wait_drained(1000, "protocol request held, 16 misses");
    wait_memory_quiet(500, "protocol request held, 16 misses");
    if (u_memory.requests - requests_before != 16) begin
      fail($sformatf("protocol %s: %0d reads for 16 misses after 130 resets", protocol_case,
                     u_memory.requests - requests_before));
    end
    protocol_end();
  endtask

  // request accepted on the reset edge (issued_tag_drained)
  task automatic protocol_accept_at_reset();
    longint first_low;
    longint last_valid;
    int delay;
    int accepted_count;
    protocol_start("request accepted on the reset edge");
    u_memory.latency_min = 60;
    u_memory.latency_max = 60;

    // the edge at which the reset empties the request register, seen at noc_req_valid
    u_memory.ready_percent = 0;
    u_source.push(3'd0, line_run(500));
    wait_request_shown(200, "calibration");
    first_low = cycle + 2;
    core_reset_at(first_low);
    last_valid = -1;
    while (last_valid < 0 && cycle < first_low + 10) begin
      @(posedge clk);
      if (!noc_req_valid) begin
        last_valid = cycle - 1;
      end
    end
    core_release_after(first_low);
    if (last_valid < first_low) begin
      fail($sformatf("protocol %s: noc_req_valid low at edge %0d with rst_n first low at edge %0d", protocol_case,
                     last_valid + 1, first_low));
      return;
    end
    delay = int'(last_valid - first_low);
    $display("INFO protocol %s: rst_n first low at edge %0d, request register emptied at edge %0d", protocol_case,
             first_low, last_valid);
    wait_cycles(RESET_EXIT_CYCLES);

    accepted_count = 0;
    for (int offset = -2; offset <= 2; offset++) begin
      longint requests_before;
      longint responses_before;
      int credits_before;
      longint ready_edge;
      bit accepted;
      u_memory.ready_percent = 0;
      requests_before = u_memory.requests;
      responses_before = u_memory.responses;
      credits_before = u_memory.credit_log.size();
      u_source.push(3'd0, line_run(510 + offset));
      wait_request_shown(200, $sformatf("ready at %0d", offset));
      first_low = cycle + 5;
      ready_edge = first_low + longint'(delay) + longint'(offset);

      // noc_req_ready is driven at the edge before the one that samples it
      if (ready_edge - 1 <= first_low) begin
        wait_before_edge(ready_edge - 1, "noc_req_ready high");
        u_memory.ready_percent = 100;
        core_reset_at(first_low);
      end else begin
        core_reset_at(first_low);
        wait_before_edge(ready_edge - 1, "noc_req_ready high");
        u_memory.ready_percent = 100;
      end
      core_release_after(first_low);
      accepted = u_memory.requests != requests_before;
      accepted_count += accepted;
      $display("INFO protocol %s: noc_req_ready from edge %0d (%0d from the reset edge), request %0s", protocol_case,
               ready_edge, offset, accepted ? "taken" : "withdrawn");
      if (accepted && u_memory.request_log[$].cycle != ready_edge) begin
        fail($sformatf("protocol %s: request taken at edge %0d, noc_req_ready high from edge %0d", protocol_case,
                       u_memory.request_log[$].cycle, ready_edge));
      end
      expect_tags(0, accepted ? 1 : 0, $sformatf("ready at %0d from the reset edge, after the reset", offset));
      if (accepted) begin
        expect_draining_bit(1, $sformatf("ready at %0d, before the response", offset));
        wait_responses(responses_before + 1, 200, $sformatf("ready at %0d", offset));
        wait_cycles(CREDIT_RETURN_CYCLES + 4);
      end
      expect_tags(0, 0, $sformatf("ready at %0d from the reset edge, at the end", offset));
      expect_draining_bit(0, $sformatf("ready at %0d, at the end", offset));
      if (u_memory.credit_log.size() - credits_before != (accepted ? 1 : 0)) begin
        fail($sformatf("protocol %s: ready at %0d: %0d noc_rsp_credit pulses for %0d responses", protocol_case, offset,
                       u_memory.credit_log.size() - credits_before, accepted ? 1 : 0));
      end
    end
    if (accepted_count == 0 || accepted_count == 5) begin
      fail($sformatf("protocol %s: the sweep of noc_req_ready took %0d of 5 requests, so it missed the reset edge",
                     protocol_case, accepted_count));
    end
    protocol_end();
  endtask

  // reads outstanding at a core reset (drain_cleared)
  task automatic protocol_reads_at_reset();
    int first;
    int first_new;
    longint responses_before;
    longint first_low;
    logic [6:0] old_tags [$];
    int latencies [3];
    logic [255:0] data;
    protocol_start("reads outstanding at a core reset");
    latencies = '{200, 215, 260};
    first = u_memory.request_log.size();
    responses_before = u_memory.responses;
    for (int read_number = 0; read_number < 3; read_number++) begin
      u_memory.latency_min = latencies[read_number];
      u_memory.latency_max = latencies[read_number];
      u_source.push(3'd0, line_run(600 + read_number));
      wait_requests(u_memory.requests + 1, 200, $sformatf("old read %0d", read_number));
      old_tags.push_back(u_memory.request_log[$].tag);
    end
    first_low = cycle + 2;
    core_reset_at(first_low);
    core_release_after(first_low);
    wait_cycles(RESET_EXIT_CYCLES);
    expect_tags(0, 3, "after the reset");

    // new misses issued before the old reads are answered, and answered after them
    u_memory.latency_min = 300;
    u_memory.latency_max = 300;
    first_new = u_memory.request_log.size();
    for (int position = 0; position < 8; position++) begin
      data[32 * position +: 32] = index_in(610 + position / 3, position);
    end
    u_source.push(3'd0, data);
    wait_requests(u_memory.requests + 3, 200, "new reads");
    if (u_memory.responses != responses_before) begin
      fail($sformatf("protocol %s: an old read was answered before the new requests were issued", protocol_case));
    end
    for (int i = first_new; i < u_memory.request_log.size(); i++) begin
      foreach (old_tags[j]) begin
        if (u_memory.request_log[i].tag == old_tags[j]) begin
          fail($sformatf("protocol %s: new request in cycle %0d takes tag %0d, still draining", protocol_case,
                         u_memory.request_log[i].cycle, old_tags[j]));
        end
      end
    end
    wait_responses(responses_before + 2, 400, "first two old reads");
    wait_cycles(4);
    expect_draining_bit(1, "one old read left");
    wait_responses(responses_before + 3, 200, "last old read");
    if (u_memory.responses != responses_before + 3 || u_memory.response_log[$].tag != old_tags[2]) begin
      fail($sformatf("protocol %s: third response is not the last old read", protocol_case));
    end
    wait_cycles(CREDIT_RETURN_CYCLES + 2);
    expect_draining_bit(0, "after the last old read");
    expect_tags(3, 0, "after the last old read");
    protocol_end();
  endtask

  // credits across a core reset (initial_credits_on_core_reset)
  task automatic protocol_credits_at_reset();
    int mark;
    int waited;
    longint first_credit;
    longint power_on_release;
    longint first_low;
    protocol_case = "credits across a core reset";
    $display("INFO protocol %s: from cycle %0d", protocol_case, cycle);
    mark = u_memory.credit_log.size();
    power_on_reset();
    power_on_release = release_cycle;
    waited = 0;
    while (u_memory.credit_log.size() == mark && waited < 40) begin
      @(posedge clk);
      waited++;
    end
    if (u_memory.credit_log.size() == mark) begin
      fail($sformatf("protocol %s: no noc_rsp_credit within 40 cycles of the power-on reset", protocol_case));
      return;
    end
    first_credit = u_memory.credit_log[mark];
    core_reset_at(first_credit + 2);
    core_release_after(first_credit + 2);
    wait_cycles(40);
    first_low = cycle + 1;
    core_reset_at(first_low);
    core_release_after(first_low);
    wait_cycles(40);
    if (u_memory.credit_log.size() - mark != RESPONSE_CREDITS) begin
      fail($sformatf("protocol %s: %0d noc_rsp_credit pulses after the power-on reset and two core resets, expected %0d",
                     protocol_case, u_memory.credit_log.size() - mark, RESPONSE_CREDITS));
    end else begin
      for (int i = 0; i < RESPONSE_CREDITS; i++) begin
        if (u_memory.credit_log[mark + i] != power_on_release + 9 + longint'(i)) begin
          fail($sformatf("protocol %s: credit %0d in cycle %0d after the power-on reset, expected cycle %0d",
                         protocol_case, i, u_memory.credit_log[mark + i] - power_on_release - 1, 8 + i));
        end
      end
    end
    start_kernel(48'd0);
    u_source.push(3'd0, line_run(700));
    protocol_end();
  endtask

  // kernel restart on a rewritten vector (kernel_keeps_lines)
  task automatic protocol_kernel_restart();
    longint requests_before;
    protocol_start("kernel restart on a rewritten vector");
    u_memory.latency_min = 30;
    u_memory.latency_max = 30;
    for (int kernel = 0; kernel < 2; kernel++) begin
      requests_before = u_memory.requests;
      for (int transfer = 0; transfer < 6; transfer++) begin
        u_source.push(3'd0, run_of(32'(transfer) * 8));
      end
      wait_drained(1000, "protocol kernel restart");
      wait_memory_quiet(500, "protocol kernel restart");
      if (u_memory.requests - requests_before != 3) begin
        fail($sformatf("protocol %s: kernel %0d read %0d lines, expected lines 0 to 2", protocol_case, kernel,
                       u_memory.requests - requests_before));
      end
      if (kernel == 0) begin
        stop_kernel();
        rewrite_vector();
        start_kernel(48'd0);
      end
    end
    protocol_end();
  endtask

  task automatic test_protocol();
    watchdog_limit = 16000;
    power_on_reset();
    wait_cycles(10);
    protocol_miss_queue_full();
    protocol_pending_queue_full();
    protocol_fill_priority();
    protocol_fill_at_core_reset();
    protocol_request_held();
    protocol_accept_at_reset();
    protocol_reads_at_reset();
    protocol_credits_at_reset();
    protocol_kernel_restart();
    finish_run();
  endtask

  // RUN SELECTION
  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      next_index[lane] = 0;
      region_start[lane] = 0;
    end
    case (test_name)
      "workload":   test_workload();
      "resident":   test_resident();
      "latency":    test_latency();
      "random":     test_random();
      "exhaust":    test_exhaust();
      "core_reset": test_core_reset();
      "axi_reset":  test_axi_reset();
      "kernels":    test_kernels();
      "registers":  test_registers();
      "power_on":   test_power_on();
      "protocol":   test_protocol();
      default: begin
        $display("ERROR unknown test %s", test_name);
        $display("BENCH FAIL");
        $finish;
      end
    endcase
  end

endmodule
