// Ingress port: pin register, credit buffer, row check and superstep hold
//
// Each flit is registered at the pins, decoded into bank and local row, and sent
// to its stage-1 switch queue. When the buffer is empty and the flit can go, it
// bypasses the buffer, so the buffer costs no edge. After its marker leaves, the
// port holds later flits in the buffer until step_release. Every flit that leaves,
// sent or dropped, frees one entry, and the freed entries go back to the tile as
// single-cycle credit pulses.
module ingress_port
  import louver_pkg::*;
#(
  parameter int NUM_BANKS = 8,
  parameter logic [2:0] PORT = 3'd0,
  parameter logic [1:0] NEXT_MASK = 2'b11
) (
  input  logic clk,
  input  logic rst_n,
  input  logic port_enable,
  input  logic pin_valid,
  input  logic pin_eos,
  input  logic [63:0] pin_data,
  output logic pin_credit,
  input  logic read_enable,
  input  logic step_release,
  output logic drop,
  output logic link_valid,
  output spine_flit_t link_flit,
  input  logic [1:0] link_credit
);

  localparam int DEPTH = PORT_CREDITS;
  localparam logic [31:0] ROW_LIMIT = 32'(NUM_BANKS * ROWS_PER_BANK);
  localparam logic [13:0] BANK_DIVISOR = 14'(NUM_BANKS);

  typedef struct packed {
    logic eos;
    logic out_of_range;
    logic [2:0] bank;
    logic [10:0] row;
    logic [31:0] value;
  } entry_t;

  // Pin register
  logic arrived_valid;
  logic arrived_eos;
  logic [63:0] arrived_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrived_valid <= 1'b0;
    end else begin
      arrived_valid <= pin_valid;
    end
  end

  always_ff @(posedge clk) begin
    arrived_eos <= pin_eos;
    arrived_data <= pin_data;
  end

  // Row decode
  logic [31:0] arrived_row;
  entry_t arrived;

  assign arrived_row = arrived_data[63:32];

  always_comb begin
    arrived.eos = arrived_eos;
    arrived.out_of_range = !arrived_eos && (arrived_row >= ROW_LIMIT);
    arrived.bank = 3'(arrived_row[13:0] % BANK_DIVISOR);
    arrived.row = 11'(arrived_row[13:0] / BANK_DIVISOR);
    arrived.value = arrived_data[31:0];
  end

  // Credit buffer
  entry_t buffer [DEPTH];
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [3:0] fill;
  logic buffer_empty;
  entry_t head;
  logic head_valid;

  assign buffer_empty = (fill == 4'd0);
  assign head = buffer_empty ? arrived : buffer[read_pointer];
  assign head_valid = !buffer_empty || arrived_valid;

  // Stage-1 queue credits
  logic [1:0] queue_credits [2];
  logic [1:0] queue_room;
  logic marker_room;

  for (genvar q = 0; q < 2; q++) begin : g_room
    assign queue_room[q] = (queue_credits[q] != 2'd0) || link_credit[q];
  end

  assign marker_room = (queue_room[0] || !NEXT_MASK[0]) && (queue_room[1] || !NEXT_MASK[1]);

  // Leave decision
  logic held;
  logic leave;
  logic send;
  logic [1:0] queue_used;

  always_comb begin
    leave = 1'b0;
    if (head_valid && read_enable && !held) begin
      if (head.out_of_range) begin
        leave = 1'b1;
      end else if (head.eos) begin
        leave = marker_room;
      end else begin
        leave = queue_room[head.bank[2]];
      end
    end
  end

  assign send = leave && !head.out_of_range;

  always_comb begin
    queue_used = 2'b00;
    if (send) begin
      if (head.eos) begin
        queue_used = NEXT_MASK;
      end else begin
        queue_used[head.bank[2]] = 1'b1;
      end
    end
  end

  assign link_valid = send;
  assign link_flit.eos = head.eos;
  assign link_flit.port = PORT;
  assign link_flit.bank = head.bank;
  assign link_flit.row = head.row;
  assign link_flit.value = head.value;

  // Buffer pointers
  logic push;
  logic pop;

  assign pop = leave && !buffer_empty;
  assign push = arrived_valid && !(buffer_empty && leave);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      fill <= 4'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      fill <= fill + {3'd0, push} - {3'd0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      buffer[write_pointer] <= arrived;
    end
  end

  // Queue credit counters
  for (genvar q = 0; q < 2; q++) begin : g_credit
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_credits[q] <= 2'd2;
      end else begin
        queue_credits[q] <= queue_credits[q] + {1'b0, link_credit[q]} - {1'b0, queue_used[q]};
      end
    end
  end

  // Superstep hold
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else begin
      held <= (held && !step_release) || (send && head.eos);
    end
  end

  // Drop pulse
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop <= 1'b0;
    end else begin
      drop <= leave && head.out_of_range;
    end
  end

  // Tile credits
  // The count starts at the full buffer size, so a reset hands the tile all of
  // its credits, one a cycle, through the same path as freed entries.
  logic [3:0] credits_owed;
  logic credit_pulse;
  logic credit_reg;

  assign credit_pulse = (credits_owed != 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_owed <= 4'(DEPTH);
      credit_reg <= 1'b0;
    end else begin
      credits_owed <= credits_owed - {3'd0, credit_pulse} + {3'd0, leave};
      credit_reg <= credit_pulse;
    end
  end

  assign pin_credit = credit_reg && port_enable;

  // The spine reset still holds credit_reg low when port_enable rises, so the release never
  // reaches the pin. The constraints leave that clocked path out on the strength of this check.
  assert property (@(posedge clk) !port_enable |=> !port_enable || !credit_reg);

endmodule
