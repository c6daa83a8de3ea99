// APB registers and their crossings. STATUS, ERRORS and the two counters are
// kept in the core domain, the counters in Gray code beside a flag that reads
// them as 0 while a core reset clears them, and pass to apb_pclk through
// synchronizers. CTRL lives in the APB domain and is synchronized into
// the core domain. Read data and the error response are registered in the
// setup phase, so both leave flops during the access phase.
module lfs_apb #(
  parameter int NUM_LANES = 6
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        load_begin,
  input  logic        load_done,
  input  logic        load_dropped,
  input  logic        result_pushed,
  input  logic        result_sent,
  input  logic        rs_first_error,
  input  logic        mi_first_error,
  input  logic        tag_error,
  output logic        hold,

  input  logic        apb_pclk,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pslverr
);

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_ERRORS = 12'h00C;
  localparam logic [11:0] ADDR_SB_LOADED = 12'h010;
  localparam logic [11:0] ADDR_SB_DONE = 12'h014;
  localparam logic [31:0] ID_VALUE = {24'h4C4653, 8'(NUM_LANES)};

  logic [1:0]  in_flight;
  logic        busy;
  logic        held;
  logic        rs_first_flag;
  logic        mi_first_flag;
  logic        tag_flag;
  logic [15:0] loaded_count;
  logic [15:0] done_count;
  logic [15:0] loaded_gray;
  logic [15:0] done_gray;
  logic [15:0] loaded_next;
  logic [15:0] done_next;
  logic        zeroing;
  logic [2:0]  zero_step;
  logic [1:0]  ctrl_core;
  logic        clear_errors;

  logic [1:0]  ctrl;
  logic [37:0] core_state;
  logic        apb_zeroing;
  logic        apb_busy;
  logic        apb_held;
  logic        apb_rs_first;
  logic        apb_mi_first;
  logic        apb_tag;
  logic [15:0] apb_loaded_gray;
  logic [15:0] apb_done_gray;
  logic [15:0] apb_loaded;
  logic [15:0] apb_done;
  logic        access_next;
  logic        mapped;
  logic        writable;
  logic [31:0] read_value;

  // core side
  lfs_sync #(
    .WIDTH (2)
  ) u_ctrl_sync (
    .clk      (clk),
    .async_in (ctrl),
    .sync_out (ctrl_core)
  );

  assign hold = ctrl_core[0];
  assign clear_errors = ctrl_core[1];

  // next counter values
  // They are kept in registers because the two pulses come at least two cycles
  // apart (a load is 480 beats, a result two beats), so each is ready in time.
  always_ff @(posedge clk) begin
    loaded_next <= loaded_count + 16'd1;
    done_next <= done_count + 16'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
      busy <= 1'b0;
      held <= 1'b0;
      rs_first_flag <= 1'b0;
      mi_first_flag <= 1'b0;
      tag_flag <= 1'b0;
      loaded_count <= '0;
      done_count <= '0;
      zeroing <= 1'b1;
      zero_step <= '0;
    end else begin
      in_flight <= in_flight + {1'b0, load_begin} - {1'b0, result_pushed} - {1'b0, load_dropped};
      busy <= (in_flight != 2'd0);
      held <= hold && (in_flight == 2'd0);

      if (clear_errors) begin
        rs_first_flag <= 1'b0;
        mi_first_flag <= 1'b0;
        tag_flag <= 1'b0;
      end else begin
        rs_first_flag <= rs_first_flag | rs_first_error;
        mi_first_flag <= mi_first_flag | mi_first_error;
        tag_flag <= tag_flag | tag_error;
      end

      if (load_done) begin
        loaded_count <= loaded_next;
      end
      if (result_sent) begin
        done_count <= done_next;
      end

      if (zero_step != 3'd7) begin
        zero_step <= zero_step + 3'd1;
      end
      if (zero_step == 3'd6) begin
        zeroing <= 1'b0;
      end
    end
  end

  // Gray copies of the counters
  // An increment changes one bit, so the APB side takes the old count or the
  // new. Clearing changes many bits at once, so a core reset never clears them
  // itself: it raises zeroing, which crosses beside them and makes the APB side
  // read both counters as 0. The copies are cleared at the third core edge
  // after the reset, at least three cycles after zeroing rose, and zeroing
  // falls four cycles after that. The crossing's bits arrive within one core
  // cycle of each other, so an APB edge that takes a changed Gray bit takes
  // zeroing as 1, and one that takes zeroing as 0 takes settled copies. A load
  // lasts 480 beats, so no count changes before zeroing falls.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (zero_step == 3'd2) begin
        loaded_gray <= '0;
        done_gray <= '0;
      end else begin
        if (load_done) begin
          loaded_gray <= loaded_next ^ (loaded_next >> 1);
        end
        if (result_sent) begin
          done_gray <= done_next ^ (done_next >> 1);
        end
      end
    end
  end

  // The crossing's rule, checked in simulation: from one core cycle to the
  // next a Gray copy changes in at most one bit, and in none while zeroing
  // changes, except while zeroing is 1 in both cycles, when the APB side reads
  // 0 whatever it takes. An increment or a clear outside that rule is an error.
  // The first eight edges are not judged, because the registers hold their
  // power-up values until the reset has passed its synchronizer.
  always @(posedge clk) begin
    assert ($past(1'b1, 8) !== 1'b1
            || $isunknown({zeroing, $past(zeroing), loaded_gray, $past(loaded_gray)})
            || (zeroing && $past(zeroing))
            || $countones(loaded_gray ^ $past(loaded_gray)) <= ((zeroing == $past(zeroing)) ? 1 : 0))
      else $error("SB_LOADED's Gray copy went from %h to %h at one edge, zeroing %b to %b",
                  $past(loaded_gray), loaded_gray, $past(zeroing), zeroing);
    assert ($past(1'b1, 8) !== 1'b1
            || $isunknown({zeroing, $past(zeroing), done_gray, $past(done_gray)})
            || (zeroing && $past(zeroing))
            || $countones(done_gray ^ $past(done_gray)) <= ((zeroing == $past(zeroing)) ? 1 : 0))
      else $error("SB_DONE's Gray copy went from %h to %h at one edge, zeroing %b to %b",
                  $past(done_gray), done_gray, $past(zeroing), zeroing);
  end

  // crossing to the APB domain
  lfs_sync #(
    .WIDTH (38)
  ) u_state_sync (
    .clk      (apb_pclk),
    .async_in ({zeroing, busy, held, tag_flag, rs_first_flag, mi_first_flag, loaded_gray, done_gray}),
    .sync_out (core_state)
  );

  assign {apb_zeroing, apb_busy, apb_held, apb_tag, apb_rs_first, apb_mi_first, apb_loaded_gray, apb_done_gray} = core_state;

  // Gray to binary, and 0 while a core reset clears the counters
  always_comb begin
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      apb_loaded[bit_index] = !apb_zeroing && (^(apb_loaded_gray >> bit_index));
      apb_done[bit_index] = !apb_zeroing && (^(apb_done_gray >> bit_index));
    end
  end

  // register decode
  always_comb begin
    mapped = 1'b1;
    writable = 1'b0;
    read_value = '0;
    case (apb_paddr)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CTRL: begin
        read_value = {30'd0, ctrl};
        writable = 1'b1;
      end
      ADDR_STATUS: read_value = {30'd0, apb_held, apb_busy};
      ADDR_ERRORS: read_value = {29'd0, apb_tag, apb_mi_first, apb_rs_first};
      ADDR_SB_LOADED: read_value = {16'd0, apb_loaded};
      ADDR_SB_DONE: read_value = {16'd0, apb_done};
      default: mapped = 1'b0;
    endcase
  end

  // CTRL
  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      ctrl <= '0;
    end else if (apb_psel && apb_penable && apb_pwrite && (apb_paddr == ADDR_CTRL)) begin
      ctrl <= apb_pwdata[1:0];
    end
  end

  // response registers
  // They load on every edge before an access phase, also while the access phase
  // waits on the reset, so an access held over a reset returns the values after it.
  assign access_next = apb_psel && (!apb_penable || !apb_rst_n);

  always_ff @(posedge apb_pclk) begin
    apb_prdata <= (access_next && !apb_pwrite && mapped) ? read_value : '0;
    apb_pslverr <= access_next && (!mapped || (apb_pwrite && !writable));
  end

endmodule
