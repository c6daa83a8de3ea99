// Filter length of one edge segment from the records on its two sides
module lfs_edge (
  input  logic [9:0]  p_record,
  input  logic [13:0] q_record,
  input  logic        horizontal,
  input  logic        chroma,
  input  logic [3:0]  line,
  input  logic [3:0]  position,
  input  logic [3:0]  valid_columns_m1,
  input  logic [3:0]  valid_rows_m1,
  input  logic        left_border,
  input  logic        top_border,
  output logic [2:0]  length,
  output logic        sb_edge
);

  localparam logic [2:0] LENGTH_NONE = 3'd0;
  localparam logic [2:0] LENGTH_4 = 3'd1;
  localparam logic [2:0] LENGTH_6 = 3'd2;
  localparam logic [2:0] LENGTH_8 = 3'd3;
  localparam logic [2:0] LENGTH_14 = 3'd4;

  logic [4:0] along;
  logic [4:0] across;
  logic [4:0] unit_column;
  logic [4:0] unit_row;
  logic       border;
  logic       in_picture;
  logic [2:0] p_size;
  logic [2:0] q_size;
  logic [2:0] least_size;
  logic [3:0] size_mask;
  logic       transform_edge;
  logic       prediction_edge;
  logic       filtered;

  // unit of the q side
  // Chroma block (i, j) takes its record from luma unit (2i, 2j).
  assign along = chroma ? {position, 1'b0} : {1'b0, position};
  assign across = chroma ? {line, 1'b0} : {1'b0, line};
  assign unit_column = horizontal ? across : along;
  assign unit_row = horizontal ? along : across;

  assign border = horizontal ? top_border : left_border;
  assign in_picture = (unit_column <= {1'b0, valid_columns_m1})
                   && (unit_row <= {1'b0, valid_rows_m1})
                   && !((position == 4'd0) && border);

  // transform size across the edge, log2 of 4-sample units
  always_comb begin
    case ({chroma, horizontal})
      2'b00: begin
        p_size = p_record[2:0];
        q_size = q_record[2:0];
      end
      2'b01: begin
        p_size = p_record[5:3];
        q_size = q_record[5:3];
      end
      2'b10: begin
        p_size = {1'b0, p_record[7:6]};
        q_size = {1'b0, q_record[7:6]};
      end
      default: begin
        p_size = {1'b0, p_record[9:8]};
        q_size = {1'b0, q_record[9:8]};
      end
    endcase
  end

  assign least_size = (p_size < q_size) ? p_size : q_size;

  always_comb begin
    case (q_size)
      3'd0: size_mask = 4'b0000;
      3'd1: size_mask = 4'b0001;
      3'd2: size_mask = 4'b0011;
      3'd3: size_mask = 4'b0111;
      default: size_mask = 4'b1111;
    endcase
  end

  assign transform_edge = ((position & size_mask) == 4'd0);

  // skipped inter units inside one prediction block are bypassed
  assign prediction_edge = horizontal ? q_record[13] : q_record[12];
  assign filtered = in_picture && transform_edge && (prediction_edge || !q_record[10] || !q_record[11]);

  always_comb begin
    if (!filtered) begin
      length = LENGTH_NONE;
    end else if (chroma) begin
      length = (least_size == 3'd0) ? LENGTH_4 : LENGTH_6;
    end else if (least_size == 3'd0) begin
      length = LENGTH_4;
    end else if (least_size == 3'd1) begin
      length = LENGTH_8;
    end else begin
      length = LENGTH_14;
    end
  end

  assign sb_edge = (position == 4'd0);

endmodule
