// Four-state reset check of lfs_top or lfs_top8 from power-up
`timescale 1ns/1ps

package reset_x_judge;
  bit judging;
  int unknown_enables;
  string first_gate;
endpackage

// Kit clock gate for this simulation, with a check of its enable once the resets have acted
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic open;

  always_latch begin
    if (!CLK) begin
      open = ENA | SE;
    end
  end

  assign GCLK = CLK & open;

  always @(posedge CLK) begin
    if (reset_x_judge::judging && $isunknown({ENA, SE})) begin
      if (reset_x_judge::unknown_enables == 0) begin
        reset_x_judge::first_gate = $sformatf("%m");
      end
      reset_x_judge::unknown_enables++;
    end
  end

endmodule

module reset_x_tb #(
  parameter int NUM_LANES = 6
);

  localparam int SCAN_CHAINS = 2 * NUM_LANES + 2;
  localparam real CORE_PERIOD = 1.0;
  localparam real APB_PERIOD = 10.0;
  localparam int RESET_CYCLES = 40;
  localparam int IDLE_CYCLES = 400;

  logic clk = 1'b0;
  logic rst_n;
  logic rs_valid = 1'b0;
  wire rs_ready;
  logic rs_first = 1'b0;
  logic [319:0] rs_data = '0;
  logic mi_valid = 1'b0;
  wire mi_ready;
  logic mi_first = 1'b0;
  logic [63:0] mi_data = '0;
  wire res_valid;
  logic res_ready = 1'b1;
  wire res_first;
  wire [63:0] res_data;
  logic apb_pclk = 1'b0;
  logic apb_presetn;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire [SCAN_CHAINS-1:0] scan_out;

  // The eight-lane derivative is lfs_top8, whose RTL only its own bench reads.
  if (NUM_LANES == 8) begin : g_top8
    lfs_top8 dut (
      .clk(clk), .rst_n(rst_n),
      .rs_valid(rs_valid), .rs_ready(rs_ready), .rs_first(rs_first), .rs_data(rs_data),
      .mi_valid(mi_valid), .mi_ready(mi_ready), .mi_first(mi_first), .mi_data(mi_data),
      .res_valid(res_valid), .res_ready(res_ready), .res_first(res_first), .res_data(res_data),
      .apb_pclk(apb_pclk), .apb_presetn(apb_presetn), .apb_psel(apb_psel), .apb_penable(apb_penable),
      .apb_pwrite(apb_pwrite), .apb_paddr(apb_paddr), .apb_pwdata(apb_pwdata),
      .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
      .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(scan_out)
    );
  end else begin : g_top
    lfs_top dut (
      .clk(clk), .rst_n(rst_n),
      .rs_valid(rs_valid), .rs_ready(rs_ready), .rs_first(rs_first), .rs_data(rs_data),
      .mi_valid(mi_valid), .mi_ready(mi_ready), .mi_first(mi_first), .mi_data(mi_data),
      .res_valid(res_valid), .res_ready(res_ready), .res_first(res_first), .res_data(res_data),
      .apb_pclk(apb_pclk), .apb_presetn(apb_presetn), .apb_psel(apb_psel), .apb_penable(apb_penable),
      .apb_pwrite(apb_pwrite), .apb_paddr(apb_paddr), .apb_pwdata(apb_pwdata),
      .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
      .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(scan_out)
    );
  end

  always #(CORE_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(3.3);
    forever #(APB_PERIOD / 2.0) apb_pclk = ~apb_pclk;
  end

  int failures = 0;
  int core_samples = 0;
  int apb_samples = 0;
  bit core_judging = 1'b0;
  bit apb_judging = 1'b0;

  task automatic fail(input string message);
    failures++;
    if (failures <= 20) begin
      $error("%s", message);
    end
  endtask

  // Core outputs
  always @(negedge clk) begin
    if (core_judging) begin
      core_samples++;
      if ($isunknown({rs_ready, mi_ready, res_valid})) begin
        fail($sformatf("unknown handshake at %0t: rs_ready=%b mi_ready=%b res_valid=%b", $realtime, rs_ready, mi_ready, res_valid));
      end
      if (res_valid !== 1'b0 && $isunknown(res_first)) begin
        fail($sformatf("res_first unknown with res_valid at %0t", $realtime));
      end
      if (res_valid !== 1'b0) begin
        fail($sformatf("a result is offered after reset with no input at %0t", $realtime));
      end
    end
  end

  // APB outputs
  always @(negedge apb_pclk) begin
    if (apb_judging) begin
      apb_samples++;
      if ($isunknown({apb_pready, apb_pslverr, apb_prdata})) begin
        fail($sformatf("unknown APB response at %0t: pready=%b pslverr=%b prdata=%h", $realtime, apb_pready, apb_pslverr, apb_prdata));
      end
    end
  end

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value);
    @(negedge apb_pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_paddr = address;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    @(posedge apb_pclk);
    while (apb_pready !== 1'b1) begin
      @(posedge apb_pclk);
    end
    value = apb_prdata;
    @(negedge apb_pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  logic [31:0] value;

  initial begin
    // Both resets from power-up, released apart
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    reset_x_judge::judging = 1'b1;
    repeat (4) @(posedge apb_pclk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge apb_pclk);
    apb_presetn = 1'b1;

    // Outputs and clock gate enables once the synchronizers release
    repeat (3) @(posedge clk);
    core_judging = 1'b1;
    repeat (3) @(posedge apb_pclk);
    apb_judging = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);

    apb_read(12'h000, value);
    if (value !== {24'h4C4653, 8'(NUM_LANES)}) begin
      fail($sformatf("ID reads %h after reset", value));
    end
    apb_read(12'h008, value);
    if (value !== 32'h0) begin
      fail($sformatf("STATUS reads %h after reset", value));
    end
    apb_read(12'h00C, value);
    if (value !== 32'h0) begin
      fail($sformatf("ERRORS reads %h after reset", value));
    end
    repeat (20) @(posedge clk);

    if (reset_x_judge::unknown_enables != 0) begin
      fail($sformatf("%0d clock-gate edges with an unknown enable, first at %s",
                     reset_x_judge::unknown_enables, reset_x_judge::first_gate));
    end
    $display("reset-x: %0d core and %0d APB samples judged, %0d unknown clock-gate enables, %0d failures",
             core_samples, apb_samples, reset_x_judge::unknown_enables, failures);
    if (failures == 0 && core_samples > IDLE_CYCLES && apb_samples > 10) begin
      $display("RESET-X PASS");
    end else begin
      $display("RESET-X FAIL");
      $error("reset-x failed");
    end
    $finish;
  end

  initial begin
    #(100000.0);
    $display("RESET-X FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule

module reset_x_top8_tb;

  reset_x_tb #(.NUM_LANES(8)) bench ();

endmodule
