`timescale 1ns/1ps

module mipg_tb;

  // Clocks and resets
  real         clk_period = 0.68;
  real         hclk_period = 1.25;
  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b0;
  bit          clocks_on = 1'b0;

  string       test_name = "workload";
  int          seed = 1;
  int          errors = 0;
  longint      clk_cycles = 0;
  longint      cycle_limit = 60000;
  bit          finished = 1'b0;
  bit          verbose = 1'b0;

  always begin
    if (clocks_on) begin
      #(clk_period / 2.0) clk = ~clk;
    end else begin
      #0.1;
    end
  end

  // A test may stretch one hclk phase by hclk_shift to move hclk against clk
  real         hclk_shift = 0.0;
  real         hclk_stretch = 0.0;

  always begin
    if (clocks_on) begin
      hclk_stretch = hclk_shift;
      hclk_shift = 0.0;
      #(hclk_period / 2.0 + hclk_stretch) hclk = ~hclk;
    end else begin
      #0.1;
    end
  end

  // Design ports
  wire         mem_rd_req_valid;
  wire         mem_rd_req_ready;
  wire [34:0]  mem_rd_req_addr0;
  wire [34:0]  mem_rd_req_addr1;
  wire [1:0]   mem_rd_req_mask;
  wire         mem_rd_rsp_valid;
  wire         mem_rd_rsp_ready;
  wire [511:0] mem_rd_rsp_data;
  wire         mem_wr0_valid;
  wire         mem_wr0_ready;
  wire [34:0]  mem_wr0_addr;
  wire [255:0] mem_wr0_data;
  wire         mem_wr1_valid;
  wire         mem_wr1_ready;
  wire [34:0]  mem_wr1_addr;
  wire [255:0] mem_wr1_data;
  wire         pt_in_valid;
  wire [511:0] pt_in_data;
  wire [23:0]  pt_in_side;
  wire         pt_out_valid;
  wire [511:0] pt_out_data;
  wire [23:0]  pt_out_side;
  wire         hresetn;
  wire         ahb_hsel;
  wire [7:0]   ahb_haddr;
  wire [1:0]   ahb_htrans;
  wire         ahb_hwrite;
  wire [2:0]   ahb_hsize;
  wire [31:0]  ahb_hwdata;
  wire         ahb_hready;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire [31:0]  ahb_hrdata;
  wire         irq;
  wire         scan_en = 1'b0;
  wire [15:0]  scan_in = 16'h0;
  wire [15:0]  scan_out;

  mipg dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .mem_rd_req_valid (mem_rd_req_valid),
    .mem_rd_req_ready (mem_rd_req_ready),
    .mem_rd_req_addr0 (mem_rd_req_addr0),
    .mem_rd_req_addr1 (mem_rd_req_addr1),
    .mem_rd_req_mask  (mem_rd_req_mask),
    .mem_rd_rsp_valid (mem_rd_rsp_valid),
    .mem_rd_rsp_ready (mem_rd_rsp_ready),
    .mem_rd_rsp_data  (mem_rd_rsp_data),
    .mem_wr0_valid    (mem_wr0_valid),
    .mem_wr0_ready    (mem_wr0_ready),
    .mem_wr0_addr     (mem_wr0_addr),
    .mem_wr0_data     (mem_wr0_data),
    .mem_wr1_valid    (mem_wr1_valid),
    .mem_wr1_ready    (mem_wr1_ready),
    .mem_wr1_addr     (mem_wr1_addr),
    .mem_wr1_data     (mem_wr1_data),
    .pt_in_valid      (pt_in_valid),
    .pt_in_data       (pt_in_data),
    .pt_in_side       (pt_in_side),
    .pt_out_valid     (pt_out_valid),
    .pt_out_data      (pt_out_data),
    .pt_out_side      (pt_out_side),
    .hclk             (hclk),
    .hresetn          (hresetn),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_hrdata       (ahb_hrdata),
    .irq              (irq),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  mipg_tb_mem u_mem (
    .clk          (clk),
    .rst_n        (rst_n),
    .rd_req_valid (mem_rd_req_valid),
    .rd_req_ready (mem_rd_req_ready),
    .rd_req_addr0 (mem_rd_req_addr0),
    .rd_req_addr1 (mem_rd_req_addr1),
    .rd_req_mask  (mem_rd_req_mask),
    .rd_rsp_valid (mem_rd_rsp_valid),
    .rd_rsp_ready (mem_rd_rsp_ready),
    .rd_rsp_data  (mem_rd_rsp_data),
    .wr0_valid    (mem_wr0_valid),
    .wr0_ready    (mem_wr0_ready),
    .wr0_addr     (mem_wr0_addr),
    .wr0_data     (mem_wr0_data),
    .wr1_valid    (mem_wr1_valid),
    .wr1_ready    (mem_wr1_ready),
    .wr1_addr     (mem_wr1_addr),
    .wr1_data     (mem_wr1_data)
  );

  mipg_tb_ahb u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .hrdata    (ahb_hrdata),
    .irq       (irq)
  );

  mipg_tb_pt u_pt (
    .clk       (clk),
    .in_valid  (pt_in_valid),
    .in_data   (pt_in_data),
    .in_side   (pt_in_side),
    .out_valid (pt_out_valid),
    .out_data  (pt_out_data),
    .out_side  (pt_out_side)
  );

  // Register offsets
  localparam logic [7:0] CTRL       = 8'h00;
  localparam logic [7:0] STATUS     = 8'h04;
  localparam logic [7:0] IRQ_STATUS = 8'h08;
  localparam logic [7:0] IRQ_ENABLE = 8'h0C;
  localparam logic [7:0] SIZE       = 8'h10;
  localparam logic [7:0] ID         = 8'h14;
  localparam logic [7:0] PARAM      = 8'h18;

  localparam logic [31:0] BUSY        = 32'h0000_0001;
  localparam logic [31:0] CORE_RESET  = 32'h0000_0002;
  localparam logic [31:0] ERR_DECODE  = 32'h0000_0100;
  localparam logic [31:0] ERR_START   = 32'h0000_0200;
  localparam logic [31:0] ERR_CONFIG  = 32'h0000_0400;
  localparam logic [31:0] ERR_ALL     = 32'h0000_0700;

  int          lanes = 0;
  int          target_interval = 0;
  int          jobs_done = 0;
  bit          job_running = 1'b0;

  function automatic void report(string message);
    errors = errors + 1;
    if (errors <= 20) begin
      $display("ERROR at %0.3f ns (clk cycle %0d), test %s: %s", $realtime, clk_cycles, test_name, message);
    end
  endfunction

  function automatic int error_total();
    return errors + u_mem.errors + u_ahb.errors + u_pt.errors;
  endfunction

  task automatic finish_bench();
    if (!finished) begin
      finished = 1'b1;
      $display("summary: %0d jobs finished, %0d pass-through beats, %0d clk cycles, errors: test %0d memory %0d AHB %0d pass-through %0d",
               jobs_done, u_pt.beats, clk_cycles, errors, u_mem.errors, u_ahb.errors, u_pt.errors);
      if (error_total() == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL (%0d errors)", error_total());
      end
      $finish;
    end
  endtask

  // Watchdog and error limit
  always @(posedge clk) begin
    clk_cycles = clk_cycles + 1;
    if (clk_cycles > cycle_limit) begin
      report($sformatf("watchdog: test not finished after %0d clk cycles, case %s: %0d of %0d output sectors written, %0d of %0d source sectors read",
                       cycle_limit, u_mem.case_name, u_mem.writes_taken, u_mem.expected_count,
                       u_mem.reads_taken, u_mem.source_count));
      finish_bench();
    end
    if (error_total() >= 30) begin
      $display("too many errors, stopping");
      finish_bench();
    end
  end

  // A job may raise DONE from the edge that takes its last sector. We follow
  // all_written itself rather than sample it on the next edge, because a core
  // reset step that starts on that same edge clears job_running first.
  always @(posedge u_mem.all_written) begin
    if (job_running) begin
      u_ahb.job_active = 1'b0;
      u_ahb.done_possible = 1'b1;
      u_ahb.decode_error_possible = 1'b1;
    end
  end

  // Read-request silence while source sectors are unread, watched in the lone_sectors run
  localparam int SILENCE_LIMIT = 2000;
  bit          silence_watch = 1'b0;
  longint      silence_cycles = 0;
  longint      silence_longest = 0;

  always @(posedge clk) begin
    if (silence_watch && job_running && !u_mem.all_written && mem_rd_req_valid !== 1'b1 &&
        u_mem.reads_taken < u_mem.source_count - u_mem.skipped_count) begin
      silence_cycles = silence_cycles + 1;
      if (silence_cycles > silence_longest) begin
        silence_longest = silence_cycles;
      end
      if (silence_cycles > SILENCE_LIMIT) begin
        report($sformatf("read path hung: no read request offered for %0d cycles, case %s: %0d of %0d source sectors read, %0d of %0d output sectors written",
                         SILENCE_LIMIT, u_mem.case_name, u_mem.reads_taken, u_mem.source_count - u_mem.skipped_count,
                         u_mem.writes_taken, u_mem.expected_count));
        finish_bench();
      end
    end else begin
      silence_cycles = 0;
    end
  end

  // Register access
  task automatic read_reg(logic [7:0] address, output logic [31:0] data);
    u_ahb.read(address, data);
  endtask

  task automatic write_reg(logic [7:0] address, logic [31:0] data);
    u_ahb.write(address, data);
  endtask

  task automatic expect_reg(logic [7:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    u_ahb.read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      report($sformatf("%s: register %h read %h, expected %h (mask %h)", what, address, data, expected, mask));
    end
  endtask

  task automatic expect_irq(logic expected, string what);
    u_ahb.idle_cycles(3);
    if (irq !== expected) begin
      report($sformatf("%s: irq %b, expected %b", what, irq, expected));
    end
  endtask

  task automatic wait_clk(int count);
    repeat (count) @(posedge clk);
  endtask

  // Core reset, asserted between edges and held for whole cycles
  task automatic core_reset_assert();
    @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b0;
    if (job_running) begin
      job_running = 1'b0;
      u_ahb.job_active = 1'b0;
      u_ahb.decode_error_possible = 1'b1;
    end
    u_mem.job_close();
  endtask

  task automatic core_reset_release();
    @(posedge clk);
    #(clk_period * 0.6);
    rst_n = 1'b1;
  endtask

  task automatic core_reset_pulse(int cycles);
    core_reset_assert();
    wait_clk(cycles);
    core_reset_release();
  endtask

  // Poll STATUS until CORE_RESET is 0
  task automatic wait_core_out_of_reset(output logic [31:0] status);
    int polls = 0;
    do begin
      read_reg(STATUS, status);
      polls = polls + 1;
    end while (status[1] && polls < 200);
    if (status[1]) begin
      report("STATUS.CORE_RESET still 1 long after rst_n rose");
    end
  endtask

  // Case and job steps
  task automatic load(string name);
    if (!u_mem.load_case(name)) begin
      report($sformatf("case %s is missing, the test cannot run", name));
      finish_bench();
    end
  endtask

  task automatic program_case();
    u_ahb.config_writable = 1'b1;
    for (int i = 0; i < u_mem.register_writes; i++) begin
      write_reg(8'(u_mem.job_words[1 + 2 * i]), u_mem.job_words[2 + 2 * i]);
    end
  endtask

  task automatic check_config();
    logic [31:0] data;
    read_reg(SIZE, data);
    for (int address = 'h20; address <= 'h5C; address += 4) begin
      read_reg(8'(address), data);
    end
  endtask

  // START, then STATUS in the next cycle, since BUSY is set in the write's data phase
  task automatic start_job();
    int read_id;
    logic [31:0] status;
    u_mem.job_begin();
    job_running = 1'b1;
    u_ahb.config_writable = 1'b0;
    u_ahb.job_active = 1'b1;
    u_ahb.decode_error_possible = 1'b0;
    void'(u_ahb.push(1'b0, 2'd2, 1'b1, CTRL, 3'd2, 32'h1, 0, 0));
    read_id = u_ahb.push(1'b0, 2'd2, 1'b0, STATUS, 3'd2, 32'h0, 0, 0);
    u_ahb.wait_for(read_id);
    status = u_ahb.result_data[read_id % u_ahb.QUEUE];
    if (!status[0]) begin
      report($sformatf("STATUS %h right after START: BUSY not set", status));
    end
  endtask

  // Wait for BUSY to fall, and for irq first where it is enabled
  task automatic wait_job(int max_cycles, bit use_irq);
    logic [31:0] status;
    longint start = clk_cycles;
    if (use_irq) begin
      while (irq !== 1'b1 && clk_cycles - start < max_cycles) begin
        @(posedge hclk);
      end
    end
    do begin
      u_ahb.idle_cycles(16);
      read_reg(STATUS, status);
    end while (status[0] && clk_cycles - start < max_cycles);
    if (status[0]) begin
      report($sformatf("job on case %s not finished after %0d clk cycles: %0d of %0d output sectors written, %0d of %0d source sectors read",
                       u_mem.case_name, max_cycles, u_mem.writes_taken, u_mem.expected_count,
                       u_mem.reads_taken, u_mem.source_count));
      finish_bench();
    end else if (!u_mem.all_written) begin
      report($sformatf("BUSY fell with %0d of %0d output sectors written", u_mem.writes_taken, u_mem.expected_count));
    end
    job_running = 1'b0;
    u_ahb.job_active = 1'b0;
    u_ahb.config_writable = 1'b1;
  endtask

  // Memory, flags and interrupt after a job, then clear the flags
  task automatic check_job(bit expect_done, logic [31:0] extra_flags);
    logic [31:0] expected_status = extra_flags;
    int status_id;
    int irq_id;
    if (u_mem.expected_decode_error != 0 && expect_done) begin
      expected_status = expected_status | ERR_DECODE;
    end
    if (!u_mem.job_complete(1'b1)) begin
      report($sformatf("job on case %s incomplete", u_mem.case_name));
    end
    expect_reg(STATUS, expected_status, 32'hFFFF_FFFF, "STATUS after the job");
    expect_reg(IRQ_STATUS, {31'h0, expect_done}, 32'hFFFF_FFFF, "IRQ_STATUS after the job");
    expect_irq(expect_done & u_ahb.shadow_enable, "irq after the job");

    // Each clear is read back in the next cycle
    void'(u_ahb.push(1'b0, 2'd2, 1'b1, STATUS, 3'd2, ERR_ALL, 0, 0));
    status_id = u_ahb.push(1'b0, 2'd2, 1'b0, STATUS, 3'd2, 32'h0, 0, 0);
    void'(u_ahb.push(1'b0, 2'd2, 1'b1, IRQ_STATUS, 3'd2, 32'h1, 0, 0));
    irq_id = u_ahb.push(1'b0, 2'd2, 1'b0, IRQ_STATUS, 3'd2, 32'h0, 0, 0);
    u_ahb.wait_for(irq_id);
    if (u_ahb.result_data[status_id % u_ahb.QUEUE] !== 32'h0 || u_ahb.result_data[irq_id % u_ahb.QUEUE] !== 32'h0) begin
      report($sformatf("STATUS %h and IRQ_STATUS %h in the cycle after clearing",
                       u_ahb.result_data[status_id % u_ahb.QUEUE], u_ahb.result_data[irq_id % u_ahb.QUEUE]));
    end
    expect_irq(1'b0, "irq after clearing");
    u_mem.job_close();
    if (expect_done) begin
      jobs_done = jobs_done + 1;
    end
  endtask

  // Bound on a job's length, six target intervals a tile plus any pacing
  function automatic int job_cycles();
    return 3000 + u_mem.tile_count * (6 * target_interval + int'(u_mem.pace_cycles));
  endfunction

  task automatic run_job(string name, bit use_irq);
    load(name);
    program_case();
    check_config();
    start_job();
    wait_job(job_cycles(), use_irq);
    check_job(1'b1, 32'h0);
  endtask

  // Tile intervals from the completion of each tile's level-1 data
  task automatic tile_figures(string label, bit hold, bit pairing, bit each);
    int count = u_mem.tile_count;
    longint longest = 0;
    real mean;
    u_mem.tile_completions();
    for (int p = 0; p < count; p++) begin
      if (u_mem.tile_done[p] < 0) begin
        report($sformatf("%s: tile %0d has no level-1 data sector written", label, p));
        return;
      end
    end
    if (count < 2) begin
      $display("%s: one tile, no interval", label);
      return;
    end
    for (int p = 0; p < count && verbose; p++) begin
      $display("%s: tile %0d done at cycle %0d", label, p, u_mem.tile_done[p]);
    end
    for (int p = 1; p < count; p++) begin
      if (u_mem.tile_done[p] - u_mem.tile_done[p - 1] > longest) begin
        longest = u_mem.tile_done[p] - u_mem.tile_done[p - 1];
      end
      if (each) begin
        $display("FIGURE %s_interval_%0d %0d", label, p, u_mem.tile_done[p] - u_mem.tile_done[p - 1]);
      end
    end
    mean = real'(u_mem.tile_done[count - 1] - u_mem.tile_done[0]) / real'(count - 1);
    $display("%s: %0d tiles, first done at cycle %0d, last at %0d, mean interval %0.2f cycles, longest %0d, target %0d",
             label, count, u_mem.tile_done[0], u_mem.tile_done[count - 1], mean, longest, target_interval);
    if (label == "workload") begin
      $display("FIGURE tile_cycles %0.2f", mean);
    end else begin
      $display("FIGURE %s_tile_cycles %0.2f", label, mean);
    end
    if (pairing) begin
      u_mem.check_pairing();
    end else if (hold) begin
      $display("FIGURE %s_read_requests %0d", label, u_mem.requests_taken);
      $display("FIGURE %s_single_requests %0d", label, u_mem.single_requests);
    end
    if (hold && mean > real'(target_interval)) begin
      report($sformatf("%s: mean tile interval %0.2f cycles misses the target of %0d (1024/LANES + 16)",
                       label, mean, target_interval));
    end
  endtask

  // Reset values and the identity registers
  task automatic first_checks();
    logic [31:0] data;
    expect_reg(ID, 32'h4D49_5047, 32'hFFFF_FFFF, "ID");
    read_reg(PARAM, data);
    lanes = int'(data[3:0]);
    if (lanes == 0) begin
      lanes = 8;
    end
    target_interval = 1024 / lanes + 16;
    $display("FIGURE lanes %0d", lanes);
    expect_reg(CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL");
    expect_reg(STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after reset");
    expect_reg(IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after reset");
    read_reg(IRQ_ENABLE, data);
    check_config();
  endtask

  task automatic memory_knobs(int latency_min, int latency_max, int req_pct, int rsp_pct, int wr0_pct, int wr1_pct);
    u_mem.latency_min = latency_min;
    u_mem.latency_max = latency_max;
    u_mem.req_ready_pct = req_pct;
    u_mem.rsp_offer_pct = rsp_pct;
    u_mem.wr0_ready_pct = wr0_pct;
    u_mem.wr1_ready_pct = wr1_pct;
    void'($value$plusargs("latency_min=%d", u_mem.latency_min));
    void'($value$plusargs("latency_max=%d", u_mem.latency_max));
  endtask

  // Full load, the workload case with tiles back to back
  task automatic test_workload();
    memory_knobs(20, 40, 100, 100, 100, 100);
    write_reg(IRQ_ENABLE, 32'h1);
    load("workload");
    program_case();
    check_config();
    $display("FIGURE workload_start_ns %0.1f", $realtime);
    start_job();
    wait_job(job_cycles(), 1'b1);
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    check_job(1'b1, 32'h0);
    tile_figures("workload", 1'b1, 1'b1, 1'b0);
  endtask

  // Quarter load, each tile's data held back by four target intervals
  task automatic test_quarter();
    memory_knobs(20, 40, 100, 100, 100, 100);
    u_mem.pace_cycles = 4 * target_interval;
    write_reg(IRQ_ENABLE, 32'h1);
    load("workload");
    program_case();
    $display("FIGURE quarter_start_ns %0.1f", $realtime);
    start_job();
    wait_job(job_cycles(), 1'b1);
    $display("FIGURE quarter_end_ns %0.1f", $realtime);
    check_job(1'b1, 32'h0);
    tile_figures("quarter", 1'b0, 1'b0, 1'b0);
    u_mem.pace_cycles = 0;
  endtask

  // Idle after a short job, with the pass-through running
  task automatic test_idle();
    memory_knobs(20, 40, 100, 100, 100, 100);
    run_job("size_1x1", 1'b0);
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    wait_clk(4000);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    expect_reg(STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after idling");
    expect_reg(IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after idling");
  endtask

  // Tiles with uneven detail, intervals printed one by one
  task automatic test_detail();
    memory_knobs(20, 40, 100, 100, 100, 100);
    // At LANES = 8 the specification expects light-first and checkerboard banks to miss the interval
    run_job("half_detail", 1'b0);
    tile_figures("half_detail", lanes == 4, lanes == 4, 1'b1);
    run_job("checker", 1'b0);
    tile_figures("checker", lanes == 4, lanes == 4, 1'b1);
    run_job("regions_7711", 1'b0);
    tile_figures("regions_7711", 1'b1, 1'b1, 1'b1);
  endtask

  // Raw blocks over code 0 blocks at the longest and the shortest read latency. A lone data
  // sector may go alone when no partner follows, so the pairing bound does not apply.
  task automatic test_raw_detail();
    string names [3] = '{"raw_checker", "raw_left", "raw_bottom"};
    int latencies [2] = '{40, 1};
    foreach (names[i]) begin
      foreach (latencies[j]) begin
        memory_knobs(latencies[j], latencies[j], 100, 100, 100, 100);
        run_job(names[i], 1'b0);
        tile_figures($sformatf("%s_latency%0d", names[i], latencies[j]), lanes == 4, 1'b0, 1'b1);
      end
    end
  endtask

  // Lone data sectors ahead of regions without data, with the read-request port throttled.
  // Every sector may go in a request of its own, so a job may need NS requests, and at p%
  // readiness a request waits 100/p cycles on average. The limit gives each 1.5 times that,
  // on top of the usual six target intervals a tile.
  task automatic test_lone_sectors();
    string name = "lone_sector_gaps";
    int ready [3] = '{5, 20, 100};
    foreach (ready[i]) begin
      longint start;
      longint limit;
      string label = $sformatf("%s_ready%0d", name, ready[i]);
      memory_knobs(1, 40, ready[i], 100, 100, 100);
      load(name);
      program_case();
      limit = job_cycles() + longint'(u_mem.source_count) * 150 / ready[i];
      silence_longest = 0;
      silence_watch = 1'b1;
      start = clk_cycles;
      start_job();
      wait_job(int'(limit), 1'b0);
      silence_watch = 1'b0;
      $display("FIGURE %s_cycles %0d", label, clk_cycles - start);
      $display("FIGURE %s_limit %0d", label, limit);
      $display("FIGURE %s_read_requests %0d", label, u_mem.requests_taken);
      $display("FIGURE %s_single_requests %0d", label, u_mem.single_requests);
      $display("FIGURE %s_longest_silence %0d", label, silence_longest);
      check_job(1'b1, 32'h0);
    end
  endtask

  // One case given by +case=NAME, intervals printed and nothing held
  task automatic test_interval();
    string name = "workload";
    void'($value$plusargs("case=%s", name));
    memory_knobs(20, 40, 100, 100, 100, 100);
    run_job(name, 1'b0);
    tile_figures(name, 1'b0, 1'b0, 1'b1);
    $display("%s: %0d read requests, %0d with one sector", name, u_mem.requests_taken, u_mem.single_requests);
  endtask

  // Faulty and empty source blocks, with the interrupt off and on
  task automatic test_faults();
    memory_knobs(5, 40, 90, 100, 90, 90);
    write_reg(IRQ_ENABLE, 32'h0);
    load("faults");
    program_case();
    start_job();
    wait_job(job_cycles(), 1'b0);
    if (irq !== 1'b0) begin
      report("irq high with DONE_EN 0");
    end
    expect_reg(STATUS, u_mem.expected_decode_error != 0 ? ERR_DECODE : 32'h0, 32'hFFFF_FFFF, "STATUS after the faults job");
    expect_reg(IRQ_STATUS, 32'h1, 32'hFFFF_FFFF, "IRQ_STATUS after the faults job");
    if (!u_mem.job_complete(1'b1)) begin
      report("faults job incomplete");
    end

    // Enable after the fact, then the W1C rules
    write_reg(IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_reg(IRQ_ENABLE, 32'h1, 32'hFFFF_FFFF, "IRQ_ENABLE");
    expect_irq(1'b1, "DONE_EN set with DONE pending");
    write_reg(STATUS, 32'h0);
    write_reg(IRQ_STATUS, 32'h0);
    expect_reg(STATUS, u_mem.expected_decode_error != 0 ? ERR_DECODE : 32'h0, 32'hFFFF_FFFF, "STATUS after writing 0");
    expect_reg(IRQ_STATUS, 32'h1, 32'hFFFF_FFFF, "IRQ_STATUS after writing 0");
    write_reg(STATUS, 32'hFFFF_F8FF);
    expect_reg(STATUS, u_mem.expected_decode_error != 0 ? ERR_DECODE : 32'h0, 32'hFFFF_FFFF, "STATUS after writing other bits");
    write_reg(STATUS, ERR_DECODE);
    expect_reg(STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after clearing ERR_DECODE");
    expect_reg(IRQ_STATUS, 32'h1, 32'hFFFF_FFFF, "IRQ_STATUS after clearing ERR_DECODE");
    expect_irq(1'b1, "DONE still pending");
    write_reg(IRQ_ENABLE, 32'h0);
    expect_irq(1'b0, "DONE_EN cleared");
    write_reg(IRQ_ENABLE, 32'h1);
    expect_irq(1'b1, "DONE_EN set again");
    write_reg(IRQ_STATUS, 32'hFFFF_FFFE);
    expect_irq(1'b1, "DONE written with 0");
    write_reg(IRQ_STATUS, 32'h1);
    expect_irq(1'b0, "DONE cleared");
    expect_reg(IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after clearing DONE");
    u_mem.job_close();
    jobs_done = jobs_done + 1;

    // The same job with one kind of fault at a time, then none
    for (int variant = 0; variant < 3; variant++) begin
      int left;
      load("faults");
      left = u_mem.drop_faults(variant != 1, variant != 0);
      $display("faults, %s: %0d faulty blocks left", variant == 0 ? "code faults only" :
               variant == 1 ? "header faults only" : "no faults", left);
      program_case();
      start_job();
      wait_job(job_cycles(), 1'b0);
      check_job(1'b1, 32'h0);
    end

    // Code 0 source blocks, the interrupt on
    run_job("code0_source", 1'b1);
    write_reg(IRQ_ENABLE, 32'h0);
  endtask

  // Surface sizes and raw blocks, random latency and back-pressure
  task automatic test_sizes();
    string names [5] = '{"size_1x1", "size_1x5", "size_5x1", "size_9x3", "raw_and_flat"};
    for (int i = 0; i < 5; i++) begin
      logic [63:0] draw = u_mem.next_random();
      memory_knobs(1 + int'(draw[3:0]), 40, 50 + int'(draw[9:4] % 50), 50 + int'(draw[15:10] % 50),
                   40 + int'(draw[21:16] % 60), 40 + int'(draw[27:22] % 60));
      write_reg(IRQ_ENABLE, {31'h0, draw[32]});
      run_job(names[i], draw[32]);
    end
    write_reg(IRQ_ENABLE, 32'h0);
  endtask

  // Run until a given share of the output is written, then return
  task automatic run_until(int writes);
    longint start = clk_cycles;
    while (u_mem.writes_taken < writes && clk_cycles - start < job_cycles()) begin
      @(posedge clk);
    end
    if (u_mem.writes_taken < writes) begin
      report($sformatf("job stalled at %0d output sectors", u_mem.writes_taken));
    end
  endtask

  task automatic run_until_read(int reads);
    longint start = clk_cycles;
    while (u_mem.reads_taken < reads && clk_cycles - start < job_cycles()) begin
      @(posedge clk);
    end
    if (u_mem.reads_taken < reads) begin
      report($sformatf("job stalled at %0d source sectors read", u_mem.reads_taken));
    end
  endtask

  // After an abandoned job, wait for CORE_RESET to clear, check the flags and start at once
  task automatic restart_after_core_reset(logic [31:0] flags);
    logic [31:0] status;
    wait_core_out_of_reset(status);
    if (status !== flags) begin
      report($sformatf("STATUS %h after the core reset, expected %h", status, flags));
    end
    expect_reg(IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after the core reset");
    start_job();
  endtask

  // Core reset alone, at idle and in mid-job after odd and even job counts
  task automatic test_core_reset();
    logic [31:0] status;
    logic [31:0] data;
    int read_id;
    memory_knobs(10, 40, 95, 100, 95, 95);
    write_reg(IRQ_ENABLE, 32'h1);
    load("size_5x1");
    program_case();

    // At idle only CORE_RESET shows, and START is refused
    core_reset_assert();
    wait_clk(4);
    u_ahb.idle_cycles(4);
    expect_reg(STATUS, CORE_RESET, 32'hFFFF_FFFF, "STATUS in a core reset");
    void'(u_ahb.push(1'b0, 2'd2, 1'b1, CTRL, 3'd2, 32'h1, 0, 0));
    read_id = u_ahb.push(1'b0, 2'd2, 1'b0, STATUS, 3'd2, 32'h0, 0, 0);
    u_ahb.wait_for(read_id);
    if (u_ahb.result_data[read_id % u_ahb.QUEUE] !== (CORE_RESET | ERR_START)) begin
      report($sformatf("STATUS %h right after START in a core reset, expected %h",
                       u_ahb.result_data[read_id % u_ahb.QUEUE], CORE_RESET | ERR_START));
    end
    expect_reg(STATUS, CORE_RESET | ERR_START, 32'hFFFF_FFFF, "STATUS after START in a core reset");
    wait_clk(4);
    core_reset_release();
    wait_core_out_of_reset(status);
    if (status !== ERR_START) begin
      report($sformatf("STATUS %h after the idle core reset, expected %h", status, ERR_START));
    end
    wait_clk(200);
    check_config();
    write_reg(STATUS, ERR_START);

    // Job 1, started as soon as the core is out of reset
    core_reset_pulse(9);
    restart_after_core_reset(32'h0);
    wait_job(job_cycles(), 1'b1);
    check_job(1'b1, 32'h0);

    // Job 2 abandoned after an odd count, then job 3 at once
    start_job();
    run_until(u_mem.expected_count / 3);
    core_reset_pulse(8 + int'(u_mem.next_random() % 13));
    restart_after_core_reset(ERR_START);
    wait_job(job_cycles(), 1'b1);
    check_job(1'b1, ERR_START);

    // Job 4 abandoned after an even count, with read responses owed
    u_mem.latency_min = 35;
    start_job();
    run_until_read(u_mem.source_count / 2);
    core_reset_pulse(8 + int'(u_mem.next_random() % 13));
    restart_after_core_reset(ERR_START);
    wait_job(job_cycles(), 1'b1);
    check_job(1'b1, ERR_START);

    // rst_n during the done handshake sets DONE or loses the job, never both
    load("size_1x1");
    program_case();
    start_job();
    run_until(u_mem.expected_count - int'(u_mem.next_random() % 3));
    wait_clk(int'(u_mem.next_random() % 12));
    core_reset_pulse(10);
    wait_core_out_of_reset(status);
    read_reg(IRQ_STATUS, data);
    $display("rst_n at the end of a job: STATUS %h IRQ_STATUS %h", status, data);
    if (status[0] || status[1] || status[9] == data[0]) begin
      report($sformatf("STATUS %h IRQ_STATUS %h after rst_n in the done handshake: expected DONE or ERR_START, not both",
                       status, data));
    end
    expect_irq(data[0], "irq after rst_n in the done handshake");
    write_reg(STATUS, ERR_ALL);
    write_reg(IRQ_STATUS, 32'h1);
    u_ahb.done_possible = 1'b0;
    write_reg(IRQ_ENABLE, 32'h0);
  endtask

  // rst_n in every cycle of the done handshake of a job with one faulty block, at several
  // phases. DONE must come with ERR_DECODE, or the job is lost with ERR_START.
  task automatic test_done_reset();
    string names [2] = '{"fault_code9", "fault_width9"};
    real phases [4] = '{0.1, 0.35, 0.6, 0.85};
    int all_trials = 0;
    int all_failures = 0;
    memory_knobs(5, 5, 100, 100, 100, 100);
    write_reg(IRQ_ENABLE, 32'h1);
    foreach (names[n]) begin
      int trials = 0;
      int done = 0;
      int lost = 0;
      int done_clean = 0;
      int other = 0;
      bit over = 1'b0;
      load(names[n]);
      program_case();
      for (int k = 0; !over && k < 40; k++) begin
        over = 1'b1;
        foreach (phases[f]) begin
          logic [31:0] status;
          logic [31:0] irq_status;
          bit done_before;
          bit good;
          int polls = 0;
          hclk_shift = hclk_period * real'(u_mem.next_random() % 1000) / 1000.0;
          u_ahb.idle_cycles(2);
          start_job();

          // Edge E takes the last write
          wait (u_mem.all_written === 1'b1);
          repeat (k) @(posedge clk);
          #(phases[f] * clk_period);
          done_before = irq;
          rst_n = 1'b0;
          job_running = 1'b0;
          u_ahb.job_active = 1'b0;
          u_ahb.decode_error_possible = 1'b1;
          u_mem.job_close();
          #(9.0 * clk_period);
          rst_n = 1'b1;

          do begin
            read_reg(STATUS, status);
            polls = polls + 1;
          end while ((status & (BUSY | CORE_RESET)) != 0 && polls < 400);
          read_reg(IRQ_STATUS, irq_status);
          read_reg(STATUS, status);
          trials = trials + 1;
          good = 1'b1;
          if (irq_status[0] && status == ERR_DECODE) begin
            done = done + 1;
          end else if (!irq_status[0] && status == ERR_START) begin
            lost = lost + 1;
          end else if (irq_status[0] && !status[8]) begin
            done_clean = done_clean + 1;
            good = 1'b0;
          end else begin
            other = other + 1;
            good = 1'b0;
          end
          if (verbose || !good) begin
            $display("%s, rst_n %0.2f cycles after the last write, irq %b before: IRQ_STATUS %h STATUS %h",
                     names[n], k + phases[f], done_before, irq_status, status);
          end
          expect_irq(irq_status[0], "irq after rst_n in the done handshake");

          // Clear the flags as software would
          write_reg(STATUS, ERR_ALL);
          write_reg(IRQ_STATUS, 32'h1);
          u_ahb.done_possible = 1'b0;
          over = over & done_before;
        end
      end
      if (!over) begin
        report($sformatf("%s: DONE never seen before rst_n, 40 cycles after the last write", names[n]));
      end
      // One error a case, so that the counts of every case are printed
      if (done_clean + other > 0) begin
        report($sformatf("%s: %0d of %0d trials ended with DONE and no ERR_DECODE, %0d with other flags, expected DONE with ERR_DECODE or ERR_START alone",
                         names[n], done_clean, trials, other));
      end
      $display("FIGURE %s_reset_trials %0d", names[n], trials);
      $display("FIGURE %s_reset_done %0d", names[n], done);
      $display("FIGURE %s_reset_lost %0d", names[n], lost);
      $display("FIGURE %s_reset_done_without_error %0d", names[n], done_clean);
      $display("FIGURE %s_reset_other %0d", names[n], other);
      all_trials = all_trials + trials;
      all_failures = all_failures + done_clean + other;
      jobs_done = jobs_done + done;
    end
    $display("FIGURE done_reset_trials %0d", all_trials);
    $display("FIGURE done_reset_failures %0d", all_failures);
    write_reg(IRQ_ENABLE, 32'h0);
  endtask

  // Time from the job's last transfer to DONE (irq), and from DONE to the first STATUS read
  // with BUSY 0, over small jobs at random offsets of hclk against clk
  realtime irq_rise_time = 0.0;

  always @(posedge irq) begin
    irq_rise_time = $realtime;
  end

  task automatic test_done_timing();
    string names [2] = '{"size_1x1", "size_1x5"};
    real done_bound = 5.0 * clk_period + 3.0 * hclk_period;
    real busy_bound = 4.0 * clk_period + 4.0 * hclk_period;
    real done_worst = 0.0;
    real busy_worst = 0.0;
    memory_knobs(1, 40, 100, 100, 100, 100);
    write_reg(IRQ_ENABLE, 32'h1);
    for (int job = 0; job < 40; job++) begin
      realtime started;
      realtime last_transfer;
      realtime busy_low_time = 0.0;
      real done_latency;
      real busy_latency;
      bit busy_low = 1'b0;
      int next_check;
      int last_id;
      longint start;
      load(names[job % 2]);
      program_case();
      u_ahb.idle_cycles(1 + int'(u_mem.next_random() % 8));
      hclk_shift = hclk_period * real'(u_mem.next_random() % 1000) / 1000.0;
      u_ahb.idle_cycles(2);
      started = $realtime;
      start_job();

      // STATUS in every hclk cycle, four reads in flight, until BUSY reads 0
      start = clk_cycles;
      next_check = u_ahb.push(1'b0, 2'd2, 1'b0, STATUS, 3'd2, 32'h0, 0, 0);
      for (int i = 0; i < 3; i++) begin
        last_id = u_ahb.push(1'b0, 2'd2, 1'b0, STATUS, 3'd2, 32'h0, 0, 0);
      end
      while (!busy_low && clk_cycles - start < job_cycles()) begin
        u_ahb.wait_for(next_check);
        if (!u_ahb.result_data[next_check % u_ahb.QUEUE][0]) begin
          busy_low = 1'b1;
          busy_low_time = u_ahb.result_address_time[next_check % u_ahb.QUEUE];
        end else begin
          last_id = u_ahb.push(1'b0, 2'd2, 1'b0, STATUS, 3'd2, 32'h0, 0, 0);
          next_check = next_check + 1;
        end
      end
      u_ahb.wait_for(last_id);
      job_running = 1'b0;
      u_ahb.job_active = 1'b0;
      u_ahb.config_writable = 1'b1;
      if (!busy_low) begin
        report($sformatf("job %0d on case %s: BUSY still 1 after %0d clk cycles", job, names[job % 2], job_cycles()));
        finish_bench();
      end
      if (!u_mem.all_written) begin
        report($sformatf("BUSY fell with %0d of %0d output sectors written", u_mem.writes_taken, u_mem.expected_count));
      end

      last_transfer = u_mem.last_write_time > u_mem.last_response_time ? u_mem.last_write_time : u_mem.last_response_time;
      if (irq_rise_time <= started) begin
        report($sformatf("job %0d on case %s: BUSY read 0 with no DONE", job, names[job % 2]));
      end else begin
        done_latency = irq_rise_time - last_transfer;
        busy_latency = busy_low_time - irq_rise_time;
        if (verbose) begin
          $display("job %0d on %s: DONE %0.3f ns after the last transfer, BUSY 0 %0.3f ns after DONE",
                   job, names[job % 2], done_latency, busy_latency);
        end
        if (done_latency > done_worst) done_worst = done_latency;
        if (busy_latency > busy_worst) busy_worst = busy_latency;
        if (done_latency > done_bound + 0.001) begin
          report($sformatf("job %0d on %s: DONE %0.3f ns after the last write and read response, bound %0.3f ns (5 clk and 3 hclk cycles)",
                           job, names[job % 2], done_latency, done_bound));
        end
        if (busy_latency < 0.0) begin
          report($sformatf("job %0d on %s: BUSY read 0 %0.3f ns before DONE", job, names[job % 2], -busy_latency));
        end else if (busy_latency > busy_bound + 0.001) begin
          report($sformatf("job %0d on %s: BUSY read 0 %0.3f ns after DONE, bound %0.3f ns (4 clk and 4 hclk cycles)",
                           job, names[job % 2], busy_latency, busy_bound));
        end
      end
      check_job(1'b1, 32'h0);
    end
    $display("FIGURE done_latency_worst_ns %0.3f", done_worst);
    $display("FIGURE done_latency_bound_ns %0.3f", done_bound);
    $display("FIGURE busy_latency_worst_ns %0.3f", busy_worst);
    $display("FIGURE busy_latency_bound_ns %0.3f", busy_bound);
    write_reg(IRQ_ENABLE, 32'h0);
  endtask

  // Fabric reset alone, in mid-job, right after START and at idle
  task automatic test_fabric_reset();
    int write_id;
    int read_id;
    memory_knobs(10, 40, 95, 100, 95, 95);
    write_reg(IRQ_ENABLE, 32'h1);
    load("size_5x1");
    program_case();
    start_job();
    run_until(u_mem.expected_count / 3);

    // Write and read in the first cycle after hresetn ends
    u_ahb.reset_request = 3;
    wait (hresetn === 1'b0);
    write_id = u_ahb.push(1'b0, 2'd2, 1'b1, IRQ_ENABLE, 3'd2, 32'h1, 0, 0);
    read_id = u_ahb.push(1'b0, 2'd2, 1'b0, IRQ_ENABLE, 3'd2, 32'h0, 0, 0);
    u_ahb.wait_for(read_id);
    if (u_ahb.result_aborted[write_id % u_ahb.QUEUE] || u_ahb.result_aborted[read_id % u_ahb.QUEUE]) begin
      report("first transfers after hresetn were lost");
    end

    // The job runs on while BUSY holds and START and configuration writes are refused
    u_ahb.config_writable = 1'b0;
    expect_reg(STATUS, BUSY, 32'hFFFF_FFFF, "STATUS after hresetn in mid-job");
    check_config();
    write_reg(SIZE, 32'h0000_0102);
    write_reg(8'h30, 32'h0000_4000);
    expect_reg(STATUS, BUSY | ERR_CONFIG, 32'hFFFF_FFFF, "STATUS after configuration writes while BUSY");
    write_reg(CTRL, 32'h1);
    expect_reg(STATUS, BUSY | ERR_CONFIG | ERR_START, 32'hFFFF_FFFF, "STATUS after START while BUSY");
    check_config();
    write_reg(STATUS, ERR_ALL);
    expect_reg(STATUS, BUSY, 32'hFFFF_FFFF, "STATUS after clearing while BUSY");
    wait_job(job_cycles(), 1'b0);
    expect_reg(IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after a job cut by hresetn");
    expect_irq(1'b0, "irq after a job cut by hresetn");
    u_ahb.done_possible = 1'b0;
    if (!u_mem.job_complete(1'b1)) begin
      report("job cut by hresetn incomplete");
    end
    expect_reg(STATUS, u_mem.expected_decode_error != 0 ? ERR_DECODE : 32'h0, 32'hFFFF_FEFF, "STATUS after a job cut by hresetn");
    write_reg(STATUS, ERR_ALL);
    u_mem.job_close();

    // A new job after the fabric reset
    program_case();
    check_config();
    start_job();
    wait_job(job_cycles(), 1'b1);
    check_job(1'b1, 32'h0);

    // No job may run after hresetn one hclk cycle after START, at several clock phases
    for (int attempt = 0; attempt < 4; attempt++) begin
      program_case();
      u_ahb.idle_cycles(1 + int'(u_mem.next_random() % 5));
      write_id = u_ahb.push(1'b0, 2'd2, 1'b1, CTRL, 3'd2, 32'h1, 0, 2 + attempt);
      u_ahb.wait_for(write_id);
      wait (hresetn === 1'b1);
      wait_clk(100);
      expect_reg(STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after hresetn right after START");
      expect_reg(IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after hresetn right after START");
      check_config();
    end

    // At idle, with a configuration write and read in the first cycles after it
    u_ahb.reset_request = 2;
    wait (hresetn === 1'b0);
    write_id = u_ahb.push(1'b0, 2'd2, 1'b1, SIZE, 3'd2, 32'h0000_0203, 0, 0);
    read_id = u_ahb.push(1'b0, 2'd2, 1'b0, SIZE, 3'd2, 32'h0, 0, 0);
    u_ahb.wait_for(read_id);
    if (u_ahb.result_data[read_id % u_ahb.QUEUE] !== 32'h0000_0203) begin
      report($sformatf("SIZE read %h in the second cycle after hresetn, written 00000203",
                       u_ahb.result_data[read_id % u_ahb.QUEUE]));
    end

    // And a last job, to see the block whole
    load("size_1x1");
    program_case();
    start_job();
    wait_job(job_cycles(), 1'b0);
    check_job(1'b1, 32'h0);
  endtask

  // Register file rules
  task automatic test_ahb();
    logic [31:0] data;
    int id;
    int error_id;
    logic [7:0] config_addresses [17];
    logic [7:0] status_addresses [6] = '{CTRL, STATUS, IRQ_STATUS, IRQ_ENABLE, ID, PARAM};
    memory_knobs(10, 40, 100, 100, 100, 100);
    config_addresses[0] = SIZE;
    for (int i = 0; i < 16; i++) begin
      config_addresses[i + 1] = 8'(8'h20 + 4 * i);
    end

    // Patterns through every configuration register, back to back
    foreach (config_addresses[i]) begin
      void'(u_ahb.push(1'b0, 2'd2, 1'b1, config_addresses[i], 3'd2, 32'hFFFF_FFFF, 0, 0));
      void'(u_ahb.push(1'b0, 2'd2, 1'b0, config_addresses[i], 3'd2, 32'h0, 0, 0));
    end
    // Other registers with every configuration bit set
    for (int value = 1; value >= 0; value--) begin
      void'(u_ahb.push(1'b0, 2'd2, 1'b1, IRQ_ENABLE, 3'd2, 32'(value), 0, 0));
      void'(u_ahb.push(1'b0, 2'd2, 1'b0, IRQ_ENABLE, 3'd2, 32'h0, 0, 0));
      foreach (status_addresses[i]) begin
        void'(u_ahb.push(1'b0, 2'd2, 1'b0, status_addresses[i], 3'd2, 32'h0, 0, 0));
      end
    end
    foreach (config_addresses[i]) begin
      void'(u_ahb.push(1'b0, i == 0 ? 2'd2 : 2'd3, 1'b1, config_addresses[i], 3'd2,
                       32'hA5C3_0000 | 32'(i * 32'h0101_0021), 0, 0));
    end
    foreach (config_addresses[i]) begin
      id = u_ahb.push(1'b0, i == 0 ? 2'd2 : 2'd3, 1'b0, config_addresses[i], 3'd2, 32'h0, 0, 0);
    end
    u_ahb.wait_for(id);
    foreach (config_addresses[i]) begin
      void'(u_ahb.push(1'b0, 2'd2, 1'b1, config_addresses[i], 3'd2, ~(32'h5A3C_0000 | 32'(i * 32'h0001_0103)), 0, 0));
    end
    check_config();

    // Read-only fields ignore writes
    write_reg(ID, 32'h0);
    write_reg(PARAM, 32'hFFFF_FFFF);
    write_reg(STATUS, 32'h0000_00FF);
    write_reg(CTRL, 32'hFFFF_FFFE);
    expect_reg(ID, 32'h4D49_5047, 32'hFFFF_FFFF, "ID after a write");
    expect_reg(PARAM, 32'(lanes), 32'hFFFF_FFFF, "PARAM after a write");
    expect_reg(STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after writes to read-only bits");
    expect_reg(CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL");

    // Odd sizes, unaligned and unmapped addresses get a two-cycle ERROR
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        void'(u_ahb.push(1'b0, 2'd2, 1'b1, SIZE, 3'(size), 32'h0000_0A0B, 0, 0));
        void'(u_ahb.push(1'b0, 2'd2, 1'b0, SIZE, 3'(size), 32'h0, 0, 0));
        void'(u_ahb.push(1'b0, 2'd2, 1'b1, CTRL, 3'(size), 32'h1, 0, 0));
      end
    end
    for (int offset = 1; offset < 4; offset++) begin
      void'(u_ahb.push(1'b0, 2'd2, 1'b1, 8'(SIZE + offset), 3'd2, 32'h0000_0C0D, 0, 0));
      void'(u_ahb.push(1'b0, 2'd2, 1'b0, 8'(8'h20 + offset), 3'd2, 32'h0, 0, 0));
      void'(u_ahb.push(1'b0, 2'd2, 1'b1, 8'(CTRL + offset), 3'd2, 32'h1, 0, 0));
      void'(u_ahb.push(1'b0, 2'd2, 1'b1, 8'(IRQ_ENABLE + offset), 3'd2, 32'h1, 0, 0));
    end
    foreach (config_addresses[i]) begin
      void'(u_ahb.push(1'b0, 2'd2, 1'b1, 8'h1C, 3'd2, 32'hFFFF_FFFF, 0, 0));
    end
    for (int address = 'h60; address < 'h100; address += 'h14) begin
      void'(u_ahb.push(1'b0, 2'd2, 1'b1, 8'(address & 'hFC), 3'd2, 32'h1, 0, 0));
      void'(u_ahb.push(1'b0, 2'd2, 1'b0, 8'(address & 'hFC), 3'd2, 32'h0, 0, 0));
    end
    error_id = u_ahb.push(1'b0, 2'd2, 1'b0, 8'h1C, 3'd2, 32'h0, 0, 0);
    id = u_ahb.push(1'b0, 2'd2, 1'b0, ID, 3'd2, 32'h0, 0, 0);
    u_ahb.wait_for(id);
    if (!u_ahb.result_error[error_id % u_ahb.QUEUE]) begin
      report("read of 0x1C was not refused");
    end
    check_config();
    expect_reg(STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after refused accesses");
    expect_reg(IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE after refused accesses");

    // IDLE and BUSY transfers with hsel are answered OKAY and change nothing
    void'(u_ahb.push(1'b0, 2'd0, 1'b1, CTRL, 3'd2, 32'h1, 0, 0));
    void'(u_ahb.push(1'b0, 2'd1, 1'b1, CTRL, 3'd2, 32'h1, 0, 0));
    void'(u_ahb.push(1'b0, 2'd0, 1'b1, SIZE, 3'd2, 32'h0000_0505, 0, 0));
    void'(u_ahb.push(1'b0, 2'd1, 1'b1, IRQ_ENABLE, 3'd2, 32'h1, 0, 0));
    // Another slave's wait states hold our next address phase
    void'(u_ahb.push(1'b1, 2'd2, 1'b1, SIZE, 3'd2, 32'h0000_0606, 7, 0));
    void'(u_ahb.push(1'b0, 2'd2, 1'b1, IRQ_ENABLE, 3'd2, 32'h1, 0, 0));
    void'(u_ahb.push(1'b1, 2'd2, 1'b0, SIZE, 3'd2, 32'h0, 12, 0));
    void'(u_ahb.push(1'b0, 2'd2, 1'b0, IRQ_ENABLE, 3'd2, 32'h0, 0, 0));
    void'(u_ahb.push(1'b1, 2'd2, 1'b1, CTRL, 3'd2, 32'h1, 3, 0));
    id = u_ahb.push(1'b0, 2'd2, 1'b0, SIZE, 3'd2, 32'h0, 0, 0);
    u_ahb.wait_for(id);
    wait_clk(100);
    expect_reg(STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after IDLE, BUSY and other slaves' transfers");

    // W1C and refusals around a real job
    load("size_1x5");
    program_case();
    start_job();
    write_reg(SIZE, 32'h0000_0000);
    expect_reg(STATUS, BUSY | ERR_CONFIG, 32'hFFFF_FFFF, "STATUS after a SIZE write while BUSY");
    write_reg(CTRL, 32'h1);
    expect_reg(STATUS, BUSY | ERR_CONFIG | ERR_START, 32'hFFFF_FFFF, "STATUS after START while BUSY");
    write_reg(STATUS, ERR_START);
    expect_reg(STATUS, BUSY | ERR_CONFIG, 32'hFFFF_FFFF, "STATUS after clearing ERR_START");
    write_reg(8'h5C, 32'h0000_0011);
    write_reg(IRQ_ENABLE, 32'h0);
    check_config();
    wait_job(job_cycles(), 1'b0);
    expect_irq(1'b0, "irq with DONE_EN 0");
    write_reg(IRQ_ENABLE, 32'h1);
    check_job(1'b1, ERR_CONFIG);

    // The same job again, with back-to-back polling
    start_job();
    do begin
      read_reg(STATUS, data);
    end while (data[0] && clk_cycles < cycle_limit - 1000);
    job_running = 1'b0;
    u_ahb.job_active = 1'b0;
    u_ahb.config_writable = 1'b1;
    check_job(1'b1, 32'h0);
    write_reg(IRQ_ENABLE, 32'h0);
  endtask

  // Long back-pressure on every port, one after another and all together
  task automatic test_stalls();
    longint start;
    memory_knobs(1, 40, 80, 90, 70, 70);
    load("size_9x3");
    program_case();
    start_job();
    start = clk_cycles;
    fork
      begin
        int phase = 0;
        while (job_running && !u_mem.all_written && clk_cycles - start < 150000) begin
          wait_clk(400);
          case (phase % 6)
            0: u_mem.req_stall = 300;
            1: u_mem.rsp_stall = 300;
            2: u_mem.wr0_stall = 300;
            3: u_mem.wr1_stall = 300;
            4: u_mem.wr1_stall = 1500;
            default: begin
              u_mem.req_stall = 200;
              u_mem.rsp_stall = 250;
              u_mem.wr0_stall = 300;
              u_mem.wr1_stall = 350;
            end
          endcase
          phase = phase + 1;
        end
      end
      begin
        wait_job(job_cycles(), 1'b0);
      end
    join
    check_job(1'b1, 32'h0);
  endtask

  // Level N+2/N+3 encoder backlog behind write port 1
  task automatic test_backlog();
    int stall_lengths [3] = '{700, 800, 900};
    longint start;

    // Port 1 ready one cycle in twenty
    memory_knobs(20, 40, 100, 100, 100, 5);
    run_job("size_9x3", 1'b0);

    // One-sector blocks, both write ports stalled and released together
    write_reg(IRQ_ENABLE, 32'h1);
    foreach (stall_lengths[k]) begin
      memory_knobs(20, 40, 100, 100, 100, 100);
      load("flat_8x4");
      program_case();
      check_config();
      start_job();
      start = clk_cycles;
      fork
        begin
          while (job_running && !u_mem.all_written && clk_cycles - start < 150000) begin
            wait_clk(stall_lengths[k] / 10 + int'(u_mem.next_random() % 64'(stall_lengths[k] / 5 + 1)));
            u_mem.wr0_stall = stall_lengths[k];
            u_mem.wr1_stall = stall_lengths[k];
            wait_clk(stall_lengths[k]);
          end
        end
        begin
          wait_job(job_cycles() + 50000, 1'b1);
        end
      join
      check_job(1'b1, 32'h0);
    end
    write_reg(IRQ_ENABLE, 32'h0);
  endtask

  task automatic run_test();
    case (test_name)
      "workload": begin cycle_limit = 15000; u_ahb.idle_junk = 0; test_workload(); end
      "quarter": begin cycle_limit = 40000; u_ahb.idle_junk = 0; test_quarter(); end
      "idle": begin cycle_limit = 12000; u_ahb.idle_junk = 0; test_idle(); end
      "detail": begin cycle_limit = 65000; test_detail(); test_raw_detail(); end
      "faults": begin cycle_limit = 430000; test_faults(); test_done_reset(); test_done_timing(); end
      "sizes": begin cycle_limit = 40000; test_sizes(); end
      "core_reset": begin cycle_limit = 20000; test_core_reset(); end
      "fabric_reset": begin cycle_limit = 16000; test_fabric_reset(); end
      "ahb": begin cycle_limit = 12000; test_ahb(); end
      "stalls": begin cycle_limit = 435000; test_stalls(); test_lone_sectors(); end
      "backlog": begin cycle_limit = 120000; test_backlog(); end
      "raw_detail": begin cycle_limit = 40000; test_raw_detail(); end
      "done_reset": begin cycle_limit = 250000; test_done_reset(); end
      "done_timing": begin cycle_limit = 150000; test_done_timing(); end
      "lone_sectors": begin cycle_limit = 400000; test_lone_sectors(); end
      "interval": begin cycle_limit = 60000; test_interval(); end
      default: report($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // Start-up: clocks, both resets at their stated levels, then the test
  initial begin
    if ($value$plusargs("period_ns=%f", clk_period)) begin
      if (clk_period <= 0.0) begin
        clk_period = 0.68;
      end
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    u_mem.verbose = verbose;
    u_mem.seed(seed);
    u_ahb.seed(seed);
    u_pt.seed(seed);
    $display("test %s, seed %0d, clk period %0.3f ns, hclk period %0.3f ns", test_name, seed, clk_period, hclk_period);

    rst_n = 1'b0;
    #0.17;
    clocks_on = 1'b1;
    wait_clk(12);
    core_reset_release();
    wait (hresetn === 1'b1);
    wait_clk(8);
    first_checks();

    run_test();
    wait_clk(20);
    finish_bench();
  end

endmodule
