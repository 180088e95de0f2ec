// Bank ingress: input buffer on the bank link, marker mask and credit return
//
// Updates from the link register wait in an eight-entry buffer until the bin
// manager files them, and the buffer falls through when it is empty, so an update
// reaches the bin address register on the edge after the link register. Markers
// never enter the buffer: each sets its port's bit in the marker mask and frees
// its credit at once. Credits go back as single pulses, and a marker's credit and
// a filed update's credit in the same cycle are queued, never merged.
module bank_ingress
  import louver_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,
  input  logic link_valid,
  input  logic link_eos,
  input  logic [2:0] link_port,
  input  logic [10:0] link_row,
  input  logic [31:0] link_value,
  input  logic step_release,
  output logic file_valid,
  output logic [10:0] file_row,
  output logic [31:0] file_value,
  input  logic file_accept,
  input  logic filing_busy,
  output logic credit,
  output logic step_ended,
  output logic step_rise,
  output logic buffer_empty
);

  localparam int DEPTH = BANK_BUFFER_ENTRIES;

  logic arrived_update;
  logic arrived_marker;

  assign arrived_update = link_valid && !link_eos;
  assign arrived_marker = link_valid && link_eos;

  // Buffer head
  logic [2:0] read_pointer;
  logic [2:0] write_pointer;
  logic [3:0] occupancy;
  logic [10:0] entry_row [DEPTH];
  logic [31:0] entry_value [DEPTH];

  assign buffer_empty = (occupancy == 4'd0);
  assign file_valid = !buffer_empty || arrived_update;
  assign file_row = buffer_empty ? link_row : entry_row[read_pointer];
  assign file_value = buffer_empty ? link_value : entry_value[read_pointer];

  logic leave;
  logic pop;
  logic push;

  assign leave = file_valid && file_accept;
  assign pop = leave && !buffer_empty;
  assign push = arrived_update && !(leave && buffer_empty);

  // Buffer pointers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pointer <= 3'd0;
      write_pointer <= 3'd0;
      occupancy <= 4'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      occupancy <= occupancy + {3'd0, push} - {3'd0, pop};
    end
  end

  // Buffer entries
  // Each entry has its own clock gate. The gate also opens during reset so that
  // the synchronous reset reaches the entry.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_load;
    logic entry_clk;
    logic [10:0] row_q;
    logic [31:0] value_q;

    assign entry_load = (push && (write_pointer == 3'(e))) || !reset_n;

    clock_gate u_gate (
      .clk(clk),
      .enable(entry_load),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!reset_n) begin
        row_q <= 11'd0;
        value_q <= 32'd0;
      end else begin
        row_q <= link_row;
        value_q <= link_value;
      end
    end

    assign entry_row[e] = row_q;
    assign entry_value[e] = value_q;
  end

  // Credit return
  logic [3:0] credits_owed;
  logic [1:0] credits_freed;
  logic credit_due;

  assign credits_freed = {1'b0, leave} + {1'b0, arrived_marker};
  assign credit_due = (credits_owed != 4'd0) || (credits_freed != 2'd0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credits_owed <= 4'd0;
      credit <= 1'b0;
    end else begin
      credits_owed <= credits_owed + {2'd0, credits_freed} - {3'd0, credit_due};
      credit <= credit_due;
    end
  end

  // Marker mask
  logic [7:0] marker_mask;
  logic [7:0] marker_bit;
  logic step_complete;

  assign marker_bit = arrived_marker ? (8'd1 << link_port) : 8'd0;
  assign step_complete = (&marker_mask) && buffer_empty && !filing_busy;
  assign step_rise = step_complete && !step_ended;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      marker_mask <= 8'd0;
      step_ended <= 1'b0;
    end else begin
      marker_mask <= (step_release ? 8'd0 : marker_mask) | marker_bit;
      step_ended <= step_complete;
    end
  end

endmodule
