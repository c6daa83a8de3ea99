// Squared error of retired blocks against the source, summed per plane.
// The block written back is copied in the cycle its source word is read, the
// 16 differences and squares follow in their own stages, and a two-stage
// tree feeds one accumulator per plane. The sums leave and restart seven
// cycles after the superblock's last command reaches this unit.
module lane_error (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         error_start,
  input  logic         error_chroma,
  input  logic [1:0]   error_plane,
  input  logic         sb_last,
  input  logic [159:0] work_wdata,
  input  logic [159:0] ls_rdata,
  input  logic [159:0] cs_rdata,

  output logic         err_valid,
  output logic [32:0]  err_luma,
  output logic [30:0]  err_cb,
  output logic [30:0]  err_cr
);

  // Stage flags
  logic       valid_a;
  logic       valid_b;
  logic       valid_c;
  logic       valid_d;
  logic [5:0] last_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_a   <= 1'b0;
      valid_b   <= 1'b0;
      valid_c   <= 1'b0;
      valid_d   <= 1'b0;
      last_pipe <= '0;
    end else begin
      valid_a   <= error_start;
      valid_b   <= valid_a;
      valid_c   <= valid_b;
      valid_d   <= valid_c;
      last_pipe <= {last_pipe[4:0], sb_last};
    end
  end

  logic       chroma_a;
  logic [1:0] plane_a;
  logic [1:0] plane_b;
  logic [1:0] plane_c;
  logic [1:0] plane_d;

  always_ff @(posedge clk) begin
    chroma_a <= error_chroma;
    plane_a  <= error_plane;
    plane_b  <= plane_a;
    plane_c  <= plane_b;
    plane_d  <= plane_c;
  end

  // Clock gates
  logic copy_clk;
  logic data_clk;

  lfs_clock_gate u_copy_gate (
    .clk       (clk),
    .reset_n   (rst_n),
    .enable    (error_start),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  lfs_clock_gate u_data_gate (
    .clk       (clk),
    .reset_n   (rst_n),
    .enable    (valid_a || valid_b || valid_c || valid_d),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  // Working copy
  logic [159:0] work_block;

  always_ff @(posedge copy_clk) begin
    work_block <= work_wdata;
  end

  // Differences
  logic [159:0] source_block;
  logic [9:0]   difference [16];

  assign source_block = chroma_a ? cs_rdata : ls_rdata;

  always_ff @(posedge data_clk) begin
    for (int i = 0; i < 16; i++) begin
      if (work_block[10*i +: 10] > source_block[10*i +: 10]) begin
        difference[i] <= work_block[10*i +: 10] - source_block[10*i +: 10];
      end else begin
        difference[i] <= source_block[10*i +: 10] - work_block[10*i +: 10];
      end
    end
  end

  // Squares
  logic [19:0] square [16];

  always_ff @(posedge data_clk) begin
    for (int i = 0; i < 16; i++) begin
      square[i] <= 20'(difference[i]) * 20'(difference[i]);
    end
  end

  // Adder tree
  logic [21:0] quarter [4];
  logic [23:0] block_sum_next;

  always_ff @(posedge data_clk) begin
    for (int i = 0; i < 4; i++) begin
      quarter[i] <= 22'(square[4*i]) + 22'(square[4*i+1]) + 22'(square[4*i+2]) + 22'(square[4*i+3]);
    end
  end

  always_comb begin
    block_sum_next = 24'(quarter[0]) + 24'(quarter[1]) + 24'(quarter[2]) + 24'(quarter[3]);
  end

  // Plane addends
  // The plane select is applied here, a stage ahead of the accumulators, so
  // each accumulator is a plain adder.
  logic [23:0] add_luma;
  logic [23:0] add_cb;
  logic [23:0] add_cr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_luma <= '0;
      add_cb   <= '0;
      add_cr   <= '0;
    end else begin
      add_luma <= (valid_d && plane_d == 2'd0) ? block_sum_next : 24'd0;
      add_cb   <= (valid_d && plane_d == 2'd1) ? block_sum_next : 24'd0;
      add_cr   <= (valid_d && plane_d == 2'd2) ? block_sum_next : 24'd0;
    end
  end

  // Accumulators
  // At the end of a superblock the accumulator restarts from the addend of
  // the same cycle, so the clear is a select behind the adder.
  logic        dump;
  logic [32:0] sum_luma;
  logic [30:0] sum_cb;
  logic [30:0] sum_cr;

  assign dump = last_pipe[5];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_luma <= '0;
      sum_cb   <= '0;
      sum_cr   <= '0;
    end else if (dump) begin
      sum_luma <= 33'(add_luma);
      sum_cb   <= 31'(add_cb);
      sum_cr   <= 31'(add_cr);
    end else begin
      sum_luma <= sum_luma + 33'(add_luma);
      sum_cb   <= sum_cb + 31'(add_cb);
      sum_cr   <= sum_cr + 31'(add_cr);
    end
  end

  // Result registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_valid <= 1'b0;
    end else begin
      err_valid <= dump;
    end
  end

  always_ff @(posedge clk) begin
    if (dump) begin
      err_luma <= sum_luma;
      err_cb   <= sum_cb;
      err_cr   <= sum_cr;
    end
  end

endmodule
