// TIMD top level

module timd #(
  parameter LANES = 8
) (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        cu_valid,
  output wire        cu_ready,
  input  wire [63:0] cu_data,

  input  wire        rec_valid,
  output wire        rec_ready,
  input  wire [79:0] rec_data,
  input  wire [26:0] rec_tag,

  output wire        res_valid,
  input  wire        res_ready,
  output wire [47:0] res_data,

  input  wire        hclk,
  input  wire        ahb_hresetn,
  input  wire        ahb_hsel,
  input  wire [11:0] ahb_haddr,
  input  wire [1:0]  ahb_htrans,
  input  wire        ahb_hwrite,
  input  wire [2:0]  ahb_hsize,
  input  wire [31:0] ahb_hwdata,
  input  wire        ahb_hready,
  output wire        ahb_hreadyout,
  output wire [31:0] ahb_hrdata,
  output wire        ahb_hresp,

  input  wire        scan_en,
  input  wire        scan_mode,
  input  wire [8:0]  scan_in,
  output wire [8:0]  scan_out
);

  // Chains are stitched after placement
  assign scan_out = 9'd0;

endmodule
