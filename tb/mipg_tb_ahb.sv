`timescale 1ns/1ps

// AHB-Lite master for the testbench, with a model of the register file and the interrupt
module mipg_tb_ahb (
  input  wire        hclk,
  output logic       hresetn,
  output logic       hsel,
  output logic [7:0] haddr,
  output logic [1:0] htrans,
  output logic       hwrite,
  output logic [2:0] hsize,
  output logic [31:0] hwdata,
  output wire        hready,
  input  wire        hreadyout,
  input  wire        hresp,
  input  wire [31:0] hrdata,
  input  wire        irq
);

  localparam int QUEUE = 256;

  localparam logic [1:0] IDLE   = 2'd0;
  localparam logic [1:0] NONSEQ = 2'd2;
  localparam logic [1:0] SEQ    = 2'd3;

  localparam logic [31:0] ID_VALUE = 32'h4D49_5047;

  // Transfer queue
  bit          queue_other [0:QUEUE-1];
  logic [1:0]  queue_trans [0:QUEUE-1];
  bit          queue_write [0:QUEUE-1];
  logic [7:0]  queue_addr [0:QUEUE-1];
  logic [2:0]  queue_size [0:QUEUE-1];
  logic [31:0] queue_wdata [0:QUEUE-1];
  int          queue_wait [0:QUEUE-1];
  int          queue_reset_after [0:QUEUE-1];
  logic [31:0] result_data [0:QUEUE-1];
  bit          result_error [0:QUEUE-1];
  bit          result_aborted [0:QUEUE-1];
  realtime     result_address_time [0:QUEUE-1];
  int          pushed = 0;
  int          issued = 0;
  int          completed = 0;

  // Bus state
  bit          address_valid = 1'b0;
  int          address_id = 0;
  bit          data_valid = 1'b0;
  int          data_id = 0;
  int          data_cycles = 0;
  bit          other_phase = 1'b0;
  logic        other_ready = 1'b1;
  int          other_wait = 0;
  int          reset_left = 0;
  int          reset_request = 0;
  int          reset_high_cycles = 0;

  assign hready = other_phase ? other_ready : hreadyout;

  // Register model
  logic [31:0] shadow [0:63];
  bit          shadow_enable = 1'b0;
  bit          config_writable = 1'b1;
  bit          job_active = 1'b0;
  bit          done_possible = 1'b0;
  bit          decode_error_possible = 1'b0;
  int          enable_low_cycles = 0;
  int          done_clear_cycles = 0;
  int          lanes = 0;
  int          errors = 0;
  // Random address lines on idle cycles, off in the power runs
  int          idle_junk = 1;
  logic [63:0] random_state = 64'h1234_5678_9ABC_DEF1;

  initial begin
    hresetn = 1'b0;
    reset_left = 8;
    hsel = 1'b0;
    haddr = 8'h00;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = 32'h0;
    for (int i = 0; i < 64; i++) begin
      shadow[i] = 32'h0;
    end
  end

  function automatic logic [63:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic void seed(int value);
    random_state = 64'h1234_5678_9ABC_DEF1 ^ (64'(value) * 64'h9E37_79B9_7F4A_7C15);
    if (random_state == 0) begin
      random_state = 1;
    end
  endfunction

  function automatic void report(string message);
    errors = errors + 1;
    if (errors <= 20) begin
      $display("ERROR at %0.3f ns, AHB: %s", $realtime, message);
    end
  endfunction

  // Register map
  function automatic bit mapped(logic [7:0] address);
    return (address <= 8'h18) || (address >= 8'h20 && address <= 8'h5C);
  endfunction

  function automatic bit refused(logic [7:0] address, logic [2:0] size);
    return size != 3'd2 || address[1:0] != 2'b00 || !mapped(address);
  endfunction

  function automatic bit config_register(logic [7:0] address);
    return address == 8'h10 || (address >= 8'h20 && address <= 8'h5C);
  endfunction

  function automatic logic [31:0] write_mask(logic [7:0] address);
    if (address == 8'h10) begin
      return 32'h0000_FFFF;
    end
    if (address[2]) begin
      return 32'h0000_00FF;
    end
    return 32'hFFFF_FFE0;
  endfunction

  // Queue a transfer, whose result is found by its number
  function automatic int push(bit other, logic [1:0] trans, bit write, logic [7:0] address, logic [2:0] size,
                              logic [31:0] wdata, int wait_cycles, int reset_after);
    int id = pushed;
    int slot = id % QUEUE;
    if (pushed - completed >= QUEUE) begin
      report("transfer queue overflow");
    end
    queue_other[slot] = other;
    queue_trans[slot] = trans;
    queue_write[slot] = write;
    queue_addr[slot] = address;
    queue_size[slot] = size;
    queue_wdata[slot] = wdata;
    queue_wait[slot] = wait_cycles;
    queue_reset_after[slot] = reset_after;
    result_aborted[slot] = 1'b0;
    result_error[slot] = 1'b0;
    pushed = pushed + 1;
    return id;
  endfunction

  task automatic wait_for(int id);
    while (completed <= id) begin
      @(posedge hclk);
    end
  endtask

  task automatic write(logic [7:0] address, logic [31:0] data);
    int id = push(1'b0, NONSEQ, 1'b1, address, 3'd2, data, 0, 0);
    wait_for(id);
  endtask

  task automatic read(logic [7:0] address, output logic [31:0] data);
    int id = push(1'b0, NONSEQ, 1'b0, address, 3'd2, 32'h0, 0, 0);
    wait_for(id);
    data = result_data[id % QUEUE];
  endtask

  task automatic idle_cycles(int count);
    repeat (count) @(posedge hclk);
  endtask

  task automatic fabric_reset(int cycles);
    reset_request = cycles;
    while (reset_request != 0 || reset_left != 0) begin
      @(posedge hclk);
    end
  endtask

  // Read data against the model, with STATUS and IRQ_STATUS partly left to the test
  function automatic void check_read(logic [7:0] address, logic [31:0] data);
    case (address)
      8'h00: if (data !== 32'h0) report($sformatf("CTRL read %h, expected 0", data));
      8'h04: begin
        if ((data & ~32'h0000_0703) !== 32'h0) begin
          report($sformatf("STATUS read %h: unused bits set", data));
        end
        if (job_active && data[0] !== 1'b1) begin
          report($sformatf("STATUS read %h: BUSY 0 while the job is still writing", data));
        end
        if (job_active && !decode_error_possible && data[8] === 1'b1) begin
          report($sformatf("STATUS read %h: ERR_DECODE before the job finished", data));
        end
      end
      8'h08: begin
        if ((data & ~32'h1) !== 32'h0) begin
          report($sformatf("IRQ_STATUS read %h: unused bits set", data));
        end
        if (data[0] === 1'b1 && !done_possible) begin
          report($sformatf("IRQ_STATUS read %h: DONE before the job's last sector was accepted", data));
        end
      end
      8'h0C: if (data !== {31'h0, shadow_enable}) report($sformatf("IRQ_ENABLE read %h, expected %h", data, shadow_enable));
      8'h14: if (data !== ID_VALUE) report($sformatf("ID read %h, expected %h", data, ID_VALUE));
      8'h18: begin
        if ((data & ~32'hF) !== 32'h0 || (data[3:0] != 4'd4 && data[3:0] != 4'd8)) begin
          report($sformatf("PARAM read %h: LANES must be 4 or 8", data));
        end
        if (lanes != 0 && data[3:0] != 4'(lanes)) begin
          report($sformatf("PARAM read %h, earlier %0d", data, lanes));
        end
        lanes = int'(data[3:0]);
      end
      default: begin
        if (config_register(address) && data !== shadow[address >> 2]) begin
          report($sformatf("register %h read %h, expected %h", address, data, shadow[address >> 2]));
        end
      end
    endcase
  endfunction

  function automatic void written(logic [7:0] address, logic [31:0] data);
    if (address == 8'h0C) begin
      shadow_enable = data[0];
    end
    if (address == 8'h08 && data[0]) begin
      done_possible = 1'b0;
      done_clear_cycles = 0;
    end
    if (config_register(address) && config_writable) begin
      shadow[address >> 2] = data & write_mask(address);
    end
  endfunction

  // Fabric reset values
  function automatic void model_reset();
    for (int i = 0; i < 64; i++) begin
      shadow[i] = 32'h0;
    end
    shadow_enable = 1'b0;
    done_possible = 1'b0;
  endfunction

  // Drive the next address phase, or an idle cycle with random address lines
  task automatic present_next();
    if (issued < pushed) begin
      int slot = issued % QUEUE;
      address_valid = 1'b1;
      address_id = issued;
      issued = issued + 1;
      hsel <= !queue_other[slot];
      htrans <= queue_trans[slot];
      hwrite <= queue_write[slot];
      haddr <= queue_addr[slot];
      hsize <= queue_size[slot];
    end else begin
      logic [63:0] junk = next_random();
      address_valid = 1'b0;
      hsel <= idle_junk != 0 ? junk[0] : 1'b0;
      htrans <= IDLE;
      hwrite <= idle_junk != 0 ? junk[1] : 1'b0;
      haddr <= idle_junk != 0 ? junk[15:8] : 8'h00;
      hsize <= idle_junk != 0 ? junk[18:16] : 3'd2;
    end
  endtask

  function automatic void finish_transfer(int id, bit error, bit aborted);
    int slot = id % QUEUE;
    result_error[slot] = error;
    result_aborted[slot] = aborted;
    completed = id + 1;
  endfunction

  always @(posedge hclk) begin
    bit ready_now;
    bit in_reset;
    int reset_after;
    int slot;
    bit ours;
    bit error;

    ready_now = hready;
    in_reset = !hresetn;

    if (in_reset) begin
      // Transfers in flight are lost with the reset
      if (data_valid) begin
        finish_transfer(data_id, 1'b0, 1'b1);
      end
      if (address_valid) begin
        finish_transfer(address_id, 1'b0, 1'b1);
      end
      data_valid = 1'b0;
      address_valid = 1'b0;
      other_phase = 1'b0;
      other_ready = 1'b1;
      model_reset();
      reset_high_cycles = 0;
      hsel <= 1'b0;
      htrans <= IDLE;
      if (reset_left > 0) begin
        reset_left = reset_left - 1;
      end
      if (reset_left == 0) begin
        // The first transfer goes out with the release, so its address phase is the first edge after reset
        hresetn <= 1'b1;
        present_next();
      end
    end else begin
      reset_after = 0;
      if (reset_high_cycles < 1000) begin
        reset_high_cycles = reset_high_cycles + 1;
      end

      // Data phase
      if (data_valid) begin
        slot = data_id % QUEUE;
        ours = !queue_other[slot] && (queue_trans[slot] == NONSEQ || queue_trans[slot] == SEQ);
        error = ours && refused(queue_addr[slot], queue_size[slot]);
        if (ours && error) begin
          if (data_cycles == 0 && (hreadyout !== 1'b0 || hresp !== 1'b1)) begin
            report($sformatf("transfer %h: first ERROR cycle has hreadyout %b hresp %b", queue_addr[slot], hreadyout, hresp));
          end
          if (data_cycles >= 1 && (hreadyout !== 1'b1 || hresp !== 1'b1)) begin
            report($sformatf("transfer %h: second ERROR cycle has hreadyout %b hresp %b", queue_addr[slot], hreadyout, hresp));
          end
          if (data_cycles >= 1) begin
            ready_now = 1'b1;
          end
        end else if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
          report($sformatf("%s %s transfer %h size %0d: hreadyout %b hresp %b, expected OKAY with no wait",
                           queue_other[slot] ? "other slave's" : "our", queue_write[slot] ? "write" : "read",
                           queue_addr[slot], queue_size[slot], hreadyout, hresp));
          ready_now = 1'b1;
        end
        if (ready_now) begin
          if (ours && !error) begin
            if (queue_write[slot]) begin
              written(queue_addr[slot], queue_wdata[slot]);
            end else begin
              result_data[slot] = hrdata;
              if ($isunknown(hrdata)) begin
                report($sformatf("read of %h returned unknown bits %h", queue_addr[slot], hrdata));
              end
              check_read(queue_addr[slot], hrdata);
            end
          end
          reset_after = queue_reset_after[slot];
          finish_transfer(data_id, error, 1'b0);
          data_valid = 1'b0;
          other_phase = 1'b0;
        end else begin
          data_cycles = data_cycles + 1;
        end
      end else if (reset_high_cycles > 1 && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
        report($sformatf("no transfer in data phase, but hreadyout %b hresp %b", hreadyout, hresp));
      end

      // Address phase taken on this edge
      if (ready_now) begin
        if (address_valid) begin
          slot = address_id % QUEUE;
          data_valid = 1'b1;
          data_id = address_id;
          result_address_time[slot] = $realtime;
          data_cycles = 0;
          other_phase = queue_other[slot];
          other_wait = queue_wait[slot];
          if (queue_write[slot] && !queue_other[slot]) begin
            hwdata <= queue_wdata[slot];
          end else begin
            hwdata <= next_random();
          end
        end
        if (reset_after == 0 && reset_request != 0) begin
          reset_after = reset_request;
          reset_request = 0;
        end
        if (reset_after != 0) begin
          reset_left = reset_after;
          hresetn <= 1'b0;
          address_valid = 1'b0;
          hsel <= 1'b0;
          htrans <= IDLE;
        end else begin
          present_next();
        end
      end

      // The other slave inserts its wait states
      if (other_phase && other_wait > 0) begin
        other_ready = 1'b0;
        other_wait = other_wait - 1;
      end else begin
        other_ready = 1'b1;
      end

      // irq is DONE and DONE_EN from a register
      if (shadow_enable) begin
        enable_low_cycles = 0;
      end else if (enable_low_cycles < 1000) begin
        enable_low_cycles = enable_low_cycles + 1;
      end
      if (done_clear_cycles < 1000) begin
        done_clear_cycles = done_clear_cycles + 1;
      end
      if (reset_high_cycles > 2) begin
        if ($isunknown(irq)) begin
          report("irq unknown");
        end else if (irq && enable_low_cycles > 2) begin
          report("irq high while DONE_EN is 0");
        end else if (irq && !done_possible && done_clear_cycles > 2) begin
          report("irq high with no finished job");
        end
      end
    end
  end

endmodule
