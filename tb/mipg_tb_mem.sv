`timescale 1ns/1ps

// L2 model for the testbench, with the read port, both write ports and the expected sectors
module mipg_tb_mem #(
  parameter int MAX_SOURCE   = 65536,
  parameter int MAX_EXPECTED = 32768,
  parameter int MAX_TILES    = 65536
) (
  input  wire         clk,
  input  wire         rst_n,

  input  wire         rd_req_valid,
  output wire         rd_req_ready,
  input  wire [34:0]  rd_req_addr0,
  input  wire [34:0]  rd_req_addr1,
  input  wire [1:0]   rd_req_mask,
  output wire         rd_rsp_valid,
  input  wire         rd_rsp_ready,
  output wire [511:0] rd_rsp_data,

  input  wire         wr0_valid,
  output wire         wr0_ready,
  input  wire [34:0]  wr0_addr,
  input  wire [255:0] wr0_data,

  input  wire         wr1_valid,
  output wire         wr1_ready,
  input  wire [34:0]  wr1_addr,
  input  wire [255:0] wr1_data
);

  // Case data
  string        case_name = "";
  logic [31:0]  info [0:15];
  logic [31:0]  job_words [0:255];
  logic [35:0]  source_addr [0:MAX_SOURCE-1];
  logic [255:0] source_data [0:MAX_SOURCE-1];
  logic [35:0]  expected_addr [0:MAX_EXPECTED-1];
  logic [255:0] expected_data [0:MAX_EXPECTED-1];
  logic [31:0]  expected_tag [0:MAX_EXPECTED-1];

  int           source_count = 0;
  int           expected_count = 0;
  int           tile_count = 0;
  int           surface_width = 0;
  int           surface_height = 0;
  int           expected_decode_error = 0;
  int           register_writes = 0;
  logic [34:0]  data_base [0:3];
  logic [34:0]  md_base [0:3];

  int           source_index [longint];
  int           expected_index [longint];
  int           source_walk [0:MAX_SOURCE-1];
  bit           source_is_md [0:MAX_SOURCE-1];
  bit           source_skip [0:MAX_SOURCE-1];
  int           skipped_count = 0;
  int           walk_of_tile [0:MAX_TILES-1];

  // Job state
  bit           job_open = 1'b0;
  bit           all_written = 1'b0;
  bit           source_read [0:MAX_SOURCE-1];
  bit           expected_written [0:MAX_EXPECTED-1];
  longint       write_cycle [0:MAX_EXPECTED-1];
  int           reads_taken = 0;
  int           writes_taken = 0;
  int           beats_taken = 0;
  int           requests_taken = 0;
  int           single_requests = 0;
  longint       first_request_cycle = -1;
  longint       tile_done [0:MAX_TILES-1];
  realtime      last_write_time = 0.0;
  realtime      last_response_time = 0.0;

  // Knobs, set by the test between jobs
  int           latency_min = 20;
  int           latency_max = 40;
  int           req_ready_pct = 100;
  int           rsp_offer_pct = 100;
  int           wr0_ready_pct = 100;
  int           wr1_ready_pct = 100;
  longint       pace_cycles = 0;
  int           req_stall = 0;
  int           rsp_stall = 0;
  int           wr0_stall = 0;
  int           wr1_stall = 0;

  int           errors = 0;
  bit           verbose = 1'b0;
  longint       cycle = 0;
  logic [63:0]  random_state = 64'h9E37_79B9_7F4A_7C15;

  // Link reset tracking
  int           low_edges = 0;
  int           high_edges = 0;
  bit           reset_seen = 1'b0;
  bit           link_was_up = 1'b0;

  // Outstanding responses
  logic [35:0]  pending_addr0 [$];
  logic [35:0]  pending_addr1 [$];
  logic [1:0]   pending_mask [$];
  longint       pending_release [$];
  longint       last_release = 0;

  // Port outputs
  logic         req_ready_q = 1'b0;
  logic         rsp_valid_q = 1'b0;
  logic [511:0] rsp_data_q = '0;
  logic         wr0_ready_q = 1'b0;
  logic         wr1_ready_q = 1'b0;

  assign rd_req_ready = req_ready_q & rst_n;
  assign rd_rsp_valid = rsp_valid_q & rst_n;
  assign rd_rsp_data  = rsp_data_q;
  assign wr0_ready    = wr0_ready_q & rst_n;
  assign wr1_ready    = wr1_ready_q & rst_n;

  // Previous cycle of each port, for the hold rule
  logic         last_req_valid = 1'b0;
  logic         last_req_taken = 1'b0;
  logic [71:0]  last_req_payload = '0;
  logic         last_rsp_valid = 1'b0;
  logic         last_wr0_valid = 1'b0;
  logic         last_wr0_taken = 1'b0;
  logic [290:0] last_wr0_payload = '0;
  logic         last_wr1_valid = 1'b0;
  logic         last_wr1_taken = 1'b0;
  logic [290:0] last_wr1_payload = '0;

  function automatic logic [63:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  function automatic logic [255:0] random_sector();
    return {next_random(), next_random(), next_random(), next_random()};
  endfunction

  function automatic void seed(int value);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(value) * 64'h2545_F491_4F6C_DD1D);
    if (random_state == 0) begin
      random_state = 1;
    end
  endfunction

  function automatic void report(string message);
    errors = errors + 1;
    if (errors <= 20) begin
      $display("ERROR at %0.3f ns (clk cycle %0d), memory: %s", $realtime, cycle, message);
    end
  endfunction

  function automatic int log2_floor(int value);
    int result = 0;
    while (value > 1) begin
      value = value >> 1;
      result = result + 1;
    end
    return result;
  endfunction

  // Tile walk, groups of 8x8 tiles in raster order and Morton order inside a group
  function automatic void build_walk();
    int position = 0;
    for (int group_y = 0; group_y < (surface_height + 7) / 8; group_y++) begin
      for (int group_x = 0; group_x < (surface_width + 7) / 8; group_x++) begin
        for (int morton = 0; morton < 64; morton++) begin
          int x = group_x * 8 + (morton & 1) + ((morton >> 1) & 2) + ((morton >> 2) & 4);
          int y = group_y * 8 + ((morton >> 1) & 1) + ((morton >> 2) & 2) + ((morton >> 3) & 4);
          if (x < surface_width && y < surface_height) begin
            walk_of_tile[y * surface_width + x] = position;
            position = position + 1;
          end
        end
      end
    end
  endfunction

  function automatic logic [34:0] base_from(logic [31:0] low, logic [31:0] high);
    return {high[7:0], low[31:5]};
  endfunction

  // Load a case from tests/cases/<name>
  function automatic bit load_case(string name);
    string folder = {"tests/cases/", name};
    logic [31:0] low_word [0:15];
    logic [31:0] high_word [0:15];

    case_name = name;
    for (int i = 0; i < 16; i++) begin
      info[i] = 32'hFFFF_FFFF;
      low_word[i] = 0;
      high_word[i] = 0;
    end
    job_words[0] = 32'hFFFF_FFFF;
    $readmemh({folder, "/info.hex"}, info);
    $readmemh({folder, "/job.hex"}, job_words);
    if (info[0] == 32'hFFFF_FFFF || job_words[0] == 32'hFFFF_FFFF) begin
      report($sformatf("case %s could not be read", name));
      return 1'b0;
    end
    source_count = int'(info[0]);
    expected_count = int'(info[1]);
    tile_count = int'(info[2]);
    expected_decode_error = int'(info[3]);
    surface_width = int'(info[4]);
    surface_height = int'(info[5]);
    register_writes = int'(job_words[0]);
    if (source_count > MAX_SOURCE || expected_count > MAX_EXPECTED || tile_count > MAX_TILES ||
        surface_width * surface_height > MAX_TILES || 2 * register_writes + 1 > 256) begin
      report($sformatf("case %s is larger than the testbench arrays", name));
      return 1'b0;
    end
    $readmemh({folder, "/src_addr.hex"}, source_addr);
    $readmemh({folder, "/src_data.hex"}, source_data);
    $readmemh({folder, "/exp_addr.hex"}, expected_addr);
    $readmemh({folder, "/exp_data.hex"}, expected_data);
    $readmemh({folder, "/exp_tag.hex"}, expected_tag);

    // Bases, as the job programs them
    for (int i = 0; i < register_writes; i++) begin
      logic [31:0] offset = job_words[1 + 2 * i];
      logic [31:0] value = job_words[2 + 2 * i];
      if (offset >= 32'h20 && offset <= 32'h5C) begin
        if (offset[2]) begin
          high_word[(offset - 32'h20) >> 3] = value;
        end else begin
          low_word[(offset - 32'h20) >> 3] = value;
        end
      end
    end
    for (int level = 0; level < 4; level++) begin
      data_base[level] = base_from(low_word[2 * level], high_word[2 * level]);
      md_base[level] = base_from(low_word[2 * level + 1], high_word[2 * level + 1]);
    end

    build_walk();
    skipped_count = 0;
    source_index.delete();
    for (int i = 0; i < source_count; i++) begin
      longint address = longint'(source_addr[i][34:0]);
      longint md_offset = address - longint'(md_base[0]);
      longint tile;
      if (source_index.exists(address)) begin
        report($sformatf("case %s lists source sector %h twice", name, address));
      end
      source_index[address] = i;
      source_skip[i] = 1'b0;
      source_is_md[i] = md_offset >= 0 && md_offset < surface_width * surface_height;
      if (source_is_md[i]) begin
        tile = md_offset;
      end else begin
        tile = (address - longint'(data_base[0])) >>> 9;
      end
      if (tile >= 0 && tile < surface_width * surface_height) begin
        source_walk[i] = walk_of_tile[tile];
      end else begin
        source_walk[i] = 0;
      end
    end

    // Output sectors
    expected_index.delete();
    for (int i = 0; i < expected_count; i++) begin
      longint address = longint'(expected_addr[i][34:0]);
      if (expected_index.exists(address)) begin
        report($sformatf("case %s lists output sector %h twice", name, address));
      end
      expected_index[address] = i;
    end
    $display("case %s: %0dx%0d tiles, %0d source sectors, %0d output sectors, decode error %0d",
             name, surface_width, surface_height, source_count, expected_count, expected_decode_error);
    return 1'b1;
  endfunction

  // The decoder's header check
  function automatic bit header_fault(logic [47:0] header, int code);
    int total = 0;
    bit wide = 1'b0;
    for (int channel = 0; channel < 4; channel++) begin
      int width = int'(header[32 + 4 * channel +: 4]);
      total = total + width;
      wide = wide | (width > 8);
    end
    return wide || total > 27 || (48 + 64 * total + 255) / 256 > code;
  endfunction

  // Rewrite the source metadata so that faulty blocks of one kind read as code 0. A faulty
  // block decodes as zeros, exactly as a code 0 block does, so the expected output stays the
  // same and only ERR_DECODE and the fetched sectors change.
  function automatic int drop_faults(bit drop_code_faults, bit drop_header_faults);
    int left = 0;
    for (int i = 0; i < source_count; i++) begin
      if (source_is_md[i]) begin
        longint tile = longint'(source_addr[i][34:0]) - longint'(md_base[0]);
        for (int block = 0; block < 64; block++) begin
          int code = int'(source_data[i][4 * block +: 4]);
          longint first = longint'(data_base[0]) + (64 * tile + block) * 8;
          bit fault = 1'b0;
          bit drop = 1'b0;
          if (code >= 9) begin
            fault = 1'b1;
            drop = drop_code_faults;
          end else if (code >= 1 && code <= 7 && source_index.exists(first)) begin
            fault = header_fault(source_data[source_index[first]][47:0], code);
            drop = fault && drop_header_faults;
          end
          if (drop) begin
            source_data[i][4 * block +: 4] = 4'd0;
            for (int sector = 0; sector < code && code <= 8; sector++) begin
              if (source_index.exists(first + sector)) begin
                source_skip[source_index[first + sector]] = 1'b1;
                skipped_count = skipped_count + 1;
              end
            end
          end else if (fault) begin
            left = left + 1;
          end
        end
      end
    end
    expected_decode_error = left > 0;
    return left;
  endfunction

  // Job bookkeeping
  function automatic void job_begin();
    for (int i = 0; i < source_count; i++) begin
      source_read[i] = 1'b0;
    end
    for (int i = 0; i < expected_count; i++) begin
      expected_written[i] = 1'b0;
      write_cycle[i] = 0;
    end
    reads_taken = 0;
    writes_taken = 0;
    beats_taken = 0;
    requests_taken = 0;
    single_requests = 0;
    first_request_cycle = -1;
    last_write_time = 0.0;
    last_response_time = 0.0;
    all_written = (expected_count == 0);
    job_open = 1'b1;
  endfunction

  function automatic void job_close();
    job_open = 1'b0;
  endfunction

  // Every expected sector written, every source sector read
  function automatic bit job_complete(bit report_missing);
    int missing = 0;
    int unread = 0;
    for (int i = 0; i < expected_count; i++) begin
      if (!expected_written[i]) begin
        if (report_missing && missing == 0) begin
          report($sformatf("output sector %h (tag %h) was never written", expected_addr[i][34:0], expected_tag[i]));
        end
        missing = missing + 1;
      end
    end
    for (int i = 0; i < source_count; i++) begin
      if (!source_read[i] && !source_skip[i]) begin
        if (report_missing && unread == 0) begin
          report($sformatf("source sector %h was never read", source_addr[i][34:0]));
        end
        unread = unread + 1;
      end
    end
    if (report_missing && beats_taken != requests_taken) begin
      report($sformatf("%0d response beats taken for %0d read requests", beats_taken, requests_taken));
    end
    if (report_missing && (missing != 0 || unread != 0)) begin
      report($sformatf("%0d of %0d output sectors missing, %0d of %0d source sectors unread",
                       missing, expected_count, unread, source_count));
    end
    return missing == 0 && unread == 0;
  endfunction

  // Data sectors are paired across block, region and tile boundaries, so no beat is
  // wasted. The metadata sector of each tile may travel alone.
  function automatic void check_pairing();
    int allowed = tile_count + (source_count - skipped_count - tile_count + 1) / 2;
    $display("case %s: %0d read requests for %0d source sectors, %0d with one sector", case_name,
             requests_taken, source_count, single_requests);
    if (requests_taken > allowed) begin
      report($sformatf("%0d read requests for %0d source sectors of %0d tiles, at most %0d with the data paired",
                       requests_taken, source_count, tile_count, allowed));
    end
  endfunction

  // Completion cycle of each source tile, that of its last level-1 data sector
  function automatic void tile_completions();
    for (int p = 0; p < tile_count; p++) begin
      tile_done[p] = -1;
    end
    for (int i = 0; i < expected_count; i++) begin
      int position = int'(expected_tag[i][15:0]);
      if (expected_tag[i][17:16] == 2'd1 && !expected_tag[i][18] && position < tile_count) begin
        if (write_cycle[i] > tile_done[position]) begin
          tile_done[position] = write_cycle[i];
        end
      end
    end
  endfunction

  // Read request
  function automatic void take_request();
    longint release_cycle;
    longint latency;
    if (!job_open) begin
      report("read request taken with no job running");
    end
    if (rd_req_mask == 2'b00) begin
      report("read request with an empty mask");
    end
    if (first_request_cycle < 0) begin
      first_request_cycle = cycle;
    end
    requests_taken = requests_taken + 1;
    if (rd_req_mask != 2'b11) begin
      single_requests = single_requests + 1;
      if (verbose) begin
        $display("read request %0d with mask %b: %h %h", requests_taken, rd_req_mask, rd_req_addr0, rd_req_addr1);
      end
    end
    latency = latency_min + longint'(next_random() % 64'(latency_max - latency_min + 1));
    release_cycle = cycle + latency;
    if (release_cycle < last_release) begin
      release_cycle = last_release;
    end
    for (int half = 0; half < 2; half++) begin
      logic [34:0] address = (half == 0) ? rd_req_addr0 : rd_req_addr1;
      if (rd_req_mask[half]) begin
        if (!source_index.exists(longint'(address))) begin
          report($sformatf("read of sector %h, which is not a source sector of case %s", address, case_name));
        end else begin
          int index = source_index[longint'(address)];
          if (source_read[index]) begin
            report($sformatf("second read of source sector %h in one job", address));
          end
          if (source_skip[index]) begin
            report($sformatf("read of sector %h, whose block has code 0 in this job", address));
          end
          source_read[index] = 1'b1;
          reads_taken = reads_taken + 1;
          if (pace_cycles > 0 && !source_is_md[index] && first_request_cycle + pace_cycles * source_walk[index] > release_cycle) begin
            release_cycle = first_request_cycle + pace_cycles * source_walk[index];
          end
        end
      end
    end
    last_release = release_cycle;
    pending_addr0.push_back({1'b0, rd_req_addr0});
    pending_addr1.push_back({1'b0, rd_req_addr1});
    pending_mask.push_back(rd_req_mask);
    pending_release.push_back(release_cycle);
  endfunction

  // Write on either port
  function automatic void take_write(int port, logic [34:0] address, logic [255:0] data);
    int index;
    if (!job_open) begin
      report($sformatf("write port %0d: write of %h taken with no job running", port, address));
    end
    if (!expected_index.exists(longint'(address))) begin
      report($sformatf("write port %0d: write of sector %h, which is not an output sector of case %s",
                       port, address, case_name));
      return;
    end
    index = expected_index[longint'(address)];
    if (expected_written[index]) begin
      report($sformatf("write port %0d: second write of sector %h in one job", port, address));
    end
    if (data !== expected_data[index]) begin
      report($sformatf("write port %0d: sector %h (tag %h) data\n  got      %h\n  expected %h",
                       port, address, expected_tag[index], data, expected_data[index]));
    end
    if ((port == 0) != (expected_tag[index][17:16] == 2'd1 && !expected_tag[index][18])) begin
      report($sformatf("write port %0d: sector %h (tag %h) belongs on the other port", port, address, expected_tag[index]));
    end
    if (!expected_written[index]) begin
      expected_written[index] = 1'b1;
      writes_taken = writes_taken + 1;
    end
    write_cycle[index] = cycle;
    last_write_time = $realtime;
    if (writes_taken == expected_count) begin
      all_written = 1'b1;
    end
  endfunction

  // The address of an unused half is undefined, so only the wanted ones are compared
  function automatic logic [71:0] request_payload();
    return {rd_req_mask, rd_req_mask[1] ? rd_req_addr1 : 35'd0, rd_req_mask[0] ? rd_req_addr0 : 35'd0};
  endfunction

  // An offer stays, unchanged, until it is taken
  function automatic void check_hold(string port, logic last_valid, logic last_taken, logic valid,
                                     logic [290:0] last_payload, logic [290:0] payload);
    if (last_valid && !last_taken) begin
      if (!valid) begin
        report($sformatf("%s valid fell before the transfer", port));
      end else if (payload !== last_payload) begin
        report($sformatf("%s payload changed before the transfer", port));
      end
    end
  endfunction

  always @(posedge clk) begin
    bit window;
    bit link_up;
    bit req_taken;
    bit rsp_taken;
    bit wr0_taken;
    bit wr1_taken;
    logic [255:0] sector0;
    logic [255:0] sector1;

    cycle = cycle + 1;

    // Link reset, outputs low from the third edge after rst_n falls to the fifth after it rises
    if (!rst_n) begin
      if (high_edges > 0 || !reset_seen) begin
        low_edges = 0;
      end
      low_edges = low_edges + 1;
      high_edges = 0;
      reset_seen = 1'b1;
    end else if (reset_seen) begin
      high_edges = high_edges + 1;
    end
    // At power-up rst_n never falls, so the window opens only at the reset's stated minimum length
    window = (!rst_n && low_edges >= (link_was_up ? 4 : 9)) || (rst_n && reset_seen && high_edges <= 5);
    link_up = rst_n && reset_seen && high_edges > 5;
    link_was_up = link_was_up | link_up;
    if (window) begin
      if (rd_req_valid !== 1'b0 || rd_rsp_ready !== 1'b0 || wr0_valid !== 1'b0 || wr1_valid !== 1'b0) begin
        report($sformatf("link reset: rd_req_valid %b rd_rsp_ready %b wr0_valid %b wr1_valid %b, %0d edges after rst_n %s",
                         rd_req_valid, rd_rsp_ready, wr0_valid, wr1_valid,
                         rst_n ? high_edges : low_edges, rst_n ? "rose" : "fell"));
      end
    end

    // Transfers of this edge
    req_taken = rd_req_valid && rd_req_ready;
    rsp_taken = rd_rsp_valid && rd_rsp_ready;
    wr0_taken = wr0_valid && wr0_ready;
    wr1_taken = wr1_valid && wr1_ready;
    if (link_up) begin
      if ($isunknown({rd_req_valid, rd_rsp_ready, wr0_valid, wr1_valid})) begin
        report("unknown value on a valid or ready output");
      end
      if (!job_open && (rd_req_valid || wr0_valid || wr1_valid)) begin
        report($sformatf("offer with no job running: rd_req_valid %b wr0_valid %b wr1_valid %b",
                         rd_req_valid, wr0_valid, wr1_valid));
      end
      check_hold("rd_req", last_req_valid, last_req_taken, rd_req_valid, 291'(last_req_payload),
                 291'(request_payload()));
      check_hold("wr0", last_wr0_valid, last_wr0_taken, wr0_valid, last_wr0_payload, {wr0_addr, wr0_data});
      check_hold("wr1", last_wr1_valid, last_wr1_taken, wr1_valid, last_wr1_payload, {wr1_addr, wr1_data});
      if (req_taken) begin
        take_request();
      end
      if (rsp_taken) begin
        void'(pending_addr0.pop_front());
        void'(pending_addr1.pop_front());
        void'(pending_mask.pop_front());
        void'(pending_release.pop_front());
        beats_taken = beats_taken + 1;
        last_response_time = $realtime;
      end
      if (wr0_taken) begin
        take_write(0, wr0_addr, wr0_data);
      end
      if (wr1_taken) begin
        take_write(1, wr1_addr, wr1_data);
      end
    end
    last_req_valid = rd_req_valid && link_up;
    last_req_taken = req_taken;
    last_req_payload = request_payload();
    last_wr0_valid = wr0_valid && link_up;
    last_wr0_taken = wr0_taken;
    last_wr0_payload = {wr0_addr, wr0_data};
    last_wr1_valid = wr1_valid && link_up;
    last_wr1_taken = wr1_taken;
    last_wr1_payload = {wr1_addr, wr1_data};

    // The link reset drops every owed response
    if (!rst_n) begin
      pending_addr0.delete();
      pending_addr1.delete();
      pending_mask.delete();
      pending_release.delete();
      last_release = 0;
    end

    // Stall counters
    if (req_stall > 0) req_stall = req_stall - 1;
    if (rsp_stall > 0) rsp_stall = rsp_stall - 1;
    if (wr0_stall > 0) wr0_stall = wr0_stall - 1;
    if (wr1_stall > 0) wr1_stall = wr1_stall - 1;

    // Next outputs
    req_ready_q <= req_stall == 0 && chance(req_ready_pct);
    wr0_ready_q <= wr0_stall == 0 && chance(wr0_ready_pct);
    wr1_ready_q <= wr1_stall == 0 && chance(wr1_ready_pct);
    if (rsp_valid_q && !rsp_taken && rst_n) begin
      rsp_valid_q <= 1'b1;
    end else if (pending_release.size() > 0 && pending_release[0] <= cycle + 1 && rsp_stall == 0 &&
                 chance(rsp_offer_pct)) begin
      sector0 = random_sector();
      sector1 = random_sector();
      if (pending_mask[0][0] && source_index.exists(longint'(pending_addr0[0][34:0]))) begin
        sector0 = source_data[source_index[longint'(pending_addr0[0][34:0])]];
      end
      if (pending_mask[0][1] && source_index.exists(longint'(pending_addr1[0][34:0]))) begin
        sector1 = source_data[source_index[longint'(pending_addr1[0][34:0])]];
      end
      rsp_valid_q <= 1'b1;
      rsp_data_q <= {sector1, sector0};
    end else begin
      rsp_valid_q <= 1'b0;
      rsp_data_q <= {random_sector(), random_sector()};
    end
  end

endmodule
