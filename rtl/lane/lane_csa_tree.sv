// Carry-save reduction of ROWS operands to a sum and a carry row
module lane_csa_tree #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 14
) (
  input  logic [WIDTH-1:0] rows [ROWS],
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  function automatic int rows_after(input int count, input int levels);
    int left;
    left = count;
    for (int l = 0; l < levels; l++) begin
      left = (left / 3) * 2 + left % 3;
    end
    return left;
  endfunction

  function automatic int level_count(input int count);
    int left;
    int levels;
    left   = count;
    levels = 0;
    while (left > 2) begin
      left   = (left / 3) * 2 + left % 3;
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count(ROWS);

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int COUNT  = rows_after(ROWS, l);
    localparam int GROUPS = COUNT / 3;
    localparam int NEXT   = rows_after(ROWS, l + 1);

    logic [WIDTH-1:0] in_rows [COUNT];
    logic [WIDTH-1:0] out_rows [NEXT];

    if (l == 0) begin : g_first
      for (genvar j = 0; j < COUNT; j++) begin : g_row
        assign in_rows[j] = rows[j];
      end
    end else begin : g_next
      for (genvar j = 0; j < COUNT; j++) begin : g_row
        assign in_rows[j] = g_level[l-1].out_rows[j];
      end
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_adder
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-2:0] majority;

      assign a        = in_rows[3*g];
      assign b        = in_rows[3*g+1];
      assign c        = in_rows[3*g+2];
      assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0])
                      | (a[WIDTH-2:0] & c[WIDTH-2:0])
                      | (b[WIDTH-2:0] & c[WIDTH-2:0]);

      assign out_rows[2*g]   = a ^ b ^ c;
      assign out_rows[2*g+1] = {majority, 1'b0};
    end

    for (genvar j = 3 * GROUPS; j < COUNT; j++) begin : g_pass
      assign out_rows[j - GROUPS] = in_rows[j];
    end
  end

  if (LEVELS == 0) begin : g_direct
    assign sum   = rows[0];
    assign carry = (ROWS > 1) ? rows[ROWS-1] : '0;
  end else begin : g_reduced
    assign sum   = g_level[LEVELS-1].out_rows[0];
    assign carry = g_level[LEVELS-1].out_rows[1];
  end

endmodule
