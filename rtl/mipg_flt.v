// Filter: reads the tile buffer region by region and reduces every quad of
// level N to a pixel of level N+1 in LANES lanes. Each tile drains bank A and
// then bank B, ranks 0 to 7, words 0 to 7 (at LANES = 4 slots 0 and 1 first,
// then slots 2 and 3). Reads go on back to back across banks and tiles, and
// stop only while the bank is not full or the cascade stalls.
module mipg_flt #(
  parameter LANES = 8
) (
  input  wire                  clk,
  input  wire                  rst,

  input  wire                  tile_valid,
  output wire                  tile_ready,
  input  wire [7:0]            tile_x,
  input  wire [7:0]            tile_y,

  input  wire [1:0]            tb_full,
  output reg                   fl_re,
  output reg                   fl_bank,
  output reg                   fl_pair,
  output reg  [5:0]            fl_addr,
  input  wire [1023:0]         fl_rdata,
  output reg  [1:0]            fl_clear,

  input  wire                  n1_stall,
  output wire                  n1_valid,
  output wire [32*LANES-1:0]   n1_px,
  output wire [2:0]            n1_word,
  output wire                  n1_pair,
  output wire [2:0]            n1_rank,
  output wire                  n1_bank,
  output wire [7:0]            n1_tile_x,
  output wire [7:0]            n1_tile_y,
  output wire                  busy
);

  // Tile descriptors, current and one ahead
  reg       current_valid;
  reg [7:0] current_x;
  reg [7:0] current_y;
  reg       ahead_valid;
  reg [7:0] ahead_x;
  reg [7:0] ahead_y;

  assign tile_ready = !ahead_valid;

  // Read position in the bank
  reg       bank;
  reg [2:0] rank;
  reg       pair;
  reg [2:0] word;

  wire go = current_valid && tb_full[bank] && !n1_stall;
  wire last_in_bank = (rank == 3'd7) && (word == 3'd7) && (LANES == 8 || pair);
  wire last_in_tile = last_in_bank && bank;
  wire advance = !current_valid || (go && last_in_tile);
  wire take = tile_valid && !ahead_valid;

  always @(posedge clk) begin
    if (rst) begin
      current_valid <= 1'b0;
      ahead_valid <= 1'b0;
    end else begin
      if (advance) begin
        current_valid <= ahead_valid;
      end
      if (take) begin
        ahead_valid <= 1'b1;
      end else if (advance) begin
        ahead_valid <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (take) begin
      ahead_x <= tile_x;
      ahead_y <= tile_y;
    end
    if (advance && ahead_valid) begin
      current_x <= ahead_x;
      current_y <= ahead_y;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      bank <= 1'b0;
      rank <= 3'd0;
      pair <= 1'b0;
      word <= 3'd0;
    end else if (go) begin
      word <= word + 3'd1;
      if (word == 3'd7) begin
        if (LANES == 4 && !pair) begin
          pair <= 1'b1;
        end else begin
          pair <= 1'b0;
          rank <= rank + 3'd1;
          if (rank == 3'd7) begin
            bank <= !bank;
          end
        end
      end
    end
  end

  // Read request
  localparam TAG = 24;

  reg [TAG-1:0] issue_tag;

  always @(posedge clk) begin
    if (rst) begin
      fl_re <= 1'b0;
      fl_clear <= 2'b00;
    end else begin
      fl_re <= go;
      fl_clear[0] <= go && last_in_bank && !bank;
      fl_clear[1] <= go && last_in_bank && bank;
    end
  end

  always @(posedge clk) begin
    if (go) begin
      fl_bank <= bank;
      fl_pair <= pair;
      fl_addr <= {rank, word};
      issue_tag <= {current_y, current_x, bank, rank, pair, word};
    end
  end

  // Follow the read through the SRAM and the read register
  reg           read_valid_1;
  reg           read_valid_2;
  reg [TAG-1:0] read_tag_1;
  reg [TAG-1:0] read_tag_2;

  always @(posedge clk) begin
    if (rst) begin
      read_valid_1 <= 1'b0;
      read_valid_2 <= 1'b0;
    end else begin
      read_valid_1 <= fl_re;
      read_valid_2 <= read_valid_1;
    end
  end

  always @(posedge clk) begin
    if (fl_re) begin
      read_tag_1 <= issue_tag;
    end
    if (read_valid_1) begin
      read_tag_2 <= read_tag_1;
    end
  end

  // Lanes, lane 2q+j on quad j of slot q
  wire [TAG-1:0] out_tag;
  wire [LANES-1:0] out_valid;
  wire [LANES-1:0] lane_busy;

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
      localparam integer SLOT = lane / 2;
      localparam integer QUAD = lane % 2;

      wire [255:0] slot_word = fl_rdata[256*SLOT +: 256];
      wire [127:0] quad = {slot_word[32*(4+2*QUAD) +: 64], slot_word[32*(2*QUAD) +: 64]};
      localparam integer WIDTH = (lane == 0) ? TAG : 1;

      wire [WIDTH-1:0] lane_tag;

      mipg_lane #(
        .TAG_WIDTH (WIDTH)
      ) u_lane (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (read_valid_2),
        .in_quad   (quad),
        .in_tag    (read_tag_2[WIDTH-1:0]),
        .out_valid (out_valid[lane]),
        .out_px    (n1_px[32*lane +: 32]),
        .out_tag   (lane_tag),
        .busy      (lane_busy[lane])
      );

      if (lane == 0) begin : g_tag
        assign out_tag = lane_tag;
      end
    end
  endgenerate

  assign n1_valid = out_valid[0];
  assign {n1_tile_y, n1_tile_x, n1_bank, n1_rank, n1_pair, n1_word} = out_tag;

  // Activity for the unit clock gate. A filter that waits for its bank to
  // fill or for the cascade holds still. Every lane runs in step with lane 0.
  assign busy = go || take || (!current_valid && ahead_valid) || fl_re || (fl_clear != 2'b00) ||
                read_valid_1 || read_valid_2 || lane_busy[0];

endmodule
