// One 160-bit bank, with the sample MSBs in a 256x128 macro and the LSBs in a 256x32 macro
module lane_bank (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   addr,
  input  logic [159:0] wdata,
  output logic [159:0] rdata
);

  logic [127:0] high_wdata;
  logic [31:0]  low_wdata;
  logic [127:0] high_rdata;
  logic [31:0]  low_rdata;

  // Split and join samples
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      high_wdata[8*i +: 8] = wdata[10*i+2 +: 8];
      low_wdata[2*i +: 2]  = wdata[10*i +: 2];
      rdata[10*i +: 10]    = {high_rdata[8*i +: 8], low_rdata[2*i +: 2]};
    end
  end

  lfs_ram_256x128 u_high (
    .clk    (clk),
    .enable (enable),
    .write  (write),
    .addr   (addr),
    .wdata  (high_wdata),
    .rdata  (high_rdata)
  );

  lfs_ram_256x32 u_low (
    .clk    (clk),
    .enable (enable),
    .write  (write),
    .addr   (addr),
    .wdata  (low_wdata),
    .rdata  (low_rdata)
  );

endmodule
