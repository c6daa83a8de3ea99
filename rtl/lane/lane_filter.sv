// Filter pipe that takes one line of an edge a cycle through four register stages.
// A line is taken from the window with the edge's thresholds, then tested and
// summed, then the filter is chosen, and the chosen results leave as a masked
// line write back into the window. The base counts the window shifts since
// the line was taken, so the window can place the results on the right
// blocks.
module lane_filter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        shift,
  input  logic [3:0]  line_select,
  input  logic        edge_on,
  input  logic [3:0]  edge_length,
  input  logic [7:0]  edge_lim,
  input  logic [9:0]  edge_blim,
  input  logic [3:0]  edge_thr,
  input  logic [9:0]  line_sample [14],

  output logic        merge_valid,
  output logic [3:0]  merge_line,
  output logic [1:0]  merge_base,
  output logic [9:0]  merge_value [12],
  output logic [11:0] merge_mask
);

  localparam int P0 = 6;
  localparam int Q0 = 7;

  // Stage valids
  logic capture;
  logic valid1;
  logic valid2;
  logic valid3;

  assign capture = (line_select != 4'b0000) && edge_on;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
    end else begin
      valid1 <= capture;
      valid2 <= valid1;
      valid3 <= valid2;
    end
  end

  logic pipe_clk;

  lfs_clock_gate u_gate (
    .clk       (clk),
    .reset_n   (rst_n),
    .enable    (capture || valid1 || valid2 || valid3),
    .scan_en   (scan_en),
    .gated_clk (pipe_clk)
  );

  // Line register
  logic [9:0] sample1 [14];
  logic [7:0] lim1;
  logic [9:0] blim1;
  logic [3:0] thr1;
  logic [3:0] length1;
  logic [3:0] line1;
  logic [1:0] base1;

  always_ff @(posedge pipe_clk) begin
    sample1 <= line_sample;
    lim1    <= edge_lim;
    blim1   <= edge_blim;
    thr1    <= edge_thr;
    length1 <= edge_length;
    line1   <= line_select;
    base1   <= {1'b0, shift};
  end

  // Tests and sums
  logic [9:0] p1 [7];
  logic [9:0] q1 [7];

  always_comb begin
    for (int k = 0; k < 7; k++) begin
      p1[k] = sample1[P0 - k];
      q1[k] = sample1[Q0 + k];
    end
  end

  logic               inner_ok;
  logic               middle_ok;
  logic               outer_ok;
  logic               hev;
  logic               flat3;
  logic               flat4;
  logic               flat7;
  logic [9:0]         p0q0;
  logic [9:0]         p1q1;
  logic signed [9:0]  narrow_a;
  logic signed [12:0] narrow_b;

  lane_filter_mask u_mask (
    .p         (p1),
    .q         (q1),
    .lim       (lim1),
    .thr       (thr1),
    .inner_ok  (inner_ok),
    .middle_ok (middle_ok),
    .outer_ok  (outer_ok),
    .hev       (hev),
    .flat3     (flat3),
    .flat4     (flat4),
    .flat7     (flat7),
    .p0q0      (p0q0),
    .p1q1      (p1q1),
    .narrow_a  (narrow_a),
    .narrow_b  (narrow_b)
  );

  logic [9:0] tap6 [4];
  logic [9:0] tap8 [6];
  logic [9:0] tap14 [12];

  lane_filter_wide u_wide (
    .clk    (pipe_clk),
    .sample (sample1),
    .tap6   (tap6),
    .tap8   (tap8),
    .tap14  (tap14)
  );

  logic               inner_ok2;
  logic               middle_ok2;
  logic               outer_ok2;
  logic               hev2;
  logic               flat3_2;
  logic               flat4_2;
  logic               flat7_2;
  logic [9:0]         p0q0_2;
  logic [9:0]         p1q1_2;
  logic signed [9:0]  narrow_a2;
  logic signed [12:0] narrow_b2;
  logic [9:0]         near2 [4];
  logic [9:0]         blim2;
  logic [3:0]         length2;
  logic [3:0]         line2;
  logic [1:0]         base2;

  always_ff @(posedge pipe_clk) begin
    inner_ok2  <= inner_ok;
    middle_ok2 <= middle_ok;
    outer_ok2  <= outer_ok;
    hev2       <= hev;
    flat3_2    <= flat3;
    flat4_2    <= flat4;
    flat7_2    <= flat7;
    p0q0_2     <= p0q0;
    p1q1_2     <= p1q1;
    narrow_a2  <= narrow_a;
    narrow_b2  <= narrow_b;
    near2[0]   <= p1[1];
    near2[1]   <= p1[0];
    near2[2]   <= q1[0];
    near2[3]   <= q1[1];
    blim2      <= blim1;
    length2    <= length1;
    line2      <= line1;
    base2      <= base1 + {1'b0, shift};
  end

  // Filter choice
  // The wide values are picked by length and flatness alone, which are ready
  // early, and the masks only gate the writes.
  logic mask4;
  logic mask6;
  logic mask8;
  logic pick14;
  logic pick8;
  logic use14;
  logic use8;
  logic use6;
  logic use_narrow;

  always_comb begin
    mask4      = inner_ok2 && ({1'b0, p0q0_2, 1'b0} + 12'(p1q1_2 >> 1) <= {2'b00, blim2});
    mask6      = mask4 && middle_ok2;
    mask8      = mask6 && outer_ok2;
    pick14     = length2[3] && flat4_2 && flat7_2;
    pick8      = (length2[2] || length2[3]) && flat4_2 && !pick14;
    use14      = pick14 && mask8;
    use8       = pick8 && mask8;
    use6       = length2[1] && mask6 && flat3_2;
    use_narrow = (length2[0] && mask4)
              || (length2[1] && mask6 && !flat3_2)
              || ((length2[2] || length2[3]) && mask8 && !flat4_2);
  end

  // Narrow filter steps
  // Clamping f to -512..511 and then f + 4 to 511 before the shift gives the
  // same step as clamping (x + 4) >> 3 to -64..63, so each step is one sum
  // and one clamp. Both values are formed and hev picks one at the end.
  function automatic logic signed [6:0] step_of(input logic signed [13:0] sum);
    logic signed [10:0] shifted;
    shifted = 11'(sum >>> 3);
    if (shifted > 11'sd63) begin
      return 7'sd63;
    end else if (shifted < -11'sd64) begin
      return -7'sd64;
    end else begin
      return shifted[6:0];
    end
  endfunction

  logic signed [6:0] narrow_f1;
  logic signed [6:0] narrow_f2;

  always_comb begin
    if (hev2) begin
      narrow_f1 = step_of(14'(narrow_a2) + 14'(narrow_b2) + 14'sd4);
      narrow_f2 = step_of(14'(narrow_a2) + 14'(narrow_b2) + 14'sd3);
    end else begin
      narrow_f1 = step_of(14'(narrow_b2) + 14'sd4);
      narrow_f2 = step_of(14'(narrow_b2) + 14'sd3);
    end
  end

  // Wide results by output sample
  logic [9:0]  wide_value [12];
  logic [11:0] wide_mask;

  always_comb begin
    for (int j = 0; j < 12; j++) begin
      wide_value[j] = tap14[j];
    end
    wide_mask = {12{use14}};
    if (!pick14) begin
      wide_value[3] = tap8[0];
      wide_value[8] = tap8[5];
      for (int j = 4; j < 8; j++) begin
        wide_value[j] = pick8 ? tap8[j-3] : tap6[j-4];
      end
    end
    wide_mask[3] = use14 || use8;
    wide_mask[8] = use14 || use8;
    for (int j = 4; j < 8; j++) begin
      wide_mask[j] = use14 || use8 || use6;
    end
  end

  logic [9:0]        wide_value3 [12];
  logic [11:0]       wide_mask3;
  logic              use_narrow3;
  logic              hev3;
  logic signed [6:0] narrow_f1_3;
  logic signed [6:0] narrow_f2_3;
  logic [9:0]        near3 [4];
  logic [3:0]        line3;
  logic [1:0]        base3;

  always_ff @(posedge pipe_clk) begin
    wide_value3 <= wide_value;
    wide_mask3  <= wide_mask;
    use_narrow3 <= use_narrow;
    hev3        <= hev2;
    narrow_f1_3 <= narrow_f1;
    narrow_f2_3 <= narrow_f2;
    near3       <= near2;
    line3       <= line2;
    base3       <= base2 + {1'b0, shift};
  end

  // Narrow results and output select
  function automatic logic [9:0] clip_sample(input logic signed [11:0] value);
    if (value < 12'sd0) begin
      return 10'd0;
    end else if (value > 12'sd1023) begin
      return 10'd1023;
    end else begin
      return value[9:0];
    end
  endfunction

  logic signed [6:0] narrow_g;
  logic [9:0]        narrow_value [4];
  logic [9:0]        out_value [12];
  logic [11:0]       out_mask;

  always_comb begin
    narrow_g        = 7'((8'(narrow_f1_3) + 8'sd1) >>> 1);
    narrow_value[0] = clip_sample($signed({2'b00, near3[0]}) + 12'(narrow_g));
    narrow_value[1] = clip_sample($signed({2'b00, near3[1]}) + 12'(narrow_f2_3));
    narrow_value[2] = clip_sample($signed({2'b00, near3[2]}) - 12'(narrow_f1_3));
    narrow_value[3] = clip_sample($signed({2'b00, near3[3]}) - 12'(narrow_g));
    out_value = wide_value3;
    out_mask  = wide_mask3;
    if (use_narrow3) begin
      for (int j = 0; j < 4; j++) begin
        out_value[j+4] = narrow_value[j];
      end
      out_mask = {4'b0000, !hev3, 1'b1, 1'b1, !hev3, 4'b0000};
    end
    if (!valid3) begin
      out_mask = 12'd0;
    end
  end

  // Merge register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= out_mask != 12'd0;
    end
  end

  logic [1:0] base4;

  always_ff @(posedge pipe_clk) begin
    merge_value <= out_value;
    merge_mask  <= out_mask;
    merge_line  <= line3;
    base4       <= base3 + {1'b0, shift};
  end

  assign merge_base = base4 + {1'b0, shift};

endmodule
