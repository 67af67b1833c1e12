// Unit testbench for the fabric registers, crossings and job control
module mipg_ctl_tb;

  localparam LANES = 8;
  localparam NDEC  = LANES / 2;

  localparam [7:0] A_CTRL       = 8'h00;
  localparam [7:0] A_STATUS     = 8'h04;
  localparam [7:0] A_IRQ_STATUS = 8'h08;
  localparam [7:0] A_IRQ_ENABLE = 8'h0C;
  localparam [7:0] A_SIZE       = 8'h10;
  localparam [7:0] A_ID         = 8'h14;
  localparam [7:0] A_PARAM      = 8'h18;
  localparam [7:0] A_BASE       = 8'h20;

  localparam [31:0] BUSY       = 32'h001;
  localparam [31:0] CORE_RESET = 32'h002;
  localparam [31:0] ERR_DECODE = 32'h100;
  localparam [31:0] ERR_START  = 32'h200;
  localparam [31:0] ERR_CONFIG = 32'h400;

  // Clocks, with a start phase that depends on the seed
  reg clk  = 1'b0;
  reg hclk = 1'b0;

  initial begin
    #($urandom % 680);
    forever #340 clk = ~clk;
  end

  initial begin
    #($urandom % 1250);
    forever #625 hclk = ~hclk;
  end

  // Bus and resets
  reg         rst_n   = 1'b0;
  reg         hresetn = 1'b0;
  reg         ahb_hsel   = 1'b0;
  reg  [7:0]  ahb_haddr  = 8'd0;
  reg  [1:0]  ahb_htrans = 2'd0;
  reg         ahb_hwrite = 1'b0;
  reg  [2:0]  ahb_hsize  = 3'd2;
  reg  [31:0] ahb_hwdata = 32'd0;
  wire        ahb_hready;
  wire        ahb_hreadyout;
  wire        ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire        irq;

  assign ahb_hready = ahb_hreadyout;

  // Design under test: the fabric, crossing and control units with the
  // top's reset synchronizer
  wire         rst_n_sync;
  wire         rst;
  wire         req;
  wire         req_sync;
  wire         ack;
  wire         ack_sync;
  wire         core_busy;
  wire         busy_sync;
  wire         core_reset_sync;
  wire         fabric_reset_sync;
  wire         err_decode;
  wire [7:0]   reg_w_m1;
  wire [7:0]   reg_h_m1;
  wire [139:0] reg_data_base;
  wire [139:0] reg_md_base;
  wire [7:0]   cfg_w_m1;
  wire [7:0]   cfg_h_m1;
  wire [139:0] cfg_data_base;
  wire [139:0] cfg_md_base;
  wire         job_start;
  wire         unit_wake;
  wire         port_reset;

  reg            rq_walk_done = 1'b0;
  reg            enc_idle_l1  = 1'b1;
  reg            enc_idle_l23 = 1'b1;
  reg            omd_done     = 1'b0;
  reg            ports_empty  = 1'b1;
  reg [NDEC-1:0] dec_err      = {NDEC{1'b0}};

  mipg_sync u_rst_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  assign rst = ~rst_n_sync;

  mipg_ahb #(
    .LANES (LANES)
  ) u_ahb (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .irq             (irq),
    .req             (req),
    .ack_sync        (ack_sync),
    .busy_sync       (busy_sync),
    .core_reset_sync (core_reset_sync),
    .err_decode      (err_decode),
    .reg_w_m1        (reg_w_m1),
    .reg_h_m1        (reg_h_m1),
    .reg_data_base   (reg_data_base),
    .reg_md_base     (reg_md_base)
  );

  mipg_cdc u_cdc (
    .clk               (clk),
    .rst               (rst),
    .hclk              (hclk),
    .hresetn           (hresetn),
    .req               (req),
    .req_sync          (req_sync),
    .ack               (ack),
    .ack_sync          (ack_sync),
    .core_busy         (core_busy),
    .busy_sync         (busy_sync),
    .core_reset_sync   (core_reset_sync),
    .fabric_reset_sync (fabric_reset_sync)
  );

  mipg_ctl #(
    .LANES (LANES)
  ) u_ctl (
    .clk               (clk),
    .rst               (rst),
    .req_sync          (req_sync),
    .fabric_reset_sync (fabric_reset_sync),
    .reg_w_m1          (reg_w_m1),
    .reg_h_m1          (reg_h_m1),
    .reg_data_base     (reg_data_base),
    .reg_md_base       (reg_md_base),
    .ack               (ack),
    .core_busy         (core_busy),
    .err_decode        (err_decode),
    .cfg_w_m1          (cfg_w_m1),
    .cfg_h_m1          (cfg_h_m1),
    .cfg_data_base     (cfg_data_base),
    .cfg_md_base       (cfg_md_base),
    .job_start         (job_start),
    .rq_walk_done      (rq_walk_done),
    .enc_idle_l1       (enc_idle_l1),
    .enc_idle_l23      (enc_idle_l23),
    .omd_done          (omd_done),
    .ports_empty       (ports_empty),
    .dec_err           (dec_err),
    .unit_wake         (unit_wake),
    .port_reset        (port_reset)
  );

  // Failure count and watchdog
  integer errors = 0;

  task automatic fail(input string text);
    errors = errors + 1;
    $display("ERROR at %0t ps: %s", $time, text);
  endtask

  initial begin
    #50000000;
    $display("ERROR: watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  // Core stand-in: the job runs for job_length cycles, then the done
  // levels come up one after another, tail cycles apart
  integer        job_length = 40;
  integer        tail       = 3;
  integer        error_at   = -1;
  integer        job_count  = 0;
  integer        run_count  = 0;
  reg            running    = 1'b0;
  wire [NDEC-1:0] one_decoder = 1;
  reg [7:0]      expect_w_m1;
  reg [7:0]      expect_h_m1;
  reg [139:0]    expect_data_base;
  reg [139:0]    expect_md_base;

  always @(posedge clk) begin
    if (rst) begin
      running      <= 1'b0;
      rq_walk_done <= 1'b0;
      omd_done     <= 1'b0;
      enc_idle_l1  <= 1'b1;
      enc_idle_l23 <= 1'b1;
      ports_empty  <= 1'b1;
      dec_err      <= {NDEC{1'b0}};
    end else if (job_start) begin
      job_count = job_count + 1;
      if (!unit_wake) begin
        fail("job_start while the unit clocks are not woken");
      end
      if (running) begin
        fail("job_start during a job");
      end
      if (cfg_w_m1 !== expect_w_m1 || cfg_h_m1 !== expect_h_m1) begin
        fail($sformatf("size copied as %0d x %0d", cfg_w_m1 + 1, cfg_h_m1 + 1));
      end
      if (cfg_data_base !== expect_data_base || cfg_md_base !== expect_md_base) begin
        fail("bases copied wrongly");
      end
      running      <= 1'b1;
      run_count    <= 0;
      rq_walk_done <= 1'b0;
      omd_done     <= 1'b0;
      enc_idle_l1  <= 1'b0;
      enc_idle_l23 <= 1'b0;
      ports_empty  <= 1'b0;
    end else if (running) begin
      run_count <= run_count + 1;
      dec_err   <= (run_count == error_at) ? one_decoder << (run_count % NDEC) : {NDEC{1'b0}};
      if (run_count == job_length) begin
        rq_walk_done <= 1'b1;
      end
      if (run_count == job_length + 2 * tail) begin
        enc_idle_l1 <= 1'b1;
      end
      if (run_count == job_length + 3 * tail) begin
        omd_done <= 1'b1;
      end
      if (run_count == job_length + 4 * tail) begin
        enc_idle_l23 <= 1'b1;
      end
      if (run_count == job_length + 5 * tail) begin
        ports_empty <= 1'b1;
        running     <= 1'b0;
      end
    end
  end

  // Configuration must hold while the job runs
  always @(posedge clk) begin
    if (running && !job_start) begin
      if (cfg_w_m1 !== expect_w_m1 || cfg_h_m1 !== expect_h_m1 ||
          cfg_data_base !== expect_data_base || cfg_md_base !== expect_md_base) begin
        fail("configuration changed during the job");
      end
    end
  end

  // The acknowledge rises only after every done level, and only while the
  // request is high
  wire all_done = rq_walk_done & enc_idle_l1 & enc_idle_l23 & omd_done &
                  ports_empty;
  reg  done_seen [0:2];
  reg  ack_before = 1'b0;

  always @(posedge clk) begin
    done_seen[2] <= done_seen[1];
    done_seen[1] <= done_seen[0];
    done_seen[0] <= all_done;
    ack_before   <= ack;
    if (!rst && ack && !ack_before) begin
      if (done_seen[1] !== 1'b1) begin
        fail("acknowledge before the job's end");
      end
      if (req_sync !== 1'b1) begin
        fail("acknowledge without a request");
      end
    end
  end

  // Outputs are known once both resets have acted
  reg settled = 1'b0;
  reg rst_before [0:1];

  always @(posedge clk) begin
    rst_before[1] <= rst_before[0];
    rst_before[0] <= rst;
  end

  always @(posedge clk) begin
    if (settled) begin
      if ($isunknown({ack, core_busy, job_start, unit_wake, port_reset, err_decode})) begin
        fail("control output unknown");
      end
      if (rst && rst_before[1] && !unit_wake) begin
        fail("unit clocks not woken during reset");
      end
    end
  end

  always @(posedge hclk) begin
    if (settled && hresetn) begin
      if ($isunknown({ahb_hreadyout, ahb_hresp, ahb_hrdata, irq, req})) begin
        fail("fabric output unknown");
      end
    end
  end

  // Memory port window: a port register reset by port_reset must be low
  // from the third clk edge after rst_n falls to the fifth after it rises
  reg port_model = 1'b0;
  reg in_window  = 1'b0;

  always @(posedge clk) begin
    if (port_reset) begin
      port_model <= 1'b0;
    end else begin
      port_model <= 1'b1;
    end
  end

  always @(negedge rst_n) begin
    if (settled) begin
      repeat (3) @(posedge clk);
      in_window = 1'b1;
    end
  end

  always @(posedge rst_n) begin
    if (settled) begin
      repeat (4) @(posedge clk);
      #1;
      if (port_model !== 1'b0) begin
        fail("port released before the fifth edge");
      end
      @(posedge clk);
      in_window = 1'b0;
      #1;
      if (port_model !== 1'b1) begin
        fail("port not released at the fifth edge");
      end
    end
  end

  always @(posedge clk) begin
    #1;
    if (in_window && port_model !== 1'b0) begin
      fail("port active inside the reset window");
    end
  end

  // AHB-Lite transfers, driven on the falling edge of hclk
  task automatic ahb_access(input bit write, input [7:0] addr, input [2:0] size,
                            input [31:0] wdata, output [31:0] rdata, output bit error);
    @(negedge hclk);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = addr;
    ahb_hwrite = write;
    ahb_hsize  = size;
    @(negedge hclk);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? wdata : $urandom;
    error      = 1'b0;
    if (!ahb_hreadyout) begin
      if (ahb_hresp !== 1'b1) begin
        fail("wait state without ERROR");
      end
      @(negedge hclk);
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b1) begin
        fail("ERROR response not two cycles long");
      end
      error = 1'b1;
    end else if (ahb_hresp !== 1'b0) begin
      fail("one-cycle ERROR response");
      error = 1'b1;
    end
    rdata = ahb_hrdata;
  endtask

  task automatic write_reg(input [7:0] addr, input [31:0] data);
    reg [31:0] unused;
    bit        error;
    ahb_access(1'b1, addr, 3'd2, data, unused, error);
    if (error) begin
      fail($sformatf("write to 0x%02h answered ERROR", addr));
    end
  endtask

  task automatic read_reg(input [7:0] addr, output [31:0] data);
    bit error;
    ahb_access(1'b0, addr, 3'd2, 32'd0, data, error);
    if (error) begin
      fail($sformatf("read of 0x%02h answered ERROR", addr));
    end
  endtask

  task automatic check_reg(input [7:0] addr, input [31:0] mask, input [31:0] expected);
    reg [31:0] data;
    read_reg(addr, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("0x%02h reads %08h, expected %08h under mask %08h", addr, data, expected, mask));
    end
  endtask

  task automatic expect_error(input bit write, input [7:0] addr, input [2:0] size);
    reg [31:0] unused;
    bit        error;
    ahb_access(write, addr, size, 32'hFFFF_FFFF, unused, error);
    if (!error) begin
      fail($sformatf("no ERROR for address 0x%02h size %0d", addr, size));
    end
  endtask

  // A write and a read in back-to-back transfers
  task automatic write_then_read(input [7:0] waddr, input [31:0] wdata, input [7:0] raddr,
                                 output [31:0] rdata);
    @(negedge hclk);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = waddr;
    ahb_hwrite = 1'b1;
    ahb_hsize  = 3'd2;
    @(negedge hclk);
    ahb_hwdata = wdata;
    ahb_haddr  = raddr;
    ahb_hwrite = 1'b0;
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
      fail("write in a back-to-back pair not OKAY");
    end
    @(negedge hclk);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
      fail("read in a back-to-back pair not OKAY");
    end
    rdata = ahb_hrdata;
  endtask

  task automatic hclk_cycles(input integer count);
    repeat (count) @(negedge hclk);
  endtask

  // Configuration
  task automatic program_job(input [7:0] w_m1, input [7:0] h_m1);
    integer k;
    reg [39:0] byte_address;
    write_reg(A_SIZE, {16'd0, h_m1, w_m1});
    for (k = 0; k < 8; k = k + 1) begin
      byte_address = {$urandom, $urandom} & 40'hFF_FFFF_FFE0;
      write_reg(A_BASE + 8 * k, byte_address[31:0] | ($urandom & 32'h1F));
      write_reg(A_BASE + 8 * k + 4, {$urandom & 32'hFFFF_FF00} | byte_address[39:32]);
      if (k % 2 == 0) begin
        expect_data_base[35 * (k / 2) +: 35] = byte_address[39:5];
      end else begin
        expect_md_base[35 * (k / 2) +: 35] = byte_address[39:5];
      end
    end
    expect_w_m1 = w_m1;
    expect_h_m1 = h_m1;
  endtask

  task automatic check_config;
    integer k;
    check_reg(A_SIZE, 32'hFFFF_FFFF, {16'd0, expect_h_m1, expect_w_m1});
    for (k = 0; k < 4; k = k + 1) begin
      check_reg(A_BASE + 16 * k, 32'hFFFF_FFFF, {expect_data_base[35 * k +: 27], 5'd0});
      check_reg(A_BASE + 16 * k + 4, 32'hFFFF_FFFF, {24'd0, expect_data_base[35 * k + 27 +: 8]});
      check_reg(A_BASE + 16 * k + 8, 32'hFFFF_FFFF, {expect_md_base[35 * k +: 27], 5'd0});
      check_reg(A_BASE + 16 * k + 12, 32'hFFFF_FFFF, {24'd0, expect_md_base[35 * k + 27 +: 8]});
    end
  endtask

  task automatic wait_not_busy(input integer limit);
    reg [31:0] status;
    integer    count;
    count = 0;
    read_reg(A_STATUS, status);
    while (status[0] && count < limit) begin
      read_reg(A_STATUS, status);
      count = count + 1;
    end
    if (status[0]) begin
      fail("BUSY stuck");
    end
  endtask

  task automatic wait_core_ready;
    reg [31:0] status;
    integer    count;
    count = 0;
    read_reg(A_STATUS, status);
    while (status[1] && count < 100) begin
      read_reg(A_STATUS, status);
      count = count + 1;
    end
    if (status[1]) begin
      fail("CORE_RESET stuck");
    end
  endtask

  task automatic clear_flags;
    write_reg(A_STATUS, ERR_DECODE | ERR_START | ERR_CONFIG);
    write_reg(A_IRQ_STATUS, 32'd1);
  endtask

  // Whole job: start, check BUSY at once, wait for DONE
  task automatic run_job(input bit with_error);
    reg [31:0] status;
    integer    jobs_at_start;
    jobs_at_start = job_count;
    error_at = with_error ? job_length / 2 : -1;
    write_then_read(A_CTRL, 32'd1, A_STATUS, status);
    if (!status[0]) begin
      fail("BUSY not set by START");
    end
    wait_not_busy(400);
    if (job_count != jobs_at_start + 1) begin
      fail("job did not run exactly once");
    end
    check_reg(A_IRQ_STATUS, 32'hFFFF_FFFF, 32'd1);
    check_reg(A_STATUS, 32'hFFFF_FFFF, with_error ? ERR_DECODE : 32'd0);
  endtask

  task automatic core_reset(input integer cycles);
    #($urandom % 680 + 1);
    rst_n = 1'b0;
    #(cycles * 680 + $urandom % 680);
    rst_n = 1'b1;
  endtask

  // Tests
  reg [31:0] data;
  reg [31:0] status;
  integer    count;
  integer    jobs;
  integer    k;

  initial begin
    // Power-up with both resets
    #20000;
    @(negedge hclk);
    hresetn = 1'b1;
    #3000;
    rst_n = 1'b1;
    #10000;
    settled = 1'b1;
    if ($isunknown({ack, core_busy, job_start, unit_wake, port_reset, req, irq})) begin
      fail("outputs unknown after reset");
    end

    // Register map after reset
    check_reg(A_CTRL, 32'hFFFF_FFFF, 32'd0);
    check_reg(A_STATUS, 32'hFFFF_FFFF, 32'd0);
    check_reg(A_IRQ_STATUS, 32'hFFFF_FFFF, 32'd0);
    check_reg(A_IRQ_ENABLE, 32'hFFFF_FFFF, 32'd0);
    check_reg(A_SIZE, 32'hFFFF_FFFF, 32'd0);
    check_reg(A_ID, 32'hFFFF_FFFF, 32'h4D49_5047);
    check_reg(A_PARAM, 32'hFFFF_FFFF, LANES);
    for (k = 0; k < 16; k = k + 1) begin
      check_reg(A_BASE + 4 * k, 32'hFFFF_FFFF, 32'd0);
    end

    // Read and write fields, with read-only and reserved bits
    write_reg(A_SIZE, 32'hFFFF_FFFF);
    check_reg(A_SIZE, 32'hFFFF_FFFF, 32'h0000_FFFF);
    write_reg(A_BASE, 32'hFFFF_FFFF);
    check_reg(A_BASE, 32'hFFFF_FFFF, 32'hFFFF_FFE0);
    write_reg(A_BASE + 4, 32'hFFFF_FFFF);
    check_reg(A_BASE + 4, 32'hFFFF_FFFF, 32'h0000_00FF);
    write_reg(A_IRQ_ENABLE, 32'hFFFF_FFFF);
    check_reg(A_IRQ_ENABLE, 32'hFFFF_FFFF, 32'd1);
    write_reg(A_IRQ_ENABLE, 32'd0);
    write_reg(A_ID, 32'd0);
    write_reg(A_PARAM, 32'd0);
    write_reg(A_STATUS, 32'hFFFF_FFFF);
    write_reg(A_CTRL, 32'hFFFF_FFFE);
    check_reg(A_ID, 32'hFFFF_FFFF, 32'h4D49_5047);
    check_reg(A_PARAM, 32'hFFFF_FFFF, LANES);
    check_reg(A_STATUS, 32'hFFFF_FFFF, 32'd0);
    if (job_count != 0) begin
      fail("a CTRL write without bit 0 started a job");
    end
    for (k = 0; k < 16; k = k + 1) begin
      write_reg(A_BASE + 4 * k, 32'hA5A5_5A5A ^ k);
    end
    for (k = 0; k < 16; k = k + 1) begin
      check_reg(A_BASE + 4 * k, 32'hFFFF_FFFF, (32'hA5A5_5A5A ^ k) & ((k % 2) ? 32'hFF : 32'hFFFF_FFE0));
    end

    // A read right behind a write sees the new value
    write_then_read(A_SIZE, 32'h0000_1234, A_SIZE, data);
    if (data !== 32'h0000_1234) begin
      fail("read behind a write returned the old value");
    end

    // ERROR responses change nothing
    expect_error(1'b1, A_SIZE, 3'd0);
    expect_error(1'b1, A_SIZE, 3'd1);
    expect_error(1'b1, A_SIZE, 3'd3);
    expect_error(1'b1, A_SIZE + 1, 3'd2);
    expect_error(1'b1, A_SIZE + 2, 3'd2);
    expect_error(1'b1, A_CTRL + 1, 3'd2);
    expect_error(1'b0, 8'h1C, 3'd2);
    expect_error(1'b1, 8'h1C, 3'd2);
    expect_error(1'b0, 8'h60, 3'd2);
    expect_error(1'b1, 8'hFC, 3'd2);
    expect_error(1'b0, A_STATUS, 3'd0);
    expect_error(1'b1, A_CTRL, 3'd1);
    check_reg(A_SIZE, 32'hFFFF_FFFF, 32'h0000_1234);
    check_reg(A_STATUS, 32'hFFFF_FFFF, 32'd0);
    if (job_count != 0) begin
      fail("an ERROR transfer started a job");
    end

    // IDLE and BUSY transfers are OKAY with no wait
    @(negedge hclk);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b01;
    ahb_haddr  = A_CTRL;
    ahb_hwrite = 1'b1;
    ahb_hsize  = 3'd0;
    @(negedge hclk);
    ahb_htrans = 2'b00;
    ahb_hwdata = 32'd1;
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
      fail("BUSY transfer not OKAY");
    end
    @(negedge hclk);
    ahb_hsel = 1'b0;
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
      fail("IDLE transfer not OKAY");
    end
    hclk_cycles(20);
    if (job_count != 0) begin
      fail("an IDLE or BUSY transfer started a job");
    end

    // Normal job with odd sizes, interrupt enabled
    program_job(8'd2, 8'd4);
    check_config;
    write_reg(A_IRQ_ENABLE, 32'd1);
    run_job(1'b0);
    if (irq !== 1'b1) begin
      fail("irq low with DONE and DONE_EN set");
    end
    write_reg(A_IRQ_ENABLE, 32'd0);
    hclk_cycles(1);
    if (irq !== 1'b0) begin
      fail("irq high with DONE_EN clear");
    end
    write_reg(A_IRQ_ENABLE, 32'd1);
    write_reg(A_IRQ_STATUS, 32'd1);
    check_reg(A_IRQ_STATUS, 32'hFFFF_FFFF, 32'd0);
    hclk_cycles(1);
    if (irq !== 1'b0) begin
      fail("irq high after DONE cleared");
    end

    // Decode error, reported with DONE and cleared by W1C
    program_job(8'd0, 8'd0);
    run_job(1'b1);
    write_reg(A_STATUS, ERR_DECODE);
    check_reg(A_STATUS, 32'hFFFF_FFFF, 32'd0);
    clear_flags;

    // START and configuration writes while BUSY are refused
    program_job(8'd254, 8'd126);
    job_length = 300;
    error_at   = -1;
    jobs = job_count;
    write_reg(A_CTRL, 32'd1);
    hclk_cycles(2);
    write_reg(A_CTRL, 32'd1);
    check_reg(A_STATUS, 32'hFFFF_FFFF, BUSY | ERR_START);
    write_reg(A_SIZE, 32'h0000_0505);
    write_reg(A_BASE + 8, 32'hFFFF_FFFF);
    check_reg(A_STATUS, 32'hFFFF_FFFF, BUSY | ERR_START | ERR_CONFIG);
    check_config;
    write_reg(A_STATUS, ERR_START);
    check_reg(A_STATUS, 32'hFFFF_FFFF, BUSY | ERR_CONFIG);
    wait_not_busy(400);
    check_reg(A_IRQ_STATUS, 32'hFFFF_FFFF, 32'd1);
    if (job_count != jobs + 1) begin
      fail("refused START ran a job");
    end
    clear_flags;

    // The job end waits for each done level in turn
    job_length = 20;
    tail       = 25;
    program_job(8'd6, 8'd1);
    run_job(1'b0);
    tail = 3;
    clear_flags;

    // Random jobs
    for (k = 0; k < 6; k = k + 1) begin
      job_length = 10 + $urandom % 60;
      program_job($urandom, $urandom);
      run_job(k % 3 == 1);
      clear_flags;
    end

    // START during core reset is refused
    jobs = job_count;
    fork
      core_reset(40);
    join_none
    count = 0;
    read_reg(A_STATUS, status);
    while (!status[1] && count < 100) begin
      read_reg(A_STATUS, status);
      count = count + 1;
    end
    if (!status[1]) begin
      fail("CORE_RESET not seen");
    end
    write_reg(A_CTRL, 32'd1);
    check_reg(A_STATUS, BUSY | ERR_START, ERR_START);
    wait (rst_n === 1'b1);
    wait_core_ready;
    hclk_cycles(10);
    if (job_count != jobs) begin
      fail("START refused during core reset ran a job");
    end
    clear_flags;

    // rst_n alone in mid-job: ERR_START, no DONE, BUSY clears
    job_length = 400;
    program_job(8'd9, 8'd3);
    write_reg(A_CTRL, 32'd1);
    wait (running === 1'b1);
    repeat (50) @(posedge clk);
    core_reset(12);
    wait_not_busy(100);
    wait_core_ready;
    check_reg(A_STATUS, 32'hFFFF_FFFF, ERR_START);
    check_reg(A_IRQ_STATUS, 32'hFFFF_FFFF, 32'd0);
    if (irq !== 1'b0) begin
      fail("irq after a job abandoned by rst_n");
    end
    clear_flags;

    // First transfer after rst_n: START is taken once CORE_RESET has fallen
    job_length = 30;
    program_job(8'd0, 8'd6);
    core_reset(10);
    wait_core_ready;
    run_job(1'b0);
    clear_flags;

    // hresetn alone in mid-job: the job completes with its copy, BUSY holds,
    // START and configuration writes are refused, and DONE is lost
    job_length = 500;
    program_job(8'd17, 8'd33);
    jobs = job_count;
    write_reg(A_CTRL, 32'd1);
    wait (running === 1'b1);
    @(negedge hclk);
    hresetn = 1'b0;
    hclk_cycles(3);
    hresetn = 1'b1;
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = A_STATUS;
    ahb_hwrite = 1'b0;
    ahb_hsize  = 3'd2;
    @(negedge hclk);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== BUSY) begin
      fail($sformatf("first read after hresetn gave %08h", ahb_hrdata));
    end
    check_reg(A_SIZE, 32'hFFFF_FFFF, 32'd0);
    write_reg(A_CTRL, 32'd1);
    write_reg(A_SIZE, 32'h0000_0101);
    check_reg(A_STATUS, 32'hFFFF_FFFF, BUSY | ERR_START | ERR_CONFIG);
    check_reg(A_SIZE, 32'hFFFF_FFFF, 32'd0);
    wait_not_busy(600);
    check_reg(A_IRQ_STATUS, 32'hFFFF_FFFF, 32'd0);
    if (job_count != jobs + 1) begin
      fail("job after hresetn not run exactly once");
    end
    jobs = job_count;
    clear_flags;

    // hresetn right after START: the copy is discarded within the four cycles
    for (k = 0; k < 4; k = k + 1) begin
      job_length = 30;
      program_job($urandom, $urandom);
      write_reg(A_CTRL, 32'd1);
      @(negedge hclk);
      hresetn = 1'b0;
      @(negedge hclk);
      hresetn = 1'b1;
      wait_not_busy(50);
      repeat (20) @(posedge clk);
      if (job_count != jobs) begin
        fail("START cut by hresetn ran a job");
      end
      if (core_busy !== 1'b0 || running !== 1'b0) begin
        fail("core not idle after a discarded copy");
      end
    end

    // First transfer after hresetn: a write in the first cycle is taken
    @(negedge hclk);
    hresetn = 1'b0;
    @(negedge hclk);
    hresetn    = 1'b1;
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = A_SIZE;
    ahb_hwrite = 1'b1;
    ahb_hsize  = 3'd2;
    @(negedge hclk);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = 32'h0000_0302;
    hclk_cycles(1);
    check_reg(A_SIZE, 32'hFFFF_FFFF, 32'h0000_0302);
    job_length = 25;
    program_job(8'd2, 8'd3);
    run_job(1'b0);
    clear_flags;

    // rst_n as the acknowledge comes up: exactly one of DONE and ERR_START
    job_length = 60;
    program_job(8'd4, 8'd4);
    write_reg(A_CTRL, 32'd1);
    wait (ack === 1'b1);
    core_reset(10);
    wait_not_busy(100);
    read_reg(A_IRQ_STATUS, data);
    read_reg(A_STATUS, status);
    if (data[0] == status[9]) begin
      fail("reset at the acknowledge gave both or neither of DONE and ERR_START");
    end
    clear_flags;

    // Both resets in mid-job: both domains start clean
    job_length = 300;
    program_job(8'd31, 8'd31);
    jobs = job_count;
    write_reg(A_CTRL, 32'd1);
    wait (running === 1'b1);
    @(negedge hclk);
    hresetn = 1'b0;
    rst_n   = 1'b0;
    #10000;
    @(negedge hclk);
    hresetn = 1'b1;
    rst_n   = 1'b1;
    hclk_cycles(10);
    check_reg(A_STATUS, 32'hFFFF_FFFF, 32'd0);
    check_reg(A_IRQ_STATUS, 32'hFFFF_FFFF, 32'd0);
    repeat (50) @(posedge clk);
    if (running !== 1'b0 || job_count != jobs + 1) begin
      fail("a job ran after both resets");
    end

    // One more job to show the block recovered
    job_length = 20;
    program_job(8'd1, 8'd2);
    run_job(1'b1);

    hclk_cycles(5);
    $display("%0d jobs run, ended at %0t ps", job_count, $time);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
