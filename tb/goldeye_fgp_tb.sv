`timescale 1ns/1ps

module goldeye_fgp_tb;

  import fgp_pkg::*;

  localparam int MAX_BEATS = 65536;
  localparam int MAX_WRITES = 8192;
  localparam int MAX_ROWS = 16384;
  localparam int MAX_LINES = 8192;
  localparam int AXI_LIMIT = 4000;
  localparam int QUIET_LIMIT = 60000;
  localparam int TEMPLATE_CYCLES = 44000;
  localparam int GOAL_MSPS = 3800;
  localparam int RELEASE_STEP = 64;
  localparam int EDGE_STEPS = 10;
  localparam int SETTLE_LIMIT = 400;
  localparam int RESET_ROWS = 100;
  localparam int LEAD = 3320;
  localparam int LARGEST_LEAD = 32767;
  localparam int SERIAL_MSPS = 1000;
  localparam int LEFTOVER_GAP = 64;
  localparam int HOLD_LIMIT = 2000;
  localparam int HELD_ROWS = 24;
  localparam int FAR_BASE_REACH = 100;
  localparam real DECODER_PERIOD = 1.25;

  // stream and table numbers
  localparam int CDEF = 0;
  localparam int FIN = 1;
  localparam int UP = 2;
  localparam int FG = 3;

  // the two counts of a core
  localparam int CDEF_COUNT = 0;
  localparam int FINAL_COUNT = 1;

  // AXI responses as the bench reports them
  localparam int OKAY = 0;
  localparam int SLVERR = 2;
  localparam int LOST = -1;

  // watermark release modes
  localparam int RELEASED = 0;
  localparam int PACED = 1;
  localparam int EDGE = 2;
  localparam int LATE = 3;

  // reset variants
  localparam int CORE_RESET = 1;
  localparam int CTRL_RESET = 2;

  // clocks and resets
  real period_ns = 1.0;
  logic clk_core = 1'b0;
  logic ctrl_clk_en = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ctrl_n = 1'b0;
  int unsigned cycle = 0;

  // row streams
  logic cdef_valid = 1'b0;
  wire cdef_ready;
  logic [127:0] cdef_data = '0;
  logic [17:0] cdef_user = '0;
  logic cdef_last = 1'b0;
  logic fin_valid = 1'b0;
  wire fin_ready;
  logic [127:0] fin_data = '0;
  logic [15:0] fin_user = '0;
  logic fin_last = 1'b0;
  wire up_valid;
  logic up_ready = 1'b0;
  wire [127:0] up_data;
  wire [17:0] up_user;
  wire up_last;
  wire fg_valid;
  logic fg_ready = 1'b0;
  wire [127:0] fg_data;
  wire [15:0] fg_user;
  wire fg_last;

  // register port
  logic axil_awvalid = 1'b0;
  wire axil_awready;
  logic [15:0] axil_awaddr = '0;
  logic axil_wvalid = 1'b0;
  wire axil_wready;
  logic [31:0] axil_wdata = '0;
  logic [3:0] axil_wstrb = '0;
  wire axil_bvalid;
  logic axil_bready = 1'b0;
  wire [1:0] axil_bresp;
  logic axil_arvalid = 1'b0;
  wire axil_arready;
  logic [15:0] axil_araddr = '0;
  wire axil_rvalid;
  logic axil_rready = 1'b0;
  wire [31:0] axil_rdata;
  wire [1:0] axil_rresp;
  wire irq;

  // watermarks and scan
  logic [63:0] wm_core_gray = '0;
  logic [63:0] wm_final_gray = '0;
  wire [63:0] wm_up_gray;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [35:0] scan_in = '0;
  wire [35:0] scan_out;

  goldeye_fgp dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .rst_ctrl_n   (rst_ctrl_n),
    .ctrl_clk_en  (ctrl_clk_en),
    .cdef_valid   (cdef_valid),
    .cdef_ready   (cdef_ready),
    .cdef_data    (cdef_data),
    .cdef_user    (cdef_user),
    .cdef_last    (cdef_last),
    .fin_valid    (fin_valid),
    .fin_ready    (fin_ready),
    .fin_data     (fin_data),
    .fin_user     (fin_user),
    .fin_last     (fin_last),
    .up_valid     (up_valid),
    .up_ready     (up_ready),
    .up_data      (up_data),
    .up_user      (up_user),
    .up_last      (up_last),
    .fg_valid     (fg_valid),
    .fg_ready     (fg_ready),
    .fg_data      (fg_data),
    .fg_user      (fg_user),
    .fg_last      (fg_last),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_awaddr  (axil_awaddr),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_araddr  (axil_araddr),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .irq          (irq),
    .wm_core_gray (wm_core_gray),
    .wm_final_gray(wm_final_gray),
    .wm_up_gray   (wm_up_gray),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // run options
  string test_name = "";
  string case_list = "";
  string case_name = "";
  string directed_list = "";
  int wm_mode = RELEASED;
  int stall_percent = 0;
  int gap_percent = 0;
  bit serial_final = 1'b0;
  bit sorted_cdef = 1'b0;
  bit check_paced_rate = 1'b0;
  bit print_figures = 1'b0;
  bit check_irq_bits = 1'b1;
  int reset_kind = 0;
  bit [31:0] random_state = 32'h1234_5678;

  // verdict
  int errors = 0;
  bit finished = 1'b0;

  // case files
  logic [31:0] meta [0:31];
  logic [48:0] axil_mem [0:MAX_WRITES-1];
  logic [147:0] cdef_mem [0:MAX_BEATS-1];
  logic [147:0] fin_mem [0:MAX_BEATS-1];
  logic [147:0] up_mem [0:MAX_BEATS-1];
  logic [147:0] fg_mem [0:MAX_BEATS-1];
  int beat_count [4];
  int write_count = 0;

  // rows of the four tables; beat_order lists each row's beats together
  int beat_order [4][MAX_BEATS];
  int row_count [4];
  int row_first [4][MAX_ROWS];
  int row_beats [4][MAX_ROWS];
  int row_tag [4][MAX_ROWS];
  int row_slot [4][MAX_ROWS];
  int row_plane [4][MAX_ROWS];
  int row_line [4][MAX_ROWS];
  int row_need [4][MAX_ROWS];
  int row_slice [4][MAX_ROWS];
  int row_samples [4][MAX_ROWS];

  // frames by slot, as the case's parameter sets and commits give them
  logic [7:0] shadow [8][256];
  bit slot_used [8];
  bit slot_has_cdef [8];
  bit slot_has_fin [8];
  bit slot_superres [8];
  int slot_frame_width [8];
  int slot_width [8];
  int slot_height [8];
  int slot_core [8];
  int slot_base [2][8];
  int decode_order [$];
  int core_start [2][4];
  int core_final [2][4];
  bit core_used [4];
  bit [7:0] case_slots = '0;

  // producers: lane 4*stream+slice holds row numbers in sending order
  int lane_rows [8][$];
  bit row_sent [2][MAX_ROWS];
  int lane_beat [8];
  int next_lane [2];
  bit stream_go [2];
  bit stream_valid [2];
  bit stream_fire [2];
  int stream_lane [2];
  int stream_index [2];
  bit slot_open [2][8];
  bit lane_leftover [8];
  int leftover_gap = 0;
  int leftover_taken_at [2];
  int leftover_total = 0;
  int release_cycle = 0;
  int queued_fin [$];
  int taken [2];
  int taken_slot [2][8];
  int taken_at_leftover [2][8];
  int last_input_cycle = 0;
  int writes_done = 0;
  int shown_index [8];
  int shown_beats_left [8];
  int shown_done = 0;
  int shown_count = 0;

  // scoreboard
  int expect_up [int][$];
  int expect_fg [int][$];
  int row_progress [4][MAX_ROWS];
  int received [4];
  int frame_first [4][8];
  int band_first [4];
  int band_last [4];
  int frame_last [4][8];
  bit line_done [8][3][MAX_LINES];
  int next_line [8][3];
  int rows_out [8];
  bit slot_discarding [8];
  bit slot_undefined [8];
  int closed_end [4];
  int stray_beats [int];

  // watermarks
  int wm_current [2][4];
  int wm_target [2][4];
  int allowed [4];
  int allowed_base [4];
  int wm_judged_from [4];
  int wm_count [4];
  logic [15:0] wm_seen [4];
  int wm_changed_at [4];
  bit wm_rate_failed [4];
  bit wm_fresh = 1'b0;
  bit wm_hold = 1'b1;
  bit up_hold = 1'b0;
  bit fg_hold = 1'b0;

  // monitors
  bit monitor_on = 1'b0;
  bit case_busy = 1'b0;
  int last_progress = 0;
  int deadline = 0;
  logic [38:0] axi_seen = '0;
  bit axi_seen_valid = 1'b0;
  logic [146:0] up_held = '0;
  logic [146:0] fg_held = '0;
  bit up_waiting = 1'b0;
  bit fg_waiting = 1'b0;
  int core_quiet_from = -1;
  int core_quiet_to = -1;
  int core_span_from = -1;
  int core_span_to = -1;
  logic [63:0] wm_steady = '0;
  int ctrl_quiet_from = -1;
  int ctrl_quiet_to = -1;
  bit ctrl_reset_seen = 1'b0;

  // clock, control clock enable and cycle count

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever begin
      #(period_ns * 0.5);
      cycle = cycle + 1;
      clk_core = 1'b1;
      #(period_ns * 0.25);
      ctrl_clk_en = cycle[0];
      #(period_ns * 0.25);
      clk_core = 1'b0;
    end
  end

  // decoder clock: each of a core's two row counts moves one step a decoder cycle toward its target

  initial begin
    for (int c = 0; c < 2; c++) begin
      for (int k = 0; k < 4; k++) begin
        wm_current[c][k] = 0;
        wm_target[c][k] = 0;
      end
    end
    #0.37;
    forever begin
      #(DECODER_PERIOD);
      for (int k = 0; k < 4; k++) begin
        for (int c = 0; c < 2; c++) if (wm_current[c][k] < wm_target[c][k]) wm_current[c][k] = wm_current[c][k] + 1;
        wm_core_gray[16*k +: 16] = to_gray(wm_current[CDEF_COUNT][k][15:0]);
        wm_final_gray[16*k +: 16] = to_gray(wm_current[FINAL_COUNT][k][15:0]);
      end
    end
  end

  // helpers

  function automatic logic [15:0] to_gray(input logic [15:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [15:0] from_gray(input logic [15:0] gray);
    logic [15:0] value;
    value[15] = gray[15];
    for (int i = 14; i >= 0; i--) value[i] = value[i+1] ^ gray[i];
    return value;
  endfunction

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
    if (finished) return;
    errors++;
    if (errors <= 25) $display("BENCH FAIL: %s (cycle %0d)", message, cycle);
    if (errors == 25) $display("further failures are counted only");
  endfunction

  function automatic void finish_run();
    if (finished) return;
    finished = 1'b1;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d failures in test %s", errors, test_name);
    $finish;
  endfunction

  function automatic void fatal(input string message);
    fail(message);
    finish_run();
  endfunction

  function automatic string plane_name(input int plane);
    return plane == 0 ? "Y" : plane == 1 ? "Cb" : "Cr";
  endfunction

  function automatic string row_label(input int table_id, input int row);
    if (table_id == CDEF || table_id == UP)
      return $sformatf("slot %0d %s row %0d", row_slot[table_id][row], plane_name(row_plane[table_id][row]), row_line[table_id][row]);
    return $sformatf("slot %0d final row %0d", row_slot[table_id][row], row_line[table_id][row]);
  endfunction

  function automatic logic [147:0] beat_of(input int table_id, input int index);
    case (table_id)
      CDEF: return cdef_mem[index];
      FIN: return fin_mem[index];
      UP: return up_mem[index];
      default: return fg_mem[index];
    endcase
  endfunction

  function automatic int tag_of(input int table_id, input logic [147:0] beat);
    if (table_id == CDEF || table_id == UP) return int'(beat[145:128]);
    return int'(beat[143:128]);
  endfunction

  function automatic int high_water(input int a, input int b);
    return a > b ? a : b;
  endfunction

  function automatic int count_of(input int table_id);
    return table_id == CDEF || table_id == UP ? CDEF_COUNT : FINAL_COUNT;
  endfunction

  // timing points: drive 0.2 of a period after an edge, sample 0.1 before the next

  task automatic core_drive();
    @(posedge clk_core);
    #(period_ns * 0.2);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
    #(period_ns * 0.6);
  endtask

  task automatic ctrl_drive();
    do @(posedge clk_core); while (cycle[0]);
    #(period_ns * 0.2);
  endtask

  task automatic ctrl_sample();
    do @(posedge clk_core); while (!cycle[0]);
    #(period_ns * 0.9);
  endtask

  // case files

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    for (int i = 0; i < 32; i++) meta[i] = 32'hDEAD_BEEF;
    $readmemh({folder, "meta.hex"}, meta);
    if (meta[0] == 32'hDEAD_BEEF || meta[17] == 32'hDEAD_BEEF) fatal($sformatf("%smeta.hex is missing or short", folder));
    write_count = int'(meta[0]);
    beat_count[CDEF] = int'(meta[1]);
    beat_count[FIN] = int'(meta[2]);
    beat_count[UP] = int'(meta[3]);
    beat_count[FG] = int'(meta[4]);
    if (write_count < 1 || write_count > MAX_WRITES - 1) fatal($sformatf("case %s has %0d AXI writes", name, write_count));
    for (int t = 0; t < 4; t++)
      if (beat_count[t] < 0 || beat_count[t] > MAX_BEATS - 1) fatal($sformatf("case %s is too large for the bench", name));
    axil_mem[write_count - 1] = '1;
    axil_mem[write_count] = '1;
    $readmemh({folder, "axil.hex"}, axil_mem);
    if (axil_mem[write_count - 1][48] || !axil_mem[write_count][48]) fatal($sformatf("%saxil.hex does not hold %0d writes", folder, write_count));
    read_beats(CDEF, {folder, "cdef.hex"});
    read_beats(FIN, {folder, "fin.hex"});
    read_beats(UP, {folder, "up_exp.hex"});
    read_beats(FG, {folder, "fg_exp.hex"});
  endtask

  task automatic read_beats(input int table_id, input string file);
    int count;
    count = beat_count[table_id];
    if (count == 0) return;
    case (table_id)
      CDEF: begin
        cdef_mem[count - 1] = '1;
        cdef_mem[count] = '1;
        $readmemh(file, cdef_mem);
        if (cdef_mem[count - 1][147] || !cdef_mem[count][147]) fatal($sformatf("%s does not hold %0d beats", file, count));
      end
      FIN: begin
        fin_mem[count - 1] = '1;
        fin_mem[count] = '1;
        $readmemh(file, fin_mem);
        if (fin_mem[count - 1][147] || !fin_mem[count][147]) fatal($sformatf("%s does not hold %0d beats", file, count));
      end
      UP: begin
        up_mem[count - 1] = '1;
        up_mem[count] = '1;
        $readmemh(file, up_mem);
        if (up_mem[count - 1][147] || !up_mem[count][147]) fatal($sformatf("%s does not hold %0d beats", file, count));
      end
      default: begin
        fg_mem[count - 1] = '1;
        fg_mem[count] = '1;
        $readmemh(file, fg_mem);
        if (fg_mem[count - 1][147] || !fg_mem[count][147]) fatal($sformatf("%s does not hold %0d beats", file, count));
      end
    endcase
  endtask

  // parameter sets and commits from the write list

  function automatic int shadow_u16(input int slot, input int offset);
    return int'({shadow[slot][offset + 1], shadow[slot][offset]});
  endfunction

  function automatic void read_writes();
    logic [15:0] address;
    logic [31:0] data;
    int slot;
    case_slots = '0;
    for (int s = 0; s < 8; s++) begin
      slot_used[s] = 1'b0;
      slot_has_cdef[s] = 1'b0;
      slot_has_fin[s] = 1'b0;
      for (int b = 0; b < 256; b++) shadow[s][b] = 8'h00;
    end
    for (int i = 0; i < write_count; i++) begin
      address = axil_mem[i][47:32];
      data = axil_mem[i][31:0];
      if (address >= PARAM_WINDOW && address < PARAM_WINDOW + 16'h0800) begin
        slot = int'(address[10:8]);
        for (int b = 0; b < 4; b++) shadow[slot][int'(address[7:0]) + b] = data[8*b +: 8];
      end
      if (address == REG_SLOT_COMMIT) begin
        slot = int'(data[2:0]);
        if (slot_used[slot]) fatal($sformatf("case %s commits slot %0d twice", case_name, slot));
        slot_used[slot] = 1'b1;
        case_slots[slot] = 1'b1;
        slot_frame_width[slot] = shadow_u16(slot, PS_FRAME_WIDTH);
        slot_width[slot] = shadow_u16(slot, PS_UPSCALED_WIDTH);
        slot_height[slot] = shadow_u16(slot, PS_FRAME_HEIGHT);
        slot_superres[slot] = shadow[slot][PS_FLAGS][1];
        slot_core[slot] = int'(shadow[slot][PS_WM_CORE][1:0]);
        slot_base[CDEF_COUNT][slot] = shadow_u16(slot, PS_WM_BASE);
        slot_base[FINAL_COUNT][slot] = shadow_u16(slot, PS_WM_FINAL_BASE);
        if (slot_height[slot] < 1 || slot_height[slot] > MAX_LINES) fatal($sformatf("slot %0d height %0d", slot, slot_height[slot]));
      end
    end
  endfunction

  // rows of one table, with routing and release counts; a row is every beat of one tag

  function automatic logic [147:0] row_beat(input int table_id, input int row, input int index);
    return beat_of(table_id, beat_order[table_id][row_first[table_id][row] + index]);
  endfunction

  function automatic void build_rows(input int table_id);
    int row_of_tag [int];
    int filled [$];
    logic [147:0] beat;
    int count;
    int tag;
    int row;
    int slot;
    int line;
    int plane;
    int width;
    count = 0;
    for (int i = 0; i < beat_count[table_id]; i++) begin
      tag = tag_of(table_id, beat_of(table_id, i));
      if (!row_of_tag.exists(tag)) begin
        if (count == MAX_ROWS) fatal("too many rows for the bench");
        row_of_tag[tag] = count;
        row_tag[table_id][count] = tag;
        row_beats[table_id][count] = 0;
        count++;
      end
      row_beats[table_id][row_of_tag[tag]]++;
    end
    for (int r = 0; r < count; r++) begin
      row_first[table_id][r] = r == 0 ? 0 : row_first[table_id][r - 1] + row_beats[table_id][r - 1];
      filled.push_back(0);
    end
    for (int i = 0; i < beat_count[table_id]; i++) begin
      row = row_of_tag[tag_of(table_id, beat_of(table_id, i))];
      beat_order[table_id][row_first[table_id][row] + filled[row]] = i;
      filled[row]++;
    end
    for (int r = 0; r < count; r++)
      for (int b = 0; b < row_beats[table_id][r]; b++)
        if (row_beat(table_id, r, b)[146] != (b == row_beats[table_id][r] - 1))
          fatal($sformatf("case %s: table %0d, tag %h: last is not on the final beat of the row", case_name, table_id, row_tag[table_id][r]));
    row_count[table_id] = count;
    for (int r = 0; r < count; r++) begin
      tag = row_tag[table_id][r];
      slot = tag & 7;
      line = (tag >> 3) & 16'h1FFF;
      plane = (table_id == CDEF || table_id == UP) ? (tag >> 16) & 3 : 0;
      if (!slot_used[slot]) fatal($sformatf("case %s: a row of table %0d names slot %0d, which is never committed", case_name, table_id, slot));
      width = slot_width[slot];
      row_slot[table_id][r] = slot;
      row_line[table_id][r] = line;
      row_plane[table_id][r] = plane;
      if (table_id == CDEF || table_id == UP) begin
        row_slice[table_id][r] = line & 3;
        row_need[table_id][r] = plane == 0 ? line : 2 * line + 1;
        if (table_id == CDEF) row_samples[table_id][r] = plane == 0 ? 8 * ((slot_frame_width[slot] + 7) / 8) : 4 * ((slot_frame_width[slot] + 7) / 8);
        else row_samples[table_id][r] = plane == 0 ? width : (width + 1) / 2;
        if (plane == 3 || line >= (plane == 0 ? slot_height[slot] : (slot_height[slot] + 1) / 2))
          fatal($sformatf("case %s: %s is outside the frame", case_name, row_label(table_id, r)));
        if (table_id == CDEF) slot_has_cdef[slot] = 1'b1;
      end else begin
        row_slice[table_id][r] = (line >> 5) & 3;
        row_need[table_id][r] = line[0] ? line : line + 1;
        row_samples[table_id][r] = line[0] ? width : width + 2 * ((width + 1) / 2);
        if (line >= slot_height[slot]) fatal($sformatf("case %s: %s is outside the frame", case_name, row_label(table_id, r)));
        if (table_id == FIN) slot_has_fin[slot] = 1'b1;
      end
      if (row_beats[table_id][r] != (row_samples[table_id][r] + 7) / 8)
        fatal($sformatf("case %s: %s has %0d beats, its length %0d needs %0d", case_name, row_label(table_id, r),
                        row_beats[table_id][r], row_samples[table_id][r], (row_samples[table_id][r] + 7) / 8));
    end
  endfunction

  // frames in decode order and the watermark span of each core

  function automatic void plan_frames();
    bit listed [8];
    int slot;
    int core;
    decode_order.delete();
    for (int s = 0; s < 8; s++) listed[s] = 1'b0;
    for (int r = 0; r < row_count[CDEF]; r++) begin
      slot = row_slot[CDEF][r];
      if (!listed[slot]) begin
        listed[slot] = 1'b1;
        decode_order.push_back(slot);
      end
    end
    for (int k = 0; k < 4; k++) begin
      core_used[k] = 1'b0;
      for (int c = 0; c < 2; c++) begin
        core_start[c][k] = 0;
        core_final[c][k] = 0;
      end
    end
    foreach (decode_order[i]) begin
      slot = decode_order[i];
      core = slot_core[slot];
      if (!core_used[core]) begin
        core_used[core] = 1'b1;
        for (int c = 0; c < 2; c++) core_start[c][core] = slot_base[c][slot];
      end
    end
    for (int s = 0; s < 8; s++) begin
      if (slot_used[s] && !listed[s] && !core_used[slot_core[s]]) begin
        core_used[slot_core[s]] = 1'b1;
        for (int c = 0; c < 2; c++) core_start[c][slot_core[s]] = slot_base[c][s];
      end
    end
    for (int s = 0; s < 8; s++) begin
      if (slot_used[s]) begin
        core = slot_core[s];
        for (int c = 0; c < 2; c++) begin
          slot_base[c][s] = core_start[c][core] + ((slot_base[c][s] - core_start[c][core]) & 16'hFFFF);
          core_final[c][core] = high_water(core_final[c][core], slot_base[c][s] + slot_height[s]);
        end
      end
    end
  endfunction

  // scoreboard

  function automatic void arm_scoreboard();
    expect_up.delete();
    expect_fg.delete();
    for (int s = 0; s < 8; s++) rows_out[s] = 0;
    for (int t = UP; t <= FG; t++) begin
      received[t] = 0;
      for (int s = 0; s < 8; s++) begin
        frame_first[t][s] = -1;
        frame_last[t][s] = -1;
      end
      for (int k = 0; k < 4; k++) begin
        band_first[k] = -1;
        band_last[k] = -1;
      end
      for (int r = 0; r < row_count[t]; r++) begin
        row_progress[t][r] = 0;
        if (t == UP) expect_up[row_tag[t][r]].push_back(r);
        else expect_fg[row_tag[t][r]].push_back(r);
      end
    end
  endfunction

  function automatic void clear_progress();
    for (int k = 0; k < 4; k++) allowed[k] = 0;
    restart_progress(8'hFF);
  endfunction

  // frames sent again after a core reset; allowed keeps its high-water mark
  function automatic void restart_progress(input bit [7:0] slots);
    for (int s = 0; s < 8; s++)
      for (int p = 0; p < 3; p++) begin
        if (!slots[s]) continue;
        next_line[s][p] = 0;
        for (int n = 0; n < MAX_LINES; n++) line_done[s][p][n] = 1'b0;
      end
    for (int k = 0; k < 4; k++) refresh_allowed(k);
  endfunction

  function automatic int frame_prefix(input int slot);
    int prefix;
    prefix = next_line[slot][0];
    if (2 * next_line[slot][1] < prefix) prefix = 2 * next_line[slot][1];
    if (2 * next_line[slot][2] < prefix) prefix = 2 * next_line[slot][2];
    return prefix > slot_height[slot] ? slot_height[slot] : prefix;
  endfunction

  function automatic void refresh_allowed(input int core);
    int value;
    int base;
    int slot;
    int prefix;
    // a core without a frame that uses super-resolution keeps its count from the reset
    value = 0;
    base = 0;
    foreach (decode_order[i]) begin
      slot = decode_order[i];
      if (slot_core[slot] == core && slot_superres[slot]) begin
        prefix = frame_prefix(slot);
        value = slot_base[CDEF_COUNT][slot] + prefix;
        base = slot_base[CDEF_COUNT][slot];
        if (prefix < slot_height[slot]) break;
      end
    end
    if (value >= allowed[core]) allowed_base[core] = base;
    allowed[core] = high_water(allowed[core], value);
  endfunction

  function automatic void finish_line(input int row);
    int slot;
    int plane;
    int lines;
    slot = row_slot[UP][row];
    plane = row_plane[UP][row];
    lines = plane == 0 ? slot_height[slot] : (slot_height[slot] + 1) / 2;
    line_done[slot][plane][row_line[UP][row]] = 1'b1;
    while (next_line[slot][plane] < lines && line_done[slot][plane][next_line[slot][plane]]) next_line[slot][plane]++;
    refresh_allowed(slot_core[slot]);
  endfunction

  function automatic int expected_row(input int table_id, input int tag);
    if (table_id == UP) return expect_up.exists(tag) && expect_up[tag].size() != 0 ? expect_up[tag][0] : -1;
    return expect_fg.exists(tag) && expect_fg[tag].size() != 0 ? expect_fg[tag][0] : -1;
  endfunction

  function automatic void score(input int table_id, input logic [146:0] got);
    logic [147:0] expected;
    int tag;
    int row;
    int slot;
    int depth;
    string name;
    name = table_id == UP ? "up_ " : "fg_ ";
    tag = tag_of(table_id, {1'b0, got});
    if (table_id == UP && stray_beats.exists(tag) && stray_beats[tag] != 0) begin
      // a row of a released frame that was inside the unit leaves whole, its samples undefined
      stray_beats[tag]--;
      last_progress = cycle;
      return;
    end
    received[table_id]++;
    last_progress = cycle;
    if (slot_discarding[tag & 7]) begin
      fail($sformatf("%sbeat with tag %h left while the beats of aborted slot %0d are discarded", name, tag, tag & 7));
      return;
    end
    row = expected_row(table_id, tag);
    if (row < 0) begin
      fail($sformatf("%s beat with tag %h is not expected (no row of that tag is outstanding)", name, tag));
      return;
    end
    slot = row_slot[table_id][row];
    if (frame_first[table_id][slot] < 0) frame_first[table_id][slot] = cycle;
    frame_last[table_id][slot] = cycle;
    if (table_id == FG) begin
      if (band_first[row_slice[FG][row]] < 0) band_first[row_slice[FG][row]] = cycle;
      band_last[row_slice[FG][row]] = cycle;
    end
    if (row_progress[table_id][row] == 0 && !slot_undefined[slot]) begin
      // a row is released when D of its own count covers it, or once D reaches the frame height (the sticky bit)
      depth = wm_current[count_of(table_id)][slot_core[slot]] - slot_base[count_of(table_id)][slot];
      if (depth <= row_need[table_id][row] && depth < slot_height[slot])
        fail($sformatf("%s%s left before the watermark released it (row count %0d, needs more than %0d)",
                       name, row_label(table_id, row), depth, row_need[table_id][row]));
    end
    // rows of a released slot keep their tags and lengths, but their samples are undefined
    expected = row_beat(table_id, row, row_progress[table_id][row]);
    if (expected[127:0] != got[127:0] && !slot_undefined[slot]) begin
      for (int i = 0; i < 8; i++) begin
        if (expected[16*i +: 16] != got[16*i +: 16]) begin
          fail($sformatf("%s%s beat %0d: sample %0d is %0d, the model gives %0d (data %h, expected %h)", name, row_label(table_id, row),
                         row_progress[table_id][row], 8 * row_progress[table_id][row] + i, got[16*i +: 16], expected[16*i +: 16],
                         got[127:0], expected[127:0]));
          break;
        end
      end
    end
    if (expected[146] != got[146])
      fail($sformatf("%s%s beat %0d: last is %0d, expected %0d", name, row_label(table_id, row), row_progress[table_id][row], got[146], expected[146]));
    row_progress[table_id][row]++;
    if (row_progress[table_id][row] == row_beats[table_id][row]) begin
      if (table_id == UP) begin
        void'(expect_up[tag].pop_front());
        rows_out[slot]++;
        finish_line(row);
      end else begin
        void'(expect_fg[tag].pop_front());
      end
    end
  endfunction

  // producers

  // a row in flight (some beats taken, or its first beat offered) stays at the front of its lane,
  // so that a producer that is not restarted can finish it
  function automatic void clear_lanes(input bit keep_rows_in_flight);
    int front;
    bit in_flight;
    for (int l = 0; l < 8; l++) begin
      in_flight = lane_rows[l].size() != 0 && (lane_beat[l] != 0 || (stream_valid[l / 4] && stream_lane[l / 4] == l));
      if (keep_rows_in_flight && in_flight) begin
        front = lane_rows[l][0];
        lane_rows[l].delete();
        lane_rows[l].push_back(front);
        lane_leftover[l] = 1'b1;
      end else begin
        lane_rows[l].delete();
        lane_beat[l] = 0;
        lane_leftover[l] = 1'b0;
      end
    end
    for (int st = CDEF; st <= FIN; st++) begin
      next_lane[st] = 0;
      if (!keep_rows_in_flight) begin
        stream_valid[st] = 1'b0;
        stream_fire[st] = 1'b0;
      end
    end
    queued_fin.delete();
    leftover_total = leftover_beats();
    leftover_taken_at[CDEF] = cycle;
    leftover_taken_at[FIN] = cycle;
  endfunction

  function automatic void queue_row(input int st, input int row);
    int lane;
    lane = 4 * st + ((st == FIN && serial_final) || (st == CDEF && sorted_cdef) ? 0 : row_slice[st][row]);
    lane_rows[lane].push_back(row);
    if (st == FIN) queued_fin.push_back(row);
  endfunction

  function automatic void queue_slot(input int st, input int slot);
    for (int r = 0; r < row_count[st]; r++) if (row_slot[st][r] == slot) queue_row(st, r);
  endfunction

  function automatic void open_slots(input bit [7:0] slots, input bit open);
    for (int st = CDEF; st <= FIN; st++)
      for (int s = 0; s < 8; s++) if (slots[s]) slot_open[st][s] = open;
  endfunction

  function automatic void plan_streams(input bit keep_rows_in_flight);
    int order [$];
    int key;
    clear_lanes(keep_rows_in_flight);
    for (int st = CDEF; st <= FIN; st++) begin
      order.delete();
      for (int r = 0; r < row_count[st]; r++) order.push_back(r);
      // decode order: rows sorted by the count that releases them, planes in turn, and sent whole one
      // after the other, so that a row waiting at the gate holds back no row released before it
      if (st == CDEF && sorted_cdef) begin
        for (int i = 1; i < order.size(); i++) begin
          key = order[i];
          for (int j = i - 1; j >= 0; j--) begin
            if (release_key(order[j]) <= release_key(key)) break;
            order[j + 1] = order[j];
            order[j] = key;
          end
        end
      end
      foreach (order[i]) queue_row(st, order[i]);
    end
    plan_shown();
  endfunction

  // watermark count that first releases a CDEF row (the decoded bit releases the last ones), planes in turn
  function automatic int release_key(input int row);
    int slot;
    int count;
    slot = row_slot[CDEF][row];
    count = row_need[CDEF][row] < slot_height[slot] ? row_need[CDEF][row] + 1 : slot_height[slot];
    return 4 * (slot_base[CDEF_COUNT][slot] + count) + row_plane[CDEF][row];
  endfunction

  // display order of the frames on the final-row stream, by first appearance
  function automatic void plan_shown();
    int count;
    int row;
    count = 0;
    for (int s = 0; s < 8; s++) begin
      shown_index[s] = -1;
      shown_beats_left[s] = 0;
    end
    foreach (queued_fin[i]) begin
      row = queued_fin[i];
      if (shown_index[row_slot[FIN][row]] < 0) begin
        shown_index[row_slot[FIN][row]] = count;
        count++;
      end
      shown_beats_left[shown_index[row_slot[FIN][row]]] += row_beats[FIN][row];
    end
    shown_count = count;
    shown_done = 0;
  endfunction

  // a slice may start frame N+1 while another works on frame N, but frame N+2 waits until frame N is in,
  // because its templates are generated only after every slice has loaded N+1
  function automatic bit row_may_start(input int st, input int row);
    return st == CDEF || shown_index[row_slot[st][row]] < shown_done + 2;
  endfunction

  // the rest of a row cut by a core reset goes out at its own pace; a new row needs its slot open
  function automatic bit lane_may_offer(input int st, input int lane);
    int row;
    row = lane_rows[lane][0];
    if (lane_leftover[lane]) return int'(cycle) - leftover_taken_at[st] >= leftover_gap;
    if (lane_beat[lane] != 0) return 1'b1;
    return slot_open[st][row_slot[st][row]] && row_may_start(st, row);
  endfunction

  function automatic bit stream_empty(input int st);
    for (int l = 4 * st; l < 4 * st + 4; l++) if (lane_rows[l].size() != 0) return 1'b0;
    return 1'b1;
  endfunction

  function automatic int leftover_beats();
    int count;
    count = 0;
    for (int l = 0; l < 8; l++)
      if (lane_leftover[l]) count += row_beats[l / 4][lane_rows[l][0]] - lane_beat[l];
    return count;
  endfunction

  function automatic void drive_stream(input int st);
    int lane;
    logic [147:0] beat;
    if (stream_fire[st]) begin
      stream_fire[st] = 1'b0;
      stream_valid[st] = 1'b0;
      lane = stream_lane[st];
      if (st == FIN && !lane_leftover[lane]) begin
        shown_beats_left[shown_index[row_slot[FIN][lane_rows[lane][0]]]]--;
        while (shown_done < shown_count && shown_beats_left[shown_done] == 0) shown_done++;
      end
      lane_beat[lane]++;
      if (lane_beat[lane] == row_beats[st][lane_rows[lane][0]]) begin
        row_sent[st][lane_rows[lane][0]] = 1'b1;
        void'(lane_rows[lane].pop_front());
        lane_beat[lane] = 0;
        lane_leftover[lane] = 1'b0;
      end
    end
    if (!stream_valid[st] && stream_go[st] && !(gap_percent != 0 && chance(gap_percent))) begin
      for (int i = 0; i < 4; i++) begin
        lane = 4 * st + (next_lane[st] + i) % 4;
        if (lane_rows[lane].size() != 0 && lane_may_offer(st, lane)) begin
          stream_lane[st] = lane;
          stream_index[st] = beat_order[st][row_first[st][lane_rows[lane][0]] + lane_beat[lane]];
          stream_valid[st] = 1'b1;
          next_lane[st] = (lane + 1) % 4;
          break;
        end
      end
    end
    beat = stream_valid[st] ? beat_of(st, stream_index[st]) : '0;
    if (st == CDEF) begin
      cdef_valid = stream_valid[st];
      cdef_last = beat[146];
      cdef_user = beat[145:128];
      cdef_data = beat[127:0];
    end else begin
      fin_valid = stream_valid[st];
      fin_last = beat[146];
      fin_user = beat[143:128];
      fin_data = beat[127:0];
    end
  endfunction

  // paced release: a core's next 64 rows are released once a row that needs them has been taken
  function automatic void head_taken(input int st, input int row);
    int slot;
    int core;
    int c;
    if (wm_mode != PACED) return;
    slot = row_slot[st][row];
    core = slot_core[slot];
    c = count_of(st);
    while (wm_target[c][core] - slot_base[c][slot] <= row_need[st][row] && wm_target[c][core] - slot_base[c][slot] < slot_height[slot] &&
           wm_target[c][core] < core_final[c][core]) begin
      wm_target[c][core] = wm_target[c][core] + RELEASE_STEP;
      if (wm_target[c][core] > core_final[c][core]) wm_target[c][core] = core_final[c][core];
    end
  endfunction

  // random stalls, and once every 512 cycles a stop of 64 cycles that backs up every slice
  function automatic bit output_ready(input int phase);
    int position;
    if (stall_percent == 0) return 1'b1;
    position = (int'(cycle) + phase) % 512;
    if (position < 128) return 1'b1;
    if (position >= 384 && position < 448) return 1'b0;
    return !chance(stall_percent);
  endfunction

  // cycle work

  always @(posedge clk_core) begin
    #(period_ns * 0.2);
    drive_stream(CDEF);
    drive_stream(FIN);
    up_ready = output_ready(0) && !up_hold;
    fg_ready = output_ready(256) && !fg_hold;
    #(period_ns * 0.7);
    sample_ports();
  end

  function automatic void sample_ports();
    int lane;
    logic [38:0] axi_now;
    stream_fire[CDEF] = stream_valid[CDEF] && cdef_valid && cdef_ready;
    stream_fire[FIN] = stream_valid[FIN] && fin_valid && fin_ready;
    for (int st = CDEF; st <= FIN; st++) begin
      if (stream_fire[st]) begin
        lane = stream_lane[st];
        taken[st]++;
        taken_slot[st][row_slot[st][lane_rows[lane][0]]]++;
        if (lane_leftover[lane]) begin
          leftover_taken_at[st] = cycle;
          taken_at_leftover = taken_slot;
        end
        last_progress = cycle;
        last_input_cycle = cycle;
        if (lane_beat[lane] == 0) head_taken(st, lane_rows[lane][0]);
      end
    end
    if (!monitor_on) return;

    // output beats and their hold while not taken
    if (up_valid && up_ready) score(UP, {up_last, up_user, up_data});
    if (fg_valid && fg_ready) score(FG, {fg_last, 2'b00, fg_user, fg_data});
    if (!(int'(cycle) >= core_span_from && int'(cycle) <= core_span_to)) begin
      if (up_waiting && (!up_valid || up_held != {up_last, up_user, up_data}))
        fail("up_ dropped or changed a beat that was not taken");
      if (fg_waiting && (!fg_valid || fg_held != {fg_last, 2'b00, fg_user, fg_data}))
        fail("fg_ dropped or changed a beat that was not taken");
    end
    up_waiting = up_valid && !up_ready;
    fg_waiting = fg_valid && !fg_ready;
    up_held = {up_last, up_user, up_data};
    fg_held = {fg_last, 2'b00, fg_user, fg_data};

    check_watermarks();

    // register port outputs leave control-clock flops, so no core edge between control edges moves them
    axi_now = {axil_awready, axil_wready, axil_bvalid, axil_bresp, axil_arready, axil_rvalid, axil_rdata, axil_rresp, irq};
    if (axi_seen_valid && cycle[0] && axi_now != axi_seen)
      fail($sformatf("register port outputs changed at core edge %0d, which is not a control clock edge", cycle));
    axi_seen = axi_now;
    axi_seen_valid = 1'b1;
    if (axil_awready != axil_wready) fail("awready and wready differ; AW and W must be taken together");

    // reset windows
    if (int'(cycle) >= core_quiet_from && int'(cycle) <= core_quiet_to) begin
      if (cdef_ready || fin_ready || up_valid || fg_valid)
        fail($sformatf("core reset: cdef_ready %0d fin_ready %0d up_valid %0d fg_valid %0d, all must be low",
                       cdef_ready, fin_ready, up_valid, fg_valid));
      if (int'(cycle) == core_quiet_from) wm_steady = wm_up_gray;
      else if (wm_up_gray != wm_steady) fail($sformatf("core reset alone moved wm_up_gray from %h to %h", wm_steady, wm_up_gray));
    end
    if (int'(cycle) >= ctrl_quiet_from && int'(cycle) <= ctrl_quiet_to) begin
      if (axil_awready || axil_wready || axil_bvalid || axil_arready || axil_rvalid || irq)
        fail("control reset: AXI ready and valid outputs and irq must be low");
    end

    if (wm_mode == PACED && case_busy && int'(cycle) - last_input_cycle > 256) begin
      for (int c = 0; c < 2; c++) begin
        for (int k = 0; k < 4; k++) begin
          if (wm_target[c][k] < core_final[c][k]) begin
            wm_target[c][k] = wm_target[c][k] + RELEASE_STEP;
            if (wm_target[c][k] > core_final[c][k]) wm_target[c][k] = core_final[c][k];
          end
        end
      end
      last_input_cycle = cycle;
    end

    if (case_busy && int'(cycle) - last_progress > QUIET_LIMIT)
      fatal($sformatf("no transfer on any port for %0d cycles (up_ %0d of %0d beats, fg_ %0d of %0d)", QUIET_LIMIT,
                      received[UP], beat_count[UP], received[FG], beat_count[FG]));
    if (deadline > 0 && int'(cycle) > deadline) fatal($sformatf("watchdog: test %s did not finish by cycle %0d", test_name, deadline));
  endfunction

  // upscaled watermarks: one gray bit a change, never back within a frame, never past the rows that
  // have left up_ as a core reads the count against its current frame's base

  function automatic int reading(input int core, input logic [15:0] value);
    logic [15:0] offset;
    offset = value - allowed_base[core][15:0];
    return allowed_base[core] + (offset[15] ? int'(offset) - 65536 : int'(offset));
  endfunction

  function automatic void check_watermarks();
    logic [15:0] gray;
    logic [15:0] value;
    int previous;
    if (wm_hold) return;
    for (int k = 0; k < 4; k++) begin
      gray = wm_up_gray[16*k +: 16];
      value = from_gray(gray);
      if (wm_fresh) begin
        if (value != 16'd0) fail($sformatf("wm_up_gray of core %0d is %0d after both resets, expected 0", k, value));
        wm_count[k] = 0;
        wm_changed_at[k] = int'(cycle) - 2;
      end else begin
        // a decoder cycle is 1.25 core cycles, so changes must be two core cycles apart
        if (gray != to_gray(wm_seen[k])) begin
          if (int'(cycle) - wm_changed_at[k] < 2 && !wm_rate_failed[k]) begin
            fail($sformatf("wm_up_gray of core %0d changed at core edges %0d and %0d, less than two core cycles apart", k, wm_changed_at[k], cycle));
            wm_rate_failed[k] = 1'b1;
          end
          wm_changed_at[k] = cycle;
        end
        if ($countones(gray ^ to_gray(wm_seen[k])) > 1)
          fail($sformatf("wm_up_gray of core %0d changed %0d bits in one cycle (%h to %h)", k, $countones(gray ^ to_gray(wm_seen[k])), to_gray(wm_seen[k]), gray));
        previous = reading(k, wm_seen[k]);
        wm_count[k] = reading(k, value);
        if (wm_count[k] < previous && previous >= allowed_base[k] && previous <= allowed[k])
          fail($sformatf("wm_up_gray of core %0d went back from %0d to %0d", k, wm_seen[k], value));
        if (wm_count[k] > allowed[k] && int'(cycle) >= wm_judged_from[k])
          fail($sformatf("wm_up_gray of core %0d counts %0d, which reads as %0d against the frame's base %0d, ahead of the rows that have left up_ (%0d)",
                         k, value, wm_count[k], allowed_base[k], allowed[k]));
      end
      wm_seen[k] = value;
    end
    wm_fresh = 1'b0;
  endfunction

  // register port: one engine for writes and one for reads, so that both channels can be busy together

  logic [15:0] write_address = '0;
  logic [31:0] write_value = '0;
  logic [3:0] write_strobe = '0;
  int write_asked = 0;
  int write_served = 0;
  int write_response = 0;
  logic [15:0] read_address = '0;
  logic [31:0] read_data = '0;
  int read_asked = 0;
  int read_served = 0;
  int read_response = 0;

  initial begin
    int waited;
    forever begin
      wait (write_asked != write_served);
      ctrl_drive();
      axil_awaddr = write_address;
      axil_wdata = write_value;
      axil_wstrb = write_strobe;
      axil_awvalid = 1'b1;
      axil_wvalid = 1'b1;
      axil_bready = 1'b1;
      write_response = LOST;
      waited = 0;
      do begin
        ctrl_sample();
        waited++;
        if (waited > AXI_LIMIT) fatal($sformatf("write to %h was not taken within %0d control cycles", write_address, AXI_LIMIT));
      end while (!axil_awready && !ctrl_reset_seen);
      if (!ctrl_reset_seen) begin
        last_progress = cycle;
        ctrl_drive();
        axil_awvalid = 1'b0;
        axil_wvalid = 1'b0;
        waited = 0;
        do begin
          ctrl_sample();
          waited++;
          if (waited > AXI_LIMIT) fatal($sformatf("write to %h got no response within %0d control cycles", write_address, AXI_LIMIT));
        end while (!axil_bvalid && !ctrl_reset_seen);
        if (!ctrl_reset_seen) write_response = int'(axil_bresp);
        last_progress = cycle;
      end
      if (ctrl_reset_seen) begin
        ctrl_drive();
        axil_awvalid = 1'b0;
        axil_wvalid = 1'b0;
        axil_bready = 1'b0;
      end
      write_served = write_asked;
    end
  end

  initial begin
    int waited;
    forever begin
      wait (read_asked != read_served);
      ctrl_drive();
      axil_araddr = read_address;
      axil_arvalid = 1'b1;
      axil_rready = 1'b1;
      read_response = LOST;
      read_data = '0;
      waited = 0;
      do begin
        ctrl_sample();
        waited++;
        if (waited > AXI_LIMIT) fatal($sformatf("read of %h was not taken within %0d control cycles", read_address, AXI_LIMIT));
      end while (!axil_arready && !ctrl_reset_seen);
      if (!ctrl_reset_seen) begin
        last_progress = cycle;
        ctrl_drive();
        axil_arvalid = 1'b0;
        waited = 0;
        do begin
          ctrl_sample();
          waited++;
          if (waited > AXI_LIMIT) fatal($sformatf("read of %h got no data within %0d control cycles", read_address, AXI_LIMIT));
        end while (!axil_rvalid && !ctrl_reset_seen);
        if (!ctrl_reset_seen) begin
          read_data = axil_rdata;
          read_response = int'(axil_rresp);
        end
        last_progress = cycle;
      end
      if (ctrl_reset_seen) begin
        ctrl_drive();
        axil_arvalid = 1'b0;
        axil_rready = 1'b0;
      end
      read_served = read_asked;
    end
  end

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe, output int response);
    write_address = address;
    write_value = data;
    write_strobe = strobe;
    write_asked++;
    wait (write_served == write_asked);
    response = write_response;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output int response);
    read_address = address;
    read_asked++;
    wait (read_served == read_asked);
    data = read_data;
    response = read_response;
  endtask

  task automatic write_expect(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe, input int expected, input string what);
    int response;
    axi_write(address, data, strobe, response);
    if (response != expected) fail($sformatf("%s: write of %h to %h answered %0d, expected %0d", what, data, address, response, expected));
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask, input int expected_response, input string what);
    logic [31:0] data;
    int response;
    axi_read(address, data, response);
    if (response != expected_response) fail($sformatf("%s: read of %h answered %0d, expected %0d", what, address, response, expected_response));
    else if ((data & mask) != (expected & mask)) fail($sformatf("%s: read of %h gave %h, expected %h under mask %h", what, address, data, expected, mask));
  endtask

  task automatic read_value(input logic [15:0] address, output logic [31:0] data);
    int response;
    axi_read(address, data, response);
    if (response != OKAY) fail($sformatf("read of %h answered %0d", address, response));
  endtask

  // poll a register until the masked value matches
  task automatic read_until(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask, input int tries, input string what);
    logic [31:0] data;
    for (int i = 0; i < tries; i++) begin
      read_value(address, data);
      if ((data & mask) == (expected & mask)) return;
    end
    fail($sformatf("%s: %h still reads %h, expected %h under mask %h", what, address, data, expected, mask));
  endtask

  // register scripts: W writes, R reads, P polls until the value matches, I checks irq

  byte step_kind [$];
  logic [15:0] step_address [$];
  logic [31:0] step_data [$];
  logic [31:0] step_mask [$];
  logic [3:0] step_strobe [$];
  int step_response [$];
  string step_what [$];

  function automatic void step(input byte kind, input logic [15:0] address, input logic [31:0] data, input logic [31:0] mask,
                               input logic [3:0] strobe, input int response, input string what);
    step_kind.push_back(kind);
    step_address.push_back(address);
    step_data.push_back(data);
    step_mask.push_back(mask);
    step_strobe.push_back(strobe);
    step_response.push_back(response);
    step_what.push_back(what);
  endfunction

  function automatic void write_step(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe, input int response, input string what);
    step("W", address, data, 32'h0, strobe, response, what);
  endfunction

  function automatic void read_step(input logic [15:0] address, input logic [31:0] data, input logic [31:0] mask, input int response, input string what);
    step("R", address, data, mask, 4'h0, response, what);
  endfunction

  function automatic void poll_step(input logic [15:0] address, input logic [31:0] data, input logic [31:0] mask, input string what);
    step("P", address, data, mask, 4'h0, OKAY, what);
  endfunction

  function automatic void irq_step(input bit level, input string what);
    step("I", 16'h0, {31'h0, level}, 32'h1, 4'h0, OKAY, what);
  endfunction

  task automatic run_steps();
    while (step_kind.size() != 0) begin
      case (step_kind[0])
        "W": write_expect(step_address[0], step_data[0], step_strobe[0], step_response[0], step_what[0]);
        "R": read_expect(step_address[0], step_data[0], step_mask[0], step_response[0], step_what[0]);
        "P": read_until(step_address[0], step_data[0], step_mask[0], 40, step_what[0]);
        default: begin
          // irq is a control-clock flop behind the status registers, so it is judged two control cycles later
          ctrl_drive();
          ctrl_drive();
          if (irq != step_data[0][0]) fail($sformatf("%s: irq is %0d", step_what[0], irq));
        end
      endcase
      void'(step_kind.pop_front());
      void'(step_address.pop_front());
      void'(step_data.pop_front());
      void'(step_mask.pop_front());
      void'(step_strobe.pop_front());
      void'(step_response.pop_front());
      void'(step_what.pop_front());
    end
  endtask

  // case phases

  task automatic reset_both();
    monitor_on = 1'b0;
    case_busy = 1'b0;
    wm_hold = 1'b1;
    core_drive();
    #(period_ns * 0.4);
    rst_core_n = 1'b0;
    rst_ctrl_n = 1'b0;
    stream_go[CDEF] = 1'b0;
    stream_go[FIN] = 1'b0;
    stream_valid[CDEF] = 1'b0;
    stream_valid[FIN] = 1'b0;
    clear_lanes(1'b0);
    open_slots(8'hFF, 1'b0);
    leftover_gap = 0;
    for (int s = 0; s < 8; s++) begin
      slot_discarding[s] = 1'b0;
      slot_undefined[s] = 1'b0;
      for (int st = CDEF; st <= FIN; st++) begin
        taken_slot[st][s] = 0;
        taken_at_leftover[st][s] = 0;
      end
    end
    for (int k = 0; k < 4; k++) begin
      closed_end[k] = -1;
      for (int c = 0; c < 2; c++) begin
        wm_current[c][k] = core_start[c][k];
        wm_target[c][k] = core_start[c][k];
      end
    end
    core_cycles(16);
    rst_ctrl_n = 1'b1;
    rst_core_n = 1'b1;
    core_cycles(8);
    up_waiting = 1'b0;
    fg_waiting = 1'b0;
    axi_seen_valid = 1'b0;
    wm_fresh = 1'b1;
    wm_hold = 1'b0;
    monitor_on = 1'b1;
  endtask

  task automatic prepare_case(input string name);
    case_name = name;
    load_case(name);
    read_writes();
    for (int t = 0; t < 4; t++) build_rows(t);
    for (int r = 0; r < row_count[UP]; r++)
      if (!slot_has_cdef[row_slot[UP][r]]) fatal($sformatf("case %s expects up_ rows of slot %0d, which has no CDEF rows", name, row_slot[UP][r]));
    plan_frames();
    for (int k = 0; k < 4; k++) begin
      if (meta[10 + k] != (core_used[k] ? core_start[CDEF_COUNT][k] & 16'hFFFF : 0) ||
          meta[6 + k] != (core_used[k] ? core_final[CDEF_COUNT][k] & 16'hFFFF : 0))
        fatal($sformatf("case %s: core %0d spans %0d to %0d by its parameter sets, but meta.hex gives %0d to %0d", name, k,
                        core_start[CDEF_COUNT][k], core_final[CDEF_COUNT][k], meta[10 + k], meta[6 + k]));
    end
    arm_scoreboard();
    clear_progress();
    for (int st = CDEF; st <= FIN; st++) for (int r = 0; r < MAX_ROWS; r++) row_sent[st][r] = 1'b0;
    stray_beats.delete();
    $display("case %s: %0d writes, %0d CDEF beats, %0d final beats, %0d up_ and %0d fg_ beats expected",
             name, write_count, beat_count[CDEF], beat_count[FIN], beat_count[UP], beat_count[FG]);
    deadline = int'(cycle) + 100000 + 24 * write_count + 12 * (beat_count[CDEF] + beat_count[FIN] + beat_count[UP] + beat_count[FG]);
    for (int k = 0; k < 4; k++) deadline += core_final[CDEF_COUNT][k] - core_start[CDEF_COUNT][k];
    if (wm_mode == LATE) deadline += 120000;
    if (wm_mode == EDGE) deadline += 2 * TEMPLATE_CYCLES;
    if (reset_kind != 0) deadline += deadline - int'(cycle);
  endtask

  function automatic bit parameter_address(input logic [15:0] address);
    return address >= PARAM_WINDOW && address < PARAM_WINDOW + 16'h0800;
  endfunction

  function automatic logic [31:0] shadow_word(input logic [15:0] address);
    int slot;
    int offset;
    slot = int'(address[10:8]);
    offset = int'(address[7:0]);
    return {shadow[slot][offset + 3], shadow[slot][offset + 2], shadow[slot][offset + 1], shadow[slot][offset]};
  endfunction

  function automatic void shadow_put16(input int slot, input int offset, input int value);
    shadow[slot][offset] = value[7:0];
    shadow[slot][offset + 1] = value[15:8];
  endfunction

  // parameter sets are written from the shadow, which holds any base moved after a core reset
  task automatic replay_writes(input bit again);
    logic [15:0] address;
    logic [31:0] data;
    bit gaussian;
    for (int i = 0; i < write_count; i++) begin
      address = axil_mem[i][47:32];
      data = parameter_address(address) ? shadow_word(address) : axil_mem[i][31:0];
      gaussian = address >= GAUSS_WINDOW && address < GAUSS_WINDOW + 16'h1000;
      // the Gaussian SRAM keeps its contents through a core reset, so a replay leaves it alone
      if (!(again && gaussian)) write_expect(address, data, 4'hF, OKAY, again ? "replay after core reset" : "case write");
    end
  endtask

  task automatic start_streams();
    plan_streams(1'b0);
    open_slots(8'hFF, 1'b1);
    case_busy = 1'b1;
    last_progress = cycle;
    last_input_cycle = cycle;
    for (int c = 0; c < 2; c++) begin
      for (int k = 0; k < 4; k++) begin
        if (wm_mode == RELEASED || wm_mode == LATE) wm_target[c][k] = core_final[c][k];
        else if (wm_mode == PACED) wm_target[c][k] = core_start[c][k] + RELEASE_STEP < core_final[c][k] ? core_start[c][k] + RELEASE_STEP : core_final[c][k];
      end
    end
    stream_go[CDEF] = 1'b1;
    stream_go[FIN] = wm_mode != LATE;
  endtask

  task automatic wait_outputs();
    while (received[UP] < beat_count[UP] || received[FG] < beat_count[FG]) core_cycles(1);
    case_busy = 1'b0;
    core_cycles(64);
    if (!stream_empty(CDEF) || !stream_empty(FIN)) fail("all expected outputs arrived before every input beat was taken");
  endtask

  task automatic finish_case();
    int waited;
    bit moving;
    bit [7:0] upscaled;
    bit [7:0] displayed;

    // both counts run past the end of every frame, so that each committed slot ends decoded and restored
    for (int k = 0; k < 4; k++)
      for (int c = 0; c < 2; c++) if (core_used[k]) wm_target[c][k] = high_water(wm_target[c][k], core_final[c][k]);
    do begin
      core_cycles(1);
      moving = 1'b0;
      for (int k = 0; k < 4; k++) for (int c = 0; c < 2; c++) if (wm_current[c][k] != wm_target[c][k]) moving = 1'b1;
    end while (moving);

    // upscaled watermarks settle on the end of each core's last frame
    waited = 0;
    for (int k = 0; k < 4; k++) begin
      if (!core_used[k]) continue;
      while (wm_count[k] != allowed[k] && waited < 2 * (allowed[k] - wm_count[k]) + 500) begin
        core_cycles(1);
        waited++;
      end
      if (wm_count[k] != allowed[k]) fail($sformatf("wm_up_gray of core %0d stopped at %0d; its finished rows give %0d", k, wm_count[k], allowed[k]));
    end

    // slot states and interrupts, then every slot released
    upscaled = '0;
    displayed = '0;
    for (int s = 0; s < 8; s++) begin
      upscaled[s] = slot_has_cdef[s] && slot_superres[s];
      displayed[s] = slot_has_fin[s];
    end
    poll_step(REG_SLOT_STATE, {displayed, upscaled, case_slots, case_slots}, {displayed, upscaled, 8'hFF, 8'hFF}, "slot states after the case");
    poll_step(REG_SLOT_STATE2, {16'h0, 8'h00, case_slots}, 32'hFFFF, "restored and aborted bits after the case");
    read_step(REG_STATUS, 32'h0, 32'h0000_00F1, OKAY, "status after the case");
    if (check_irq_bits) begin
      read_step(REG_IRQ_STATUS, {28'h0, 1'b0, |displayed, |upscaled, 1'b0}, 32'hF, OKAY, "interrupt status after the case");
      if (|displayed || |upscaled) irq_step(1'b1, "irq with enabled status bits set");
    end
    write_step(REG_IRQ_STATUS, 32'hF, 4'hF, OKAY, "clear interrupts");
    irq_step(1'b0, "irq after every status bit was cleared");
    for (int s = 0; s < 8; s++) if (case_slots[s]) write_step(REG_SLOT_RELEASE, s, 4'hF, OKAY, "release");
    read_step(REG_SLOT_STATE, 32'h0, 32'hFFFF_FFFF, OKAY, "slot states after release");
    read_step(REG_SLOT_STATE2, 32'h0, 32'hFFFF, OKAY, "restored bits after release");
    read_step(REG_IRQ_STATUS, 32'h0, 32'h8, OKAY, "command errors after release");
    run_steps();
  endtask

  function automatic int frame_rate(input int table_id);
    int best;
    int samples;
    int most;
    real window;
    best = -1;
    most = 0;
    for (int s = 0; s < 8; s++) begin
      samples = 0;
      for (int r = 0; r < row_count[table_id]; r++) if (row_slot[table_id][r] == s) samples += row_samples[table_id][r];
      if (samples > most && frame_first[table_id][s] >= 0) begin
        most = samples;
        best = s;
      end
    end
    if (best < 0) return 0;
    window = real'(frame_last[table_id][best] - frame_first[table_id][best] + 1) * period_ns;
    return int'($floor(real'(most) * 1000.0 / window));
  endfunction

  task automatic run_case(input string name);
    prepare_case(name);
    reset_both();
    write_expect(REG_IRQ_ENABLE, reset_kind == CORE_RESET ? 32'h1 : 32'hF, 4'hF, OKAY, "interrupt enable");
    replay_writes(1'b0);
    writes_done = cycle;
    start_streams();
    if (wm_mode == EDGE) release_by_edges();
    if (wm_mode == LATE) show_late();
    if (reset_kind == CORE_RESET) core_reset_alone();
    if (reset_kind == CTRL_RESET) ctrl_reset_alone();
    wait_outputs();
    finish_case();
  endtask

  // chroma release edge: frame by frame in each core's decode order, the row count climbs one step
  // at a time with a long dwell at each, after which wm_up_gray must show every row that has left
  task automatic release_by_edges();
    int dwell;
    int widest;
    int start;
    int found;
    int frame [4];
    bit any;
    bit shown;
    bit drained;
    widest = 0;
    for (int s = 0; s < 8; s++) if (slot_used[s]) widest = high_water(widest, slot_width[s]);
    dwell = 2 * widest + 300;
    start = cycle;
    for (int index = 0; index < 8; index++) begin
      any = 1'b0;
      shown = 1'b0;
      for (int k = 0; k < 4; k++) begin
        frame[k] = -1;
        found = 0;
        foreach (decode_order[i]) begin
          if (slot_core[decode_order[i]] == k) begin
            if (found == index) frame[k] = decode_order[i];
            found++;
          end
        end
        if (frame[k] >= 0) begin
          any = 1'b1;
          if (slot_has_fin[frame[k]]) shown = 1'b1;
        end
      end
      if (!any) break;

      // a shown frame's final rows meet their release edges only once its templates are loaded
      if (shown) while (int'(cycle) < start + TEMPLATE_CYCLES) core_cycles(1);
      for (int count = 1; count <= EDGE_STEPS; count++) begin
        for (int k = 0; k < 4; k++)
          for (int c = 0; c < 2; c++)
            if (frame[k] >= 0 && count <= slot_height[frame[k]]) wm_target[c][k] = slot_base[c][frame[k]] + count;
        last_progress = cycle;
        core_cycles(dwell);
        watermarks_settled($sformatf("row count %0d of frame %0d of each core", count, index + 1));
      end

      // the rest of these frames, until their last upscaled row has left
      for (int k = 0; k < 4; k++)
        for (int c = 0; c < 2; c++) if (frame[k] >= 0) wm_target[c][k] = slot_base[c][frame[k]] + slot_height[frame[k]];
      do begin
        core_cycles(1);
        drained = 1'b1;
        for (int k = 0; k < 4; k++)
          if (frame[k] >= 0 && slot_has_cdef[frame[k]] && slot_superres[frame[k]] && allowed[k] < slot_base[CDEF_COUNT][frame[k]] + slot_height[frame[k]]) drained = 1'b0;
      end while (!drained);
      watermarks_settled($sformatf("the end of frame %0d of each core", index + 1));
    end
    for (int k = 0; k < 4; k++) for (int c = 0; c < 2; c++) wm_target[c][k] = core_final[c][k];
  endtask

  // with no row in flight, each core's wm_up_gray count settles on the rows that have left up_
  task automatic watermarks_settled(input string when);
    int waited;
    int limit;
    bit settled;
    waited = 0;
    limit = SETTLE_LIMIT;
    for (int k = 0; k < 4; k++) if (core_used[k]) limit = high_water(limit, SETTLE_LIMIT + 2 * (allowed[k] - wm_count[k]));
    do begin
      settled = 1'b1;
      for (int k = 0; k < 4; k++) if (core_used[k] && wm_count[k] != allowed[k]) settled = 1'b0;
      if (!settled) core_cycles(1);
      waited++;
    end while (!settled && waited < limit);
    for (int k = 0; k < 4; k++)
      if (core_used[k] && wm_count[k] != allowed[k])
        fail($sformatf("at %s, wm_up_gray of core %0d stays at %0d while the rows that have left up_ give %0d", when, k, wm_count[k], allowed[k]));
  endtask

  // late-shown frame: after decode both counts run on until (count - base) mod 2^16 is 1, then final rows start
  task automatic show_late();
    int goal [2][4];
    bit moving;
    while (received[UP] < beat_count[UP]) core_cycles(1);
    for (int c = 0; c < 2; c++) begin
      for (int k = 0; k < 4; k++) goal[c][k] = wm_target[c][k];
      for (int s = 0; s < 8; s++)
        if (slot_has_fin[s] && goal[c][slot_core[s]] == core_final[c][slot_core[s]]) goal[c][slot_core[s]] = slot_base[c][s] + 65537;
      for (int k = 0; k < 4; k++) wm_target[c][k] = high_water(goal[c][k], wm_target[c][k]);
    end
    do begin
      core_cycles(256);
      last_progress = cycle;
      moving = 1'b0;
      for (int k = 0; k < 4; k++) for (int c = 0; c < 2; c++) if (wm_current[c][k] != wm_target[c][k]) moving = 1'b1;
    end while (moving);
    $display("row counts wrapped past the late frames at cycle %0d", cycle);
    stream_go[FIN] = 1'b1;
  endtask

  // resets alone in mid-traffic

  task automatic wait_mid_traffic();
    while (!(received[FG] >= beat_count[FG] / 3 && (beat_count[FG] != 0 || received[UP] >= beat_count[UP] / 2))) core_cycles(1);
  endtask

  // core reset alone, asserted between edges while the producers offer beats; rows in flight become
  // leftovers that the unit must take and drop
  task automatic core_reset_begin(input bit [7:0] committed);
    int fall;
    fall = cycle;
    rst_core_n = 1'b0;
    core_quiet_from = fall + 4;
    core_quiet_to = 32'h7FFF_FFFF;
    core_span_from = fall + 1;
    core_span_to = 32'h7FFF_FFFF;
    core_cycles(5);
    close_frames(committed);
    open_slots(8'hFF, 1'b0);
    for (int s = 0; s < 8; s++) if (committed[s]) slot_discarding[s] = 1'b1;
    arm_scoreboard();
  endtask

  task automatic core_reset_end();
    release_cycle = cycle;
    rst_core_n = 1'b1;
    core_quiet_to = cycle + 2;
    core_span_to = cycle + 3;
  endtask

  // a core follows a frame on up_ once one of its rows has left, and the reset sends its count on to
  // that frame's end; with only part of a row out the end is allowed but not required
  function automatic void close_frames(input bit [7:0] committed);
    int slot;
    for (int k = 0; k < 4; k++) begin
      closed_end[k] = -1;
      foreach (decode_order[i]) begin
        slot = decode_order[i];
        if (slot_core[slot] != k || !slot_superres[slot] || frame_prefix(slot) >= slot_height[slot]) continue;
        if (committed[slot] && frame_first[UP][slot] >= 0) begin
          allowed[k] = high_water(allowed[k], slot_base[CDEF_COUNT][slot] + slot_height[slot]);
          if (rows_out[slot] != 0) closed_end[k] = slot_base[CDEF_COUNT][slot] + slot_height[slot];
        end
        break;
      end
    end
  endfunction

  task automatic closure_reached(input string cause);
    int limit;
    for (int k = 0; k < 4; k++) begin
      if (closed_end[k] < 0) continue;
      limit = int'(cycle) + 2 * (closed_end[k] - wm_count[k]) + SETTLE_LIMIT;
      while (wm_count[k] < closed_end[k] && int'(cycle) < limit) core_cycles(1);
      if (wm_count[k] != closed_end[k])
        fail($sformatf("wm_up_gray of core %0d is at %0d after %s, but the frame it followed ends at %0d", k, wm_count[k], cause, closed_end[k]));
    end
  endtask

  // every leftover beat is taken, at the producer's pace, and nothing leaves for an aborted slot
  task automatic drain_leftovers();
    int limit;
    limit = release_cycle + 200 + (leftover_gap + 4) * leftover_total;
    while (leftover_beats() != 0 && int'(cycle) < limit) core_cycles(1);
    if (leftover_beats() != 0) begin
      fatal($sformatf("%0d of %0d leftover beats of aborted slots were not taken after the core reset", leftover_beats(), leftover_total));
      return;
    end
    $display("%0d leftover beats of aborted slots were taken by cycle %0d", leftover_total, cycle);
    core_cycles(200);
  endtask

  // new frames of a core start at the end of its aborted ones, on both counts
  function automatic void rebase(input bit [7:0] slots);
    int shift [2][4];
    bit moved [4];
    for (int k = 0; k < 4; k++) begin
      moved[k] = 1'b0;
      for (int c = 0; c < 2; c++) shift[c][k] = core_final[c][k] - core_start[c][k];
    end
    for (int s = 0; s < 8; s++) begin
      if (!slots[s]) continue;
      moved[slot_core[s]] = 1'b1;
      for (int c = 0; c < 2; c++) slot_base[c][s] += shift[c][slot_core[s]];
      shadow_put16(s, PS_WM_BASE, slot_base[CDEF_COUNT][s]);
      shadow_put16(s, PS_WM_FINAL_BASE, slot_base[FINAL_COUNT][s]);
    end
    for (int k = 0; k < 4; k++) begin
      if (!moved[k]) continue;
      for (int c = 0; c < 2; c++) begin
        core_start[c][k] += shift[c][k];
        core_final[c][k] += shift[c][k];
      end
    end
  endfunction

  task automatic core_reset_alone();
    logic [31:0] data;
    int response;
    int slot;

    // once the first frame has 100 rows out of up_, so that its core follows it
    slot = decode_order[0];
    while (rows_out[slot] < RESET_ROWS) core_cycles(1);
    $display("core reset at cycle %0d with %0d up_ and %0d fg_ beats out", cycle, received[UP], received[FG]);
    core_reset_begin(case_slots);
    plan_streams(1'b1);

    // the register port keeps working and the SRAM windows refuse
    poll_step(REG_STATUS, 32'h1, 32'h1, "status during core reset");
    read_step(REG_ID, ID_VALUE, 32'hFFFF_FFFF, OKAY, "identity during core reset");
    read_step(PARAM_WINDOW, 32'h0, 32'hFFFF_FFFF, SLVERR, "parameter window during core reset");
    read_step(GAUSS_WINDOW + 16'h0010, 32'h0, 32'hFFFF_FFFF, SLVERR, "Gaussian window during core reset");
    write_step(GAUSS_WINDOW + 16'h000C, 32'h0, 4'hF, SLVERR, "Gaussian window during core reset");
    write_step(REG_DISP_PUSH, 32'h0, 4'hF, SLVERR, "command during core reset");
    read_step(REG_ABORTED, {24'h0, case_slots}, 32'hFF, OKAY, "aborted slots");
    read_step(REG_IRQ_STATUS, 32'h1, 32'h1, OKAY, "interrupt status during core reset");
    irq_step(1'b1, "irq after a core reset aborted frames");
    run_steps();
    core_cycles(40);

    // released between edges; the leftovers and a register read meet the first cycle after it
    core_reset_end();
    slot = 0;
    while (!case_slots[slot]) slot++;
    axi_read(PARAM_WINDOW + 16'(256 * slot + 4), data, response);
    if (!((response == SLVERR && data == 32'h0) || (response == OKAY && data == {shadow[slot][7], shadow[slot][6], shadow[slot][5], shadow[slot][4]})))
      fail($sformatf("parameter window read just after core reset answered %0d with %h", response, data));
    poll_step(REG_STATUS, 32'h0, 32'h1, "status after core reset");
    read_step(REG_SLOT_STATE, 32'h0, 32'hFFFF_FFFF, OKAY, "slot states after core reset");
    read_step(REG_SLOT_STATE2, {16'h0, case_slots, 8'h00}, 32'hFFFF, OKAY, "aborted slots after core reset");
    write_step(REG_IRQ_STATUS, 32'h1, 4'hF, OKAY, "clear the abort interrupt");
    irq_step(1'b0, "irq after the abort bit was cleared");
    write_step(REG_IRQ_ENABLE, 32'hF, 4'hF, OKAY, "interrupt enable");
    run_steps();
    closure_reached("the core reset");
    drain_leftovers();

    // software commits the frames again at the ends of the aborted ones, and the producers resend them
    rebase(case_slots);
    restart_progress(case_slots);
    replay_writes(1'b1);
    read_step(REG_SLOT_STATE2, 32'h0, 32'hFF00, OKAY, "aborted bits after the frames are committed again");
    run_steps();
    for (int s = 0; s < 8; s++) slot_discarding[s] = 1'b0;
    open_slots(8'hFF, 1'b1);
    for (int k = 0; k < 4; k++) for (int c = 0; c < 2; c++) wm_target[c][k] = core_final[c][k];
    last_progress = cycle;
    case_busy = 1'b1;
  endtask

  task automatic ctrl_reset_alone();
    logic [31:0] data;
    int response;
    int fall;
    int first_edge;
    int rise_edge;
    wait_mid_traffic();
    $display("control reset at cycle %0d with %0d up_ and %0d fg_ beats out", cycle, received[UP], received[FG]);

    // a read is in flight when the reset arrives
    fork
      axi_read(REG_SLOT_STATE, data, response);
      begin
        ctrl_drive();
        core_cycles(0);
        fall = cycle;
        rst_ctrl_n = 1'b0;
        ctrl_reset_seen = 1'b1;
        first_edge = fall[0] ? fall + 1 : fall + 2;
        ctrl_quiet_from = first_edge + 6;
        ctrl_quiet_to = 32'h7FFF_FFFF;
      end
    join
    core_cycles(40);
    ctrl_reset_seen = 1'b0;
    rst_ctrl_n = 1'b1;
    rise_edge = cycle[0] ? cycle + 1 : cycle + 2;
    ctrl_quiet_to = rise_edge + 3;

    // a read and a write meet the first control cycle after the release
    fork
      read_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, OKAY, "identity after control reset");
      write_expect(REG_IRQ_ENABLE, 32'h6, 4'hF, OKAY, "interrupt enable after control reset");
    join
    read_step(REG_CTRL, 32'h1, 32'h1, OKAY, "gauss_ready survives a control reset");
    read_step(REG_IRQ_ENABLE, 32'h6, 32'hF, OKAY, "interrupt enable read back");
    read_step(REG_ABORTED, 32'h0, 32'hFF, OKAY, "ABORTED after control reset");
    read_step(REG_SLOT_STATE, {24'h0, case_slots}, 32'hFF, OKAY, "committed slots survive a control reset");
    run_steps();

    // the core finishes the committed frames without help; events before the reset are not in IRQ_STATUS
    check_irq_bits = 1'b0;
  endtask

  // register map, handshakes and commands, ahead of the case itself

  task automatic register_checks(input string name);
    int slot;
    int spare;
    prepare_case(name);
    for (int k = 0; k < 4; k++) begin
      core_start[CDEF_COUNT][k] = 16'h1234 + 16'h1111 * k;
      core_start[FINAL_COUNT][k] = 16'h8765 + 16'h1111 * k;
      for (int c = 0; c < 2; c++) core_final[c][k] = core_start[c][k];
    end
    reset_both();

    // identity, reset values and unmapped space
    read_step(REG_ID, ID_VALUE, 32'hFFFF_FFFF, OKAY, "identity");
    read_step(REG_CTRL, 32'h0, 32'h1, OKAY, "CTRL after reset");
    read_step(REG_STATUS, 32'h0, 32'h0000_00F1, OKAY, "status after reset");
    read_step(REG_SLOT_STATE, 32'h0, 32'hFFFF_FFFF, OKAY, "slot states after reset");
    read_step(REG_SLOT_STATE2, 32'h0, 32'hFFFF_FFFF, OKAY, "restored and aborted bits after reset");
    read_step(REG_IRQ_STATUS, 32'h0, 32'hF, OKAY, "interrupt status after reset");
    read_step(REG_IRQ_ENABLE, 32'h0, 32'hF, OKAY, "interrupt enable after reset");
    irq_step(1'b0, "irq after reset");
    read_step(16'h0060, 32'h0, 32'hFFFF_FFFF, SLVERR, "unmapped read");
    read_step(16'h3000, 32'h0, 32'hFFFF_FFFF, SLVERR, "unmapped read");
    read_step(REG_ID + 16'h1, 32'h0, 32'hFFFF_FFFF, SLVERR, "misaligned read");
    read_step(PARAM_WINDOW + 16'h2, 32'h0, 32'hFFFF_FFFF, SLVERR, "misaligned window read");
    write_step(16'h0060, 32'h0, 4'hF, SLVERR, "unmapped write");
    write_step(16'h0800, 32'h0, 4'hF, SLVERR, "unmapped write");
    write_step(REG_IRQ_ENABLE + 16'h3, 32'hF, 4'hF, SLVERR, "misaligned write");
    read_step(REG_IRQ_ENABLE, 32'h0, 32'hF, OKAY, "a misaligned write changes nothing");
    write_step(REG_ID, 32'h0, 4'hF, OKAY, "write to a read-only register");
    read_step(REG_ID, ID_VALUE, 32'hFFFF_FFFF, OKAY, "identity after a write to it");
    read_step(REG_SLOT_COMMIT, 32'h0, 32'hFFFF_FFFF, OKAY, "command registers read as zero");
    read_step(REG_DISP_PUSH, 32'h0, 32'hFFFF_FFFF, OKAY, "command registers read as zero");

    // byte strobes on the plain registers
    write_step(REG_CTRL, 32'h1, 4'h0, OKAY, "CTRL without strobes");
    read_step(REG_CTRL, 32'h0, 32'h1, OKAY, "CTRL ignores a write without strobes");
    write_step(REG_IRQ_ENABLE, 32'hF, 4'h1, OKAY, "interrupt enable");
    read_step(REG_IRQ_ENABLE, 32'hF, 32'hF, OKAY, "interrupt enable read back");
    write_step(REG_IRQ_ENABLE, 32'h0, 4'hE, OKAY, "interrupt enable upper strobes");
    read_step(REG_IRQ_ENABLE, 32'hF, 32'hF, OKAY, "interrupt enable keeps byte 0");
    run_steps();

    // AW waits for W
    ctrl_drive();
    axil_awaddr = REG_IRQ_ENABLE;
    axil_awvalid = 1'b1;
    axil_bready = 1'b1;
    repeat (6) begin
      ctrl_sample();
      if (axil_awready) fail("awready rose before wvalid");
    end
    ctrl_drive();
    axil_wdata = 32'h9;
    axil_wstrb = 4'hF;
    axil_wvalid = 1'b1;
    do ctrl_sample(); while (!axil_awready);
    ctrl_drive();
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    do ctrl_sample(); while (!axil_bvalid);
    if (axil_bresp != 2'b00) fail("write after a late W was not OKAY");
    ctrl_drive();
    axil_bready = 1'b0;

    // a read and a write pending together: the read is served first and sees the old value
    fork
      read_expect(REG_IRQ_ENABLE, 32'h9, 32'hF, OKAY, "read pending together with a write");
      write_expect(REG_IRQ_ENABLE, 32'h8, 4'hF, OKAY, "write pending together with a read");
    join
    read_step(REG_IRQ_ENABLE, 32'h8, 32'hF, OKAY, "interrupt enable after the pair");

    // parameter window: low half held, high half writes the word
    write_step(PARAM_WINDOW + 16'h0728, 32'hA5A5_0F0F, 4'hF, OKAY, "parameter low half");
    write_step(PARAM_WINDOW + 16'h072C, 32'h1234_5678, 4'hF, OKAY, "parameter high half");
    read_step(PARAM_WINDOW + 16'h0728, 32'hA5A5_0F0F, 32'hFFFF_FFFF, OKAY, "parameter low half read back");
    read_step(PARAM_WINDOW + 16'h072C, 32'h1234_5678, 32'hFFFF_FFFF, OKAY, "parameter high half read back");
    write_step(PARAM_WINDOW + 16'h0728, 32'hFFFF_FFFF, 4'h3, SLVERR, "parameter write without every strobe");
    write_step(PARAM_WINDOW + 16'h072C, 32'hFFFF_FFFF, 4'h7, SLVERR, "parameter write without every strobe");
    read_step(PARAM_WINDOW + 16'h0728, 32'hA5A5_0F0F, 32'hFFFF_FFFF, OKAY, "parameter word kept after a refused write");
    read_step(PARAM_WINDOW + 16'h072C, 32'h1234_5678, 32'hFFFF_FFFF, OKAY, "parameter word kept after a refused write");

    // Gaussian window: three words held, the fourth writes all 128 bits
    write_step(GAUSS_WINDOW + 16'h0FF0, 32'h0801_07FF, 4'hF, OKAY, "Gaussian word 0");
    write_step(GAUSS_WINDOW + 16'h0FF4, 32'h0123_0F00, 4'hF, OKAY, "Gaussian word 1");
    write_step(GAUSS_WINDOW + 16'h0FF8, 32'h0456_0789, 4'hF, OKAY, "Gaussian word 2");
    write_step(GAUSS_WINDOW + 16'h0FFC, 32'h0ABC_0DEF, 4'hF, OKAY, "Gaussian word 3");
    read_step(GAUSS_WINDOW + 16'h0FF0, 32'h0801_07FF, 32'hFFFF_FFFF, OKAY, "Gaussian word 0 read back");
    read_step(GAUSS_WINDOW + 16'h0FF4, 32'h0123_0F00, 32'hFFFF_FFFF, OKAY, "Gaussian word 1 read back");
    read_step(GAUSS_WINDOW + 16'h0FF8, 32'h0456_0789, 32'hFFFF_FFFF, OKAY, "Gaussian word 2 read back");
    read_step(GAUSS_WINDOW + 16'h0FFC, 32'h0ABC_0DEF, 32'hFFFF_FFFF, OKAY, "Gaussian word 3 read back");
    write_step(GAUSS_WINDOW + 16'h0FFC, 32'h0, 4'hE, SLVERR, "Gaussian write without every strobe");
    read_step(GAUSS_WINDOW + 16'h0FFC, 32'h0ABC_0DEF, 32'hFFFF_FFFF, OKAY, "Gaussian word kept after a refused write");

    // watermark registers
    for (int k = 0; k < 4; k++) begin
      read_step(REG_WM_CORE0 + 16'(4 * k), core_start[CDEF_COUNT][k], 32'hFFFF, OKAY, $sformatf("WM_CORE of core %0d", k));
      read_step(REG_WM_FINAL0 + 16'(4 * k), core_start[FINAL_COUNT][k], 32'hFFFF, OKAY, $sformatf("WM_FINAL of core %0d", k));
      read_step(REG_WM_UP0 + 16'(4 * k), 32'h0, 32'hFFFF, OKAY, $sformatf("WM_UP of core %0d", k));
    end
    run_steps();

    // commands: a first commit, then every error case
    slot = decode_order.size() != 0 ? decode_order[0] : 0;
    spare = (slot + 1) % 8;
    while (case_slots[spare]) spare = (spare + 1) % 8;
    for (int i = 0; i < write_count; i++)
      if (axil_mem[i][47:32] >= PARAM_WINDOW + 16'(256 * slot) && axil_mem[i][47:32] < PARAM_WINDOW + 16'(256 * slot + 256))
        write_step(axil_mem[i][47:32], axil_mem[i][31:0], 4'hF, OKAY, "parameter set");
    write_step(REG_SLOT_COMMIT, slot, 4'hE, OKAY, "commit without strobe 0");
    read_step(REG_SLOT_STATE, 32'h0, 32'hFF, OKAY, "a command without strobe 0 does nothing");
    write_step(REG_SLOT_COMMIT, slot, 4'hF, OKAY, "commit");
    read_step(REG_SLOT_STATE, 32'h1 << slot, 32'hFF, OKAY, "slot state after commit");
    read_step(REG_IRQ_STATUS, 32'h0, 32'h8, OKAY, "no command error after a good commit");
    write_step(REG_SLOT_COMMIT, slot, 4'hF, OKAY, "second commit of a slot");
    poll_step(REG_IRQ_STATUS, 32'h8, 32'h8, "command error after a second commit");
    irq_step(1'b1, "irq with the command error enabled");
    write_step(REG_IRQ_STATUS, 32'h8, 4'hF, OKAY, "clear command error");
    read_step(REG_IRQ_STATUS, 32'h0, 32'h8, OKAY, "command error cleared");
    irq_step(1'b0, "irq after the command error was cleared");
    write_step(REG_SLOT_RELEASE, spare, 4'hF, OKAY, "release of a free slot");
    poll_step(REG_IRQ_STATUS, 32'h8, 32'h8, "command error after releasing a free slot");
    write_step(REG_IRQ_STATUS, 32'h8, 4'hF, OKAY, "clear command error");
    write_step(REG_DISP_PUSH, spare, 4'hF, OKAY, "push of a free slot");
    poll_step(REG_IRQ_STATUS, 32'h8, 32'h8, "command error after pushing a free slot");
    write_step(REG_IRQ_STATUS, 32'h8, 4'hF, OKAY, "clear command error");

    // the display queue fills to eight while the Gaussian table is not ready
    for (int i = 0; i < 8; i++) write_step(REG_DISP_PUSH, slot, 4'hF, OKAY, "push");
    write_step(REG_DISP_PUSH, slot, 4'hE, OKAY, "push without strobe 0");
    read_step(REG_STATUS, {21'h0, 3'(slot), 4'd8, 4'h0}, 32'h0000_07F1, OKAY, "full display queue");
    read_step(REG_IRQ_STATUS, 32'h0, 32'h8, OKAY, "eight pushes are no error");
    write_step(REG_DISP_PUSH, slot, 4'hF, OKAY, "ninth push");
    poll_step(REG_IRQ_STATUS, 32'h8, 32'h8, "command error after a ninth push");
    write_step(REG_IRQ_STATUS, 32'h8, 4'hF, OKAY, "clear command error");
    write_step(REG_SLOT_RELEASE, slot, 4'hF, OKAY, "release of a queued slot");
    poll_step(REG_IRQ_STATUS, 32'h8, 32'h8, "command error after releasing a queued slot");
    read_step(REG_SLOT_STATE, 32'h1 << slot, 32'hFF, OKAY, "a refused release keeps the slot");
    write_step(REG_IRQ_STATUS, 32'hF, 4'hF, OKAY, "clear interrupts");
    write_step(REG_IRQ_ENABLE, 32'h1, 4'hF, OKAY, "interrupt enable");
    run_steps();

    // a core reset empties the queue and frees the slot
    core_drive();
    rst_core_n = 1'b0;
    core_cycles(30);
    read_step(REG_ABORTED, 32'h1 << slot, 32'hFF, OKAY, "aborted slots");
    read_step(REG_IRQ_STATUS, 32'h1, 32'hF, OKAY, "abort interrupt");
    irq_step(1'b1, "irq after a core reset aborted a frame");
    run_steps();
    rst_core_n = 1'b1;
    poll_step(REG_STATUS, 32'h0, 32'h1, "status after core reset");
    read_step(REG_STATUS, 32'h0, 32'h0000_00F1, OKAY, "display queue empty after core reset");
    read_step(REG_SLOT_STATE, 32'h0, 32'hFFFF_FFFF, OKAY, "slots free after core reset");
    read_step(REG_SLOT_STATE2, {16'h0, 8'(1 << slot), 8'h00}, 32'hFFFF, OKAY, "aborted bit after core reset");
    write_step(REG_IRQ_STATUS, 32'h1, 4'hF, OKAY, "clear abort");
    irq_step(1'b0, "irq after the abort bit was cleared");
    write_step(REG_SLOT_COMMIT, slot, 4'hF, OKAY, "commit of an aborted slot");
    read_step(REG_SLOT_STATE2, 32'h0, 32'hFF00, OKAY, "a commit clears the aborted bit");
    read_step(REG_SLOT_STATE, 32'h1 << slot, 32'hFF, OKAY, "slot state after the commit");
    write_step(REG_SLOT_RELEASE, slot, 4'hF, OKAY, "release");
    read_step(REG_IRQ_STATUS, 32'h0, 32'h8, OKAY, "no command error");
    run_steps();
  endtask

  // directed tests on the watermark gate and the core reset

  task automatic begin_directed(input string name);
    wm_mode = RELEASED;
    stall_percent = 0;
    gap_percent = 0;
    serial_final = 1'b0;
    sorted_cdef = 1'b0;
    reset_kind = 0;
    check_irq_bits = 1'b1;
    prepare_case(name);
  endtask

  task automatic write_table();
    logic [15:0] address;
    for (int i = 0; i < write_count; i++) begin
      address = axil_mem[i][47:32];
      if ((address >= GAUSS_WINDOW && address < GAUSS_WINDOW + 16'h1000) || address == REG_CTRL)
        write_expect(address, axil_mem[i][31:0], 4'hF, OKAY, "Gaussian table");
    end
  endtask

  task automatic write_set(input int slot);
    logic [15:0] address;
    for (int b = 0; b < 256; b += 4) begin
      address = PARAM_WINDOW + 16'(256 * slot + b);
      write_expect(address, shadow_word(address), 4'hF, OKAY, $sformatf("parameter set of slot %0d", slot));
    end
  endtask

  task automatic command(input logic [15:0] address, input int slot);
    write_expect(address, slot, 4'hF, OKAY, $sformatf("command %h for slot %0d", address, slot));
  endtask

  function automatic bit frame_out(input int table_id, input int slot);
    for (int r = 0; r < row_count[table_id]; r++)
      if (row_slot[table_id][r] == slot && row_progress[table_id][r] != row_beats[table_id][r]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit slot_sent(input int st, input int slot);
    for (int l = 4 * st; l < 4 * st + 4; l++)
      foreach (lane_rows[l][i]) if (row_slot[st][lane_rows[l][i]] == slot) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void release_counts();
    for (int k = 0; k < 4; k++) for (int c = 0; c < 2; c++) wm_target[c][k] = core_final[c][k];
  endfunction

  // counts of the next case of a run never turn back
  function automatic void counts_onward();
    for (int k = 0; k < 4; k++) for (int c = 0; c < 2; c++) wm_target[c][k] = high_water(wm_current[c][k], core_final[c][k]);
  endfunction

  function automatic void begin_traffic();
    plan_shown();
    case_busy = 1'b1;
    last_progress = cycle;
    last_input_cycle = cycle;
    stream_go[CDEF] = 1'b1;
    stream_go[FIN] = 1'b1;
  endfunction

  // frame committed ahead of its core's counts
  task automatic lead_test();
    int slot;
    int core;
    int spare;
    logic [7:0] spare_bit;
    logic [31:0] data;

    begin_directed("grain_border");
    slot = decode_order[0];
    core = slot_core[slot];
    for (int c = 0; c < 2; c++) core_start[c][core] -= LEAD;
    deadline += 2 * LEAD + TEMPLATE_CYCLES;
    reset_both();
    write_expect(REG_IRQ_ENABLE, 32'hF, 4'hF, OKAY, "interrupt enable");
    replay_writes(1'b0);
    writes_done = cycle;

    // a copy of the frame in a free slot, 32,767 rows ahead, then 32,767 rows behind
    spare = (slot + 1) % 8;
    while (case_slots[spare]) spare = (spare + 1) % 8;
    spare_bit = 8'(1 << spare);
    for (int b = 0; b < 256; b++) shadow[spare][b] = shadow[slot][b];
    shadow_put16(spare, PS_WM_BASE, wm_current[CDEF_COUNT][core] + LARGEST_LEAD);
    shadow_put16(spare, PS_WM_FINAL_BASE, wm_current[FINAL_COUNT][core] + LARGEST_LEAD);
    write_set(spare);
    command(REG_SLOT_COMMIT, spare);
    core_cycles(64);
    read_step(REG_SLOT_STATE, {16'h0, 8'h00, case_slots | spare_bit}, 32'hFFFF, OKAY, "slot states at the largest lead");
    read_step(REG_SLOT_STATE2, 32'h0, 32'hFFFF, OKAY, "restored bits at the largest lead");
    write_step(REG_SLOT_RELEASE, spare, 4'hF, OKAY, "release");
    run_steps();
    shadow_put16(spare, PS_WM_BASE, wm_current[CDEF_COUNT][core] - LARGEST_LEAD);
    shadow_put16(spare, PS_WM_FINAL_BASE, wm_current[FINAL_COUNT][core] - LARGEST_LEAD);
    write_set(spare);
    command(REG_SLOT_COMMIT, spare);
    poll_step(REG_SLOT_STATE, {16'h0, spare_bit, case_slots | spare_bit}, 32'hFFFF, "slot states 32,767 rows behind");
    poll_step(REG_SLOT_STATE2, {24'h0, spare_bit}, 32'hFFFF, "restored bits 32,767 rows behind");
    write_step(REG_SLOT_RELEASE, spare, 4'hF, OKAY, "release");
    run_steps();

    // the CDEF count climbs first, and the final count once the frame's templates are loaded
    start_streams();
    wm_target[FINAL_COUNT][core] = wm_current[FINAL_COUNT][core];
    while (wm_current[CDEF_COUNT][core] < slot_base[CDEF_COUNT][slot]) begin
      read_value(REG_SLOT_STATE, data);
      if (data[8 + slot] && wm_current[CDEF_COUNT][core] < slot_base[CDEF_COUNT][slot])
        fail($sformatf("slot %0d reads decoded with the CDEF count %0d rows short of its base", slot, slot_base[CDEF_COUNT][slot] - wm_current[CDEF_COUNT][core]));
      core_cycles(16);
    end
    while (int'(cycle) < writes_done + TEMPLATE_CYCLES) core_cycles(1);
    wm_target[FINAL_COUNT][core] = core_final[FINAL_COUNT][core];
    while (wm_current[FINAL_COUNT][core] < slot_base[FINAL_COUNT][slot]) begin
      read_value(REG_SLOT_STATE2, data);
      if (data[slot] && wm_current[FINAL_COUNT][core] < slot_base[FINAL_COUNT][slot])
        fail($sformatf("slot %0d reads restored with the final count %0d rows short of its base", slot, slot_base[FINAL_COUNT][slot] - wm_current[FINAL_COUNT][core]));
      core_cycles(16);
    end
    if (received[UP] == 0 || received[FG] != 0)
      fail($sformatf("%0d up_ and %0d fg_ beats out when the final count reached the base; expected up_ beats and no fg_ beat", received[UP], received[FG]));
    wait_outputs();
    finish_case();
  endtask

  // each frame with one of its two counts held at the base
  task automatic two_counts_test();
    int first;
    int second;
    int first_core;
    int second_core;

    begin_directed("two_counts");
    first = row_slot[FIN][0];
    second = decode_order[0] == first ? decode_order[1] : decode_order[0];
    first_core = slot_core[first];
    second_core = slot_core[second];
    reset_both();
    write_expect(REG_IRQ_ENABLE, 32'hF, 4'hF, OKAY, "interrupt enable");
    replay_writes(1'b0);
    writes_done = cycle;

    // CDEF rows of the first frame and final rows of the second wait. Each is offered only once the
    // other frame's rows on its stream are in, because its waiting head beat would hold them back.
    queue_slot(CDEF, second);
    queue_slot(CDEF, first);
    queue_slot(FIN, first);
    queue_slot(FIN, second);
    open_slots(8'hFF, 1'b1);
    slot_open[CDEF][first] = 1'b0;
    slot_open[FIN][second] = 1'b0;
    release_counts();
    wm_target[CDEF_COUNT][first_core] = core_start[CDEF_COUNT][first_core];
    wm_target[FINAL_COUNT][second_core] = core_start[FINAL_COUNT][second_core];
    begin_traffic();
    while (!(frame_out(UP, second) && frame_out(FG, first))) begin
      core_cycles(1);
      if (slot_sent(CDEF, second)) slot_open[CDEF][first] = 1'b1;
      if (slot_sent(FIN, first)) slot_open[FIN][second] = 1'b1;
      if (int'(cycle) > writes_done + TEMPLATE_CYCLES + 10000)
        fatal($sformatf("slot %0d is not all out of up_ on its CDEF count, or slot %0d not all out of fg_ on its final count", second, first));
    end
    core_cycles(HOLD_LIMIT);
    if (!(stream_valid[CDEF] && row_slot[CDEF][lane_rows[stream_lane[CDEF]][0]] == first &&
          stream_valid[FIN] && row_slot[FIN][lane_rows[stream_lane[FIN]][0]] == second))
      fatal("the rows behind the held counts were not offered");
    if (frame_first[UP][first] >= 0) fail($sformatf("slot %0d left up_ with its CDEF count held at the base", first));
    if (frame_first[FG][second] >= 0) fail($sformatf("slot %0d left fg_ with its final count held at the base", second));
    read_step(REG_SLOT_STATE, {16'h0, 8'(1 << second), 8'h00}, {16'h0, 8'(1 << first) | 8'(1 << second), 8'h00}, OKAY,
              "decoded follows the CDEF count alone");
    read_step(REG_SLOT_STATE2, {24'h0, 8'(1 << first)}, {24'h0, 8'(1 << first) | 8'(1 << second)}, OKAY,
              "restored follows the final count alone");
    read_step(REG_WM_CORE0 + 16'(4 * first_core), core_start[CDEF_COUNT][first_core], 32'hFFFF, OKAY, "WM_CORE of the held count");
    read_step(REG_WM_CORE0 + 16'(4 * second_core), core_final[CDEF_COUNT][second_core], 32'hFFFF, OKAY, "WM_CORE of the running count");
    read_step(REG_WM_FINAL0 + 16'(4 * first_core), core_final[FINAL_COUNT][first_core], 32'hFFFF, OKAY, "WM_FINAL of the running count");
    read_step(REG_WM_FINAL0 + 16'(4 * second_core), core_start[FINAL_COUNT][second_core], 32'hFFFF, OKAY, "WM_FINAL of the held count");
    run_steps();

    release_counts();
    wait_outputs();
    finish_case();
  endtask

  // head beats held at the gate ahead of released rows
  task automatic head_of_line_test();
    int first;
    int second;
    int core;
    int taken_before [2];

    begin_directed("head_of_line");
    first = row_slot[FIN][0];
    second = decode_order[0] == first ? decode_order[1] : decode_order[0];
    core = slot_core[first];
    reset_both();
    write_expect(REG_IRQ_ENABLE, 32'hF, 4'hF, OKAY, "interrupt enable");
    replay_writes(1'b0);
    writes_done = cycle;

    // the first final beat offered is the head of row 32, above the held count; rows 0 to 22 are released
    queue_slot(CDEF, first);
    queue_slot(CDEF, second);
    queue_slot(FIN, first);
    next_lane[FIN] = 1;
    if (lane_rows[4 * FIN + 1].size() == 0 || row_slot[FIN][lane_rows[4 * FIN + 1][0]] != first || row_line[FIN][lane_rows[4 * FIN + 1][0]] != 32)
      fatal("case head_of_line needs a shown frame with rows in the second band");
    open_slots(8'hFF, 1'b1);
    release_counts();
    wm_target[CDEF_COUNT][core] = core_start[CDEF_COUNT][core];
    wm_target[FINAL_COUNT][core] = core_start[FINAL_COUNT][core] + HELD_ROWS;
    begin_traffic();
    while (int'(cycle) < writes_done + TEMPLATE_CYCLES) core_cycles(1);
    for (int st = CDEF; st <= FIN; st++) taken_before[st] = taken[st];
    core_cycles(HOLD_LIMIT);
    if (taken[CDEF] != taken_before[CDEF] || taken[FIN] != taken_before[FIN])
      fail($sformatf("the streams moved behind waiting head beats (%0d cdef_ and %0d fin_ beats taken)", taken[CDEF] - taken_before[CDEF],
                     taken[FIN] - taken_before[FIN]));
    if (received[UP] != 0) fail($sformatf("%0d up_ beats passed the head of slot %0d row 0 waiting on cdef_", received[UP], first));
    if (received[FG] != 0) fail($sformatf("%0d fg_ beats passed the head of slot %0d row 32 waiting on fin_", received[FG], first));

    release_counts();
    wait_outputs();
    finish_case();
  endtask

  // row-serial CDEF traffic
  task automatic cdef_serial_test();
    int rate;
    begin_directed("serial_rows");
    sorted_cdef = 1'b1;
    reset_both();
    write_expect(REG_IRQ_ENABLE, 32'hF, 4'hF, OKAY, "interrupt enable");
    replay_writes(1'b0);
    writes_done = cycle;
    start_streams();
    wait_outputs();
    finish_case();
    rate = frame_rate(UP);
    $display("FIGURE upscale_serial_msps %0d", rate);
    if (rate < SERIAL_MSPS * 9 / 10 || rate > SERIAL_MSPS * 5 / 4)
      fail($sformatf("row-serial CDEF traffic was upscaled at %0d samples/us, but one slice at a time gives about %0d", rate, SERIAL_MSPS));
  endtask

  // core reset in mid-row, producers not restarted
  task automatic abort_drain_test();
    int cut;
    int other;
    int lane;
    bit fin_cut;

    begin_directed("abort_drain");
    cut = decode_order[0];
    other = decode_order[1];
    deadline += TEMPLATE_CYCLES;
    reset_both();
    write_expect(REG_IRQ_ENABLE, 32'hF, 4'hF, OKAY, "interrupt enable");

    // the other slot's set is written ahead, because window writes are refused during the reset
    write_table();
    write_set(cut);
    write_set(other);
    command(REG_SLOT_COMMIT, cut);
    command(REG_DISP_PUSH, cut);
    writes_done = cycle;
    queue_slot(CDEF, cut);
    queue_slot(FIN, cut);
    open_slots(8'(1 << cut), 1'b1);
    release_counts();
    begin_traffic();

    // a CDEF row with at least six beats to go, and a final row begun
    do begin
      core_cycles(1);
      lane = stream_lane[CDEF];
      fin_cut = 1'b0;
      for (int l = 4 * FIN; l < 4 * FIN + 4; l++) if (lane_beat[l] != 0) fin_cut = 1'b1;
    end while (!(rows_out[cut] >= 8 && fin_cut && stream_valid[CDEF] && lane_beat[lane] != 0 &&
                 row_beats[CDEF][lane_rows[lane][0]] - lane_beat[lane] >= 6));
    $display("core reset at cycle %0d in mid-row of slot %0d on both streams", cycle, cut);
    core_reset_begin(8'(1 << cut));
    clear_lanes(1'b1);
    queue_slot(CDEF, other);
    queue_slot(CDEF, cut);
    queue_slot(FIN, cut);
    plan_shown();
    leftover_gap = LEFTOVER_GAP;
    read_step(REG_ABORTED, 32'(1 << cut), 32'hFF, OKAY, "aborted slots");
    run_steps();
    core_cycles(20);
    core_reset_end();

    // the other slot, never shown, is committed at once
    command(REG_SLOT_COMMIT, other);
    slot_open[CDEF][other] = 1'b1;
    read_step(REG_SLOT_STATE2, {16'h0, 8'(1 << cut), 8'h00}, 32'hFF00, OKAY, "aborted bits after the other slot's commit");
    write_step(REG_IRQ_STATUS, 32'h1, 4'hF, OKAY, "clear the abort interrupt");
    run_steps();
    drain_leftovers();
    if (taken_at_leftover[CDEF][other] == 0)
      fail($sformatf("no beat of slot %0d was taken on cdef_ while the leftovers of slot %0d drained", other, cut));
    closure_reached("the core reset");

    // the cut slot again, at the end of its aborted frame
    leftover_gap = 0;
    rebase(8'(1 << cut));
    restart_progress(8'(1 << cut));
    write_set(cut);
    command(REG_SLOT_COMMIT, cut);
    command(REG_DISP_PUSH, cut);
    read_step(REG_SLOT_STATE2, 32'h0, 32'hFF00, OKAY, "aborted bits after the commit");
    run_steps();
    slot_discarding[cut] = 1'b0;
    open_slots(8'(1 << cut), 1'b1);
    release_counts();
    wait_outputs();
    finish_case();
  endtask

  // a slot shown twice with overlapping showings, then released and committed with another frame

  // final rows of the bands of some slices, each grained row expected once more
  function automatic void send_bands(input int slot, input bit [3:0] slices);
    for (int r = 0; r < row_count[FIN]; r++)
      if (row_slot[FIN][r] == slot && slices[row_slice[FIN][r]]) queue_row(FIN, r);
    for (int r = 0; r < row_count[FG]; r++) begin
      if (row_slot[FG][r] == slot && slices[row_slice[FG][r]] && row_progress[FG][r] == row_beats[FG][r]) begin
        row_progress[FG][r] = 0;
        expect_fg[row_tag[FG][r]].push_back(r);
      end
    end
    plan_shown();
  endfunction

  task automatic bands_out(input int slot, input bit [3:0] slices, input string what);
    bit done;
    do begin
      core_cycles(1);
      done = 1'b1;
      for (int r = 0; r < row_count[FG]; r++)
        if (row_slot[FG][r] == slot && slices[row_slice[FG][r]] && row_progress[FG][r] != row_beats[FG][r]) done = 1'b0;
    end while (!done);
    core_cycles(64);
    $display("%s out at cycle %0d", what, cycle);
  endtask

  task automatic displayed_is(input bit expected, input string what);
    logic [31:0] state;
    logic [31:0] status;
    read_value(REG_SLOT_STATE, state);
    read_value(REG_IRQ_STATUS, status);
    if (state[24] != expected || status[2] != expected)
      fail($sformatf("%s: slot 0 displayed bit %0d and IRQ_STATUS bit 2 %0d, expected %0d", what, state[24], status[2], expected));
  endtask

  task automatic shown_twice_test();
    int core;

    begin_directed("shown_twice");
    core = slot_core[0];
    deadline += 2 * TEMPLATE_CYCLES;
    reset_both();
    write_expect(REG_IRQ_ENABLE, 32'hF, 4'hF, OKAY, "interrupt enable");
    write_table();
    write_set(0);
    command(REG_SLOT_COMMIT, 0);
    command(REG_DISP_PUSH, 0);
    command(REG_DISP_PUSH, 0);
    writes_done = cycle;
    open_slots(8'h01, 1'b1);
    wm_target[FINAL_COUNT][core] = core_final[FINAL_COUNT][core];
    send_bands(0, 4'b1100);
    begin_traffic();

    // slices 2 and 3 finish both showings while slices 0 and 1 hold the first
    bands_out(0, 4'b1100, "first showing, slices 2 and 3");
    send_bands(0, 4'b1100);
    bands_out(0, 4'b1100, "second showing, slices 2 and 3");
    displayed_is(1'b0, "slices 0 and 1 hold the first showing");
    send_bands(0, 4'b0011);
    bands_out(0, 4'b0011, "first showing, slices 0 and 1");
    displayed_is(1'b1, "first showing finished by every slice");
    send_bands(0, 4'b0011);
    bands_out(0, 4'b0011, "second showing, slices 0 and 1");
    write_step(REG_IRQ_STATUS, 32'hF, 4'hF, OKAY, "clear interrupts");
    write_step(REG_SLOT_RELEASE, 0, 4'hF, OKAY, "release");
    read_step(REG_SLOT_STATE, 32'h0, 32'hFFFF_FFFF, OKAY, "slot states after release");
    run_steps();

    // the next frame on slot 0, finished first by slices 2 and 3
    prepare_case("reused_slot");
    deadline += TEMPLATE_CYCLES;
    write_set(0);
    command(REG_SLOT_COMMIT, 0);
    command(REG_DISP_PUSH, 0);
    clear_lanes(1'b0);
    open_slots(8'h01, 1'b1);
    wm_target[FINAL_COUNT][core] = core_final[FINAL_COUNT][core];
    send_bands(0, 4'b1100);
    begin_traffic();
    bands_out(0, 4'b1100, "next frame, slices 2 and 3");
    displayed_is(1'b0, "slices 0 and 1 have not started the next frame");
    send_bands(0, 4'b0011);
    bands_out(0, 4'b0011, "next frame, slices 0 and 1");
    displayed_is(1'b1, "next frame finished by every slice");
    case_busy = 1'b0;
    write_step(REG_IRQ_STATUS, 32'hF, 4'hF, OKAY, "clear interrupts");
    write_step(REG_SLOT_RELEASE, 0, 4'hF, OKAY, "release");
    read_step(REG_IRQ_STATUS, 32'h0, 32'h8, OKAY, "no command error");
    run_steps();
  endtask

  // parameter set of a slot in another case, to be committed ahead of that case
  logic [48:0] other_writes [0:MAX_WRITES-1];

  function automatic void load_set(input string name, input int slot);
    logic [15:0] address;
    logic [31:0] data;
    for (int i = 0; i < MAX_WRITES; i++) other_writes[i] = '1;
    $readmemh({"tests/cases/", name, "/axil.hex"}, other_writes);
    for (int b = 0; b < 256; b++) shadow[slot][b] = 8'h00;
    for (int i = 0; i < MAX_WRITES && !other_writes[i][48]; i++) begin
      address = other_writes[i][47:32];
      data = other_writes[i][31:0];
      if (parameter_address(address) && int'(address[10:8]) == slot)
        for (int b = 0; b < 4; b++) shadow[slot][int'(address[7:0]) + b] = data[8*b +: 8];
    end
  endfunction

  function automatic int rows_left(input int st);
    int count;
    count = 0;
    for (int l = 4 * st; l < 4 * st + 4; l++) count += lane_rows[l].size();
    return count;
  endfunction

  // slot 0 released and committed with the next frame while the slices still hold the end of its
  // showing: fg_ stops before the last final row, and the slices take that row too
  task automatic held_showing_test();
    int core;
    int waited;

    begin_directed("held_showing");
    core = slot_core[0];
    deadline += 2 * TEMPLATE_CYCLES;
    reset_both();
    write_expect(REG_IRQ_ENABLE, 32'hF, 4'hF, OKAY, "interrupt enable");
    write_table();
    write_set(0);
    command(REG_SLOT_COMMIT, 0);
    command(REG_DISP_PUSH, 0);
    writes_done = cycle;
    open_slots(8'h01, 1'b1);
    wm_target[FINAL_COUNT][core] = core_final[FINAL_COUNT][core];
    queue_slot(FIN, 0);
    begin_traffic();

    while (rows_left(FIN) > 1) core_cycles(1);
    fg_hold = 1'b1;
    waited = 0;
    while (!stream_empty(FIN)) begin
      core_cycles(1);
      waited++;
      if (waited > HOLD_LIMIT) fatal($sformatf("fin_ stopped while fg_ready was low, %0d of %0d final beats taken", taken_slot[FIN][0], beat_count[FIN]));
    end
    core_cycles(200);
    $display("every final row taken at cycle %0d, %0d of %0d grained beats out", cycle, received[FG], beat_count[FG]);
    if (frame_out(FG, 0)) fatal("every grained row left while fg_ready was low");
    displayed_is(1'b0, "the slices hold the end of the showing");

    // the next frame on slot 0, its final rows held back
    command(REG_SLOT_RELEASE, 0);
    load_set("held_showing_next", 0);
    write_set(0);
    command(REG_SLOT_COMMIT, 0);
    command(REG_DISP_PUSH, 0);
    fg_hold = 1'b0;
    bands_out(0, 4'hF, "released frame");
    core_cycles(200);
    displayed_is(1'b0, "the slices finished the released frame, no final row of the next frame sent");

    prepare_case("held_showing_next");
    deadline += 2 * TEMPLATE_CYCLES;
    clear_lanes(1'b0);
    open_slots(8'h01, 1'b1);
    wm_target[FINAL_COUNT][core] = high_water(wm_target[FINAL_COUNT][core], core_final[FINAL_COUNT][core]);
    queue_slot(FIN, 0);
    begin_traffic();
    bands_out(0, 4'hF, "next frame");
    displayed_is(1'b1, "next frame finished by every slice");
    case_busy = 1'b0;
    write_step(REG_IRQ_STATUS, 32'hF, 4'hF, OKAY, "clear interrupts");
    write_step(REG_SLOT_RELEASE, 0, 4'hF, OKAY, "release");
    read_step(REG_IRQ_STATUS, 32'h0, 32'h8, OKAY, "no command error");
    run_steps();
  endtask

  // slot 0 released while slices 2 and 3, which have no band in it, still hold slot 1 and have not
  // loaded slot 0, then committed with the next frame; their load of the released frame finishes it
  task automatic released_load_test();
    int core;
    logic [31:0] state;

    begin_directed("released_load");
    core = slot_core[0];
    deadline += 3 * TEMPLATE_CYCLES;
    reset_both();
    write_expect(REG_IRQ_ENABLE, 32'hF, 4'hF, OKAY, "interrupt enable");
    write_table();
    write_set(1);
    write_set(0);
    command(REG_SLOT_COMMIT, 1);
    command(REG_SLOT_COMMIT, 0);
    command(REG_DISP_PUSH, 1);
    command(REG_DISP_PUSH, 0);
    writes_done = cycle;
    open_slots(8'h03, 1'b1);
    wm_target[FINAL_COUNT][core] = core_final[FINAL_COUNT][core];
    send_bands(1, 4'b0011);
    send_bands(0, 4'b0011);
    begin_traffic();
    bands_out(0, 4'b0011, "slot 0, slices 0 and 1");
    core_cycles(200);
    displayed_is(1'b0, "slices 2 and 3 have not loaded slot 0");

    command(REG_SLOT_RELEASE, 0);
    load_set("held_showing_next", 0);
    write_set(0);
    command(REG_SLOT_COMMIT, 0);
    command(REG_DISP_PUSH, 0);
    send_bands(1, 4'b1100);
    bands_out(1, 4'b1100, "slot 1, slices 2 and 3");
    core_cycles(2000);
    read_value(REG_SLOT_STATE, state);
    if (state[25:24] != 2'b10)
      fail($sformatf("slices 2 and 3 finished slot 1 and loaded the released frame: displayed bits of slots 1 and 0 are %b, expected 10", state[25:24]));
    write_expect(REG_IRQ_STATUS, 32'hF, 4'hF, OKAY, "clear interrupts");

    prepare_case("held_showing_next");
    deadline += 2 * TEMPLATE_CYCLES;
    clear_lanes(1'b0);
    open_slots(8'h01, 1'b1);
    wm_target[FINAL_COUNT][core] = high_water(wm_target[FINAL_COUNT][core], core_final[FINAL_COUNT][core]);
    queue_slot(FIN, 0);
    begin_traffic();
    bands_out(0, 4'hF, "next frame");
    displayed_is(1'b1, "next frame finished by every slice");
    case_busy = 1'b0;
    write_step(REG_IRQ_STATUS, 32'hF, 4'hF, OKAY, "clear interrupts");
    write_step(REG_SLOT_RELEASE, 0, 4'hF, OKAY, "release");
    write_step(REG_SLOT_RELEASE, 1, 4'hF, OKAY, "release");
    read_step(REG_IRQ_STATUS, 32'h0, 32'h8, OKAY, "no command error");
    run_steps();
  endtask

  // size fields of a committed slot written again before its push
  task automatic size_rewrite_test();
    int slot;
    logic [15:0] address;

    begin_directed("size_rewrite");
    serial_final = 1'b1;
    slot = decode_order[0];
    reset_both();
    write_expect(REG_IRQ_ENABLE, 32'hF, 4'hF, OKAY, "interrupt enable");
    write_table();
    write_set(slot);
    command(REG_SLOT_COMMIT, slot);
    address = PARAM_WINDOW + 16'(256 * slot);
    write_expect(address, {16'd20, 16'd18}, 4'hF, OKAY, "UpscaledWidth and FrameWidth after commit");
    write_expect(address + 16'h4, 32'd43, 4'hF, OKAY, "FrameHeight after commit");
    write_expect(address + 16'h8, shadow_word(address + 16'h8), 4'hF, OKAY, "word 1 after commit");
    write_expect(address + 16'hC, shadow_word(address + 16'hC), 4'hF, OKAY, "word 1 after commit");
    read_expect(address, {16'd20, 16'd18}, 32'hFFFF_FFFF, OKAY, "word 0 as written after commit");
    command(REG_DISP_PUSH, slot);
    writes_done = cycle;
    start_streams();
    wait_outputs();
    finish_case();
  endtask

  // a core's frames counted in their order while slice 2's rows come last: X and Y whole and the
  // first half of Z from slices 0, 1 and 3, then slice 2's rows of X, then the rest
  task automatic wm_order_test();
    int core;
    int ends [$];
    int reached;
    int held;
    int slot;

    begin_directed("wm_order");
    core = slot_core[decode_order[0]];
    foreach (decode_order[i]) ends.push_back(slot_base[CDEF_COUNT][decode_order[i]] + slot_height[decode_order[i]]);
    reset_both();
    write_expect(REG_IRQ_ENABLE, 32'hF, 4'hF, OKAY, "interrupt enable");
    replay_writes(1'b0);
    writes_done = cycle;

    for (int r = 0; r < row_count[CDEF]; r++) begin
      slot = row_slot[CDEF][r];
      if (row_slice[CDEF][r] != 2 && (slot != decode_order[2] || row_need[CDEF][r] < slot_height[slot] / 2)) queue_row(CDEF, r);
    end
    held = 0;
    for (int r = 0; r < row_count[UP]; r++) begin
      slot = row_slot[UP][r];
      if (row_slice[UP][r] == 2 || (slot == decode_order[2] && row_need[UP][r] >= slot_height[slot] / 2)) held += row_beats[UP][r];
    end
    open_slots(8'hFF, 1'b1);
    release_counts();
    begin_traffic();
    while (received[UP] < beat_count[UP] - held) core_cycles(1);
    core_cycles(200);
    $display("slices 0, 1 and 3 are done at cycle %0d, wm_up_gray of core %0d counts %0d", cycle, core, wm_count[core]);
    for (int r = 0; r < row_count[CDEF]; r++) if (row_slice[CDEF][r] == 2 && row_slot[CDEF][r] == decode_order[0]) queue_row(CDEF, r);
    while (!frame_out(UP, decode_order[0])) core_cycles(1);
    core_cycles(200);
    $display("slot %0d is out at cycle %0d, wm_up_gray of core %0d counts %0d", decode_order[0], cycle, core, wm_count[core]);
    for (int r = 0; r < row_count[CDEF]; r++) begin
      slot = row_slot[CDEF][r];
      if (slot != decode_order[0] && (row_slice[CDEF][r] == 2 || (slot == decode_order[2] && row_need[CDEF][r] >= slot_height[slot] / 2)))
        queue_row(CDEF, r);
    end

    // each frame's end is reached in turn, and only once every row of the frame has left up_
    reached = 0;
    while (received[UP] < beat_count[UP] || reached < ends.size()) begin
      core_cycles(1);
      if (reached < ends.size() && wm_count[core] >= ends[reached]) begin
        if (!frame_out(UP, decode_order[reached]))
          fail($sformatf("wm_up_gray of core %0d reached %0d, the end of slot %0d, before that frame had left up_", core, wm_count[core], decode_order[reached]));
        reached++;
      end
      if (int'(cycle) > writes_done + 30000 + 2 * (ends[ends.size() - 1] - ends[0])) begin
        fail($sformatf("wm_up_gray of core %0d stopped at %0d with %0d of %0d frame ends reached", core, wm_count[core], reached, ends.size()));
        break;
      end
    end
    wait_outputs();
    finish_case();
  endtask

  // release of a slot whose head beat waits at the gate for room in a slice, then another core's frame
  task automatic release_gate_test();
    int first;
    int second;
    int core;
    int seen;
    int still;
    bit head_waiting;

    begin_directed("release_gate");
    first = decode_order[0];
    second = decode_order[1];
    core = slot_core[first];
    reset_both();
    write_expect(REG_IRQ_ENABLE, 32'hF, 4'hF, OKAY, "interrupt enable");
    write_set(first);
    write_set(second);
    command(REG_SLOT_COMMIT, first);
    writes_done = cycle;
    queue_slot(CDEF, first);
    open_slots(8'(1 << first), 1'b1);
    release_counts();
    begin_traffic();

    // a few rows leave, then up_ stops until cdef_ has taken nothing for a while
    while (rows_out[first] < 4) core_cycles(1);
    up_hold = 1'b1;
    seen = taken[CDEF];
    still = 0;
    while (still < 500) begin
      core_cycles(1);
      still = taken[CDEF] == seen ? still + 1 : 0;
      seen = taken[CDEF];
    end
    head_waiting = stream_valid[CDEF] && lane_beat[stream_lane[CDEF]] == 0;
    $display("cdef_ stopped at cycle %0d with %0d of %0d beats taken, a head beat offered: %0d", cycle, taken[CDEF], beat_count[CDEF], head_waiting);
    if (!head_waiting) fatal("cdef_ did not stop at a head beat of the slot to be released");

    // the release closes the frame: its core's count goes on to wm_base + H
    command(REG_SLOT_RELEASE, first);
    open_slots(8'(1 << first), 1'b0);
    clear_lanes(1'b1);
    closed_end[core] = slot_base[CDEF_COUNT][first] + slot_height[first];
    allowed[core] = high_water(allowed[core], closed_end[core]);
    up_hold = 1'b0;
    write_expect(REG_SLOT_COMMIT, second, 4'hF, OKAY, "commit after the release");
    queue_slot(CDEF, second);
    slot_open[CDEF][second] = 1'b1;
    while (!frame_out(UP, second)) begin
      core_cycles(1);
      if (int'(cycle) > writes_done + 40000)
        fatal($sformatf("cdef_ stopped after the release: %0d of slot %0d's CDEF beats taken, %0d up_ beats out", taken_slot[CDEF][second], second, received[UP]));
    end
    closure_reached("the release");
    core_cycles(64);
    if (!stream_empty(CDEF)) fail("beats of the released slot were not all taken");

    // the released slot is out of the case from here on
    case_slots[first] = 1'b0;
    slot_has_cdef[first] = 1'b0;
    finish_case();
  endtask

  // release of a shown slot with half of its final rows still to come, then another core's frame
  task automatic release_final_test();
    int first;
    int second;
    int beats;
    int seen;
    int still;
    int lane;

    begin_directed("release_final");
    first = row_slot[FIN][0];
    second = decode_order[0] == first ? decode_order[1] : decode_order[0];
    deadline += TEMPLATE_CYCLES;
    reset_both();
    write_expect(REG_IRQ_ENABLE, 32'hF, 4'hF, OKAY, "interrupt enable");
    replay_writes(1'b0);
    writes_done = cycle;
    queue_slot(FIN, first);
    open_slots(8'(1 << first) | 8'(1 << second), 1'b1);
    release_counts();
    begin_traffic();

    // the release once half of the first frame's final beats are in
    beats = 0;
    for (int r = 0; r < row_count[FIN]; r++) if (row_slot[FIN][r] == first) beats += row_beats[FIN][r];
    while (taken_slot[FIN][first] < beats / 2) core_cycles(1);
    $display("release of slot %0d at cycle %0d with %0d of its %0d final beats taken", first, cycle, taken_slot[FIN][first], beats);
    slot_undefined[first] = 1'b1;
    write_step(REG_SLOT_RELEASE, first, 4'hF, OKAY, "release with final rows to come");
    read_step(REG_IRQ_STATUS, 32'h0, 32'h8, OKAY, "no command error for the release");
    run_steps();

    // the rest of the released frame goes on without a commit
    seen = taken[FIN];
    still = 0;
    while (!slot_sent(FIN, first)) begin
      core_cycles(1);
      still = taken[FIN] == seen ? still + 1 : 0;
      seen = taken[FIN];
      if (still == HOLD_LIMIT) begin
        lane = stream_lane[FIN];
        fatal($sformatf("fin_ stopped after the release of slot %0d: %0d of its %0d final beats taken, fin_ready low for %0d cycles with %s beat %0d offered",
                        first, taken_slot[FIN][first], beats, HOLD_LIMIT, row_label(FIN, lane_rows[lane][0]), lane_beat[lane]));
      end
    end
    $display("the final beats of slot %0d are all taken at cycle %0d", first, cycle);

    // then the other frame, displayed once every slice has finished both
    queue_slot(FIN, second);
    plan_shown();
    while (!(frame_out(FG, first) && frame_out(FG, second))) begin
      core_cycles(1);
      if (int'(cycle) > writes_done + 2 * TEMPLATE_CYCLES + 20000)
        fatal($sformatf("slot %0d was not all out of fg_ after the release of slot %0d: %0d of its final beats taken", second, first, taken_slot[FIN][second]));
    end
    $display("slots %0d and %0d are out of fg_ at cycle %0d", first, second, cycle);
    poll_step(REG_SLOT_STATE, {8'(1 << second), 8'h00, 8'h00, 8'(1 << second)},
              {8'(1 << first) | 8'(1 << second), 8'(1 << first), 8'(1 << first), 8'(1 << first) | 8'(1 << second)},
              "released slot free and the other slot displayed");
    run_steps();

    // the released slot is out of the case from here on
    case_slots[first] = 1'b0;
    slot_has_fin[first] = 1'b0;
    finish_case();
  endtask

  // rows of a frame still inside the unit when its slot is released and committed again with the
  // core's next frame
  task automatic slot_reuse_test();
    int core;
    int held_rows;
    int tag;
    int index_of [int];
    int strays [int];
    bit chroma_out;

    begin_directed("slot_reuse");
    core = slot_core[0];
    reset_both();
    write_expect(REG_IRQ_ENABLE, 32'hF, 4'hF, OKAY, "interrupt enable");
    write_table();
    write_set(0);
    command(REG_SLOT_COMMIT, 0);
    writes_done = cycle;
    queue_slot(CDEF, 0);
    open_slots(8'h01, 1'b1);
    release_counts();
    begin_traffic();

    // some rows out, then the producer finishes the rows it has begun and up_ stops
    while (rows_out[0] < 12) core_cycles(1);
    clear_lanes(1'b1);
    while (leftover_beats() != 0) core_cycles(1);
    up_hold = 1'b1;
    core_cycles(500);
    for (int r = 0; r < row_count[UP]; r++) index_of[row_tag[UP][r]] = r;
    held_rows = 0;
    for (int r = 0; r < row_count[CDEF]; r++) begin
      tag = row_tag[CDEF][r];
      if (row_sent[CDEF][r] && row_progress[UP][index_of[tag]] != row_beats[UP][index_of[tag]]) begin
        stray_beats[tag] = row_beats[UP][index_of[tag]] - row_progress[UP][index_of[tag]];
        $display("slot 0 %s row %0d is inside the unit", plane_name(row_plane[CDEF][r]), row_line[CDEF][r]);
        held_rows++;
      end
    end
    if (held_rows == 0) fatal("no row of slot 0 is inside the unit when up_ stops");

    // the release closes the frame, and the slot takes the core's next frame at its end
    command(REG_SLOT_RELEASE, 0);
    open_slots(8'h01, 1'b0);
    closed_end[core] = slot_base[CDEF_COUNT][0] + slot_height[0];
    allowed[core] = high_water(allowed[core], closed_end[core]);
    closure_reached("the release");
    strays = stray_beats;
    prepare_case("slot_reuse_next");
    stray_beats = strays;
    write_set(0);
    command(REG_SLOT_COMMIT, 0);

    // the next frame's chroma rows go first, so that its luma rows in slice 0 are preceded only by
    // the released frame's rows there
    for (int r = 0; r < row_count[CDEF]; r++) if (row_plane[CDEF][r] != 0) queue_row(CDEF, r);
    open_slots(8'h01, 1'b1);
    counts_onward();
    up_hold = 1'b0;
    begin_traffic();
    do begin
      core_cycles(1);
      chroma_out = 1'b1;
      for (int r = 0; r < row_count[UP]; r++) if (row_plane[UP][r] != 0 && row_progress[UP][r] != row_beats[UP][r]) chroma_out = 1'b0;
    end while (!chroma_out);
    core_cycles(500);
    $display("chroma of slot 0 out at cycle %0d, wm_up_gray of core %0d counts %0d", cycle, core, wm_count[core]);
    for (int r = 0; r < row_count[CDEF]; r++) if (row_plane[CDEF][r] == 0) queue_row(CDEF, r);
    wait_outputs();
    foreach (stray_beats[t])
      if (stray_beats[t] != 0) fail($sformatf("%0d beats of the released frame's row with tag %h did not leave up_", stray_beats[t], t));
    finish_case();
  endtask

  // a frame whose base lies 32,768 or more counts ahead of its core's upscaled count
  task automatic far_base_test();
    int core;

    begin_directed("release_gate");
    core = slot_core[0];
    reset_both();
    write_expect(REG_IRQ_ENABLE, 32'hF, 4'hF, OKAY, "interrupt enable");
    write_table();
    write_set(0);
    command(REG_SLOT_COMMIT, 0);
    writes_done = cycle;
    queue_slot(CDEF, 0);
    open_slots(8'h01, 1'b1);
    release_counts();
    begin_traffic();
    while (!frame_out(UP, 0)) core_cycles(1);
    while (wm_count[core] != allowed[core]) core_cycles(1);
    write_step(REG_SLOT_RELEASE, 0, 4'hF, OKAY, "release");
    run_steps();
    $display("wm_up_gray of core %0d stands at %0d at cycle %0d", core, wm_count[core], cycle);

    // the core decodes frames without super-resolution, so its CDEF count moves on at once to the
    // next frame's base; no row waits on it
    wm_judged_from[core] = 32'h7FFF_FFFF;
    prepare_case("far_base");
    wm_current[CDEF_COUNT][core] = slot_base[CDEF_COUNT][4];
    wm_target[CDEF_COUNT][core] = slot_base[CDEF_COUNT][4];
    core_cycles(16);
    write_set(4);
    command(REG_SLOT_COMMIT, 4);
    wm_judged_from[core] = cycle + FAR_BASE_REACH;
    queue_slot(CDEF, 4);
    open_slots(8'h10, 1'b1);
    counts_onward();
    begin_traffic();
    core_cycles(FAR_BASE_REACH);
    $display("wm_up_gray of core %0d reads %0d against the base %0d at cycle %0d", core, wm_count[core], slot_base[CDEF_COUNT][4], cycle);
    wait_outputs();
    finish_case();
  endtask

  // core 1's frame Y becomes current with rows of three slices out, then a core reset or a release
  task automatic late_begun_test();
    int core;
    int first;
    int second;
    int held;

    for (int variant = 0; variant < 2; variant++) begin
      begin_directed("late_begun");
      first = decode_order[0];
      second = decode_order[1];
      core = slot_core[first];
      reset_both();
      write_expect(REG_IRQ_ENABLE, 32'hF, 4'hF, OKAY, "interrupt enable");
      write_table();
      write_set(first);
      write_set(second);
      command(REG_SLOT_COMMIT, first);
      command(REG_SLOT_COMMIT, second);
      writes_done = cycle;

      // slices 0, 2 and 3 send X and Y whole, then slice 1 sends X
      held = 0;
      for (int r = 0; r < row_count[CDEF]; r++) if (row_slice[CDEF][r] != 1) queue_row(CDEF, r);
      for (int r = 0; r < row_count[UP]; r++) if (row_slice[UP][r] == 1) held += row_beats[UP][r];
      open_slots(8'hFF, 1'b1);
      release_counts();
      begin_traffic();
      while (received[UP] < beat_count[UP] - held) core_cycles(1);
      for (int r = 0; r < row_count[CDEF]; r++) if (row_slice[CDEF][r] == 1 && row_slot[CDEF][r] == first) queue_row(CDEF, r);
      while (!frame_out(UP, first)) core_cycles(1);
      core_cycles(500);
      watermarks_settled("the end of X with slice 1 short of Y");
      $display("wm_up_gray of core %0d counts %0d with Y at %0d to %0d", core, wm_count[core], slot_base[CDEF_COUNT][second],
               slot_base[CDEF_COUNT][second] + slot_height[second]);
      case_busy = 1'b0;

      if (variant == 0) begin
        core_reset_begin(case_slots);
        core_cycles(20);
        core_reset_end();
        closure_reached("the core reset");
        write_step(REG_IRQ_STATUS, 32'hF, 4'hF, OKAY, "clear interrupts");
        run_steps();
      end else begin
        command(REG_SLOT_RELEASE, second);
        closed_end[core] = slot_base[CDEF_COUNT][second] + slot_height[second];
        allowed[core] = high_water(allowed[core], closed_end[core]);
        closure_reached("the release");
        write_step(REG_SLOT_RELEASE, first, 4'hF, OKAY, "release");
        read_step(REG_SLOT_STATE, 32'h0, 32'hFF, OKAY, "slot states after release");
        run_steps();
      end
      clear_lanes(1'b0);
    end
  endtask

  // test selection

  function automatic void split_list(input string list, ref string items [$]);
    int start;
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (i > start) items.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  initial begin
    string names [$];
    string directed [$];
    int seed;
    for (int t = 0; t < 4; t++) begin
      row_count[t] = 0;
      beat_count[t] = 0;
      received[t] = 0;
    end
    for (int st = 0; st < 2; st++) begin
      stream_go[st] = 1'b0;
      stream_valid[st] = 1'b0;
      stream_fire[st] = 1'b0;
      next_lane[st] = 0;
      stream_lane[st] = 0;
      stream_index[st] = 0;
    end
    for (int k = 0; k < 4; k++) begin
      for (int c = 0; c < 2; c++) begin
        core_start[c][k] = 0;
        core_final[c][k] = 0;
      end
      core_used[k] = 1'b0;
      allowed[k] = 0;
      allowed_base[k] = 0;
      wm_judged_from[k] = 0;
      wm_count[k] = 0;
      wm_seen[k] = '0;
      wm_rate_failed[k] = 1'b0;
    end
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if (!$value$plusargs("case=%s", case_list)) case_list = test_name == "workload" ? "workload" : "";
    if (!$value$plusargs("directed=%s", directed_list)) directed_list = "";
    if ($value$plusargs("seed=%d", seed)) random_state = 32'h9E37_79B9 ^ seed;
    split_list(case_list, names);
    split_list(directed_list, directed);
    if (names.size() == 0) fatal($sformatf("test '%s' names no case (+case=NAME[,NAME])", test_name));
    foreach (directed[i])
      if (!(directed[i] inside {"lead", "two_counts", "cdef_serial", "abort_drain", "head_of_line", "shown_twice", "held_showing", "released_load", "size_rewrite", "wm_order",
                                 "release_gate", "release_final", "slot_reuse", "far_base", "late_begun"}))
        fatal($sformatf("unknown directed test '%s'", directed[i]));

    case (test_name)
      "workload": print_figures = 1'b1;
      "paced": begin
        wm_mode = PACED;
        check_paced_rate = 1'b1;
      end
      "cases": ;
      "serial": serial_final = 1'b1;
      "stalls": begin
        stall_percent = 30;
        gap_percent = 15;
      end
      "edge": begin
        wm_mode = EDGE;
        sorted_cdef = 1'b1;
      end
      "late": wm_mode = LATE;
      "core_reset": reset_kind = CORE_RESET;
      "ctrl_reset": reset_kind = CTRL_RESET;
      "axi": ;
      default: fatal($sformatf("unknown test '%s'", test_name));
    endcase
    @(posedge clk_core);

    if (test_name == "axi") register_checks(names[0]);
    foreach (names[i]) run_case(names[i]);

    if (print_figures) begin
      for (int k = 0; k < 4; k++) $display("slice %0d sent grained beats from cycle %0d to %0d", k, band_first[k], band_last[k]);
      $display("FIGURE grain_msps %0d", frame_rate(FG));
      $display("FIGURE upscale_msps %0d", frame_rate(UP));
    end
    if (check_paced_rate) begin
      $display("FIGURE upscale_paced_msps %0d", frame_rate(UP));
      if (frame_rate(UP) < GOAL_MSPS)
        fail($sformatf("upscaling with release paced in 64-row steps ran at %0d samples/us, below %0d", frame_rate(UP), GOAL_MSPS));
    end

    foreach (directed[i]) begin
      case (directed[i])
        "lead": lead_test();
        "two_counts": two_counts_test();
        "cdef_serial": cdef_serial_test();
        "abort_drain": abort_drain_test();
        "shown_twice": shown_twice_test();
        "held_showing": held_showing_test();
        "released_load": released_load_test();
        "size_rewrite": size_rewrite_test();
        "wm_order": wm_order_test();
        "release_gate": release_gate_test();
        "release_final": release_final_test();
        "slot_reuse": slot_reuse_test();
        "far_base": far_base_test();
        "late_begun": late_begun_test();
        default: head_of_line_test();
      endcase
    end
    finish_run();
  end

endmodule
