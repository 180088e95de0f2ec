// Bank partition: bank link, bins, apply pipeline and load and drain lane
//
// Every input is registered at the partition pin and every output comes from a
// register. The incoming reset is registered once and resets all other logic
// synchronously. The only path from a pin to a pin is the reset forcing
// upd_credit low, so no credit leaves while the bank is held in reset.
module louver_bank
  import louver_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic upd_valid,
  input  logic upd_eos,
  input  logic [2:0] upd_port,
  input  logic [10:0] upd_row,
  input  logic [31:0] upd_value,
  output logic upd_credit,
  input  logic [2:0] cfg_op,
  input  logic [6:0] cfg_threshold,
  input  logic cfg_flush,
  output logic step_ended,
  input  logic step_release,
  output logic bank_empty,
  input  logic lane_valid,
  input  logic lane_write,
  input  logic [10:0] lane_row,
  input  logic [31:0] lane_wdata,
  output logic lane_rvalid,
  output logic [31:0] lane_rdata,
  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0] scan_out
);

  // Reset register
  logic reset_n;

  always_ff @(posedge core_clk) begin
    reset_n <= core_rst_n;
  end

  // Pin registers
  logic link_valid;
  logic link_eos;
  logic [2:0] link_port;
  logic [10:0] link_row;
  logic [31:0] link_value;
  logic [2:0] op;
  logic [6:0] threshold;
  logic flush;
  logic release_step;
  logic request_valid;
  logic request_write;
  logic [10:0] request_row;
  logic [31:0] request_wdata;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      link_valid <= 1'b0;
      link_eos <= 1'b0;
      link_port <= 3'd0;
      link_row <= 11'd0;
      link_value <= 32'd0;
      op <= OP_INT_ADD;
      threshold <= 7'(BIN_ENTRIES);
      flush <= 1'b0;
      release_step <= 1'b0;
      request_valid <= 1'b0;
      request_write <= 1'b0;
      request_row <= 11'd0;
      request_wdata <= 32'd0;
    end else begin
      link_valid <= upd_valid;
      link_eos <= upd_eos;
      link_port <= upd_port;
      link_row <= upd_row;
      link_value <= upd_value;
      op <= cfg_op;
      threshold <= cfg_threshold;
      flush <= cfg_flush;
      release_step <= step_release;
      request_valid <= lane_valid;
      request_write <= lane_write;
      request_row <= lane_row;
      request_wdata <= lane_wdata;
    end
  end

  // Ingress
  logic file_valid;
  logic [10:0] file_row;
  logic [31:0] file_value;
  logic file_accept;
  logic filing_busy;
  logic credit;
  logic step_rise;
  logic buffer_empty;

  bank_ingress u_ingress (
    .clk(core_clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .link_valid(link_valid),
    .link_eos(link_eos),
    .link_port(link_port),
    .link_row(link_row),
    .link_value(link_value),
    .step_release(release_step),
    .file_valid(file_valid),
    .file_row(file_row),
    .file_value(file_value),
    .file_accept(file_accept),
    .filing_busy(filing_busy),
    .credit(credit),
    .step_ended(step_ended),
    .step_rise(step_rise),
    .buffer_empty(buffer_empty)
  );

  // Bins
  logic drain_hold;
  logic drain_valid;
  logic [10:0] drain_row;
  logic [31:0] drain_value;
  logic bins_empty;

  bin_manager u_bins (
    .clk(core_clk),
    .reset_n(reset_n),
    .cfg_threshold(threshold),
    .cfg_flush(flush),
    .file_valid(file_valid),
    .file_row(file_row),
    .file_value(file_value),
    .file_accept(file_accept),
    .filing_busy(filing_busy),
    .step_rise(step_rise),
    .drain_hold(drain_hold),
    .drain_valid(drain_valid),
    .drain_row(drain_row),
    .drain_value(drain_value),
    .bins_empty(bins_empty)
  );

  // Apply pipeline
  logic dest_read;
  logic dest_write;
  logic [10:0] dest_row;
  logic [31:0] dest_wdata;
  logic [7:0][63:0] dest_read_data;
  logic pipeline_empty;

  apply_pipeline u_apply (
    .clk(core_clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .cfg_op(op),
    .drain_valid(drain_valid),
    .drain_row(drain_row),
    .drain_value(drain_value),
    .drain_hold(drain_hold),
    .lane_read(dest_read),
    .lane_write(dest_write),
    .lane_row(dest_row),
    .lane_wdata(dest_wdata),
    .dest_read_data(dest_read_data),
    .pipeline_empty(pipeline_empty)
  );

  // Load and drain lane
  load_drain_lane u_lane (
    .clk(core_clk),
    .reset_n(reset_n),
    .request_valid(request_valid),
    .request_write(request_write),
    .request_row(request_row),
    .request_wdata(request_wdata),
    .dest_read(dest_read),
    .dest_write(dest_write),
    .dest_row(dest_row),
    .dest_wdata(dest_wdata),
    .dest_read_data(dest_read_data),
    .lane_rvalid(lane_rvalid),
    .lane_rdata(lane_rdata)
  );

  // Bank empty
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      bank_empty <= 1'b0;
    end else begin
      bank_empty <= !(link_valid && !link_eos) && buffer_empty && bins_empty && pipeline_empty;
    end
  end

  // Credit output
  // The credit register is forced low by the incoming reset itself, without
  // waiting for the registered copy, so no credit leaves during reset.
  assign upd_credit = credit && core_rst_n;

  // Scan chains are stitched after synthesis
  assign scan_out = 4'd0;

endmodule
