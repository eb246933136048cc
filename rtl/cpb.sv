module cpb #(
  parameter int PROGRAMS = 32
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         stc_clk,
  input  logic         stc_rst_n,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_sop,
  input  logic         in_eop,
  input  logic [5:0]   in_program,
  input  logic [127:0] in_data,

  output logic         drain_valid,
  input  logic         drain_ready,
  output logic [5:0]   drain_program,
  output logic [27:0]  drain_offset,
  output logic [3:0]   drain_first,
  output logic [3:0]   drain_last,
  output logic [127:0] drain_data,

  output logic         evt_valid,
  input  logic         evt_ready,
  output logic [1:0]   evt_kind,
  output logic [5:0]   evt_program,
  output logic [127:0] evt_desc,

  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic [31:0]  hrdata,
  output logic         hresp,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

endmodule
