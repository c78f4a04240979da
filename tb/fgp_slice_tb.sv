`timescale 1ns/1ps

module fgp_slice_tb;

  import fgp_pkg::*;

  localparam int MAX_TRANSFERS = 65536;
  localparam int MAX_LOADS = 8;
  localparam int LOAD_LENGTH = SLICE_PARAM_WORDS + LUMA_TPL_WORDS + 2 * CHROMA_TPL_WORDS;
  localparam int LATENCY_LIMIT = 14;
  localparam int QUIET_LIMIT = 20000;

  // streams and tables
  localparam int SR_IN = 0;
  localparam int FG_IN = 1;
  localparam int SR_OUT = 2;
  localparam int FG_OUT = 3;

  real period_ns = 1.0;
  logic clk_core = 1'b0;
  logic rst_n = 1'b0;
  logic [1:0] slice_id = '0;
  int unsigned cycle = 0;

  logic sr_in_valid = 1'b0;
  wire sr_in_ready;
  logic sr_in_head = 1'b0;
  logic sr_in_last = 1'b0;
  logic [31:0] sr_in_data = '0;
  wire sr_out_valid;
  logic sr_out_ready = 1'b0;
  wire sr_out_head;
  wire sr_out_last;
  wire [31:0] sr_out_data;
  logic fg_in_valid = 1'b0;
  wire fg_in_ready;
  logic fg_in_head = 1'b0;
  logic fg_in_last = 1'b0;
  logic [31:0] fg_in_data = '0;
  wire fg_out_valid;
  logic fg_out_ready = 1'b0;
  wire fg_out_head;
  wire fg_out_last;
  wire [31:0] fg_out_data;
  wire bc_req;
  logic bc_valid = 1'b0;
  logic [1:0] bc_sel = '0;
  logic [8:0] bc_addr = '0;
  logic [127:0] bc_data = '0;
  logic bc_last = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  fgp_slice dut (
    .clk_core     (clk_core),
    .rst_n        (rst_n),
    .slice_id     (slice_id),
    .sr_in_valid  (sr_in_valid),
    .sr_in_ready  (sr_in_ready),
    .sr_in_head   (sr_in_head),
    .sr_in_last   (sr_in_last),
    .sr_in_data   (sr_in_data),
    .sr_out_valid (sr_out_valid),
    .sr_out_ready (sr_out_ready),
    .sr_out_head  (sr_out_head),
    .sr_out_last  (sr_out_last),
    .sr_out_data  (sr_out_data),
    .fg_in_valid  (fg_in_valid),
    .fg_in_ready  (fg_in_ready),
    .fg_in_head   (fg_in_head),
    .fg_in_last   (fg_in_last),
    .fg_in_data   (fg_in_data),
    .fg_out_valid (fg_out_valid),
    .fg_out_ready (fg_out_ready),
    .fg_out_head  (fg_out_head),
    .fg_out_last  (fg_out_last),
    .fg_out_data  (fg_out_data),
    .bc_req       (bc_req),
    .bc_valid     (bc_valid),
    .bc_sel       (bc_sel),
    .bc_addr      (bc_addr),
    .bc_data      (bc_data),
    .bc_last      (bc_last),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // run options and verdict
  string case_name = "";
  int stall_percent = 0;
  int gap_percent = 0;
  bit reset_in_traffic = 1'b0;
  bit [31:0] random_state = 32'h2468_ACE1;
  int errors = 0;
  bit finished = 1'b0;

  // case files
  logic [31:0] meta [0:15];
  logic [140:0] bc_mem [0:MAX_LOADS*LOAD_LENGTH];
  logic [35:0] sr_in_mem [0:MAX_TRANSFERS-1];
  logic [35:0] fg_in_mem [0:MAX_TRANSFERS-1];
  logic [35:0] sr_out_mem [0:MAX_TRANSFERS-1];
  logic [35:0] fg_out_mem [0:MAX_TRANSFERS-1];
  int count [4];
  int loads = 0;

  // producers, loader and scoreboard
  bit running = 1'b0;
  int next_in [2];
  bit in_valid [2];
  bit in_fire [2];
  int received [2];
  int load_done = 0;
  int load_sent = 0;
  bit load_active = 1'b0;
  bit request_seen_low = 1'b1;
  int last_load_cycle = -1;
  int load_rows_left = 0;
  int frame_rows [MAX_LOADS];
  int bandless_loads = 0;
  int rows_taken = 0;
  int last_progress = 0;
  int deadline = 0;

  // grain latency
  int taken_cycle [$];
  int stall_cycle = -1000;
  int latency = -1;
  int clean_samples = 0;

  // admission of the rows that follow each other in the slice's bands
  int previous_row = -1;
  int previous_slot = -1;
  int head_cycle = -1;
  bit prompt_row = 1'b0;
  bit first_sample = 1'b0;
  int last_sample_cycle = -1;
  int prompt_rows = 0;

  // output hold and reset window
  logic [33:0] sr_held = '0;
  logic [33:0] fg_held = '0;
  bit sr_waiting = 1'b0;
  bit fg_waiting = 1'b0;
  int quiet_from = -1;
  int quiet_to = -1;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever begin
      #(period_ns * 0.5);
      cycle = cycle + 1;
      clk_core = 1'b1;
      #(period_ns * 0.5);
      clk_core = 1'b0;
    end
  end

  // helpers

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(input int percent);
    return (next_random() % 100) < percent;
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= 25) $display("BENCH FAIL: %s (cycle %0d)", message, cycle);
    if (errors == 25) $display("further failures are counted only");
  endfunction

  function automatic void finish_run();
    if (finished) return;
    finished = 1'b1;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d failures in case %s", errors, case_name);
    $finish;
  endfunction

  function automatic void fatal(input string message);
    fail(message);
    finish_run();
  endfunction

  function automatic logic [35:0] transfer_of(input int table_id, input int index);
    case (table_id)
      SR_IN: return sr_in_mem[index];
      FG_IN: return fg_in_mem[index];
      SR_OUT: return sr_out_mem[index];
      default: return fg_out_mem[index];
    endcase
  endfunction

  task automatic read_transfers(input int table_id, input string file);
    int total;
    total = count[table_id];
    if (total == 0) return;
    if (total > MAX_TRANSFERS - 1) fatal($sformatf("%s is too large for the bench", file));
    case (table_id)
      SR_IN: begin
        sr_in_mem[total - 1] = '1;
        sr_in_mem[total] = '1;
        $readmemh(file, sr_in_mem);
        if (sr_in_mem[total - 1][35] || !sr_in_mem[total][35]) fatal($sformatf("%s does not hold %0d transfers", file, total));
      end
      FG_IN: begin
        fg_in_mem[total - 1] = '1;
        fg_in_mem[total] = '1;
        $readmemh(file, fg_in_mem);
        if (fg_in_mem[total - 1][35] || !fg_in_mem[total][35]) fatal($sformatf("%s does not hold %0d transfers", file, total));
      end
      SR_OUT: begin
        sr_out_mem[total - 1] = '1;
        sr_out_mem[total] = '1;
        $readmemh(file, sr_out_mem);
        if (sr_out_mem[total - 1][35] || !sr_out_mem[total][35]) fatal($sformatf("%s does not hold %0d transfers", file, total));
      end
      default: begin
        fg_out_mem[total - 1] = '1;
        fg_out_mem[total] = '1;
        $readmemh(file, fg_out_mem);
        if (fg_out_mem[total - 1][35] || !fg_out_mem[total][35]) fatal($sformatf("%s does not hold %0d transfers", file, total));
      end
    endcase
  endtask

  task automatic load_case(input string name);
    string folder;
    int transfers;
    folder = {"tests/cases/", name, "/"};
    for (int i = 0; i < 16; i++) meta[i] = 32'hDEAD_BEEF;
    $readmemh({folder, "meta.hex"}, meta);
    if (meta[0] == 32'hDEAD_BEEF || meta[6] == 32'hDEAD_BEEF) fatal($sformatf("%smeta.hex is missing or short", folder));
    transfers = int'(meta[0]);
    loads = int'(meta[6]);
    if (loads < 1 || loads > MAX_LOADS || transfers != loads * LOAD_LENGTH)
      fatal($sformatf("case %s: %0d broadcast transfers for %0d loads of %0d", name, transfers, loads, LOAD_LENGTH));
    count[SR_IN] = int'(meta[1]);
    count[FG_IN] = int'(meta[2]);
    count[SR_OUT] = int'(meta[3]);
    count[FG_OUT] = int'(meta[4]);
    slice_id = meta[5][1:0];
    bc_mem[transfers - 1] = '1;
    bc_mem[transfers] = '1;
    $readmemh({folder, "bc.hex"}, bc_mem);
    if (bc_mem[transfers - 1][140] || !bc_mem[transfers][140]) fatal($sformatf("%sbc.hex does not hold %0d transfers", folder, transfers));
    for (int i = 0; i < transfers; i++)
      if (bc_mem[i][139] != (i % LOAD_LENGTH == LOAD_LENGTH - 1)) fatal($sformatf("case %s: bc_last of transfer %0d is %0d", name, i, bc_mem[i][139]));
    read_transfers(SR_IN, {folder, "sr_in.hex"});
    read_transfers(FG_IN, {folder, "fg_in.hex"});
    read_transfers(SR_OUT, {folder, "sr_out_exp.hex"});
    read_transfers(FG_OUT, {folder, "fg_out_exp.hex"});
    split_frames();
  endtask

  function automatic int slot_of_load(input int load);
    return int'(bc_mem[load * LOAD_LENGTH][2:0]);
  endfunction

  // final rows of each load: the slot of a row header against the slot of each load's parameter block
  function automatic void split_frames();
    int load;
    int slot;
    logic [35:0] word;
    for (int f = 0; f < MAX_LOADS; f++) frame_rows[f] = 0;
    load = 0;
    for (int i = 0; i < count[FG_IN]; i++) begin
      word = fg_in_mem[i];
      if (word[33]) begin
        slot = int'(word[2:0]);
        while (load < loads - 1 && slot != slot_of_load(load)) load++;
        if (slot != slot_of_load(load)) fatal($sformatf("case %s: a final row of slot %0d follows no load of that slot", case_name, slot));
        frame_rows[load]++;
      end
    end
  endfunction

  // cycle work: drive 0.2 of a period after each edge, sample 0.1 before the next

  always @(posedge clk_core) begin
    #(period_ns * 0.2);
    drive_inputs();
    #(period_ns * 0.7);
    sample_outputs();
  end

  function automatic void drive_input(input int st);
    logic [35:0] word;
    if (in_fire[st]) begin
      in_fire[st] = 1'b0;
      in_valid[st] = 1'b0;
      next_in[st]++;
    end
    if (!in_valid[st] && running && next_in[st] < count[st] && !(gap_percent != 0 && chance(gap_percent))) in_valid[st] = 1'b1;
    word = in_valid[st] ? transfer_of(st, next_in[st]) : '0;
    if (st == SR_IN) begin
      sr_in_valid = in_valid[st];
      sr_in_head = word[33];
      sr_in_last = word[32];
      sr_in_data = word[31:0];
    end else begin
      fg_in_valid = in_valid[st];
      fg_in_head = word[33];
      fg_in_last = word[32];
      fg_in_data = word[31:0];
    end
  endfunction

  function automatic void drive_inputs();
    logic [140:0] transfer;
    drive_input(SR_IN);
    drive_input(FG_IN);
    // stalls come in bursts, so that calm stretches still show the pipeline latency
    sr_out_ready = stall_percent == 0 || cycle % 512 < 256 || !chance(stall_percent);
    fg_out_ready = stall_percent == 0 || cycle % 512 < 256 || !chance(stall_percent);

    // broadcast: a load of 827 transfers, one a cycle, once bc_req asks for it
    bc_valid = 1'b0;
    bc_last = 1'b0;
    if (running && !load_active && load_done < loads && bc_req && request_seen_low) begin
      load_active = 1'b1;
      load_sent = 0;
    end
    if (load_active) begin
      transfer = bc_mem[load_done * LOAD_LENGTH + load_sent];
      bc_valid = 1'b1;
      bc_last = transfer[139];
      bc_sel = transfer[138:137];
      bc_addr = transfer[136:128];
      bc_data = transfer[127:0];
      load_sent++;
      if (load_sent == LOAD_LENGTH) begin
        load_active = 1'b0;
        load_done++;
        last_load_cycle = cycle;
        request_seen_low = 1'b0;
        load_rows_left = frame_rows[load_done - 1];
        if (frame_rows[load_done - 1] == 0) bandless_loads++;
      end
    end
  endfunction

  function automatic void sample_outputs();
    logic [33:0] got;
    logic [35:0] expected;
    int taken;
    in_fire[SR_IN] = in_valid[SR_IN] && sr_in_valid && sr_in_ready;
    in_fire[FG_IN] = in_valid[FG_IN] && fg_in_valid && fg_in_ready;

    // no port takes or offers a transfer while the slice is in reset
    if (int'(cycle) >= quiet_from && int'(cycle) <= quiet_to && (sr_in_ready || fg_in_ready || sr_out_valid || fg_out_valid))
      fail($sformatf("in reset: sr_in_ready %0d fg_in_ready %0d sr_out_valid %0d fg_out_valid %0d, all must be low",
                     sr_in_ready, fg_in_ready, sr_out_valid, fg_out_valid));
    if (!running) return;
    if (in_fire[SR_IN] || in_fire[FG_IN]) last_progress = cycle;
    if (!fg_out_ready) stall_cycle = cycle;

    // fg_in stays closed from reset, through each load and through a frame in which the slice has no band
    if (fg_in_ready && load_done == 0)
      fail("fg_in_ready is high before the first load ended");
    else if (fg_in_ready && load_active)
      fail($sformatf("fg_in_ready is high during load %0d", load_done + 1));
    else if (fg_in_ready && frame_rows[load_done - 1] == 0)
      fail($sformatf("fg_in_ready is high %0d cycles after load %0d ended, a frame in which slice %0d has no band",
                     cycle - last_load_cycle, load_done, slice_id));

    // final rows taken, for the grain latency and the end of each frame
    if (in_fire[FG_IN]) begin
      if (fg_in_head && load_done > 0 && int'(fg_in_data[2:0]) != slot_of_load(load_done - 1))
        fail($sformatf("fg_in took the header of row %0d of slot %0d while the frame of slot %0d is loaded",
                       fg_in_data[15:3], fg_in_data[2:0], slot_of_load(load_done - 1)));
      if (!fg_in_head) taken_cycle.push_back(cycle);
      if (fg_in_head) begin
        rows_taken++;
        if (load_rows_left > 0) load_rows_left--;
      end
      check_admission();
    end

    // bc_req falls the cycle after bc_last reaches the port register, and a slice with rows keeps it low until they are in
    if (!bc_req) request_seen_low = 1'b1;
    if (last_load_cycle >= 0 && int'(cycle) >= last_load_cycle + 2 && frame_rows[load_done - 1] != 0 && (load_rows_left > 0 || int'(cycle) <= last_load_cycle + 2) && bc_req)
      fail($sformatf("bc_req is high %0d cycles after load %0d ended, with %0d of its final rows not yet taken", cycle - last_load_cycle, load_done, load_rows_left));

    // a slice with no band in the frame asks for the next one right after the load
    if (last_load_cycle >= 0 && frame_rows[load_done - 1] == 0) begin
      if (int'(cycle) == last_load_cycle + 2 && bc_req)
        fail($sformatf("bc_req did not fall after load %0d ended", load_done));
      if (int'(cycle) == last_load_cycle + 3 && !bc_req)
        fail($sformatf("bc_req is low 3 cycles after load %0d ended, a frame in which slice %0d has no band", load_done, slice_id));
    end

    // super-resolution output
    if (sr_out_valid && sr_out_ready) begin
      got = {sr_out_head, sr_out_last, sr_out_data};
      last_progress = cycle;
      if (received[0] >= count[SR_OUT]) fail($sformatf("sr_out transfer %0d is beyond the %0d expected", received[0], count[SR_OUT]));
      else begin
        expected = sr_out_mem[received[0]];
        if (got != expected[33:0])
          fail($sformatf("sr_out transfer %0d is head %0d last %0d data %h, the model gives head %0d last %0d data %h", received[0],
                         got[33], got[32], got[31:0], expected[33], expected[32], expected[31:0]));
      end
      received[0]++;
    end

    // grain output and its latency
    if (fg_out_valid && fg_out_ready) begin
      got = {fg_out_head, fg_out_last, fg_out_data};
      last_progress = cycle;
      if (received[1] >= count[FG_OUT]) fail($sformatf("fg_out transfer %0d is beyond the %0d expected", received[1], count[FG_OUT]));
      else begin
        expected = fg_out_mem[received[1]];
        if (got != expected[33:0])
          fail($sformatf("fg_out transfer %0d is head %0d last %0d data %h, the model gives head %0d last %0d data %h", received[1],
                         got[33], got[32], got[31:0], expected[33], expected[32], expected[31:0]));
      end
      received[1]++;
      if (!fg_out_head) begin
        if (taken_cycle.size() == 0) fail("fg_out sent a sample before fg_in took one");
        else begin
          taken = taken_cycle.pop_front();
          check_latency(int'(cycle) - taken, stall_cycle < taken - LATENCY_LIMIT - 2);
        end
      end
    end

    // outputs hold a transfer that was not taken
    if (!(int'(cycle) >= quiet_from && int'(cycle) <= quiet_to + 1)) begin
      if (sr_waiting && (!sr_out_valid || sr_held != {sr_out_head, sr_out_last, sr_out_data})) fail("sr_out dropped or changed a transfer that was not taken");
      if (fg_waiting && (!fg_out_valid || fg_held != {fg_out_head, fg_out_last, fg_out_data})) fail("fg_out dropped or changed a transfer that was not taken");
    end
    sr_waiting = sr_out_valid && !sr_out_ready;
    fg_waiting = fg_out_valid && !fg_out_ready;
    sr_held = {sr_out_head, sr_out_last, sr_out_data};
    fg_held = {fg_out_head, fg_out_last, fg_out_data};

    if (int'(cycle) - last_progress > QUIET_LIMIT)
      fatal($sformatf("no transfer for %0d cycles (sr_out %0d of %0d, fg_out %0d of %0d, %0d of %0d loads)", QUIET_LIMIT,
                      received[0], count[SR_OUT], received[1], count[FG_OUT], load_done, loads));
    if (int'(cycle) > deadline) fatal($sformatf("watchdog: case %s did not finish by cycle %0d", case_name, deadline));
  endfunction

  // with fg_in_valid and fg_out_ready held high, a row that follows the previous row in the slice's
  // bands has its first sample taken one idle cycle after its header, and the rest back to back
  function automatic void check_admission();
    int row;
    int slot;
    int expected;
    if (fg_in_head) begin
      row = int'(fg_in_data[15:3]);
      slot = int'(fg_in_data[2:0]);
      expected = previous_row % 32 == 31 ? previous_row + 97 : previous_row + 1;
      prompt_row = gap_percent == 0 && stall_percent == 0 && slot == previous_slot && previous_row >= 0 && row == expected;
      if (prompt_row) prompt_rows++;
      previous_row = row;
      previous_slot = slot;
      head_cycle = cycle;
      first_sample = 1'b1;
    end else begin
      if (prompt_row && first_sample && int'(cycle) != head_cycle + 2)
        fail($sformatf("row %0d follows the row before it in the bands, but its first sample was taken %0d cycles after its header, not 2",
                       previous_row, int'(cycle) - head_cycle));
      else if (prompt_row && !first_sample && int'(cycle) != last_sample_cycle + 1)
        fail($sformatf("row %0d: fg_in_ready dropped for %0d cycles within the row", previous_row, int'(cycle) - last_sample_cycle - 1));
      first_sample = 1'b0;
      last_sample_cycle = cycle;
    end
  endfunction

  // every sample takes the same number of cycles, at most 14, whenever fg_out_ready stayed high
  function automatic void check_latency(input int cycles, input bit clean);
    if (clean) begin
      clean_samples++;
      if (latency < 0) begin
        latency = cycles;
        if (cycles > LATENCY_LIMIT) fail($sformatf("grain latency is %0d cycles, over %0d", cycles, LATENCY_LIMIT));
      end else if (cycles != latency) begin
        fail($sformatf("grain latency of sample %0d is %0d cycles, earlier samples took %0d", received[1] - 1, cycles, latency));
      end
    end else if (latency >= 0 && cycles < latency) begin
      fail($sformatf("a sample left fg_out after %0d cycles, faster than the %0d of the pipeline", cycles, latency));
    end
  endfunction

  // phases

  task automatic restart();
    running = 1'b0;
    for (int st = 0; st < 2; st++) begin
      next_in[st] = 0;
      in_valid[st] = 1'b0;
      in_fire[st] = 1'b0;
      received[st] = 0;
    end
    load_done = 0;
    load_sent = 0;
    load_active = 1'b0;
    request_seen_low = 1'b1;
    last_load_cycle = -1;
    load_rows_left = 0;
    rows_taken = 0;
    taken_cycle.delete();
    previous_row = -1;
    previous_slot = -1;
    prompt_row = 1'b0;
    sr_waiting = 1'b0;
    fg_waiting = 1'b0;
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk_core);
    #(period_ns * 0.2);
  endtask

  initial begin
    int seed;
    int fall;
    for (int t = 0; t < 4; t++) count[t] = 0;
    restart();
    if (!$value$plusargs("case=%s", case_name)) fatal("no case given (+case=NAME)");
    if ($value$plusargs("stall=%d", stall_percent)) gap_percent = stall_percent / 2;
    if ($value$plusargs("seed=%d", seed)) random_state = 32'h9E37_79B9 ^ seed;
    reset_in_traffic = $test$plusargs("reset");
    load_case(case_name);
    $display("case %s: slice %0d, %0d loads, %0d sr_in and %0d fg_in transfers", case_name, slice_id, loads, count[SR_IN], count[FG_IN]);
    deadline = 2000 + 2 * loads * LOAD_LENGTH + 4 * (count[SR_IN] + count[FG_IN] + count[SR_OUT] + count[FG_OUT]);
    if (stall_percent != 0) deadline = 3 * deadline;
    if (reset_in_traffic) deadline = 2 * deadline;

    // reset, then bc_req asks for a frame
    wait_cycles(10);
    rst_n = 1'b1;
    wait_cycles(3);
    if (!bc_req) fail("bc_req is low after reset; a slice without a frame asks for one");
    last_progress = cycle;
    running = 1'b1;

    // a synchronous reset in mid-traffic, then the whole case again
    if (reset_in_traffic) begin
      while (received[1] < count[FG_OUT] / 3) wait_cycles(1);
      $display("slice reset at cycle %0d with %0d fg_out transfers out", cycle, received[1]);
      fall = cycle;
      rst_n = 1'b0;
      quiet_from = fall + 1;
      quiet_to = 32'h7FFF_FFFF;
      wait_cycles(1);
      restart();
      wait_cycles(6);
      rst_n = 1'b1;
      quiet_to = cycle;
      wait_cycles(1);
      if (!bc_req) fail("bc_req is low the cycle after reset ended");
      latency = -1;
      last_progress = cycle;
      running = 1'b1;
    end

    while (received[0] < count[SR_OUT] || received[1] < count[FG_OUT]) wait_cycles(1);
    wait_cycles(40);
    if (next_in[SR_IN] != count[SR_IN] || next_in[FG_IN] != count[FG_IN]) fail("outputs are complete but inputs were left over");
    if (load_done != loads) fail($sformatf("only %0d of %0d loads were asked for", load_done, loads));
    if (!bc_req) fail("bc_req is low after the slice finished its last band");
    if (count[FG_OUT] != 0 && latency < 0) fail("no sample gave a grain latency with fg_out_ready high");
    $display("sr_out %0d and fg_out %0d transfers checked, grain latency %0d cycles over %0d samples, %0d rows admitted in band order, %0d loads without a band",
             received[0], received[1], latency, clean_samples, prompt_rows, bandless_loads);
    finish_run();
  end

endmodule
