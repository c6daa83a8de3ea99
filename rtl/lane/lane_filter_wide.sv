// 6-, 8- and 14-tap sums of one line, reduced to carry-save form and then added
module lane_filter_wide (
  input  logic       clk,
  input  logic [9:0] sample [14],
  output logic [9:0] tap6 [4],
  output logic [9:0] tap8 [6],
  output logic [9:0] tap14 [12]
);

  // Weights over p6 .. p0, q0 .. q6, first output first
  localparam logic [3:0][13:0][2:0] WEIGHT6 = {
    3'd0, 3'd0, 3'd0, 3'd0, 3'd3, 3'd2, 3'd2, 3'd1, 3'd0, 3'd0, 3'd0, 3'd0, 3'd0, 3'd0,
    3'd0, 3'd0, 3'd0, 3'd0, 3'd1, 3'd2, 3'd2, 3'd2, 3'd1, 3'd0, 3'd0, 3'd0, 3'd0, 3'd0,
    3'd0, 3'd0, 3'd0, 3'd0, 3'd0, 3'd1, 3'd2, 3'd2, 3'd2, 3'd1, 3'd0, 3'd0, 3'd0, 3'd0,
    3'd0, 3'd0, 3'd0, 3'd0, 3'd0, 3'd0, 3'd1, 3'd2, 3'd2, 3'd3, 3'd0, 3'd0, 3'd0, 3'd0
  };

  localparam logic [5:0][13:0][2:0] WEIGHT8 = {
    3'd0, 3'd0, 3'd0, 3'd3, 3'd2, 3'd1, 3'd1, 3'd1, 3'd0, 3'd0, 3'd0, 3'd0, 3'd0, 3'd0,
    3'd0, 3'd0, 3'd0, 3'd2, 3'd1, 3'd2, 3'd1, 3'd1, 3'd1, 3'd0, 3'd0, 3'd0, 3'd0, 3'd0,
    3'd0, 3'd0, 3'd0, 3'd1, 3'd1, 3'd1, 3'd2, 3'd1, 3'd1, 3'd1, 3'd0, 3'd0, 3'd0, 3'd0,
    3'd0, 3'd0, 3'd0, 3'd0, 3'd1, 3'd1, 3'd1, 3'd2, 3'd1, 3'd1, 3'd1, 3'd0, 3'd0, 3'd0,
    3'd0, 3'd0, 3'd0, 3'd0, 3'd0, 3'd1, 3'd1, 3'd1, 3'd2, 3'd1, 3'd2, 3'd0, 3'd0, 3'd0,
    3'd0, 3'd0, 3'd0, 3'd0, 3'd0, 3'd0, 3'd1, 3'd1, 3'd1, 3'd2, 3'd3, 3'd0, 3'd0, 3'd0
  };

  localparam logic [11:0][13:0][2:0] WEIGHT14 = {
    3'd7, 3'd2, 3'd2, 3'd1, 3'd1, 3'd1, 3'd1, 3'd1, 3'd0, 3'd0, 3'd0, 3'd0, 3'd0, 3'd0,
    3'd5, 3'd2, 3'd2, 3'd2, 3'd1, 3'd1, 3'd1, 3'd1, 3'd1, 3'd0, 3'd0, 3'd0, 3'd0, 3'd0,
    3'd4, 3'd1, 3'd2, 3'd2, 3'd2, 3'd1, 3'd1, 3'd1, 3'd1, 3'd1, 3'd0, 3'd0, 3'd0, 3'd0,
    3'd3, 3'd1, 3'd1, 3'd2, 3'd2, 3'd2, 3'd1, 3'd1, 3'd1, 3'd1, 3'd1, 3'd0, 3'd0, 3'd0,
    3'd2, 3'd1, 3'd1, 3'd1, 3'd2, 3'd2, 3'd2, 3'd1, 3'd1, 3'd1, 3'd1, 3'd1, 3'd0, 3'd0,
    3'd1, 3'd1, 3'd1, 3'd1, 3'd1, 3'd2, 3'd2, 3'd2, 3'd1, 3'd1, 3'd1, 3'd1, 3'd1, 3'd0,
    3'd0, 3'd1, 3'd1, 3'd1, 3'd1, 3'd1, 3'd2, 3'd2, 3'd2, 3'd1, 3'd1, 3'd1, 3'd1, 3'd1,
    3'd0, 3'd0, 3'd1, 3'd1, 3'd1, 3'd1, 3'd1, 3'd2, 3'd2, 3'd2, 3'd1, 3'd1, 3'd1, 3'd2,
    3'd0, 3'd0, 3'd0, 3'd1, 3'd1, 3'd1, 3'd1, 3'd1, 3'd2, 3'd2, 3'd2, 3'd1, 3'd1, 3'd3,
    3'd0, 3'd0, 3'd0, 3'd0, 3'd1, 3'd1, 3'd1, 3'd1, 3'd1, 3'd2, 3'd2, 3'd2, 3'd1, 3'd4,
    3'd0, 3'd0, 3'd0, 3'd0, 3'd0, 3'd1, 3'd1, 3'd1, 3'd1, 3'd1, 3'd2, 3'd2, 3'd2, 3'd5,
    3'd0, 3'd0, 3'd0, 3'd0, 3'd0, 3'd0, 3'd1, 3'd1, 3'd1, 3'd1, 3'd1, 3'd2, 3'd2, 3'd7
  };

  // Each set weight bit of an output is one operand row. A row's index is
  // the number of set bits below it in the output's flattened weights.
  function automatic int row_index(input logic [41:0] weights, input int s, input int b);
    return $countones(weights & ((42'd1 << (3 * (13 - s) + b)) - 42'd1));
  endfunction

  for (genvar j = 0; j < 4; j++) begin : g_tap6
    localparam logic [41:0] WEIGHTS = WEIGHT6[3 - j];
    localparam int ROWS = $countones(WEIGHTS) + 1;
    logic [12:0] rows [ROWS];
    logic [12:0] sum;
    logic [12:0] carry;
    logic [12:0] sum_q;
    logic [12:0] carry_q;

    for (genvar s = 0; s < 14; s++) begin : g_sample
      for (genvar b = 0; b < 3; b++) begin : g_bit
        if (WEIGHTS[3 * (13 - s) + b]) begin : g_row
          assign rows[row_index(WEIGHTS, s, b)] = 13'(sample[s]) << b;
        end
      end
    end
    assign rows[ROWS-1] = 13'd4;

    lane_csa_tree #(.ROWS(ROWS), .WIDTH(13)) u_tree (
      .rows  (rows),
      .sum   (sum),
      .carry (carry)
    );

    always_ff @(posedge clk) begin
      sum_q   <= sum;
      carry_q <= carry;
    end

    assign tap6[j] = 10'((sum_q + carry_q) >> 3);
  end

  for (genvar j = 0; j < 6; j++) begin : g_tap8
    localparam logic [41:0] WEIGHTS = WEIGHT8[5 - j];
    localparam int ROWS = $countones(WEIGHTS) + 1;
    logic [12:0] rows [ROWS];
    logic [12:0] sum;
    logic [12:0] carry;
    logic [12:0] sum_q;
    logic [12:0] carry_q;

    for (genvar s = 0; s < 14; s++) begin : g_sample
      for (genvar b = 0; b < 3; b++) begin : g_bit
        if (WEIGHTS[3 * (13 - s) + b]) begin : g_row
          assign rows[row_index(WEIGHTS, s, b)] = 13'(sample[s]) << b;
        end
      end
    end
    assign rows[ROWS-1] = 13'd4;

    lane_csa_tree #(.ROWS(ROWS), .WIDTH(13)) u_tree (
      .rows  (rows),
      .sum   (sum),
      .carry (carry)
    );

    always_ff @(posedge clk) begin
      sum_q   <= sum;
      carry_q <= carry;
    end

    assign tap8[j] = 10'((sum_q + carry_q) >> 3);
  end

  for (genvar j = 0; j < 12; j++) begin : g_tap14
    localparam logic [41:0] WEIGHTS = WEIGHT14[11 - j];
    localparam int ROWS = $countones(WEIGHTS) + 1;
    logic [13:0] rows [ROWS];
    logic [13:0] sum;
    logic [13:0] carry;
    logic [13:0] sum_q;
    logic [13:0] carry_q;

    for (genvar s = 0; s < 14; s++) begin : g_sample
      for (genvar b = 0; b < 3; b++) begin : g_bit
        if (WEIGHTS[3 * (13 - s) + b]) begin : g_row
          assign rows[row_index(WEIGHTS, s, b)] = 14'(sample[s]) << b;
        end
      end
    end
    assign rows[ROWS-1] = 14'd8;

    lane_csa_tree #(.ROWS(ROWS), .WIDTH(14)) u_tree (
      .rows  (rows),
      .sum   (sum),
      .carry (carry)
    );

    always_ff @(posedge clk) begin
      sum_q   <= sum;
      carry_q <= carry;
    end

    assign tap14[j] = 10'((sum_q + carry_q) >> 4);
  end

endmodule
