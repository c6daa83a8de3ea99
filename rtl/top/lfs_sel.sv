// Winner selection and result stream. Each lane's sums are held until every
// lane has reported. The candidates are then scanned in index order, one every
// two cycles, and a candidate replaces the best of a plane only with a smaller
// sum. The two result beats wait in a four-beat FIFO behind the output register.
module lfs_sel #(
  parameter int NUM_LANES = 6
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         early_rst_n,

  input  logic [NUM_LANES-1:0]         err_valid,
  input  logic [NUM_LANES-1:0][32:0]   err_luma,
  input  logic [NUM_LANES-1:0][30:0]   err_cb,
  input  logic [NUM_LANES-1:0][30:0]   err_cr,

  input  logic                         sums_expected,
  input  logic [15:0]                  result_tag,
  output logic                         result_pushed,
  output logic [3:0]                   winner_luma,
  output logic [3:0]                   winner_cb,
  output logic [3:0]                   winner_cr,
  output logic                         result_sent,

  output logic                         res_valid,
  input  logic                         res_ready,
  output logic                         res_first,
  output logic [63:0]                  res_data
);

  localparam int DEPTH = 4;
  localparam int INDEX_BITS = 4;
  localparam int SCAN_BITS = 5;

  logic [NUM_LANES-1:0]        reported;
  logic [NUM_LANES-1:0][32:0]  luma_sum;
  logic [NUM_LANES-1:0][30:0]  cb_sum;
  logic [NUM_LANES-1:0][30:0]  cr_sum;
  logic [15:0]                 tag;
  logic                        sums_received;

  logic                        scanning;
  logic [INDEX_BITS-1:0]       candidate;
  logic [SCAN_BITS-1:0]        scan_cycle;
  logic                        scan_last;
  logic                        first_compare;
  logic [2:0]                  upper_less;
  logic [2:0]                  upper_equal;
  logic [2:0]                  lower_less;
  logic [2:0]                  less;
  logic [INDEX_BITS-1:0]       picked_index;
  logic [32:0]                 picked_luma;
  logic [30:0]                 picked_cb;
  logic [30:0]                 picked_cr;
  logic [32:0]                 best_luma;
  logic [30:0]                 best_cb;
  logic [30:0]                 best_cr;
  logic [1:0]                  packing;

  logic                        push;
  logic                        push_first;
  logic [63:0]                 push_data;

  logic [DEPTH-1:0]            entry_first;
  logic [63:0]                 entry_data [DEPTH];
  logic [2:0]                  write_pointer;
  logic [2:0]                  read_pointer;
  logic                        stored;
  logic                        output_valid;
  logic                        output_load;
  logic                        take;

  // sums of each lane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reported <= '0;
      sums_received <= 1'b0;
    end else begin
      sums_received <= (reported == '1);
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        if (reported == '1) begin
          reported[lane] <= 1'b0;
        end else if (err_valid[lane]) begin
          reported[lane] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (err_valid[lane]) begin
        luma_sum[lane] <= err_luma[lane];
        cb_sum[lane] <= err_cb[lane];
        cr_sum[lane] <= err_cr[lane];
      end
    end
    if (sums_expected) begin
      tag <= result_tag;
    end
  end

  // one candidate every two cycles
  // Even scan cycles pick candidate c and update the best with candidate c - 1,
  // odd ones compare, so the compare and the update each get a cycle.
  assign scan_last = (scan_cycle == SCAN_BITS'(2 * NUM_LANES));
  assign candidate = INDEX_BITS'(scan_cycle >> 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scanning <= 1'b0;
      scan_cycle <= '0;
      packing <= '0;
    end else begin
      if (sums_received) begin
        scanning <= 1'b1;
        scan_cycle <= '0;
      end else if (scanning) begin
        scan_cycle <= scan_cycle + SCAN_BITS'(1);
        if (scan_last) begin
          scanning <= 1'b0;
        end
      end
      if (scanning && scan_last) begin
        packing <= 2'd1;
      end else if (packing == 2'd1) begin
        packing <= 2'd2;
      end else begin
        packing <= 2'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (scanning && !scan_cycle[0] && !scan_last) begin
      picked_index <= candidate;
      picked_luma <= '0;
      picked_cb <= '0;
      picked_cr <= '0;
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        if (candidate == INDEX_BITS'(lane)) begin
          picked_luma <= luma_sum[lane];
          picked_cb <= cb_sum[lane];
          picked_cr <= cr_sum[lane];
        end
      end
    end
  end

  // Each compare is split into halves, which the update cycle joins.
  always_ff @(posedge clk) begin
    if (scanning && scan_cycle[0]) begin
      first_compare <= (scan_cycle == SCAN_BITS'(1));
      upper_less <= {picked_cr[30:16] < best_cr[30:16], picked_cb[30:16] < best_cb[30:16], picked_luma[32:16] < best_luma[32:16]};
      upper_equal <= {picked_cr[30:16] == best_cr[30:16], picked_cb[30:16] == best_cb[30:16], picked_luma[32:16] == best_luma[32:16]};
      lower_less <= {picked_cr[15:0] < best_cr[15:0], picked_cb[15:0] < best_cb[15:0], picked_luma[15:0] < best_luma[15:0]};
    end
  end

  assign less = {3{first_compare}} | upper_less | (upper_equal & lower_less);

  always_ff @(posedge clk) begin
    if (scanning && !scan_cycle[0] && (scan_cycle != '0)) begin
      if (less[0]) begin
        best_luma <= picked_luma;
        winner_luma <= picked_index;
      end
      if (less[1]) begin
        best_cb <= picked_cb;
        winner_cb <= picked_index;
      end
      if (less[2]) begin
        best_cr <= picked_cr;
        winner_cr <= picked_index;
      end
    end
  end

  // result beats
  assign push = (packing != 2'd0);
  assign push_first = (packing == 2'd1);
  assign push_data = push_first ? {best_luma, 3'b000, winner_cr, winner_cb, winner_luma, tag}
                                : {2'b00, best_cr, best_cb};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_pushed <= 1'b0;
      result_sent <= 1'b0;
    end else begin
      result_pushed <= (packing == 2'd2);
      result_sent <= output_valid && res_ready && !res_first;
    end
  end

  // result FIFO
  always_ff @(posedge clk) begin
    if (push) begin
      entry_first[write_pointer[1:0]] <= push_first;
      entry_data[write_pointer[1:0]] <= push_data;
    end
  end

  // res_ready only steers the output register and the read pointer, so that
  // it meets its port budget through a short path.
  assign stored = (write_pointer != read_pointer);
  assign output_load = !output_valid || res_ready;
  assign take = output_load && stored;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      output_valid <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (take) begin
        read_pointer <= read_pointer + 3'd1;
      end
      if (!early_rst_n) begin
        output_valid <= 1'b0;
      end else if (output_load) begin
        output_valid <= stored;
      end
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_first <= 1'b0;
    end else if (take) begin
      res_first <= entry_first[read_pointer[1:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      res_data <= entry_data[read_pointer[1:0]];
    end
  end

  // The output register clears with the reset one cycle ahead, so valid falls at
  // the same edge as the synchronized reset.
  assign res_valid = output_valid;

endmodule
