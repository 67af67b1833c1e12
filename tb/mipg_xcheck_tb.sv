// Four-state reset check: no control output of mipg is unknown after reset
`timescale 1ns/1ps

module mipg_xcheck_tb;

  localparam real CLK_PERIOD = 0.68;
  localparam real HCLK_PERIOD = 1.25;
  localparam int CORE_RESET_CYCLES = 12;
  localparam int FABRIC_RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 64;

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] NONSEQ = 2'd2;

  // Registers read after reset
  localparam int READS = 8;
  localparam logic [7:0] READ_ADDRESS [0:READS-1] = '{8'h04, 8'h08, 8'h0C, 8'h10, 8'h14, 8'h18, 8'h20, 8'h5C};

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  // A reset named by +skip_reset=NAME is never asserted, which must make the check fail
  string skip_reset = "";

  int unknown_outputs = 0;
  int checks = 0;
  longint clk_cycles = 0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;
  always #(HCLK_PERIOD / 2.0) hclk = ~hclk;

  always @(posedge clk) clk_cycles <= clk_cycles + 1;

  // Inputs, all at known values
  logic         mem_rd_req_ready = 1'b1;
  logic         mem_rd_rsp_valid = 1'b0;
  logic [511:0] mem_rd_rsp_data = '0;
  logic         mem_wr0_ready = 1'b1;
  logic         mem_wr1_ready = 1'b1;
  logic         pt_in_valid = 1'b0;
  logic [511:0] pt_in_data = '0;
  logic [23:0]  pt_in_side = '0;
  logic         ahb_hsel = 1'b0;
  logic [7:0]   ahb_haddr = 8'h00;
  logic [1:0]   ahb_htrans = IDLE;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;

  // Outputs
  wire          mem_rd_req_valid;
  wire [34:0]   mem_rd_req_addr0;
  wire [34:0]   mem_rd_req_addr1;
  wire [1:0]    mem_rd_req_mask;
  wire          mem_rd_rsp_ready;
  wire          mem_wr0_valid;
  wire [34:0]   mem_wr0_addr;
  wire [255:0]  mem_wr0_data;
  wire          mem_wr1_valid;
  wire [34:0]   mem_wr1_addr;
  wire [255:0]  mem_wr1_data;
  wire          pt_out_valid;
  wire [511:0]  pt_out_data;
  wire [23:0]   pt_out_side;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire [31:0]   ahb_hrdata;
  wire          irq;
  wire [15:0]   scan_out;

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

  function automatic void expect_known(string name, logic [511:0] value, int width);
    logic [511:0] mask;
    mask = (width == 512) ? '1 : ((512'd1 << width) - 1);
    checks = checks + 1;
    if ($isunknown(value & mask)) begin
      unknown_outputs = unknown_outputs + 1;
      if (unknown_outputs <= 20) begin
        $display("UNKNOWN at %0.3f ns (clk cycle %0d): %s = %0h", $realtime, clk_cycles, name, value & mask);
      end
    end
  endfunction

  // Pass-through: valid is defined two cycles after clk starts
  initial begin
    repeat (2) @(posedge clk);
    #0.05;
    expect_known("pt_out_valid", pt_out_valid, 1);
  end

  // Core reset, held for more than the 8 cycles that the interface asks for
  initial begin
    void'($value$plusargs("skip_reset=%s", skip_reset));
    if (skip_reset == "rst_n") begin
      rst_n = 1'b1;
    end else begin
      repeat (CORE_RESET_CYCLES) @(posedge clk);
      #(CLK_PERIOD / 4.0) rst_n = 1'b1;
    end
  end

  // Fabric reset, released just after an hclk edge as a bus fabric drives it
  initial begin
    if (skip_reset == "hresetn") begin
      hresetn = 1'b1;
    end else begin
      repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
      hresetn <= 1'b1;
    end
  end

  // Control outputs in every clk cycle from the end of reset on
  bit watching = 1'b0;

  always @(negedge clk) begin
    if (watching) begin
      expect_known("mem_rd_req_valid", mem_rd_req_valid, 1);
      expect_known("mem_rd_rsp_ready", mem_rd_rsp_ready, 1);
      expect_known("mem_wr0_valid", mem_wr0_valid, 1);
      expect_known("mem_wr1_valid", mem_wr1_valid, 1);
      expect_known("pt_out_valid", pt_out_valid, 1);
    end
  end

  always @(negedge hclk) begin
    if (watching) begin
      expect_known("ahb_hreadyout", ahb_hreadyout, 1);
      expect_known("ahb_hresp", ahb_hresp, 1);
      expect_known("irq", irq, 1);
    end
  end

  // One read: address phase, then data phase until hreadyout
  task automatic read_register(logic [7:0] address);
    @(posedge hclk);
    #0.1;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = NONSEQ;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    @(posedge hclk);
    #0.1;
    ahb_hsel = 1'b0;
    ahb_htrans = IDLE;
    @(negedge hclk);
    while (ahb_hreadyout !== 1'b1) begin
      @(negedge hclk);
    end
    expect_known($sformatf("ahb_hrdata at 0x%02h", address), ahb_hrdata, 32);
    $display("READ 0x%02h = %08h", address, ahb_hrdata);
  endtask

  // Sequence
  initial begin
    wait (rst_n === 1'b1 || skip_reset == "rst_n");
    @(posedge clk);
    watching = 1'b1;

    repeat (CHECK_CYCLES) @(posedge clk);
    for (int i = 0; i < READS; i++) begin
      read_register(READ_ADDRESS[i]);
    end
    repeat (8) @(posedge clk);

    $display("FIGURE xcheck_checks %0d", checks);
    $display("FIGURE xcheck_unknown_outputs %0d", unknown_outputs);
    if (unknown_outputs == 0 && checks > 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
      $error("%0d unknown control outputs after reset", unknown_outputs);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2000;
    $display("FIGURE xcheck_unknown_outputs %0d", unknown_outputs);
    $display("FAIL");
    $error("watchdog: the check did not finish");
    $finish;
  end

endmodule
