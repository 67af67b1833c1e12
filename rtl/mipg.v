// Estragon-MIPG top level: port registers, skid buffers, the write port 1
// arbiter, the reset synchronizer and the unit clock gates around the units.
module mipg #(
  parameter LANES = 4
) (
  input  wire         clk,
  input  wire         rst_n,
  output wire         mem_rd_req_valid,
  input  wire         mem_rd_req_ready,
  output wire [34:0]  mem_rd_req_addr0,
  output wire [34:0]  mem_rd_req_addr1,
  output wire [1:0]   mem_rd_req_mask,
  input  wire         mem_rd_rsp_valid,
  output wire         mem_rd_rsp_ready,
  input  wire [511:0] mem_rd_rsp_data,
  output wire         mem_wr0_valid,
  input  wire         mem_wr0_ready,
  output wire [34:0]  mem_wr0_addr,
  output wire [255:0] mem_wr0_data,
  output wire         mem_wr1_valid,
  input  wire         mem_wr1_ready,
  output wire [34:0]  mem_wr1_addr,
  output wire [255:0] mem_wr1_data,
  input  wire         pt_in_valid,
  input  wire [511:0] pt_in_data,
  input  wire [23:0]  pt_in_side,
  output wire         pt_out_valid,
  output wire [511:0] pt_out_data,
  output wire [23:0]  pt_out_side,
  input  wire         hclk,
  input  wire         hresetn,
  input  wire         ahb_hsel,
  input  wire [7:0]   ahb_haddr,
  input  wire [1:0]   ahb_htrans,
  input  wire         ahb_hwrite,
  input  wire [2:0]   ahb_hsize,
  input  wire [31:0]  ahb_hwdata,
  input  wire         ahb_hready,
  output wire         ahb_hreadyout,
  output wire         ahb_hresp,
  output wire [31:0]  ahb_hrdata,
  output wire         irq,
  input  wire         scan_en,
  input  wire [15:0]  scan_in,
  output wire [15:0]  scan_out
);

  localparam NDEC = LANES / 2;

  // Scan chains are stitched after placement
  assign scan_out = 16'd0;

  // Core reset: rst_n is taken as data, asserted asynchronously
  wire rst_n_sync;
  wire rst;

  mipg_sync u_rst_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  assign rst = ~rst_n_sync;

  // Fabric registers and crossings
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

  // Control
  wire [7:0]      cfg_w_m1;
  wire [7:0]      cfg_h_m1;
  wire [139:0]    cfg_data_base;
  wire [139:0]    cfg_md_base;
  wire            job_start;
  wire            rq_walk_done;
  wire            enc_idle_l1;
  wire            enc_idle_l23;
  wire            enc_quiet_l1;
  wire            enc_quiet_l23;
  wire            omd_done;
  wire            ports_empty;
  wire [NDEC-1:0] dec_err;
  wire            unit_wake;
  wire            port_reset;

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

  // Unit clock gates
  // Each enable is a register on the free clock. It is set by unit_wake
  // (reset and job start) and in the cycle after its unit could change
  // state or a transfer towards it became due. Where a transfer has a
  // ready, the ready is masked by the receiving gate's enable instead, so
  // that no transfer lands behind a closed gate.
  wire gclk_rq;
  wire gclk_dec;
  wire gclk_tfc;
  wire gclk_omd;
  reg  rq_clk_en;
  reg  dec_clk_en;
  reg  tfc_clk_en;
  reg  omd_clk_en;

  mipg_icg u_icg_rq (
    .clk     (clk),
    .en      (rq_clk_en),
    .scan_en (scan_en),
    .gclk    (gclk_rq)
  );

  mipg_icg u_icg_dec (
    .clk     (clk),
    .en      (dec_clk_en),
    .scan_en (scan_en),
    .gclk    (gclk_dec)
  );

  mipg_icg u_icg_tfc (
    .clk     (clk),
    .en      (tfc_clk_en),
    .scan_en (scan_en),
    .gclk    (gclk_tfc)
  );

  mipg_icg u_icg_omd (
    .clk     (clk),
    .en      (omd_clk_en),
    .scan_en (scan_en),
    .gclk    (gclk_omd)
  );

  // Memory-port and encoder-link data registers
  // The data halves of the port skid buffers, the port registers and the
  // skid buffers towards and from the encoders load only on a transfer.
  // The response skid buffer takes its beats from the port without a
  // ready of ours in between, so it has a gate of its own (gclk_rsp). The
  // others share gclk_port. Both enables are set below. Every valid and
  // ready stays on the free clock, so that the ports keep their timing in
  // reset.
  reg  port_clk_en;
  reg  rsp_clk_en;
  wire gclk_port;
  wire gclk_rsp;

  mipg_icg u_icg_port (
    .clk     (clk),
    .en      (port_clk_en),
    .scan_en (scan_en),
    .gclk    (gclk_port)
  );

  mipg_icg u_icg_rsp (
    .clk     (clk),
    .en      (rsp_clk_en),
    .scan_en (scan_en),
    .gclk    (gclk_rsp)
  );

  // Read port: request skid buffer and port register
  wire        rdq_valid;
  wire        rdq_ready;
  wire [34:0] rdq_addr0;
  wire [34:0] rdq_addr1;
  wire [1:0]  rdq_mask;
  wire        rdq_skid_valid;
  wire [71:0] rdq_skid_data;
  reg         rd_req_valid;
  reg  [71:0] rd_req_payload;

  wire rd_req_free = ~rd_req_valid | mem_rd_req_ready;

  mipg_skid #(
    .WIDTH (72)
  ) u_rdq_skid (
    .clk       (clk),
    .data_clk  (gclk_port),
    .rst       (port_reset),
    .in_valid  (rdq_valid & port_clk_en),
    .in_ready  (rdq_ready),
    .in_data   ({rdq_mask, rdq_addr1, rdq_addr0}),
    .out_valid (rdq_skid_valid),
    .out_ready (rd_req_free),
    .out_data  (rdq_skid_data)
  );

  always @(posedge clk) begin
    if (port_reset) begin
      rd_req_valid <= 1'b0;
    end else if (rd_req_free) begin
      rd_req_valid <= rdq_skid_valid;
    end
  end

  always @(posedge gclk_port) begin
    if (rd_req_free & rdq_skid_valid) begin
      rd_req_payload <= rdq_skid_data;
    end
  end

  assign mem_rd_req_valid = rd_req_valid;
  assign mem_rd_req_addr0 = rd_req_payload[34:0];
  assign mem_rd_req_addr1 = rd_req_payload[69:35];
  assign mem_rd_req_mask  = rd_req_payload[71:70];

  // Read port: response skid buffer, its entries right behind the pins
  // The buffer is built as eight 64-bit groups, each with its own control
  // flops and its own copy of rsp_ready, because one control set drove all
  // 1,024 data flops through ten levels of buffers. Group 0 gives the
  // port's ready and the request unit's valid.
  wire         rsp_valid;
  wire [7:0]   rsp_ready_copy;
  wire [511:0] rsp_in;
  wire [7:0]   rsp_group_in_ready;
  wire [7:0]   rsp_group_out_valid;

  genvar rsp_group;
  generate
    for (rsp_group = 0; rsp_group < 8; rsp_group = rsp_group + 1) begin : g_rsp_group
      mipg_skid #(
        .WIDTH (64)
      ) u_rsp_skid (
        .clk       (clk),
        .data_clk  (gclk_rsp),
        .rst       (port_reset),
        .in_valid  (mem_rd_rsp_valid),
        .in_ready  (rsp_group_in_ready[rsp_group]),
        .in_data   (mem_rd_rsp_data[64*rsp_group +: 64]),
        .out_valid (rsp_group_out_valid[rsp_group]),
        .out_ready (rsp_ready_copy[rsp_group]),
        .out_data  (rsp_in[64*rsp_group +: 64])
      );
    end
  endgenerate

  assign mem_rd_rsp_ready = rsp_group_in_ready[0];
  assign rsp_valid = rsp_group_out_valid[0];

  // Request unit
  wire            tile_valid;
  wire            tile_ready;
  wire [7:0]      tile_x;
  wire [7:0]      tile_y;
  wire [NDEC-1:0]   bd_valid;
  wire [NDEC-1:0]   bd_ready;
  wire [4*NDEC-1:0] bd_code;
  wire [NDEC-1:0]   bd_bank;
  wire [3*NDEC-1:0] bd_rank;
  wire [2*NDEC-1:0] bd_slot;
  wire [NDEC-1:0]   bd_last;
  wire [511:0]      rsp_data;
  wire [NDEC-1:0]   dq_push0;
  wire [NDEC-1:0]   dq_push1;
  wire [NDEC-1:0]   dq_pop;
  wire              rq_rsp_ready;
  wire              rq_busy;

  mipg_rq #(
    .LANES (LANES)
  ) u_rq (
    .clk           (gclk_rq),
    .rst           (rst),
    .job_start     (job_start),
    .cfg_w_m1      (cfg_w_m1),
    .cfg_h_m1      (cfg_h_m1),
    .cfg_data_base0 (cfg_data_base[34:0]),
    .cfg_md_base0   (cfg_md_base[34:0]),
    .rdq_valid     (rdq_valid),
    .rdq_ready     (rdq_ready & port_clk_en),
    .rdq_addr0     (rdq_addr0),
    .rdq_addr1     (rdq_addr1),
    .rdq_mask      (rdq_mask),
    .rsp_valid     (rsp_valid),
    .rsp_ready     (rq_rsp_ready),
    .rsp_ready_copy (rsp_ready_copy),
    .rsp_in        (rsp_in),
    .tile_valid    (tile_valid),
    .tile_ready    (tile_ready & tfc_clk_en),
    .tile_x        (tile_x),
    .tile_y        (tile_y),
    .bd_valid      (bd_valid),
    .bd_ready      (bd_ready & {NDEC{dec_clk_en}}),
    .bd_code       (bd_code),
    .bd_bank       (bd_bank),
    .bd_rank       (bd_rank),
    .bd_slot       (bd_slot),
    .bd_last       (bd_last),
    .rsp_data      (rsp_data),
    .dq_push0      (dq_push0),
    .dq_push1      (dq_push1),
    .dq_pop        (dq_pop),
    .rq_walk_done  (rq_walk_done),
    .busy          (rq_busy)
  );

  // Decoders
  wire [NDEC-1:0]     tb_we;
  wire [NDEC-1:0]     tb_bank;
  wire [2*NDEC-1:0]   tb_slot;
  wire [6*NDEC-1:0]   tb_addr;
  wire [256*NDEC-1:0] tb_wdata;
  wire [NDEC-1:0]     tb_done;
  wire [2*NDEC-1:0]   tb_free;
  wire [NDEC-1:0]     dec_busy;
  wire [NDEC-1:0]     tb_due;
  wire [NDEC-1:0]     pop_due;

  genvar d;
  generate
    for (d = 0; d < NDEC; d = d + 1) begin : g_dec
      mipg_dec #(
        .LANES (LANES)
      ) u_dec (
        .clk      (gclk_dec),
        .rst      (rst),
        .bd_valid (bd_valid[d] & rq_clk_en),
        .bd_ready (bd_ready[d]),
        .bd_code  (bd_code[4*d +: 4]),
        .bd_bank  (bd_bank[d]),
        .bd_rank  (bd_rank[3*d +: 3]),
        .bd_slot  (bd_slot[2*d +: 2]),
        .bd_last  (bd_last[d]),
        .rsp_data (rsp_data),
        .dq_push0 (dq_push0[d]),
        .dq_push1 (dq_push1[d]),
        .dq_pop   (dq_pop[d]),
        .tb_we    (tb_we[d]),
        .tb_bank  (tb_bank[d]),
        .tb_slot  (tb_slot[2*d +: 2]),
        .tb_addr  (tb_addr[6*d +: 6]),
        .tb_wdata (tb_wdata[256*d +: 256]),
        .tb_done  (tb_done[d]),
        .tb_free  (tb_free[2*d +: 2]),
        .dec_err  (dec_err[d]),
        .busy     (dec_busy[d]),
        .tb_due   (tb_due[d]),
        .pop_due  (pop_due[d])
      );
    end
  endgenerate

  // Tile buffer, filter and cascade
  wire [1:0]          tb_full;
  wire                fl_re;
  wire                fl_bank;
  wire                fl_pair;
  wire [5:0]          fl_addr;
  wire [1023:0]       fl_rdata;
  wire [1:0]          fl_clear;
  wire                n1_valid;
  wire [32*LANES-1:0] n1_px;
  wire [2:0]          n1_word;
  wire                n1_pair;
  wire [2:0]          n1_rank;
  wire                n1_bank;
  wire [7:0]          n1_tile_x;
  wire [7:0]          n1_tile_y;
  wire                n1_stall;
  wire                tbuf_busy;
  wire                flt_busy;
  wire                csc_busy;

  mipg_tbuf #(
    .LANES (LANES)
  ) u_tbuf (
    .clk      (gclk_tfc),
    .rst      (rst),
    .tb_we    (tb_we),
    .tb_bank  (tb_bank),
    .tb_slot  (tb_slot),
    .tb_addr  (tb_addr),
    .tb_wdata (tb_wdata),
    .tb_done  (tb_done),
    .tb_free  (tb_free),
    .tb_full  (tb_full),
    .fl_re    (fl_re),
    .fl_bank  (fl_bank),
    .fl_pair  (fl_pair),
    .fl_addr  (fl_addr),
    .fl_rdata (fl_rdata),
    .fl_clear (fl_clear),
    .busy     (tbuf_busy)
  );

  mipg_flt #(
    .LANES (LANES)
  ) u_flt (
    .clk        (gclk_tfc),
    .rst        (rst),
    .tile_valid (tile_valid & rq_clk_en),
    .tile_ready (tile_ready),
    .tile_x     (tile_x),
    .tile_y     (tile_y),
    .tb_full    (tb_full),
    .fl_re      (fl_re),
    .fl_bank    (fl_bank),
    .fl_pair    (fl_pair),
    .fl_addr    (fl_addr),
    .fl_rdata   (fl_rdata),
    .fl_clear   (fl_clear),
    .n1_valid   (n1_valid),
    .n1_px      (n1_px),
    .n1_word    (n1_word),
    .n1_pair    (n1_pair),
    .n1_rank    (n1_rank),
    .n1_bank    (n1_bank),
    .n1_tile_x  (n1_tile_x),
    .n1_tile_y  (n1_tile_y),
    .n1_stall   (n1_stall),
    .busy       (flt_busy)
  );

  wire         e1_valid;
  wire         e1_ready;
  wire [2:0]   e1_tag;
  wire [1:0]   e1_pair;
  wire         e1_half;
  wire [255:0] e1_data;
  wire [34:0]  e1_addr;
  wire [24:0]  e1_id;
  wire         e23_valid;
  wire         e23_ready;
  wire [2:0]   e23_tag;
  wire [1:0]   e23_pair;
  wire         e23_half;
  wire [255:0] e23_data;
  wire [34:0]  e23_addr;
  wire [24:0]  e23_id;

  mipg_csc #(
    .LANES (LANES)
  ) u_csc (
    .clk           (gclk_tfc),
    .rst           (rst),
    .job_start     (job_start),
    .cfg_w_m1      (cfg_w_m1),
    .cfg_h_m1      (cfg_h_m1),
    .cfg_data_base (cfg_data_base),
    .n1_valid      (n1_valid),
    .n1_px         (n1_px),
    .n1_word       (n1_word),
    .n1_pair       (n1_pair),
    .n1_rank       (n1_rank),
    .n1_bank       (n1_bank),
    .n1_tile_x     (n1_tile_x),
    .n1_tile_y     (n1_tile_y),
    .n1_stall      (n1_stall),
    .e1_valid      (e1_valid),
    .e1_ready      (e1_ready),
    .e1_tag        (e1_tag),
    .e1_pair       (e1_pair),
    .e1_half       (e1_half),
    .e1_data       (e1_data),
    .e1_addr       (e1_addr),
    .e1_id         (e1_id),
    .e23_valid     (e23_valid),
    .e23_ready     (e23_ready),
    .e23_tag       (e23_tag),
    .e23_pair      (e23_pair),
    .e23_half      (e23_half),
    .e23_data      (e23_data),
    .e23_addr      (e23_addr),
    .e23_id        (e23_id),
    .busy          (csc_busy)
  );

  // Encoder resets and gate enables, registered next to each partition
  // clk_en is set while the encoder has work under way (it is not quiet) or
  // a word for it waits in the cascade's output register or the skid buffer.
  // Blocks held in assembly need no clock until their next word arrives.
  // The partition registers clk_en once more ahead of its gate, so the top
  // keeps a copy of that register (enc_l1_open) and the skid buffer hands a
  // word over only while the copy is set.
  reg  enc_l1_rst;
  reg  enc_l23_rst;
  reg  enc_l1_clk_en;
  reg  enc_l23_clk_en;
  reg  enc_l1_open;
  reg  enc_l23_open;
  wire enc_l1_in_valid;
  wire enc_l23_in_valid;

  always @(posedge clk) begin
    enc_l1_rst     <= rst;
    enc_l23_rst    <= rst;
    enc_l1_clk_en  <= ~enc_quiet_l1 | e1_valid | enc_l1_in_valid;
    enc_l23_clk_en <= ~enc_quiet_l23 | e23_valid | enc_l23_in_valid;
    enc_l1_open    <= enc_l1_clk_en | enc_l1_rst;
    enc_l23_open   <= enc_l23_clk_en | enc_l23_rst;
  end

  // Level N+1 encoder with its input and output skid buffers
  wire         enc_l1_in_ready;
  wire [321:0] enc_l1_in_word;
  wire         enc_l1_wr_valid;
  wire         enc_l1_wr_ready;
  wire [34:0]  enc_l1_wr_addr;
  wire [255:0] enc_l1_wr_data;
  wire         enc_l1_code_valid;
  wire         enc_l1_code_ready;
  wire [24:0]  enc_l1_code_id;
  wire [3:0]   enc_l1_code_value;

  wire e1_room;

  assign e1_ready = e1_room & port_clk_en;

  mipg_skid #(
    .WIDTH (322)
  ) u_e1_skid (
    .clk       (clk),
    .data_clk  (gclk_port),
    .rst       (rst),
    .in_valid  (e1_valid & port_clk_en),
    .in_ready  (e1_room),
    .in_data   ({e1_tag, e1_pair, e1_half, e1_data, e1_addr, e1_id}),
    .out_valid (enc_l1_in_valid),
    .out_ready (enc_l1_in_ready & enc_l1_open),
    .out_data  (enc_l1_in_word)
  );

  mipg_enc u_enc_l1 (
    .clk        (clk),
    .rst        (enc_l1_rst),
    .clk_en     (enc_l1_clk_en),
    .scan_en    (scan_en),
    .scan_in    (2'b00),
    .scan_out   (),
    .in_valid   (enc_l1_in_valid),
    .in_ready   (enc_l1_in_ready),
    .in_tag     (enc_l1_in_word[321:319]),
    .in_pair    (enc_l1_in_word[318:317]),
    .in_half    (enc_l1_in_word[316]),
    .in_data    (enc_l1_in_word[315:60]),
    .in_addr    (enc_l1_in_word[59:25]),
    .in_id      (enc_l1_in_word[24:0]),
    .wr_valid   (enc_l1_wr_valid),
    .wr_ready   (enc_l1_wr_ready),
    .wr_addr    (enc_l1_wr_addr),
    .wr_data    (enc_l1_wr_data),
    .code_valid (enc_l1_code_valid),
    .code_ready (enc_l1_code_ready),
    .code_id    (enc_l1_code_id),
    .code_value (enc_l1_code_value),
    .idle       (enc_idle_l1),
    .quiet      (enc_quiet_l1)
  );

  // Level N+2 and N+3 encoder
  wire         enc_l23_in_ready;
  wire [321:0] enc_l23_in_word;
  wire         enc_l23_wr_valid;
  wire         enc_l23_wr_ready;
  wire [34:0]  enc_l23_wr_addr;
  wire [255:0] enc_l23_wr_data;
  wire         enc_l23_code_valid;
  wire         enc_l23_code_ready;
  wire [24:0]  enc_l23_code_id;
  wire [3:0]   enc_l23_code_value;

  wire e23_room;

  assign e23_ready = e23_room & port_clk_en;

  mipg_skid #(
    .WIDTH (322)
  ) u_e23_skid (
    .clk       (clk),
    .data_clk  (gclk_port),
    .rst       (rst),
    .in_valid  (e23_valid & port_clk_en),
    .in_ready  (e23_room),
    .in_data   ({e23_tag, e23_pair, e23_half, e23_data, e23_addr, e23_id}),
    .out_valid (enc_l23_in_valid),
    .out_ready (enc_l23_in_ready & enc_l23_open),
    .out_data  (enc_l23_in_word)
  );

  mipg_enc u_enc_l23 (
    .clk        (clk),
    .rst        (enc_l23_rst),
    .clk_en     (enc_l23_clk_en),
    .scan_en    (scan_en),
    .scan_in    (2'b00),
    .scan_out   (),
    .in_valid   (enc_l23_in_valid),
    .in_ready   (enc_l23_in_ready),
    .in_tag     (enc_l23_in_word[321:319]),
    .in_pair    (enc_l23_in_word[318:317]),
    .in_half    (enc_l23_in_word[316]),
    .in_data    (enc_l23_in_word[315:60]),
    .in_addr    (enc_l23_in_word[59:25]),
    .in_id      (enc_l23_in_word[24:0]),
    .wr_valid   (enc_l23_wr_valid),
    .wr_ready   (enc_l23_wr_ready),
    .wr_addr    (enc_l23_wr_addr),
    .wr_data    (enc_l23_wr_data),
    .code_valid (enc_l23_code_valid),
    .code_ready (enc_l23_code_ready),
    .code_id    (enc_l23_code_id),
    .code_value (enc_l23_code_value),
    .idle       (enc_idle_l23),
    .quiet      (enc_quiet_l23)
  );

  // Code streams into the output metadata unit
  wire        l1_code_valid;
  wire        l1_code_ready;
  wire [28:0] l1_code_word;
  wire        l23_code_valid;
  wire        l23_code_ready;
  wire [28:0] l23_code_word;

  wire code_l1_room;

  assign enc_l1_code_ready = code_l1_room & port_clk_en;

  mipg_skid #(
    .WIDTH (29)
  ) u_code_l1_skid (
    .clk       (clk),
    .data_clk  (gclk_port),
    .rst       (rst),
    .in_valid  (enc_l1_code_valid & port_clk_en),
    .in_ready  (code_l1_room),
    .in_data   ({enc_l1_code_id, enc_l1_code_value}),
    .out_valid (l1_code_valid),
    .out_ready (l1_code_ready & omd_clk_en),
    .out_data  (l1_code_word)
  );

  wire code_l23_room;

  assign enc_l23_code_ready = code_l23_room & port_clk_en;

  mipg_skid #(
    .WIDTH (29)
  ) u_code_l23_skid (
    .clk       (clk),
    .data_clk  (gclk_port),
    .rst       (rst),
    .in_valid  (enc_l23_code_valid & port_clk_en),
    .in_ready  (code_l23_room),
    .in_data   ({enc_l23_code_id, enc_l23_code_value}),
    .out_valid (l23_code_valid),
    .out_ready (l23_code_ready & omd_clk_en),
    .out_data  (l23_code_word)
  );

  wire         md_valid;
  wire         md_ready;
  wire [34:0]  md_addr;
  wire [255:0] md_data;
  wire         omd_busy;

  mipg_omd u_omd (
    .clk            (gclk_omd),
    .rst            (rst),
    .job_start      (job_start),
    .cfg_w_m1       (cfg_w_m1),
    .cfg_h_m1       (cfg_h_m1),
    .cfg_md_base    (cfg_md_base),
    .l1_code_valid  (l1_code_valid),
    .l1_code_ready  (l1_code_ready),
    .l1_code_id     (l1_code_word[28:4]),
    .l1_code_value  (l1_code_word[3:0]),
    .l23_code_valid (l23_code_valid),
    .l23_code_ready (l23_code_ready),
    .l23_code_id    (l23_code_word[28:4]),
    .l23_code_value (l23_code_word[3:0]),
    .md_valid       (md_valid),
    .md_ready       (md_ready),
    .md_addr        (md_addr),
    .md_data        (md_data),
    .omd_done       (omd_done),
    .busy           (omd_busy)
  );

  // Write port 0: skid buffer and port register
  wire         wr0_skid_valid;
  wire [290:0] wr0_skid_data;
  reg          wr0_valid;
  reg  [290:0] wr0_payload;

  wire         wr0_room;

  wire wr0_free = ~wr0_valid | mem_wr0_ready;

  assign enc_l1_wr_ready = wr0_room & port_clk_en;

  mipg_skid #(
    .WIDTH (291)
  ) u_wr0_skid (
    .clk       (clk),
    .data_clk  (gclk_port),
    .rst       (port_reset),
    .in_valid  (enc_l1_wr_valid & port_clk_en),
    .in_ready  (wr0_room),
    .in_data   ({enc_l1_wr_addr, enc_l1_wr_data}),
    .out_valid (wr0_skid_valid),
    .out_ready (wr0_free),
    .out_data  (wr0_skid_data)
  );

  always @(posedge clk) begin
    if (port_reset) begin
      wr0_valid <= 1'b0;
    end else if (wr0_free) begin
      wr0_valid <= wr0_skid_valid;
    end
  end

  always @(posedge gclk_port) begin
    if (wr0_free & wr0_skid_valid) begin
      wr0_payload <= wr0_skid_data;
    end
  end

  assign mem_wr0_valid = wr0_valid;
  assign mem_wr0_addr  = wr0_payload[290:256];
  assign mem_wr0_data  = wr0_payload[255:0];

  // Write port 1: skid buffers, and the arbiter, whose output register is
  // the port register
  wire         wr1_skid_valid;
  wire         wr1_skid_ready;
  wire [290:0] wr1_skid_data;
  wire         md_skid_valid;
  wire         md_skid_ready;
  wire [290:0] md_skid_data;
  wire [290:0] wr1_payload;
  wire         wr1_room;
  wire         md_room;

  assign enc_l23_wr_ready = wr1_room & port_clk_en;
  assign md_ready = md_room & port_clk_en;

  mipg_skid #(
    .WIDTH (291)
  ) u_wr1_skid (
    .clk       (clk),
    .data_clk  (gclk_port),
    .rst       (port_reset),
    .in_valid  (enc_l23_wr_valid & port_clk_en),
    .in_ready  (wr1_room),
    .in_data   ({enc_l23_wr_addr, enc_l23_wr_data}),
    .out_valid (wr1_skid_valid),
    .out_ready (wr1_skid_ready),
    .out_data  (wr1_skid_data)
  );

  mipg_skid #(
    .WIDTH (291)
  ) u_md_skid (
    .clk       (clk),
    .data_clk  (gclk_port),
    .rst       (port_reset),
    .in_valid  (md_valid & port_clk_en),
    .in_ready  (md_room),
    .in_data   ({md_addr, md_data}),
    .out_valid (md_skid_valid),
    .out_ready (md_skid_ready),
    .out_data  (md_skid_data)
  );

  mipg_arb #(
    .WIDTH (291)
  ) u_arb (
    .clk       (clk),
    .data_clk  (gclk_port),
    .rst       (port_reset),
    .a_valid   (wr1_skid_valid),
    .a_ready   (wr1_skid_ready),
    .a_data    (wr1_skid_data),
    .b_valid   (md_skid_valid),
    .b_ready   (md_skid_ready),
    .b_data    (md_skid_data),
    .out_valid (mem_wr1_valid),
    .out_ready (mem_wr1_ready),
    .out_data  (wr1_payload)
  );

  assign mem_wr1_addr = wr1_payload[290:256];
  assign mem_wr1_data = wr1_payload[255:0];

  // Every written sector has left the block
  assign ports_empty = ~wr0_skid_valid & ~wr0_valid & ~wr1_skid_valid &
                       ~md_skid_valid & ~mem_wr1_valid;

  // Unit clock enables
  // The request unit pushes sectors into the decoders on credits, with no
  // ready, so the decoders' gate opens for every beat that the request
  // unit takes. Tile-buffer writes are announced a cycle ahead by tb_due,
  // and a bank flag cleared by the filter can restart a waiting decoder.
  // In the other direction the pops are announced by pop_due. The request
  // unit's rsp_ready stays set while its gate is closed, so the gate opens
  // for a beat that the response skid buffer takes from the port, and
  // stays open while the skid buffer offers one.
  wire beat_take = rsp_valid & rq_rsp_ready;
  wire rsp_arrive = mem_rd_rsp_valid & mem_rd_rsp_ready;
  wire tile_due = tile_valid & tile_ready;
  wire bd_due = |(bd_valid & bd_ready);

  always @(posedge clk) begin
    rq_clk_en  <= unit_wake | rq_busy | rsp_valid | rsp_arrive | tile_due | bd_due | (|pop_due);
    dec_clk_en <= unit_wake | (|dec_busy) | (|dq_push0) | (|dq_push1) | beat_take | bd_due | (|fl_clear);
    tfc_clk_en <= unit_wake | tbuf_busy | flt_busy | csc_busy | (|tb_due);
    omd_clk_en <= unit_wake | omd_busy | l1_code_valid | l23_code_valid;
  end

  // Port data enables
  // A response can arrive only while a read is owed, so we count the
  // requests taken by the port against the beats taken by the request unit,
  // and the response gate stays open while one is left. Every other
  // transfer into a skid buffer has a ready, which is masked with
  // port_clk_en, and its valid opens the gate for the next cycle. A word in
  // a skid buffer keeps the gate open until it has moved on.
  reg  [6:0] rd_owed;
  wire       rd_req_take = rd_req_valid & mem_rd_req_ready;
  wire [6:0] rd_owed_next = rd_owed + {6'd0, rd_req_take} - {6'd0, beat_take};

  always @(posedge clk) begin
    if (port_reset) begin
      rd_owed <= 7'd0;
    end else begin
      rd_owed <= rd_owed_next;
    end
  end

  always @(posedge clk) begin
    rsp_clk_en  <= rst | (rd_owed_next != 7'd0);
    port_clk_en <= rst | rdq_valid | rdq_skid_valid | e1_valid | e23_valid | enc_l1_in_valid | enc_l23_in_valid |
                   enc_l1_wr_valid | enc_l23_wr_valid | wr0_skid_valid | wr1_skid_valid | md_valid | md_skid_valid |
                   enc_l1_code_valid | enc_l23_code_valid | l1_code_valid | l23_code_valid;
  end

  // Pass-through
  mipg_pt u_pt (
    .clk       (clk),
    .in_valid  (pt_in_valid),
    .in_data   (pt_in_data),
    .in_side   (pt_in_side),
    .out_valid (pt_out_valid),
    .out_data  (pt_out_data),
    .out_side  (pt_out_side)
  );

endmodule
