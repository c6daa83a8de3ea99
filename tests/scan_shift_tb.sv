// Shift test of the scan chains of a placed netlist
`timescale 1ns/1ps

// Drives one chain per scan_in bit and checks each scan_out against its input
// delayed by the chain's length. Every stage inverts, so a chain of odd length
// gives the input inverted.
module scan_shift_check #(
  parameter int CHAINS = 4,
  parameter int MAX_LENGTH = 8192
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out,
  output logic              done,
  output int                failures
);

  int length [CHAINS];
  int longest;
  int flush_cycles;
  int run_cycles;
  int edges;
  logic [31:0] state;
  logic [CHAINS-1:0] history [0:2*MAX_LENGTH+256];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];

  initial begin
    done = 1'b0;
    failures = 0;
    scan_in = '0;
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", k), length[k]) || length[k] < 1 || length[k] > MAX_LENGTH) begin
        $error("no usable length for chain %0d (+chain%0d=N)", k, k);
        failures++;
        length[k] = 1;
      end
      if (length[k] > longest) begin
        longest = length[k];
      end
      mismatches[k] = 0;
      first_mismatch[k] = -1;
    end
    flush_cycles = longest + 8;
    run_cycles = longest + 64;
    state = 32'hACE1_2345;

    // Zeros fill every chain, then a pseudo-random stream follows.
    edges = 0;
    repeat (flush_cycles + run_cycles) begin
      @(negedge clk);
      if (edges >= flush_cycles) begin
        for (int k = 0; k < CHAINS; k++) begin
          state = state ^ (state << 13);
          state = state ^ (state >> 17);
          state = state ^ (state << 5);
          scan_in[k] = state[7];
        end
      end
      history[edges] = scan_in;

      // Before the edge, scan_out holds what entered length edges ago.
      #4.9;
      for (int k = 0; k < CHAINS; k++) begin
        if (edges >= length[k]) begin
          if (scan_out[k] !== (history[edges-length[k]][k] ^ length[k][0])) begin
            if (mismatches[k] == 0) begin
              first_mismatch[k] = edges;
            end
            mismatches[k]++;
          end
        end
      end
      edges++;
    end

    for (int k = 0; k < CHAINS; k++) begin
      if (mismatches[k] != 0) begin
        $error("chain %0d of %0d flops: %0d of %0d samples wrong, first at edge %0d",
               k, length[k], mismatches[k], edges - length[k], first_mismatch[k]);
        failures++;
      end else begin
        $display("chain %0d: %0d flops, %0d samples right", k, length[k], edges - length[k]);
      end
    end
    done = 1'b1;
  end

endmodule

module scan_shift_lane_tb;

  logic clk = 1'b0;
  logic [3:0] scan_in;
  wire [3:0] scan_out;
  logic done;
  int failures;

  always #5.0 clk = ~clk;

  lfs_lane dut (
    .clk(clk), .rst_n(1'b1), .scan_en(1'b1), .test_mode(1'b1),
    .scan_in(scan_in), .scan_out(scan_out),
    .ld_valid(1'b0), .ld_chroma(1'b0), .ld_addr(8'd0), .ld_data(320'd0),
    .cmd_valid(1'b0), .cmd_slot(2'd0), .cmd_chroma(1'b0), .cmd_addr(8'd0), .cmd_enable(1'b0),
    .cmd_error(1'b0), .cmd_plane(2'd0), .cmd_horizontal(1'b0), .cmd_length(3'd0), .cmd_sb_edge(1'b0),
    .cmd_last(1'b0),
    .lvl_luma_v(6'd0), .lvl_luma_h(6'd0), .lvl_cb(6'd0), .lvl_cr(6'd0),
    .lvl_left_luma(6'd0), .lvl_left_cb(6'd0), .lvl_left_cr(6'd0),
    .lvl_above_luma(6'd0), .lvl_above_cb(6'd0), .lvl_above_cr(6'd0), .lvl_sharpness(3'd0),
    .err_valid(), .err_luma(), .err_cb(), .err_cr()
  );

  scan_shift_check #(.CHAINS(4)) u_check (
    .clk(clk), .scan_in(scan_in), .scan_out(scan_out), .done(done), .failures(failures)
  );

  initial begin
    wait (done);
    if (failures == 0) begin
      $display("SCAN-SHIFT PASS");
    end else begin
      $display("SCAN-SHIFT FAIL");
      $error("scan shift failed");
    end
    $finish;
  end

endmodule

module scan_shift_top_tb #(
  parameter int NUM_LANES = 6
);

  localparam int CHAINS = 2 * NUM_LANES + 2;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;
  logic done;
  int failures;

  always #5.0 clk = ~clk;

  // Both clocks shift at 100 MHz, in phase. The eight-lane derivative has a
  // name of its own, and its netlist is read only by its own bench.
  if (NUM_LANES == 8) begin : g_top8
    lfs_top8 dut (
      .clk(clk), .rst_n(1'b1),
      .rs_valid(1'b0), .rs_ready(), .rs_first(1'b0), .rs_data(320'd0),
      .mi_valid(1'b0), .mi_ready(), .mi_first(1'b0), .mi_data(64'd0),
      .res_valid(), .res_ready(1'b0), .res_first(), .res_data(),
      .apb_pclk(clk), .apb_presetn(1'b1), .apb_psel(1'b0), .apb_penable(1'b0), .apb_pwrite(1'b0),
      .apb_paddr(12'd0), .apb_pwdata(32'd0), .apb_prdata(), .apb_pready(), .apb_pslverr(),
      .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)
    );
  end else begin : g_top
    lfs_top dut (
      .clk(clk), .rst_n(1'b1),
      .rs_valid(1'b0), .rs_ready(), .rs_first(1'b0), .rs_data(320'd0),
      .mi_valid(1'b0), .mi_ready(), .mi_first(1'b0), .mi_data(64'd0),
      .res_valid(), .res_ready(1'b0), .res_first(), .res_data(),
      .apb_pclk(clk), .apb_presetn(1'b1), .apb_psel(1'b0), .apb_penable(1'b0), .apb_pwrite(1'b0),
      .apb_paddr(12'd0), .apb_pwdata(32'd0), .apb_prdata(), .apb_pready(), .apb_pslverr(),
      .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)
    );
  end

  scan_shift_check #(.CHAINS(CHAINS)) u_check (
    .clk(clk), .scan_in(scan_in), .scan_out(scan_out), .done(done), .failures(failures)
  );

  initial begin
    wait (done);
    if (failures == 0) begin
      $display("SCAN-SHIFT PASS");
    end else begin
      $display("SCAN-SHIFT FAIL");
      $error("scan shift failed");
    end
    $finish;
  end

endmodule

module scan_shift_top8_tb;

  scan_shift_top_tb #(.NUM_LANES(8)) bench ();

endmodule
