// Stream input stage: capture flops at the pins, a four-beat FIFO and a registered ready
module lfs_skid #(
  parameter int WIDTH = 65
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             early_rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_pop
);

  localparam int DEPTH = 4;

  logic             ready_q;
  logic             accepted;
  logic [WIDTH-1:0] captured;
  logic [2:0]       write_pointer;
  logic [2:0]       read_pointer;
  logic [2:0]       count;
  logic             pop;
  logic [3:0]       room_needed;

  logic [WIDTH-1:0] entry [DEPTH];
  logic [DEPTH-1:0] entry_clock;

  // pin capture
  always_ff @(posedge clk) begin
    captured <= in_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted <= 1'b0;
    end else begin
      accepted <= in_valid & ready_q;
    end
  end

  // Ready is decided a cycle ahead without looking at this cycle's pop, so it
  // counts the beat in the capture flops and the one that may arrive while the
  // registered ready is still high.
  assign room_needed = {1'b0, count} + {3'b000, accepted} + {3'b000, ready_q};

  // Ready also takes the reset one cycle ahead, so it falls at the same edge as
  // the synchronized reset and drives the pin straight from its flop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= early_rst_n && (room_needed < 4'(DEPTH));
    end
  end

  assign in_ready = ready_q;

  // storage
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    lfs_clock_gate u_gate (
      .clk       (clk),
      .reset_n   (rst_n),
      .enable    (accepted && (write_pointer[1:0] == 2'(index))),
      .scan_en   (scan_en),
      .gated_clk (entry_clock[index])
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge entry_clock[index]) begin
      stored <= captured;
    end

    assign entry[index] = stored;
  end

  // pointers
  // The pointers carry a wrap bit, so the fill level is their difference and
  // the pop only has to step the read pointer.
  assign count = write_pointer - read_pointer;
  assign pop = out_pop & out_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (accepted) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
    end
  end

  assign out_valid = (write_pointer != read_pointer);
  assign out_data = entry[read_pointer[1:0]];

endmodule
