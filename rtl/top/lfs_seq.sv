// Lockstep sequencer of the lanes. A superblock is loaded, its levels are set
// from the mode-info header, and then one stream of slot commands runs the
// vertical pass (luma, Cb, Cr) and the horizontal pass in the same order, with
// pipe 0 on even rows (columns) and pipe 1 on odd ones. Commands are planned
// four cycles ahead, so that each edge's records can be read from the mode-info
// macro and its filter length decided before the read command leaves. A load
// and a mode info go ahead together only with equal tags, and the older of two
// unequal ones is dropped.
module lfs_seq #(
  parameter int NUM_LANES = 6
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic                            hold,

  output logic                            load_start,
  input  logic                            load_done,
  input  logic [15:0]                     load_tag,
  output logic                            load_dropped,
  output logic                            tag_error,

  input  logic                            current_full,
  output logic                            current_release,
  input  logic [5:0]                      base_luma_v,
  input  logic [5:0]                      base_luma_h,
  input  logic [5:0]                      base_cb,
  input  logic [5:0]                      base_cr,
  input  logic [2:0]                      sharpness,
  input  logic                            left_border,
  input  logic                            top_border,
  input  logic                            left_previous,
  input  logic [3:0]                      valid_columns_m1,
  input  logic [3:0]                      valid_rows_m1,
  input  logic [15:0]                     tag,
  input  logic [5:0]                      left_luma,
  input  logic [5:0]                      left_cb,
  input  logic [5:0]                      left_cr,
  input  logic [5:0]                      above_luma,
  input  logic [5:0]                      above_cb,
  input  logic [5:0]                      above_cr,
  input  logic [NUM_LANES-1:0][3:0][6:0]  delta,
  output logic                            record_enable,
  output logic [6:0]                      record_addr,
  input  logic [63:0]                     record_data,

  input  logic                            result_pushed,
  input  logic [3:0]                      winner_luma,
  input  logic [3:0]                      winner_cb,
  input  logic [3:0]                      winner_cr,
  input  logic                            result_sent,
  output logic                            sums_expected,
  output logic [15:0]                     result_tag,

  output logic                            cmd_valid,
  output logic [1:0]                      cmd_slot,
  output logic                            cmd_chroma,
  output logic [7:0]                      cmd_addr,
  output logic                            cmd_enable,
  output logic                            cmd_error,
  output logic [1:0]                      cmd_plane,
  output logic                            cmd_horizontal,
  output logic [2:0]                      cmd_length,
  output logic                            cmd_sb_edge,
  output logic                            cmd_last,

  output logic [NUM_LANES-1:0][5:0]       lvl_luma_v,
  output logic [NUM_LANES-1:0][5:0]       lvl_luma_h,
  output logic [NUM_LANES-1:0][5:0]       lvl_cb,
  output logic [NUM_LANES-1:0][5:0]       lvl_cr,
  output logic [5:0]                      lvl_left_luma,
  output logic [5:0]                      lvl_left_cb,
  output logic [5:0]                      lvl_left_cr,
  output logic [5:0]                      lvl_above_luma,
  output logic [5:0]                      lvl_above_cb,
  output logic [5:0]                      lvl_above_cr,
  output logic [2:0]                      lvl_sharpness
);

  localparam logic [1:0] PLANE_LUMA = 2'd0;
  localparam logic [1:0] PLANE_CR = 2'd2;
  localparam int SETTLE_CYCLES = 16;
  localparam int HISTORY = 18;
  localparam int TAIL_STEPS = 8;

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_LOAD,
    PHASE_RUN,
    PHASE_SUMS
  } phase_t;

  // planned slot command
  typedef struct packed {
    logic       valid;
    logic [1:0] slot;
    logic       last;
    logic       write_ok;
    logic       read_enable;
    logic       chroma;
    logic [7:0] addr;
    logic [1:0] block_plane;
    logic       error;
    logic       horizontal;
    logic [1:0] edge_plane;
  } command_t;

  // edge carried by a read, and the record read for it
  typedef struct packed {
    logic       present;
    logic [3:0] line;
    logic [3:0] position;
    logic       fetch;
  } edge_t;

  // block written back eight steps after its read
  typedef struct packed {
    logic       enable;
    logic       chroma;
    logic [7:0] addr;
    logic [1:0] plane;
    logic       error;
  } block_t;

  phase_t      phase;
  logic        loaded;
  logic        matched;
  logic        tag_check;
  logic [15:0] tag_distance;
  logic        header_older;
  logic        levels_set;
  logic [4:0]  settle;
  logic [1:0]  reserved;
  logic        run_start;

  logic        header_taken;
  logic [5:0]  frame_base_luma_v;
  logic [5:0]  frame_base_luma_h;
  logic [5:0]  frame_base_cb;
  logic [5:0]  frame_base_cr;
  logic [NUM_LANES-1:0][3:0][6:0] frame_delta;
  logic [5:0]  frame_left_luma;
  logic [5:0]  frame_left_cb;
  logic [5:0]  frame_left_cr;
  logic [5:0]  frame_above_luma;
  logic [5:0]  frame_above_cb;
  logic [5:0]  frame_above_cr;
  logic        frame_left_border;
  logic        frame_top_border;
  logic        frame_left_previous;
  logic        prior_valid;
  logic [5:0]  prior_luma;
  logic [5:0]  prior_cb;
  logic [5:0]  prior_cr;
  logic [5:0]  chosen_left_luma;
  logic [5:0]  chosen_left_cb;
  logic [5:0]  chosen_left_cr;
  logic [3:0]  frame_columns_m1;
  logic [3:0]  frame_rows_m1;

  // stream position
  logic        walking;
  logic [1:0]  slot;
  logic        pass;
  logic [1:0]  plane;
  logic [2:0]  pair;
  logic [4:0]  position;
  logic        ending;
  logic        seam;
  logic [2:0]  tail;
  logic [3:0]  warmup;
  logic        previous_valid;
  logic        previous_pass;
  logic [1:0]  previous_plane;
  logic [2:0]  previous_pair;

  command_t    plan;
  edge_t       plan_edge;
  logic [6:0]  plan_fetch_addr;
  logic [1:0]  plan_select;
  command_t    stage_command [4];
  edge_t       stage_edge [3];
  logic [6:0]  stage0_fetch_addr;
  logic [1:0]  stage0_select;
  logic [1:0]  stage1_select;
  logic [2:0]  stage3_length;
  logic        stage3_sb_edge;

  logic [13:0] q_record;
  logic [9:0]  p_record [2];
  logic [2:0]  edge_length;
  logic        edge_sb_edge;

  logic        history_push;
  logic        history_clock;
  block_t      history [HISTORY];
  block_t      written;

  // levels
  logic        luma_off;
  logic        cb_off;
  logic        cr_off;

  function automatic logic [5:0] clip_level(input logic [5:0] base, input logic [6:0] offset);
    logic signed [7:0] sum;
    sum = $signed({2'b00, base}) + $signed({offset[6], offset});
    if (sum < 0) begin
      return 6'd0;
    end else if (sum > 8'sd63) begin
      return 6'd63;
    end else begin
      return sum[5:0];
    end
  endfunction

  assign luma_off = (frame_base_luma_v == 6'd0) && (frame_base_luma_h == 6'd0);
  assign cb_off = luma_off || (frame_base_cb == 6'd0);
  assign cr_off = luma_off || (frame_base_cr == 6'd0);

  // phases
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      loaded <= 1'b0;
      matched <= 1'b0;
      load_dropped <= 1'b0;
      tag_error <= 1'b0;
      header_taken <= 1'b0;
      levels_set <= 1'b0;
      settle <= '0;
      load_start <= 1'b0;
      current_release <= 1'b0;
      sums_expected <= 1'b0;
      reserved <= '0;
    end else begin
      load_start <= 1'b0;
      current_release <= 1'b0;
      sums_expected <= 1'b0;
      load_dropped <= 1'b0;
      tag_error <= 1'b0;

      case (phase)
        PHASE_IDLE: begin
          if (!hold && (reserved != 2'd2)) begin
            phase <= PHASE_LOAD;
            load_start <= 1'b1;
            loaded <= 1'b0;
            matched <= 1'b0;
            header_taken <= 1'b0;
            levels_set <= 1'b0;
            settle <= '0;
          end
        end
        PHASE_LOAD: begin
          if (load_done) begin
            loaded <= 1'b1;
          end
          if (current_full && !current_release) begin
            header_taken <= 1'b1;
          end
          if (header_taken) begin
            levels_set <= 1'b1;
          end
          if (levels_set && (settle != 5'(SETTLE_CYCLES))) begin
            settle <= settle + 5'd1;
          end

          // Unequal tags drop the older side: the mode info gives up its buffer,
          // or the load is taken again from the stream.
          if (tag_check) begin
            if (load_tag == result_tag) begin
              matched <= 1'b1;
            end else if (header_older) begin
              current_release <= 1'b1;
              header_taken <= 1'b0;
              levels_set <= 1'b0;
              settle <= '0;
              tag_error <= 1'b1;
            end else begin
              loaded <= 1'b0;
              load_start <= 1'b1;
              load_dropped <= 1'b1;
              tag_error <= 1'b1;
            end
          end
          if (run_start) begin
            phase <= PHASE_RUN;
          end
        end
        PHASE_RUN: begin
          if (stage_command[3].valid && stage_command[3].last) begin
            phase <= PHASE_SUMS;
            current_release <= 1'b1;
            sums_expected <= 1'b1;
          end
        end
        // The next load waits until this result is in the FIFO, whose winners
        // give the next superblock its left levels.
        default: begin
          if (result_pushed) begin
            phase <= PHASE_IDLE;
          end
        end
      endcase

      // A result holds its room in the FIFO from its load start until it is sent.
      if ((phase == PHASE_IDLE) && !hold && (reserved != 2'd2)) begin
        reserved <= reserved + 2'd1 - {1'b0, result_sent};
      end else begin
        reserved <= reserved - {1'b0, result_sent};
      end
    end
  end

  assign run_start = (phase == PHASE_LOAD) && loaded && matched && levels_set && (settle == 5'(SETTLE_CYCLES));

  // tag pairing
  assign tag_check = (phase == PHASE_LOAD) && loaded && header_taken && !matched && !current_release;
  assign tag_distance = load_tag - result_tag;
  assign header_older = !tag_distance[15] && (tag_distance != 16'd0);

  // header of the superblock
  always_ff @(posedge clk) begin
    if ((phase == PHASE_LOAD) && current_full && !current_release && !header_taken) begin
      frame_base_luma_v <= base_luma_v;
      frame_base_luma_h <= base_luma_h;
      frame_base_cb <= base_cb;
      frame_base_cr <= base_cr;
      frame_delta <= delta;
      frame_left_luma <= left_luma;
      frame_left_cb <= left_cb;
      frame_left_cr <= left_cr;
      frame_above_luma <= above_luma;
      frame_above_cb <= above_cb;
      frame_above_cr <= above_cr;
      frame_left_border <= left_border;
      frame_top_border <= top_border;
      frame_left_previous <= left_previous;
      frame_columns_m1 <= valid_columns_m1;
      frame_rows_m1 <= valid_rows_m1;
      lvl_sharpness <= sharpness;
      result_tag <= tag;
    end
  end

  // final levels of the last result
  // The lanes still hold that superblock's levels when its result is pushed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prior_valid <= 1'b0;
    end else if (result_pushed) begin
      prior_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (result_pushed) begin
      prior_luma <= '0;
      prior_cb <= '0;
      prior_cr <= '0;
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        if (winner_luma == 4'(lane)) begin
          prior_luma <= lvl_luma_v[lane];
        end
        if (winner_cb == 4'(lane)) begin
          prior_cb <= lvl_cb[lane];
        end
        if (winner_cr == 4'(lane)) begin
          prior_cr <= lvl_cr[lane];
        end
      end
    end
  end

  assign chosen_left_luma = (frame_left_previous && prior_valid) ? prior_luma : frame_left_luma;
  assign chosen_left_cb = (frame_left_previous && prior_valid) ? prior_cb : frame_left_cb;
  assign chosen_left_cr = (frame_left_previous && prior_valid) ? prior_cr : frame_left_cr;

  // levels of each lane
  // They change only here, at least SETTLE_CYCLES before the first read command.
  always_ff @(posedge clk) begin
    if ((phase == PHASE_LOAD) && header_taken && !levels_set) begin
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        lvl_luma_v[lane] <= luma_off ? 6'd0 : clip_level(frame_base_luma_v, frame_delta[lane][0]);
        lvl_luma_h[lane] <= luma_off ? 6'd0 : clip_level(frame_base_luma_h, frame_delta[lane][1]);
        lvl_cb[lane] <= cb_off ? 6'd0 : clip_level(frame_base_cb, frame_delta[lane][2]);
        lvl_cr[lane] <= cr_off ? 6'd0 : clip_level(frame_base_cr, frame_delta[lane][3]);
      end
      lvl_left_luma <= luma_off ? 6'd0 : chosen_left_luma;
      lvl_left_cb <= cb_off ? 6'd0 : chosen_left_cb;
      lvl_left_cr <= cr_off ? 6'd0 : chosen_left_cr;
      lvl_above_luma <= luma_off ? 6'd0 : frame_above_luma;
      lvl_above_cb <= cb_off ? 6'd0 : frame_above_cb;
      lvl_above_cr <= cr_off ? 6'd0 : frame_above_cr;
    end
  end

  // stream position, advanced once a step
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walking <= 1'b0;
      slot <= '0;
      pass <= 1'b0;
      plane <= PLANE_LUMA;
      pair <= '0;
      position <= '0;
      ending <= 1'b0;
      seam <= 1'b0;
      tail <= '0;
      warmup <= '0;
      previous_valid <= 1'b0;
      previous_pass <= 1'b0;
      previous_plane <= PLANE_LUMA;
      previous_pair <= '0;
    end else if (run_start) begin
      walking <= 1'b1;
      slot <= '0;
      pass <= 1'b0;
      plane <= PLANE_LUMA;
      pair <= '0;
      position <= '0;
      ending <= 1'b0;
      seam <= 1'b0;
      tail <= '0;
      warmup <= '0;
      previous_valid <= 1'b0;
      previous_pass <= 1'b0;
      previous_plane <= PLANE_LUMA;
    end else if (walking) begin
      slot <= slot + 2'd1;
      if (slot == 2'd3) begin
        if (warmup != 4'd8) begin
          warmup <= warmup + 4'd1;
        end
        if (ending) begin
          if (tail == 3'(TAIL_STEPS - 1)) begin
            walking <= 1'b0;
          end
          tail <= tail + 3'd1;
        end else if (seam) begin
          seam <= 1'b0;
          previous_valid <= 1'b0;
          previous_pass <= pass;
        end else if (position == ((plane == PLANE_LUMA) ? 5'd17 : 5'd8)) begin
          position <= '0;
          previous_valid <= 1'b1;
          previous_pass <= pass;
          previous_plane <= plane;
          previous_pair <= pair;
          if (pair == ((plane == PLANE_LUMA) ? 3'd7 : 3'd3)) begin
            pair <= '0;
            if (plane == PLANE_CR) begin
              plane <= PLANE_LUMA;
              if (pass) begin
                ending <= 1'b1;
              end else begin
                pass <= 1'b1;
                seam <= 1'b1;
              end
            end else begin
              plane <= plane + 2'd1;
            end
          end else begin
            pair <= pair + 3'd1;
          end
        end else begin
          position <= position + 5'd1;
        end
      end
    end
  end

  // plan of the slot
  always_comb begin
    logic       pipe;
    logic       luma;
    logic [3:0] line;
    logic [4:0] margins;
    logic       margin;
    logic [3:0] block;
    logic [4:0] across_unit;
    logic [4:0] along_unit;
    logic       row_counts;
    logic       column_counts;
    logic       fetch_neighbour;
    logic [3:0] unit_along;
    logic [3:0] unit_across;
    logic [3:0] unit_row;
    logic [3:0] unit_column;

    pipe = slot[0];
    luma = (plane == PLANE_LUMA);
    line = {pair, pipe};
    margins = luma ? 5'd2 : 5'd1;
    margin = (position < margins);
    block = 4'(position - margins);
    across_unit = luma ? {1'b0, line} : {line, 1'b0};
    along_unit = luma ? {1'b0, block} : {block, 1'b0};
    fetch_neighbour = 1'b0;

    plan.valid = walking;
    plan.slot = slot;
    plan.last = ending && (tail == 3'(TAIL_STEPS - 1)) && (slot == 2'd3);
    plan.write_ok = (warmup == 4'd8);
    plan.block_plane = plane;
    plan.horizontal = pass;
    plan.edge_plane = plane;
    plan_edge.present = 1'b0;
    plan_edge.line = line;
    plan_edge.position = '0;

    // block read
    // The step between the passes reads nothing. It carries the last vertical
    // edge, so that every read of the horizontal pass is stored as a column.
    plan.read_enable = !ending && !seam && !slot[1];
    if (luma && !margin) begin
      plan.chroma = 1'b0;
      plan.addr = pass ? {block, line} : {line, block};
    end else if (luma) begin
      plan.chroma = 1'b1;
      plan.addr = pass ? {3'b101, position[0], line} : {3'b100, line, position[0]};
    end else if (margin) begin
      plan.chroma = 1'b1;
      plan.addr = {3'b110, plane[1], pass, line[2:0]};
    end else begin
      plan.chroma = 1'b1;
      plan.addr = pass ? {1'b0, plane[1], block[2:0], line[2:0]} : {1'b0, plane[1], line[2:0], block[2:0]};
    end

    // error enable of the block when it is written back
    row_counts = (across_unit <= {1'b0, frame_rows_m1});
    column_counts = (across_unit <= {1'b0, frame_columns_m1});
    if (!pass) begin
      plan.error = margin && row_counts && !frame_left_border;
    end else if (margin) begin
      plan.error = column_counts && !frame_top_border;
    end else begin
      plan.error = column_counts && (along_unit <= {1'b0, frame_rows_m1});
    end
    plan.error = plan.error && plan.read_enable;

    // edge carried by the read
    // The first read of a row carries the last edge of the pipe's previous row.
    if (ending || seam || (position == 5'd0)) begin
      plan_edge.present = previous_valid && (!ending || (tail == 3'd0));
      plan.horizontal = previous_pass;
      plan.edge_plane = previous_plane;
      plan_edge.line = {previous_pair, pipe};
      plan_edge.position = (previous_plane == PLANE_LUMA) ? 4'd15 : 4'd7;
    end else if (position == 5'd1) begin
      fetch_neighbour = 1'b1;
    end else if (position > margins) begin
      plan_edge.present = 1'b1;
      plan_edge.position = 4'(position - margins - 5'd1);
    end
    if (slot[1]) begin
      plan_edge.present = 1'b0;
      fetch_neighbour = 1'b0;
    end

    // record reads
    // Chroma block (i, j) takes its record from luma unit (2i, 2j).
    unit_along = (plan.edge_plane == PLANE_LUMA) ? plan_edge.position : {plan_edge.position[2:0], 1'b0};
    unit_across = (plan.edge_plane == PLANE_LUMA) ? plan_edge.line : {plan_edge.line[2:0], 1'b0};
    unit_row = plan.horizontal ? unit_along : unit_across;
    unit_column = plan.horizontal ? unit_across : unit_along;
    plan_edge.fetch = plan_edge.present || fetch_neighbour;
    if (fetch_neighbour) begin
      plan_fetch_addr = {3'b100, 1'b0, pass, across_unit[3:2]};
      plan_select = across_unit[1:0];
    end else begin
      plan_fetch_addr = {1'b0, unit_row, unit_column[3:2]};
      plan_select = unit_column[1:0];
    end
  end

  // planning pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 4; stage++) begin
        stage_command[stage].valid <= 1'b0;
      end
      for (int stage = 0; stage < 3; stage++) begin
        stage_edge[stage].present <= 1'b0;
        stage_edge[stage].fetch <= 1'b0;
      end
    end else begin
      stage_command[0] <= plan;
      stage_edge[0] <= plan_edge;
      for (int stage = 1; stage < 4; stage++) begin
        stage_command[stage] <= stage_command[stage - 1];
      end
      for (int stage = 1; stage < 3; stage++) begin
        stage_edge[stage] <= stage_edge[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage0_fetch_addr <= plan_fetch_addr;
    stage0_select <= plan_select;
    stage1_select <= stage0_select;
  end

  assign record_enable = stage_command[0].valid && stage_edge[0].fetch;
  assign record_addr = stage0_fetch_addr;

  // records of the two sides
  always_ff @(posedge clk) begin
    q_record <= record_data[16 * stage1_select +: 14];
    if (stage_command[2].valid && stage_edge[2].fetch) begin
      p_record[stage_command[2].slot[0]] <= q_record[9:0];
    end
  end

  lfs_edge u_edge (
    .p_record         (p_record[stage_command[2].slot[0]]),
    .q_record         (q_record),
    .horizontal       (stage_command[2].horizontal),
    .chroma           (stage_command[2].edge_plane != PLANE_LUMA),
    .line             (stage_edge[2].line),
    .position         (stage_edge[2].position),
    .valid_columns_m1 (frame_columns_m1),
    .valid_rows_m1    (frame_rows_m1),
    .left_border      (frame_left_border),
    .top_border       (frame_top_border),
    .length           (edge_length),
    .sb_edge          (edge_sb_edge)
  );

  always_ff @(posedge clk) begin
    stage3_length <= stage_edge[2].present ? edge_length : 3'd0;
    stage3_sb_edge <= stage_edge[2].present && edge_sb_edge;
  end

  // history of reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_push <= 1'b0;
    end else begin
      history_push <= stage_command[2].valid && !stage_command[2].slot[1];
    end
  end

  lfs_clock_gate u_history_gate (
    .clk       (clk),
    .reset_n   (rst_n),
    .enable    (history_push),
    .scan_en   (scan_en),
    .gated_clk (history_clock)
  );

  always_ff @(posedge history_clock) begin
    history[0].enable <= stage_command[3].read_enable;
    history[0].chroma <= stage_command[3].chroma;
    history[0].addr <= stage_command[3].addr;
    history[0].plane <= stage_command[3].block_plane;
    history[0].error <= stage_command[3].error;
    for (int entry = 1; entry < HISTORY; entry++) begin
      history[entry] <= history[entry - 1];
    end
  end

  // At a pipe 0 write the pipe 1 read of the same step is already in the history.
  assign written = stage_command[3].slot[0] ? history[HISTORY - 2] : history[HISTORY - 1];

  // command register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
      cmd_slot <= '0;
      cmd_chroma <= 1'b0;
      cmd_addr <= '0;
      cmd_enable <= 1'b0;
      cmd_error <= 1'b0;
      cmd_plane <= PLANE_LUMA;
      cmd_horizontal <= 1'b0;
      cmd_length <= '0;
      cmd_sb_edge <= 1'b0;
      cmd_last <= 1'b0;
    end else if (!stage_command[3].valid) begin
      cmd_valid <= 1'b0;
      cmd_enable <= 1'b0;
      cmd_error <= 1'b0;
      cmd_length <= '0;
      cmd_sb_edge <= 1'b0;
      cmd_last <= 1'b0;
    end else if (!stage_command[3].slot[1]) begin
      cmd_valid <= 1'b1;
      cmd_slot <= stage_command[3].slot;
      cmd_chroma <= stage_command[3].chroma;
      cmd_addr <= stage_command[3].addr;
      cmd_enable <= stage_command[3].read_enable;
      cmd_error <= 1'b0;
      cmd_plane <= stage_command[3].edge_plane;
      cmd_horizontal <= stage_command[3].horizontal;
      cmd_length <= stage3_length;
      cmd_sb_edge <= stage3_sb_edge;
      cmd_last <= 1'b0;
    end else begin
      cmd_valid <= 1'b1;
      cmd_slot <= stage_command[3].slot;
      // The history holds no block for the first eight steps of a stream.
      cmd_chroma <= written.chroma && stage_command[3].write_ok;
      cmd_addr <= stage_command[3].write_ok ? written.addr : 8'd0;
      cmd_enable <= written.enable && stage_command[3].write_ok;
      cmd_error <= written.error && written.enable && stage_command[3].write_ok;
      cmd_plane <= stage_command[3].write_ok ? written.plane : PLANE_LUMA;
      cmd_horizontal <= 1'b0;
      cmd_length <= '0;
      cmd_sb_edge <= 1'b0;
      cmd_last <= stage_command[3].last;
    end
  end

endmodule
