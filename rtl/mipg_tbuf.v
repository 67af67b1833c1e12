// Tile buffer: banks A and B of four slots each, one 64x256 SRAM a slot.
// A bank belongs to the decoders until every decoder has set its done flag
// for it, and then to the filter until the filter clears the flags. The
// owner selects the SRAM address and enable, so writes and reads never meet.
module mipg_tbuf #(
  parameter LANES = 8
) (
  input  wire                   clk,
  input  wire                   rst,

  input  wire [LANES/2-1:0]     tb_we,
  input  wire [LANES/2-1:0]     tb_bank,
  input  wire [LANES-1:0]       tb_slot,
  input  wire [3*LANES-1:0]     tb_addr,
  input  wire [128*LANES-1:0]   tb_wdata,
  input  wire [LANES/2-1:0]     tb_done,
  output wire [LANES-1:0]       tb_free,

  output reg  [1:0]             tb_full,
  input  wire                   fl_re,
  input  wire                   fl_bank,
  input  wire                   fl_pair,
  input  wire [5:0]             fl_addr,
  output wire [1023:0]          fl_rdata,
  input  wire [1:0]             fl_clear,
  output wire                   busy
);

  localparam NDEC = LANES / 2;

  // Done flags, decoder d and bank b at bit 2d+b
  reg  [2*NDEC-1:0] done;
  reg  [2*NDEC-1:0] done_next;
  wire [NDEC-1:0]   done_a;
  wire [NDEC-1:0]   done_b;

  integer d;

  always @(*) begin
    done_next = done;
    for (d = 0; d < NDEC; d = d + 1) begin
      if (tb_done[d]) begin
        done_next[2*d+tb_bank[d]] = 1'b1;
      end
      if (fl_clear[0]) begin
        done_next[2*d] = 1'b0;
      end
      if (fl_clear[1]) begin
        done_next[2*d+1] = 1'b0;
      end
    end
  end

  genvar g;
  generate
    for (g = 0; g < NDEC; g = g + 1) begin : g_flag
      assign done_a[g] = done_next[2*g];
      assign done_b[g] = done_next[2*g+1];
    end
  endgenerate

  always @(posedge clk) begin
    if (rst) begin
      done <= {2*NDEC{1'b0}};
      tb_full <= 2'b00;
    end else begin
      done <= done_next;
      tb_full[0] <= &done_a;
      tb_full[1] <= &done_b;
    end
  end

  assign tb_free = ~done;

  // Bank and slot of each SRAM, and the read path
  wire [255:0] rdata [0:1][0:3];
  reg          read_q;
  reg          bank_q;
  reg          pair_q;

  always @(posedge clk) begin
    if (rst) begin
      read_q <= 1'b0;
    end else begin
      read_q <= fl_re;
    end
  end

  always @(posedge clk) begin
    if (fl_re) begin
      bank_q <= fl_bank;
      pair_q <= fl_pair;
    end
  end

  genvar s;
  generate
    for (s = 0; s < 4; s = s + 1) begin : g_slot
      localparam integer DEC = s % NDEC;
      localparam [1:0] SLOT = s;
      localparam [0:0] PAIR = s / 2;

      wire write_slot = tb_we[DEC] && (tb_slot[2*DEC +: 2] == SLOT);
      wire read_slot = fl_re && (LANES == 8 || fl_pair == PAIR);
      wire [5:0] write_addr = tb_addr[6*DEC +: 6];
      wire [255:0] write_data = tb_wdata[256*DEC +: 256];

      wire ce_a = tb_full[0] ? (read_slot && !fl_bank) : (write_slot && !tb_bank[DEC]);
      wire ce_b = tb_full[1] ? (read_slot && fl_bank) : (write_slot && tb_bank[DEC]);

      mipg_sram_64x256 u_bank_a (
        .clk   (clk),
        .ce    (ce_a),
        .we    (!tb_full[0]),
        .addr  (tb_full[0] ? fl_addr : write_addr),
        .wdata (write_data),
        .rdata (rdata[0][s])
      );

      mipg_sram_64x256 u_bank_b (
        .clk   (clk),
        .ce    (ce_b),
        .we    (!tb_full[1]),
        .addr  (tb_full[1] ? fl_addr : write_addr),
        .wdata (write_data),
        .rdata (rdata[1][s])
      );
    end
  endgenerate

  // Read register, loaded only in the cycle after a read
  localparam WORDS = LANES / 2;

  reg [256*WORDS-1:0] read_data;

  generate
    for (s = 0; s < WORDS; s = s + 1) begin : g_read
      wire [255:0] word;

      if (LANES == 8) begin : g_wide
        assign word = bank_q ? rdata[1][s] : rdata[0][s];
      end else begin : g_narrow
        assign word = bank_q ? (pair_q ? rdata[1][s+2] : rdata[1][s]) : (pair_q ? rdata[0][s+2] : rdata[0][s]);
      end

      always @(posedge clk) begin
        if (read_q) begin
          read_data[256*s +: 256] <= word;
        end
      end
    end
  endgenerate

  generate
    if (LANES == 8) begin : g_out_wide
      assign fl_rdata = read_data;
    end else begin : g_out_narrow
      assign fl_rdata = {512'd0, read_data};
    end
  endgenerate

  // Activity for the unit clock gate
  assign busy = (tb_we != {NDEC{1'b0}}) || (tb_done != {NDEC{1'b0}}) || (fl_clear != 2'b00) || fl_re || read_q;

endmodule
