// Downstream LLID scheduler and MPCP GATE inserter of one 50G EPON OLT port.
module harwich_dss #(
  parameter int NUM_LLID = 256
) (
  // SOUTH
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ref_clk,
  input  logic         ref_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out,

  // WEST, DESCRIPTORS
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [63:0]  desc_data,

  // WEST, PACKET BUFFER READS
  output logic         fetch_req_valid,
  input  logic         fetch_req_ready,
  output logic [31:0]  fetch_req_address,
  output logic [7:0]   fetch_req_length,
  output logic         fetch_req_channel,
  input  logic         fetch_rsp_valid,
  output logic         fetch_rsp_ready,
  input  logic [127:0] fetch_rsp_data,
  input  logic         fetch_rsp_channel,

  // WEST, GRANTS
  input  logic         gate_req_valid,
  output logic         gate_req_ready,
  input  logic [63:0]  gate_req_data,

  // EAST, CHANNELS
  input  logic         tx0_clk,
  input  logic         tx0_rst_n,
  output logic [63:0]  ch0_txd,
  output logic [7:0]   ch0_txc,
  input  logic         tx1_clk,
  input  logic         tx1_rst_n,
  output logic [63:0]  ch1_txd,
  output logic [7:0]   ch1_txc,

  // NORTH, AXI4-LITE
  output logic         axi_clk_out,
  input  logic         axi_rst_n,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp
);

endmodule
