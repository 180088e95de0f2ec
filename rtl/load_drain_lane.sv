// Load and drain lane: one 32-bit destination row per request
module load_drain_lane (
  input  logic clk,
  input  logic reset_n,
  input  logic request_valid,
  input  logic request_write,
  input  logic [10:0] request_row,
  input  logic [31:0] request_wdata,
  output logic dest_read,
  output logic dest_write,
  output logic [10:0] dest_row,
  output logic [31:0] dest_wdata,
  input  logic [7:0][63:0] dest_read_data,
  output logic lane_rvalid,
  output logic [31:0] lane_rdata
);

  assign dest_read = request_valid && !request_write;
  assign dest_write = request_valid && request_write;
  assign dest_row = request_row;
  assign dest_wdata = request_wdata;

  // Read in flight
  logic read_valid;
  logic [2:0] read_sram;
  logic read_half;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
      read_sram <= 3'd0;
      read_half <= 1'b0;
    end else begin
      read_valid <= dest_read;
      read_sram <= request_row[10:8];
      read_half <= request_row[0];
    end
  end

  // Output register
  logic [63:0] read_word;

  assign read_word = dest_read_data[read_sram];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_rvalid <= 1'b0;
      lane_rdata <= 32'd0;
    end else begin
      lane_rvalid <= read_valid;
      if (read_valid) begin
        lane_rdata <= read_half ? read_word[63:32] : read_word[31:0];
      end
    end
  end

endmodule
