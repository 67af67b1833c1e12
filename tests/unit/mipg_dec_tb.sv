// Unit testbench for the block decoder
`timescale 1ns/1ps

module mipg_dec_tb;

  parameter LANES = 8;
  parameter SEED = 1;

  localparam BLOCKS_PER_HALF = 64 / (LANES * 2) * 2;
  localparam FAST_HALVES = 24;
  localparam RANDOM_HALVES = 60;
  localparam WATCHDOG = 400000;
  localparam QUEUE_DEPTH = 8;

  // Block kinds drawn by the generator
  localparam KIND_ZERO = 0;
  localparam KIND_RAW = 1;
  localparam KIND_PACKED = 2;
  localparam KIND_WIDE = 3;
  localparam KIND_SHORT = 4;
  localparam KIND_OVER = 5;
  localparam KIND_RESERVED = 6;
  localparam KIND_PADDED = 7;

  logic         clk = 1'b0;
  logic         rst = 1'b1;

  logic         bd_valid = 1'b0;
  logic         bd_ready;
  logic [3:0]   bd_code = 4'd0;
  logic         bd_bank = 1'b0;
  logic [2:0]   bd_rank = 3'd0;
  logic [1:0]   bd_slot = 2'd0;
  logic         bd_last = 1'b0;
  logic [511:0] rsp_data = 512'd0;
  logic         dq_push0 = 1'b0;
  logic         dq_push1 = 1'b0;
  logic         dq_pop;
  logic         tb_we;
  logic         tb_bank;
  logic [1:0]   tb_slot;
  logic [5:0]   tb_addr;
  logic [255:0] tb_wdata;
  logic         tb_done;
  logic [1:0]   tb_free;
  logic         dec_err;

  mipg_dec #(.LANES(LANES)) dut (
    .clk      (clk),
    .rst      (rst),
    .bd_valid (bd_valid),
    .bd_ready (bd_ready),
    .bd_code  (bd_code),
    .bd_bank  (bd_bank),
    .bd_rank  (bd_rank),
    .bd_slot  (bd_slot),
    .bd_last  (bd_last),
    .rsp_data (rsp_data),
    .dq_push0 (dq_push0),
    .dq_push1 (dq_push1),
    .dq_pop   (dq_pop),
    .tb_we    (tb_we),
    .tb_bank  (tb_bank),
    .tb_slot  (tb_slot),
    .tb_addr  (tb_addr),
    .tb_wdata (tb_wdata),
    .tb_done  (tb_done),
    .tb_free  (tb_free),
    .dec_err  (dec_err)
  );

  always #1 clk = ~clk;

  // Stimulus and expectations

  logic [10:0]  desc_queue [$];
  logic [255:0] sector_queue [$];
  logic [265:0] word_queue [$];
  logic         fault_queue [$];
  logic         padded_queue [$];
  int           kind_count [0:7];

  int  errors = 0;
  int  cycle = 0;
  int  blocks_total = 0;
  int  blocks_written = 0;
  int  faults_expected = 0;
  int  faults_seen = 0;
  int  faults_before [$];
  int  words_in_block = 0;
  int  last_first_word = -1;
  int  rate_checked = 0;
  int  credit = QUEUE_DEPTH;
  int  pops = 0;
  int  pushes = 0;
  int  fast_phase = 1;
  int  last_progress = 0;
  bit  done_flag [0:1];
  int  free_timer [0:1];
  bit  prev_padded = 1'b0;

  assign tb_free = {~done_flag[1], ~done_flag[0]};

  function automatic int need_of(int size);
    return (48 + 64 * size + 255) / 256;
  endfunction

  function automatic logic [255:0] random_sector();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) begin
      value[32*i +: 32] = $urandom;
    end
    return value;
  endfunction

  // Build one block: its sectors go to the sector stream, its eight words
  // to the expected writes.
  task automatic make_block(input int kind, input bit bank, input int rank, input int slot,
                            input bit last);
    logic [2047:0] bits;
    logic [7:0]    pixel [0:255];
    int            width [0:3];
    logic [7:0]    base [0:3];
    int            size;
    int            code;
    int            sectors;
    int            position;
    bit            fault;
    logic [255:0]  word;
    logic [10:0]   desc;

    for (int i = 0; i < 8; i++) begin
      bits[256*i +: 256] = random_sector();
    end
    // Pixel channels are kept flat, index (y*8 + x)*4 + channel
    for (int i = 0; i < 256; i++) begin
      pixel[i] = 8'd0;
    end
    fault = 1'b0;
    sectors = 0;
    code = 0;

    case (kind)
      KIND_ZERO: begin
        code = 0;
      end
      KIND_RESERVED: begin
        code = 9 + ($urandom % 7);
        fault = 1'b1;
      end
      KIND_RAW: begin
        code = 8;
        sectors = 8;
        for (int i = 0; i < 256; i++) begin
          pixel[i] = bits[8*i +: 8];
        end
      end
      default: begin
        // Widths by kind, then the header and rows
        case ($urandom % 4)
          0: size = 0;
          1: size = 27;
          default: size = $urandom % 28;
        endcase
        if (kind == KIND_OVER) begin
          size = 28 + ($urandom % 5);
        end
        if (kind == KIND_SHORT && size < 4) begin
          size = 4 + ($urandom % 24);
        end
        if (kind == KIND_PADDED && need_of(size) > 6) begin
          size = $urandom % 20;
        end
        for (int c = 0; c < 4; c++) begin
          width[c] = 0;
        end
        for (int left = size; left > 0; ) begin
          int c;
          c = $urandom % 4;
          if (width[c] < 8) begin
            width[c]++;
            left--;
          end
        end
        if (kind == KIND_WIDE) begin
          width[$urandom % 4] = 9 + ($urandom % 7);
          size = width[0] + width[1] + width[2] + width[3];
        end
        for (int c = 0; c < 4; c++) begin
          base[c] = $urandom;
        end
        case (kind)
          KIND_PACKED: code = need_of(size);
          KIND_PADDED: code = need_of(size) + 1 + ($urandom % (7 - need_of(size)));
          KIND_SHORT: code = need_of(size) - 1;
          KIND_OVER: code = 7;
          default: code = 1 + ($urandom % 7);
        endcase
        fault = (kind == KIND_WIDE) || (kind == KIND_SHORT) || (kind == KIND_OVER);
        sectors = code;
        for (int c = 0; c < 4; c++) begin
          bits[8*c +: 8] = base[c];
          bits[32 + 4*c +: 4] = width[c];
        end
        position = 48;
        if (!fault) begin
          for (int i = 0; i < 256; i++) begin
            logic [7:0] delta;
            int         c;
            c = i % 4;
            delta = 8'($urandom);
            for (int k = 0; k < width[c]; k++) begin
              bits[position] = delta[k];
              position++;
            end
            pixel[i] = base[c] + (delta & 8'((1 << width[c]) - 1));
          end
        end
      end
    endcase

    desc = {bank, rank[2:0], slot[1:0], last, code[3:0]};
    desc_queue.push_back(desc);
    for (int s = 0; s < sectors; s++) begin
      sector_queue.push_back(bits[256*s +: 256]);
    end
    if (fault) begin
      faults_expected++;
    end
    fault_queue.push_back(fault);
    // A padded block holds its tail sectors until its last row
    padded_queue.push_back(kind == KIND_PADDED);
    faults_before.push_back(faults_expected);
    kind_count[kind]++;

    for (int j = 0; j < 64; j++) begin
      int w;
      int i;
      int x;
      int y;
      w = j / 8;
      i = j % 8;
      x = 4 * (w & 1) + (i % 4);
      y = 2 * (w >> 1) + (i / 4);
      word[32*i +: 32] = {pixel[4*(8*y + x) + 3], pixel[4*(8*y + x) + 2], pixel[4*(8*y + x) + 1],
                          pixel[4*(8*y + x)]};
      if (i == 7) begin
        word_queue.push_back({bank, slot[1:0], rank[2:0], w[2:0], (last && w == 7), word});
      end
    end
    blocks_total++;
  endtask

  task automatic make_half(input bit bank, input bit fast);
    for (int b = 0; b < BLOCKS_PER_HALF; b++) begin
      int kind;
      int rank;
      int slot;
      rank = (LANES == 8) ? b : b / 2;
      slot = (LANES == 8) ? 1 : 1 + 2 * (b % 2);
      kind = $urandom % 8;
      if (fast && kind == KIND_PADDED) begin
        kind = KIND_PACKED;
      end
      make_block(kind, bank, rank, slot, b == BLOCKS_PER_HALF - 1);
    end
  endtask

  // Observation at the clock edge

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst) begin
      if (dec_err) begin
        faults_seen++;
      end
      if (bd_valid && bd_ready) begin
        void'(desc_queue.pop_front());
      end
      if (tb_done) begin
        if (!tb_we || tb_addr[2:0] != 3'd7) begin
          $error("tb_done without the last word");
          errors++;
        end
        done_flag[tb_bank] = 1'b1;
        free_timer[tb_bank] = fast_phase ? 2 : 1 + ($urandom % 60);
      end
      if (tb_we) begin
        logic [265:0] expect_word;
        last_progress = cycle;
        if (word_queue.size() == 0) begin
          $error("unexpected write");
          errors++;
        end else begin
          expect_word = word_queue.pop_front();
          if (done_flag[tb_bank] && !(tb_done)) begin
            $error("write to bank %0d while its flag is set", tb_bank);
            errors++;
          end
          if ({tb_bank, tb_slot, tb_addr, tb_done, tb_wdata} != expect_word) begin
            $error("block %0d word %0d: got bank %0d slot %0d addr %0d done %0d data %h, expected %h",
                   blocks_written, words_in_block, tb_bank, tb_slot, tb_addr, tb_done, tb_wdata,
                   expect_word);
            errors++;
          end
          if (words_in_block == 0) begin
            bit faulty;
            bit padded;
            int faults_due;
            int faults_limit;
            faulty = fault_queue.pop_front();
            padded = padded_queue.pop_front();
            faults_due = faults_before.pop_front();
            // The next header may be parsed before this block's first word
            faults_limit = (faults_before.size() > 0) ? faults_before[0] : faults_expected;
            if (faults_seen < faults_due || faults_seen > faults_limit) begin
              $error("block %0d: %0d decode errors seen by its first word, expected %0d to %0d",
                     blocks_written, faults_seen, faults_due, faults_limit);
              errors++;
            end
            if (fast_phase && last_first_word >= 0 && !prev_padded && !padded) begin
              if (cycle - last_first_word != 8) begin
                $error("block %0d started %0d cycles after the previous one",
                       blocks_written, cycle - last_first_word);
                errors++;
              end
              rate_checked++;
            end
            prev_padded = padded;
            last_first_word = cycle;
          end
          words_in_block = (words_in_block + 1) % 8;
          if (words_in_block == 0) begin
            blocks_written++;
          end
        end
      end
    end
  end

  // Drive between the edges

  always @(negedge clk) begin
    if (!rst) begin
      for (int b = 0; b < 2; b++) begin
        if (free_timer[b] > 0) begin
          free_timer[b]--;
          if (free_timer[b] == 0) begin
            done_flag[b] = 1'b0;
          end
        end
      end

      if (desc_queue.size() > 0 && (fast_phase || ($urandom % 4 != 0))) begin
        logic [10:0] desc;
        desc = desc_queue[0];
        bd_valid <= 1'b1;
        {bd_bank, bd_rank, bd_slot, bd_last, bd_code} <= desc;
      end else begin
        bd_valid <= 1'b0;
      end

      // A pop is visible for the whole cycle after it, so the credit comes
      // back here and the feeder can answer it in the same cycle
      if (dq_pop) begin
        credit = credit + 1;
        pops++;
      end

      dq_push0 <= 1'b0;
      dq_push1 <= 1'b0;
      rsp_data <= {random_sector(), random_sector()};
      if (credit > 0 && sector_queue.size() > 0 && (fast_phase || ($urandom % 3 != 0))) begin
        int mode;
        mode = $urandom % 4;
        if (fast_phase || mode == 0) begin
          mode = 3;
        end
        if (mode == 3 && (credit < 2 || sector_queue.size() < 2)) begin
          mode = 1 + ($urandom % 2);
        end
        if (mode == 1 || mode == 3) begin
          dq_push0 <= 1'b1;
          rsp_data[255:0] <= sector_queue.pop_front();
          credit--;
          pushes++;
        end
        if (mode == 2 || mode == 3) begin
          dq_push1 <= 1'b1;
          rsp_data[511:256] <= sector_queue.pop_front();
          credit--;
          pushes++;
        end
      end
    end
  end

  // Sequence

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = SEED;
    end
    void'($urandom(seed));
    done_flag[0] = 1'b0;
    done_flag[1] = 1'b0;
    free_timer[0] = 0;
    free_timer[1] = 0;
    for (int k = 0; k < 8; k++) begin
      kind_count[k] = 0;
    end

    for (int h = 0; h < FAST_HALVES; h++) begin
      make_half(h % 2, 1'b1);
    end

    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;

    while (blocks_written < blocks_total && cycle - last_progress < 2000) begin
      @(posedge clk);
    end
    fast_phase = 0;

    for (int h = 0; h < RANDOM_HALVES; h++) begin
      make_half((FAST_HALVES + h) % 2, 1'b0);
    end
    while (blocks_written < blocks_total && cycle - last_progress < 2000 && cycle < WATCHDOG) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);

    if (blocks_written != blocks_total) begin
      $error("watchdog: %0d of %0d blocks written", blocks_written, blocks_total);
      errors++;
    end
    if (faults_seen != faults_expected) begin
      $error("%0d decode errors seen, %0d expected", faults_seen, faults_expected);
      errors++;
    end
    if (pops != pushes || credit != QUEUE_DEPTH) begin
      $error("%0d sectors pushed, %0d popped", pushes, pops);
      errors++;
    end
    if (rate_checked < FAST_HALVES * BLOCKS_PER_HALF / 2) begin
      $error("only %0d blocks checked for rate", rate_checked);
      errors++;
    end
    $display("blocks %0d, faults %0d, rate checks %0d, sectors %0d, cycles %0d",
             blocks_written, faults_seen, rate_checked, pops, cycle);
    $display("kinds: zero %0d raw %0d packed %0d wide %0d short %0d over %0d reserved %0d padded %0d",
             kind_count[0], kind_count[1], kind_count[2], kind_count[3], kind_count[4],
             kind_count[5], kind_count[6], kind_count[7]);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
