// Output metadata. Codes from the two encoders, taken in turn, are merged
// into the level's sector in assembly, eight 32-bit words of the SRAM, by a
// three-cycle read-modify-write. The code marked last makes the unit read
// the level's words into the sector buffer and offer it at md_base + t_k,
// and a per-level count of sent sectors against W_k x H_k gives omd_done.
module mipg_omd (
  input  wire         clk,
  input  wire         rst,
  input  wire         job_start,
  input  wire [7:0]   cfg_w_m1,
  input  wire [7:0]   cfg_h_m1,
  input  wire [139:0] cfg_md_base,

  // Code streams
  input  wire         l1_code_valid,
  output wire         l1_code_ready,
  input  wire [24:0]  l1_code_id,
  input  wire [3:0]   l1_code_value,
  input  wire         l23_code_valid,
  output wire         l23_code_ready,
  input  wire [24:0]  l23_code_id,
  input  wire [3:0]   l23_code_value,

  // Sectors to the write port 1 arbiter
  output reg          md_valid,
  input  wire         md_ready,
  output reg  [34:0]  md_addr,
  output reg  [255:0] md_data,
  output reg          omd_done,
  output wire         busy
);

  localparam [1:0] TAKE    = 2'd0;
  localparam [1:0] READ    = 2'd1;
  localparam [1:0] MERGE   = 2'd2;
  localparam [1:0] COLLECT = 2'd3;

  reg [1:0] state;

  // Code in progress
  reg        code_last;
  reg [1:0]  code_level;
  reg [15:0] code_tile;
  reg [5:0]  code_block;
  reg [3:0]  code_value;

  // Input choice, in turn when both offer
  reg  l23_turn;
  wire pick_l1  = l1_code_valid & ~(l23_code_valid & l23_turn);
  wire pick_l23 = l23_code_valid & ~pick_l1;
  wire taking   = (state == TAKE) & (l1_code_valid | l23_code_valid);

  assign l1_code_ready  = (state == TAKE) & pick_l1;
  assign l23_code_ready = (state == TAKE) & pick_l23;

  wire [24:0] taken_id    = pick_l1 ? l1_code_id : l23_code_id;
  wire [3:0]  taken_value = pick_l1 ? l1_code_value : l23_code_value;

  // Word index 8*(level-1) + block/8, and a valid bit per word so that a
  // word reads as zero until its first code of the output tile
  wire [1:0]  level_m1       = code_level - 2'd1;
  wire [4:0]  code_word      = {level_m1, code_block[5:3]};
  wire [1:0]  taken_level_m1 = taken_id[23:22] - 2'd1;
  wire [4:0]  taken_word     = {taken_level_m1, taken_id[5:3]};
  reg  [31:0] word_valid;

  // SRAM, driven from registers
  reg         sram_ce;
  reg         sram_we;
  reg  [4:0]  sram_word;
  reg  [31:0] sram_wdata;
  wire [31:0] sram_rdata;

  mipg_sram_256x32 u_md_sram (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  ({3'd0, sram_word}),
    .wdata (sram_wdata),
    .rdata (sram_rdata)
  );

  // Nibble merge
  wire [31:0] old_word = word_valid[code_word] ? sram_rdata : 32'd0;

  reg [31:0] merged;
  integer    nibble;

  always @(*) begin
    merged = old_word;
    for (nibble = 0; nibble < 8; nibble = nibble + 1) begin
      if (code_block[2:0] == nibble[2:0]) begin
        merged[4*nibble +: 4] = code_value;
      end
    end
  end

  // Sector collection: eight reads, captured two cycles later
  reg [2:0] collect_count;
  reg       buffer_busy;
  reg       capture_valid0;
  reg       capture_valid1;
  reg [2:0] capture_index0;
  reg [2:0] capture_index1;
  reg       capture_keep0;
  reg       capture_keep1;
  reg       capture_last0;
  reg       capture_last1;
  reg [1:0] sector_level;

  wire [4:0] collect_word = {level_m1, collect_count};
  wire       collect_go   = (state == COLLECT) & (~buffer_busy | (collect_count != 3'd0));

  // Sequencing
  always @(posedge clk) begin
    if (rst) begin
      state         <= TAKE;
      l23_turn      <= 1'b0;
      collect_count <= 3'd0;
      sram_ce       <= 1'b0;
      sram_we       <= 1'b0;
    end else begin
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
      case (state)
        TAKE: begin
          if (taking) begin
            state    <= READ;
            l23_turn <= pick_l1;
            sram_ce  <= 1'b1;
          end
        end
        READ: begin
          state <= MERGE;
        end
        MERGE: begin
          state   <= code_last ? COLLECT : TAKE;
          sram_ce <= 1'b1;
          sram_we <= 1'b1;
        end
        default: begin
          if (collect_go) begin
            sram_ce       <= 1'b1;
            collect_count <= collect_count + 3'd1;
            if (collect_count == 3'd7) begin
              state <= TAKE;
            end
          end
        end
      endcase
    end
  end

  // Code register
  always @(posedge clk) begin
    if (taking) begin
      code_last  <= taken_id[24];
      code_level <= taken_id[23:22];
      code_tile  <= taken_id[21:6];
      code_block <= taken_id[5:0];
      code_value <= taken_value;
    end
  end

  // SRAM word and write data
  always @(posedge clk) begin
    if (taking) begin
      sram_word <= taken_word;
    end else if (collect_go) begin
      sram_word <= collect_word;
    end
  end

  always @(posedge clk) begin
    if (state == MERGE) begin
      sram_wdata <= merged;
    end
  end

  // Word valid bits. The level's bits clear as its last word is read out.
  integer bit_index;
  integer word_index;

  always @(posedge clk) begin
    if (rst | job_start) begin
      word_valid <= 32'd0;
    end else begin
      for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin
        if ((state == MERGE) && (code_word == bit_index)) begin
          word_valid[bit_index] <= 1'b1;
        end else if (collect_go && (collect_count == 3'd7) && (level_m1 == bit_index / 8)) begin
          word_valid[bit_index] <= 1'b0;
        end
      end
    end
  end

  // Capture pipeline
  always @(posedge clk) begin
    if (rst) begin
      capture_valid0 <= 1'b0;
      capture_valid1 <= 1'b0;
    end else begin
      capture_valid0 <= collect_go;
      capture_valid1 <= capture_valid0;
    end
  end

  always @(posedge clk) begin
    if (collect_go) begin
      capture_index0 <= collect_count;
      capture_keep0  <= word_valid[collect_word];
      capture_last0  <= collect_count == 3'd7;
    end
    if (capture_valid0) begin
      capture_index1 <= capture_index0;
      capture_keep1  <= capture_keep0;
      capture_last1  <= capture_last0;
    end
  end

  always @(posedge clk) begin
    for (word_index = 0; word_index < 8; word_index = word_index + 1) begin
      if (capture_valid1 && (capture_index1 == word_index)) begin
        md_data[32*word_index +: 32] <= capture_keep1 ? sram_rdata : 32'd0;
      end
    end
  end

  // Sector address: the level's base is picked during the merge, and the
  // tile is added over the first two cycles of the collection
  reg [34:0] level_base;
  reg        address_carry;

  always @(posedge clk) begin
    if (state == MERGE) begin
      level_base <= cfg_md_base[35*code_level +: 35];
    end
  end

  always @(posedge clk) begin
    if (collect_go & (collect_count == 3'd0)) begin
      {address_carry, md_addr[15:0]} <= {1'b0, level_base[15:0]} + {1'b0, code_tile};
      sector_level                   <= code_level;
    end
    if (collect_go & (collect_count == 3'd1)) begin
      md_addr[34:16] <= level_base[34:16] + {18'd0, address_carry};
    end
  end

  // The buffer is busy from the first read until the sector is accepted
  always @(posedge clk) begin
    if (rst) begin
      buffer_busy <= 1'b0;
      md_valid    <= 1'b0;
    end else begin
      if (collect_go & (collect_count == 3'd0)) begin
        buffer_busy <= 1'b1;
      end else if (md_valid & md_ready) begin
        buffer_busy <= 1'b0;
      end
      if (capture_valid1 & capture_last1) begin
        md_valid <= 1'b1;
      end else if (md_ready) begin
        md_valid <= 1'b0;
      end
    end
  end

  // Sent sectors per level, counted in rows of W_k so that no product is
  // needed: a level is complete when its row count reaches H_k.
  reg [7:0] sent_x [1:3];
  reg [7:0] sent_y [1:3];
  reg [3:1] level_done;
  integer   level;

  always @(posedge clk) begin
    for (level = 1; level < 4; level = level + 1) begin
      if (rst | job_start) begin
        sent_x[level]     <= 8'd0;
        sent_y[level]     <= 8'd0;
        level_done[level] <= 1'b0;
      end else if (md_valid && md_ready && sector_level == level[1:0]) begin
        if (sent_x[level] == (cfg_w_m1 >> level)) begin
          sent_x[level] <= 8'd0;
          sent_y[level] <= sent_y[level] + 8'd1;
          if (sent_y[level] == (cfg_h_m1 >> level)) begin
            level_done[level] <= 1'b1;
          end
        end else begin
          sent_x[level] <= sent_x[level] + 8'd1;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (rst | job_start) begin
      omd_done <= 1'b0;
    end else begin
      omd_done <= &level_done;
    end
  end

  // Activity for the unit clock gate. omd_done follows the last accepted
  // sector a cycle later, which the gate covers because its enable falls a
  // cycle after busy.
  assign busy = (state != TAKE) || sram_ce || capture_valid0 || capture_valid1 || md_valid;

endmodule
