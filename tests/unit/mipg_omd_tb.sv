// Unit testbench for the output metadata unit
module mipg_omd_tb;

  localparam MAX_CODES = 20000;

  reg clk = 1'b0;

  always #340 clk = ~clk;

  reg         rst       = 1'b1;
  reg         job_start = 1'b0;
  reg [7:0]   cfg_w_m1  = 8'd0;
  reg [7:0]   cfg_h_m1  = 8'd0;
  reg [139:0] cfg_md_base;

  reg         l1_code_valid  = 1'b0;
  wire        l1_code_ready;
  reg [24:0]  l1_code_id;
  reg [3:0]   l1_code_value;
  reg         l23_code_valid = 1'b0;
  wire        l23_code_ready;
  reg [24:0]  l23_code_id;
  reg [3:0]   l23_code_value;
  wire        md_valid;
  reg         md_ready = 1'b0;
  wire [34:0] md_addr;
  wire [255:0] md_data;
  wire        omd_done;

  mipg_omd u_omd (
    .clk            (clk),
    .rst            (rst),
    .job_start      (job_start),
    .cfg_w_m1       (cfg_w_m1),
    .cfg_h_m1       (cfg_h_m1),
    .cfg_md_base    (cfg_md_base),
    .l1_code_valid  (l1_code_valid),
    .l1_code_ready  (l1_code_ready),
    .l1_code_id     (l1_code_id),
    .l1_code_value  (l1_code_value),
    .l23_code_valid (l23_code_valid),
    .l23_code_ready (l23_code_ready),
    .l23_code_id    (l23_code_id),
    .l23_code_value (l23_code_value),
    .md_valid       (md_valid),
    .md_ready       (md_ready),
    .md_addr        (md_addr),
    .md_data        (md_data),
    .omd_done       (omd_done)
  );

  // Failure count and watchdog
  integer errors = 0;

  task automatic fail(input string text);
    errors = errors + 1;
    if (errors < 20) begin
      $display("ERROR at %0t ps: %s", $time, text);
    end
  endtask

  initial begin
    #200000000;
    $display("ERROR: watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  // Code lists for both streams and the expected sectors
  reg [28:0]  l1_list  [0:MAX_CODES-1];
  reg [28:0]  l23_list [0:MAX_CODES-1];
  integer     l1_count;
  integer     l23_count;
  reg [255:0] expected [1:3][0:16383];
  reg         received [1:3][0:16383];
  integer     tiles    [1:3];
  integer     width    [1:3];
  integer     sectors_left;
  integer     gap_percent   = 30;
  integer     stall_percent = 30;

  // One level's output tiles in a random order, each with a random set of
  // covered blocks, the last one marked
  reg [15:0] order  [0:16383];
  reg [5:0]  blocks [0:63];

  task automatic make_level(input integer level, input integer fill, ref reg [28:0] list [0:MAX_CODES-1],
                            ref integer count, input integer spread);
    integer t;
    integer i;
    integer j;
    integer used;
    reg [15:0] swap_tile;
    reg [5:0]  swap_block;
    reg [3:0]  value;
    for (t = 0; t < tiles[level]; t = t + 1) begin
      order[t] = t;
      expected[level][t] = 256'd0;
      received[level][t] = 1'b0;
    end
    for (t = tiles[level] - 1; t > 0; t = t - 1) begin
      j = $urandom % (t + 1);
      swap_tile = order[t];
      order[t]  = order[j];
      order[j]  = swap_tile;
    end
    for (t = 0; t < tiles[level]; t = t + 1) begin
      for (i = 0; i < 64; i = i + 1) begin
        blocks[i] = i;
      end
      for (i = 63; i > 0; i = i - 1) begin
        j = $urandom % (i + 1);
        swap_block = blocks[i];
        blocks[i]  = blocks[j];
        blocks[j]  = swap_block;
      end
      used = (fill > 0) ? fill : 1 + $urandom % 64;
      for (i = 0; i < used; i = i + 1) begin
        value = 1 + $urandom % 8;
        expected[level][order[t]][4 * blocks[i] +: 4] = value;
        list[count + spread * i] = {i == used - 1, level[1:0], order[t], blocks[i], value};
      end
      count = count + spread * used;
    end
  endtask

  // Levels 2 and 3 share a stream: merge their lists keeping each order
  reg [28:0] level2_list [0:MAX_CODES-1];
  reg [28:0] level3_list [0:MAX_CODES-1];

  task automatic make_job(input integer fill);
    integer k;
    integer count2;
    integer count3;
    integer next2;
    integer next3;
    integer w_k;
    integer h_k;
    for (k = 1; k <= 3; k = k + 1) begin
      w_k      = (cfg_w_m1 >> k) + 1;
      h_k      = (cfg_h_m1 >> k) + 1;
      width[k] = w_k;
      tiles[k] = w_k * h_k;
    end
    l1_count = 0;
    count2   = 0;
    count3   = 0;
    make_level(1, fill, l1_list, l1_count, 1);
    make_level(2, fill, level2_list, count2, 1);
    make_level(3, fill, level3_list, count3, 1);
    next2     = 0;
    next3     = 0;
    l23_count = 0;
    while (next2 < count2 || next3 < count3) begin
      if (next3 >= count3 || (next2 < count2 && $urandom % 2)) begin
        l23_list[l23_count] = level2_list[next2];
        next2 = next2 + 1;
      end else begin
        l23_list[l23_count] = level3_list[next3];
        next3 = next3 + 1;
      end
      l23_count = l23_count + 1;
    end
    sectors_left = tiles[1] + tiles[2] + tiles[3];
  endtask

  // Stream drivers: valid holds with its payload until taken
  integer l1_next;
  integer l23_next;

  always @(posedge clk) begin
    if (l1_code_valid && l1_code_ready) begin
      l1_next = l1_next + 1;
    end
    if (l23_code_valid && l23_code_ready) begin
      l23_next = l23_next + 1;
    end
    if (!l1_code_valid || l1_code_ready) begin
      if (l1_next < l1_count && ($urandom % 100) >= gap_percent) begin
        l1_code_valid <= 1'b1;
        {l1_code_id, l1_code_value} <= l1_list[l1_next];
      end else begin
        l1_code_valid <= 1'b0;
      end
    end
    if (!l23_code_valid || l23_code_ready) begin
      if (l23_next < l23_count && ($urandom % 100) >= gap_percent) begin
        l23_code_valid <= 1'b1;
        {l23_code_id, l23_code_value} <= l23_list[l23_next];
      end else begin
        l23_code_valid <= 1'b0;
      end
    end
    md_ready <= ($urandom % 100) >= stall_percent;
  end

  // Codes are taken in turn: a waiting stream is passed over at most once
  integer l1_passed  = 0;
  integer l23_passed = 0;

  always @(posedge clk) begin
    if (rst) begin
      l1_passed  = 0;
      l23_passed = 0;
    end else begin
      if (l1_code_valid && l1_code_ready) begin
        l1_passed  = 0;
        l23_passed = l23_code_valid ? l23_passed + 1 : 0;
      end
      if (l23_code_valid && l23_code_ready) begin
        l23_passed = 0;
        l1_passed  = l1_code_valid ? l1_passed + 1 : 0;
      end
      if (l1_passed > 1 || l23_passed > 1) begin
        fail("a waiting code stream was passed over twice");
      end
    end
  end

  // Sector checker
  reg         checking = 1'b0;
  reg         md_hold  = 1'b0;
  reg [34:0]  md_addr_held;
  reg [255:0] md_data_held;
  integer     level_found;
  integer     tile_found;
  integer     level_index;

  always @(posedge clk) begin
    if (!rst) begin
      if (md_hold && (md_valid !== 1'b1 || md_addr !== md_addr_held || md_data !== md_data_held)) begin
        fail("sector offer changed before it was taken");
      end
      md_hold      <= md_valid & ~md_ready;
      md_addr_held <= md_addr;
      md_data_held <= md_data;
      if (md_valid && md_ready) begin
        level_found = 0;
        for (level_index = 1; level_index <= 3; level_index = level_index + 1) begin
          if (md_addr - cfg_md_base[35 * level_index +: 35] < tiles[level_index]) begin
            level_found = level_index;
          end
        end
        if (level_found == 0) begin
          fail($sformatf("sector at %09h belongs to no level", md_addr));
        end else begin
          tile_found = md_addr - cfg_md_base[35 * level_found +: 35];
          if (received[level_found][tile_found]) begin
            fail($sformatf("level %0d tile %0d sent twice", level_found, tile_found));
          end
          if (md_data !== expected[level_found][tile_found]) begin
            fail($sformatf("level %0d tile %0d: %064h, expected %064h", level_found, tile_found,
                           md_data, expected[level_found][tile_found]));
          end
          received[level_found][tile_found] = 1'b1;
          sectors_left = sectors_left - 1;
        end
      end
      if (checking && omd_done && sectors_left != 0) begin
        fail("omd_done before every sector was sent");
      end
    end
  end

  // One job
  task automatic run_job(input [7:0] w_m1, input [7:0] h_m1, input integer fill);
    integer wait_cycles;
    @(negedge clk);
    cfg_w_m1 = w_m1;
    cfg_h_m1 = h_m1;
    cfg_md_base = {$urandom, $urandom, $urandom, $urandom, $urandom};
    cfg_md_base[35 +: 35] = {$urandom, $urandom} & 35'h7_FFFF_0000;
    cfg_md_base[70 +: 35] = cfg_md_base[35 +: 35] + 35'h1_0000;
    cfg_md_base[105 +: 35] = cfg_md_base[35 +: 35] + 35'h2_0000;
    checking = 1'b0;
    make_job(fill);
    l1_next   = 0;
    l23_next  = 0;
    job_start = 1'b1;
    @(negedge clk);
    job_start = 1'b0;
    if (omd_done !== 1'b0) begin
      fail("omd_done not cleared by job_start");
    end
    checking    = 1'b1;
    wait_cycles = 0;
    while (omd_done !== 1'b1 && wait_cycles < 100000) begin
      @(negedge clk);
      wait_cycles = wait_cycles + 1;
    end
    if (omd_done !== 1'b1) begin
      fail($sformatf("omd_done missing, %0d sectors left", sectors_left));
    end
    if (l1_next != l1_count || l23_next != l23_count) begin
      fail("codes left over at the end of the job");
    end
    repeat (10) @(negedge clk);
    if (md_valid !== 1'b0) begin
      fail("sector offered after the job");
    end
    $display("job %0d x %0d tiles: %0d + %0d codes, %0d sectors, %0d cycles", w_m1 + 1, h_m1 + 1,
             l1_count, l23_count, tiles[1] + tiles[2] + tiles[3], wait_cycles);
  endtask

  integer job;

  initial begin
    repeat (5) @(negedge clk);
    rst = 1'b0;
    repeat (5) @(negedge clk);

    // Smallest surface, every block covered
    run_job(8'd0, 8'd0, 64);

    // Odd sizes with partly covered tiles
    run_job(8'd2, 8'd4, 0);
    run_job(8'd8, 8'd1, 0);

    // Back-to-back codes, no stalls
    gap_percent   = 0;
    stall_percent = 0;
    run_job(8'd5, 8'd5, 0);

    // Heavy back-pressure on the sector port
    gap_percent   = 10;
    stall_percent = 85;
    run_job(8'd9, 8'd6, 0);

    // Random surfaces
    gap_percent   = 30;
    stall_percent = 30;
    for (job = 0; job < 3; job = job + 1) begin
      run_job($urandom % 12, $urandom % 12, 0);
    end

    // Reset in mid-job, then a clean job
    @(negedge clk);
    cfg_w_m1 = 8'd7;
    cfg_h_m1 = 8'd7;
    checking = 1'b0;
    make_job(0);
    l1_next   = 0;
    l23_next  = 0;
    job_start = 1'b1;
    @(negedge clk);
    job_start = 1'b0;
    repeat (300) @(negedge clk);
    rst = 1'b1;
    l1_count  = 0;
    l23_count = 0;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    if (md_valid !== 1'b0 || omd_done !== 1'b0) begin
      fail("outputs not cleared by reset");
    end
    run_job(8'd3, 8'd6, 0);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
