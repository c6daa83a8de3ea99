// Reconstruction and source receiver with its broadcast to the lane columns.
// Beats pass the skid FIFO and are numbered by a beat counter, which gives each
// beat its bank pair and word. Beats that come while the counter is at 0 without
// rs_first are dropped, and the sequencer lets beats through only in the load
// phase. Each forwarded beat goes through one register bank here and one per
// lane column before it reaches the lanes.
module lfs_rx #(
  parameter int COLUMNS = 3
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      early_rst_n,
  input  logic                      scan_en,

  input  logic                      rs_valid,
  output logic                      rs_ready,
  input  logic                      rs_first,
  input  logic [15:0]               rs_tag,
  input  logic [319:0]              rs_data,

  input  logic                      hold,
  input  logic                      load_start,
  output logic                      load_begin,
  output logic                      load_done,
  output logic [15:0]               load_tag,
  output logic                      first_error,

  output logic [COLUMNS-1:0]        column_valid,
  output logic [COLUMNS-1:0]        column_chroma,
  output logic [COLUMNS-1:0][7:0]   column_addr,
  output logic [COLUMNS-1:0][319:0] column_data
);

  localparam int BEATS = 480;

  logic         head_valid;
  logic [336:0] head;
  logic         head_first;
  logic [15:0]  head_tag;
  logic         pop;
  logic         drop;
  logic         forward;
  logic [8:0]   beat_count;
  logic [8:0]   index;
  logic         last_beat;
  logic         loading;
  logic         hunting;

  logic         broadcast_valid;
  logic         broadcast_chroma;
  logic [7:0]   broadcast_addr;
  logic [319:0] broadcast_data;

  lfs_skid #(
    .WIDTH (337)
  ) u_skid (
    .clk             (clk),
    .rst_n           (rst_n),
    .early_rst_n     (early_rst_n),
    .scan_en         (scan_en),
    .in_valid        (rs_valid),
    .in_ready        (rs_ready),
    .in_data         ({rs_tag, rs_first, rs_data}),
    .out_valid       (head_valid),
    .out_data        (head),
    .out_pop         (pop)
  );

  assign head_first = head[320];
  assign head_tag = head[336:321];

  // beat decisions
  // HOLD keeps a granted load from taking its first beat.
  assign drop = head_valid && (beat_count == 9'd0) && !head_first;
  assign forward = head_valid && loading && !drop && !(hold && (beat_count == 9'd0));
  assign pop = drop | forward;

  // A first beat always counts as beat 0, also when it restarts a load.
  assign index = head_first ? 9'd0 : beat_count;
  assign last_beat = (index == 9'(BEATS - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= '0;
      loading <= 1'b0;
      hunting <= 1'b1;
      load_begin <= 1'b0;
      load_done <= 1'b0;
      first_error <= 1'b0;
    end else begin
      load_begin <= forward && (beat_count == 9'd0);
      load_done <= forward && last_beat;
      first_error <= (drop && !hunting) || (forward && head_first && (beat_count != 9'd0));
      if (forward) begin
        beat_count <= last_beat ? 9'd0 : index + 9'd1;
      end
      if (load_start) begin
        loading <= 1'b1;
      end else if (forward && last_beat) begin
        loading <= 1'b0;
      end
      if (forward && head_first) begin
        hunting <= 1'b0;
      end
    end
  end

  // tag of the load, from its first beat
  always_ff @(posedge clk) begin
    if (forward && head_first) begin
      load_tag <= head_tag;
    end
  end

  // broadcast register at the receiver
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      broadcast_valid <= 1'b0;
    end else begin
      broadcast_valid <= forward;
    end
  end

  always_ff @(posedge clk) begin
    broadcast_chroma <= index[8];
    broadcast_addr <= index[7:0];
    broadcast_data <= head[319:0];
  end

  // one register per lane column
  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        column_valid[column] <= 1'b0;
      end else begin
        column_valid[column] <= broadcast_valid;
      end
    end

    always_ff @(posedge clk) begin
      column_chroma[column] <= broadcast_chroma;
      column_addr[column] <= broadcast_addr;
      column_data[column] <= broadcast_data;
    end
  end

endmodule
