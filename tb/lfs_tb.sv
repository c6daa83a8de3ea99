// Self-checking top-level testbench of lfs_top and its eight-lane lfs_top8
`timescale 1ns/1ps

// Design under test
// LFS_TB_TOP and LFS_TB_LANES come from the bench defines of an eight-lane
// design. Without them the bench drives the six-lane lfs_top.
`ifndef LFS_TB_TOP
`define LFS_TB_TOP lfs_top
`endif
`ifndef LFS_TB_LANES
`define LFS_TB_LANES 6
`endif

module lfs_tb;

  localparam int NUM_LANES = `LFS_TB_LANES;
  localparam int SCAN_CHAINS = 2 * NUM_LANES + 2;
  localparam int CASE_LANES_DEFAULT = 6;
  localparam int RS_BEATS = 480;
  localparam int MI_BEATS = 78;
  localparam int MAX_CASE = 16;
  localparam int MAX_PLAN = 48;
  localparam int MAX_EVENTS = 64;
  localparam int MAX_HISTORY = 256;
  localparam int NO_LIMIT = 32'h7fff_ffff;
  localparam int SB_CYCLES_LIMIT = 3000;
  localparam int SB_INTERVAL_LIMIT = 4080;
  localparam real APB_PERIOD = 10.0;
  localparam real SAMPLE_MARGIN = 0.05;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_ERRORS = 12'h00C;
  localparam logic [11:0] ADDR_SB_LOADED = 12'h010;
  localparam logic [11:0] ADDR_SB_DONE = 12'h014;
  localparam logic [31:0] ID_VALUE = {24'h4C4653, 8'(NUM_LANES)};

  localparam logic [31:0] CTRL_HOLD = 32'h1;
  localparam logic [31:0] CTRL_CLEAR_ERRORS = 32'h2;
  localparam logic [31:0] STATUS_BUSY = 32'h1;
  localparam logic [31:0] STATUS_HELD = 32'h2;
  localparam int ERROR_RS_FIRST = 0;
  localparam int ERROR_MI_FIRST = 1;
  localparam int ERROR_TAG = 2;
  localparam real APB_FIRST_RISE = 3.3;
  localparam real EDGE_TOLERANCE = 0.0005;
  localparam logic [15:0] TAG_BASE = 16'hFFFA;
  localparam int SYNC_EDGES = 3;
  localparam int SWEEP_PULSES = 24;

  // Design ports
  logic clk;
  logic rst_n;
  logic rs_valid;
  wire rs_ready;
  logic rs_first;
  logic [15:0] rs_tag;
  logic [319:0] rs_data;
  logic mi_valid;
  wire mi_ready;
  logic mi_first;
  logic [63:0] mi_data;
  wire res_valid;
  logic res_ready;
  wire res_first;
  wire [63:0] res_data;
  logic apb_pclk;
  logic apb_presetn;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic scan_en;
  logic test_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  wire [SCAN_CHAINS-1:0] scan_out;

  `LFS_TB_TOP dut (
    .clk(clk),
    .rst_n(rst_n),
    .rs_valid(rs_valid),
    .rs_ready(rs_ready),
    .rs_first(rs_first),
    .rs_tag(rs_tag),
    .rs_data(rs_data),
    .mi_valid(mi_valid),
    .mi_ready(mi_ready),
    .mi_first(mi_first),
    .mi_data(mi_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_first(res_first),
    .res_data(res_data),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name;
  string case_root;
  string case_name;
  int seed;
  real period;
  real settle_window;
  longint watchdog_limit;

  // Case contents
  logic [319:0] rs_memory [0:MAX_CASE*RS_BEATS-1];
  logic [63:0] mi_memory [0:MAX_CASE*MI_BEATS-1];
  logic [63:0] res_memory [0:2*MAX_CASE-1];
  logic [31:0] count_memory [0:0];
  logic [31:0] lanes_memory [0:0];
  int case_superblocks;

  // Play plans and expected results
  // Each planned superblock carries a tag, its case tag unless a run numbers them itself.
  int rs_plan_line [0:MAX_PLAN*RS_BEATS-1];
  bit rs_plan_first [0:MAX_PLAN*RS_BEATS-1];
  logic [15:0] rs_plan_tag [0:MAX_PLAN*RS_BEATS-1];
  int rs_plan_length;
  int mi_plan_line [0:MAX_PLAN*MI_BEATS-1];
  bit mi_plan_first [0:MAX_PLAN*MI_BEATS-1];
  logic [15:0] mi_plan_tag [0:MAX_PLAN*MI_BEATS-1];
  int mi_plan_length;
  int expected_line [0:2*MAX_PLAN-1];
  logic [15:0] expected_tag [0:2*MAX_PLAN-1];
  int expected_length;
  int expected_position;

  // Sender and sink state
  longint cycle;
  int rs_position;
  int rs_driven_line;
  int rs_limit;
  int rs_accepted;
  bit rs_busy;
  int rs_jump;
  int rs_gap_percent;
  int rs_burst;
  int mi_position;
  int mi_driven_line;
  int mi_limit;
  int mi_accepted;
  bit mi_busy;
  int mi_jump;
  int mi_gap_percent;
  int mi_burst;
  int res_limit;
  int res_taken;
  int res_stall_percent;
  int res_burst;
  bit res_held;
  bit res_held_first;
  logic [63:0] res_held_data;
  logic [31:0] gap_random;
  logic [31:0] fill_random;

  // Core reset control
  // A reset pin acts at the third rising edge of its clock after it falls and lets go at
  // the third after it rises (SYNC_EDGES, the first in test mode). The bench's model of
  // the domain is cleared at the edge where the reset takes effect.
  bit outputs_judged;
  bit core_reset_pending;
  realtime core_reset_enter_time;
  logic [2:0] outputs_at_fall;
  bit core_quiet;
  bit core_release_request;
  bit core_releasing;
  longint core_release_mark;
  longint rs_accept_after_release;
  longint mi_accept_after_release;
  realtime core_reset_time;

  // APB side
  bit apb_reset_pending;
  realtime apb_reset_enter_time;
  logic pready_at_fall;
  bit apb_quiet;
  bit apb_releasing;
  longint apb_cycle;
  longint apb_release_mark;
  realtime apb_done_time;

  // Receiver and register models
  int rs_count;
  bit rs_synced;
  int mi_count;
  bit mi_synced;
  logic [1:0] ctrl_model;
  logic [2:0] errors_model;
  realtime errors_history_time [0:MAX_HISTORY-1];
  logic [2:0] errors_history_value [0:MAX_HISTORY-1];
  int errors_history_length;
  realtime load_done_time [0:MAX_EVENTS-1];
  int loads_done;
  realtime result_first_time [0:MAX_EVENTS-1];
  int results_first_taken;
  realtime result_last_time [0:MAX_EVENTS-1];
  int results_last_taken;

  // Pairing model
  // Complete loads and mode infos wait here until the sequencer's tag rule pairs or
  // discards them. A superblock is -1 when its beats did not all come from one case
  // superblock in order, and its result is then checked by tag alone.
  int load_sb;
  logic [15:0] load_tag;
  int load_next_line;
  bit load_pure;
  int info_sb;
  logic [15:0] info_tag;
  int info_next_line;
  bit info_pure;
  int load_list_sb [0:MAX_HISTORY-1];
  logic [15:0] load_list_tag [0:MAX_HISTORY-1];
  int load_list_length;
  int load_list_head;
  int info_list_sb [0:MAX_HISTORY-1];
  logic [15:0] info_list_tag [0:MAX_HISTORY-1];
  longint info_list_cycle [0:MAX_HISTORY-1];
  int info_list_length;
  int info_list_head;
  int predicted_sb [0:MAX_HISTORY-1];
  logic [15:0] predicted_tag [0:MAX_HISTORY-1];
  int predicted_length;
  int predicted_position;
  bit predicted_second;
  int last_paired_sb;
  int discards;

  // First beats taken, by tag, for runs that look for the first superblock after a reset
  logic [15:0] rs_first_log_tag [0:MAX_HISTORY-1];
  longint rs_first_log_cycle [0:MAX_HISTORY-1];
  int rs_first_log_length;
  logic [15:0] mi_first_log_tag [0:MAX_HISTORY-1];
  longint mi_first_log_cycle [0:MAX_HISTORY-1];
  int mi_first_log_length;

  // Workload measurements
  longint load_first_cycle [0:MAX_EVENTS-1];
  longint load_last_cycle [0:MAX_EVENTS-1];
  longint current_first_cycle;
  longint result_offer_cycle [0:MAX_EVENTS-1];
  int results_offered;

  int failures;

  // Failure report
  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL in run %s at cycle %0d (%0t)", test_name, cycle, $realtime);
    $error("%s", message);
    if (failures >= 50) begin
      $display("BENCH FAIL: too many failures");
      $finish;
    end
  endtask

  // Pseudo-random sources
  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic int gap_draw(input int range);
    gap_random = next_random(gap_random);
    return int'(gap_random % range);
  endfunction

  function automatic logic [31:0] fill_word();
    fill_random = next_random(fill_random);
    return fill_random;
  endfunction

  function automatic logic [319:0] fill_beat();
    logic [319:0] beat;
    for (int word = 0; word < 10; word++) begin
      beat[32*word +: 32] = fill_word();
    end
    return beat;
  endfunction

  // Result beat decoding
  function automatic string describe_result(input logic [63:0] beat, input int index);
    if (index == 0) begin
      return $sformatf("tag %04h, winners luma %0d Cb %0d Cr %0d, luma sum %0d, bits 30:28 %0d",
                       beat[15:0], beat[19:16], beat[23:20], beat[27:24], beat[63:31], beat[30:28]);
    end
    return $sformatf("Cb sum %0d, Cr sum %0d, bits 63:62 %0d", beat[30:0], beat[61:31], beat[63:62]);
  endfunction

  // Case loading
  // Cases of another lane count than six sit in folders named for it (top8_random) and
  // carry their lane count in lanes.hex.
  function automatic string case_folder(input string name);
    if (NUM_LANES == CASE_LANES_DEFAULT) begin
      return {case_root, "/", name};
    end
    return $sformatf("%s/top%0d_%s", case_root, NUM_LANES, name);
  endfunction

  task automatic check_case_lanes(input string folder);
    int handle;
    lanes_memory[0] = CASE_LANES_DEFAULT;
    handle = $fopen({folder, "/lanes.hex"}, "r");
    if (handle != 0) begin
      $fclose(handle);
      $readmemh({folder, "/lanes.hex"}, lanes_memory);
    end
    if (lanes_memory[0] != NUM_LANES) begin
      fail($sformatf("case folder %s holds results for %0d lanes, the design has %0d", folder, lanes_memory[0], NUM_LANES));
      finish_run();
    end
  endtask

  task automatic load_case(input string name);
    string folder;
    int rs_lines;
    int mi_lines;
    folder = case_folder(name);
    case_name = name;
    check_case_lanes(folder);
    count_memory[0] = '1;
    for (int line = 0; line < MAX_CASE * RS_BEATS; line++) begin
      rs_memory[line] = '1;
    end
    for (int line = 0; line < MAX_CASE * MI_BEATS; line++) begin
      mi_memory[line] = '1;
    end
    for (int line = 0; line < 2 * MAX_CASE; line++) begin
      res_memory[line] = '1;
    end

    $readmemh({folder, "/count.hex"}, count_memory);
    if (count_memory[0] == '1 || count_memory[0] == 0 || count_memory[0] > MAX_CASE) begin
      fail($sformatf("case %s: count.hex is missing or holds %0h superblocks (1 to %0d allowed)",
                     name, count_memory[0], MAX_CASE));
      finish_run();
    end
    case_superblocks = int'(count_memory[0]);
    rs_lines = case_superblocks * RS_BEATS;
    mi_lines = case_superblocks * MI_BEATS;

    $readmemh({folder, "/rs.hex"}, rs_memory);
    $readmemh({folder, "/mi.hex"}, mi_memory);
    $readmemh({folder, "/res.hex"}, res_memory);

    // Line counts from sentinels
    if (rs_memory[rs_lines-1] == '1 || (case_superblocks < MAX_CASE && rs_memory[rs_lines] != '1)) begin
      fail($sformatf("case %s: rs.hex does not hold exactly %0d lines", name, rs_lines));
    end
    if (mi_memory[mi_lines-1] == '1 || (case_superblocks < MAX_CASE && mi_memory[mi_lines] != '1)) begin
      fail($sformatf("case %s: mi.hex does not hold exactly %0d lines", name, mi_lines));
    end
    if (res_memory[2*case_superblocks-1] == '1
        || (case_superblocks < MAX_CASE && res_memory[2*case_superblocks] != '1)) begin
      fail($sformatf("case %s: res.hex does not hold exactly %0d lines", name, 2 * case_superblocks));
    end

    // Reserved result fields
    for (int sb = 0; sb < case_superblocks; sb++) begin
      if (res_memory[2*sb][30:28] != 0 || res_memory[2*sb+1][63:62] != 0
          || int'(res_memory[2*sb][19:16]) >= NUM_LANES || int'(res_memory[2*sb][23:20]) >= NUM_LANES
          || int'(res_memory[2*sb][27:24]) >= NUM_LANES) begin
        fail($sformatf("case %s: res.hex superblock %0d is not a valid result", name, sb));
      end
    end
    $display("case %s: %0d superblocks from %s for %0d lanes", name, case_superblocks, folder, NUM_LANES);
  endtask

  task automatic require_superblocks(input int needed);
    if (case_superblocks < needed) begin
      fail($sformatf("run %s needs %0d superblocks of case %s, which has %0d",
                     test_name, needed, case_name, case_superblocks));
      finish_run();
    end
  endtask

  // Plans
  function automatic logic [15:0] case_tag(input int sb);
    return mi_memory[sb*MI_BEATS][63:48];
  endfunction

  function automatic bit case_left_previous(input int sb);
    return mi_memory[sb*MI_BEATS][38];
  endfunction

  task automatic plan_rs_tagged(input int sb, input int from, input int count, input logic [15:0] tag);
    for (int beat = from; beat < from + count; beat++) begin
      rs_plan_line[rs_plan_length] = sb * RS_BEATS + beat;
      rs_plan_first[rs_plan_length] = (beat == 0);
      rs_plan_tag[rs_plan_length] = tag;
      rs_plan_length++;
    end
  endtask

  task automatic plan_rs(input int sb, input int from, input int count);
    plan_rs_tagged(sb, from, count, case_tag(sb));
  endtask

  // The tag goes into header beat 0 in place of the case's own.
  task automatic plan_mi_tagged(input int sb, input int from, input int count, input bit with_first,
                                input logic [15:0] tag);
    for (int beat = from; beat < from + count; beat++) begin
      mi_plan_line[mi_plan_length] = sb * MI_BEATS + beat;
      mi_plan_first[mi_plan_length] = with_first && (beat == 0);
      mi_plan_tag[mi_plan_length] = tag;
      mi_plan_length++;
    end
  endtask

  task automatic plan_mi(input int sb, input int from, input int count, input bit with_first);
    plan_mi_tagged(sb, from, count, with_first, case_tag(sb));
  endtask

  task automatic expect_beat(input int line, input logic [15:0] tag);
    expected_line[expected_length] = line;
    expected_tag[expected_length] = tag;
    expected_length++;
  endtask

  task automatic expect_result_tagged(input int sb, input logic [15:0] tag);
    expect_beat(2 * sb, tag);
    expect_beat(2 * sb + 1, tag);
  endtask

  task automatic expect_result(input int sb);
    expect_result_tagged(sb, case_tag(sb));
  endtask

  function automatic logic [63:0] case_result(input int sb, input int beat, input logic [15:0] tag);
    logic [63:0] value;
    value = res_memory[2*sb+beat];
    if (beat == 0) begin
      value[15:0] = tag;
    end
    return value;
  endfunction

  task automatic plan_whole_case();
    for (int sb = 0; sb < case_superblocks; sb++) begin
      plan_rs(sb, 0, RS_BEATS);
      plan_mi(sb, 0, MI_BEATS, 1'b1);
      expect_result(sb);
    end
  endtask

  task automatic open_streams();
    rs_limit = NO_LIMIT;
    mi_limit = NO_LIMIT;
    res_limit = NO_LIMIT;
  endtask

  // Register model
  task automatic record_errors();
    if (errors_history_length < MAX_HISTORY) begin
      errors_history_time[errors_history_length] = $realtime;
      errors_history_value[errors_history_length] = errors_model;
      errors_history_length++;
    end else begin
      fail("bench: ERRORS history is full");
    end
  endtask

  task automatic raise_error(input int index);
    if (!ctrl_model[1] && !errors_model[index]) begin
      errors_model[index] = 1'b1;
      record_errors();
    end
  endtask

  // Everything in flight is lost, and every paired superblock whose result was not taken.
  // The senders are not touched: a run that restarts a stream does so at the release.
  task automatic reset_core_model();
    rs_count = 0;
    rs_synced = 1'b0;
    mi_count = 0;
    mi_synced = 1'b0;
    errors_model = 3'b000;
    record_errors();
    loads_done = 0;
    results_first_taken = 0;
    results_last_taken = 0;
    res_held = 1'b0;
    load_list_head = load_list_length;
    info_list_head = info_list_length;
    if (predicted_second) begin
      predicted_position++;
      predicted_second = 1'b0;
    end
    predicted_length = predicted_position;
    last_paired_sb = -1;
  endtask

  // Pairing model
  task automatic predict(input int sb, input logic [15:0] tag);
    // A superblock with bit 38 takes its left levels from the last result, and the case's
    // results hold only for the order in which the case was generated.
    if (sb >= 0 && case_left_previous(sb) && !((sb == 0 && last_paired_sb == -1) || (sb > 0 && last_paired_sb == sb - 1))) begin
      fail($sformatf("bench: case %s superblock %0d follows the result of superblock %0d, its result is not in res.hex",
                     case_name, sb, last_paired_sb));
    end
    if (predicted_length >= MAX_HISTORY) begin
      fail("bench: too many paired superblocks");
      return;
    end
    predicted_sb[predicted_length] = sb;
    predicted_tag[predicted_length] = tag;
    predicted_length++;
    last_paired_sb = (sb >= 0) ? sb : -2;
  endtask

  // The older of two unequal tags is discarded: the mode info when (load - header) mod
  // 65536 is 1 to 32767, otherwise the load.
  task automatic pair_streams();
    logic [15:0] distance;
    while (load_list_head < load_list_length && info_list_head < info_list_length) begin
      if (load_list_tag[load_list_head] == info_list_tag[info_list_head]) begin
        predict((load_list_sb[load_list_head] == info_list_sb[info_list_head]) ? load_list_sb[load_list_head] : -1,
                load_list_tag[load_list_head]);
        load_list_head++;
        info_list_head++;
        continue;
      end
      distance = load_list_tag[load_list_head] - info_list_tag[info_list_head];
      discards++;
      if (distance != 0 && !distance[15]) begin
        $display("pairing: mode info of tag %04h discarded against load of tag %04h at cycle %0d",
                 info_list_tag[info_list_head], load_list_tag[load_list_head], cycle);
        info_list_head++;
      end else begin
        $display("pairing: load of tag %04h discarded against mode info of tag %04h at cycle %0d",
                 load_list_tag[load_list_head], info_list_tag[info_list_head], cycle);
        load_list_head++;
      end
      raise_error(ERROR_TAG);
    end
  endtask

  task automatic push_load();
    if (load_list_length >= MAX_HISTORY) begin
      fail("bench: too many loads");
      return;
    end
    load_list_sb[load_list_length] = load_pure ? load_sb : -1;
    load_list_tag[load_list_length] = load_tag;
    load_list_length++;
    pair_streams();
  endtask

  task automatic push_info();
    if (info_list_length >= MAX_HISTORY) begin
      fail("bench: too many mode infos");
      return;
    end
    info_list_sb[info_list_length] = info_pure ? info_sb : -1;
    info_list_tag[info_list_length] = info_tag;
    info_list_cycle[info_list_length] = cycle;
    info_list_length++;
    pair_streams();
  endtask

  // Stream acceptance
  task automatic accept_rs();
    bit first;
    int line;
    first = rs_first;
    line = rs_driven_line;
    rs_busy = 1'b0;
    rs_accepted++;
    rs_position++;
    if (core_releasing && rs_accept_after_release < 0) begin
      rs_accept_after_release = cycle;
    end

    if (first) begin
      if (rs_count != 0) begin
        raise_error(ERROR_RS_FIRST);
      end
      rs_synced = 1'b1;
      rs_count = 0;
      current_first_cycle = cycle;
      load_sb = line / RS_BEATS;
      load_tag = rs_tag;
      load_pure = (line % RS_BEATS == 0);
      if (rs_first_log_length < MAX_HISTORY) begin
        rs_first_log_tag[rs_first_log_length] = rs_tag;
        rs_first_log_cycle[rs_first_log_length] = cycle;
        rs_first_log_length++;
      end
    end else if (rs_count == 0) begin
      // After a core reset beats are dropped without a flag until a first beat.
      if (rs_synced) begin
        raise_error(ERROR_RS_FIRST);
      end
      return;
    end else if (line != load_next_line) begin
      load_pure = 1'b0;
    end
    load_next_line = line + 1;

    rs_count++;
    if (rs_count == RS_BEATS) begin
      push_load();
      if (loads_done < MAX_EVENTS) begin
        load_done_time[loads_done] = $realtime;
        load_first_cycle[loads_done] = current_first_cycle;
        load_last_cycle[loads_done] = cycle;
      end
      loads_done++;
      rs_count = 0;
    end
  endtask

  task automatic accept_mi();
    bit first;
    int line;
    first = mi_first;
    line = mi_driven_line;
    mi_busy = 1'b0;
    mi_accepted++;
    mi_position++;
    if (core_releasing && mi_accept_after_release < 0) begin
      mi_accept_after_release = cycle;
    end

    if (first) begin
      if (mi_count != 0) begin
        raise_error(ERROR_MI_FIRST);
      end
      mi_synced = 1'b1;
      mi_count = 0;
      info_sb = line / MI_BEATS;
      info_tag = mi_data[63:48];
      info_pure = (line % MI_BEATS == 0);
      if (mi_first_log_length < MAX_HISTORY) begin
        mi_first_log_tag[mi_first_log_length] = mi_data[63:48];
        mi_first_log_cycle[mi_first_log_length] = cycle;
        mi_first_log_length++;
      end
    end else if (mi_count == 0) begin
      if (mi_synced) begin
        raise_error(ERROR_MI_FIRST);
      end
      return;
    end else if (line != info_next_line) begin
      info_pure = 1'b0;
    end
    info_next_line = line + 1;

    mi_count++;
    if (mi_count == MI_BEATS) begin
      mi_count = 0;
      push_info();
    end
  endtask

  // Result checking
  task automatic take_result();
    int line;
    logic [63:0] expected;
    bit expected_first;
    res_taken++;
    if (res_first) begin
      if (results_first_taken < MAX_EVENTS) begin
        result_first_time[results_first_taken] = $realtime;
      end
      results_first_taken++;
    end else begin
      if (results_last_taken < MAX_EVENTS) begin
        result_last_time[results_last_taken] = $realtime;
      end
      results_last_taken++;
    end

    check_predicted_result();
    if (expected_position >= expected_length) begin
      fail($sformatf("run %s: unexpected result beat first=%b data %016h (%s), all %0d expected beats already received",
                     test_name, res_first, res_data, describe_result(res_data, res_first ? 0 : 1), expected_length));
      return;
    end
    line = expected_line[expected_position];
    expected = case_result(line / 2, line % 2, expected_tag[expected_position]);
    expected_first = (line % 2 == 0);
    expected_position++;
    if (res_data !== expected || res_first !== expected_first) begin
      fail($sformatf("run %s: result mismatch on case %s superblock %0d beat %0d (result beat %0d of the run)\n  expected first=%b data %016h (%s)\n  received first=%b data %016h (%s)",
                     test_name, case_name, line / 2, line % 2, expected_position - 1,
                     expected_first, expected, describe_result(expected, line % 2),
                     res_first, res_data, describe_result(res_data, line % 2)));
    end
  endtask

  // Each result must be the next one the pairing model has paired, with its own tag and
  // sums. A tag that the model paired later means that results in between were dropped
  // or overwritten in the result FIFO.
  task automatic check_predicted_result();
    int beat;
    int later;
    logic [63:0] expected;
    beat = res_first ? 0 : 1;
    if (predicted_position >= predicted_length) begin
      fail($sformatf("run %s: result beat first=%b data %016h (%s) with no paired superblock left in the bench model",
                     test_name, res_first, res_data, describe_result(res_data, beat)));
      return;
    end
    if (beat != int'(predicted_second)) begin
      fail($sformatf("run %s: result beat first=%b where beat %0d of the result of tag %04h was due",
                     test_name, res_first, predicted_second, predicted_tag[predicted_position]));
      if (beat == 1) begin
        return;
      end
      predicted_position++;
      predicted_second = 1'b0;
      if (predicted_position >= predicted_length) begin
        return;
      end
    end
    if (beat == 0 && res_data[15:0] !== predicted_tag[predicted_position]) begin
      later = -1;
      for (int index = predicted_position + 1; index < predicted_length; index++) begin
        if (predicted_tag[index] == res_data[15:0] && later < 0) begin
          later = index;
        end
      end
      if (later >= 0) begin
        fail($sformatf("run %s: result dropped or overwritten: %0d result(s) from tag %04h on missing before the result of tag %04h",
                       test_name, later - predicted_position, predicted_tag[predicted_position], res_data[15:0]));
        predicted_position = later;
      end else begin
        fail($sformatf("run %s: result with tag %04h where the result of tag %04h was due (%s)",
                       test_name, res_data[15:0], predicted_tag[predicted_position], describe_result(res_data, 0)));
      end
    end
    if (predicted_sb[predicted_position] >= 0) begin
      expected = case_result(predicted_sb[predicted_position], beat, predicted_tag[predicted_position]);
      if (res_data !== expected) begin
        fail($sformatf("run %s: result of tag %04h (case %s superblock %0d) beat %0d differs from the bench model\n  expected %016h (%s)\n  received %016h (%s)",
                       test_name, predicted_tag[predicted_position], case_name, predicted_sb[predicted_position], beat,
                       expected, describe_result(expected, beat), res_data, describe_result(res_data, beat)));
      end
    end
    if (beat == 1) begin
      predicted_position++;
    end
    predicted_second = (beat == 0);
  endtask

  task automatic sample_result();
    if (res_valid === 1'b1) begin
      if (res_held) begin
        if (res_first !== res_held_first || res_data !== res_held_data) begin
          fail($sformatf("result beat changed while stalled: was first=%b %016h, now first=%b %016h",
                         res_held_first, res_held_data, res_first, res_data));
        end
      end else if (res_first === 1'b1) begin
        if (results_offered < MAX_EVENTS) begin
          result_offer_cycle[results_offered] = cycle;
        end
        results_offered++;
      end
    end else if (res_held) begin
      fail($sformatf("res_valid fell while a result beat was stalled (first=%b %016h)", res_held_first, res_held_data));
    end

    if (res_valid === 1'b1 && res_ready) begin
      take_result();
    end
    res_held = (res_valid === 1'b1) && !res_ready;
    res_held_first = res_first;
    res_held_data = res_data;
  endtask

  // Core reset window checks
  task automatic check_core_quiet(input string where);
    if (rs_ready !== 1'b0 || mi_ready !== 1'b0 || res_valid !== 1'b0) begin
      fail($sformatf("core reset window (%s): rs_ready=%b mi_ready=%b res_valid=%b, all must be 0",
                     where, rs_ready, mi_ready, res_valid));
    end
  endtask

  // Stream drivers
  function automatic bit take_gap(input int percent, inout int burst);
    if (burst > 0) begin
      burst--;
      return 1'b1;
    end
    if (percent == 0) begin
      return 1'b0;
    end
    if (gap_draw(1000) < 3) begin
      burst = 20 + gap_draw(60);
      return 1'b1;
    end
    return gap_draw(100) < percent;
  endfunction

  task automatic drive_streams();
    if (!rs_busy) begin
      // rs_tag counts only with rs_first, so other beats carry noise there.
      if (rs_position < rs_plan_length && rs_position < rs_limit && !take_gap(rs_gap_percent, rs_burst)) begin
        rs_valid = 1'b1;
        rs_first = rs_plan_first[rs_position];
        rs_data = rs_memory[rs_plan_line[rs_position]];
        rs_tag = rs_plan_first[rs_position] ? rs_plan_tag[rs_position] : 16'(fill_word());
        rs_driven_line = rs_plan_line[rs_position];
        rs_busy = 1'b1;
      end else begin
        rs_valid = 1'b0;
        rs_first = fill_random[3];
        rs_data = fill_beat();
        rs_tag = 16'(fill_word());
      end
    end

    if (!mi_busy) begin
      if (mi_position < mi_plan_length && mi_position < mi_limit && !take_gap(mi_gap_percent, mi_burst)) begin
        mi_valid = 1'b1;
        mi_first = mi_plan_first[mi_position];
        mi_data = mi_memory[mi_plan_line[mi_position]];
        if (mi_plan_line[mi_position] % MI_BEATS == 0) begin
          mi_data[63:48] = mi_plan_tag[mi_position];
        end
        mi_driven_line = mi_plan_line[mi_position];
        mi_busy = 1'b1;
      end else begin
        mi_valid = 1'b0;
        mi_first = fill_random[7];
        mi_data = {fill_word(), fill_word()};
      end
    end

    res_ready = (res_taken < res_limit) && !take_gap(res_stall_percent, res_burst);
  endtask

  // Core cycle, driven after the falling edge and sampled just before the rising edge
  task automatic core_cycle_loop();
    forever begin
      @(negedge clk);
      if (core_release_request) begin
        rst_n = 1'b1;
        core_release_mark = cycle;
        core_releasing = 1'b1;
        rs_accept_after_release = -1;
        mi_accept_after_release = -1;
        if (rs_jump >= 0) begin
          rs_position = rs_jump;
          rs_jump = -1;
          rs_busy = 1'b0;
        end
        if (mi_jump >= 0) begin
          mi_position = mi_jump;
          mi_jump = -1;
          mi_busy = 1'b0;
        end
        core_release_request = 1'b0;
      end
      if (core_quiet) begin
        check_core_quiet("falling edge");
      end
      drive_streams();

      #(period / 2.0 - SAMPLE_MARGIN);
      cycle++;
      if (!outputs_judged) begin
        continue;
      end
      if (core_quiet) begin
        check_core_quiet("before rising edge");
      end else if (rst_n && $isunknown({rs_ready, mi_ready, res_valid})) begin
        fail($sformatf("unknown handshake output: rs_ready=%b mi_ready=%b res_valid=%b", rs_ready, mi_ready, res_valid));
      end
      if (rs_valid && rs_ready === 1'b1) begin
        accept_rs();
      end
      if (mi_valid && mi_ready === 1'b1) begin
        accept_mi();
      end
      sample_result();

      // Transfers at the edge where the reset takes effect still happen, and are lost with it.
      if (core_reset_pending && $realtime + SAMPLE_MARGIN > core_reset_enter_time - EDGE_TOLERANCE) begin
        core_reset_pending = 1'b0;
        reset_core_model();
        core_reset_time = $realtime;
        core_quiet = 1'b1;
      end

      // In test mode the synchronizer is bypassed, so the outputs may rise right after the release.
      if (core_quiet && core_releasing && (cycle == core_release_mark + SYNC_EDGES || test_mode)) begin
        core_quiet = 1'b0;
      end
    end
  endtask

  // APB monitor
  task automatic apb_monitor_loop();
    forever begin
      @(negedge apb_pclk);
      if (apb_quiet && apb_pready !== 1'b0) begin
        fail($sformatf("APB reset window (falling edge): apb_pready=%b, must be 0", apb_pready));
      end
      #(APB_PERIOD / 2.0 - SAMPLE_MARGIN);
      apb_cycle++;
      if (apb_quiet && apb_pready !== 1'b0) begin
        fail($sformatf("APB reset window (before rising edge): apb_pready=%b, must be 0", apb_pready));
      end
      if (outputs_judged && !(apb_psel && apb_penable && !apb_pwrite) && apb_prdata !== 32'h0) begin
        fail($sformatf("apb_prdata is %08h outside a read access phase", apb_prdata));
      end
      if (apb_reset_pending && $realtime + SAMPLE_MARGIN > apb_reset_enter_time - EDGE_TOLERANCE) begin
        enter_apb_reset();
      end
      if (apb_quiet && apb_releasing && apb_cycle == apb_release_mark + SYNC_EDGES) begin
        apb_quiet = 1'b0;
      end
    end
  endtask

  task automatic enter_apb_reset();
    apb_reset_pending = 1'b0;
    apb_quiet = 1'b1;
    ctrl_model = 2'b00;
  endtask

  // Clock edges
  // clk rises at period / 2 and every period after, apb_pclk at APB_FIRST_RISE and every
  // APB_PERIOD after.
  function automatic realtime rise_after(input realtime moment, input realtime first_rise,
                                         input realtime clock_period, input int count);
    longint index;
    if (moment < first_rise) begin
      index = 0;
    end else begin
      index = longint'($floor((moment - first_rise) / clock_period)) + 1;
    end
    return first_rise + clock_period * real'(index + longint'(count) - 1);
  endfunction

  function automatic bit at_rise(input realtime moment, input realtime first_rise, input realtime clock_period);
    real offset;
    offset = (moment - first_rise) / clock_period;
    offset = (offset - $floor(offset + 0.5)) * clock_period;
    return offset < EDGE_TOLERANCE && offset > -EDGE_TOLERANCE;
  endfunction

  // Handshake outputs
  // Outside test mode they change only at a rising edge of their own clock, never when a
  // reset pin moves, and they stay 0 from the edge where a reset takes effect.
  always @(rs_ready or mi_ready or res_valid) begin
    if (outputs_judged && !test_mode && !at_rise($realtime, period / 2.0, period)) begin
      fail($sformatf("rs_ready=%b mi_ready=%b res_valid=%b changed at %0t, off a rising edge of clk",
                     rs_ready, mi_ready, res_valid, $realtime));
    end
    if (outputs_judged && core_quiet && (rs_ready !== 1'b0 || mi_ready !== 1'b0 || res_valid !== 1'b0)) begin
      fail($sformatf("core reset window: rs_ready=%b mi_ready=%b res_valid=%b at %0t, all must be 0",
                     rs_ready, mi_ready, res_valid, $realtime));
    end
  end

  always @(apb_pready) begin
    if (outputs_judged && !test_mode && !at_rise($realtime, APB_FIRST_RISE, APB_PERIOD)) begin
      fail($sformatf("apb_pready=%b changed at %0t, off a rising edge of apb_pclk", apb_pready, $realtime));
    end
    if (outputs_judged && apb_quiet && apb_pready !== 1'b0) begin
      fail($sformatf("APB reset window: apb_pready=%b at %0t, must be 0", apb_pready, $realtime));
    end
  end

  // APB transfers
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output logic error);
    int waits;
    @(negedge apb_pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? write_data : fill_word();

    @(negedge apb_pclk);
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      #(APB_PERIOD / 2.0 - SAMPLE_MARGIN);
      if (apb_pready === 1'b1) begin
        break;
      end
      waits++;
      if (waits > 20) begin
        fail($sformatf("APB access to %03h: no apb_pready after 20 cycles", address));
        break;
      end
      @(negedge apb_pclk);
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    apb_done_time = $realtime;
    if (waits != 0) begin
      fail($sformatf("APB access to %03h took %0d wait states outside reset", address, waits));
    end
    if ($isunknown(error) || (!write && $isunknown(read_data))) begin
      fail($sformatf("APB access to %03h: unknown response pslverr=%b prdata=%h", address, error, read_data));
    end

    if (write && address == ADDR_CTRL && error === 1'b0) begin
      ctrl_model = write_data[1:0];
      if (ctrl_model[1] && errors_model != 0) begin
        errors_model = 3'b000;
        record_errors();
      end
    end

    @(negedge apb_pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = fill_random[11];
    apb_paddr = 12'(fill_word());
    apb_pwdata = fill_word();
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value, input bit expect_error);
    logic [31:0] ignored;
    logic error;
    apb_access(1'b1, address, value, ignored, error);
    if (error !== expect_error) begin
      fail($sformatf("APB write of %08h to %03h: pslverr=%b, expected %b", value, address, error, expect_error));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value, input bit expect_error);
    logic error;
    apb_access(1'b0, address, 32'h0, value, error);
    if (error !== expect_error) begin
      fail($sformatf("APB read of %03h: pslverr=%b, expected %b", address, error, expect_error));
    end
  endtask

  task automatic check_register(input string name, input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    apb_read(address, value, 1'b0);
    if (value !== expected) begin
      fail($sformatf("run %s: %s reads %08h, expected %08h", test_name, name, value, expected));
    end
  endtask

  // Counter and flag windows
  // A core-domain register reaches the APB side three to five APB cycles late, and each
  // of its events lags the port handshake that causes it, so a read may show any value
  // that the port-side model held within settle_window before the read completed.
  function automatic int count_before(input realtime times [0:MAX_EVENTS-1], input int length, input realtime limit);
    int count;
    count = 0;
    for (int index = 0; index < length && index < MAX_EVENTS; index++) begin
      if (times[index] <= limit) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic check_counter(input bit results);
    logic [31:0] value;
    int lower;
    int upper;
    string name;
    name = results ? "SB_DONE" : "SB_LOADED";
    apb_read(results ? ADDR_SB_DONE : ADDR_SB_LOADED, value, 1'b0);
    if (apb_done_time - core_reset_time < settle_window) begin
      fail($sformatf("bench: %s read too soon after the core reset to judge", name));
    end
    if (results) begin
      lower = count_before(result_last_time, results_last_taken, apb_done_time - settle_window);
      upper = count_before(result_first_time, results_first_taken, apb_done_time);
    end else begin
      lower = count_before(load_done_time, loads_done, apb_done_time - settle_window);
      upper = loads_done;
    end
    if (value[31:16] != 0 || int'(value[15:0]) < lower % 65536 || int'(value[15:0]) > upper % 65536) begin
      fail($sformatf("run %s: %s reads %08h, expected %0d to %0d", test_name, name, value, lower, upper));
    end
  endtask

  // Both counters exactly, once neither has moved for settle_window
  task automatic check_counts(input string moment, input int loaded, input int done);
    check_register({"SB_LOADED ", moment}, ADDR_SB_LOADED, {16'd0, 16'(loaded)});
    check_register({"SB_DONE ", moment}, ADDR_SB_DONE, {16'd0, 16'(done)});
  endtask

  task automatic check_errors();
    logic [31:0] value;
    realtime limit;
    bit seen;
    logic [2:0] held;
    apb_read(ADDR_ERRORS, value, 1'b0);
    limit = apb_done_time - settle_window;
    held = errors_history_value[0];
    seen = 1'b0;
    for (int index = 0; index < errors_history_length; index++) begin
      if (errors_history_time[index] <= limit) begin
        held = errors_history_value[index];
      end else if (value[2:0] == errors_history_value[index]) begin
        seen = 1'b1;
      end
    end
    if (value[2:0] == held) begin
      seen = 1'b1;
    end
    if (value[31:3] != 0 || !seen) begin
      fail($sformatf("run %s: ERRORS reads %08h, expected %08h", test_name, value, {29'b0, errors_model}));
    end
  endtask

  task automatic settle();
    #(settle_window);
  endtask

  // Resets
  // The pin falls at a fraction of a period after a rising edge of clk. The reset takes
  // effect at the third rising edge after it (the first in test mode), where the core
  // cycle loop clears the bench's model.
  task automatic core_reset_assert_at(input real fraction);
    @(posedge clk);
    #(fraction * period);
    outputs_at_fall = {rs_ready, mi_ready, res_valid};
    rst_n = 1'b0;
    core_releasing = 1'b0;
    core_reset_enter_time = rise_after($realtime, period / 2.0, period, test_mode ? 1 : SYNC_EDGES);
    core_reset_pending = 1'b1;
  endtask

  task automatic core_reset_assert();
    core_reset_assert_at(0.3);
  endtask

  task automatic core_reset_release();
    core_release_request = 1'b1;
    wait (core_release_request == 1'b0);
    wait (core_quiet == 1'b0);
  endtask

  task automatic apb_reset_assert_at(input real fraction);
    @(posedge apb_pclk);
    #(fraction * APB_PERIOD);
    pready_at_fall = apb_pready;
    apb_presetn = 1'b0;
    apb_releasing = 1'b0;
    if (test_mode) begin
      enter_apb_reset();
    end else begin
      apb_reset_enter_time = rise_after($realtime, APB_FIRST_RISE, APB_PERIOD, SYNC_EDGES);
      apb_reset_pending = 1'b1;
    end
  endtask

  task automatic apb_reset_assert();
    apb_reset_assert_at(0.3);
  endtask

  // The release comes with the setup phase of a read, which must wait for the synchronizer.
  // The read starts once the reset has taken effect, since one that starts earlier would
  // rightly complete before it.
  task automatic apb_reset_release(input logic [11:0] address, input logic [31:0] expected);
    int samples;
    wait (apb_reset_pending == 1'b0);
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
    apb_release_mark = apb_cycle;
    apb_releasing = 1'b1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = address;

    @(negedge apb_pclk);
    apb_penable = 1'b1;
    samples = 0;
    forever begin
      #(APB_PERIOD / 2.0 - SAMPLE_MARGIN);
      samples++;
      if (apb_pready === 1'b1) begin
        break;
      end
      if (samples > 20) begin
        fail("APB access after the APB reset: no apb_pready after 20 cycles");
        break;
      end
      @(negedge apb_pclk);
    end
    if (samples < SYNC_EDGES) begin
      fail("APB access in the first cycle after the APB reset completed before the synchronizer released");
    end
    if (apb_pready === 1'b1 && (apb_prdata !== expected || apb_pslverr !== 1'b0)) begin
      fail($sformatf("APB read of %03h after the APB reset: prdata=%08h pslverr=%b, expected %08h and 0",
                     address, apb_prdata, apb_pslverr, expected));
    end
    $display("APB access after the APB reset completed at sample %0d of its access phase", samples);

    @(negedge apb_pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    wait (apb_quiet == 1'b0);
  endtask

  task automatic power_on_reset();
    #(0.2);
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    core_reset_time = $realtime;
    reset_core_model();

    // Outputs are judged only once the reset has acted
    repeat (4) @(posedge apb_pclk);
    outputs_judged = 1'b1;
    core_quiet = 1'b1;
    apb_quiet = 1'b1;
    repeat (2) @(posedge apb_pclk);

    core_reset_release();
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
    apb_release_mark = apb_cycle;
    apb_releasing = 1'b1;
    wait (apb_quiet == 1'b0);
    repeat (2) @(posedge apb_pclk);
  endtask

  // Waits
  task automatic wait_cycles(input longint count);
    longint target;
    target = cycle + count;
    wait (cycle >= target);
  endtask

  task automatic wait_results();
    wait (expected_position >= expected_length);
  endtask

  task automatic wait_streams_done();
    wait (rs_position >= rs_plan_length && !rs_busy && mi_position >= mi_plan_length && !mi_busy);
  endtask

  // End of run
  task automatic closing_checks();
    wait_results();
    wait_streams_done();
    wait_cycles(400);
    settle();
    check_register("ID", ADDR_ID, ID_VALUE);
    check_register("CTRL", ADDR_CTRL, {30'b0, ctrl_model});
    check_register("STATUS when idle", ADDR_STATUS, ctrl_model[0] ? STATUS_HELD : 32'h0);
    check_errors();
    check_counter(1'b0);
    check_counter(1'b1);
    if (results_first_taken != results_last_taken) begin
      fail($sformatf("%0d first result beats but %0d second beats taken", results_first_taken, results_last_taken));
    end
    if (predicted_position != predicted_length || predicted_second) begin
      fail($sformatf("run %s: %0d superblock(s) paired by the bench model gave no result, the first of tag %04h",
                     test_name, predicted_length - predicted_position, predicted_tag[predicted_position]));
    end
    if (load_list_head != load_list_length || info_list_head != info_list_length) begin
      fail($sformatf("run %s: the bench model holds %0d load(s) and %0d mode info(s) that were never paired",
                     test_name, load_list_length - load_list_head, info_list_length - info_list_head));
    end
  endtask

  task automatic finish_run();
    if (failures == 0 && expected_length > 0 && expected_position == expected_length) begin
      $display("run %s: %0d result beats checked, %0d loads or mode infos discarded by the bench model, %0d cycles",
               test_name, expected_position, discards, cycle);
      $display("BENCH PASS");
    end else begin
      $display("run %s: %0d of %0d result beats received, %0d failures", test_name, expected_position, expected_length, failures);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic watchdog_loop();
    forever begin
      #(1000.0 * period);
      if (cycle > watchdog_limit) begin
        $display("watchdog: rs %0d of %0d beats (limit %0d, ready %b), mi %0d of %0d (limit %0d, ready %b), results %0d of %0d, res_valid %b",
                 rs_position, rs_plan_length, rs_limit, rs_ready, mi_position, mi_plan_length, mi_limit, mi_ready,
                 expected_position, expected_length, res_valid);
        fail($sformatf("run %s: watchdog expired after %0d cycles", test_name, cycle));
        finish_run();
      end
    end
  endtask

  // Runs
  task automatic run_full_rate();
    plan_whole_case();
    watchdog_limit = cycle + 4000 * case_superblocks + 20000;
    open_streams();
    closing_checks();
  endtask

  // The sign-off takes at most twelve runs, so the five cases that are only played at full
  // rate share one, one case after the other without a reset between them.
  task automatic run_cases();
    string names [5] = '{"lengths", "levels", "borders", "blocks", "random"};
    int checked;
    checked = 0;
    foreach (names[index]) begin
      if (index > 0) begin
        load_case(names[index]);
        rs_plan_length = 0;
        rs_position = 0;
        mi_plan_length = 0;
        mi_position = 0;
        expected_length = 0;
        expected_position = 0;
      end
      run_full_rate();
      checked += expected_position;
      $display("cases: %s done at cycle %0d", names[index], cycle);
    end
    $display("cases: %0d result beats checked in all", checked);
  endtask

  task automatic run_stalls();
    plan_whole_case();
    plan_whole_case();
    watchdog_limit = 24000 * case_superblocks + 40000;
    rs_gap_percent = 30;
    mi_gap_percent = 50;
    res_stall_percent = 40;
    $display("stalls: seed %0d, rs gaps %0d%%, mi gaps %0d%%, res_ready low %0d%%, plus bursts",
             seed, rs_gap_percent, mi_gap_percent, res_stall_percent);
    open_streams();

    // The second pass runs with test_mode set, which only bypasses the reset synchronizers
    // and must not change anything while both resets are inactive.
    wait (rs_position >= rs_plan_length / 2);
    @(negedge clk);
    test_mode = 1'b1;
    wait (expected_position >= expected_length - 2);
    @(negedge clk);
    test_mode = 1'b0;
    closing_checks();
  endtask

  task automatic run_workload();
    longint start;
    longint span;
    longint longest_span;
    longint interval;
    longint longest_interval;
    int longest_sb;

    plan_whole_case();
    watchdog_limit = 4000 * case_superblocks + 20000;
    open_streams();
    closing_checks();

    if (loads_done != case_superblocks || results_offered != case_superblocks || case_superblocks < 2) begin
      fail($sformatf("workload: %0d loads and %0d results for %0d superblocks, cannot measure",
                     loads_done, results_offered, case_superblocks));
      return;
    end

    // Superblock cycles
    // The first beats of a superblock can wait in the receiver's skid FIFO while the previous
    // one is filtered, so we start the count at the later of its first beat and the earliest
    // cycle its load can have started, which is 479 cycles before its last beat or the previous
    // result if that came first. The specification counts to the lane's sums, and we count to
    // res_valid, which adds the few cycles of winner selection and makes the figure pessimistic.
    longest_span = 0;
    longest_sb = 0;
    for (int sb = 0; sb < case_superblocks; sb++) begin
      start = load_first_cycle[sb];
      if (sb > 0) begin
        longint earliest;
        earliest = load_last_cycle[sb] - longint'(RS_BEATS) + 1;
        if (result_offer_cycle[sb-1] < earliest) begin
          earliest = result_offer_cycle[sb-1];
        end
        if (earliest > start) begin
          start = earliest;
        end
      end
      span = result_offer_cycle[sb] - start;
      $display("workload: superblock %0d first beat at cycle %0d, load from %0d to %0d, result at %0d, %0d cycles",
               sb, load_first_cycle[sb], start, load_last_cycle[sb], result_offer_cycle[sb], span);
      if (span > longest_span) begin
        longest_span = span;
        longest_sb = sb;
      end
    end

    // Interval between superblocks
    longest_interval = 0;
    for (int sb = 1; sb < case_superblocks; sb++) begin
      interval = load_first_cycle[sb] - load_first_cycle[sb-1];
      if (interval > longest_interval) begin
        longest_interval = interval;
      end
    end

    $display("FIGURE sb_cycles %0d", longest_span);
    $display("FIGURE sb_interval_cycles %0d", longest_interval);
    $display("FIGURE superblocks_per_second %0d", longint'(1.0e9 / real'(longest_interval)));
    $display("workload: %0d superblocks a second at 1 GHz from the longest interval", longint'(1.0e9 / real'(longest_interval)));
    if (longest_span > longint'(SB_CYCLES_LIMIT)) begin
      fail($sformatf("workload: superblock %0d took %0d cycles, limit %0d", longest_sb, longest_span, SB_CYCLES_LIMIT));
    end
    if (longest_interval > longint'(SB_INTERVAL_LIMIT)) begin
      fail($sformatf("workload: interval between superblocks %0d cycles, limit %0d", longest_interval, SB_INTERVAL_LIMIT));
    end
  endtask

  task automatic run_mi_order();
    require_superblocks(4);
    for (int sb = 0; sb < 4; sb++) begin
      plan_rs(sb, 0, RS_BEATS);
      plan_mi(sb, 0, MI_BEATS, 1'b1);
      expect_result(sb);
    end
    watchdog_limit = 30000;
    res_limit = NO_LIMIT;

    // Early: both buffers take their mode info before any load
    mi_limit = 2 * MI_BEATS;
    wait (mi_accepted >= 2 * MI_BEATS);
    wait_cycles(50);
    if (rs_accepted != 0 || res_taken != 0) begin
      fail("mi_order: stream activity before the loads were released");
    end
    rs_limit = 2 * RS_BEATS;
    res_limit = 2;
    wait (expected_position >= 2);

    // Late: mode info follows each complete load
    // Superblock 1's result waits in the FIFO while superblock 2 runs, so
    // superblock 3's load starts from a sequencer whose room was full.
    for (int sb = 2; sb < 4; sb++) begin
      if (sb == 3) begin
        wait_cycles(2400);
        res_limit = NO_LIMIT;
      end
      rs_limit = (sb + 1) * RS_BEATS;
      wait (rs_accepted >= (sb + 1) * RS_BEATS);
      wait_cycles(100);
      if (expected_position > 2 * sb) begin
        fail($sformatf("mi_order: result of superblock %0d before its mode info", sb));
      end
      mi_limit = (sb + 1) * MI_BEATS;
    end
    closing_checks();
  endtask

  task automatic run_core_reset();
    longint mark;
    int copy_start;
    int pulse_offset;
    if (!$value$plusargs("pulse_offset=%d", pulse_offset)) begin
      pulse_offset = 1601;
    end
    require_superblocks(4);
    for (int sb = 0; sb < 4; sb++) begin
      plan_rs(sb, 0, RS_BEATS);
      plan_mi(sb, 0, MI_BEATS, 1'b1);
    end
    copy_start = mi_plan_length;
    plan_mi(3, 0, MI_BEATS, 1'b1);
    expect_result(0);
    expect_beat(2, case_tag(1));
    expect_result(3);
    watchdog_limit = 30000;

    // CTRL must survive the core reset
    apb_write(ADDR_CTRL, CTRL_CLEAR_ERRORS, 1'b0);
    check_register("CTRL", ADDR_CTRL, CTRL_CLEAR_ERRORS);

    // Superblock 1 result half taken, superblock 2 loading, superblock 3 mode info on its way
    rs_limit = NO_LIMIT;
    mi_limit = 3 * MI_BEATS;
    res_limit = 3;
    wait (res_taken >= 3);
    check_counts("before the core reset", loads_done, results_last_taken);
    mark = cycle;
    wait (rs_accepted >= 2 * RS_BEATS + 170 || cycle >= mark + 1450);
    mi_limit = NO_LIMIT;
    wait (rs_accepted >= 2 * RS_BEATS + 200 || cycle >= mark + 1500);
    if (rs_accepted < 2 * RS_BEATS + 200) begin
      $display("core_reset: note: superblock 2 had %0d beats accepted when the reset came, its load did not run while a result was pending",
               rs_accepted - 2 * RS_BEATS);
    end
    if (!rs_valid || !mi_valid || res_valid !== 1'b1) begin
      fail($sformatf("core_reset: expected a pending beat on every stream at the reset, rs_valid=%b mi_valid=%b res_valid=%b",
                     rs_valid, mi_valid, res_valid));
    end
    if (mi_position <= 3 * MI_BEATS || mi_position >= copy_start) begin
      fail($sformatf("core_reset: mode info of superblock 3 not under way at the reset (beat %0d of it)", mi_position - 3 * MI_BEATS));
    end
    $display("core_reset: reset at cycle %0d with SB_LOADED %0d and SB_DONE %0d, superblock 2 beat %0d and superblock 3 mode-info beat %0d pending",
             cycle, loads_done, results_last_taken, rs_position - 2 * RS_BEATS, mi_position - 3 * MI_BEATS);

    core_reset_assert();

    // Registers during the reset
    #(8.0 * APB_PERIOD + 100.0 * period);
    check_register("STATUS in core reset", ADDR_STATUS, 32'h0);
    check_register("ERRORS in core reset", ADDR_ERRORS, 32'h0);
    check_register("SB_LOADED in core reset", ADDR_SB_LOADED, 32'h0);
    check_register("SB_DONE in core reset", ADDR_SB_DONE, 32'h0);
    check_register("CTRL in core reset", ADDR_CTRL, CTRL_CLEAR_ERRORS);
    apb_write(ADDR_CTRL, 32'h0, 1'b0);
    wait_cycles(10);

    // Restart with superblock 3
    // The mode-info sender first finishes the beats it had started, which must be dropped without a flag.
    rs_jump = 3 * RS_BEATS;
    if (mi_position <= 3 * MI_BEATS) begin
      mi_jump = copy_start;
    end
    res_limit = NO_LIMIT;
    core_reset_release();
    wait_cycles(40);
    if (rs_accept_after_release < 0 || rs_accept_after_release > core_release_mark + 32) begin
      fail($sformatf("core_reset: first rs beat after the reset not accepted within 32 cycles (%0d)", rs_accept_after_release));
    end else if (rs_accept_after_release <= core_release_mark + SYNC_EDGES) begin
      fail("core_reset: rs beat accepted before the reset synchronizer released");
    end
    if (mi_accept_after_release < 0 || mi_accept_after_release > core_release_mark + 32) begin
      fail($sformatf("core_reset: first mi beat after the reset not accepted within 32 cycles (%0d)", mi_accept_after_release));
    end else if (mi_accept_after_release <= core_release_mark + SYNC_EDGES) begin
      fail("core_reset: mi beat accepted before the reset synchronizer released");
    end
    $display("core_reset: first beats after the release accepted %0d (rs) and %0d (mi) cycles after it",
             rs_accept_after_release - core_release_mark, mi_accept_after_release - core_release_mark);

    settle();
    check_counter(1'b0);
    check_counter(1'b1);
    check_errors();
    closing_checks();

    core_reset_pulse(0, 1, pulse_offset);
    core_reset_pulse(2, 3, pulse_offset + 1);
    core_reset_sweep();
    core_reset_counts(5, 4);
    core_reset_counts(2, 2);
  endtask

  // A reset of one clock edge in test mode, while the horizontal pass writes
  // back and measures blocks, must leave nothing behind in the next result.
  // The error unit's stages are one or two cycles apart in the four-cycle
  // frame, so two pulses one cycle apart are needed to hit each of them.
  task automatic core_reset_pulse(input int lost, input int kept, input int offset);
    int rs_restart;
    int mi_restart;
    longint start;
    watchdog_limit = cycle + 12000;
    plan_rs(lost, 0, RS_BEATS);
    plan_mi(lost, 0, MI_BEATS, 1'b1);
    rs_restart = rs_plan_length;
    mi_restart = mi_plan_length;
    plan_rs(kept, 0, RS_BEATS);
    plan_mi(kept, 0, MI_BEATS, 1'b1);
    expect_result(kept);

    wait (rs_position > rs_restart - RS_BEATS);
    start = current_first_cycle;
    wait (cycle >= start + offset - 4);
    @(negedge clk);
    test_mode = 1'b1;
    wait (cycle >= start + offset);
    if (expected_position != expected_length - 2) begin
      fail("core_reset: a result appeared before the reset pulse");
    end
    rs_jump = rs_restart;
    mi_jump = mi_restart;
    core_reset_assert();
    @(posedge clk);
    core_reset_release();
    $display("core_reset: reset pulse of one clock edge in test mode, %0d cycles after the first beat", cycle - start);
    wait_cycles(4);
    @(negedge clk);
    test_mode = 1'b0;
    closing_checks();
  endtask

  // One-edge resets in test mode over the last cycles of a superblock
  // Winner selection sees the pin at once and the lanes a cycle later, so a pulse on
  // the edge where the lanes raise err_valid could let the killed superblock's sums
  // through. That edge lies a fixed number of cycles before the result, so we time a
  // full superblock from its first beat to its result and then kill one superblock with
  // a pulse on each of the SWEEP_PULSES edges before res_valid would rise. No result
  // may appear until the two superblocks after the last pulse, which must match the model.
  task automatic core_reset_sweep();
    int rs_start [SWEEP_PULSES+1];
    int mi_start [SWEEP_PULSES+1];
    int offered;
    longint start;
    longint result_delay;
    longint offset;
    watchdog_limit = cycle + 4000 * (SWEEP_PULSES + 4) + 20000;

    // Result delay of an undisturbed superblock
    plan_rs(0, 0, RS_BEATS);
    plan_mi(0, 0, MI_BEATS, 1'b1);
    expect_result(0);
    offered = results_offered;
    wait (rs_position > rs_plan_length - RS_BEATS);
    start = current_first_cycle;
    wait (results_offered > offered);
    if (offered >= MAX_EVENTS) begin
      fail("core_reset: too many results to time the sweep");
      return;
    end
    result_delay = result_offer_cycle[offered] - start;
    wait_results();
    $display("core_reset: result offered %0d cycles after the superblock's first beat", result_delay);

    for (int pulse = 0; pulse <= SWEEP_PULSES; pulse++) begin
      rs_start[pulse] = rs_plan_length;
      mi_start[pulse] = mi_plan_length;
      plan_rs(pulse % 4, 0, RS_BEATS);
      plan_mi(pulse % 4, 0, MI_BEATS, 1'b1);
    end
    plan_rs(1, 0, RS_BEATS);
    plan_mi(1, 0, MI_BEATS, 1'b1);
    expect_result(0);
    expect_result(1);

    // The pin falls after the edge that ends cycle start + offset and is low at the
    // next one, which must come before the edge where res_valid would rise.
    @(negedge clk);
    test_mode = 1'b1;
    for (int pulse = 0; pulse < SWEEP_PULSES; pulse++) begin
      offset = result_delay - SWEEP_PULSES - 2 + pulse;
      wait (rs_position > rs_start[pulse]);
      start = current_first_cycle;
      wait (cycle >= start + offset);
      rs_jump = rs_start[pulse + 1];
      mi_jump = mi_start[pulse + 1];
      core_reset_assert();
      @(posedge clk);
      core_reset_release();
      if (expected_position != expected_length - 4) begin
        fail($sformatf("core_reset: a result appeared before the reset pulse %0d cycles after the first beat took effect",
                       offset + 1));
      end
    end
    $display("core_reset: %0d superblocks killed by one-edge resets %0d to %0d cycles after their first beat, result due at %0d",
             SWEEP_PULSES, result_delay - SWEEP_PULSES - 1, result_delay - 2, result_delay);
    wait_cycles(4);
    @(negedge clk);
    test_mode = 1'b0;
    closing_checks();
  endtask

  // Counters across a core reset
  // The pin falls while both counters hold counts whose Gray codes differ from 0
  // in several bits, with the last result still in the FIFO when the counts
  // differ. Both must read their counts just before the reset and 0 in it and
  // after the release. The next superblock is planned only after that last read,
  // because its count would hide a Gray copy that was never cleared.
  task automatic core_reset_counts(input int loaded, input int done);
    int loads;
    int results;
    longint reset_cycle;
    loads = loaded - loads_done;
    results = done - results_last_taken;
    if (loads < 0 || results < 0 || results > loads) begin
      fail($sformatf("bench: cannot reach %0d loads and %0d results from %0d and %0d",
                     loaded, done, loads_done, results_last_taken));
      return;
    end
    watchdog_limit = cycle + 4000 * (loads + 1) + 20000;

    // Run-up
    for (int index = 0; index < loads; index++) begin
      plan_rs(index % 4, 0, RS_BEATS);
      plan_mi(index % 4, 0, MI_BEATS, 1'b1);
      if (index < results) begin
        expect_result(index % 4);
      end
    end
    res_limit = res_taken + 2 * results;
    wait_results();
    wait_streams_done();
    settle();
    if (loads_done != loaded || results_last_taken != done) begin
      fail($sformatf("bench: %0d loads and %0d results counted before the core reset, %0d and %0d planned",
                     loads_done, results_last_taken, loaded, done));
    end

    // Reset
    check_counts("before a core reset", loaded, done);
    reset_cycle = cycle;
    core_reset_assert();
    #(8.0 * APB_PERIOD + 100.0 * period);
    check_counts("in a core reset", 0, 0);
    core_reset_release();
    settle();
    check_counts("after a core reset", 0, 0);
    $display("core_reset: SB_LOADED %0d and SB_DONE %0d before a core reset at cycle %0d, 0 in it and after it",
             loaded, done, reset_cycle);

    // Restart
    plan_rs(0, 0, RS_BEATS);
    plan_mi(0, 0, MI_BEATS, 1'b1);
    expect_result(0);
    res_limit = NO_LIMIT;
    closing_checks();
  endtask

  task automatic run_apb_reset();
    int held_count;
    require_superblocks(3);
    for (int sb = 0; sb < 3; sb++) begin
      plan_rs(sb, 0, RS_BEATS);
      plan_mi(sb, 0, MI_BEATS, 1'b1);
      expect_result(sb);
    end
    watchdog_limit = 30000;
    apb_write(ADDR_CTRL, CTRL_CLEAR_ERRORS, 1'b0);
    open_streams();

    // APB reset in the middle of a load
    wait (rs_accepted >= 100);
    apb_reset_assert();
    repeat (3) @(negedge apb_pclk);
    apb_reset_release(ADDR_CTRL, 32'h0);
    check_register("ID after APB reset", ADDR_ID, ID_VALUE);
    check_register("CTRL after APB reset", ADDR_CTRL, 32'h0);

    // APB reset releases HOLD
    wait (rs_accepted >= 2 * RS_BEATS);
    apb_write(ADDR_CTRL, CTRL_HOLD | CTRL_CLEAR_ERRORS, 1'b0);
    wait (res_taken >= 4);
    wait_cycles(400);
    held_count = rs_accepted;
    wait_cycles(300);
    if (rs_accepted != held_count || rs_accepted >= 3 * RS_BEATS) begin
      fail($sformatf("apb_reset: load of superblock 2 went on under HOLD (%0d beats accepted)", rs_accepted - 2 * RS_BEATS));
    end
    apb_reset_assert();
    repeat (2) @(negedge apb_pclk);
    apb_reset_release(ADDR_CTRL, 32'h0);
    wait_cycles(12 * 10);
    check_counter(1'b0);
    check_counter(1'b1);

    // APB reset of one edge in test mode
    // The bypass hands apb_presetn straight to the APB domain, so apb_pready falls and
    // rises with the pin, and a reset that spans a single rising edge still clears CTRL.
    apb_write(ADDR_CTRL, CTRL_CLEAR_ERRORS, 1'b0);
    @(negedge apb_pclk);
    test_mode = 1'b1;
    apb_reset_assert();
    #(0.001);
    if (apb_pready !== 1'b0) begin
      fail($sformatf("apb_reset: apb_pready is %b just after apb_presetn fell in test mode", apb_pready));
    end
    @(posedge apb_pclk);
    #(0.3 * APB_PERIOD);
    apb_quiet = 1'b0;
    apb_presetn = 1'b1;
    #(0.001);
    if (apb_pready !== 1'b1) begin
      fail($sformatf("apb_reset: apb_pready is %b just after apb_presetn rose in test mode", apb_pready));
    end

    // Test mode must not end before the synchronizer's stages hold the released pin
    // again, or the domain would be reset a second time.
    repeat (4) @(negedge apb_pclk);
    test_mode = 1'b0;
    check_register("CTRL after a one-edge APB reset in test mode", ADDR_CTRL, 32'h0);
    closing_checks();
  endtask

  task automatic run_apb();
    logic [11:0] read_only [5] = '{ADDR_ID, ADDR_STATUS, ADDR_ERRORS, ADDR_SB_LOADED, ADDR_SB_DONE};
    logic [11:0] unmapped [8] = '{12'h018, 12'h01C, 12'h020, 12'h024, 12'h104, 12'h804, 12'hFFC, 12'h006};
    logic [31:0] value;
    longint mark;
    int held_count;
    require_superblocks(4);
    plan_whole_case();
    watchdog_limit = 40000;

    // Reset values
    check_register("ID", ADDR_ID, ID_VALUE);
    check_register("CTRL", ADDR_CTRL, 32'h0);
    check_register("STATUS", ADDR_STATUS, 32'h0);
    check_register("ERRORS", ADDR_ERRORS, 32'h0);
    check_register("SB_LOADED", ADDR_SB_LOADED, 32'h0);
    check_register("SB_DONE", ADDR_SB_DONE, 32'h0);

    // CTRL write and read
    apb_write(ADDR_CTRL, 32'h1, 1'b0);
    check_register("CTRL", ADDR_CTRL, 32'h1);
    apb_write(ADDR_CTRL, 32'h2, 1'b0);
    check_register("CTRL", ADDR_CTRL, 32'h2);
    apb_write(ADDR_CTRL, 32'hFFFF_FFFF, 1'b0);
    check_register("CTRL", ADDR_CTRL, 32'h3);
    apb_write(ADDR_CTRL, 32'h0, 1'b0);
    check_register("CTRL", ADDR_CTRL, 32'h0);

    // Read-only registers
    foreach (read_only[index]) begin
      apb_write(read_only[index], 32'hFFFF_FFFF, 1'b1);
    end
    check_register("ID", ADDR_ID, ID_VALUE);
    check_register("STATUS", ADDR_STATUS, 32'h0);
    check_register("ERRORS", ADDR_ERRORS, 32'h0);
    check_register("SB_LOADED", ADDR_SB_LOADED, 32'h0);
    check_register("SB_DONE", ADDR_SB_DONE, 32'h0);

    // Unmapped addresses
    foreach (unmapped[index]) begin
      apb_read(unmapped[index], value, 1'b1);
      if (value !== 32'h0) begin
        fail($sformatf("read of unmapped address %03h returned %08h", unmapped[index], value));
      end
      apb_write(unmapped[index], 32'hFFFF_FFFF, 1'b1);
    end
    check_register("CTRL after unmapped writes", ADDR_CTRL, 32'h0);

    // BUSY, then HOLD during superblock 0
    rs_limit = RS_BEATS;
    mi_limit = MI_BEATS;
    res_limit = NO_LIMIT;
    wait (rs_accepted >= 1);
    mark = cycle;
    wait (cycle >= mark + 600);
    check_register("STATUS during a superblock", ADDR_STATUS, STATUS_BUSY);
    apb_write(ADDR_CTRL, CTRL_HOLD, 1'b0);
    check_register("CTRL", ADDR_CTRL, CTRL_HOLD);
    check_register("STATUS during a superblock with HOLD", ADDR_STATUS, STATUS_BUSY);
    wait (res_taken >= 2);
    wait_cycles(20);
    settle();
    check_register("STATUS held", ADDR_STATUS, STATUS_HELD);
    check_counter(1'b0);
    check_counter(1'b1);

    // No load starts under HOLD
    // Superblock 1's mode info is held back until its load is complete, so
    // its levels must come from its own header after a held start.
    rs_limit = NO_LIMIT;
    wait_cycles(300);
    held_count = rs_accepted;
    wait_cycles(300);
    if (rs_accepted != held_count || rs_accepted >= 2 * RS_BEATS) begin
      fail($sformatf("apb: load of superblock 1 went on under HOLD (%0d beats accepted)", rs_accepted - RS_BEATS));
    end
    if (expected_position != 2) begin
      fail("apb: a result appeared under HOLD");
    end
    check_counter(1'b0);
    apb_write(ADDR_CTRL, 32'h0, 1'b0);
    wait (rs_accepted >= 2 * RS_BEATS);
    wait_cycles(60);
    if (expected_position != 2) begin
      fail("apb: superblock 1 gave a result before its mode info");
    end
    mi_limit = NO_LIMIT;

    // CLEAR_ERRORS during traffic
    apb_write(ADDR_CTRL, CTRL_CLEAR_ERRORS, 1'b0);
    check_register("CTRL", ADDR_CTRL, CTRL_CLEAR_ERRORS);
    check_errors();
    apb_write(ADDR_CTRL, 32'h0, 1'b0);

    // Counters while superblocks pass
    while (expected_position < expected_length) begin
      check_counter(1'b0);
      check_counter(1'b1);
      check_register("ID", ADDR_ID, ID_VALUE);
      apb_write(ADDR_SB_LOADED, 32'h0, 1'b1);
      apb_write(ADDR_SB_DONE, 32'h0, 1'b1);
    end
    closing_checks();
  endtask

  task automatic run_first_errors();
    require_superblocks(4);

    // Superblock 1 is cut by the first beat of superblock 2, and a copy of
    // superblock 1's mode info without mi_first goes ahead of superblock 3's.
    plan_rs(0, 0, RS_BEATS);
    plan_rs(1, 0, 100);
    plan_rs(2, 0, RS_BEATS);
    plan_rs(3, 0, RS_BEATS);
    plan_mi(0, 0, MI_BEATS, 1'b1);
    plan_mi(2, 0, MI_BEATS, 1'b1);
    plan_mi(1, 0, MI_BEATS, 1'b0);
    plan_mi(3, 0, MI_BEATS, 1'b1);
    expect_result(0);
    expect_result(2);
    expect_result(3);
    watchdog_limit = 30000;

    check_register("ERRORS", ADDR_ERRORS, 32'h0);
    rs_limit = NO_LIMIT;
    mi_limit = 2 * MI_BEATS;
    res_limit = NO_LIMIT;

    // Misplaced rs_first
    wait (rs_accepted >= RS_BEATS + 100 + 20);
    settle();
    if (errors_model != 3'b001) begin
      fail("first_errors: bench model did not flag RS_FIRST");
    end
    check_register("ERRORS after a misplaced rs_first", ADDR_ERRORS, 32'h1);

    // Missing mi_first
    mi_limit = 3 * MI_BEATS;
    wait (mi_accepted >= 3 * MI_BEATS);
    settle();
    check_register("ERRORS after a missing mi_first", ADDR_ERRORS, 32'h3);

    // CLEAR_ERRORS
    apb_write(ADDR_CTRL, CTRL_CLEAR_ERRORS, 1'b0);
    settle();
    check_register("ERRORS with CLEAR_ERRORS", ADDR_ERRORS, 32'h0);
    apb_write(ADDR_CTRL, 32'h0, 1'b0);
    settle();
    check_register("ERRORS after CLEAR_ERRORS", ADDR_ERRORS, 32'h0);

    mi_limit = NO_LIMIT;
    closing_checks();
  endtask

  // Tag pairing
  // The superblocks are numbered from TAG_BASE, so the tags wrap through 0 on the way.
  function automatic logic [15:0] plan_tag(input int index);
    return TAG_BASE + 16'(index);
  endfunction

  // First superblock of a numbered plan whose first beats both streams took after a mark.
  function automatic int first_after(input longint mark, input int from, input int to);
    bit on_rs;
    bit on_mi;
    for (int index = from; index < to; index++) begin
      on_rs = 1'b0;
      on_mi = 1'b0;
      for (int entry = 0; entry < rs_first_log_length; entry++) begin
        if (rs_first_log_tag[entry] == plan_tag(index) && rs_first_log_cycle[entry] > mark) begin
          on_rs = 1'b1;
        end
      end
      for (int entry = 0; entry < mi_first_log_length; entry++) begin
        if (mi_first_log_tag[entry] == plan_tag(index) && mi_first_log_cycle[entry] > mark) begin
          on_mi = 1'b1;
        end
      end
      if (on_rs && on_mi) begin
        return index;
      end
    end
    return -1;
  endfunction

  task automatic run_tag_pairing();
    int second_part_rs;
    int second_part_mi;
    int resume;
    require_superblocks(8);

    // Superblocks 0 to 7 for the core reset, then 8 to 11, where 9 is cut after 100 beats
    // by the first beat of 10 and its mode info is sent in full.
    for (int index = 0; index < 8; index++) begin
      plan_rs_tagged(index, 0, RS_BEATS, plan_tag(index));
      plan_mi_tagged(index, 0, MI_BEATS, 1'b1, plan_tag(index));
    end
    second_part_rs = rs_plan_length;
    second_part_mi = mi_plan_length;
    plan_rs_tagged(0, 0, RS_BEATS, plan_tag(8));
    plan_rs_tagged(1, 0, 100, plan_tag(9));
    plan_rs_tagged(2, 0, RS_BEATS, plan_tag(10));
    plan_rs_tagged(3, 0, RS_BEATS, plan_tag(11));
    for (int index = 8; index < 12; index++) begin
      plan_mi_tagged(index - 8, 0, MI_BEATS, 1'b1, plan_tag(index));
    end
    expect_result_tagged(0, plan_tag(0));
    expect_result_tagged(1, plan_tag(1));
    watchdog_limit = 60000;

    // Core reset while superblock 2 is filtered
    // The mode info runs ahead on its own, so superblock 3's is held and 4's has begun.
    rs_limit = second_part_rs;
    mi_limit = second_part_mi;
    res_limit = NO_LIMIT;
    wait (rs_accepted >= 3 * RS_BEATS);
    wait_cycles(300);
    if (!rs_valid || !mi_valid || mi_accepted <= 4 * MI_BEATS || expected_position != 4) begin
      fail($sformatf("tag_pairing: expected both streams pending, mode info 3 complete and 4 begun, results 0 and 1 taken at the reset: rs_valid=%b mi_valid=%b, %0d mode-info beats, %0d result beats",
                     rs_valid, mi_valid, mi_accepted, expected_position));
    end
    $display("tag_pairing: core reset at cycle %0d with superblock 3 beat %0d and superblock 4 mode-info beat %0d pending",
             cycle, rs_position - 3 * RS_BEATS, mi_position - 4 * MI_BEATS);
    core_reset_assert();
    wait_cycles(20);
    core_reset_release();

    // Results resume at the first superblock carried by both streams after the reset.
    resume = -1;
    while (resume < 0) begin
      wait_cycles(20);
      resume = first_after(core_release_mark, 2, 8);
    end
    $display("tag_pairing: first superblock whose first beats both streams took after the release: %0d (tag %04h)",
             resume, plan_tag(resume));
    for (int index = resume; index < 8; index++) begin
      expect_result_tagged(index, plan_tag(index));
    end
    wait_results();
    wait (rs_position >= second_part_rs && !rs_busy && mi_position >= second_part_mi && !mi_busy);
    settle();
    if (errors_model != 3'b100) begin
      fail($sformatf("tag_pairing: bench model shows ERRORS %03b after the core reset, expected TAG alone", errors_model));
    end
    check_register("ERRORS after the core reset", ADDR_ERRORS, 32'h4);

    apb_write(ADDR_CTRL, CTRL_CLEAR_ERRORS, 1'b0);
    settle();
    check_register("ERRORS with CLEAR_ERRORS", ADDR_ERRORS, 32'h0);
    apb_write(ADDR_CTRL, 32'h0, 1'b0);

    // Misplaced rs_first
    // The load restarts with superblock 10 while the buffer holds the mode info of 9.
    expect_result_tagged(0, plan_tag(8));
    expect_result_tagged(2, plan_tag(10));
    expect_result_tagged(3, plan_tag(11));
    rs_limit = NO_LIMIT;
    mi_limit = NO_LIMIT;
    wait (rs_accepted >= 8 * RS_BEATS + RS_BEATS + 100 + 1);
    if (mi_accepted < 10 * MI_BEATS) begin
      fail($sformatf("tag_pairing: mode info of superblock 9 not complete when the load restarted (%0d beats)", mi_accepted - 9 * MI_BEATS));
    end
    closing_checks();
    if (errors_model != 3'b101) begin
      fail($sformatf("tag_pairing: bench model shows ERRORS %03b after the misplaced rs_first, expected TAG and RS_FIRST", errors_model));
    end
    check_register("ERRORS after the misplaced rs_first", ADDR_ERRORS, 32'h5);
  endtask

  // Left levels from the previous result
  // Each header is taken while the superblock before it is filtered, before its result is
  // back. After a core reset the first superblock must use beat 1 again.
  task automatic run_left_previous();
    int early;
    require_superblocks(6);
    plan_whole_case();
    watchdog_limit = 60000;
    open_streams();
    wait_results();
    wait_streams_done();
    early = 0;
    for (int sb = 1; sb < case_superblocks; sb++) begin
      $display("left_previous: mode info of superblock %0d complete at cycle %0d, result of %0d offered at %0d",
               sb, info_list_cycle[sb], sb - 1, result_offer_cycle[sb-1]);
      if (info_list_cycle[sb] < result_offer_cycle[sb-1]) begin
        early++;
      end
    end
    if (early != case_superblocks - 1) begin
      fail("left_previous: a mode info was not complete before the previous result, so the prefetch was not tested");
    end

    wait_cycles(100);
    core_reset_assert();
    wait_cycles(20);
    core_reset_release();

    // Superblock 2 follows a copy of superblock 3's mode info, and superblock 3 a copy of
    // superblock 0's, each with a tag one below its own. The sequencer takes the copy's
    // header and sets the lanes' levels from it before the tags are compared, then
    // discards it, and the superblock after it must still take the left levels of the
    // last result and its own above levels. In the row case both superblocks have a
    // level-0 winner whose edges show them.
    for (int sb = 0; sb < 4; sb++) begin
      if (sb >= 2) begin
        plan_mi_tagged((sb + 1) % 4, 0, MI_BEATS, 1'b1, case_tag(sb) - 16'd1);
      end
      plan_rs(sb, 0, RS_BEATS);
      plan_mi(sb, 0, MI_BEATS, 1'b1);
      expect_result(sb);
    end
    closing_checks();
  endtask

  // Result FIFO under a long stall
  // Results 0 and 1 are taken and superblock 2 is in flight when res_ready falls, so one
  // of the two places is free. Superblocks 2 and 3 fill both, and no further load may
  // start until results are taken.
  task automatic run_result_stall();
    require_superblocks(8);
    plan_whole_case();
    watchdog_limit = 60000;
    rs_limit = NO_LIMIT;
    mi_limit = NO_LIMIT;
    res_limit = 4;
    wait (res_taken >= 4);
    $display("result_stall: res_ready held at 0 from cycle %0d", cycle);
    wait_cycles(50);
    if (rs_accepted <= 2 * RS_BEATS + 5 || rs_accepted > 3 * RS_BEATS + 5) begin
      fail($sformatf("result_stall: expected superblock 2 loading and 3 not at the stall, %0d beats taken", rs_accepted));
    end
    wait_cycles(3 * 2400);
    $display("result_stall: after %0d cycles of stall, %0d rs beats and %0d mode-info beats taken, res_valid=%b",
             3 * 2400 + 50, rs_accepted, mi_accepted, res_valid);
    if (rs_accepted > 4 * RS_BEATS + 5) begin
      fail($sformatf("result_stall: superblock 4 loaded with no room for its result (%0d rs beats taken)", rs_accepted));
    end
    if (!rs_valid || !mi_valid || res_valid !== 1'b1) begin
      fail($sformatf("result_stall: expected beats pending on every stream, rs_valid=%b mi_valid=%b res_valid=%b",
                     rs_valid, mi_valid, res_valid));
    end
    res_limit = NO_LIMIT;
    closing_checks();
  endtask

  // Reset edges
  // The pin falls off the clock edge. The handshake outputs must not move with it, and
  // must be 0 just after the rising edge where the reset takes effect.
  task automatic core_reset_at_fraction(input real fraction, input string label);
    logic [2:0] at_edge;
    core_reset_assert_at(fraction);
    $display("reset_edges: %s: rst_n falls at %0t, reset from the rising edge at %0t, rs_ready mi_ready res_valid %03b",
             label, $realtime, core_reset_enter_time, outputs_at_fall);
    if (outputs_at_fall !== 3'b111 || !rs_valid || !mi_valid || res_ready) begin
      fail($sformatf("reset_edges: %s: expected every stream busy at the fall, rs_valid=%b mi_valid=%b res_ready=%b, outputs %03b",
                     label, rs_valid, mi_valid, res_ready, outputs_at_fall));
    end
    #(0.001);
    if ({rs_ready, mi_ready, res_valid} !== outputs_at_fall) begin
      fail($sformatf("reset_edges: %s: handshake outputs went from %03b to %03b with the pin", label, outputs_at_fall,
                     {rs_ready, mi_ready, res_valid}));
    end
    #(core_reset_enter_time - $realtime - 0.001);
    at_edge = {rs_ready, mi_ready, res_valid};
    #(0.002);
    if ({rs_ready, mi_ready, res_valid} !== 3'b000) begin
      fail($sformatf("reset_edges: %s: handshake outputs %03b just after rising edge %0d, expected 000", label, SYNC_EDGES,
                     {rs_ready, mi_ready, res_valid}));
    end
    $display("reset_edges: %s: outputs %03b just before rising edge %0d and 000 after it", label, at_edge, SYNC_EDGES);
  endtask

  task automatic apb_reset_at_fraction(input real fraction, input string label);
    apb_reset_assert_at(fraction);
    $display("reset_edges: %s: apb_presetn falls at %0t, reset from the rising edge at %0t", label, $realtime, apb_reset_enter_time);
    #(0.001);
    if (apb_pready !== pready_at_fall || pready_at_fall !== 1'b1) begin
      fail($sformatf("reset_edges: %s: apb_pready went from %b to %b with the pin", label, pready_at_fall, apb_pready));
    end
    #(apb_reset_enter_time - $realtime - 0.001);
    if (apb_pready !== 1'b1) begin
      fail($sformatf("reset_edges: %s: apb_pready is %b just before rising edge %0d", label, apb_pready, SYNC_EDGES));
    end
    #(0.002);
    if (apb_pready !== 1'b0) begin
      fail($sformatf("reset_edges: %s: apb_pready is %b just after rising edge %0d", label, apb_pready, SYNC_EDGES));
    end
  endtask

  // A result waits on res_ while a load runs, and the mode info that the run held back
  // until then is released, so that both streams are transferring when the pin falls.
  task automatic wait_all_pending();
    while (!(res_valid === 1'b1 && !res_ready && rs_valid && rs_ready === 1'b1)) begin
      wait_cycles(1);
    end
    mi_limit = NO_LIMIT;
    while (!(mi_valid && mi_ready === 1'b1 && rs_valid && rs_ready === 1'b1 && res_valid === 1'b1)) begin
      wait_cycles(1);
    end
  endtask

  task automatic run_reset_edges();
    logic [31:0] value;
    logic error;
    require_superblocks(4);
    for (int pass = 0; pass < 2; pass++) begin
      for (int sb = 0; sb < 4; sb++) begin
        plan_rs(sb, 0, RS_BEATS);
        plan_mi(sb, 0, MI_BEATS, 1'b1);
      end
    end
    expect_result(2);
    expect_result(3);
    expect_result(3);
    watchdog_limit = 40000;
    rs_limit = NO_LIMIT;
    mi_limit = 2 * MI_BEATS;
    res_limit = 0;

    // Core reset a quarter period after a rising edge
    wait_all_pending();
    core_reset_at_fraction(0.25, "quarter period after an edge");
    wait_cycles(30);
    rs_jump = 2 * RS_BEATS;
    mi_jump = 2 * MI_BEATS;
    mi_limit = 6 * MI_BEATS;
    res_limit = res_taken + 4;
    core_reset_release();
    wait_cycles(40);
    if (rs_accept_after_release <= core_release_mark + SYNC_EDGES || rs_accept_after_release > core_release_mark + 32
        || mi_accept_after_release <= core_release_mark + SYNC_EDGES || mi_accept_after_release > core_release_mark + 32) begin
      fail($sformatf("reset_edges: first beats offered after the release taken %0d (rs) and %0d (mi) cycles after it, expected %0d to 32",
                     rs_accept_after_release - core_release_mark, mi_accept_after_release - core_release_mark, SYNC_EDGES + 1));
    end
    $display("reset_edges: beats offered from the release taken %0d (rs) and %0d (mi) cycles after it",
             rs_accept_after_release - core_release_mark, mi_accept_after_release - core_release_mark);

    // Core reset just before a rising edge, after the bench has sampled it
    wait (expected_position >= 4);
    wait_all_pending();
    core_reset_at_fraction(1.0 - 0.4 * SAMPLE_MARGIN / period, "just before an edge");
    wait_cycles(30);
    rs_jump = 7 * RS_BEATS;
    mi_jump = 7 * MI_BEATS;
    res_limit = NO_LIMIT;
    core_reset_release();
    wait_cycles(40);
    if (rs_accept_after_release <= core_release_mark + SYNC_EDGES || rs_accept_after_release > core_release_mark + 32
        || mi_accept_after_release <= core_release_mark + SYNC_EDGES || mi_accept_after_release > core_release_mark + 32) begin
      fail($sformatf("reset_edges: first beats offered after the release taken %0d (rs) and %0d (mi) cycles after it, expected %0d to 32",
                     rs_accept_after_release - core_release_mark, mi_accept_after_release - core_release_mark, SYNC_EDGES + 1));
    end
    wait_results();

    // APB reset a quarter period after a rising edge, then an access in the first cycle after it
    apb_write(ADDR_CTRL, CTRL_CLEAR_ERRORS, 1'b0);
    apb_reset_at_fraction(0.25, "APB, quarter period after an edge");
    repeat (3) @(negedge apb_pclk);
    apb_presetn = 1'b1;
    apb_release_mark = apb_cycle;
    apb_releasing = 1'b1;
    wait (apb_quiet == 1'b0);
    apb_access(1'b0, ADDR_CTRL, 32'h0, value, error);
    if (value !== 32'h0 || error !== 1'b0) begin
      fail($sformatf("reset_edges: CTRL read in the first cycle after the APB reset gave %08h, pslverr %b", value, error));
    end
    $display("reset_edges: CTRL read from the first cycle after the APB reset gave %08h without wait states", value);

    // APB reset just before a rising edge, with an access that waits for the release
    apb_write(ADDR_CTRL, CTRL_CLEAR_ERRORS, 1'b0);
    apb_reset_at_fraction(1.0 - 0.4 * SAMPLE_MARGIN / APB_PERIOD, "APB, just before an edge");
    repeat (3) @(negedge apb_pclk);
    apb_reset_release(ADDR_CTRL, 32'h0);
    closing_checks();
  endtask

  // Clocks
  task automatic core_clock_loop();
    forever begin
      #(period / 2.0);
      clk = ~clk;
    end
  endtask

  task automatic apb_clock_loop();
    #(APB_FIRST_RISE);
    forever begin
      apb_pclk = ~apb_pclk;
      #(APB_PERIOD / 2.0);
    end
  endtask

  // Main
  initial begin
    clk = 1'b0;
    rst_n = 1'b1;
    rs_valid = 1'b0;
    rs_first = 1'b0;
    rs_data = '0;
    mi_valid = 1'b0;
    mi_first = 1'b0;
    mi_data = '0;
    res_ready = 1'b0;
    apb_pclk = 1'b0;
    apb_presetn = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    cycle = 0;
    rs_position = 0;
    rs_limit = 0;
    rs_accepted = 0;
    rs_busy = 1'b0;
    rs_jump = -1;
    rs_gap_percent = 0;
    rs_burst = 0;
    mi_position = 0;
    mi_limit = 0;
    mi_accepted = 0;
    mi_busy = 1'b0;
    mi_jump = -1;
    mi_gap_percent = 0;
    mi_burst = 0;
    res_limit = 0;
    res_taken = 0;
    res_stall_percent = 0;
    res_burst = 0;
    res_held = 1'b0;
    res_held_first = 1'b0;
    res_held_data = '0;
    rs_plan_length = 0;
    mi_plan_length = 0;
    expected_length = 0;
    expected_position = 0;
    outputs_judged = 1'b0;
    core_reset_pending = 1'b0;
    core_reset_enter_time = 0.0;
    outputs_at_fall = '0;
    core_quiet = 1'b0;
    core_release_request = 1'b0;
    core_releasing = 1'b0;
    core_release_mark = 0;
    rs_accept_after_release = -1;
    mi_accept_after_release = -1;
    core_reset_time = 0.0;
    apb_reset_pending = 1'b0;
    apb_reset_enter_time = 0.0;
    pready_at_fall = 1'b0;
    apb_quiet = 1'b0;
    apb_releasing = 1'b0;
    apb_cycle = 0;
    apb_release_mark = 0;
    apb_done_time = 0.0;
    ctrl_model = 2'b00;
    errors_model = 3'b000;
    errors_history_length = 0;
    loads_done = 0;
    results_first_taken = 0;
    results_last_taken = 0;
    current_first_cycle = 0;
    results_offered = 0;
    load_sb = 0;
    load_tag = '0;
    load_next_line = 0;
    load_pure = 1'b0;
    info_sb = 0;
    info_tag = '0;
    info_next_line = 0;
    info_pure = 1'b0;
    load_list_length = 0;
    load_list_head = 0;
    info_list_length = 0;
    info_list_head = 0;
    predicted_length = 0;
    predicted_position = 0;
    predicted_second = 1'b0;
    last_paired_sb = -1;
    discards = 0;
    rs_first_log_length = 0;
    mi_first_log_length = 0;
    rs_driven_line = 0;
    mi_driven_line = 0;
    rs_tag = '0;
    failures = 0;
    watchdog_limit = 100000;

    // Plusargs
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period)) begin
      period = 1.0;
    end
    if (!$value$plusargs("case_dir=%s", case_root)) begin
      case_root = "tests/cases";
    end
    if (period < 0.2) begin
      $display("period_ns %f is too short for this testbench", period);
      period = 1.0;
      fail("bad +period_ns");
    end
    settle_window = 6.0 * APB_PERIOD + 100.0 * period;
    gap_random = 32'h9E37_79B9 ^ seed;
    if (gap_random == 0) begin
      gap_random = 32'h1;
    end
    fill_random = 32'h2545_F491 + seed;
    $display("run %s: core clock %0.3f ns, seed %0d, cases from %s", test_name, period, seed, case_root);

    // Case for the run
    case (test_name)
      "lengths", "levels", "borders", "blocks", "random", "workload": load_case(test_name);
      "cases": load_case("lengths");
      "stalls", "core_reset": load_case("random");
      "mi_order": load_case("borders");
      "apb_reset": load_case("blocks");
      "apb": load_case("lengths");
      "first_errors": load_case("levels");
      "tag_pairing", "result_stall": load_case("workload");
      "left_previous": load_case("row");
      "reset_edges": load_case("random");
      default: begin
        fail($sformatf("unknown run +test=%s", test_name));
        finish_run();
      end
    endcase

    fork
      core_clock_loop();
      apb_clock_loop();
      core_cycle_loop();
      apb_monitor_loop();
      watchdog_loop();
    join_none

    power_on_reset();

    case (test_name)
      "lengths", "levels", "borders", "blocks", "random": run_full_rate();
      "cases": run_cases();
      "workload": run_workload();
      "stalls": run_stalls();
      "mi_order": run_mi_order();
      "core_reset": run_core_reset();
      "apb_reset": run_apb_reset();
      "apb": run_apb();
      "first_errors": run_first_errors();
      "tag_pairing": run_tag_pairing();
      "left_previous": run_left_previous();
      "result_stall": run_result_stall();
      "reset_edges": run_reset_edges();
      default: ;
    endcase
    finish_run();
  end

endmodule
