// Self-checking testbench of the lane partition lfs_lane, acting as its sequencer
`timescale 1ns/1ps

module lfs_lane_tb;

  localparam int RS_BEATS = 480;
  localparam int CANDIDATES = 6;
  localparam int MAX_SOURCE = 8;
  localparam int MAX_PICKS = 6;
  localparam int MAX_COMMANDS = 2048;
  localparam int SUM_LATENCY = 32;
  localparam int LEVEL_SETTLE = 16;
  localparam int MAX_FAILURES = 20;

  // Design ports
  logic clk;
  logic rst_n;
  logic scan_en;
  logic test_mode;
  logic [3:0] scan_in;
  wire [3:0] scan_out;
  logic ld_valid;
  logic ld_chroma;
  logic [7:0] ld_addr;
  logic [319:0] ld_data;
  logic cmd_valid;
  logic [1:0] cmd_slot;
  logic cmd_chroma;
  logic [7:0] cmd_addr;
  logic cmd_enable;
  logic cmd_error;
  logic [1:0] cmd_plane;
  logic cmd_horizontal;
  logic [2:0] cmd_length;
  logic cmd_sb_edge;
  logic cmd_last;
  logic [5:0] lvl_luma_v;
  logic [5:0] lvl_luma_h;
  logic [5:0] lvl_cb;
  logic [5:0] lvl_cr;
  logic [5:0] lvl_left_luma;
  logic [5:0] lvl_left_cb;
  logic [5:0] lvl_left_cr;
  logic [5:0] lvl_above_luma;
  logic [5:0] lvl_above_cb;
  logic [5:0] lvl_above_cr;
  logic [2:0] lvl_sharpness;
  wire err_valid;
  wire [32:0] err_luma;
  wire [30:0] err_cb;
  wire [30:0] err_cr;

  lfs_lane dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ld_valid(ld_valid),
    .ld_chroma(ld_chroma),
    .ld_addr(ld_addr),
    .ld_data(ld_data),
    .cmd_valid(cmd_valid),
    .cmd_slot(cmd_slot),
    .cmd_chroma(cmd_chroma),
    .cmd_addr(cmd_addr),
    .cmd_enable(cmd_enable),
    .cmd_error(cmd_error),
    .cmd_plane(cmd_plane),
    .cmd_horizontal(cmd_horizontal),
    .cmd_length(cmd_length),
    .cmd_sb_edge(cmd_sb_edge),
    .cmd_last(cmd_last),
    .lvl_luma_v(lvl_luma_v),
    .lvl_luma_h(lvl_luma_h),
    .lvl_cb(lvl_cb),
    .lvl_cr(lvl_cr),
    .lvl_left_luma(lvl_left_luma),
    .lvl_left_cb(lvl_left_cb),
    .lvl_left_cr(lvl_left_cr),
    .lvl_above_luma(lvl_above_luma),
    .lvl_above_cb(lvl_above_cb),
    .lvl_above_cr(lvl_above_cr),
    .lvl_sharpness(lvl_sharpness),
    .err_valid(err_valid),
    .err_luma(err_luma),
    .err_cb(err_cb),
    .err_cr(err_cr)
  );

  // Run settings
  string test_name;
  string case_root;
  string case_name;
  int seed;
  real period;
  bit loose;
  bit pauses;
  bit chroma_noise;
  bit read_errors;
  bit resets;

  // Case contents
  // The command stream of each superblock comes from model/gen_lane_cases.py,
  // which lays out the steps of the interface's slot protocol (rows and
  // columns of both pipes, the empty step between the passes, the tail and
  // cmd_last) with edge lengths from the model's segments. The bench plays it
  // and chooses every field that the protocol leaves open.
  logic [319:0] rs_memory [0:MAX_SOURCE*RS_BEATS-1];
  logic [31:0] count_memory [0:1];
  logic [31:0] pick_memory [0:MAX_PICKS-1];
  logic [87:0] level_memory [0:MAX_PICKS*CANDIDATES-1];
  logic [103:0] sum_memory [0:MAX_PICKS*CANDIDATES-1];
  logic [23:0] command_memory [0:MAX_PICKS*MAX_COMMANDS-1];
  int picks;
  int commands;
  bit case_ready;

  // Expected sums
  bit armed;
  bit waived;
  longint deadline;
  longint reset_edge;
  logic [32:0] want_luma;
  logic [30:0] want_cb;
  logic [30:0] want_cr;
  int results;
  int killed;

  longint cycle;
  longint watchdog_limit;
  logic [31:0] random_state;
  int failures;

  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL in run %s at cycle %0d: %s", test_name, cycle, message);
    if (failures >= MAX_FAILURES) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // Pseudo-random source
  function automatic logic [31:0] draw();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int draw_below(input int range);
    return int'(draw() % 32'(range));
  endfunction

  function automatic logic [319:0] draw_wide();
    logic [319:0] value;
    for (int word = 0; word < 10; word++) begin
      value[32*word +: 32] = draw();
    end
    return value;
  endfunction

  // Clock and cycle count
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period)) begin
      period = 1.0;
    end
    forever #(period / 2.0) clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > watchdog_limit) begin
      fail($sformatf("watchdog: no end after %0d cycles", watchdog_limit));
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Sum check
  // A reset clears the sums. The lane registers its reset once, so sums that
  // were already leaving may still show at the edge after the one that takes
  // the reset.
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_edge = cycle;
      if (armed) begin
        waived = 1'b1;
      end
    end
    if (err_valid === 1'b1) begin
      if (!armed) begin
        fail("err_valid without a superblock's cmd_last before it");
      end else if (err_luma !== want_luma || err_cb !== want_cb || err_cr !== want_cr) begin
        fail($sformatf("sums luma %0d Cb %0d Cr %0d, model %0d %0d %0d",
                       err_luma, err_cb, err_cr, want_luma, want_cb, want_cr));
      end
      if (armed && !waived) begin
        results++;
      end
      armed = 1'b0;
      waived = 1'b0;
    end else if (err_valid !== 1'b0 && cycle > 4) begin
      fail("err_valid is unknown");
    end else if (armed && !waived && cycle > deadline) begin
      fail($sformatf("no err_valid within %0d cycles of cmd_last", SUM_LATENCY));
      armed = 1'b0;
    end else if (waived && cycle > reset_edge + 1) begin
      armed = 1'b0;
      waived = 1'b0;
    end
  end

  // Idle values
  // Fields without their valid are random in loose and chroma runs.
  task automatic idle_load();
    ld_valid <= 1'b0;
    if (loose || chroma_noise) begin
      ld_chroma <= draw_below(2) == 1;
      ld_addr <= 8'(draw());
      ld_data <= draw_wide();
    end else begin
      ld_chroma <= 1'b0;
      ld_addr <= '0;
      ld_data <= '0;
    end
  endtask

  task automatic idle_command();
    cmd_valid <= 1'b0;
    if (loose) begin
      cmd_slot <= 2'(draw());
      cmd_chroma <= draw_below(2) == 1;
      cmd_addr <= 8'(draw());
      cmd_enable <= draw_below(2) == 1;
      cmd_error <= draw_below(2) == 1;
      cmd_plane <= 2'(draw_below(3));
      cmd_horizontal <= draw_below(2) == 1;
      cmd_length <= 3'(draw_below(5));
      cmd_sb_edge <= draw_below(2) == 1;
      cmd_last <= draw_below(2) == 1;
    end else begin
      cmd_slot <= '0;
      cmd_chroma <= 1'b0;
      cmd_addr <= '0;
      cmd_enable <= 1'b0;
      cmd_error <= 1'b0;
      cmd_plane <= '0;
      cmd_horizontal <= 1'b0;
      cmd_length <= '0;
      cmd_sb_edge <= 1'b0;
      cmd_last <= 1'b0;
    end
  endtask

  task automatic idle_cycle();
    idle_load();
    idle_command();
    scan_in <= loose ? 4'(draw()) : 4'b0000;
    @(posedge clk);
  endtask

  task automatic idle_cycles(input int count);
    repeat (count) idle_cycle();
  endtask

  // Levels
  task automatic set_levels(input int pick, input int candidate);
    logic [87:0] word;
    word = level_memory[pick * CANDIDATES + candidate];
    lvl_luma_v <= word[85:80];
    lvl_luma_h <= word[77:72];
    lvl_cb <= word[69:64];
    lvl_cr <= word[61:56];
    lvl_left_luma <= word[53:48];
    lvl_left_cb <= word[45:40];
    lvl_left_cr <= word[37:32];
    lvl_above_luma <= word[29:24];
    lvl_above_cb <= word[21:16];
    lvl_above_cr <= word[13:8];
    lvl_sharpness <= word[2:0];
  endtask

  task automatic scramble_levels();
    lvl_luma_v <= 6'(draw());
    lvl_luma_h <= 6'(draw());
    lvl_cb <= 6'(draw());
    lvl_cr <= 6'(draw());
    lvl_left_luma <= 6'(draw());
    lvl_left_cb <= 6'(draw());
    lvl_left_cr <= 6'(draw());
    lvl_above_luma <= 6'(draw());
    lvl_above_cb <= 6'(draw());
    lvl_above_cr <= 6'(draw());
    lvl_sharpness <= 3'(draw());
  endtask

  // Load
  // Beat k goes to word k of the luma banks, or to word k - 256 of the
  // chroma banks. A loose run sends the beats in a random order with gaps.
  task automatic load_superblock(input int pick, input bit chroma_first);
    int order [RS_BEATS];
    int base;
    int other;
    int swap;
    base = int'(pick_memory[pick]) * RS_BEATS;
    for (int beat = 0; beat < RS_BEATS; beat++) begin
      order[beat] = chroma_first ? (beat + 256) % RS_BEATS : beat;
    end
    if (loose) begin
      for (int beat = RS_BEATS - 1; beat > 0; beat--) begin
        other = draw_below(beat + 1);
        swap = order[beat];
        order[beat] = order[other];
        order[other] = swap;
      end
    end

    for (int index = 0; index < RS_BEATS; index++) begin
      if (loose && draw_below(8) == 0) begin
        idle_cycles(1 + draw_below(3));
      end
      idle_command();
      ld_valid <= 1'b1;
      ld_chroma <= order[index] >= 256;
      ld_addr <= 8'(order[index] % 256);
      ld_data <= rs_memory[base + order[index]];
      @(posedge clk);
    end
  endtask

  // Commands
  // Bits of a command word: 1:0 slot, 2 chroma, 10:3 addr, 11 enable,
  // 12 error, 14:13 plane, 15 horizontal, 18:16 length, 19 sb_edge, 20 last.
  task automatic send_command(input logic [23:0] word);
    bit read;
    bit enable;
    bit error;
    read = !word[1];
    enable = word[11];
    error = word[12];
    idle_load();
    cmd_valid <= 1'b1;
    cmd_slot <= word[1:0];
    cmd_chroma <= word[2];
    cmd_addr <= word[10:3];
    cmd_enable <= enable;
    cmd_error <= error;
    cmd_plane <= word[14:13];
    cmd_horizontal <= word[15];
    cmd_length <= word[18:16];
    cmd_sb_edge <= word[19];
    cmd_last <= word[20];

    // Open fields
    if (loose) begin
      if (!enable) begin
        cmd_chroma <= draw_below(2) == 1;
        cmd_addr <= 8'(draw());
      end
      if (read && word[18:16] == 3'd0) begin
        cmd_plane <= 2'(draw_below(3));
        cmd_sb_edge <= draw_below(2) == 1;
      end
      if (!read) begin
        cmd_horizontal <= draw_below(2) == 1;
        cmd_length <= 3'(draw_below(5));
        cmd_sb_edge <= draw_below(2) == 1;
        if (!error) begin
          cmd_plane <= 2'(draw_below(3));
        end
      end
    end

    // The reads of the empty step and the tail carry no block that is written
    // back, so they may fetch any word. A chroma run fetches Cb and Cr words,
    // which the horizontal pass reads after the empty step.
    if (read && !enable && chroma_noise) begin
      enable = 1'b1;
      cmd_enable <= 1'b1;
      cmd_chroma <= 1'b1;
      cmd_addr <= 8'(draw_below(128));
    end else if (read && !enable && loose && draw_below(2) == 1) begin
      enable = 1'b1;
      cmd_enable <= 1'b1;
    end

    // cmd_error is defined for write slots only, so a read that fetches may carry it.
    if (read && enable && read_errors) begin
      cmd_error <= 1'b1;
    end else if (read && enable && loose) begin
      cmd_error <= draw_below(2) == 1;
    end
    @(posedge clk);
  endtask

  // A pause falls between two steps and lasts whole steps, so the slot frame
  // keeps its phase.
  task automatic play_stream(input int pick, input int stop_at);
    int base;
    base = pick * commands;
    for (int index = 0; index < commands; index++) begin
      if (index == stop_at) begin
        return;
      end
      if (pauses && index % 4 == 0 && index > 0 && draw_below(4) == 0) begin
        idle_cycles(4 * (1 + draw_below(3)));
      end
      send_command(command_memory[base + index]);
    end
  endtask

  task automatic expect_sums(input int pick, input int candidate);
    logic [103:0] word;
    word = sum_memory[pick * CANDIDATES + candidate];
    want_luma = word[96:64];
    want_cb = word[62:32];
    want_cr = word[30:0];
    deadline = cycle + SUM_LATENCY;
    armed = 1'b1;
  endtask

  task automatic wait_sums();
    while (armed) begin
      idle_cycle();
    end
  endtask

  task automatic pulse_reset(input int length);
    rst_n <= 1'b0;
    idle_cycles(length);
    rst_n <= 1'b1;
  endtask

  // One candidate on one superblock
  task automatic run_candidate(input int pick, input int candidate);
    bit chroma_first;
    chroma_first = (loose || chroma_noise) && draw_below(2) == 1;
    if (!loose) begin
      set_levels(pick, candidate);
    end
    load_superblock(pick, chroma_first);
    if (loose) begin
      set_levels(pick, candidate);
    end
    idle_cycles(LEVEL_SETTLE + (loose ? draw_below(8) : 0));
    play_stream(pick, -1);
    expect_sums(pick, candidate);
    if (loose) begin
      scramble_levels();
    end
    wait_sums();
    idle_cycles(loose ? 1 + draw_below(6) : 2);
  endtask

  // Resets in a load, in a pass and between cmd_last and the sums, each
  // followed by a clean run of the same candidate.
  task automatic run_with_resets(input int pick, input int candidate);
    set_levels(pick, candidate);
    load_superblock(pick, 1'b0);
    pulse_reset(1 + draw_below(4));
    killed++;
    run_candidate(pick, candidate);

    set_levels(pick, candidate);
    load_superblock(pick, 1'b0);
    idle_cycles(LEVEL_SETTLE);
    play_stream(pick, 40 + draw_below(commands - 80));
    pulse_reset(1 + draw_below(4));
    killed++;
    idle_cycles(SUM_LATENCY + 8);
    run_candidate(pick, candidate);

    set_levels(pick, candidate);
    load_superblock(pick, 1'b0);
    idle_cycles(LEVEL_SETTLE);
    play_stream(pick, -1);
    expect_sums(pick, candidate);
    idle_cycles(draw_below(3));
    pulse_reset(1 + draw_below(4));
    killed++;
    idle_cycles(SUM_LATENCY + 8);
    run_candidate(pick, candidate);
  endtask

  // Case files
  task automatic read_case();
    string folder;
    string lane_folder;
    folder = {case_root, "/", case_name};
    lane_folder = {case_root, "/lane_", case_name};
    count_memory[0] = '1;
    count_memory[1] = '1;
    for (int index = 0; index < MAX_PICKS; index++) begin
      pick_memory[index] = '1;
    end
    for (int index = 0; index < MAX_PICKS * CANDIDATES; index++) begin
      level_memory[index] = '1;
      sum_memory[index] = '1;
    end
    for (int index = 0; index < MAX_PICKS * MAX_COMMANDS; index++) begin
      command_memory[index] = '1;
    end
    for (int index = 0; index < MAX_SOURCE * RS_BEATS; index++) begin
      rs_memory[index] = '1;
    end

    $readmemh({lane_folder, "/count.hex"}, count_memory);
    picks = int'(count_memory[0]);
    commands = int'(count_memory[1]);
    if (count_memory[0] == '1 || picks < 1 || picks > MAX_PICKS
        || count_memory[1] == '1 || commands < 4 || commands > MAX_COMMANDS || commands % 4 != 0) begin
      fail($sformatf("case lane_%s: count.hex is missing or out of range", case_name));
      return;
    end
    $readmemh({lane_folder, "/pick.hex"}, pick_memory);
    $readmemh({lane_folder, "/levels.hex"}, level_memory);
    $readmemh({lane_folder, "/sums.hex"}, sum_memory);
    $readmemh({lane_folder, "/cmd.hex"}, command_memory, 0, picks * commands - 1);
    $readmemh({folder, "/rs.hex"}, rs_memory);

    for (int pick = 0; pick < picks; pick++) begin
      if (pick_memory[pick] >= MAX_SOURCE) begin
        fail($sformatf("case lane_%s: pick %0d is not a superblock of %s", case_name, pick, case_name));
        return;
      end
      if (rs_memory[int'(pick_memory[pick]) * RS_BEATS + RS_BEATS - 1] == '1) begin
        fail($sformatf("case %s: rs.hex has no superblock %0d", case_name, pick_memory[pick]));
      end
      for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
        if (level_memory[pick * CANDIDATES + candidate] == '1 || sum_memory[pick * CANDIDATES + candidate] == '1) begin
          fail($sformatf("case lane_%s: levels or sums missing for superblock %0d", case_name, pick));
        end
      end
      if (command_memory[pick * commands + commands - 1] == '1 || !command_memory[pick * commands + commands - 1][20]) begin
        fail($sformatf("case lane_%s: commands of superblock %0d missing or not ending in cmd_last", case_name, pick));
      end
    end
    case_ready = failures == 0;
    $display("case lane_%s: %0d superblocks of %s, %0d commands each", case_name, picks, case_name, commands);
  endtask

  task automatic finish_run();
    $display("run %s: %0d sums checked, %0d superblocks killed by a reset", test_name, results, killed);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "plain";
    end
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "workload";
    end
    if (!$value$plusargs("cases=%s", case_root)) begin
      case_root = "tests/cases";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h9E37_79B9 ^ 32'(seed * 7919);
    void'(draw());

    case (test_name)
      "plain": ;
      "loose": loose = 1'b1;
      "pause": begin
        loose = 1'b1;
        pauses = 1'b1;
      end
      "chroma": chroma_noise = 1'b1;
      "source_read": read_errors = 1'b1;
      "reset": begin
        loose = 1'b1;
        resets = 1'b1;
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    cycle = 0;
    watchdog_limit = 64'd2_000_000;
    rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    armed = 1'b0;
    waived = 1'b0;
    reset_edge = -10;
    set_levels(0, 0);
    if (failures == 0) begin
      read_case();
    end
    if (!$value$plusargs("watchdog=%d", watchdog_limit)) begin
      watchdog_limit = 64'(picks * CANDIDATES * (resets ? 5 : 1) * (pauses ? 8000 : 4000) + 10000);
    end

    idle_cycles(4);
    rst_n <= 1'b1;
    idle_cycles(4);

    for (int pick = 0; pick < picks && case_ready; pick++) begin
      for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
        if (resets && candidate % 3 == pick % 3) begin
          run_with_resets(pick, candidate);
        end else begin
          run_candidate(pick, candidate);
        end
      end
    end
    finish_run();
  end

endmodule
