module boleite_rtu (
  input  logic         clk_core,
  input  logic         clk_fab,
  input  logic         scan_clk,
  input  logic         rst_core_n,
  input  logic         rst_fab_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         req0_valid,
  output logic         req0_ready,
  input  logic [127:0] req0_data,
  input  logic         req1_valid,
  output logic         req1_ready,
  input  logic [127:0] req1_data,

  output logic         xlate0_valid,
  input  logic         xlate0_ready,
  output logic [127:0] xlate0_data,
  output logic         xlate1_valid,
  input  logic         xlate1_ready,
  output logic [127:0] xlate1_data,

  output logic         fab_tx_valid,
  input  logic         fab_tx_ready,
  output logic [127:0] fab_tx_data,
  input  logic         fab_rx_valid,
  output logic         fab_rx_ready,
  input  logic [127:0] fab_rx_data,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata
);

endmodule
