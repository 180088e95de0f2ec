// Bin SRAM wrapper, 256 words of 64 bits, single port
// The macro's clock is gated with its own enable, and held running by the test enable, so the macro
// sees a clock edge only in the cycles in which it reads or writes (partition revision B).
module bin_sram (
  input  logic clk,
  input  logic scan_en,
  input  logic enable,
  input  logic write_enable,
  input  logic [7:0] address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic sram_clk;

  sram_clock_gate u_clock_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(scan_en),
    .gated_clk(sram_clk)
  );

  fakeram_256x64 u_macro (
    .clk(sram_clk),
    .ce_in(enable),
    .we_in(write_enable),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

  // Edge checks: the macro's clock rises in exactly the cycles in which its enable or the test
  // enable was high before the core clock's rising edge. An edge without either fails at the macro's
  // edge; an enabled cycle without an edge fails at the end of the core clock's edge.
  edge_only_when_enabled: assert property (@(posedge sram_clk) enable || scan_en)
    else $error("bin SRAM clock edge in a cycle without its enable or the test enable");

  always @(posedge clk) begin
    if (enable || scan_en) begin
      edge_when_enabled: assert final (sram_clk)
        else $error("bin SRAM enabled for a cycle without a clock edge");
    end
  end

endmodule
