// Four-bank build of the block under the top-level testbench
module louver_src_nb4 (
  input  logic core_clk,
  input  logic fabric_clk,
  input  logic core_rst_n,
  input  logic fabric_rst_n,
  input  logic [7:0] ig_valid,
  input  logic [7:0] ig_eos,
  input  logic [511:0] ig_data,
  output logic [7:0] ig_credit,
  input  logic ld_in_valid,
  output logic ld_in_ready,
  input  logic [255:0] ld_in_data,
  output logic ld_out_valid,
  input  logic ld_out_ready,
  output logic [255:0] ld_out_data,
  input  logic ahb_hsel,
  input  logic [31:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [2:0] ahb_hburst,
  input  logic [3:0] ahb_hprot,
  input  logic ahb_hmastlock,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic ahb_hresp,
  input  logic scan_en,
  input  logic [32:0] scan_in,
  output logic [32:0] scan_out
);

  louver_src #(.NUM_BANKS(4)) u_src (.*);

endmodule
