// Block window of one filter pipe.
// Eight blocks are held, newest at position 0, and every read shifts them on
// by one, so the block leaving position 7 is the one the pipe writes back in
// the same cycle. Blocks of the horizontal pass are stored transposed, so a
// line is always four consecutive samples of a stored block and the line view
// is a plain four-way select. Filter results come back as masked writes of
// one line, placed by the number of shifts since the line was taken.
module lane_window (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         shift,
  input  logic         in_chroma,
  input  logic         in_horizontal,
  input  logic [159:0] lw_rdata,
  input  logic [159:0] cw_rdata,

  input  logic [3:0]   line_select,
  output logic [9:0]   line_sample [14],

  input  logic         merge_valid,
  input  logic [3:0]   merge_line,
  input  logic [1:0]   merge_base,
  input  logic [9:0]   merge_value [12],
  input  logic [11:0]  merge_mask,

  output logic [159:0] retire_block
);

  function automatic logic [159:0] transpose(input logic [159:0] block);
    for (int a = 0; a < 4; a++) begin
      for (int b = 0; b < 4; b++) begin
        transpose[10*(4*a+b) +: 10] = block[10*(4*b+a) +: 10];
      end
    end
  endfunction

  logic [159:0] block [8];
  logic [159:0] near_block [6];
  logic [159:0] far_block [2];
  logic [7:0]   horizontal;

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      block[k] = near_block[k];
    end
    block[6] = far_block[0];
    block[7] = far_block[1];
  end

  // Clock gates
  logic near_clk;
  logic far_clk;

  lfs_clock_gate u_near_gate (
    .clk       (clk),
    .reset_n   (rst_n),
    .enable    (shift || merge_valid),
    .scan_en   (scan_en),
    .gated_clk (near_clk)
  );

  lfs_clock_gate u_far_gate (
    .clk       (clk),
    .reset_n   (rst_n),
    .enable    (shift),
    .scan_en   (scan_en),
    .gated_clk (far_clk)
  );

  // Incoming block
  logic [159:0] read_block;
  logic [159:0] lw_transposed;
  logic [159:0] cw_transposed;

  assign lw_transposed = transpose(lw_rdata);
  assign cw_transposed = transpose(cw_rdata);

  always_comb begin
    read_block = ({160{!in_chroma && !in_horizontal}} & lw_rdata)
               | ({160{!in_chroma &&  in_horizontal}} & lw_transposed)
               | ({160{ in_chroma && !in_horizontal}} & cw_rdata)
               | ({160{ in_chroma &&  in_horizontal}} & cw_transposed);
  end

  // Merge placement
  // A line result covers samples p5 to q5, which are line spots 2 to 13 of
  // the blocks at base + 3 down to base. The base is at most 2, because a
  // line is in flight for five clock edges and a pipe reads at most every
  // fourth cycle.
  logic [9:0] place_value [6][4];
  logic [3:0] place_write [6];

  always_comb begin
    int offset;
    int spot;
    for (int k = 0; k < 6; k++) begin
      for (int i = 0; i < 4; i++) begin
        place_value[k][i] = '0;
        place_write[k][i] = 1'b0;
        for (int b = 0; b < 3; b++) begin
          offset = k - b;
          spot   = 4 * (3 - offset) + i - 2;
          if (merge_base == 2'(b) && offset >= 0 && offset <= 3 && spot >= 0 && spot <= 11) begin
            place_value[k][i] = merge_value[spot];
            place_write[k][i] = merge_valid && merge_mask[spot];
          end
        end
      end
    end
  end

  // Near positions
  logic [159:0] near_next [6];

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      for (int r = 0; r < 4; r++) begin
        for (int i = 0; i < 4; i++) begin
          if (k == 0 && shift) begin
            near_next[k][10*(4*r+i) +: 10] = read_block[10*(4*r+i) +: 10];
          end else if (place_write[k][i] && merge_line[r]) begin
            near_next[k][10*(4*r+i) +: 10] = place_value[k][i];
          end else if (k > 0 && shift) begin
            near_next[k][10*(4*r+i) +: 10] = block[k-1][10*(4*r+i) +: 10];
          end else begin
            near_next[k][10*(4*r+i) +: 10] = block[k][10*(4*r+i) +: 10];
          end
        end
      end
    end
  end

  always_ff @(posedge near_clk) begin
    for (int k = 0; k < 6; k++) begin
      near_block[k] <= near_next[k];
    end
  end

  // Far positions
  always_ff @(posedge far_clk) begin
    far_block[0] <= block[5];
    far_block[1] <= block[6];
    horizontal <= {horizontal[6:0], in_horizontal};
  end

  // Line view
  always_comb begin
    for (int x = 1; x < 15; x++) begin
      line_sample[x-1] = '0;
      for (int r = 0; r < 4; r++) begin
        line_sample[x-1] = line_sample[x-1]
                         | ({10{line_select[r]}} & block[3 - x / 4][10*(4*r + x % 4) +: 10]);
      end
    end
  end

  // Write-back
  assign retire_block = horizontal[7] ? transpose(block[7]) : block[7];

endmodule
