// mottramite-lfs top level
module lfs_top #(
  parameter int NUM_LANES = 6
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       rs_valid,
  output logic                       rs_ready,
  input  logic                       rs_first,
  input  logic [15:0]                rs_tag,
  input  logic [319:0]               rs_data,
  input  logic                       mi_valid,
  output logic                       mi_ready,
  input  logic                       mi_first,
  input  logic [63:0]                mi_data,
  output logic                       res_valid,
  input  logic                       res_ready,
  output logic                       res_first,
  output logic [63:0]                res_data,
  input  logic                       apb_pclk,
  input  logic                       apb_presetn,
  input  logic                       apb_psel,
  input  logic                       apb_penable,
  input  logic                       apb_pwrite,
  input  logic [11:0]                apb_paddr,
  input  logic [31:0]                apb_pwdata,
  output logic [31:0]                apb_prdata,
  output logic                       apb_pready,
  output logic                       apb_pslverr,
  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic [2*NUM_LANES+1:0]     scan_in,
  output logic [2*NUM_LANES+1:0]     scan_out
);

  localparam int COLUMNS = (NUM_LANES + 1) / 2;

  logic                             core_rst_n;
  logic                             core_early_rst_n;
  logic                             apb_rst_n;
  logic                             lane_rst_n;
  logic                             select_rst_n;

  logic [COLUMNS-1:0]               column_valid;
  logic [COLUMNS-1:0]               column_chroma;
  logic [COLUMNS-1:0][7:0]          column_addr;
  logic [COLUMNS-1:0][319:0]        column_data;
  logic                             load_start;
  logic                             load_begin;
  logic                             load_done;
  logic [15:0]                      load_tag;
  logic                             load_dropped;
  logic                             tag_error;
  logic                             rs_first_error;

  logic                             mi_first_error;
  logic                             current_full;
  logic                             current_release;
  logic [5:0]                       base_luma_v;
  logic [5:0]                       base_luma_h;
  logic [5:0]                       base_cb;
  logic [5:0]                       base_cr;
  logic [2:0]                       sharpness;
  logic                             left_border;
  logic                             top_border;
  logic                             left_previous;
  logic [3:0]                       valid_columns_m1;
  logic [3:0]                       valid_rows_m1;
  logic [15:0]                      tag;
  logic [5:0]                       left_luma;
  logic [5:0]                       left_cb;
  logic [5:0]                       left_cr;
  logic [5:0]                       above_luma;
  logic [5:0]                       above_cb;
  logic [5:0]                       above_cr;
  logic [NUM_LANES-1:0][3:0][6:0]   delta;
  logic                             record_enable;
  logic [6:0]                       record_addr;
  logic [63:0]                      record_data;

  logic                             hold;
  logic                             sums_expected;
  logic [15:0]                      result_tag;
  logic [3:0]                       winner_luma;
  logic [3:0]                       winner_cb;
  logic [3:0]                       winner_cr;
  logic                             result_pushed;
  logic                             result_sent;

  logic                             cmd_valid;
  logic [1:0]                       cmd_slot;
  logic                             cmd_chroma;
  logic [7:0]                       cmd_addr;
  logic                             cmd_enable;
  logic                             cmd_error;
  logic [1:0]                       cmd_plane;
  logic                             cmd_horizontal;
  logic [2:0]                       cmd_length;
  logic                             cmd_sb_edge;
  logic                             cmd_last;

  logic [NUM_LANES-1:0][5:0]        lvl_luma_v;
  logic [NUM_LANES-1:0][5:0]        lvl_luma_h;
  logic [NUM_LANES-1:0][5:0]        lvl_cb;
  logic [NUM_LANES-1:0][5:0]        lvl_cr;
  logic [5:0]                       lvl_left_luma;
  logic [5:0]                       lvl_left_cb;
  logic [5:0]                       lvl_left_cr;
  logic [5:0]                       lvl_above_luma;
  logic [5:0]                       lvl_above_cb;
  logic [5:0]                       lvl_above_cr;
  logic [2:0]                       lvl_sharpness;

  logic [NUM_LANES-1:0][3:0]        lane_scan_out;
  logic [NUM_LANES-1:0]             err_valid;
  logic [NUM_LANES-1:0][32:0]       err_luma;
  logic [NUM_LANES-1:0][30:0]       err_cb;
  logic [NUM_LANES-1:0][30:0]       err_cr;

  // resets
  lfs_reset_sync u_core_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_rst_n),
    .early_rst_n (core_early_rst_n)
  );

  lfs_reset_sync u_apb_reset (
    .clk         (apb_pclk),
    .async_rst_n (apb_presetn),
    .test_mode   (test_mode),
    .sync_rst_n  (apb_rst_n),
    .early_rst_n ()
  );

  assign apb_pready = apb_rst_n;

  // The lanes register their reset once, so they enter and leave reset a cycle
  // after the top. Winner selection stays in reset until the lanes are, so sums
  // that a lane sends in the cycle after a one-edge reset are never taken.
  always_ff @(posedge clk) begin
    lane_rst_n <= core_rst_n;
  end

  assign select_rst_n = core_rst_n & lane_rst_n;

  // receiver and broadcast
  lfs_rx #(
    .COLUMNS (COLUMNS)
  ) u_rx (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .early_rst_n     (core_early_rst_n),
    .scan_en         (scan_en),
    .rs_valid        (rs_valid),
    .rs_ready        (rs_ready),
    .rs_first        (rs_first),
    .rs_tag          (rs_tag),
    .rs_data         (rs_data),
    .hold            (hold),
    .load_start      (load_start),
    .load_begin      (load_begin),
    .load_done       (load_done),
    .load_tag        (load_tag),
    .first_error     (rs_first_error),
    .column_valid    (column_valid),
    .column_chroma   (column_chroma),
    .column_addr     (column_addr),
    .column_data     (column_data)
  );

  // mode-info store
  lfs_mi #(
    .NUM_LANES (NUM_LANES)
  ) u_mi (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .early_rst_n      (core_early_rst_n),
    .scan_en          (scan_en),
    .mi_valid         (mi_valid),
    .mi_ready         (mi_ready),
    .mi_first         (mi_first),
    .mi_data          (mi_data),
    .first_error      (mi_first_error),
    .current_full     (current_full),
    .current_release  (current_release),
    .base_luma_v      (base_luma_v),
    .base_luma_h      (base_luma_h),
    .base_cb          (base_cb),
    .base_cr          (base_cr),
    .sharpness        (sharpness),
    .left_border      (left_border),
    .top_border       (top_border),
    .left_previous    (left_previous),
    .valid_columns_m1 (valid_columns_m1),
    .valid_rows_m1    (valid_rows_m1),
    .tag              (tag),
    .left_luma        (left_luma),
    .left_cb          (left_cb),
    .left_cr          (left_cr),
    .above_luma       (above_luma),
    .above_cb         (above_cb),
    .above_cr         (above_cr),
    .delta            (delta),
    .record_enable    (record_enable),
    .record_addr      (record_addr),
    .record_data      (record_data)
  );

  // sequencer
  lfs_seq #(
    .NUM_LANES (NUM_LANES)
  ) u_seq (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .hold             (hold),
    .load_start       (load_start),
    .load_done        (load_done),
    .load_tag         (load_tag),
    .load_dropped     (load_dropped),
    .tag_error        (tag_error),
    .current_full     (current_full),
    .current_release  (current_release),
    .base_luma_v      (base_luma_v),
    .base_luma_h      (base_luma_h),
    .base_cb          (base_cb),
    .base_cr          (base_cr),
    .sharpness        (sharpness),
    .left_border      (left_border),
    .top_border       (top_border),
    .left_previous    (left_previous),
    .valid_columns_m1 (valid_columns_m1),
    .valid_rows_m1    (valid_rows_m1),
    .tag              (tag),
    .left_luma        (left_luma),
    .left_cb          (left_cb),
    .left_cr          (left_cr),
    .above_luma       (above_luma),
    .above_cb         (above_cb),
    .above_cr         (above_cr),
    .delta            (delta),
    .record_enable    (record_enable),
    .record_addr      (record_addr),
    .record_data      (record_data),
    .result_pushed    (result_pushed),
    .winner_luma      (winner_luma),
    .winner_cb        (winner_cb),
    .winner_cr        (winner_cr),
    .result_sent      (result_sent),
    .sums_expected    (sums_expected),
    .result_tag       (result_tag),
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
    .lvl_sharpness    (lvl_sharpness)
  );

  // winner selection and result stream
  lfs_sel #(
    .NUM_LANES (NUM_LANES)
  ) u_sel (
    .clk             (clk),
    .rst_n           (select_rst_n),
    .early_rst_n     (core_early_rst_n),
    .err_valid       (err_valid),
    .err_luma        (err_luma),
    .err_cb          (err_cb),
    .err_cr          (err_cr),
    .sums_expected   (sums_expected),
    .result_tag      (result_tag),
    .result_pushed   (result_pushed),
    .winner_luma     (winner_luma),
    .winner_cb       (winner_cb),
    .winner_cr       (winner_cr),
    .result_sent     (result_sent),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_first       (res_first),
    .res_data        (res_data)
  );

  // registers
  lfs_apb #(
    .NUM_LANES (NUM_LANES)
  ) u_apb (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .load_begin     (load_begin),
    .load_done      (load_done),
    .load_dropped   (load_dropped),
    .result_pushed  (result_pushed),
    .result_sent    (result_sent),
    .rs_first_error (rs_first_error),
    .mi_first_error (mi_first_error),
    .tag_error      (tag_error),
    .hold           (hold),
    .apb_pclk       (apb_pclk),
    .apb_rst_n      (apb_rst_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pslverr    (apb_pslverr)
  );

  // scan chains through the lanes
  // The top's own two chains are stitched in layout, so their outputs are tied here.
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_scan
    assign scan_out[2 * lane] = lane_scan_out[lane][1];
    assign scan_out[2 * lane + 1] = lane_scan_out[lane][3];
  end

  assign scan_out[2 * NUM_LANES] = 1'b0;
  assign scan_out[2 * NUM_LANES + 1] = 1'b0;

  // lanes
  // Lane i takes its load beats from the register of column i / 2.
  lfs_lane u_lane0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        ({lane_scan_out[0][2], scan_in[1], lane_scan_out[0][0], scan_in[0]}),
    .scan_out       (lane_scan_out[0]),
    .ld_valid       (column_valid[0]),
    .ld_chroma      (column_chroma[0]),
    .ld_addr        (column_addr[0]),
    .ld_data        (column_data[0]),
    .cmd_valid      (cmd_valid),
    .cmd_slot       (cmd_slot),
    .cmd_chroma     (cmd_chroma),
    .cmd_addr       (cmd_addr),
    .cmd_enable     (cmd_enable),
    .cmd_error      (cmd_error),
    .cmd_plane      (cmd_plane),
    .cmd_horizontal (cmd_horizontal),
    .cmd_length     (cmd_length),
    .cmd_sb_edge    (cmd_sb_edge),
    .cmd_last       (cmd_last),
    .lvl_luma_v     (lvl_luma_v[0]),
    .lvl_luma_h     (lvl_luma_h[0]),
    .lvl_cb         (lvl_cb[0]),
    .lvl_cr         (lvl_cr[0]),
    .lvl_left_luma  (lvl_left_luma),
    .lvl_left_cb    (lvl_left_cb),
    .lvl_left_cr    (lvl_left_cr),
    .lvl_above_luma (lvl_above_luma),
    .lvl_above_cb   (lvl_above_cb),
    .lvl_above_cr   (lvl_above_cr),
    .lvl_sharpness  (lvl_sharpness),
    .err_valid      (err_valid[0]),
    .err_luma       (err_luma[0]),
    .err_cb         (err_cb[0]),
    .err_cr         (err_cr[0])
  );

  lfs_lane u_lane1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        ({lane_scan_out[1][2], scan_in[3], lane_scan_out[1][0], scan_in[2]}),
    .scan_out       (lane_scan_out[1]),
    .ld_valid       (column_valid[0]),
    .ld_chroma      (column_chroma[0]),
    .ld_addr        (column_addr[0]),
    .ld_data        (column_data[0]),
    .cmd_valid      (cmd_valid),
    .cmd_slot       (cmd_slot),
    .cmd_chroma     (cmd_chroma),
    .cmd_addr       (cmd_addr),
    .cmd_enable     (cmd_enable),
    .cmd_error      (cmd_error),
    .cmd_plane      (cmd_plane),
    .cmd_horizontal (cmd_horizontal),
    .cmd_length     (cmd_length),
    .cmd_sb_edge    (cmd_sb_edge),
    .cmd_last       (cmd_last),
    .lvl_luma_v     (lvl_luma_v[1]),
    .lvl_luma_h     (lvl_luma_h[1]),
    .lvl_cb         (lvl_cb[1]),
    .lvl_cr         (lvl_cr[1]),
    .lvl_left_luma  (lvl_left_luma),
    .lvl_left_cb    (lvl_left_cb),
    .lvl_left_cr    (lvl_left_cr),
    .lvl_above_luma (lvl_above_luma),
    .lvl_above_cb   (lvl_above_cb),
    .lvl_above_cr   (lvl_above_cr),
    .lvl_sharpness  (lvl_sharpness),
    .err_valid      (err_valid[1]),
    .err_luma       (err_luma[1]),
    .err_cb         (err_cb[1]),
    .err_cr         (err_cr[1])
  );

  lfs_lane u_lane2 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        ({lane_scan_out[2][2], scan_in[5], lane_scan_out[2][0], scan_in[4]}),
    .scan_out       (lane_scan_out[2]),
    .ld_valid       (column_valid[1]),
    .ld_chroma      (column_chroma[1]),
    .ld_addr        (column_addr[1]),
    .ld_data        (column_data[1]),
    .cmd_valid      (cmd_valid),
    .cmd_slot       (cmd_slot),
    .cmd_chroma     (cmd_chroma),
    .cmd_addr       (cmd_addr),
    .cmd_enable     (cmd_enable),
    .cmd_error      (cmd_error),
    .cmd_plane      (cmd_plane),
    .cmd_horizontal (cmd_horizontal),
    .cmd_length     (cmd_length),
    .cmd_sb_edge    (cmd_sb_edge),
    .cmd_last       (cmd_last),
    .lvl_luma_v     (lvl_luma_v[2]),
    .lvl_luma_h     (lvl_luma_h[2]),
    .lvl_cb         (lvl_cb[2]),
    .lvl_cr         (lvl_cr[2]),
    .lvl_left_luma  (lvl_left_luma),
    .lvl_left_cb    (lvl_left_cb),
    .lvl_left_cr    (lvl_left_cr),
    .lvl_above_luma (lvl_above_luma),
    .lvl_above_cb   (lvl_above_cb),
    .lvl_above_cr   (lvl_above_cr),
    .lvl_sharpness  (lvl_sharpness),
    .err_valid      (err_valid[2]),
    .err_luma       (err_luma[2]),
    .err_cb         (err_cb[2]),
    .err_cr         (err_cr[2])
  );

  lfs_lane u_lane3 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        ({lane_scan_out[3][2], scan_in[7], lane_scan_out[3][0], scan_in[6]}),
    .scan_out       (lane_scan_out[3]),
    .ld_valid       (column_valid[1]),
    .ld_chroma      (column_chroma[1]),
    .ld_addr        (column_addr[1]),
    .ld_data        (column_data[1]),
    .cmd_valid      (cmd_valid),
    .cmd_slot       (cmd_slot),
    .cmd_chroma     (cmd_chroma),
    .cmd_addr       (cmd_addr),
    .cmd_enable     (cmd_enable),
    .cmd_error      (cmd_error),
    .cmd_plane      (cmd_plane),
    .cmd_horizontal (cmd_horizontal),
    .cmd_length     (cmd_length),
    .cmd_sb_edge    (cmd_sb_edge),
    .cmd_last       (cmd_last),
    .lvl_luma_v     (lvl_luma_v[3]),
    .lvl_luma_h     (lvl_luma_h[3]),
    .lvl_cb         (lvl_cb[3]),
    .lvl_cr         (lvl_cr[3]),
    .lvl_left_luma  (lvl_left_luma),
    .lvl_left_cb    (lvl_left_cb),
    .lvl_left_cr    (lvl_left_cr),
    .lvl_above_luma (lvl_above_luma),
    .lvl_above_cb   (lvl_above_cb),
    .lvl_above_cr   (lvl_above_cr),
    .lvl_sharpness  (lvl_sharpness),
    .err_valid      (err_valid[3]),
    .err_luma       (err_luma[3]),
    .err_cb         (err_cb[3]),
    .err_cr         (err_cr[3])
  );

  lfs_lane u_lane4 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        ({lane_scan_out[4][2], scan_in[9], lane_scan_out[4][0], scan_in[8]}),
    .scan_out       (lane_scan_out[4]),
    .ld_valid       (column_valid[2]),
    .ld_chroma      (column_chroma[2]),
    .ld_addr        (column_addr[2]),
    .ld_data        (column_data[2]),
    .cmd_valid      (cmd_valid),
    .cmd_slot       (cmd_slot),
    .cmd_chroma     (cmd_chroma),
    .cmd_addr       (cmd_addr),
    .cmd_enable     (cmd_enable),
    .cmd_error      (cmd_error),
    .cmd_plane      (cmd_plane),
    .cmd_horizontal (cmd_horizontal),
    .cmd_length     (cmd_length),
    .cmd_sb_edge    (cmd_sb_edge),
    .cmd_last       (cmd_last),
    .lvl_luma_v     (lvl_luma_v[4]),
    .lvl_luma_h     (lvl_luma_h[4]),
    .lvl_cb         (lvl_cb[4]),
    .lvl_cr         (lvl_cr[4]),
    .lvl_left_luma  (lvl_left_luma),
    .lvl_left_cb    (lvl_left_cb),
    .lvl_left_cr    (lvl_left_cr),
    .lvl_above_luma (lvl_above_luma),
    .lvl_above_cb   (lvl_above_cb),
    .lvl_above_cr   (lvl_above_cr),
    .lvl_sharpness  (lvl_sharpness),
    .err_valid      (err_valid[4]),
    .err_luma       (err_luma[4]),
    .err_cb         (err_cb[4]),
    .err_cr         (err_cr[4])
  );

  lfs_lane u_lane5 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        ({lane_scan_out[5][2], scan_in[11], lane_scan_out[5][0], scan_in[10]}),
    .scan_out       (lane_scan_out[5]),
    .ld_valid       (column_valid[2]),
    .ld_chroma      (column_chroma[2]),
    .ld_addr        (column_addr[2]),
    .ld_data        (column_data[2]),
    .cmd_valid      (cmd_valid),
    .cmd_slot       (cmd_slot),
    .cmd_chroma     (cmd_chroma),
    .cmd_addr       (cmd_addr),
    .cmd_enable     (cmd_enable),
    .cmd_error      (cmd_error),
    .cmd_plane      (cmd_plane),
    .cmd_horizontal (cmd_horizontal),
    .cmd_length     (cmd_length),
    .cmd_sb_edge    (cmd_sb_edge),
    .cmd_last       (cmd_last),
    .lvl_luma_v     (lvl_luma_v[5]),
    .lvl_luma_h     (lvl_luma_h[5]),
    .lvl_cb         (lvl_cb[5]),
    .lvl_cr         (lvl_cr[5]),
    .lvl_left_luma  (lvl_left_luma),
    .lvl_left_cb    (lvl_left_cb),
    .lvl_left_cr    (lvl_left_cr),
    .lvl_above_luma (lvl_above_luma),
    .lvl_above_cb   (lvl_above_cb),
    .lvl_above_cr   (lvl_above_cr),
    .lvl_sharpness  (lvl_sharpness),
    .err_valid      (err_valid[5]),
    .err_luma       (err_luma[5]),
    .err_cb         (err_cb[5]),
    .err_cr         (err_cr[5])
  );

  if (NUM_LANES > 6) begin : g_lane6
    lfs_lane u_lane6 (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .scan_en        (scan_en),
      .test_mode      (test_mode),
      .scan_in        ({lane_scan_out[6][2], scan_in[13], lane_scan_out[6][0], scan_in[12]}),
      .scan_out       (lane_scan_out[6]),
      .ld_valid       (column_valid[3]),
      .ld_chroma      (column_chroma[3]),
      .ld_addr        (column_addr[3]),
      .ld_data        (column_data[3]),
      .cmd_valid      (cmd_valid),
      .cmd_slot       (cmd_slot),
      .cmd_chroma     (cmd_chroma),
      .cmd_addr       (cmd_addr),
      .cmd_enable     (cmd_enable),
      .cmd_error      (cmd_error),
      .cmd_plane      (cmd_plane),
      .cmd_horizontal (cmd_horizontal),
      .cmd_length     (cmd_length),
      .cmd_sb_edge    (cmd_sb_edge),
      .cmd_last       (cmd_last),
      .lvl_luma_v     (lvl_luma_v[6]),
      .lvl_luma_h     (lvl_luma_h[6]),
      .lvl_cb         (lvl_cb[6]),
      .lvl_cr         (lvl_cr[6]),
      .lvl_left_luma  (lvl_left_luma),
      .lvl_left_cb    (lvl_left_cb),
      .lvl_left_cr    (lvl_left_cr),
      .lvl_above_luma (lvl_above_luma),
      .lvl_above_cb   (lvl_above_cb),
      .lvl_above_cr   (lvl_above_cr),
      .lvl_sharpness  (lvl_sharpness),
      .err_valid      (err_valid[6]),
      .err_luma       (err_luma[6]),
      .err_cb         (err_cb[6]),
      .err_cr         (err_cr[6])
    );
  end

  if (NUM_LANES > 7) begin : g_lane7
    lfs_lane u_lane7 (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .scan_en        (scan_en),
      .test_mode      (test_mode),
      .scan_in        ({lane_scan_out[7][2], scan_in[15], lane_scan_out[7][0], scan_in[14]}),
      .scan_out       (lane_scan_out[7]),
      .ld_valid       (column_valid[3]),
      .ld_chroma      (column_chroma[3]),
      .ld_addr        (column_addr[3]),
      .ld_data        (column_data[3]),
      .cmd_valid      (cmd_valid),
      .cmd_slot       (cmd_slot),
      .cmd_chroma     (cmd_chroma),
      .cmd_addr       (cmd_addr),
      .cmd_enable     (cmd_enable),
      .cmd_error      (cmd_error),
      .cmd_plane      (cmd_plane),
      .cmd_horizontal (cmd_horizontal),
      .cmd_length     (cmd_length),
      .cmd_sb_edge    (cmd_sb_edge),
      .cmd_last       (cmd_last),
      .lvl_luma_v     (lvl_luma_v[7]),
      .lvl_luma_h     (lvl_luma_h[7]),
      .lvl_cb         (lvl_cb[7]),
      .lvl_cr         (lvl_cr[7]),
      .lvl_left_luma  (lvl_left_luma),
      .lvl_left_cb    (lvl_left_cb),
      .lvl_left_cr    (lvl_left_cr),
      .lvl_above_luma (lvl_above_luma),
      .lvl_above_cb   (lvl_above_cb),
      .lvl_above_cr   (lvl_above_cr),
      .lvl_sharpness  (lvl_sharpness),
      .err_valid      (err_valid[7]),
      .err_luma       (err_luma[7]),
      .err_cb         (err_cb[7]),
      .err_cr         (err_cr[7])
    );
  end

endmodule
