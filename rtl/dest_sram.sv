// Destination SRAM wrapper, 128 words of 64 bits, one read and one write port
// Each of the macro's clocks is gated with its port's enable, and held running by the test enable,
// so a port sees a clock edge only in the cycles in which it reads or writes (partition
// revision B).
module dest_sram (
  input  logic clk,
  input  logic scan_en,
  input  logic read_enable,
  input  logic [6:0] read_address,
  output logic [63:0] read_data,
  input  logic write_enable,
  input  logic [6:0] write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  logic read_clk;
  logic write_clk;

  sram_clock_gate u_read_clock_gate (
    .clk(clk),
    .enable(read_enable),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  sram_clock_gate u_write_clock_gate (
    .clk(clk),
    .enable(write_enable),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk(read_clk),
    .ren_in(read_enable),
    .raddr_in(read_address),
    .rdata_out(read_data),
    .wclk(write_clk),
    .wen_in(write_enable),
    .waddr_in(write_address),
    .wdata_in(write_data),
    .wmask_in(write_mask)
  );

  // Edge checks: each port's clock rises in exactly the cycles in which its enable or the test
  // enable was high before the core clock's rising edge. An edge without either fails at the port's
  // edge; an enabled cycle without an edge fails at the end of the core clock's edge.
  read_edge_only_when_enabled: assert property (@(posedge read_clk) read_enable || scan_en)
    else $error("destination SRAM read clock edge in a cycle without its enable or the test enable");
  write_edge_only_when_enabled: assert property (@(posedge write_clk) write_enable || scan_en)
    else $error("destination SRAM write clock edge in a cycle without its enable or the test enable");

  always @(posedge clk) begin
    if (read_enable || scan_en) begin
      read_edge_when_enabled: assert final (read_clk)
        else $error("destination SRAM enabled to read for a cycle without a read clock edge");
    end
    if (write_enable || scan_en) begin
      write_edge_when_enabled: assert final (write_clk)
        else $error("destination SRAM enabled to write for a cycle without a write clock edge");
    end
  end

endmodule
