// Lane control decodes the slot commands, drives the bank pins from registers
// and times the two filter pipes. A read starts a fixed sequence in its pipe:
// the window shift two cycles later, then one line select a cycle for four
// cycles, with the edge's thresholds held over those four cycles. A write
// takes the block that leaves the window in the same cycle.
module lane_ctrl (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         ld_valid,
  input  logic         ld_chroma,
  input  logic [7:0]   ld_addr,
  input  logic [319:0] ld_data,

  input  logic         cmd_valid,
  input  logic [1:0]   cmd_slot,
  input  logic         cmd_chroma,
  input  logic [7:0]   cmd_addr,
  input  logic         cmd_enable,
  input  logic         cmd_error,
  input  logic [1:0]   cmd_plane,
  input  logic         cmd_horizontal,
  input  logic [2:0]   cmd_length,
  input  logic         cmd_sb_edge,
  input  logic         cmd_last,

  input  logic [5:0]   lvl_luma_v,
  input  logic [5:0]   lvl_luma_h,
  input  logic [5:0]   lvl_cb,
  input  logic [5:0]   lvl_cr,
  input  logic [5:0]   lvl_left_luma,
  input  logic [5:0]   lvl_left_cb,
  input  logic [5:0]   lvl_left_cr,
  input  logic [5:0]   lvl_above_luma,
  input  logic [5:0]   lvl_above_cb,
  input  logic [5:0]   lvl_above_cr,
  input  logic [2:0]   lvl_sharpness,

  input  logic [159:0] retire_block [2],

  output logic         lw_enable,
  output logic         lw_write,
  output logic [7:0]   lw_addr,
  output logic         cw_enable,
  output logic         cw_write,
  output logic [7:0]   cw_addr,
  output logic         ls_enable,
  output logic         ls_write,
  output logic [7:0]   ls_addr,
  output logic         cs_enable,
  output logic         cs_write,
  output logic [7:0]   cs_addr,
  output logic [159:0] work_wdata,
  output logic [159:0] source_wdata,

  output logic [1:0]   shift,
  output logic [1:0]   in_chroma,
  output logic [1:0]   in_horizontal,
  output logic [3:0]   line_select [2],
  output logic [1:0]   edge_on,
  output logic [3:0]   edge_length [2],
  output logic [7:0]   edge_lim [2],
  output logic [9:0]   edge_blim [2],
  output logic [3:0]   edge_thr [2],

  output logic         error_start,
  output logic         error_chroma,
  output logic [1:0]   error_plane,
  output logic         sb_last
);

  // Slot decode
  logic [1:0] read_cmd;
  logic [1:0] write_cmd;
  logic       work_read;
  logic       work_write;
  logic       source_read;

  always_comb begin
    read_cmd[0]  = cmd_valid && (cmd_slot == 2'd0);
    read_cmd[1]  = cmd_valid && (cmd_slot == 2'd1);
    write_cmd[0] = cmd_valid && (cmd_slot == 2'd2);
    write_cmd[1] = cmd_valid && (cmd_slot == 2'd3);
    work_read    = (read_cmd[0] || read_cmd[1]) && cmd_enable;
    work_write   = (write_cmd[0] || write_cmd[1]) && cmd_enable;
    source_read  = (write_cmd[0] || write_cmd[1]) && cmd_error;
  end

  // Bank pin registers
  // Each address register loads only with an access to its own bank, which
  // keeps idle macro pins still and keeps the four registers apart.
  logic [7:0] bank_addr;
  logic       lw_access;
  logic       cw_access;
  logic       ls_access;
  logic       cs_access;

  assign bank_addr = ld_valid ? ld_addr : cmd_addr;
  assign lw_access = (ld_valid && !ld_chroma) || ((work_read || work_write) && !cmd_chroma);
  assign cw_access = (ld_valid && ld_chroma) || ((work_read || work_write) && cmd_chroma);
  assign ls_access = (ld_valid && !ld_chroma) || (source_read && !cmd_chroma);
  assign cs_access = (ld_valid && ld_chroma) || (source_read && cmd_chroma);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lw_enable <= 1'b0;
      lw_write  <= 1'b0;
      cw_enable <= 1'b0;
      cw_write  <= 1'b0;
      ls_enable <= 1'b0;
      ls_write  <= 1'b0;
      cs_enable <= 1'b0;
      cs_write  <= 1'b0;
    end else begin
      lw_enable <= lw_access;
      lw_write  <= (ld_valid && !ld_chroma) || (work_write && !cmd_chroma);
      cw_enable <= cw_access;
      cw_write  <= (ld_valid && ld_chroma) || (work_write && cmd_chroma);
      ls_enable <= ls_access;
      ls_write  <= ld_valid && !ld_chroma;
      cs_enable <= cs_access;
      cs_write  <= ld_valid && ld_chroma;
    end
  end

  always_ff @(posedge clk) begin
    if (lw_access) begin
      lw_addr <= bank_addr;
    end
    if (cw_access) begin
      cw_addr <= bank_addr;
    end
    if (ls_access) begin
      ls_addr <= bank_addr;
    end
    if (cs_access) begin
      cs_addr <= bank_addr;
    end
  end

  // Write data registers
  logic work_load;
  logic work_clk;
  logic source_clk;

  assign work_load = ld_valid || write_cmd[0] || write_cmd[1];

  lfs_clock_gate u_work_gate (
    .clk       (clk),
    .reset_n   (rst_n),
    .enable    (work_load),
    .scan_en   (scan_en),
    .gated_clk (work_clk)
  );

  lfs_clock_gate u_source_gate (
    .clk       (clk),
    .reset_n   (rst_n),
    .enable    (ld_valid),
    .scan_en   (scan_en),
    .gated_clk (source_clk)
  );

  always_ff @(posedge work_clk) begin
    work_wdata <= ({160{ld_valid}} & ld_data[159:0])
                | ({160{write_cmd[0]}} & retire_block[0])
                | ({160{write_cmd[1]}} & retire_block[1]);
  end

  always_ff @(posedge source_clk) begin
    source_wdata <= ld_data[319:160];
  end

  // Read timing per pipe
  logic [1:0] read_q1;
  logic [1:0] read_q2;
  logic [1:0] read_q3;
  logic [1:0] read_q4;
  logic [1:0] read_q5;
  logic [1:0] read_q6;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q1 <= '0;
      read_q2 <= '0;
      read_q3 <= '0;
      read_q4 <= '0;
      read_q5 <= '0;
      read_q6 <= '0;
    end else begin
      read_q1 <= read_cmd;
      read_q2 <= read_q1;
      read_q3 <= read_q2;
      read_q4 <= read_q3;
      read_q5 <= read_q4;
      read_q6 <= read_q5;
    end
  end

  assign shift = read_q2;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      line_select[p] = {read_q6[p], read_q5[p], read_q4[p], read_q3[p]};
    end
  end

  // Edge level
  logic [5:0] own_level;
  logic [5:0] neighbour_level;
  logic [5:0] edge_level;

  always_comb begin
    case (cmd_plane)
      2'd0: begin
        own_level       = cmd_horizontal ? lvl_luma_h : lvl_luma_v;
        neighbour_level = cmd_horizontal ? lvl_above_luma : lvl_left_luma;
      end
      2'd1: begin
        own_level       = lvl_cb;
        neighbour_level = cmd_horizontal ? lvl_above_cb : lvl_left_cb;
      end
      2'd2: begin
        own_level       = lvl_cr;
        neighbour_level = cmd_horizontal ? lvl_above_cr : lvl_left_cr;
      end
      default: begin
        own_level       = 6'd0;
        neighbour_level = 6'd0;
      end
    endcase
    edge_level = (cmd_sb_edge && own_level == 6'd0) ? neighbour_level : own_level;
  end

  // Per-pipe edge registers
  logic [5:0] pipe_level [2];
  logic [2:0] pipe_length [2];

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (read_cmd[p]) begin
        pipe_level[p]    <= edge_level;
        pipe_length[p]   <= cmd_length;
        in_chroma[p]     <= cmd_chroma;
        in_horizontal[p] <= cmd_horizontal;
      end
    end
  end

  // Thresholds
  // The sharpness terms are registered once, since the levels are static
  // over a superblock.
  logic [1:0] limit_shift;
  logic [3:0] limit_cap;
  logic       sharp;

  always_ff @(posedge clk) begin
    limit_shift <= (lvl_sharpness > 3'd4) ? 2'd2 : (lvl_sharpness != 3'd0) ? 2'd1 : 2'd0;
    limit_cap   <= 4'd9 - {1'b0, lvl_sharpness};
    sharp       <= lvl_sharpness != 3'd0;
  end

  // The limit is registered a cycle ahead of the edge registers, which
  // splits the shift, the two bounds and the blimit sum over two cycles.
  logic [5:0] limit_next [2];
  logic [5:0] limit [2];
  logic [7:0] blimit [2];
  logic [3:0] length_onehot [2];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      limit_next[p] = pipe_level[p] >> limit_shift;
      if (sharp && limit_next[p] > {2'b00, limit_cap}) begin
        limit_next[p] = {2'b00, limit_cap};
      end
      if (limit_next[p] == 6'd0) begin
        limit_next[p] = 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (read_q1[p]) begin
        limit[p] <= limit_next[p];
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      blimit[p] = {1'b0, pipe_level[p], 1'b0} + 8'd4 + {2'b00, limit[p]};
      length_onehot[p] = 4'b0000;
      case (pipe_length[p])
        3'd1:    length_onehot[p] = 4'b0001;
        3'd2:    length_onehot[p] = 4'b0010;
        3'd3:    length_onehot[p] = 4'b0100;
        3'd4:    length_onehot[p] = 4'b1000;
        default: length_onehot[p] = 4'b0000;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_on <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (read_q2[p]) begin
          edge_on[p] <= (pipe_level[p] != 6'd0) && (length_onehot[p] != 4'b0000);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (read_q2[p]) begin
        edge_length[p] <= length_onehot[p];
        edge_lim[p]    <= {limit[p], 2'b00};
        edge_blim[p]   <= {blimit[p], 2'b00};
        edge_thr[p]    <= {pipe_level[p][5:4], 2'b00};
      end
    end
  end

  // Error and end of superblock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_start <= 1'b0;
      sb_last     <= 1'b0;
    end else begin
      error_start <= source_read;
      sb_last     <= cmd_valid && cmd_last;
    end
  end

  always_ff @(posedge clk) begin
    if (source_read) begin
      error_chroma <= cmd_chroma;
      error_plane  <= cmd_plane;
    end
  end

endmodule
