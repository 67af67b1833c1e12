// Encoder front end: input skid buffer, tag and slot bookkeeping, staging writes.
// A word leaves the skid buffer's head once its staging SRAM can take it and,
// for a tag's first word, a slot is free. Packer reads win the SRAM cycle, and
// a word that loses it waits one cycle in its write register.
module mipg_enc_front (
  input  wire         clk,
  input  wire         rst,

  input  wire         in_valid,
  output wire         in_ready,
  input  wire [2:0]   in_tag,
  input  wire [1:0]   in_pair,
  input  wire         in_half,
  input  wire [255:0] in_data,
  input  wire [34:0]  in_addr,
  input  wire [24:0]  in_id,

  input  wire         read_issue,
  input  wire [5:0]   read_addr,
  input  wire         release_valid,
  input  wire [3:0]   release_slot,

  output reg  [1:0]   stage_ce,
  output reg  [1:0]   stage_we,
  output reg  [5:0]   stage_addr0,
  output reg  [5:0]   stage_addr1,
  output wire [255:0] stage_wdata0,
  output wire [255:0] stage_wdata1,

  output wire         move,
  output wire [2:0]   move_tag,
  output wire         move_first,
  output wire         move_last,
  output wire [3:0]   move_slot,
  output wire [255:0] move_word,
  output wire [34:0]  open_addr,
  output wire [24:0]  open_id,

  output wire         front_empty,
  output wire         front_quiet,
  output wire         taking
);

  // skid buffer
  reg         ready_q;
  reg         head_valid;
  reg [2:0]   head_tag;
  reg [1:0]   head_pair;
  reg         head_half;
  reg [255:0] head_data;
  reg [34:0]  head_addr;
  reg [24:0]  head_id;
  reg         skid_valid;
  reg [2:0]   skid_tag;
  reg [1:0]   skid_pair;
  reg         skid_half;
  reg [255:0] skid_data;
  reg [34:0]  skid_addr;
  reg [24:0]  skid_id;

  wire take_in;
  wire head_free;
  wire head_load;
  wire skid_load;

  assign take_in = in_valid & ready_q;
  assign head_free = ~head_valid | move;
  assign head_load = head_free & (skid_valid | take_in);
  assign skid_load = take_in & ~head_free;

  always @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= skid_valid | take_in;
      end
      if (head_free) begin
        skid_valid <= 1'b0;
      end else if (take_in) begin
        skid_valid <= 1'b1;
      end
      ready_q <= ~(skid_load | (skid_valid & ~head_free));
    end
  end

  always @(posedge clk) begin
    if (head_load) begin
      head_tag <= skid_valid ? skid_tag : in_tag;
      head_pair <= skid_valid ? skid_pair : in_pair;
      head_half <= skid_valid ? skid_half : in_half;
      head_data <= skid_valid ? skid_data : in_data;
      head_addr <= skid_valid ? skid_addr : in_addr;
      head_id <= skid_valid ? skid_id : in_id;
    end
  end

  always @(posedge clk) begin
    if (skid_load) begin
      skid_tag <= in_tag;
      skid_pair <= in_pair;
      skid_half <= in_half;
      skid_data <= in_data;
      skid_addr <= in_addr;
      skid_id <= in_id;
    end
  end

  assign in_ready = ready_q;
  assign taking = take_in;

  // tags in assembly
  reg [7:0] tag_open;
  reg [2:0] tag_count [0:7];
  reg [3:0] tag_slot [0:7];
  reg [15:0] slot_free;

  wire       first;
  wire       last;
  wire [3:0] alloc_slot;
  wire       alloc_any;
  wire       sram_busy;

  assign first = ~tag_open[head_tag];
  assign last = tag_open[head_tag] & (tag_count[head_tag] == 3'd7);
  assign alloc_any = |slot_free;

  // lowest free slot
  reg [3:0] lowest;
  integer s;
  always @(*) begin
    lowest = 4'd0;
    for (s = 15; s >= 0; s = s - 1) begin
      if (slot_free[s]) begin
        lowest = s[3:0];
      end
    end
  end
  assign alloc_slot = lowest;

  reg [1:0] pending;
  reg [5:0] pending_addr [0:1];

  assign sram_busy = pending[head_half];
  assign move = head_valid & ~sram_busy & (~first | alloc_any);
  assign move_tag = head_tag;
  assign move_first = first;
  assign move_last = last;
  assign move_slot = first ? alloc_slot : tag_slot[head_tag];
  assign move_word = head_data;
  assign open_addr = head_addr;
  assign open_id = head_id;

  integer t;
  always @(posedge clk) begin
    if (rst) begin
      tag_open <= 8'd0;
      for (t = 0; t < 8; t = t + 1) begin
        tag_count[t] <= 3'd0;
      end
    end else if (move) begin
      tag_open[head_tag] <= ~last;
      tag_count[head_tag] <= first ? 3'd1 : tag_count[head_tag] + 3'd1;
    end
  end

  always @(posedge clk) begin
    if (move & first) begin
      tag_slot[head_tag] <= alloc_slot;
    end
  end

  wire [15:0] take_mask;
  wire [15:0] give_mask;

  assign take_mask = (move & first) ? (16'd1 << alloc_slot) : 16'd0;
  assign give_mask = release_valid ? (16'd1 << release_slot) : 16'd0;

  always @(posedge clk) begin
    if (rst) begin
      slot_free <= 16'hffff;
    end else begin
      slot_free <= (slot_free & ~take_mask) | give_mask;
    end
  end

  assign front_empty = ~head_valid & ~skid_valid & (&slot_free);

  // Blocks in assembly wait for words from outside, so the front has
  // nothing to do once no word and no SRAM access is under way.
  assign front_quiet = ~head_valid & ~skid_valid & ~(|pending) & ~(|stage_ce);

  // staging SRAM inputs
  wire [5:0] write_addr;
  wire [1:0] write_new;

  assign write_addr = {move_slot, head_pair};
  assign write_new[0] = move & ~head_half;
  assign write_new[1] = move & head_half;

  // a read and a pending write never meet: pending implies a read now
  integer h;
  always @(posedge clk) begin
    if (rst) begin
      stage_ce <= 2'b00;
      stage_we <= 2'b00;
      pending <= 2'b00;
    end else begin
      for (h = 0; h < 2; h = h + 1) begin
        stage_ce[h] <= read_issue | pending[h] | write_new[h];
        stage_we[h] <= ~read_issue & (pending[h] | write_new[h]);
        pending[h] <= read_issue & write_new[h];
      end
    end
  end

  always @(posedge clk) begin
    if (read_issue) begin
      stage_addr0 <= read_addr;
    end else if (pending[0]) begin
      stage_addr0 <= pending_addr[0];
    end else if (write_new[0]) begin
      stage_addr0 <= write_addr;
    end
  end

  always @(posedge clk) begin
    if (read_issue) begin
      stage_addr1 <= read_addr;
    end else if (pending[1]) begin
      stage_addr1 <= pending_addr[1];
    end else if (write_new[1]) begin
      stage_addr1 <= write_addr;
    end
  end

  // The write data is held inverted. The kit's flops have an inverting output
  // only, so the SRAM pins then need no inverter per bit.
  reg [255:0] wdata0_n;
  reg [255:0] wdata1_n;

  always @(posedge clk) begin
    if (write_new[0]) begin
      wdata0_n <= ~head_data;
      pending_addr[0] <= write_addr;
    end
  end

  always @(posedge clk) begin
    if (write_new[1]) begin
      wdata1_n <= ~head_data;
      pending_addr[1] <= write_addr;
    end
  end

  assign stage_wdata0 = ~wdata0_n;
  assign stage_wdata1 = ~wdata1_n;

endmodule
