// Input registers of the lane partition
module lane_in (
  input  logic         clk,
  input  logic         rst_n,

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

  output logic         reset_n_q,

  output logic         ld_valid_q,
  output logic         ld_chroma_q,
  output logic [7:0]   ld_addr_q,
  output logic [319:0] ld_data_q,

  output logic         cmd_valid_q,
  output logic [1:0]   cmd_slot_q,
  output logic         cmd_chroma_q,
  output logic [7:0]   cmd_addr_q,
  output logic         cmd_enable_q,
  output logic         cmd_error_q,
  output logic [1:0]   cmd_plane_q,
  output logic         cmd_horizontal_q,
  output logic [2:0]   cmd_length_q,
  output logic         cmd_sb_edge_q,
  output logic         cmd_last_q,

  output logic [5:0]   lvl_luma_v_q,
  output logic [5:0]   lvl_luma_h_q,
  output logic [5:0]   lvl_cb_q,
  output logic [5:0]   lvl_cr_q,
  output logic [5:0]   lvl_left_luma_q,
  output logic [5:0]   lvl_left_cb_q,
  output logic [5:0]   lvl_left_cr_q,
  output logic [5:0]   lvl_above_luma_q,
  output logic [5:0]   lvl_above_cb_q,
  output logic [5:0]   lvl_above_cr_q,
  output logic [2:0]   lvl_sharpness_q
);

  // Reset
  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // Valids
  // These clear on the pin rather than on the registered reset, so a beat
  // that arrives in the first cycle after the release is still taken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ld_valid_q  <= 1'b0;
      cmd_valid_q <= 1'b0;
    end else begin
      ld_valid_q  <= ld_valid;
      cmd_valid_q <= cmd_valid;
    end
  end

  // Load beat
  always_ff @(posedge clk) begin
    ld_chroma_q <= ld_chroma;
    ld_addr_q   <= ld_addr;
    ld_data_q   <= ld_data;
  end

  // Slot command
  always_ff @(posedge clk) begin
    cmd_slot_q       <= cmd_slot;
    cmd_chroma_q     <= cmd_chroma;
    cmd_addr_q       <= cmd_addr;
    cmd_enable_q     <= cmd_enable;
    cmd_error_q      <= cmd_error;
    cmd_plane_q      <= cmd_plane;
    cmd_horizontal_q <= cmd_horizontal;
    cmd_length_q     <= cmd_length;
    cmd_sb_edge_q    <= cmd_sb_edge;
    cmd_last_q       <= cmd_last;
  end

  // Levels
  always_ff @(posedge clk) begin
    lvl_luma_v_q     <= lvl_luma_v;
    lvl_luma_h_q     <= lvl_luma_h;
    lvl_cb_q         <= lvl_cb;
    lvl_cr_q         <= lvl_cr;
    lvl_left_luma_q  <= lvl_left_luma;
    lvl_left_cb_q    <= lvl_left_cb;
    lvl_left_cr_q    <= lvl_left_cr;
    lvl_above_luma_q <= lvl_above_luma;
    lvl_above_cb_q   <= lvl_above_cb;
    lvl_above_cr_q   <= lvl_above_cr;
    lvl_sharpness_q  <= lvl_sharpness;
  end

endmodule
