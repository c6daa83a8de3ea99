// Mode-info store: two buffers, each a 128x64 macro for the records with its own
// header registers and full flag. The receiver fills the buffers in turn and the
// sequencer reads them in the same order. A buffer is full from its last record
// beat until the sequencer releases it at the end of its superblock's passes.
module lfs_mi #(
  parameter int NUM_LANES = 6
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            early_rst_n,
  input  logic                            scan_en,

  input  logic                            mi_valid,
  output logic                            mi_ready,
  input  logic                            mi_first,
  input  logic [63:0]                     mi_data,

  output logic                            first_error,

  output logic                            current_full,
  input  logic                            current_release,

  output logic [5:0]                      base_luma_v,
  output logic [5:0]                      base_luma_h,
  output logic [5:0]                      base_cb,
  output logic [5:0]                      base_cr,
  output logic [2:0]                      sharpness,
  output logic                            left_border,
  output logic                            top_border,
  output logic                            left_previous,
  output logic [3:0]                      valid_columns_m1,
  output logic [3:0]                      valid_rows_m1,
  output logic [15:0]                     tag,
  output logic [5:0]                      left_luma,
  output logic [5:0]                      left_cb,
  output logic [5:0]                      left_cr,
  output logic [5:0]                      above_luma,
  output logic [5:0]                      above_cb,
  output logic [5:0]                      above_cr,
  output logic [NUM_LANES-1:0][3:0][6:0]  delta,

  input  logic                            record_enable,
  input  logic [6:0]                      record_addr,
  output logic [63:0]                     record_data
);

  localparam int BEATS = 78;
  localparam int HEADER_BEATS = 6;

  // header fields kept per buffer
  typedef struct packed {
    logic [5:0]  base_luma_v;
    logic [5:0]  base_luma_h;
    logic [5:0]  base_cb;
    logic [5:0]  base_cr;
    logic [2:0]  sharpness;
    logic        left_border;
    logic        top_border;
    logic        left_previous;
    logic [3:0]  valid_columns_m1;
    logic [3:0]  valid_rows_m1;
    logic [15:0] tag;
  } frame_header_t;

  typedef struct packed {
    logic [5:0] left_luma;
    logic [5:0] left_cb;
    logic [5:0] left_cr;
    logic [5:0] above_luma;
    logic [5:0] above_cb;
    logic [5:0] above_cr;
  } neighbour_header_t;

  logic         head_valid;
  logic [64:0]  head;
  logic         head_first;
  logic [63:0]  head_data;
  logic         pop;
  logic         drop;
  logic         take;
  logic [6:0]   beat_count;
  logic         count_zero;
  logic         count_last;
  logic [6:0]   index;
  logic         last_beat;
  logic         hunting;
  logic         write_buffer;
  logic         read_buffer;
  logic [1:0]   full;

  logic         stage_valid;
  logic         stage_buffer;
  logic [6:0]   stage_index;
  logic [63:0]  stage_data;

  frame_header_t                   frame_header [2];
  neighbour_header_t               neighbour_header [2];
  logic [NUM_LANES-1:0][3:0][6:0]  delta_header [2];

  logic [63:0]  ram_rdata [2];

  lfs_skid #(
    .WIDTH (65)
  ) u_skid (
    .clk             (clk),
    .rst_n           (rst_n),
    .early_rst_n     (early_rst_n),
    .scan_en         (scan_en),
    .in_valid        (mi_valid),
    .in_ready        (mi_ready),
    .in_data         ({mi_first, mi_data}),
    .out_valid       (head_valid),
    .out_data        (head),
    .out_pop         (pop)
  );

  assign head_first = head[64];
  assign head_data = head[63:0];

  // beat decisions
  // A new superblock waits at beat 0 while its buffer is still full. A first beat
  // in the middle of a superblock restarts the buffer that is being filled.
  assign drop = head_valid && count_zero && !head_first;
  assign take = head_valid && !drop && !(count_zero && full[write_buffer]);
  assign pop = drop | take;

  assign index = head_first ? 7'd0 : beat_count;
  assign last_beat = !head_first && count_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= '0;
      count_zero <= 1'b1;
      count_last <= 1'b0;
      hunting <= 1'b1;
      write_buffer <= 1'b0;
      read_buffer <= 1'b0;
      full <= '0;
      first_error <= 1'b0;
    end else begin
      first_error <= (drop && !hunting) || (take && head_first && !count_zero);

      // The compares of the count are registered beside it, off the path from the FIFO head.
      if (take) begin
        beat_count <= last_beat ? 7'd0 : index + 7'd1;
        count_zero <= last_beat;
        count_last <= !head_first && (beat_count == 7'(BEATS - 2));
      end
      if (take && head_first) begin
        hunting <= 1'b0;
      end
      if (take && last_beat) begin
        write_buffer <= !write_buffer;
      end
      if (current_release) begin
        read_buffer <= !read_buffer;
      end
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (take && last_beat && (write_buffer == 1'(buffer))) begin
          full[buffer] <= 1'b1;
        end else if (current_release && (read_buffer == 1'(buffer))) begin
          full[buffer] <= 1'b0;
        end
      end
    end
  end

  // write stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    stage_buffer <= write_buffer;
    stage_index <= index;
    stage_data <= head_data;
  end

  // header registers
  // Candidate c sits in beat 2 + c / 2, in the low or high half of the beat.
  always_ff @(posedge clk) begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      if (stage_valid && (stage_buffer == 1'(buffer))) begin
        if (stage_index == 7'd0) begin
          frame_header[buffer].base_luma_v <= stage_data[5:0];
          frame_header[buffer].base_luma_h <= stage_data[13:8];
          frame_header[buffer].base_cb <= stage_data[21:16];
          frame_header[buffer].base_cr <= stage_data[29:24];
          frame_header[buffer].sharpness <= stage_data[34:32];
          frame_header[buffer].left_border <= stage_data[36];
          frame_header[buffer].top_border <= stage_data[37];
          frame_header[buffer].left_previous <= stage_data[38];
          frame_header[buffer].valid_columns_m1 <= stage_data[43:40];
          frame_header[buffer].valid_rows_m1 <= stage_data[47:44];
          frame_header[buffer].tag <= stage_data[63:48];
        end
        if (stage_index == 7'd1) begin
          neighbour_header[buffer].left_luma <= stage_data[5:0];
          neighbour_header[buffer].left_cb <= stage_data[21:16];
          neighbour_header[buffer].left_cr <= stage_data[29:24];
          neighbour_header[buffer].above_luma <= stage_data[45:40];
          neighbour_header[buffer].above_cb <= stage_data[53:48];
          neighbour_header[buffer].above_cr <= stage_data[61:56];
        end
        for (int candidate = 0; candidate < NUM_LANES; candidate++) begin
          if (stage_index == 7'(2 + candidate / 2)) begin
            for (int level = 0; level < 4; level++) begin
              delta_header[buffer][candidate][level] <= stage_data[32 * (candidate % 2) + 8 * level +: 7];
            end
          end
        end
      end
    end
  end

  // record macros
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_ram
    logic       writing;
    logic       enable;
    logic [6:0] addr;

    assign writing = stage_valid && (stage_buffer == 1'(buffer)) && (stage_index >= 7'(HEADER_BEATS));
    assign enable = writing || (record_enable && (read_buffer == 1'(buffer)));
    assign addr = writing ? 7'(stage_index - 7'(HEADER_BEATS)) : record_addr;

    lfs_ram_128x64 u_ram (
      .clk    (clk),
      .enable (enable),
      .write  (writing),
      .addr   (addr),
      .wdata  (stage_data),
      .rdata  (ram_rdata[buffer])
    );
  end

  // current superblock
  assign current_full = full[read_buffer];
  assign record_data = ram_rdata[read_buffer];

  assign base_luma_v = frame_header[read_buffer].base_luma_v;
  assign base_luma_h = frame_header[read_buffer].base_luma_h;
  assign base_cb = frame_header[read_buffer].base_cb;
  assign base_cr = frame_header[read_buffer].base_cr;
  assign sharpness = frame_header[read_buffer].sharpness;
  assign left_border = frame_header[read_buffer].left_border;
  assign top_border = frame_header[read_buffer].top_border;
  assign left_previous = frame_header[read_buffer].left_previous;
  assign valid_columns_m1 = frame_header[read_buffer].valid_columns_m1;
  assign valid_rows_m1 = frame_header[read_buffer].valid_rows_m1;
  assign tag = frame_header[read_buffer].tag;
  assign left_luma = neighbour_header[read_buffer].left_luma;
  assign left_cb = neighbour_header[read_buffer].left_cb;
  assign left_cr = neighbour_header[read_buffer].left_cr;
  assign above_luma = neighbour_header[read_buffer].above_luma;
  assign above_cb = neighbour_header[read_buffer].above_cb;
  assign above_cr = neighbour_header[read_buffer].above_cr;
  assign delta = delta_header[read_buffer];

endmodule
