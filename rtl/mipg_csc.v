// Cascade: collects the N+1 pixels of each source region into the eight
// words of its N+1 block for u_enc_l1, and reduces each word on its way out
// to the encoder into level N+2 and then N+3 for u_enc_l23. N+1 words are
// written in place in a ring of groups and leave in order, half 0 then half 1
// of a pair. N+2 words leave as their region completes them. The N+3 block
// of a tile is held until bank B has completed a pair of its words.
module mipg_csc #(
  parameter LANES = 8
) (
  input  wire                 clk,
  input  wire                 rst,
  input  wire                 job_start,
  input  wire [7:0]           cfg_w_m1,
  input  wire [7:0]           cfg_h_m1,
  input  wire [139:0]         cfg_data_base,

  input  wire                 n1_valid,
  input  wire [32*LANES-1:0]  n1_px,
  input  wire [2:0]           n1_word,
  input  wire                 n1_pair,
  input  wire [2:0]           n1_rank,
  input  wire                 n1_bank,
  input  wire [7:0]           n1_tile_x,
  input  wire [7:0]           n1_tile_y,
  output reg                  n1_stall,

  output reg                  e1_valid,
  input  wire                 e1_ready,
  output reg  [2:0]           e1_tag,
  output reg  [1:0]           e1_pair,
  output reg                  e1_half,
  output reg  [255:0]         e1_data,
  output reg  [34:0]          e1_addr,
  output reg  [24:0]          e1_id,

  output reg                  e23_valid,
  input  wire                 e23_ready,
  output reg  [2:0]           e23_tag,
  output reg  [1:0]           e23_pair,
  output reg                  e23_half,
  output reg  [255:0]         e23_data,
  output reg  [34:0]          e23_addr,
  output reg  [24:0]          e23_id,
  output wire                 busy
);

  localparam WIDE = (LANES == 8);

  // Group: the words that one read position fills, LANES/2 of them
  localparam GROUP = LANES / 2;
  localparam GROUPS = 4;
  localparam ENTRIES = GROUP * GROUPS;

  // Results that can still arrive after the free count falls below this:
  // one for each lane stage, three for the filter's read request, the SRAM
  // and the read register, and one for the stall register.
  localparam LANE_STAGES = 5;
  localparam IN_FLIGHT = LANE_STAGES + 4;

  // N+2 words in the queue, two for each region
  localparam N2_REGIONS = 3;
  localparam N2_WORDS = 2 * N2_REGIONS;

  // Tile slots
  wire first_result = n1_valid && !n1_bank && n1_rank == 3'd0 && n1_word == 3'd0 && !n1_pair;
  reg  arrive_slot;

  always @(posedge clk) begin
    if (rst || job_start) begin
      arrive_slot <= 1'b1;
    end else if (first_result) begin
      arrive_slot <= !arrive_slot;
    end
  end

  wire        slot_now = first_result ? !arrive_slot : arrive_slot;
  wire [15:0] slot_x;
  wire [15:0] slot_y;
  wire [95:0] slot_index;
  wire [5:0]  slot_last;
  wire        tile_busy;

  mipg_csc_tile u_tile (
    .clk        (clk),
    .rst        (rst),
    .cfg_w_m1   (cfg_w_m1),
    .cfg_h_m1   (cfg_h_m1),
    .start      (first_result),
    .start_slot (slot_now),
    .start_x    (n1_tile_x),
    .start_y    (n1_tile_y),
    .x_slot     (slot_x),
    .y_slot     (slot_y),
    .index_slot (slot_index),
    .last_slot  (slot_last),
    .busy       (tile_busy)
  );

  // N+1 groups, written in place
  reg [1:0] write_group;
  reg [1:0] fill;
  reg [2:0] complete;
  reg [1:0] read_group;
  reg [1:0] read_entry;

  wire group_done = n1_valid && n1_word[1:0] == 2'd3;

  // Group tags: slot, bank, rank, slot pair, word half
  reg [6:0] group_tag [0:GROUPS-1];

  always @(posedge clk) begin
    if (n1_valid && n1_word[1:0] == 2'd0) begin
      group_tag[write_group] <= {slot_now, n1_bank, n1_rank, n1_pair, n1_word[2]};
    end
  end

  wire [255:0] entry_word [0:ENTRIES-1];

  genvar e;
  genvar c;
  generate
    for (e = 0; e < ENTRIES; e = e + 1) begin : g_entry
      localparam [1:0] ENTRY_GROUP = e / GROUP;

      reg [255:0] word;

      for (c = 0; c < 4; c = c + 1) begin : g_chunk
        localparam [1:0] CHUNK = c;

        always @(posedge clk) begin
          if (n1_valid && write_group == ENTRY_GROUP && n1_word[1:0] == CHUNK) begin
            word[64*c +: 64] <= n1_px[64*(e%GROUP) +: 64];
          end
        end
      end

      assign entry_word[e] = word;
    end
  endgenerate

  // Head of the ring
  wire [6:0] head_tag = group_tag[read_group];
  wire       head_slot = head_tag[6];
  wire       head_bank = head_tag[5];
  wire [2:0] head_rank = head_tag[4:2];
  wire       head_pair = head_tag[1];
  wire       head_upper = head_tag[0];
  wire [1:0] head_k = WIDE ? {read_entry[1], head_upper} : {head_pair, head_upper};
  wire       head_h = read_entry[0];
  localparam [1:0] LAST_ENTRY = GROUP - 1;

  wire       head_last_entry = read_entry == LAST_ENTRY;
  wire       head_first = !head_upper && (WIDE || !head_pair) && read_entry == 2'd0;
  wire       head_final = head_upper && (WIDE || head_pair) && head_last_entry;

  // Region position from its rank: rx = {r1, r0 ^ bank}, ry = {r2, r0}
  wire [1:0] head_rx = {head_rank[1], head_rank[0] ^ head_bank};
  wire [1:0] head_ry = {head_rank[2], head_rank[0]};

  // N+2 queue space, reserved for a region when its first word leaves
  reg  [2:0] n2_used;
  reg  [1:0] n2_alloc;
  reg  [1:0] n2_current;
  wire       n2_room = n2_used <= N2_WORDS - 2;

  // N+2 lane feed
  wire feed_room;
  wire feed_busy;
  wire n2_lane_busy;

  wire e1_free = !e1_valid || e1_ready;
  wire e1_pop = complete != 3'd0 && e1_free && (!head_first || n2_room) && (head_h || feed_room);

  wire [2:0] complete_next = complete + {2'd0, group_done} - {2'd0, e1_pop && head_last_entry};
  wire [1:0] fill_next = fill + {1'b0, n1_valid};

  always @(posedge clk) begin
    if (rst) begin
      write_group <= 2'd0;
      fill <= 2'd0;
      complete <= 3'd0;
      read_group <= 2'd0;
      read_entry <= 2'd0;
    end else begin
      fill <= fill_next;
      complete <= complete_next;
      if (group_done) begin
        write_group <= write_group + 2'd1;
      end
      if (e1_pop) begin
        read_entry <= head_last_entry ? 2'd0 : read_entry + 2'd1;
        if (head_last_entry) begin
          read_group <= read_group + 2'd1;
        end
      end
    end
  end

  // Entries leave in ring order, so the head select is kept one-hot to keep
  // the 256-bit read select short.
  reg  [ENTRIES-1:0] head_select;
  reg  [255:0]       head_word;

  always @(posedge clk) begin
    if (rst) begin
      head_select <= {{ENTRIES-1{1'b0}}, 1'b1};
    end else if (e1_pop) begin
      head_select <= {head_select[ENTRIES-2:0], head_select[ENTRIES-1]};
    end
  end

  integer n;

  always @(*) begin
    head_word = 256'd0;
    for (n = 0; n < ENTRIES; n = n + 1) begin
      head_word = head_word | (entry_word[n] & {256{head_select[n]}});
    end
  end

  // Free read positions after this cycle, counting the group being filled
  localparam [4:0] CAPACITY = 4 * GROUPS;

  wire [4:0] free_reads = CAPACITY - {complete_next, 2'b00} - {3'd0, fill_next};

  always @(posedge clk) begin
    if (rst) begin
      n1_stall <= 1'b0;
    end else begin
      n1_stall <= free_reads < IN_FLIGHT;
    end
  end

  // N+1 block address and identifier
  wire [7:0]  head_x = slot_x[8*head_slot +: 8];
  wire [7:0]  head_y = slot_y[8*head_slot +: 8];
  wire [15:0] head_index = slot_index[48*head_slot +: 16];
  wire        head_tile_last = slot_last[3*head_slot];
  wire [2:0]  n1_bx = {head_x[0], head_rx};
  wire [2:0]  n1_by = {head_y[0], head_ry};
  wire [5:0]  n1_block = {n1_by, n1_bx};
  wire        n1_last = head_tile_last && head_bank && head_rank == 3'd7;

  reg [2:0] e1_block_tag;

  always @(posedge clk) begin
    if (rst || job_start) begin
      e1_block_tag <= 3'd0;
    end else if (e1_pop && head_final) begin
      e1_block_tag <= e1_block_tag + 3'd1;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      e1_valid <= 1'b0;
    end else if (e1_free) begin
      e1_valid <= e1_pop;
    end
  end

  always @(posedge clk) begin
    if (e1_pop) begin
      e1_tag <= e1_block_tag;
      e1_pair <= head_k;
      e1_half <= head_h;
      e1_data <= head_word;
      e1_addr <= cfg_data_base[35 +: 35] + {10'd0, head_index, n1_block, 3'd0};
      e1_id <= {n1_last, 2'd1, head_index, n1_block};
    end
  end

  // Word just sent, as it enters the N+2 lanes
  reg       sent;
  reg [1:0] sent_region;
  reg [1:0] sent_k;
  reg       sent_h;

  always @(posedge clk) begin
    if (rst) begin
      sent <= 1'b0;
    end else begin
      sent <= e1_pop;
    end
  end

  wire [1:0] pop_region = head_first ? n2_alloc : n2_current;

  always @(posedge clk) begin
    if (e1_pop) begin
      sent_region <= pop_region;
      sent_k <= head_k;
      sent_h <= head_h;
    end
  end

  // Region table of the N+2 queue
  reg [5:0] n2_info [0:N2_REGIONS-1];

  always @(posedge clk) begin
    if (rst) begin
      n2_alloc <= 2'd0;
      n2_current <= 2'd0;
    end else if (e1_pop && head_first) begin
      n2_current <= n2_alloc;
      n2_alloc <= (n2_alloc == N2_REGIONS - 1) ? 2'd0 : n2_alloc + 2'd1;
    end
  end

  always @(posedge clk) begin
    if (e1_pop && head_first) begin
      n2_info[n2_alloc] <= {head_slot, head_bank, head_rx, head_ry};
    end
  end

  // N+2 lanes, tag = region, k, h, quad
  wire        n2_valid;
  wire [63:0] n2_px;
  wire [5:0]  n2_tag;

  generate
    if (WIDE) begin : g_n2_wide
      wire [5:0] tag_0;
      wire       valid_1;
      wire [0:0] tag_1;

      assign feed_room = 1'b1;
      assign feed_busy = 1'b0;

      mipg_lane #(
        .TAG_WIDTH (6)
      ) u_lane_n2_0 (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (sent),
        .in_quad   ({e1_data[191:128], e1_data[63:0]}),
        .in_tag    ({sent_region, sent_k, sent_h, 1'b0}),
        .out_valid (n2_valid),
        .out_px    (n2_px[31:0]),
        .out_tag   (tag_0),
        .busy      (n2_lane_busy)
      );

      mipg_lane #(
        .TAG_WIDTH (1)
      ) u_lane_n2_1 (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (sent),
        .in_quad   ({e1_data[255:192], e1_data[127:64]}),
        .in_tag    (1'b0),
        .out_valid (valid_1),
        .out_px    (n2_px[63:32]),
        .out_tag   (tag_1)
      );

      assign n2_tag = tag_0;
    end else begin : g_n2_narrow
      // Two words wait for the lane, which takes a quad a cycle. Half 0 of a
      // pair leaves only when both words fit, so half 1 follows it at once.
      reg [255:0] feed_word [0:1];
      reg [4:0]   feed_tag [0:1];
      reg [1:0]   feed_count;
      reg         feed_write;
      reg         feed_read;
      reg         feed_quad;

      wire feed_take = feed_count != 2'd0;
      wire feed_release = feed_take && feed_quad;
      wire [255:0] head_word = feed_word[feed_read];

      assign feed_room = {1'b0, feed_count} + {2'd0, sent} <= 3'd1;
      assign feed_busy = feed_take;

      always @(posedge clk) begin
        if (rst) begin
          feed_count <= 2'd0;
          feed_write <= 1'b0;
          feed_read <= 1'b0;
          feed_quad <= 1'b0;
        end else begin
          feed_count <= feed_count + {1'b0, sent} - {1'b0, feed_release};
          if (sent) begin
            feed_write <= !feed_write;
          end
          if (feed_take) begin
            feed_quad <= !feed_quad;
          end
          if (feed_release) begin
            feed_read <= !feed_read;
          end
        end
      end

      always @(posedge clk) begin
        if (sent) begin
          feed_word[feed_write] <= e1_data;
          feed_tag[feed_write] <= {sent_region, sent_k, sent_h};
        end
      end

      mipg_lane #(
        .TAG_WIDTH (6)
      ) u_lane_n2_0 (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (feed_take),
        .in_quad   (feed_quad ? {head_word[255:192], head_word[127:64]} : {head_word[191:128], head_word[63:0]}),
        .in_tag    ({feed_tag[feed_read], feed_quad}),
        .out_valid (n2_valid),
        .out_px    (n2_px[31:0]),
        .out_tag   (n2_tag),
        .busy      (n2_lane_busy)
      );

      assign n2_px[63:32] = 32'd0;
    end
  endgenerate

  // N+2 words, written in place: word j = k >> 1 of the region,
  // pixel (k mod 2)*4 + 2h + quad
  wire [1:0] n2_region = n2_tag[5:4];
  wire [1:0] n2_k = n2_tag[3:2];
  wire       n2_h = n2_tag[1];
  wire       n2_quad = n2_tag[0];
  wire       n2_word_done = n2_valid && n2_k[0] && n2_h && (WIDE || n2_quad);

  wire [255:0] n2_entry [0:N2_WORDS-1];

  generate
    for (e = 0; e < N2_WORDS; e = e + 1) begin : g_n2_entry
      localparam [1:0] REGION = e / 2;
      localparam [0:0] ROWS = e % 2;

      reg [255:0] word;

      for (c = 0; c < 8; c = c + 1) begin : g_px
        localparam [1:0] PLACE = c / 2;
        localparam [0:0] QUAD = c % 2;

        wire hit = n2_valid && n2_region == REGION && n2_k[1] == ROWS && {n2_k[0], n2_h} == PLACE;

        if (WIDE) begin : g_pair
          always @(posedge clk) begin
            if (hit) begin
              word[32*c +: 32] <= n2_px[32*(c%2) +: 32];
            end
          end
        end else begin : g_single
          always @(posedge clk) begin
            if (hit && n2_quad == QUAD) begin
              word[32*c +: 32] <= n2_px[31:0];
            end
          end
        end
      end

      assign n2_entry[e] = word;
    end
  endgenerate

  // N+2 head
  reg  [2:0] n2_ready;
  reg  [2:0] n2_read;
  reg  [5:0]   n2_head_info;
  reg  [255:0] n2_head_word_data;

  // Three regions, so the selects are written out in full
  always @(*) begin
    case (n2_read[2:1])
      2'd0: n2_head_info = n2_info[0];
      2'd1: n2_head_info = n2_info[1];
      default: n2_head_info = n2_info[2];
    endcase
    case (n2_read)
      3'd0: n2_head_word_data = n2_entry[0];
      3'd1: n2_head_word_data = n2_entry[1];
      3'd2: n2_head_word_data = n2_entry[2];
      3'd3: n2_head_word_data = n2_entry[3];
      3'd4: n2_head_word_data = n2_entry[4];
      default: n2_head_word_data = n2_entry[5];
    endcase
  end

  wire       n2_head_j = n2_read[0];
  wire       n2_head_slot = n2_head_info[5];
  wire       n2_head_bank = n2_head_info[4];
  wire [1:0] n2_head_rx = n2_head_info[3:2];
  wire [1:0] n2_head_ry = n2_head_info[1:0];

  // N+3 block store, word (k, h) at index 2k + h
  reg  [7:0] n3_busy;
  reg  [7:0] n3_done;
  reg  [7:0] n3_slot;
  reg        n3_second;
  reg  [1:0] n3_k;
  wire [3:0] n3_pair_done = {n3_done[7] & n3_done[6], n3_done[5] & n3_done[4], n3_done[3] & n3_done[2], n3_done[1] & n3_done[0]};
  wire       n3_any = n3_pair_done != 4'd0;
  wire [1:0] n3_first_k = n3_pair_done[0] ? 2'd0 : n3_pair_done[1] ? 2'd1 : n3_pair_done[2] ? 2'd2 : 2'd3;

  wire [2:0] n2_head_word = {n2_head_ry, n2_head_rx[1]};
  wire       n2_blocked = !n2_head_bank && !n2_head_j && n3_busy[n2_head_word];

  // e23 arbiter: a started N+3 pair, then a complete N+3 pair, then N+2
  reg  n2_sent;
  wire e23_free = !e23_valid || e23_ready;
  wire n3_pop_second = e23_free && n3_second;
  wire n3_pop_first = e23_free && !n3_second && n3_any;
  wire n2_pop = e23_free && !n3_second && !n3_any && n2_ready != 3'd0 && !n2_sent && !n2_blocked;
  wire [1:0] n3_pop_k = n3_second ? n3_k : n3_first_k;
  wire [2:0] n3_pop_word = {n3_pop_k, n3_second};

  always @(posedge clk) begin
    if (rst) begin
      n2_used <= 3'd0;
      n2_ready <= 3'd0;
      n2_read <= 3'd0;
      n2_sent <= 1'b0;
    end else begin
      n2_used <= n2_used + ((e1_pop && head_first) ? 3'd2 : 3'd0) - {2'd0, n2_pop};
      n2_ready <= n2_ready + {2'd0, n2_word_done} - {2'd0, n2_pop};
      n2_sent <= n2_pop;
      if (n2_pop) begin
        n2_read <= (n2_read == N2_WORDS - 1) ? 3'd0 : n2_read + 3'd1;
      end
    end
  end

  // N+3 word state
  wire        n3_valid;
  wire [31:0] n3_px;
  wire [6:0]  n3_tag;
  wire        n3_bank = n3_tag[6];
  wire [1:0]  n3_rx = n3_tag[5:4];
  wire [1:0]  n3_ry = n3_tag[3:2];
  wire        n3_j = n3_tag[1];
  wire        n3_quad = n3_tag[0];
  wire [2:0]  n3_word = {n3_ry, n3_rx[1]};
  wire        n3_word_done = n3_valid && n3_bank && n3_j && n3_quad;

  always @(posedge clk) begin
    if (rst) begin
      n3_busy <= 8'd0;
      n3_done <= 8'd0;
      n3_second <= 1'b0;
    end else begin
      if (n2_pop && !n2_head_bank && !n2_head_j) begin
        n3_busy[n2_head_word] <= 1'b1;
      end
      if (n3_word_done) begin
        n3_done[n3_word] <= 1'b1;
      end
      if (n3_pop_first || n3_pop_second) begin
        n3_busy[n3_pop_word] <= 1'b0;
        n3_done[n3_pop_word] <= 1'b0;
      end
      if (n3_pop_first) begin
        n3_second <= 1'b1;
      end else if (n3_pop_second) begin
        n3_second <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (n3_pop_first) begin
      n3_k <= n3_first_k;
    end
    if (n2_pop && !n2_head_bank && !n2_head_j) begin
      n3_slot[n2_head_word] <= n2_head_slot;
    end
  end

  wire [255:0] n3_entry [0:7];

  generate
    for (e = 0; e < 8; e = e + 1) begin : g_n3_entry
      localparam [2:0] WORD = e;

      reg [255:0] word;

      for (c = 0; c < 8; c = c + 1) begin : g_px
        localparam [2:0] PLACE = c;

        always @(posedge clk) begin
          if (n3_valid && n3_word == WORD && {n3_j, n3_rx[0], n3_quad} == PLACE) begin
            word[32*c +: 32] <= n3_px;
          end
        end
      end

      assign n3_entry[e] = word;
    end
  endgenerate

  // N+3 lane, fed the two quads of each N+2 word as it leaves
  reg         n3_feed_1;
  reg         n3_feed_2;
  reg [127:0] n3_hold;
  reg [5:0]   n3_feed_tag;

  always @(posedge clk) begin
    if (rst) begin
      n3_feed_1 <= 1'b0;
      n3_feed_2 <= 1'b0;
    end else begin
      n3_feed_1 <= n2_pop;
      n3_feed_2 <= n3_feed_1;
    end
  end

  always @(posedge clk) begin
    if (n2_pop) begin
      n3_feed_tag <= {n2_head_bank, n2_head_rx, n2_head_ry, n2_head_j};
    end
    if (n3_feed_1) begin
      n3_hold <= {e23_data[255:192], e23_data[127:64]};
    end
  end

  wire [127:0] n3_quad_in = n3_feed_1 ? {e23_data[191:128], e23_data[63:0]} : n3_hold;
  wire         n3_lane_busy;

  mipg_lane #(
    .TAG_WIDTH (7)
  ) u_lane_n3 (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (n3_feed_1 || n3_feed_2),
    .in_quad   (n3_quad_in),
    .in_tag    ({n3_feed_tag, n3_feed_2}),
    .out_valid (n3_valid),
    .out_px    (n3_px),
    .out_tag   (n3_tag),
    .busy      (n3_lane_busy)
  );

  // N+2 block address: tile offset (x mod 4, y mod 4) * 2 blocks
  wire [7:0]  n2_x = slot_x[8*n2_head_slot +: 8];
  wire [7:0]  n2_y = slot_y[8*n2_head_slot +: 8];
  wire [15:0] n2_index = slot_index[48*n2_head_slot + 16 +: 16];
  wire        n2_tile_last = slot_last[3*n2_head_slot + 1];
  wire [5:0]  n2_block = {n2_y[1:0], n2_head_ry[1], n2_x[1:0], n2_head_rx[1]};
  wire        n2_last = n2_tile_last && n2_head_rx[1] && n2_head_ry[1];

  // N+3 block address: tile offset (x mod 8, y mod 8)
  wire        n3_pop_slot = n3_slot[n3_pop_word];
  wire [7:0]  n3_x = slot_x[8*n3_pop_slot +: 8];
  wire [7:0]  n3_y = slot_y[8*n3_pop_slot +: 8];
  wire [15:0] n3_index = slot_index[48*n3_pop_slot + 32 +: 16];
  wire        n3_tile_last = slot_last[3*n3_pop_slot + 2];
  wire [5:0]  n3_block = {n3_y[2:0], n3_x[2:0]};

  wire e23_pop = n2_pop || n3_pop_first || n3_pop_second;
  wire n3_pop = n3_pop_first || n3_pop_second;

  always @(posedge clk) begin
    if (rst) begin
      e23_valid <= 1'b0;
    end else if (e23_free) begin
      e23_valid <= e23_pop;
    end
  end

  always @(posedge clk) begin
    if (e23_pop) begin
      if (n3_pop) begin
        e23_tag <= {2'b10, n3_pop_slot};
        e23_pair <= n3_pop_k;
        e23_half <= n3_second;
        e23_data <= n3_entry[n3_pop_word];
        e23_addr <= cfg_data_base[105 +: 35] + {10'd0, n3_index, n3_block, 3'd0};
        e23_id <= {n3_tile_last, 2'd3, n3_index, n3_block};
      end else begin
        e23_tag <= {1'b0, n2_head_ry[1], n2_head_rx[1]};
        e23_pair <= {n2_head_ry[0], n2_head_j};
        e23_half <= n2_head_rx[0];
        e23_data <= n2_head_word_data;
        e23_addr <= cfg_data_base[70 +: 35] + {10'd0, n2_index, n2_block, 3'd0};
        e23_id <= {n2_last, 2'd2, n2_index, n2_block};
      end
    end
  end

  // Activity for the unit clock gate. N+3 pieces held for bank B, N+2
  // words blocked behind them and a part-filled group all hold still until
  // the filter sends more.
  assign busy = n1_valid || e1_pop || e1_valid || sent || feed_busy || n2_lane_busy || n2_sent || e23_pop ||
                e23_valid || n3_feed_1 || n3_feed_2 || n3_lane_busy || tile_busy;

endmodule
