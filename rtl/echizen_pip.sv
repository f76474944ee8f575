// ECHIZEN-PIP compositor top

module echizen_pip
  import echizen_pip_pkg::*;
#(
  parameter int TABLE_DEPTH = 8
) (
  // clocks and resets
  input  logic         clk_core,
  input  logic         clk_fab,
  input  logic         clk_pix,
  input  logic         rst_core_n,
  input  logic         rst_fab_n,
  input  logic         rst_pix_n,

  // AXI4 read master
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [39:0]  m_axi_araddr,
  output logic [1:0]   m_axi_arid,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rid,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,

  // configuration stream
  input  logic         s_axis_cfg_tvalid,
  output logic         s_axis_cfg_tready,
  input  logic [63:0]  s_axis_cfg_tdata,
  input  logic         s_axis_cfg_tlast,

  // status stream
  output logic         m_axis_stat_tvalid,
  input  logic         m_axis_stat_tready,
  output logic [63:0]  m_axis_stat_tdata,
  output logic         m_axis_stat_tlast,

  // decoder 0 (main plane)
  input  logic         dec0_push_req,
  output logic         dec0_push_ack,
  input  logic [39:0]  dec0_push_base,
  input  logic [63:0]  dec0_push_ts,
  output logic         dec0_rel_req,
  input  logic         dec0_rel_ack,
  output logic [39:0]  dec0_rel_base,

  // decoder 1 (inset plane)
  input  logic         dec1_push_req,
  output logic         dec1_push_ack,
  input  logic [39:0]  dec1_push_base,
  input  logic [63:0]  dec1_push_ts,
  output logic         dec1_rel_req,
  input  logic         dec1_rel_ack,
  output logic [39:0]  dec1_rel_base,

  // pixel output
  output logic [59:0]  pix_data,
  output logic         pix_de,
  output logic         pix_hsync,
  output logic         pix_vsync,

  // scan
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

endmodule
