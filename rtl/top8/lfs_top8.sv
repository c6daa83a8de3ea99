// mottramite-lfs eight-lane derivative
// The released top with eight lanes and eight candidate level sets per
// superblock, under a name of its own so that its netlist, abstract, timing
// views and hand-off files never collide with the six-lane lfs_top. The scan
// ports widen to 18 chains: lane chains 0 to 15, the core chain 16 and the
// APB chain 17.
module lfs_top8 (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          rs_valid,
  output logic          rs_ready,
  input  logic          rs_first,
  input  logic [15:0]   rs_tag,
  input  logic [319:0]  rs_data,
  input  logic          mi_valid,
  output logic          mi_ready,
  input  logic          mi_first,
  input  logic [63:0]   mi_data,
  output logic          res_valid,
  input  logic          res_ready,
  output logic          res_first,
  output logic [63:0]   res_data,
  input  logic          apb_pclk,
  input  logic          apb_presetn,
  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [11:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [17:0]   scan_in,
  output logic [17:0]   scan_out
);

  lfs_top #(
    .NUM_LANES (8)
  ) u_top (
    .clk         (clk),
    .rst_n       (rst_n),
    .rs_valid    (rs_valid),
    .rs_ready    (rs_ready),
    .rs_first    (rs_first),
    .rs_tag      (rs_tag),
    .rs_data     (rs_data),
    .mi_valid    (mi_valid),
    .mi_ready    (mi_ready),
    .mi_first    (mi_first),
    .mi_data     (mi_data),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_first   (res_first),
    .res_data    (res_data),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

endmodule
