// Request unit. It walks the source tiles, fetches each tile's metadata sector
// into the source metadata SRAM ahead of its data, and turns every region's
// codes into block descriptors and a stream of sector requests in the order
// the decoders need them. Sectors are paired two to a beat wherever the
// stream allows. Responses come back in order and are routed by a record of
// the outstanding beats, taking a beat only when each of its sectors has
// room at its destination.
module mipg_rq #(
  parameter LANES = 8
) (
  input  wire                   clk,
  input  wire                   rst,

  input  wire [7:0]             cfg_w_m1,
  input  wire [7:0]             cfg_h_m1,
  input  wire [34:0]            cfg_data_base0,
  input  wire [34:0]            cfg_md_base0,
  input  wire                   job_start,
  output reg                    rq_walk_done,

  output reg                    rdq_valid,
  input  wire                   rdq_ready,
  output reg  [34:0]            rdq_addr0,
  output reg  [34:0]            rdq_addr1,
  output reg  [1:0]             rdq_mask,
  input  wire                   rsp_valid,
  output reg                    rsp_ready,
  output reg  [7:0]             rsp_ready_copy,
  input  wire [511:0]           rsp_in,

  output wire                   tile_valid,
  input  wire                   tile_ready,
  output wire [7:0]             tile_x,
  output wire [7:0]             tile_y,

  output wire [LANES/2-1:0]     bd_valid,
  input  wire [LANES/2-1:0]     bd_ready,
  output wire [4*(LANES/2)-1:0] bd_code,
  output wire [LANES/2-1:0]     bd_bank,
  output wire [3*(LANES/2)-1:0] bd_rank,
  output wire [2*(LANES/2)-1:0] bd_slot,
  output wire [LANES/2-1:0]     bd_last,

  output reg  [511:0]           rsp_data,
  output reg  [LANES/2-1:0]     dq_push0,
  output reg  [LANES/2-1:0]     dq_push1,
  input  wire [LANES/2-1:0]     dq_pop,
  output wire                   busy
);

  localparam NDEC = LANES / 2;
  localparam WIDE = (LANES == 8);
  localparam RECORD_DEPTH = 64;
  localparam [3:0] QUEUE_DEPTH = 4'd8;

  // Eight descriptors a decoder let the fetch run up to eight blocks (64
  // decode cycles) ahead of the decoders, which hides the read latency.
  localparam [3:0] BD_DEPTH = 4'd8;

  // Destination codes in the beat record
  localparam [2:0] DEST_MD = 3'd4;
  localparam [2:0] DEST_NONE = 3'd7;

  reg active;

  // Tile walk
  // Groups of 8x8 tiles in raster order, Morton order inside a group. A
  // candidate outside the surface is passed over in one cycle.

  reg  [4:0]  group_x;
  reg  [4:0]  group_y;
  reg  [5:0]  morton;
  reg  [15:0] row_base;
  reg         walk_on;

  wire [15:0] width_tiles = {8'd0, cfg_w_m1} + 16'd1;
  wire [7:0]  cand_x = {group_x, morton[4], morton[2], morton[0]};
  wire [7:0]  cand_y = {group_y, morton[5], morton[3], morton[1]};
  wire        cand_in = (cand_x <= cfg_w_m1) && (cand_y <= cfg_h_m1);
  wire [15:0] cand_t = row_base + (morton[1] ? width_tiles : 16'd0) + (morton[3] ? {width_tiles[14:0], 1'b0} : 16'd0)
                       + (morton[5] ? {width_tiles[13:0], 2'b00} : 16'd0) + {8'd0, cand_x};

  reg  [2:0]  ring_count;
  wire        walk_push = walk_on && cand_in && (ring_count != 3'd4);
  wire        walk_step = walk_on && (!cand_in || (ring_count != 3'd4));
  wire        group_end = (morton == 6'd63);
  wire        row_end = group_end && (group_x == cfg_w_m1[7:3]);

  always @(posedge clk) begin
    if (rst) begin
      walk_on <= 1'b0;
    end else if (job_start) begin
      walk_on <= 1'b1;
    end else if (walk_step && row_end && (group_y == cfg_h_m1[7:3])) begin
      walk_on <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (job_start) begin
      group_x <= 5'd0;
      group_y <= 5'd0;
      morton <= 6'd0;
      row_base <= 16'd0;
    end else if (walk_step) begin
      morton <= morton + 6'd1;
      if (group_end) begin
        group_x <= row_end ? 5'd0 : group_x + 5'd1;
      end
      if (row_end) begin
        group_y <= group_y + 5'd1;
        row_base <= row_base + {width_tiles[12:0], 3'b000};
      end
    end
  end

  // Tile ring
  // Four tiles between the walk and the end of their code reads. The ring
  // index is also the tile's slot of eight words in the metadata SRAM.

  reg  [7:0]  ring_x [0:3];
  reg  [7:0]  ring_y [0:3];
  reg  [15:0] ring_t [0:3];
  reg  [1:0]  ring_wr;
  reg  [1:0]  ring_mq;
  reg  [1:0]  ring_mw;
  reg  [1:0]  ring_rd;
  reg  [2:0]  md_owed;
  reg  [2:0]  md_ready;
  wire        md_emit;
  wire        md_written;
  wire        tile_release;
  wire        tile_begin;

  always @(posedge clk) begin
    if (walk_push) begin
      ring_x[ring_wr] <= cand_x;
      ring_y[ring_wr] <= cand_y;
      ring_t[ring_wr] <= cand_t;
    end
  end

  always @(posedge clk) begin
    if (rst || job_start) begin
      ring_wr <= 2'd0;
      ring_mq <= 2'd0;
      ring_mw <= 2'd0;
      ring_rd <= 2'd0;
      ring_count <= 3'd0;
      md_owed <= 3'd0;
      md_ready <= 3'd0;
    end else begin
      ring_wr <= ring_wr + {1'b0, walk_push};
      ring_mq <= ring_mq + {1'b0, md_emit};
      ring_mw <= ring_mw + {1'b0, md_written};
      ring_rd <= ring_rd + {1'b0, tile_release};
      ring_count <= ring_count + {2'b00, walk_push} - {2'b00, tile_release};
      md_owed <= md_owed + {2'b00, walk_push} - {2'b00, md_emit};
      md_ready <= md_ready + {2'b00, md_written} - {2'b00, tile_begin};
    end
  end

  // Code reads
  // Two SRAM words a region, block rows 2ry and 2ry+1. Metadata writes
  // have the SRAM first. A region queue slot is held from the first read.

  reg        read_on;
  reg        read_half;
  reg  [2:0] read_rank;
  reg        read_phase;
  reg  [1:0] region_held;
  reg        md_busy;
  reg  [2:0] md_word;

  wire [1:0] read_rx = {read_rank[1], read_rank[0] ^ read_half};
  wire [1:0] read_ry = {read_rank[2], read_rank[0]};
  wire [3:0] region_free;
  wire       region_room = ({2'b00, region_held} < region_free);
  wire       read_go = read_on && !md_busy && (read_phase || region_room);
  wire       read_tile_end = read_go && read_phase && read_half && (read_rank == 3'd7);

  assign tile_begin = !read_on && (md_ready != 3'd0) && active;
  assign tile_release = read_tile_end;

  always @(posedge clk) begin
    if (rst || job_start) begin
      read_on <= 1'b0;
    end else if (tile_begin) begin
      read_on <= 1'b1;
    end else if (read_tile_end) begin
      read_on <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (tile_begin) begin
      read_half <= 1'b0;
      read_rank <= 3'd0;
      read_phase <= 1'b0;
    end else if (read_go) begin
      read_phase <= !read_phase;
      if (read_phase) begin
        read_rank <= read_rank + 3'd1;
        if (read_rank == 3'd7) begin
          read_half <= 1'b1;
        end
      end
    end
  end

  // SRAM port, inputs from registers

  reg        sram_ce;
  reg        sram_we;
  reg  [7:0] sram_addr;
  reg [31:0] sram_wdata;
  reg [255:0] md_sector;
  wire [31:0] sram_rdata;

  always @(posedge clk) begin
    if (rst) begin
      sram_ce <= 1'b0;
    end else begin
      sram_ce <= md_busy || read_go;
    end
  end

  always @(posedge clk) begin
    if (md_busy) begin
      sram_we <= 1'b1;
      sram_addr <= {3'b000, ring_mw, md_word};
      sram_wdata <= md_sector[32*md_word +: 32];
    end else if (read_go) begin
      sram_we <= 1'b0;
      sram_addr <= {3'b000, ring_rd, read_ry, read_phase};
    end
  end

  mipg_sram_256x32 u_md_sram (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (sram_rdata)
  );

  // Read data comes back two cycles after the decision
  reg        read_stage1;
  reg        read_stage2;
  reg        phase_stage1;
  reg        phase_stage2;
  reg  [1:0] rx_stage1;
  reg  [1:0] rx_stage2;
  reg  [7:0] codes_low;
  reg [15:0] meta_t;
  reg  [7:0] meta_x;
  reg  [7:0] meta_y;
  reg        meta_half;
  reg  [2:0] meta_rank;

  always @(posedge clk) begin
    if (rst) begin
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
    end else begin
      read_stage1 <= read_go;
      read_stage2 <= read_stage1;
    end
  end

  always @(posedge clk) begin
    if (read_go) begin
      phase_stage1 <= read_phase;
      rx_stage1 <= read_rx;
    end
    if (read_stage1) begin
      phase_stage2 <= phase_stage1;
      rx_stage2 <= rx_stage1;
    end
    if (read_go && read_phase) begin
      meta_t <= ring_t[ring_rd];
      meta_x <= ring_x[ring_rd];
      meta_y <= ring_y[ring_rd];
      meta_half <= read_half;
      meta_rank <= read_rank;
    end
    if (read_stage2 && !phase_stage2) begin
      codes_low <= sram_rdata[8*rx_stage2 +: 8];
    end
  end

  wire region_push = read_stage2 && phase_stage2;
  wire region_take;

  always @(posedge clk) begin
    if (rst || job_start) begin
      region_held <= 2'd0;
    end else begin
      region_held <= region_held + {1'b0, read_go && !read_phase} - {1'b0, region_push};
    end
  end

  // Region queue: codes of blocks 3..0, tile, place in the buffer
  wire        region_valid;
  wire [51:0] region_data;

  mipg_rq_fifo #(.WIDTH(52), .DEPTH(2)) u_region_fifo (
    .clk       (clk),
    .rst       (rst || job_start),
    .wr0       (region_push),
    .wdata0    ({sram_rdata[8*rx_stage2 +: 8], codes_low, meta_t, meta_x, meta_y, meta_half, meta_rank}),
    .wr1       (1'b0),
    .wdata1    (52'd0),
    .free      (region_free),
    .out_valid (region_valid),
    .out_ready (region_take),
    .out_data  (region_data)
  );

  wire [15:0] next_codes = region_data[51:36];
  wire [15:0] next_t = region_data[35:20];
  wire [7:0]  next_x = region_data[19:12];
  wire [7:0]  next_y = region_data[11:4];
  wire        next_half = region_data[3];
  wire [2:0]  next_rank = region_data[2:0];

  // Need-time pattern of a block: bit k is set when one of its sectors is
  // first needed k cycles into its decode, floor(8s/c) for sector s.
  function [7:0] need_pattern;
    input [3:0] code;
    begin
      case (code)
        4'd1: need_pattern = 8'b0000_0001;
        4'd2: need_pattern = 8'b0001_0001;
        4'd3: need_pattern = 8'b0010_0101;
        4'd4: need_pattern = 8'b0101_0101;
        4'd5: need_pattern = 8'b0101_1011;
        4'd6: need_pattern = 8'b0111_0111;
        4'd7: need_pattern = 8'b0111_1111;
        4'd8: need_pattern = 8'b1111_1111;
        default: need_pattern = 8'b0000_0000;
      endcase
    end
  endfunction

  // Sector emission
  // The region's sectors are a vector ordered by need time, then block.
  // Each cycle the first two set bits go to the sector FIFO, or the first
  // one beside a metadata request.

  reg         emit_valid;
  reg  [31:0] emit_vec;
  reg  [2:0]  emit_count [0:3];
  reg  [15:0] emit_t;
  reg  [1:0]  emit_rx;
  reg  [1:0]  emit_ry;

  wire [7:0]  pattern0 = need_pattern(next_codes[3:0]);
  wire [7:0]  pattern1 = need_pattern(next_codes[7:4]);
  wire [7:0]  pattern2 = need_pattern(next_codes[11:8]);
  wire [7:0]  pattern3 = need_pattern(next_codes[15:12]);
  reg  [31:0] load_vec;

  integer k;
  always @(*) begin
    for (k = 0; k < 8; k = k + 1) begin
      if (WIDE) begin
        load_vec[4*k] = pattern0[k];
        load_vec[4*k + 1] = pattern1[k];
        load_vec[4*k + 2] = pattern2[k];
        load_vec[4*k + 3] = pattern3[k];
      end else begin
        load_vec[2*k] = pattern0[k];
        load_vec[2*k + 1] = pattern1[k];
        load_vec[16 + 2*k] = pattern2[k];
        load_vec[16 + 2*k + 1] = pattern3[k];
      end
    end
  end

  // First and second set bits, by a prefix of (any, two or more)
  reg [31:0] below_one;
  reg [31:0] below_two;
  reg [31:0] scan_one;
  reg [31:0] scan_two;
  integer    step;
  integer    bit_index;
  always @(*) begin
    scan_one = {emit_vec[30:0], 1'b0};
    scan_two = 32'd0;
    for (step = 1; step < 32; step = step * 2) begin
      for (bit_index = 31; bit_index >= 0; bit_index = bit_index - 1) begin
        if (bit_index >= step) begin
          scan_two[bit_index] = scan_two[bit_index] | scan_two[bit_index - step]
                                | (scan_one[bit_index] & scan_one[bit_index - step]);
          scan_one[bit_index] = scan_one[bit_index] | scan_one[bit_index - step];
        end
      end
    end
    below_one = scan_one;
    below_two = scan_two;
  end

  wire [31:0] first_hot = emit_vec & ~below_one;
  wire [31:0] second_hot = emit_vec & below_one & ~below_two;
  reg  [3:0]  first_block;
  reg  [3:0]  second_block;

  integer b;
  always @(*) begin
    first_block = 4'd0;
    second_block = 4'd0;
    for (b = 0; b < 32; b = b + 1) begin
      if (WIDE) begin
        first_block[b % 4] = first_block[b % 4] | first_hot[b];
        second_block[b % 4] = second_block[b % 4] | second_hot[b];
      end else begin
        first_block[(b / 16) * 2 + (b % 2)] = first_block[(b / 16) * 2 + (b % 2)] | first_hot[b];
        second_block[(b / 16) * 2 + (b % 2)] = second_block[(b / 16) * 2 + (b % 2)] | second_hot[b];
      end
    end
  end

  wire        first_any = |first_hot;
  wire        second_any = |second_hot;
  wire [2:0]  sector_free;
  wire [3:0]  bd_free [0:NDEC-1];
  wire [3:0]  bd_free_min;
  wire        tile_room;
  wire        pair_leaving;
  wire        emit_room = (sector_free >= 3'd2) || pair_leaving;
  assign      md_emit = emit_room && (md_owed != 3'd0);
  wire        take_first = emit_room && emit_valid && first_any;
  wire        take_second = emit_room && emit_valid && second_any && !md_emit;
  wire [31:0] vec_left = emit_vec & ~(take_first ? first_hot : 32'd0) & ~(take_second ? second_hot : 32'd0);
  wire        emit_done = !emit_valid || (vec_left == 32'd0);
  wire        region_first = !next_half && (next_rank == 3'd0);
  wire [3:0]  bd_need = WIDE ? 4'd1 : 4'd2;
  assign      region_take = region_valid && emit_done && (bd_free_min >= bd_need) && (!region_first || tile_room);

  // Sector and block of a pick
  function [1:0] encode4;
    input [3:0] hot;
    begin
      encode4 = {hot[3] | hot[2], hot[3] | hot[1]};
    end
  endfunction

  wire [1:0] first_index = encode4(first_block);
  wire [1:0] second_index = encode4(second_block);
  wire [2:0] first_sector = emit_count[first_index];
  wire [2:0] second_sector = emit_count[second_index] + {2'b00, first_index == second_index};
  wire [1:0] first_dest = WIDE ? first_index : {1'b0, first_index[0]};
  wire [1:0] second_dest = WIDE ? second_index : {1'b0, second_index[0]};
  wire [24:0] first_offset = {emit_t, emit_ry, first_index[1], emit_rx, first_index[0], first_sector};
  wire [24:0] second_offset = {emit_t, emit_ry, second_index[1], emit_rx, second_index[0], second_sector};
  wire [24:0] md_offset = {9'd0, ring_t[ring_mq]};

  always @(posedge clk) begin
    if (rst || job_start) begin
      emit_valid <= 1'b0;
    end else if (region_take) begin
      emit_valid <= 1'b1;
    end else if (emit_done) begin
      emit_valid <= 1'b0;
    end
  end

  integer c;
  always @(posedge clk) begin
    if (region_take) begin
      emit_vec <= load_vec;
      emit_t <= next_t;
      emit_rx <= {next_rank[1], next_rank[0] ^ next_half};
      emit_ry <= {next_rank[2], next_rank[0]};
      for (c = 0; c < 4; c = c + 1) begin
        emit_count[c] <= 3'd0;
      end
    end else if (take_first) begin
      emit_vec <= vec_left;
      for (c = 0; c < 4; c = c + 1) begin
        emit_count[c] <= emit_count[c] + {2'b00, first_block[c]} + {2'b00, take_second && second_block[c]};
      end
    end
  end

  // Sector FIFO: metadata flag, decoder, sector offset
  localparam SF_WIDTH = 28;
  wire                sf_wr0 = md_emit || take_first;
  wire                sf_wr1 = md_emit ? take_first : take_second;
  wire [SF_WIDTH-1:0] sf_data0 = md_emit ? {1'b1, 2'd0, md_offset} : {1'b0, first_dest, first_offset};
  wire [SF_WIDTH-1:0] sf_data1 = md_emit ? {1'b0, first_dest, first_offset} : {1'b0, second_dest, second_offset};

  reg  [SF_WIDTH-1:0] sf_entry [0:3];
  reg  [1:0]          sf_wr;
  reg  [1:0]          sf_rd;
  reg  [2:0]          sf_count;
  wire [1:0]          sf_wr_next = sf_wr + 2'd1;
  wire [1:0]          sf_rd_next = sf_rd + 2'd1;
  wire [SF_WIDTH-1:0] sf_head0 = sf_entry[sf_rd];
  wire [SF_WIDTH-1:0] sf_head1 = sf_entry[sf_rd_next];

  assign sector_free = 3'd4 - sf_count;

  // Beat forming
  // A lone data sector waits for a partner only while one is sure to come
  // before its decoder can need it. Either the next region carries data and
  // is taken in this cycle, so its first sector follows at once, or that
  // region has not been taken yet, no region has been taken since the
  // sector's own, and its decoder still has LONE_DEPTH descriptors queued.
  // The sector's block is then among the last two in that queue, and a
  // decoder spends at least eight cycles on a block, so it has at least 48
  // cycles of blocks before it, more than the read port's 40 cycles of
  // latency. Once a region has been taken behind the sector (the port may
  // have held it while regions without data went by), or the queue runs
  // lower, the sector goes alone. A lone metadata sector goes at once,
  // since the next tile's code reads may wait for it. Two metadata sectors
  // never share a beat, because the metadata buffer holds one sector.

  integer d;

  localparam [3:0] LONE_DEPTH = WIDE ? 4'd6 : 4'd7;

  reg  [6:0]      record_count;
  reg  [NDEC-1:0] bd_deep;
  reg             taken_behind;
  always @(*) begin
    for (d = 0; d < NDEC; d = d + 1) begin
      bd_deep[d] = (bd_free[d] <= BD_DEPTH - LONE_DEPTH);
    end
  end

  // While a sector waits alone nothing is taken from emission, so the
  // region is taken at once exactly when it has room and emission is done.
  wire       next_has_data = region_valid && (|load_vec);
  wire       emit_empty = !emit_valid || (emit_vec == 32'd0);
  wire       region_room_now = (bd_free_min >= bd_need) && (!region_first || tile_room);
  wire       partner_next = next_has_data && emit_empty && region_room_now;
  wire       partner_later = next_has_data && !emit_valid && !taken_behind && bd_deep[sf_head0[26:25]];
  wire       lone_go = sf_head0[27] || !(partner_next || partner_later);
  wire       beat_room = (!rdq_valid || rdq_ready) && (record_count != 7'd64);
  wire       both_md = sf_head0[27] && sf_head1[27];
  wire       beat_pair = (sf_count >= 3'd2) && !both_md;
  wire       beat_single = ((sf_count == 3'd1) && !sf_wr0 && lone_go) || ((sf_count >= 3'd2) && both_md);
  wire       beat_issue = beat_room && (beat_pair || beat_single);

  assign pair_leaving = beat_room && beat_pair;
  wire [2:0] sf_read = beat_issue ? (beat_pair ? 3'd2 : 3'd1) : 3'd0;

  // A region taken in the cycle of the newest data sector, or later
  always @(posedge clk) begin
    if (rst || job_start) begin
      taken_behind <= 1'b0;
    end else if (take_first) begin
      taken_behind <= region_take;
    end else if (region_take) begin
      taken_behind <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (sf_wr0) begin
      sf_entry[sf_wr] <= sf_data0;
    end
    if (sf_wr1) begin
      sf_entry[sf_wr_next] <= sf_data1;
    end
  end

  always @(posedge clk) begin
    if (rst || job_start) begin
      sf_wr <= 2'd0;
      sf_rd <= 2'd0;
      sf_count <= 3'd0;
    end else begin
      sf_wr <= sf_wr + {1'b0, sf_wr0} + {1'b0, sf_wr1};
      sf_rd <= sf_rd + sf_read[1:0];
      sf_count <= sf_count + {2'b00, sf_wr0} + {2'b00, sf_wr1} - sf_read;
    end
  end

  wire [34:0] addr0 = (sf_head0[27] ? cfg_md_base0 : cfg_data_base0) + {10'd0, sf_head0[24:0]};
  wire [34:0] addr1 = (sf_head1[27] ? cfg_md_base0 : cfg_data_base0) + {10'd0, sf_head1[24:0]};
  wire [2:0]  dest0 = sf_head0[27] ? DEST_MD : {1'b0, sf_head0[26:25]};
  wire [2:0]  dest1 = !beat_pair ? DEST_NONE : (sf_head1[27] ? DEST_MD : {1'b0, sf_head1[26:25]});

  always @(posedge clk) begin
    if (rst) begin
      rdq_valid <= 1'b0;
    end else if (beat_issue) begin
      rdq_valid <= 1'b1;
    end else if (rdq_ready) begin
      rdq_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (beat_issue) begin
      rdq_addr0 <= addr0;
      rdq_mask <= beat_pair ? 2'b11 : 2'b01;
      if (beat_pair) begin
        rdq_addr1 <= addr1;
      end
    end
  end

  // Record of outstanding beats, the destination of each sector

  reg  [5:0] record_entry [0:RECORD_DEPTH-1];
  reg  [5:0] record_wr;
  reg  [5:0] record_rd;
  wire [5:0] record_rd_next = record_rd + 6'd1;
  wire [5:0] head_now = record_entry[record_rd];
  wire [5:0] head_after = record_entry[record_rd_next];
  wire [5:0] record_new = {dest1, dest0};
  wire       beat_take = rsp_valid && rsp_ready;

  always @(posedge clk) begin
    if (beat_issue) begin
      record_entry[record_wr] <= record_new;
    end
  end

  always @(posedge clk) begin
    if (rst || job_start) begin
      record_wr <= 6'd0;
      record_rd <= 6'd0;
      record_count <= 7'd0;
    end else begin
      record_wr <= record_wr + {5'd0, beat_issue};
      record_rd <= record_rd + {5'd0, beat_take};
      record_count <= record_count + {6'd0, beat_issue} - {6'd0, beat_take};
    end
  end

  // Response routing and credits
  // rsp_ready is a register, so it is worked out a cycle ahead for the
  // beat that will then be at the head of the record.

  reg  [3:0] credit [0:NDEC-1];
  reg  [3:0] credit_next [0:NDEC-1];
  reg  [3:0] head_need [0:NDEC-1];
  reg  [3:0] next_need [0:NDEC-1];
  wire       head_md = (head_now[2:0] == DEST_MD) || (head_now[5:3] == DEST_MD);
  wire       md_done_now = md_busy && (md_word == 3'd7);
  wire       md_busy_next = (beat_take && head_md) || (md_busy && !md_done_now);
  wire [6:0] count_after_take = record_count - {6'd0, beat_take};
  wire [5:0] next_head = (count_after_take == 7'd0) ? record_new : (beat_take ? head_after : head_now);
  wire       next_exists = (count_after_take != 7'd0) || beat_issue;
  wire       next_md = (next_head[2:0] == DEST_MD) || (next_head[5:3] == DEST_MD);
  reg        next_room;

  always @(*) begin
    next_room = next_exists && !(next_md && md_busy_next);
    for (d = 0; d < NDEC; d = d + 1) begin
      head_need[d] = {3'b000, head_now[2:0] == d} + {3'b000, head_now[5:3] == d};
      next_need[d] = {3'b000, next_head[2:0] == d} + {3'b000, next_head[5:3] == d};
      credit_next[d] = credit[d] + {3'b000, dq_pop[d]} - (beat_take ? head_need[d] : 4'd0);
      if (credit_next[d] < next_need[d]) begin
        next_room = 1'b0;
      end
    end
  end

  // One copy of rsp_ready for each 64-bit group of the response skid
  // buffer, so that no copy drives more than a group's enables.
  always @(posedge clk) begin
    if (rst || job_start) begin
      rsp_ready <= 1'b0;
      rsp_ready_copy <= 8'd0;
      for (d = 0; d < NDEC; d = d + 1) begin
        credit[d] <= QUEUE_DEPTH;
      end
    end else begin
      rsp_ready <= next_room;
      rsp_ready_copy <= {8{next_room}};
      for (d = 0; d < NDEC; d = d + 1) begin
        credit[d] <= credit_next[d];
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      dq_push0 <= {NDEC{1'b0}};
      dq_push1 <= {NDEC{1'b0}};
    end else begin
      for (d = 0; d < NDEC; d = d + 1) begin
        dq_push0[d] <= beat_take && (head_now[2:0] == d);
        dq_push1[d] <= beat_take && (head_now[5:3] == d);
      end
    end
  end

  always @(posedge clk) begin
    if (beat_take) begin
      rsp_data <= rsp_in;
    end
  end

  // Metadata sector, written to the SRAM one word a cycle

  assign md_written = md_done_now;

  always @(posedge clk) begin
    if (rst || job_start) begin
      md_busy <= 1'b0;
      md_word <= 3'd0;
    end else begin
      md_busy <= md_busy_next;
      md_word <= md_busy ? md_word + 3'd1 : 3'd0;
    end
  end

  always @(posedge clk) begin
    if (beat_take && head_md) begin
      md_sector <= (head_now[2:0] == DEST_MD) ? rsp_in[255:0] : rsp_in[511:256];
    end
  end

  // Descriptors to the filter and the decoders

  wire       tile_push = region_take && region_first;
  wire [3:0] tile_free_count;

  mipg_rq_fifo #(.WIDTH(16), .DEPTH(4)) u_tile_fifo (
    .clk       (clk),
    .rst       (rst || job_start),
    .wr0       (tile_push),
    .wdata0    ({next_y, next_x}),
    .wr1       (1'b0),
    .wdata1    (16'd0),
    .free      (tile_free_count),
    .out_valid (tile_valid),
    .out_ready (tile_ready),
    .out_data  ({tile_y, tile_x})
  );

  assign tile_room = (tile_free_count != 4'd0);

  reg  [3:0] bd_free_least;
  assign bd_free_min = bd_free_least;

  always @(*) begin
    bd_free_least = BD_DEPTH;
    for (d = 0; d < NDEC; d = d + 1) begin
      if (bd_free[d] < bd_free_least) begin
        bd_free_least = bd_free[d];
      end
    end
  end

  genvar g;
  generate
    for (g = 0; g < NDEC; g = g + 1) begin : g_bd
      wire [1:0]  slot_first = g;
      wire [1:0]  slot_second = g + 2;
      wire [3:0]  code_first = next_codes[4*g +: 4];
      wire [3:0]  code_second = next_codes[4*(g + 2) % 16 +: 4];
      wire        last_region = (next_rank == 3'd7);
      wire [10:0] desc_first = {code_first, next_half, next_rank, slot_first, last_region && WIDE};
      wire [10:0] desc_second = {code_second, next_half, next_rank, slot_second, last_region};
      wire [10:0] desc_out;

      mipg_rq_fifo #(.WIDTH(11), .DEPTH(BD_DEPTH)) u_bd_fifo (
        .clk       (clk),
        .rst       (rst || job_start),
        .wr0       (region_take),
        .wdata0    (desc_first),
        .wr1       (region_take && !WIDE),
        .wdata1    (desc_second),
        .free      (bd_free[g]),
        .out_valid (bd_valid[g]),
        .out_ready (bd_ready[g]),
        .out_data  (desc_out)
      );

      assign bd_code[4*g +: 4] = desc_out[10:7];
      assign bd_bank[g] = desc_out[6];
      assign bd_rank[3*g +: 3] = desc_out[5:3];
      assign bd_slot[2*g +: 2] = desc_out[2:1];
      assign bd_last[g] = desc_out[0];
    end
  endgenerate

  // Job end: walk finished and every beat received and pushed

  wire quiet = !walk_on && (ring_count == 3'd0) && !read_on && (region_held == 2'd0) && !region_valid
               && !emit_valid && (sf_count == 3'd0) && !rdq_valid && (record_count == 7'd0)
               && !md_busy && (dq_push0 == {NDEC{1'b0}}) && (dq_push1 == {NDEC{1'b0}});

  always @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      rq_walk_done <= 1'b0;
    end else if (job_start) begin
      active <= 1'b1;
      rq_walk_done <= 1'b0;
    end else if (active && quiet) begin
      active <= 1'b0;
      rq_walk_done <= 1'b1;
    end
  end

  // Activity for the unit clock gate
  // busy is 1 whenever a register would change without a response beat, a
  // pop, or a descriptor or tile being taken, for which the top opens the
  // gate itself. Some terms are wider than the exact condition to keep them
  // shallow. A waiting sector, for example, counts while the read port
  // still holds the last beat.
  wire walk_moving = walk_step || tile_begin || (active && quiet);
  wire read_moving = read_go || sram_ce || read_stage1 || read_stage2;
  wire region_moving = region_valid && !emit_valid && (bd_free_min >= bd_need) && (!region_first || tile_room);
  wire emit_moving = ((emit_valid || (md_owed != 3'd0)) && (sf_count <= 3'd2)) || (emit_valid && (emit_vec == 32'd0));
  wire beat_moving = ((sf_count != 3'd0) && (record_count != 7'd64)) || rdq_valid;
  wire rsp_moving = md_busy || (dq_push0 != {NDEC{1'b0}}) || (dq_push1 != {NDEC{1'b0}});

  assign busy = walk_moving || read_moving || region_moving || emit_moving || beat_moving || rsp_moving;

endmodule
