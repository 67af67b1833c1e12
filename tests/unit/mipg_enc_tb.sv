// Unit testbench for the block encoder
`timescale 1ns/1ps

module mipg_enc_tb;

  localparam STREAM_BLOCKS = 240;
  localparam RAW_BLOCKS = 48;
  localparam RANDOM_BLOCKS = 520;
  localparam TOTAL_BLOCKS = STREAM_BLOCKS + RAW_BLOCKS + RANDOM_BLOCKS;
  localparam MAX_WORDS = TOTAL_BLOCKS * 8;
  localparam WATCHDOG = 120000;
  localparam GATE_WATCHDOG = 600000;
  localparam CODE_LATENCY = 4000;
  localparam DRAIN_LIMIT = 2000;

  // Block kinds drawn by the generator
  localparam KIND_FLAT = 0;
  localparam KIND_EDGE27 = 1;
  localparam KIND_EDGE28 = 2;
  localparam KIND_RAW = 3;
  localparam KIND_ANY = 4;
  localparam KIND_SMALL = 5;
  localparam KIND_WIDE = 6;

  real period_ns = 1.0;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         clk_en = 1'b1;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [2:0]   in_tag = 3'd0;
  logic [1:0]   in_pair = 2'd0;
  logic         in_half = 1'b0;
  logic [255:0] in_data = 256'd0;
  logic [34:0]  in_addr = 35'd0;
  logic [24:0]  in_id = 25'd0;
  logic         wr_valid;
  logic         wr_ready = 1'b0;
  logic [34:0]  wr_addr;
  logic [255:0] wr_data;
  logic         code_valid;
  logic         code_ready = 1'b0;
  logic [24:0]  code_id;
  logic [3:0]   code_value;
  logic         idle;
  logic         quiet;
  logic [1:0]   scan_out;

  mipg_enc dut (
    .clk        (clk),
    .rst        (rst),
    .clk_en     (clk_en),
    .scan_en    (1'b0),
    .scan_in    (2'b00),
    .scan_out   (scan_out),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_tag     (in_tag),
    .in_pair    (in_pair),
    .in_half    (in_half),
    .in_data    (in_data),
    .in_addr    (in_addr),
    .in_id      (in_id),
    .wr_valid   (wr_valid),
    .wr_ready   (wr_ready),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .code_valid (code_valid),
    .code_ready (code_ready),
    .code_id    (code_id),
    .code_value (code_value),
    .idle       (idle),
    .quiet      (quiet)
  );

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("clock period %0.3f ns", period_ns);
    end
  end

  always begin
    #(period_ns / 2.0);
    clk = ~clk;
  end

  // Gate enable as the top drives it
  // With +top_gate, clk_en is set after a cycle in which the encoder is not
  // quiet or a word is offered, and gate_open copies the partition's own
  // register ahead of its gate. A word is handed over only while gate_open
  // is set, as the top's skid buffer does.
  bit   top_gate = 1'b0;
  logic gate_open = 1'b1;

  initial begin
    top_gate = $test$plusargs("top_gate");
    if (top_gate) begin
      $display("clk_en driven as in the top");
    end
  end

  always @(posedge clk) begin
    if (top_gate) begin
      clk_en <= ~quiet | in_valid;
      gate_open <= clk_en | rst;
    end
  end

  // Blocks
  logic [31:0]  pixels [0:TOTAL_BLOCKS-1][0:63];
  logic [34:0]  address_base;
  logic [24:0]  id_salt;

  // Word schedule: block, word index (2k + h) and tag
  int           word_block [0:MAX_WORDS-1];
  int           word_index [0:MAX_WORDS-1];
  int           word_tag [0:MAX_WORDS-1];
  int           words_planned = 0;

  // What the encoder wrote
  logic [255:0] sectors [0:TOTAL_BLOCKS-1][0:7];
  logic [7:0]   written [0:TOTAL_BLOCKS-1];
  logic         coded [0:TOTAL_BLOCKS-1];

  int errors = 0;
  int cycle = 0;
  int words_sent = 0;
  int codes_seen = 0;
  int sectors_seen = 0;
  int stalls = 0;
  bit count_stalls = 1'b0;
  bit finished = 1'b0;

  // Back-pressure settings, in percent of cycles ready
  int wr_ready_pct = 100;
  int code_ready_pct = 100;
  int gap_pct = 0;

  // Gaps of up to about 300 cycles after a word, with +top_gate
  bit long_gaps = 1'b0;
  int gap_left = 0;

  // Gate figures and the code latency of each block
  int closed_cycles = 0;
  int closed_held_cycles = 0;
  int gate_closings = 0;
  bit gate_was_open = 1'b1;
  int words_in [0:TOTAL_BLOCKS-1];
  int complete_at [0:TOTAL_BLOCKS-1];
  bit stuck = 1'b0;

  task automatic fail(input string what);
    errors = errors + 1;
    if (errors <= 20) begin
      $display("error at cycle %0d: %s", cycle, what);
    end
  endtask

  function automatic int draw(input int limit);
    draw = $urandom % limit;
  endfunction

  // One channel of a block with exactly the given width
  task automatic fill_channel(input int block, input int channel, input int width);
    int span;
    int low;
    int p;
    int lowest_at;
    int highest_at;
    if (width == 0) begin
      low = draw(256);
      for (p = 0; p < 64; p = p + 1) begin
        pixels[block][p][8*channel +: 8] = low[7:0];
      end
    end else begin
      span = (1 << (width - 1)) + draw(1 << (width - 1));
      low = draw(256 - span);
      if (draw(8) == 0) begin
        low = 255 - span;
      end
      for (p = 0; p < 64; p = p + 1) begin
        pixels[block][p][8*channel +: 8] = 8'(low + draw(span + 1));
      end
      lowest_at = draw(64);
      highest_at = (lowest_at + 1 + draw(63)) % 64;
      pixels[block][lowest_at][8*channel +: 8] = low[7:0];
      pixels[block][highest_at][8*channel +: 8] = 8'(low + span);
    end
  endtask

  task automatic make_block(input int block, input int kind);
    int widths [0:3];
    int c;
    int total;
    case (kind)
      KIND_FLAT: begin
        for (c = 0; c < 4; c = c + 1) widths[c] = 0;
      end
      KIND_RAW: begin
        for (c = 0; c < 4; c = c + 1) widths[c] = 8;
      end
      KIND_EDGE27, KIND_EDGE28: begin
        do begin
          total = 0;
          for (c = 0; c < 3; c = c + 1) begin
            widths[c] = draw(9);
            total = total + widths[c];
          end
          widths[3] = ((kind == KIND_EDGE27) ? 27 : 28) - total;
        end while (widths[3] < 0 || widths[3] > 8);
      end
      KIND_SMALL: begin
        for (c = 0; c < 4; c = c + 1) widths[c] = draw(4);
      end
      KIND_WIDE: begin
        for (c = 0; c < 4; c = c + 1) widths[c] = 5 + draw(4);
      end
      default: begin
        for (c = 0; c < 4; c = c + 1) widths[c] = draw(9);
      end
    endcase
    for (c = 0; c < 4; c = c + 1) begin
      fill_channel(block, c, widths[c]);
    end
  endtask

  function automatic int pick_kind();
    int roll;
    roll = draw(16);
    if (roll == 0) return KIND_FLAT;
    if (roll == 1) return KIND_EDGE27;
    if (roll == 2) return KIND_EDGE28;
    if (roll == 3) return KIND_RAW;
    if (roll < 6) return KIND_SMALL;
    if (roll < 8) return KIND_WIDE;
    return KIND_ANY;
  endfunction

  function automatic logic [255:0] word_of(input int block, input int index);
    logic [255:0] word;
    int i;
    int x;
    int y;
    for (i = 0; i < 8; i = i + 1) begin
      x = 4 * (index % 2) + (i % 4);
      y = 2 * (index / 2) + (i / 4);
      word[32*i +: 32] = pixels[block][8*y + x];
    end
    return word;
  endfunction

  function automatic logic [34:0] address_of(input int block);
    return address_base + 35'(block * 8);
  endfunction

  function automatic logic [24:0] id_of(input int block);
    return id_salt ^ 25'(block);
  endfunction

  // Schedules
  task automatic plan_word(input int block, input int index, input int tag);
    word_block[words_planned] = block;
    word_index[words_planned] = index;
    word_tag[words_planned] = tag;
    words_planned = words_planned + 1;
  endtask

  // Whole blocks, pairs in random order, half 0 then half 1 of each pair
  task automatic plan_stream(input int first, input int count);
    int b;
    int order [0:3];
    int i;
    int j;
    int swap;
    for (b = first; b < first + count; b = b + 1) begin
      for (i = 0; i < 4; i = i + 1) order[i] = i;
      for (i = 3; i > 0; i = i - 1) begin
        j = draw(i + 1);
        swap = order[i];
        order[i] = order[j];
        order[j] = swap;
      end
      for (i = 0; i < 4; i = i + 1) begin
        plan_word(b, 2 * order[i], b % 8);
        plan_word(b, 2 * order[i] + 1, b % 8);
      end
    end
  endtask

  // Up to eight blocks in assembly, words in any order
  task automatic plan_random(input int first, input int count);
    int open_block [0:7];
    int order [0:7][0:7];
    int position [0:7];
    int next;
    int open_count;
    int tag;
    int i;
    int j;
    int swap;
    for (tag = 0; tag < 8; tag = tag + 1) open_block[tag] = -1;
    next = first;
    open_count = 0;
    while (next < first + count || open_count > 0) begin
      if (next < first + count && open_count < 8 && (open_count == 0 || draw(3) == 0)) begin
        tag = draw(8);
        while (open_block[tag] >= 0) tag = (tag + 1) % 8;
        open_block[tag] = next;
        position[tag] = 0;
        for (i = 0; i < 8; i = i + 1) order[tag][i] = i;
        for (i = 7; i > 0; i = i - 1) begin
          j = draw(i + 1);
          swap = order[tag][i];
          order[tag][i] = order[tag][j];
          order[tag][j] = swap;
        end
        next = next + 1;
        open_count = open_count + 1;
      end else begin
        tag = draw(8);
        while (open_block[tag] < 0) tag = (tag + 1) % 8;
        plan_word(open_block[tag], order[tag][position[tag]], tag);
        position[tag] = position[tag] + 1;
        if (position[tag] == 8) begin
          open_block[tag] = -1;
          open_count = open_count - 1;
        end
      end
    end
  endtask

  // Reference decoder
  function automatic int bits_of(input int block, input int start, input int count);
    int value;
    int n;
    int at;
    value = 0;
    for (n = 0; n < count; n = n + 1) begin
      at = start + n;
      value = value | (int'(sectors[block][at / 256][at % 256]) << n);
    end
    return value;
  endfunction

  task automatic check_block(input int block, input int code);
    int c;
    int p;
    int lowest [0:3];
    int highest [0:3];
    int want_width [0:3];
    int width [0:3];
    int base [0:3];
    int total;
    int want_code;
    int value;
    int at;
    int expect_value;
    int used;
    int n;
    string what;

    // expected header and code from the pixels
    total = 0;
    for (c = 0; c < 4; c = c + 1) begin
      lowest[c] = 255;
      highest[c] = 0;
      for (p = 0; p < 64; p = p + 1) begin
        value = int'(pixels[block][p][8*c +: 8]);
        if (value < lowest[c]) lowest[c] = value;
        if (value > highest[c]) highest[c] = value;
      end
      want_width[c] = 0;
      while ((highest[c] - lowest[c]) >= (1 << want_width[c])) want_width[c] = want_width[c] + 1;
      total = total + want_width[c];
    end
    want_code = (total > 27) ? 8 : (48 + 64 * total + 255) / 256;

    if (code != want_code) begin
      $sformat(what, "block %0d: code %0d, expected %0d (S = %0d)", block, code, want_code, total);
      fail(what);
      return;
    end
    if (written[block] != 8'((1 << code) - 1)) begin
      $sformat(what, "block %0d: sectors written %b for code %0d", block, written[block], code);
      fail(what);
      return;
    end

    if (code == 8) begin
      for (p = 0; p < 64; p = p + 1) begin
        if (sectors[block][p / 8][32 * (p % 8) +: 32] !== pixels[block][p]) begin
          $sformat(what, "block %0d raw pixel %0d: %h, expected %h", block, p, sectors[block][p / 8][32 * (p % 8) +: 32], pixels[block][p]);
          fail(what);
          return;
        end
      end
      return;
    end

    total = 0;
    for (c = 0; c < 4; c = c + 1) begin
      base[c] = bits_of(block, 8 * c, 8);
      width[c] = bits_of(block, 32 + 4 * c, 4);
      total = total + width[c];
      if (base[c] != lowest[c] || width[c] != want_width[c]) begin
        $sformat(what, "block %0d channel %0d: header base %0d width %0d, expected %0d and %0d", block, c, base[c], width[c], lowest[c], want_width[c]);
        fail(what);
        return;
      end
    end
    for (p = 0; p < 64; p = p + 1) begin
      at = 48 + total * p;
      for (c = 0; c < 4; c = c + 1) begin
        value = (base[c] + bits_of(block, at, width[c])) % 256;
        expect_value = int'(pixels[block][p][8*c +: 8]);
        if (value != expect_value) begin
          $sformat(what, "block %0d pixel %0d channel %0d: %0d, expected %0d", block, p, c, value, expect_value);
          fail(what);
          return;
        end
        at = at + width[c];
      end
    end
    used = 48 + 64 * total;
    for (n = used; n < 256 * code; n = n + 1) begin
      if (sectors[block][n / 256][n % 256] !== 1'b0) begin
        $sformat(what, "block %0d: pad bit %0d is not zero", block, n);
        fail(what);
        return;
      end
    end
  endtask

  // Input driver and output monitors, all on the falling edge
  int     next_word = 0;
  int     words_allowed = 0;
  bit     word_moving = 1'b0;
  bit     sector_moving = 1'b0;
  bit     code_moving = 1'b0;
  bit     sector_held = 1'b0;
  bit     code_held = 1'b0;
  logic [34:0]  held_addr;
  logic [255:0] held_data;
  logic [24:0]  held_id;
  logic [3:0]   held_value;
  int     codes_before;
  int     words_before;

  always @(negedge clk) begin
    int b;
    int offset;
    int s;
    string what;

    cycle = cycle + 1;
    if (!rst) begin
      // transfers of the last rising edge
      if (word_moving) begin
        b = word_block[next_word];
        words_in[b] = words_in[b] + 1;
        if (words_in[b] == 8) begin
          complete_at[b] = cycle;
        end
        words_sent = words_sent + 1;
        next_word = next_word + 1;
      end
      if (sector_moving) begin
        sectors_seen = sectors_seen + 1;
      end
      if (code_moving) begin
        codes_seen = codes_seen + 1;
      end

      // idle must not hide work
      if (idle === 1'b1 && words_sent != 8 * codes_seen) begin
        $sformat(what, "idle with %0d words taken and %0d codes returned", words_sent, codes_seen);
        fail(what);
      end
      if (idle !== 1'b0 && idle !== 1'b1) begin
        fail("idle unknown");
      end

      // quiet never with an offer out
      if (quiet !== 1'b0 && quiet !== 1'b1) begin
        fail("quiet unknown");
      end
      if (quiet === 1'b1 && (wr_valid === 1'b1 || code_valid === 1'b1)) begin
        fail("quiet with a sector or code offered");
      end

      // A closed gate holds only blocks in assembly, and idle must already
      // say whether there are any.
      if (top_gate && gate_open !== 1'b1) begin
        closed_cycles = closed_cycles + 1;
        if (words_sent != 8 * codes_seen) begin
          closed_held_cycles = closed_held_cycles + 1;
        end
        if (gate_was_open) begin
          gate_closings = gate_closings + 1;
        end
        if (idle !== (words_sent == 8 * codes_seen)) begin
          $sformat(what, "gate closed with idle %b, %0d words taken and %0d codes returned", idle, words_sent, codes_seen);
          fail(what);
        end
      end
      gate_was_open = (gate_open === 1'b1);

      // every complete block returns its code in bounded time
      if (cycle % 256 == 0) begin
        for (b = 0; b < TOTAL_BLOCKS; b = b + 1) begin
          if (words_in[b] == 8 && !coded[b] && cycle - complete_at[b] > CODE_LATENCY && !stuck) begin
            $sformat(what, "hang: block %0d has no code %0d cycles after its last word (quiet %b, clk_en %b)", b, cycle - complete_at[b], quiet, clk_en);
            fail(what);
            stuck = 1'b1;
          end
        end
      end

      // a held offer keeps its payload
      if (sector_held && (wr_valid !== 1'b1 || wr_addr !== held_addr || wr_data !== held_data)) begin
        fail("write offer changed before it was taken");
      end
      if (code_held && (code_valid !== 1'b1 || code_id !== held_id || code_value !== held_value)) begin
        fail("code offer changed before it was taken");
      end

      // next word, once the last one has gone
      if (!in_valid || word_moving) begin
        if (gap_left > 0) begin
          gap_left = gap_left - 1;
          in_valid = 1'b0;
        end else if (next_word < words_allowed && draw(100) >= gap_pct) begin
          b = word_block[next_word];
          in_valid = 1'b1;
          in_tag = 3'(word_tag[next_word]);
          in_pair = 2'(word_index[next_word] / 2);
          in_half = 1'(word_index[next_word] % 2);
          in_data = word_of(b, word_index[next_word]);
          in_addr = 35'({$urandom, $urandom});
          in_id = 25'($urandom);
          if (first_word(b)) begin
            in_addr = address_of(b);
            in_id = id_of(b);
          end
          if (long_gaps && draw(4) == 0) begin
            gap_left = draw(301);
          end
        end else begin
          in_valid = 1'b0;
        end
      end
      word_moving = in_valid && in_ready && gate_open;
      if (count_stalls && in_valid && !in_ready) begin
        stalls = stalls + 1;
      end

      // write port
      wr_ready = draw(100) < wr_ready_pct;
      sector_moving = wr_valid && wr_ready;
      sector_held = wr_valid && !wr_ready;
      held_addr = wr_addr;
      held_data = wr_data;
      if (wr_valid !== 1'b0 && wr_valid !== 1'b1) begin
        fail("wr_valid unknown");
      end
      if (sector_moving) begin
        offset = int'(35'(wr_addr - address_base));
        b = offset / 8;
        s = offset % 8;
        if (offset < 0 || b >= TOTAL_BLOCKS) begin
          $sformat(what, "sector written to %h, outside every block", wr_addr);
          fail(what);
        end else if (coded[b]) begin
          $sformat(what, "block %0d: sector %0d written after its code", b, s);
          fail(what);
        end else if (written[b][s]) begin
          $sformat(what, "block %0d: sector %0d written twice", b, s);
          fail(what);
        end else begin
          written[b][s] = 1'b1;
          sectors[b][s] = wr_data;
        end
      end

      // code port
      code_ready = draw(100) < code_ready_pct;
      code_moving = code_valid && code_ready;
      code_held = code_valid && !code_ready;
      held_id = code_id;
      held_value = code_value;
      if (code_valid !== 1'b0 && code_valid !== 1'b1) begin
        fail("code_valid unknown");
      end
      if (code_moving) begin
        b = int'({7'd0, code_id ^ id_salt});
        if (b >= TOTAL_BLOCKS) begin
          $sformat(what, "code for unknown identifier %h", code_id);
          fail(what);
        end else if (coded[b]) begin
          $sformat(what, "block %0d: code returned twice", b);
          fail(what);
        end else begin
          coded[b] = 1'b1;
          check_block(b, int'(code_value));
        end
      end
    end
  end

  // The first word of each block carries its address and identifier
  bit block_started [0:TOTAL_BLOCKS-1];

  function automatic bit first_word(input int block);
    bit first;
    first = !block_started[block];
    block_started[block] = 1'b1;
    return first;
  endfunction

  task automatic run_until_done(input int target_codes, input int limit);
    int start;
    string what;
    start = cycle;
    while (codes_seen < target_codes || idle !== 1'b1) begin
      if (cycle - start > limit) begin
        $sformat(what, "hang: %0d of %0d codes and idle %b after %0d cycles (quiet %b, clk_en %b)", codes_seen, target_codes, idle, limit, quiet, clk_en);
        fail(what);
        stuck = 1'b1;
        return;
      end
      @(negedge clk);
    end
  endtask

  int phase_start;
  int phase_first_code;

  initial begin
    int b;
    int i;

    address_base = 35'({$urandom, $urandom});
    id_salt = 25'($urandom);
    for (b = 0; b < TOTAL_BLOCKS; b = b + 1) begin
      written[b] = 8'd0;
      coded[b] = 1'b0;
      words_in[b] = 0;
      complete_at[b] = 0;
      block_started[b] = 1'b0;
    end

    // blocks: a stream of every kind, a raw stream, then random traffic
    for (b = 0; b < STREAM_BLOCKS; b = b + 1) begin
      make_block(b, (b < 8) ? b % 7 : pick_kind());
    end
    for (b = STREAM_BLOCKS; b < STREAM_BLOCKS + RAW_BLOCKS; b = b + 1) begin
      make_block(b, KIND_RAW);
    end
    for (b = STREAM_BLOCKS + RAW_BLOCKS; b < TOTAL_BLOCKS; b = b + 1) begin
      make_block(b, pick_kind());
    end
    plan_stream(0, STREAM_BLOCKS);
    plan_stream(STREAM_BLOCKS, RAW_BLOCKS);
    plan_random(STREAM_BLOCKS + RAW_BLOCKS, RANDOM_BLOCKS);

    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);

    // Full-rate stream: the encoder must take a word every cycle
    phase_start = cycle;
    count_stalls = 1'b1;
    words_allowed = STREAM_BLOCKS * 8;
    run_until_done(STREAM_BLOCKS, 8 * STREAM_BLOCKS + DRAIN_LIMIT);
    count_stalls = 1'b0;
    $display("stream: %0d blocks in %0d cycles, %0d stall cycles", STREAM_BLOCKS, cycle - phase_start, stalls);
    if (stalls != 0) fail("input stalled in the full-rate stream");
    if (cycle - phase_start > 8 * STREAM_BLOCKS + 40) fail("full-rate stream too slow");

    // Gated clock while idle, which the top's enable does by itself
    if (!top_gate) begin
      clk_en = 1'b0;
      repeat (20) @(negedge clk);
      clk_en = 1'b1;
      repeat (2) @(negedge clk);
    end else begin
      repeat (20) @(negedge clk);
      if (clk_en !== 1'b0 || gate_open !== 1'b0) fail("gate still open 20 cycles after the stream");
    end

    // All raw: eight sectors a block at one a cycle
    phase_start = cycle;
    count_stalls = 1'b1;
    words_allowed = (STREAM_BLOCKS + RAW_BLOCKS) * 8;
    run_until_done(STREAM_BLOCKS + RAW_BLOCKS, 8 * RAW_BLOCKS + DRAIN_LIMIT);
    count_stalls = 1'b0;
    $display("raw stream: %0d blocks in %0d cycles, %0d stall cycles", RAW_BLOCKS, cycle - phase_start, stalls);
    if (stalls != 0) fail("input stalled in the raw stream");
    if (cycle - phase_start > 8 * RAW_BLOCKS + 40) fail("raw stream too slow");

    // Random traffic with back-pressure on both outputs
    words_allowed = words_planned;
    for (i = 0; codes_seen < TOTAL_BLOCKS && !stuck; i = i + 1) begin
      case (draw(6))
        0: begin
          wr_ready_pct = 0;
          code_ready_pct = 100;
        end
        1: begin
          wr_ready_pct = 100;
          code_ready_pct = 0;
        end
        2: begin
          wr_ready_pct = 50;
          code_ready_pct = 50;
        end
        3: begin
          wr_ready_pct = 90;
          code_ready_pct = 20;
        end
        default: begin
          wr_ready_pct = 100;
          code_ready_pct = 100;
        end
      endcase
      gap_pct = (draw(3) == 0 && !top_gate) ? 40 : 0;

      // Dense stretches keep the input skid buffer and every slot in use
      // between the gaps that let the gate close.
      long_gaps = top_gate && draw(2) == 0;
      repeat (20 + draw(200)) @(negedge clk);
    end
    wr_ready_pct = 100;
    code_ready_pct = 100;
    if (!stuck) begin
      run_until_done(TOTAL_BLOCKS, DRAIN_LIMIT);
    end

    if (sectors_seen == 0) fail("no sectors written");
    if (scan_out !== 2'b00) fail("scan_out not tied low");
    $display("FIGURE cycles %0d", cycle);
    $display("%0d blocks, %0d sectors, %0d codes", TOTAL_BLOCKS, sectors_seen, codes_seen);
    if (codes_seen != TOTAL_BLOCKS) fail("not every code returned");
    if (top_gate) begin
      $display("FIGURE gate_closings %0d", gate_closings);
      $display("FIGURE gate_closed_cycles %0d", closed_cycles);
      $display("FIGURE gate_closed_with_assembly_cycles %0d", closed_held_cycles);
      if (closed_held_cycles == 0) fail("the gate never closed while blocks waited in assembly");
    end
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  always @(negedge clk) begin
    if (!finished && cycle > (top_gate ? GATE_WATCHDOG : WATCHDOG)) begin
      $display("watchdog: %0d of %0d codes after %0d cycles", codes_seen, TOTAL_BLOCKS, cycle);
      $display("BENCH FAIL (watchdog)");
      $finish;
    end
  end

endmodule
