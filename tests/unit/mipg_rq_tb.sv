// Unit testbench for the request unit
`timescale 1ns/1ps

module mipg_rq_tb;

  parameter LANES = 8;
  parameter SEED = 1;

  localparam NDEC = LANES / 2;
  localparam WATCHDOG = 2000000;
  localparam QUEUE_DEPTH = 8;
  localparam [34:0] DATA_BASE = 35'h0_ffff_f000;
  localparam [34:0] MD_BASE = 35'h6_ffff_ff80;

  logic                 clk = 1'b0;
  logic                 rst = 1'b1;
  logic [7:0]           cfg_w_m1 = 8'd0;
  logic [7:0]           cfg_h_m1 = 8'd0;
  logic                 job_start = 1'b0;
  logic                 rq_walk_done;
  logic                 rdq_valid;
  logic                 rdq_ready = 1'b0;
  logic [34:0]          rdq_addr0;
  logic [34:0]          rdq_addr1;
  logic [1:0]           rdq_mask;
  logic                 rsp_valid = 1'b0;
  logic                 rsp_ready;
  logic [511:0]         rsp_in = 512'd0;
  logic                 tile_valid;
  logic                 tile_ready = 1'b0;
  logic [7:0]           tile_x;
  logic [7:0]           tile_y;
  logic [NDEC-1:0]      bd_valid;
  logic [NDEC-1:0]      bd_ready = '0;
  logic [4*NDEC-1:0]    bd_code;
  logic [NDEC-1:0]      bd_bank;
  logic [3*NDEC-1:0]    bd_rank;
  logic [2*NDEC-1:0]    bd_slot;
  logic [NDEC-1:0]      bd_last;
  logic [511:0]         rsp_data;
  logic [NDEC-1:0]      dq_push0;
  logic [NDEC-1:0]      dq_push1;
  logic [NDEC-1:0]      dq_pop = '0;

  mipg_rq #(.LANES(LANES)) dut (
    .clk            (clk),
    .rst            (rst),
    .cfg_w_m1       (cfg_w_m1),
    .cfg_h_m1       (cfg_h_m1),
    .cfg_data_base0 (DATA_BASE),
    .cfg_md_base0   (MD_BASE),
    .job_start      (job_start),
    .rq_walk_done   (rq_walk_done),
    .rdq_valid      (rdq_valid),
    .rdq_ready      (rdq_ready),
    .rdq_addr0      (rdq_addr0),
    .rdq_addr1      (rdq_addr1),
    .rdq_mask       (rdq_mask),
    .rsp_valid      (rsp_valid),
    .rsp_ready      (rsp_ready),
    .rsp_in         (rsp_in),
    .tile_valid     (tile_valid),
    .tile_ready     (tile_ready),
    .tile_x         (tile_x),
    .tile_y         (tile_y),
    .bd_valid       (bd_valid),
    .bd_ready       (bd_ready),
    .bd_code        (bd_code),
    .bd_bank        (bd_bank),
    .bd_rank        (bd_rank),
    .bd_slot        (bd_slot),
    .bd_last        (bd_last),
    .rsp_data       (rsp_data),
    .dq_push0       (dq_push0),
    .dq_push1       (dq_push1),
    .dq_pop         (dq_pop)
  );

  always #1 clk = ~clk;

  // Rank table of the tile buffer, as (rx, ry) by bank and rank
  int rank_rx [0:1][0:7] = '{'{0, 1, 2, 3, 0, 1, 2, 3}, '{1, 0, 3, 2, 1, 0, 3, 2}};
  int rank_ry [0:1][0:7] = '{'{0, 1, 0, 1, 2, 3, 2, 3}, '{0, 1, 0, 1, 2, 3, 2, 3}};

  // Expectations of one job

  logic [255:0] md_codes [int];
  logic [34:0]  data_order [$];
  logic [34:0]  dec_order [NDEC][$];
  logic [10:0]  desc_order [NDEC][$];
  logic [15:0]  tile_order [$];
  bit           md_seen [int];
  bit           fetched [logic [34:0]];
  int           tile_count = 0;

  int  errors = 0;
  int  cycle = 0;
  int  fast = 1;
  int  beats = 0;
  int  singles = 0;
  int  sectors_pushed = 0;
  int  sectors_expected = 0;
  int  last_progress = 0;
  int  occupancy [NDEC];

  function automatic logic [255:0] sector_of(logic [34:0] address);
    return {~address, address, ~address, address, ~address, address, ~address[25:0], address};
  endfunction

  function automatic int sectors_of(logic [3:0] code);
    return (code >= 1 && code <= 8) ? int'(code) : 0;
  endfunction

  function automatic logic [3:0] random_code();
    int pick;
    pick = $urandom % 20;
    if (pick < 3) begin
      return 4'd0;
    end else if (pick < 5) begin
      return 4'd8;
    end else if (pick < 6) begin
      return 4'(9 + $urandom % 7);
    end else begin
      return 4'(1 + $urandom % 7);
    end
  endfunction

  task automatic plan_tile(input int x, input int y, input int width);
    int t;
    logic [255:0] codes;
    t = y * width + x;
    for (int b = 0; b < 64; b++) begin
      codes[4*b +: 4] = random_code();
    end
    md_codes[t] = codes;
    tile_order.push_back({8'(y), 8'(x)});
    tile_count++;
    for (int half = 0; half < 2; half++) begin
      for (int rank = 0; rank < 8; rank++) begin
        int rx;
        int ry;
        int keys [$];
        rx = rank_rx[half][rank];
        ry = rank_ry[half][rank];
        for (int d = 0; d < 4; d++) begin
          int b;
          int dec;
          logic [3:0] code;
          b = (2 * ry + d / 2) * 8 + 2 * rx + d % 2;
          code = codes[4*b +: 4];
          dec = (LANES == 8) ? d : d % 2;
          desc_order[dec].push_back({code, 1'(half), 3'(rank), 2'(d),
                                     1'(rank == 7 && (LANES == 8 || d >= 2))});
          for (int s = 0; s < sectors_of(code); s++) begin
            int need;
            need = (8 * s) / sectors_of(code) + ((LANES == 4 && d >= 2) ? 8 : 0);
            keys.push_back(need * 1024 + d * 64 + s);
          end
        end
        keys.sort();
        foreach (keys[i]) begin
          int d;
          int s;
          int b;
          logic [34:0] address;
          d = (keys[i] / 64) % 16;
          s = keys[i] % 64;
          b = (2 * ry + d / 2) * 8 + 2 * rx + d % 2;
          address = DATA_BASE + 35'((64 * t + b) * 8 + s);
          data_order.push_back(address);
          dec_order[(LANES == 8) ? d : d % 2].push_back(address);
          sectors_expected++;
        end
      end
    end
  endtask

  task automatic plan_job(input int width, input int height);
    for (int group_y = 0; group_y < (height + 7) / 8; group_y++) begin
      for (int group_x = 0; group_x < (width + 7) / 8; group_x++) begin
        for (int m = 0; m < 64; m++) begin
          int x;
          int y;
          x = group_x * 8 + ((m >> 0) & 1) + 2 * ((m >> 2) & 1) + 4 * ((m >> 4) & 1);
          y = group_y * 8 + ((m >> 1) & 1) + 2 * ((m >> 3) & 1) + 4 * ((m >> 5) & 1);
          if (x < width && y < height) begin
            plan_tile(x, y, width);
          end
        end
      end
    end
  endtask

  // Memory: in order, random latency

  logic [34:0] pending_addr0 [$];
  logic [34:0] pending_addr1 [$];
  logic [1:0]  pending_mask [$];
  int          pending_due [$];
  int          last_due = 0;

  function automatic logic [255:0] memory_read(logic [34:0] address);
    logic [34:0] md_index;
    md_index = address - MD_BASE;
    if (md_codes.exists(int'(md_index)) && md_index < 35'd65536) begin
      return md_codes[int'(md_index)];
    end
    return sector_of(address);
  endfunction

  task automatic check_sector(input logic [34:0] address);
    logic [34:0] md_index;
    md_index = address - MD_BASE;
    if (fetched.exists(address)) begin
      $error("sector %h requested twice", address);
      errors++;
    end
    fetched[address] = 1'b1;
    if (md_index < 35'd65536 && md_codes.exists(int'(md_index))) begin
      md_seen[int'(md_index)] = 1'b1;
    end else if (data_order.size() == 0) begin
      $error("unexpected sector %h", address);
      errors++;
    end else begin
      logic [34:0] expected;
      logic [34:0] tile;
      expected = data_order.pop_front();
      tile = (address - DATA_BASE) >> 9;
      if (address != expected) begin
        $error("sector %h requested, %h expected", address, expected);
        errors++;
      end
      if (!md_seen.exists(int'(tile))) begin
        $error("data of tile %0d requested before its metadata", tile);
        errors++;
      end
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst) begin
      if (rdq_valid && rdq_ready) begin
        int latency;
        last_progress = cycle;
        beats++;
        if (rdq_mask == 2'b01) begin
          singles++;
        end else if (rdq_mask != 2'b11) begin
          $error("beat with mask %b", rdq_mask);
          errors++;
        end
        check_sector(rdq_addr0);
        if (rdq_mask[1]) begin
          check_sector(rdq_addr1);
        end
        latency = fast ? 40 : 1 + $urandom % 40;
        last_due = (cycle + latency > last_due) ? cycle + latency : last_due;
        pending_addr0.push_back(rdq_addr0);
        pending_addr1.push_back(rdq_addr1);
        pending_mask.push_back(rdq_mask);
        pending_due.push_back(last_due);
      end
      if (rsp_valid && rsp_ready) begin
        void'(pending_addr0.pop_front());
        void'(pending_addr1.pop_front());
        void'(pending_mask.pop_front());
        void'(pending_due.pop_front());
      end

      // Decoder queues
      for (int d = 0; d < NDEC; d++) begin
        for (int half = 0; half < 2; half++) begin
          if (half == 0 ? dq_push0[d] : dq_push1[d]) begin
            logic [255:0] pushed;
            pushed = half == 0 ? rsp_data[255:0] : rsp_data[511:256];
            occupancy[d]++;
            sectors_pushed++;
            if (occupancy[d] > QUEUE_DEPTH) begin
              $error("decoder %0d queue over full", d);
              errors++;
            end
            if (dec_order[d].size() == 0) begin
              $error("decoder %0d: unexpected sector", d);
              errors++;
            end else begin
              logic [34:0] expected;
              expected = dec_order[d].pop_front();
              if (pushed != sector_of(expected)) begin
                $error("decoder %0d: sector %h pushed, %h expected", d, pushed[34:0], expected);
                errors++;
              end
            end
          end
        end
        if (bd_valid[d] && bd_ready[d]) begin
          logic [10:0] got;
          got = {bd_code[4*d +: 4], bd_bank[d], bd_rank[3*d +: 3], bd_slot[2*d +: 2], bd_last[d]};
          if (desc_order[d].size() == 0 || desc_order[d][0] != got) begin
            $error("decoder %0d: descriptor %h, expected %h", d, got,
                   desc_order[d].size() ? desc_order[d][0] : 11'h7ff);
            errors++;
          end
          if (desc_order[d].size() > 0) begin
            void'(desc_order[d].pop_front());
          end
        end
      end
      if (tile_valid && tile_ready) begin
        if (tile_order.size() == 0 || tile_order[0] != {tile_y, tile_x}) begin
          $error("tile (%0d, %0d) out of order", tile_x, tile_y);
          errors++;
        end
        if (tile_order.size() > 0) begin
          void'(tile_order.pop_front());
        end
      end
    end
  end

  always @(negedge clk) begin
    if (!rst) begin
      rdq_ready <= fast ? 1'b1 : ($urandom % 4 != 0);
      if (pending_due.size() > 0 && pending_due[0] <= cycle && (fast || $urandom % 3 != 0)) begin
        rsp_valid <= 1'b1;
        rsp_in[255:0] <= memory_read(pending_addr0[0]);
        rsp_in[511:256] <= pending_mask[0][1] ? memory_read(pending_addr1[0]) : {8{32'hdead_beef}};
      end else begin
        rsp_valid <= 1'b0;
        rsp_in <= {16{$urandom}};
      end
      tile_ready <= fast ? 1'b1 : ($urandom % 8 != 0);
      for (int d = 0; d < NDEC; d++) begin
        bd_ready[d] <= fast ? 1'b1 : ($urandom % 3 != 0);
        if (occupancy[d] > 0 && (fast || $urandom % 3 == 0)) begin
          dq_pop[d] <= 1'b1;
          occupancy[d]--;
        end else begin
          dq_pop[d] <= 1'b0;
        end
      end
    end
  end

  task automatic run_job(input int width, input int height, input int fast_job);
    int start;
    int singles_before;
    int beats_before;
    fast = fast_job;
    md_codes.delete();
    md_seen.delete();
    fetched.delete();
    tile_count = 0;
    plan_job(width, height);
    @(negedge clk);
    cfg_w_m1 <= 8'(width - 1);
    cfg_h_m1 <= 8'(height - 1);
    job_start <= 1'b1;
    @(negedge clk);
    job_start <= 1'b0;
    start = cycle;
    singles_before = singles;
    beats_before = beats;
    last_progress = cycle;
    while (!rq_walk_done && cycle - last_progress < 5000 && cycle < WATCHDOG) begin
      @(posedge clk);
    end
    if (!rq_walk_done) begin
      $error("watchdog: job %0dx%0d stalled", width, height);
      errors++;
    end
    if (data_order.size() != 0) begin
      $error("job %0dx%0d: %0d data sectors never requested", width, height, data_order.size());
      errors++;
    end
    for (int d = 0; d < NDEC; d++) begin
      if (dec_order[d].size() != 0) begin
        $error("job %0dx%0d: %0d sectors of decoder %0d not pushed at the end", width, height,
               dec_order[d].size(), d);
        errors++;
      end
    end
    if (md_seen.num() != tile_count) begin
      $error("job %0dx%0d: %0d metadata sectors for %0d tiles", width, height, md_seen.num(), tile_count);
      errors++;
    end
    $display("job %0dx%0d %s: %0d tiles, %0d cycles, %0d beats, %0d single", width, height,
             fast_job ? "fast" : "random", tile_count, cycle - start, beats - beats_before,
             singles - singles_before);
    // Let the descriptor consumers drain before the next job
    repeat (200) @(posedge clk);
    for (int d = 0; d < NDEC; d++) begin
      if (desc_order[d].size() != 0) begin
        $error("job %0dx%0d: descriptors left for decoder %0d", width, height, d);
        errors++;
      end
    end
    if (tile_order.size() != 0) begin
      $error("job %0dx%0d: tile descriptors left", width, height);
      errors++;
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = SEED;
    end
    void'($urandom(seed));
    for (int d = 0; d < NDEC; d++) begin
      occupancy[d] = 0;
    end
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;

    run_job(4, 4, 1);
    run_job(1, 1, 0);
    run_job(3, 2, 0);
    run_job(9, 3, 0);
    run_job(2, 10, 0);
    run_job(9, 9, 1);

    $display("beats %0d, single %0d, sectors pushed %0d of %0d, cycles %0d",
             beats, singles, sectors_pushed, sectors_expected, cycle);
    if (sectors_pushed != sectors_expected) begin
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
