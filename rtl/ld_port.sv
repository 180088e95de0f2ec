// Load and drain port at the east edge
//
// In LOAD, each beat taken on ld_in goes into an input register and out the next
// cycle as one write per bank lane, row LD_START + i. In DRAIN, a read of row
// LD_START + i goes to every bank, and the lanes that come back a fixed time later
// are collected into one beat in a buffer in front of the ld_out register. Only the
// handshake registers, the load credits and the read side of the drain buffer see
// the pins within a cycle, so they can sit at the east edge, while the counters and
// the issue logic further west see registered taken pulses.
module ld_port
  import louver_pkg::*;
#(
  parameter int NUM_BANKS = 8,
  parameter int LANE_STAGES = 2,
  parameter int READ_LATENCY = LANE_READ_LATENCY
) (
  input  logic clk,
  input  logic rst_n,
  input  logic port_enable,

  // Control
  input  logic [1:0] state,
  input  logic start,
  input  logic [10:0] ld_start,
  input  logic [11:0] ld_count,
  output logic done,
  output logic [11:0] remaining,

  // Pins
  input  logic ld_in_valid,
  output logic ld_in_ready,
  input  logic [255:0] ld_in_data,
  output logic ld_out_valid,
  input  logic ld_out_ready,
  output logic [255:0] ld_out_data,

  // Lanes
  output logic lane_valid,
  output logic lane_write,
  output logic [10:0] lane_row,
  output logic [NUM_BANKS-1:0][31:0] lane_wdata,
  input  logic lane_rvalid,
  input  logic [NUM_BANKS-1:0][31:0] lane_rdata
);

  localparam int LANE_BITS = 32 * NUM_BANKS;

  // The round trip from a read's issue to the cycle its slot can be issued
  // again is READ_LATENCY + 2 * LANE_STAGES + 5 edges, one of them the register
  // on the taken pulse, and the buffer plus the output register hold that many
  // beats, so a drain runs at one beat a cycle.
  localparam int DRAIN_DEPTH = READ_LATENCY + 2 * LANE_STAGES + 4;
  localparam int CAPACITY = DRAIN_DEPTH + 1;
  localparam int POINTER_BITS = $clog2(DRAIN_DEPTH);
  localparam int RESERVED_BITS = $clog2(CAPACITY + 1);

  // A credit is out for four cycles, from its grant to the cycle its beat
  // reaches the counters, so four credits keep a load at one beat a cycle.
  localparam int CREDITS = 4;
  localparam int CREDIT_BITS = $clog2(CREDITS + 1);

  // Transfer control
  logic load_active;
  logic drain_active;
  logic [11:0] pin_left;
  logic [11:0] issue_left;
  logic [10:0] row;
  logic in_taken_reg;
  logic out_taken_reg;
  logic issue_load;
  logic issue_read;
  logic issue;

  assign issue = issue_load || issue_read;
  assign done = (load_active && (issue_left == 12'd0)) || (drain_active && (pin_left == 12'd0));
  assign remaining = pin_left;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_active <= 1'b0;
      drain_active <= 1'b0;
    end else if (start) begin
      load_active <= (state == MODE_LOAD);
      drain_active <= (state == MODE_DRAIN);
    end else if (done) begin
      load_active <= 1'b0;
      drain_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_left <= 12'd0;
      issue_left <= 12'd0;
      row <= 11'd0;
    end else if (start) begin
      pin_left <= ld_count;
      issue_left <= ld_count;
      row <= ld_start;
    end else begin
      if (in_taken_reg || out_taken_reg) begin
        pin_left <= pin_left - 12'd1;
      end
      if (issue) begin
        issue_left <= issue_left - 12'd1;
        row <= row + 11'd1;
      end
    end
  end

  // Load credits
  logic [CREDIT_BITS-1:0] credits_outstanding;
  logic credit_next;
  logic credit_grant;

  assign credit_next = load_active && (credits_outstanding != CREDIT_BITS'(CREDITS)) && (12'(credits_outstanding) < pin_left);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_outstanding <= '0;
      credit_grant <= 1'b0;
    end else begin
      credits_outstanding <= credits_outstanding + CREDIT_BITS'(credit_next) - CREDIT_BITS'(in_taken_reg);
      credit_grant <= credit_next;
    end
  end

  // Load pins
  logic in_ready_reg;
  logic in_taken;
  logic [CREDIT_BITS-1:0] credit_count;
  logic [CREDIT_BITS-1:0] credit_count_next;
  logic [LANE_BITS-1:0] in_data;

  if (NUM_BANKS < 8) begin : g_ignored_lanes
    logic [255:LANE_BITS] ignored_lanes_unused;
    assign ignored_lanes_unused = ld_in_data[255:LANE_BITS];
  end
  assign ld_in_ready = in_ready_reg && port_enable;
  assign in_taken = ld_in_valid && ld_in_ready;
  assign issue_load = in_taken_reg;

  assign credit_count_next = credit_count + CREDIT_BITS'(credit_grant) - CREDIT_BITS'(in_taken);

  // Ready is registered, so it is only raised for a credit that is left after
  // this cycle's beat.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_count <= '0;
      in_ready_reg <= 1'b0;
      in_taken_reg <= 1'b0;
    end else begin
      credit_count <= credit_count_next;
      in_ready_reg <= (credit_count_next != '0);
      in_taken_reg <= in_taken;
    end
  end

  // The data register loads every cycle without an enable, because a beat is
  // issued from it in the cycle after it was taken and the lanes never stall.
  always_ff @(posedge clk) begin
    in_data <= ld_in_data[LANE_BITS-1:0];
  end

  // Lane requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      lane_write <= issue_load;
      lane_row <= row;
      lane_wdata <= in_data;
    end
  end

  // Drain reservations
  logic [RESERVED_BITS-1:0] reserved;

  assign issue_read = drain_active && (issue_left != 12'd0) && (reserved < RESERVED_BITS'(CAPACITY));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + RESERVED_BITS'(issue_read) - RESERVED_BITS'(out_taken_reg);
    end
  end

  // Drain buffer
  logic [LANE_BITS-1:0] drain_buffer [DRAIN_DEPTH];
  logic [POINTER_BITS-1:0] drain_write_pointer;
  logic [POINTER_BITS-1:0] drain_read_pointer;
  logic [RESERVED_BITS-1:0] drain_fill;
  logic out_valid_reg;
  logic [LANE_BITS-1:0] out_data;
  logic out_load;
  logic out_taken;

  assign out_taken = ld_out_ready && ld_out_valid;
  assign out_load = (drain_fill != '0) && (!out_valid_reg || out_taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_write_pointer <= '0;
      drain_read_pointer <= '0;
      drain_fill <= '0;
      out_valid_reg <= 1'b0;
      out_taken_reg <= 1'b0;
    end else begin
      if (lane_rvalid) begin
        drain_write_pointer <= next_pointer(drain_write_pointer);
      end
      if (out_load) begin
        drain_read_pointer <= next_pointer(drain_read_pointer);
      end
      drain_fill <= drain_fill + RESERVED_BITS'(lane_rvalid) - RESERVED_BITS'(out_load);
      out_valid_reg <= out_load || (out_valid_reg && !out_taken);
      out_taken_reg <= out_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (lane_rvalid) begin
      drain_buffer[drain_write_pointer] <= lane_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_data <= drain_buffer[drain_read_pointer];
    end
  end

  assign ld_out_valid = out_valid_reg && port_enable;

  // The spine reset still holds both handshake registers low when port_enable rises, so the
  // release never reaches the pins. The constraints leave that clocked path out on the strength
  // of this check.
  assert property (@(posedge clk) !port_enable |=> !port_enable || (!in_ready_reg && !out_valid_reg));

  if (NUM_BANKS < 8) begin : g_zero_lanes
    assign ld_out_data = {{(256 - LANE_BITS){1'b0}}, out_data};
  end else begin : g_full
    assign ld_out_data = out_data;
  end

  function automatic logic [POINTER_BITS-1:0] next_pointer(logic [POINTER_BITS-1:0] pointer);
    if (pointer == POINTER_BITS'(DRAIN_DEPTH - 1)) begin
      return '0;
    end else begin
      return pointer + 1'b1;
    end
  endfunction

endmodule
