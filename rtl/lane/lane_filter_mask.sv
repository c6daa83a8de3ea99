// Per-line differences, threshold tests and narrow filter operands
module lane_filter_mask (
  input  logic [9:0]         p [7],
  input  logic [9:0]         q [7],
  input  logic [7:0]         lim,
  input  logic [3:0]         thr,

  output logic               inner_ok,
  output logic               middle_ok,
  output logic               outer_ok,
  output logic               hev,
  output logic               flat3,
  output logic               flat4,
  output logic               flat7,
  output logic [9:0]         p0q0,
  output logic [9:0]         p1q1,
  output logic signed [9:0]  narrow_a,
  output logic signed [12:0] narrow_b
);

  function automatic logic [9:0] distance(input logic [9:0] x, input logic [9:0] y);
    return (x > y) ? x - y : y - x;
  endfunction

  // |x - y| <= bound, as two signed tests so that no absolute value is formed
  function automatic logic near(input logic [9:0] x, input logic [9:0] y, input logic [9:0] bound);
    return ($signed({2'b00, x}) - $signed({2'b00, y}) - $signed({2'b00, bound}) < 12'sd1)
        && ($signed({2'b00, y}) - $signed({2'b00, x}) - $signed({2'b00, bound}) < 12'sd1);
  endfunction

  // Filter masks
  assign inner_ok  = near(p[1], p[0], {2'b00, lim}) && near(q[1], q[0], {2'b00, lim});
  assign middle_ok = near(p[2], p[1], {2'b00, lim}) && near(q[2], q[1], {2'b00, lim});
  assign outer_ok  = near(p[3], p[2], {2'b00, lim}) && near(q[3], q[2], {2'b00, lim});
  assign hev       = !near(p[1], p[0], {6'd0, thr}) || !near(q[1], q[0], {6'd0, thr});
  assign p0q0      = distance(p[0], q[0]);
  assign p1q1      = distance(p[1], q[1]);

  // Flatness
  // With a fixed bound of 4 a single sum suffices, because x - y + 4 lies
  // in 0..8 exactly when |x - y| <= 4 and wraps far above 8 otherwise.
  function automatic logic flat_pair(input logic [9:0] x, input logic [9:0] y);
    return ({2'b00, x} - {2'b00, y} + 12'd4) <= 12'd8;
  endfunction

  logic [6:1] p_flat;
  logic [6:1] q_flat;

  always_comb begin
    for (int k = 1; k < 7; k++) begin
      p_flat[k] = flat_pair(p[k], p[0]);
      q_flat[k] = flat_pair(q[k], q[0]);
    end
  end

  assign flat3 = p_flat[1] && q_flat[1] && p_flat[2] && q_flat[2];
  assign flat4 = flat3 && p_flat[3] && q_flat[3];
  assign flat7 = &{p_flat[6:4], q_flat[6:4]};

  // Narrow filter operands
  logic signed [10:0] outer_step;
  logic signed [10:0] inner_step;

  assign outer_step = $signed({1'b0, p[1]}) - $signed({1'b0, q[1]});
  assign inner_step = $signed({1'b0, q[0]}) - $signed({1'b0, p[0]});

  always_comb begin
    if (outer_step > 11'sd511) begin
      narrow_a = 10'sd511;
    end else if (outer_step < -11'sd512) begin
      narrow_a = -10'sd512;
    end else begin
      narrow_a = outer_step[9:0];
    end
  end

  assign narrow_b = 13'(inner_step) + (13'(inner_step) <<< 1);

endmodule
