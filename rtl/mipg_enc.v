// Block encoder: stages 4x2 words of up to eight blocks in assembly, finds each
// block's bases and widths, and packs every block into its sectors in 8 cycles.
// Sectors leave on the write port in order, and a block's code follows once its
// last sector has been accepted.
module mipg_enc (
  input  wire         clk,
  input  wire         rst,
  input  wire         clk_en,
  input  wire         scan_en,
  input  wire [1:0]   scan_in,
  output wire [1:0]   scan_out,
  input  wire         in_valid,
  output wire         in_ready,
  input  wire [2:0]   in_tag,
  input  wire [1:0]   in_pair,
  input  wire         in_half,
  input  wire [255:0] in_data,
  input  wire [34:0]  in_addr,
  input  wire [24:0]  in_id,
  output wire         wr_valid,
  input  wire         wr_ready,
  output wire [34:0]  wr_addr,
  output wire [255:0] wr_data,
  output wire         code_valid,
  input  wire         code_ready,
  output wire [24:0]  code_id,
  output wire [3:0]   code_value,
  output wire         idle,
  output wire         quiet
);

  wire gclk;

  // The unit gate sees the clock well before the registers do, so its
  // enable comes from a register on the free clock, not from the ports.
  reg gate_enable;

  always @(posedge clk) begin
    gate_enable <= clk_en | rst;
  end

  mipg_icg u_icg (
    .clk     (clk),
    .en      (gate_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // chains are stitched after placement
  assign scan_out = 2'b00;

  wire         read_issue;
  wire [5:0]   read_addr;
  wire         release_valid;
  wire [3:0]   release_slot;
  wire [1:0]   stage_ce;
  wire [1:0]   stage_we;
  wire [5:0]   stage_addr0;
  wire [5:0]   stage_addr1;
  wire [255:0] stage_wdata0;
  wire [255:0] stage_wdata1;
  wire [255:0] stage_rdata0;
  wire [255:0] stage_rdata1;
  wire         move;
  wire [2:0]   move_tag;
  wire         move_first;
  wire         move_last;
  wire [3:0]   move_slot;
  wire [255:0] move_word;
  wire [34:0]  open_addr;
  wire [24:0]  open_id;
  wire         front_empty;
  wire         front_quiet;
  wire         taking;

  mipg_enc_front u_front (
    .clk           (gclk),
    .rst           (rst),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_tag        (in_tag),
    .in_pair       (in_pair),
    .in_half       (in_half),
    .in_data       (in_data),
    .in_addr       (in_addr),
    .in_id         (in_id),
    .read_issue    (read_issue),
    .read_addr     (read_addr),
    .release_valid (release_valid),
    .release_slot  (release_slot),
    .stage_ce      (stage_ce),
    .stage_we      (stage_we),
    .stage_addr0   (stage_addr0),
    .stage_addr1   (stage_addr1),
    .stage_wdata0  (stage_wdata0),
    .stage_wdata1  (stage_wdata1),
    .move          (move),
    .move_tag      (move_tag),
    .move_first    (move_first),
    .move_last     (move_last),
    .move_slot     (move_slot),
    .move_word     (move_word),
    .open_addr     (open_addr),
    .open_id       (open_id),
    .front_empty   (front_empty),
    .front_quiet   (front_quiet),
    .taking        (taking)
  );

  mipg_sram_64x256 u_stage0 (
    .clk   (gclk),
    .ce    (stage_ce[0]),
    .we    (stage_we[0]),
    .addr  (stage_addr0),
    .wdata (stage_wdata0),
    .rdata (stage_rdata0)
  );

  mipg_sram_64x256 u_stage1 (
    .clk   (gclk),
    .ce    (stage_ce[1]),
    .we    (stage_we[1]),
    .addr  (stage_addr1),
    .wdata (stage_wdata1),
    .rdata (stage_rdata1)
  );

  wire        done_valid;
  wire [3:0]  done_slot;
  wire [47:0] done_header;
  wire        range_empty;

  mipg_enc_range u_range (
    .clk         (gclk),
    .rst         (rst),
    .move        (move),
    .move_tag    (move_tag),
    .move_first  (move_first),
    .move_last   (move_last),
    .move_slot   (move_slot),
    .word        (move_word),
    .done_valid  (done_valid),
    .done_slot   (done_slot),
    .done_header (done_header),
    .range_empty (range_empty)
  );

  wire [3:0]  land_slot;
  wire [47:0] land_header;
  wire [34:0] land_addr;
  wire [24:0] land_id;

  mipg_enc_table u_table (
    .clk         (gclk),
    .open_valid  (move & move_first),
    .open_slot   (move_slot),
    .open_addr   (open_addr),
    .open_id     (open_id),
    .done_valid  (done_valid),
    .done_slot   (done_slot),
    .done_header (done_header),
    .read_slot   (land_slot),
    .read_header (land_header),
    .read_addr   (land_addr),
    .read_id     (land_id)
  );

  wire [1:0]   queue_fill;
  wire         push_a;
  wire         push_b;
  wire [255:0] sector_a;
  wire [255:0] sector_b;
  wire [34:0]  addr_a;
  wire [34:0]  addr_b;
  wire         last_a;
  wire [24:0]  push_id;
  wire [3:0]   push_code;
  wire         pack_empty;

  mipg_enc_pack u_pack (
    .clk           (gclk),
    .rst           (rst),
    .done_valid    (done_valid),
    .done_slot     (done_slot),
    .read_issue    (read_issue),
    .read_addr     (read_addr),
    .rdata0        (stage_rdata0),
    .rdata1        (stage_rdata1),
    .land_slot     (land_slot),
    .land_header   (land_header),
    .land_addr     (land_addr),
    .land_id       (land_id),
    .release_valid (release_valid),
    .release_slot  (release_slot),
    .queue_fill    (queue_fill),
    .push_a        (push_a),
    .push_b        (push_b),
    .sector_a      (sector_a),
    .sector_b      (sector_b),
    .addr_a        (addr_a),
    .addr_b        (addr_b),
    .last_a        (last_a),
    .push_id       (push_id),
    .push_code     (push_code),
    .pack_empty    (pack_empty)
  );

  wire out_empty;

  mipg_enc_out u_out (
    .clk        (gclk),
    .rst        (rst),
    .push_a     (push_a),
    .push_b     (push_b),
    .sector_a   (sector_a),
    .sector_b   (sector_b),
    .addr_a     (addr_a),
    .addr_b     (addr_b),
    .last_a     (last_a),
    .push_id    (push_id),
    .push_code  (push_code),
    .queue_fill (queue_fill),
    .wr_valid   (wr_valid),
    .wr_ready   (wr_ready),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .code_valid (code_valid),
    .code_ready (code_ready),
    .code_id    (code_id),
    .code_value (code_value),
    .out_empty  (out_empty)
  );

  // idle only after a cycle that was empty and took no word
  reg idle_q;

  always @(posedge gclk) begin
    if (rst) begin
      idle_q <= 1'b0;
    end else begin
      idle_q <= front_empty & ~taking & range_empty & pack_empty & out_empty;
    end
  end

  assign idle = idle_q;

  // Quiet: no work under way, though blocks may be held in assembly. The
  // top closes the gate on it until the next word arrives. It waits for
  // idle to settle, so that a gate closed here never hides a change of idle.
  reg quiet_q;

  always @(posedge gclk) begin
    if (rst) begin
      quiet_q <= 1'b0;
    end else begin
      quiet_q <= front_quiet & ~taking & range_empty & pack_empty & out_empty & (idle_q | ~front_empty);
    end
  end

  assign quiet = quiet_q;

endmodule
