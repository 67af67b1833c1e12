// Tile buffer, filter and cascade against a level-by-level model of the
// mipmap, with bench models of the decoders and of the encoder ports
module mipg_back_tb;

  parameter LANES = 8;

  localparam NDEC = LANES / 2;
  localparam MAX_W = 8;
  localparam MAX_H = 4;
  localparam MAX_TILES = MAX_W * MAX_H;

  reg clk = 1'b0;
  reg rst = 1'b1;

  always #1 clk = ~clk;

  integer cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Configuration
  reg          job_start = 1'b0;
  reg [7:0]    cfg_w_m1 = 8'd0;
  reg [7:0]    cfg_h_m1 = 8'd0;
  reg [139:0]  cfg_data_base = 140'd0;

  // Decoder side
  reg  [NDEC-1:0]       tb_we = 0;
  reg  [NDEC-1:0]       tb_bank = 0;
  reg  [2*NDEC-1:0]     tb_slot = 0;
  reg  [6*NDEC-1:0]     tb_addr = 0;
  reg  [256*NDEC-1:0]   tb_wdata = 0;
  reg  [NDEC-1:0]       tb_done = 0;
  wire [2*NDEC-1:0]     tb_free;

  // Tile descriptors
  reg        tile_valid = 1'b0;
  wire       tile_ready;
  reg  [7:0] tile_x = 8'd0;
  reg  [7:0] tile_y = 8'd0;

  // Filter, tile buffer and cascade
  wire [1:0]          tb_full;
  wire                fl_re;
  wire                fl_bank;
  wire                fl_pair;
  wire [5:0]          fl_addr;
  wire [1023:0]       fl_rdata;
  wire [1:0]          fl_clear;
  wire                n1_stall;
  wire                n1_valid;
  wire [32*LANES-1:0] n1_px;
  wire [2:0]          n1_word;
  wire                n1_pair;
  wire [2:0]          n1_rank;
  wire                n1_bank;
  wire [7:0]          n1_tile_x;
  wire [7:0]          n1_tile_y;

  wire         e1_valid;
  reg          e1_ready = 1'b1;
  wire [2:0]   e1_tag;
  wire [1:0]   e1_pair;
  wire         e1_half;
  wire [255:0] e1_data;
  wire [34:0]  e1_addr;
  wire [24:0]  e1_id;
  wire         e23_valid;
  reg          e23_ready = 1'b1;
  wire [2:0]   e23_tag;
  wire [1:0]   e23_pair;
  wire         e23_half;
  wire [255:0] e23_data;
  wire [34:0]  e23_addr;
  wire [24:0]  e23_id;

  mipg_tbuf #(
    .LANES (LANES)
  ) u_tbuf (
    .clk      (clk),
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
    .fl_clear (fl_clear)
  );

  mipg_flt #(
    .LANES (LANES)
  ) u_flt (
    .clk        (clk),
    .rst        (rst),
    .tile_valid (tile_valid),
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
    .n1_stall   (n1_stall),
    .n1_valid   (n1_valid),
    .n1_px      (n1_px),
    .n1_word    (n1_word),
    .n1_pair    (n1_pair),
    .n1_rank    (n1_rank),
    .n1_bank    (n1_bank),
    .n1_tile_x  (n1_tile_x),
    .n1_tile_y  (n1_tile_y)
  );

  mipg_csc #(
    .LANES (LANES)
  ) u_csc (
    .clk           (clk),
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
    .e23_id        (e23_id)
  );

  // sRGB filter model
  integer table_lin [0:255];

  function automatic real decode(input real x);
    if (x <= 0.04045) begin
      decode = x / 12.92;
    end else begin
      decode = $pow((x + 0.055) / 1.055, 2.4);
    end
  endfunction

  initial begin
    for (int c = 0; c < 256; c++) begin
      table_lin[c] = $rtoi($floor(4095.0 * decode(c / 255.0) + 0.5));
    end
  end

  function automatic [7:0] nearest(input integer value);
    integer count;
    count = 0;
    for (int c = 1; c < 256; c++) begin
      if (2 * value > table_lin[c - 1] + table_lin[c]) begin
        count = count + 1;
      end
    end
    nearest = count[7:0];
  endfunction

  function automatic [31:0] reduce(input [31:0] p0, input [31:0] p1, input [31:0] p2, input [31:0] p3);
    integer sum;
    reg [31:0] result;
    for (int ch = 0; ch < 3; ch++) begin
      sum = table_lin[p0[8 * ch +: 8]] + table_lin[p1[8 * ch +: 8]] + table_lin[p2[8 * ch +: 8]] + table_lin[p3[8 * ch +: 8]];
      result[8 * ch +: 8] = nearest((sum + 2) >>> 2);
    end
    sum = p0[31:24] + p1[31:24] + p2[31:24] + p3[31:24];
    result[31:24] = (sum + 2) >>> 2;
    reduce = result;
  endfunction

  // Surface and its levels, pixel (x, y) of level k at index y * 512 + x
  reg [31:0] level [0:3][0:262143];

  integer surface_w;
  integer surface_h;
  integer tile_count;
  integer walk_x [0:MAX_TILES-1];
  integer walk_y [0:MAX_TILES-1];

  function automatic [34:0] data_base(input integer k);
    data_base = cfg_data_base[35 * k +: 35];
  endfunction

  task automatic make_surface(input integer w, input integer h, input integer seed);
    integer value;
    integer n;
    surface_w = w;
    surface_h = h;
    value = seed;
    for (int y = 0; y < 64 * h; y++) begin
      for (int x = 0; x < 64 * w; x++) begin
        reg [31:0] px;
        px = $urandom;
        // Smooth areas next to noise, so every code range is reached
        if (((x >> 4) + (y >> 4)) % 3 == 0) begin
          px = {8'(x + y), 8'(2 * y), 8'(x), 8'(3 * x + y)};
        end else if (((x >> 4) + (y >> 4)) % 3 == 1) begin
          px = {8'(255 - x), px[23:16] & 8'h0f, 8'(200 + (px[7:0] & 8'h1f)), 8'(x * y)};
        end
        level[0][y * 512 + x] = px;
      end
    end
    for (int k = 1; k < 4; k++) begin
      for (int y = 0; y < (64 * h) >> k; y++) begin
        for (int x = 0; x < (64 * w) >> k; x++) begin
          level[k][y * 512 + x] = reduce(level[k - 1][(2 * y) * 512 + 2 * x], level[k - 1][(2 * y) * 512 + 2 * x + 1],
                                         level[k - 1][(2 * y + 1) * 512 + 2 * x], level[k - 1][(2 * y + 1) * 512 + 2 * x + 1]);
        end
      end
    end
    // Walk: groups of 8x8 tiles in raster order, Morton order inside
    n = 0;
    for (int gy = 0; gy < (h + 7) / 8; gy++) begin
      for (int gx = 0; gx < (w + 7) / 8; gx++) begin
        for (int m = 0; m < 64; m++) begin
          integer tx;
          integer ty;
          tx = gx * 8 + (m & 1) + ((m >> 1) & 2) + ((m >> 2) & 4);
          ty = gy * 8 + ((m >> 1) & 1) + ((m >> 2) & 2) + ((m >> 3) & 4);
          if (tx < w && ty < h) begin
            walk_x[n] = tx;
            walk_y[n] = ty;
            n = n + 1;
          end
        end
      end
    end
    tile_count = n;
  endtask

  // Word of the tile buffer: region at (rank, bank), block slot, word w
  function automatic [255:0] buffer_word(input integer tx, input integer ty, input integer bank, input integer rank,
                                         input integer slot, input integer w);
    integer rx;
    integer ry;
    integer x0;
    integer y0;
    reg [255:0] word;
    rx = ((rank >> 1) & 1) * 2 + ((rank & 1) ^ bank);
    ry = ((rank >> 2) & 1) * 2 + (rank & 1);
    x0 = tx * 64 + rx * 16 + (slot & 1) * 8 + (w & 1) * 4;
    y0 = ty * 64 + ry * 16 + (slot >> 1) * 8 + (w >> 1) * 2;
    for (int i = 0; i < 8; i++) begin
      word[32 * i +: 32] = level[0][(y0 + i / 4) * 512 + x0 + i % 4];
    end
    buffer_word = word;
  endfunction

  // Decoder model: each decoder fills its slots of every half tile in turn
  integer decoder_gaps = 0;

  task automatic run_decoder(input integer d);
    for (int t = 0; t < tile_count; t++) begin
      for (int bank = 0; bank < 2; bank++) begin
        while (!tb_free[2 * d + bank]) begin
          @(posedge clk);
        end
        for (int rank = 0; rank < 8; rank++) begin
          for (int b = 0; b < 4 / NDEC; b++) begin
            for (int w = 0; w < 8; w++) begin
              while (decoder_gaps != 0 && ($urandom % 100) < decoder_gaps) begin
                tb_we[d] <= 1'b0;
                @(posedge clk);
              end
              tb_we[d] <= 1'b1;
              tb_bank[d] <= bank[0];
              tb_slot[2 * d +: 2] <= 2'(d + NDEC * b);
              tb_addr[6 * d +: 6] <= 6'(8 * rank + w);
              tb_wdata[256 * d +: 256] <= buffer_word(walk_x[t], walk_y[t], bank, rank, d + NDEC * b, w);
              tb_done[d] <= (rank == 7 && b == 4 / NDEC - 1 && w == 7);
              @(posedge clk);
            end
          end
        end
        tb_we[d] <= 1'b0;
        tb_done[d] <= 1'b0;
        // The flag needs a cycle to show at tb_free
        @(posedge clk);
      end
    end
  endtask

  task automatic run_tiles();
    for (int t = 0; t < tile_count; t++) begin
      tile_valid <= 1'b1;
      tile_x <= 8'(walk_x[t]);
      tile_y <= 8'(walk_y[t]);
      @(posedge clk);
      while (!tile_ready) begin
        @(posedge clk);
      end
    end
    tile_valid <= 1'b0;
  endtask

  // Encoder port models
  integer errors = 0;
  integer ready_percent = 100;

  task automatic fail(input string text);
    if (errors < 20) begin
      $display("cycle %0d: %s", cycle, text);
    end
    errors = errors + 1;
  endtask

  // Expected blocks: one per output tile, level and block that a source tile covers
  integer expected_blocks;
  integer received_blocks;
  reg     seen_block [1:3][0:4095];
  integer finish_order [1:3][0:4095];
  reg     marked_last [1:3][0:4095];
  integer finish_count;

  function automatic integer level_width(input integer k);
    level_width = ((surface_w - 1) >> k) + 1;
  endfunction

  // Open blocks by port and tag
  reg          open [0:1][0:7];
  reg  [7:0]   open_words [0:1][0:7];
  reg  [34:0]  open_addr [0:1][0:7];
  reg  [24:0]  open_id [0:1][0:7];
  reg  [255:0] open_data [0:1][0:7][0:7];

  task automatic close_block(input integer port, input integer tag);
    integer k;
    integer t_k;
    integer b;
    integer ox;
    integer oy;
    reg [24:0] id;
    id = open_id[port][tag];
    k = id[23:22];
    t_k = id[21:6];
    b = id[5:0];
    if (k < 1 || k > 3 || (port == 0) != (k == 1)) begin
      fail($sformatf("block of level %0d on port %0d", k, port));
      return;
    end
    if (open_addr[port][tag] !== data_base(k) + 35'((64 * t_k + b) * 8)) begin
      fail($sformatf("level %0d tile %0d block %0d: address %h", k, t_k, b, open_addr[port][tag]));
    end
    if (seen_block[k][t_k * 64 + b]) begin
      fail($sformatf("level %0d tile %0d block %0d sent twice", k, t_k, b));
    end
    seen_block[k][t_k * 64 + b] = 1'b1;
    finish_order[k][t_k * 64 + b] = finish_count;
    marked_last[k][t_k * 64 + b] = id[24];
    finish_count = finish_count + 1;
    received_blocks = received_blocks + 1;
    ox = (t_k % level_width(k)) * 64 + (b % 8) * 8;
    oy = (t_k / level_width(k)) * 64 + (b / 8) * 8;
    for (int pair = 0; pair < 4; pair++) begin
      for (int half = 0; half < 2; half++) begin
        reg [255:0] want;
        for (int i = 0; i < 8; i++) begin
          want[32 * i +: 32] = level[k][(oy + 2 * pair + i / 4) * 512 + ox + 4 * half + i % 4];
        end
        if (open_data[port][tag][2 * pair + half] !== want) begin
          fail($sformatf("level %0d tile %0d block %0d word %0d,%0d: got %h expected %h", k, t_k, b, pair, half,
                         open_data[port][tag][2 * pair + half], want));
        end
      end
    end
    open[port][tag] = 1'b0;
  endtask

  task automatic take_word(input integer port, input [2:0] tag, input [1:0] pair, input half, input [255:0] data,
                           input [34:0] addr, input [24:0] id);
    integer index;
    index = 2 * pair + half;
    if (!open[port][tag]) begin
      open[port][tag] = 1'b1;
      open_words[port][tag] = 8'd0;
      open_addr[port][tag] = addr;
      open_id[port][tag] = id;
    end
    if (open_words[port][tag][index]) begin
      fail($sformatf("port %0d tag %0d word %0d,%0d twice in one block", port, tag, pair, half));
    end
    open_words[port][tag][index] = 1'b1;
    open_data[port][tag][index] = data;
    if (open_words[port][tag] == 8'hff) begin
      close_block(port, tag);
    end
  endtask

  // Port checks: stable offers, halves of a pair back to back
  reg          e1_held = 1'b0;
  reg  [296:0] e1_last_offer;
  reg          e23_held = 1'b0;
  reg  [296:0] e23_last_offer;
  reg          e1_want_second = 1'b0;
  reg  [5:0]   e1_second;
  reg          e23_want_second = 1'b0;
  reg  [5:0]   e23_second;

  always @(posedge clk) begin
    if (!rst) begin
      if (e1_held && (!e1_valid || {e1_tag, e1_pair, e1_half, e1_data, e1_addr} !== e1_last_offer)) begin
        fail($sformatf("e1 offer changed before it was taken: valid %0d tag %0d pair %0d half %0d was %h", e1_valid, e1_tag, e1_pair, e1_half, e1_last_offer[296:291]));
      end
      if (e23_held && (!e23_valid || {e23_tag, e23_pair, e23_half, e23_data, e23_addr} !== e23_last_offer)) begin
        fail("e23 offer changed before it was taken");
      end
      if (e1_want_second && (!e1_valid || {e1_tag, e1_pair, e1_half} !== e1_second)) begin
        fail("e1 half 1 does not follow half 0");
      end
      if (e23_want_second && (!e23_valid || {e23_tag, e23_pair, e23_half} !== e23_second)) begin
        fail("e23 N+3 half 1 does not follow half 0");
      end
      e1_held <= e1_valid && !e1_ready;
      e1_last_offer <= {e1_tag, e1_pair, e1_half, e1_data, e1_addr};
      e23_held <= e23_valid && !e23_ready;
      e23_last_offer <= {e23_tag, e23_pair, e23_half, e23_data, e23_addr};
      if (e1_valid && e1_ready) begin
        take_word(0, e1_tag, e1_pair, e1_half, e1_data, e1_addr, e1_id);
        e1_want_second <= !e1_half;
        e1_second <= {e1_tag, e1_pair, 1'b1};
      end else begin
        e1_want_second <= 1'b0;
      end
      if (e23_valid && e23_ready) begin
        take_word(1, e23_tag, e23_pair, e23_half, e23_data, e23_addr, e23_id);
        e23_want_second <= !e23_half && e23_id[23:22] == 2'd3;
        e23_second <= {e23_tag, e23_pair, 1'b1};
      end else begin
        e23_want_second <= 1'b0;
      end
    end
  end

  // Encoder readiness
  always @(posedge clk) begin
    e1_ready <= ($urandom % 100) < ready_percent;
    e23_ready <= ($urandom % 100) < ready_percent;
  end

  // Tile interval, from the first read of one tile to the first of the next
  integer first_read [0:MAX_TILES-1];
  integer tiles_read;

  always @(posedge clk) begin
    if (!rst && fl_re && !fl_bank && fl_addr == 6'd0 && !fl_pair) begin
      first_read[tiles_read] = cycle;
      tiles_read = tiles_read + 1;
    end
  end

  // Last-block marks: one in each output tile and level, on the block that finished last
  task automatic check_last();
    for (int k = 1; k < 4; k++) begin
      integer width;
      integer height;
      width = level_width(k);
      height = ((surface_h - 1) >> k) + 1;
      for (int t = 0; t < width * height; t++) begin
        integer marks;
        integer latest;
        integer latest_block;
        marks = 0;
        latest = -1;
        latest_block = -1;
        for (int b = 0; b < 64; b++) begin
          if (seen_block[k][t * 64 + b]) begin
            if (marked_last[k][t * 64 + b]) begin
              marks = marks + 1;
            end
            if (finish_order[k][t * 64 + b] > latest) begin
              latest = finish_order[k][t * 64 + b];
              latest_block = b;
            end
          end
        end
        if (marks != 1 || !marked_last[k][t * 64 + latest_block]) begin
          fail($sformatf("level %0d tile %0d: %0d last marks, last block %0d", k, t, marks, latest_block));
        end
      end
    end
  endtask

  task automatic run_job(input integer w, input integer h, input integer seed, input integer ready, input integer gaps,
                         input integer check_rate);
    integer span;
    integer limit;
    make_surface(w, h, seed);
    ready_percent = ready;
    decoder_gaps = gaps;
    cfg_w_m1 <= 8'(w - 1);
    cfg_h_m1 <= 8'(h - 1);
    cfg_data_base <= {35'h7_0000_0000 + 35'(seed), 35'h5_0000_0000, 35'h3_0000_0000, 35'h1_0000_0000};
    for (int k = 1; k < 4; k++) begin
      for (int i = 0; i < 4096; i++) begin
        seen_block[k][i] = 1'b0;
        marked_last[k][i] = 1'b0;
      end
    end
    expected_blocks = 21 * tile_count;
    received_blocks = 0;
    finish_count = 0;
    tiles_read = 0;
    @(posedge clk);
    job_start <= 1'b1;
    @(posedge clk);
    job_start <= 1'b0;
    fork
      run_tiles();
      for (int d = 0; d < NDEC; d++) begin
        fork
          automatic int decoder = d;
          run_decoder(decoder);
        join_none
      end
    join_none
    limit = cycle + 2000 * tile_count + 1000;
    while (received_blocks < expected_blocks && cycle < limit) begin
      @(posedge clk);
    end
    repeat (50) @(posedge clk);
    if (received_blocks != expected_blocks) begin
      fail($sformatf("%0d of %0d blocks received", received_blocks, expected_blocks));
    end
    for (int p = 0; p < 2; p++) begin
      for (int tag = 0; tag < 8; tag++) begin
        if (open[p][tag]) begin
          fail($sformatf("port %0d tag %0d left open", p, tag));
          open[p][tag] = 1'b0;
        end
      end
    end
    check_last();
    if (tiles_read > 2) begin
      span = first_read[tiles_read - 1] - first_read[1];
      $display("surface %0dx%0d, LANES %0d, ready %0d%%: %0d tiles, %0d.%02d cycles a tile", w, h, LANES, ready, tiles_read,
               span / (tiles_read - 2), (100 * span / (tiles_read - 2)) % 100);
      if (check_rate && span > (tiles_read - 2) * (1024 / LANES + 16)) begin
        fail($sformatf("tile interval above %0d cycles", 1024 / LANES + 16));
      end
    end
  endtask

  // Watchdog
  initial begin
    #400000;
    $display("watchdog expired");
    $display("BENCH FAIL");
    $fatal(1);
  end

  initial begin
    for (int p = 0; p < 2; p++) begin
      for (int tag = 0; tag < 8; tag++) begin
        open[p][tag] = 1'b0;
      end
    end
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (2) @(posedge clk);

    run_job(5, 3, 1, 100, 0, 1);
    run_job(8, 4, 2, 100, 0, 1);
    run_job(3, 2, 3, 60, 20, 0);
    run_job(1, 1, 4, 30, 50, 0);
    run_job(2, 3, 5, 85, 5, 0);

    $display("%0d errors", errors);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1);
    end
  end

endmodule
