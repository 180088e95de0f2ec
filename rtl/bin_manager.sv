// Bin manager: files updates into row-range bins and drains the other bin set
//
// Four bin SRAMs form two sets of two (bins 0-3 in one SRAM, bins 4-7 in the
// other). The fill set takes one write a cycle through the bin address register,
// while the drain set gives one read a cycle, bin by bin and in arrival order
// within a bin. The sets swap when the drain set is empty and a superstep has
// ended, a fill bin has reached the threshold, or a flush is requested. Filing
// stops while a bin is at the threshold and the swap cannot happen yet.
module bin_manager
  import louver_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,
  input  logic [6:0] cfg_threshold,
  input  logic cfg_flush,
  input  logic file_valid,
  input  logic [10:0] file_row,
  input  logic [31:0] file_value,
  output logic file_accept,
  output logic filing_busy,
  input  logic step_rise,
  input  logic drain_hold,
  output logic drain_valid,
  output logic [10:0] drain_row,
  output logic [31:0] drain_value,
  output logic bins_empty
);

  localparam int BINS = 8;

  logic fill_set;
  logic [6:0] fill_count [BINS];
  logic [6:0] drain_count [BINS];
  logic [7:0] drain_pending;
  logic [5:0] drain_index;
  logic step_pending;

  // Fill set status
  logic [7:0] bin_full;
  logic [7:0] bin_used;

  for (genvar b = 0; b < BINS; b++) begin : g_status
    assign bin_full[b] = (fill_count[b] >= cfg_threshold);
    assign bin_used[b] = (fill_count[b] != 7'd0);
  end

  // Set swap
  logic drain_idle;
  logic take_step;
  logic swap;

  assign drain_idle = (drain_pending == 8'd0) && !drain_hold;
  assign take_step = drain_idle && step_pending;
  assign swap = drain_idle && (|bin_used) && (step_pending || (|bin_full) || cfg_flush);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_set <= 1'b0;
      step_pending <= 1'b0;
    end else begin
      fill_set <= fill_set ^ swap;
      step_pending <= step_rise || (step_pending && !take_step);
    end
  end

  // Filing
  // An update filed in the swap cycle already goes to the new fill set.
  logic file;
  logic [2:0] file_bin;
  logic [5:0] file_slot;

  assign file_accept = !(|bin_full) || swap;
  assign file = file_valid && file_accept;
  assign file_bin = file_row[10:8];
  assign file_slot = swap ? 6'd0 : fill_count[file_bin][5:0];

  // Bin address register
  logic [1:0] filed_sram;
  logic [7:0] filed_address;
  logic [10:0] filed_row;
  logic [31:0] filed_value;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      filing_busy <= 1'b0;
      filed_sram <= 2'd0;
      filed_address <= 8'd0;
      filed_row <= 11'd0;
      filed_value <= 32'd0;
    end else begin
      filing_busy <= file;
      if (file) begin
        filed_sram <= {fill_set ^ swap, file_bin[2]};
        filed_address <= {file_bin[1:0], file_slot};
        filed_row <= file_row;
        filed_value <= file_value;
      end
    end
  end

  // Bin counts
  for (genvar b = 0; b < BINS; b++) begin : g_count
    logic filed_here;

    assign filed_here = file && (file_bin == 3'(b));

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        fill_count[b] <= 7'd0;
        drain_count[b] <= 7'd0;
      end else begin
        fill_count[b] <= (swap ? 7'd0 : fill_count[b]) + {6'd0, filed_here};
        if (swap) begin
          drain_count[b] <= fill_count[b];
        end
      end
    end
  end

  // Drain order
  logic [2:0] current_bin;
  logic issue;
  logic last_entry;

  always_comb begin
    current_bin = 3'd0;
    for (int b = BINS - 1; b >= 0; b--) begin
      if (drain_pending[b]) begin
        current_bin = 3'(b);
      end
    end
  end

  assign issue = (drain_pending != 8'd0) && !drain_hold;
  assign last_entry = (({1'b0, drain_index} + 7'd1) == drain_count[current_bin]);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drain_pending <= 8'd0;
      drain_index <= 6'd0;
    end else if (swap) begin
      drain_pending <= bin_used;
    end else if (issue) begin
      drain_index <= last_entry ? 6'd0 : drain_index + 6'd1;
      if (last_entry) begin
        drain_pending[current_bin] <= 1'b0;
      end
    end
  end

  // Read in flight
  // While the apply pipeline holds, no read is issued, so the SRAM output keeps
  // the entry read last until the pipeline takes it.
  logic [1:0] read_sram;
  logic [7:0] read_address;
  logic [1:0] read_source;

  assign read_sram = {!fill_set, current_bin[2]};
  assign read_address = {current_bin[1:0], drain_index};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drain_valid <= 1'b0;
      read_source <= 2'd0;
    end else if (!drain_hold) begin
      drain_valid <= issue;
      read_source <= read_sram;
    end
  end

  // Bin SRAMs, index {set, upper bins}
  logic [63:0] read_data [4];
  logic [63:0] filed_entry;

  assign filed_entry = {21'd0, filed_row, filed_value};

  for (genvar k = 0; k < 4; k++) begin : g_sram
    logic write_here;
    logic read_here;

    assign write_here = filing_busy && (filed_sram == 2'(k));
    assign read_here = issue && (read_sram == 2'(k));

    bin_sram u_sram (
      .clk(clk),
      .scan_en(scan_en),
      .enable(write_here || read_here),
      .write_enable(write_here),
      .address(write_here ? filed_address : read_address),
      .write_data(filed_entry),
      .read_data(read_data[k])
    );
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] drain_entry;
  /* verilator lint_on UNUSEDSIGNAL */

  assign drain_entry = read_data[read_source];
  assign drain_row = drain_entry[42:32];
  assign drain_value = drain_entry[31:0];

  assign bins_empty = !(|bin_used) && (drain_pending == 8'd0) && !filing_busy && !drain_valid;

endmodule
