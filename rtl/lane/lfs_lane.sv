// Lane partition: one candidate's filter and squared error over a superblock
module lfs_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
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
  output logic         err_valid,
  output logic [32:0]  err_luma,
  output logic [30:0]  err_cb,
  output logic [30:0]  err_cr
);

  // Scan chains are stitched in layout, so the RTL leaves the test pins
  // other than scan_en unconnected.
  assign scan_out = 4'b0000;

  logic unused_test;
  assign unused_test = test_mode ^ (^scan_in);

  // Input registers
  logic         reset_n;
  logic         ld_valid_q;
  logic         ld_chroma_q;
  logic [7:0]   ld_addr_q;
  logic [319:0] ld_data_q;
  logic         cmd_valid_q;
  logic [1:0]   cmd_slot_q;
  logic         cmd_chroma_q;
  logic [7:0]   cmd_addr_q;
  logic         cmd_enable_q;
  logic         cmd_error_q;
  logic [1:0]   cmd_plane_q;
  logic         cmd_horizontal_q;
  logic [2:0]   cmd_length_q;
  logic         cmd_sb_edge_q;
  logic         cmd_last_q;
  logic [5:0]   lvl_luma_v_q;
  logic [5:0]   lvl_luma_h_q;
  logic [5:0]   lvl_cb_q;
  logic [5:0]   lvl_cr_q;
  logic [5:0]   lvl_left_luma_q;
  logic [5:0]   lvl_left_cb_q;
  logic [5:0]   lvl_left_cr_q;
  logic [5:0]   lvl_above_luma_q;
  logic [5:0]   lvl_above_cb_q;
  logic [5:0]   lvl_above_cr_q;
  logic [2:0]   lvl_sharpness_q;

  lane_in u_in (
    .clk              (clk),
    .rst_n            (rst_n),
    .ld_valid         (ld_valid),
    .ld_chroma        (ld_chroma),
    .ld_addr          (ld_addr),
    .ld_data          (ld_data),
    .cmd_valid        (cmd_valid),
    .cmd_slot         (cmd_slot),
    .cmd_chroma       (cmd_chroma),
    .cmd_addr         (cmd_addr),
    .cmd_enable       (cmd_enable),
    .cmd_error        (cmd_error),
    .cmd_plane        (cmd_plane),
    .cmd_horizontal   (cmd_horizontal),
    .cmd_length       (cmd_length),
    .cmd_sb_edge      (cmd_sb_edge),
    .cmd_last         (cmd_last),
    .lvl_luma_v       (lvl_luma_v),
    .lvl_luma_h       (lvl_luma_h),
    .lvl_cb           (lvl_cb),
    .lvl_cr           (lvl_cr),
    .lvl_left_luma    (lvl_left_luma),
    .lvl_left_cb      (lvl_left_cb),
    .lvl_left_cr      (lvl_left_cr),
    .lvl_above_luma   (lvl_above_luma),
    .lvl_above_cb     (lvl_above_cb),
    .lvl_above_cr     (lvl_above_cr),
    .lvl_sharpness    (lvl_sharpness),
    .reset_n_q        (reset_n),
    .ld_valid_q       (ld_valid_q),
    .ld_chroma_q      (ld_chroma_q),
    .ld_addr_q        (ld_addr_q),
    .ld_data_q        (ld_data_q),
    .cmd_valid_q      (cmd_valid_q),
    .cmd_slot_q       (cmd_slot_q),
    .cmd_chroma_q     (cmd_chroma_q),
    .cmd_addr_q       (cmd_addr_q),
    .cmd_enable_q     (cmd_enable_q),
    .cmd_error_q      (cmd_error_q),
    .cmd_plane_q      (cmd_plane_q),
    .cmd_horizontal_q (cmd_horizontal_q),
    .cmd_length_q     (cmd_length_q),
    .cmd_sb_edge_q    (cmd_sb_edge_q),
    .cmd_last_q       (cmd_last_q),
    .lvl_luma_v_q     (lvl_luma_v_q),
    .lvl_luma_h_q     (lvl_luma_h_q),
    .lvl_cb_q         (lvl_cb_q),
    .lvl_cr_q         (lvl_cr_q),
    .lvl_left_luma_q  (lvl_left_luma_q),
    .lvl_left_cb_q    (lvl_left_cb_q),
    .lvl_left_cr_q    (lvl_left_cr_q),
    .lvl_above_luma_q (lvl_above_luma_q),
    .lvl_above_cb_q   (lvl_above_cb_q),
    .lvl_above_cr_q   (lvl_above_cr_q),
    .lvl_sharpness_q  (lvl_sharpness_q)
  );

  // Control
  logic         lw_enable;
  logic         lw_write;
  logic [7:0]   lw_addr;
  logic         cw_enable;
  logic         cw_write;
  logic [7:0]   cw_addr;
  logic         ls_enable;
  logic         ls_write;
  logic [7:0]   ls_addr;
  logic         cs_enable;
  logic         cs_write;
  logic [7:0]   cs_addr;
  logic [159:0] work_wdata;
  logic [159:0] source_wdata;
  logic [159:0] retire_block [2];
  logic [1:0]   shift;
  logic [1:0]   in_chroma;
  logic [1:0]   in_horizontal;
  logic [3:0]   line_select [2];
  logic [1:0]   edge_on;
  logic [3:0]   edge_length [2];
  logic [7:0]   edge_lim [2];
  logic [9:0]   edge_blim [2];
  logic [3:0]   edge_thr [2];
  logic         error_start;
  logic         error_chroma;
  logic [1:0]   error_plane;
  logic         sb_last;

  lane_ctrl u_ctrl (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .ld_valid       (ld_valid_q),
    .ld_chroma      (ld_chroma_q),
    .ld_addr        (ld_addr_q),
    .ld_data        (ld_data_q),
    .cmd_valid      (cmd_valid_q),
    .cmd_slot       (cmd_slot_q),
    .cmd_chroma     (cmd_chroma_q),
    .cmd_addr       (cmd_addr_q),
    .cmd_enable     (cmd_enable_q),
    .cmd_error      (cmd_error_q),
    .cmd_plane      (cmd_plane_q),
    .cmd_horizontal (cmd_horizontal_q),
    .cmd_length     (cmd_length_q),
    .cmd_sb_edge    (cmd_sb_edge_q),
    .cmd_last       (cmd_last_q),
    .lvl_luma_v     (lvl_luma_v_q),
    .lvl_luma_h     (lvl_luma_h_q),
    .lvl_cb         (lvl_cb_q),
    .lvl_cr         (lvl_cr_q),
    .lvl_left_luma  (lvl_left_luma_q),
    .lvl_left_cb    (lvl_left_cb_q),
    .lvl_left_cr    (lvl_left_cr_q),
    .lvl_above_luma (lvl_above_luma_q),
    .lvl_above_cb   (lvl_above_cb_q),
    .lvl_above_cr   (lvl_above_cr_q),
    .lvl_sharpness  (lvl_sharpness_q),
    .retire_block   (retire_block),
    .lw_enable      (lw_enable),
    .lw_write       (lw_write),
    .lw_addr        (lw_addr),
    .cw_enable      (cw_enable),
    .cw_write       (cw_write),
    .cw_addr        (cw_addr),
    .ls_enable      (ls_enable),
    .ls_write       (ls_write),
    .ls_addr        (ls_addr),
    .cs_enable      (cs_enable),
    .cs_write       (cs_write),
    .cs_addr        (cs_addr),
    .work_wdata     (work_wdata),
    .source_wdata   (source_wdata),
    .shift          (shift),
    .in_chroma      (in_chroma),
    .in_horizontal  (in_horizontal),
    .line_select    (line_select),
    .edge_on        (edge_on),
    .edge_length    (edge_length),
    .edge_lim       (edge_lim),
    .edge_blim      (edge_blim),
    .edge_thr       (edge_thr),
    .error_start    (error_start),
    .error_chroma   (error_chroma),
    .error_plane    (error_plane),
    .sb_last        (sb_last)
  );

  // Banks
  logic [159:0] lw_rdata;
  logic [159:0] cw_rdata;
  logic [159:0] ls_rdata;
  logic [159:0] cs_rdata;

  lane_bank u_lw (
    .clk    (clk),
    .enable (lw_enable),
    .write  (lw_write),
    .addr   (lw_addr),
    .wdata  (work_wdata),
    .rdata  (lw_rdata)
  );

  lane_bank u_cw (
    .clk    (clk),
    .enable (cw_enable),
    .write  (cw_write),
    .addr   (cw_addr),
    .wdata  (work_wdata),
    .rdata  (cw_rdata)
  );

  lane_bank u_ls (
    .clk    (clk),
    .enable (ls_enable),
    .write  (ls_write),
    .addr   (ls_addr),
    .wdata  (source_wdata),
    .rdata  (ls_rdata)
  );

  lane_bank u_cs (
    .clk    (clk),
    .enable (cs_enable),
    .write  (cs_write),
    .addr   (cs_addr),
    .wdata  (source_wdata),
    .rdata  (cs_rdata)
  );

  // Filter pipes
  for (genvar p = 0; p < 2; p++) begin : g_pipe
    logic [9:0]  line_sample [14];
    logic        merge_valid;
    logic [3:0]  merge_line;
    logic [1:0]  merge_base;
    logic [9:0]  merge_value [12];
    logic [11:0] merge_mask;

    lane_window u_window (
      .clk           (clk),
      .rst_n         (reset_n),
      .scan_en       (scan_en),
      .shift         (shift[p]),
      .in_chroma     (in_chroma[p]),
      .in_horizontal (in_horizontal[p]),
      .lw_rdata      (lw_rdata),
      .cw_rdata      (cw_rdata),
      .line_select   (line_select[p]),
      .line_sample   (line_sample),
      .merge_valid   (merge_valid),
      .merge_line    (merge_line),
      .merge_base    (merge_base),
      .merge_value   (merge_value),
      .merge_mask    (merge_mask),
      .retire_block  (retire_block[p])
    );

    lane_filter u_filter (
      .clk         (clk),
      .rst_n       (reset_n),
      .scan_en     (scan_en),
      .shift       (shift[p]),
      .line_select (line_select[p]),
      .edge_on     (edge_on[p]),
      .edge_length (edge_length[p]),
      .edge_lim    (edge_lim[p]),
      .edge_blim   (edge_blim[p]),
      .edge_thr    (edge_thr[p]),
      .line_sample (line_sample),
      .merge_valid (merge_valid),
      .merge_line  (merge_line),
      .merge_base  (merge_base),
      .merge_value (merge_value),
      .merge_mask  (merge_mask)
    );
  end

  // Squared error
  lane_error u_error (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .error_start  (error_start),
    .error_chroma (error_chroma),
    .error_plane  (error_plane),
    .sb_last      (sb_last),
    .work_wdata   (work_wdata),
    .ls_rdata     (ls_rdata),
    .cs_rdata     (cs_rdata),
    .err_valid    (err_valid),
    .err_luma     (err_luma),
    .err_cb       (err_cb),
    .err_cr       (err_cr)
  );

endmodule
