// Configuration and status registers, operating state and superstep barrier
//
// Register accesses arrive from the handshake one at a time as a request pulse
// with a held address, and the read value is sampled on the same edge. The state
// machine moves between IDLE, LOAD, APPLY and DRAIN. Leaving APPLY stops the
// ingress buffers, waits for the butterfly and the bank links to empty, flushes
// the banks and waits for every bank to report empty. When every bank has ended
// the superstep, one release pulse goes to all banks and ports.
module cfg_regs
  import louver_pkg::*;
#(
  parameter int NUM_BANKS = 8,
  parameter int SETTLE_CYCLES = 8
) (
  input  logic clk,
  input  logic rst_n,

  // Register access
  input  logic request,
  input  logic [7:0] address,
  input  logic write,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,

  // Load and drain
  output logic [1:0] state,
  output logic transfer_start,
  output logic [10:0] ld_start,
  output logic [11:0] ld_count,
  input  logic transfer_done,
  input  logic [11:0] remaining,

  // Apply
  output logic ingress_enable,
  output logic flush,
  output logic [2:0] op,
  output logic [6:0] threshold,
  input  logic [7:0] drop,
  input  logic network_empty,
  input  logic [NUM_BANKS-1:0] bank_empty,
  input  logic [NUM_BANKS-1:0] step_ended,
  output logic step_release
);

  localparam int SETTLE_BITS = $clog2(SETTLE_CYCLES + 1);
  localparam int HOLDOFF_BITS = $clog2(STEP_HOLDOFF + 1);

  // Decoded writes
  logic write_ctrl;
  logic write_op;
  logic write_threshold;
  logic write_ld_start;
  logic write_ld_count;
  logic write_dropped;
  logic idle;
  logic [19:0] reserved_bits_unused;

  assign reserved_bits_unused = write_data[31:12];
  assign idle = (state == MODE_IDLE);
  assign write_ctrl = request && write && (address == REG_CTRL);
  assign write_op = request && write && idle && (address == REG_OP) && (write_data[2:0] <= OP_FP_MAX);
  assign write_threshold = request && write && idle && (address == REG_THRESHOLD) && (write_data[6:0] != 7'd0) && (write_data[6:0] <= 7'd64);
  assign write_ld_start = request && write && idle && (address == REG_LD_START);
  assign write_ld_count = request && write && idle && (address == REG_LD_COUNT) && (write_data[11:0] <= 12'd2048);
  assign write_dropped = request && write && (address == REG_DROPPED);

  // Settings
  logic [1:0] ctrl;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl <= MODE_IDLE;
      op <= OP_INT_ADD;
      threshold <= 7'd64;
      ld_start <= 11'd0;
      ld_count <= 12'd0;
    end else begin
      if (write_ctrl && (idle || state == MODE_APPLY)) begin
        ctrl <= write_data[1:0];
      end
      if (write_op) begin
        op <= write_data[2:0];
      end
      if (write_threshold) begin
        threshold <= write_data[6:0];
      end
      if (write_ld_start) begin
        ld_start <= write_data[10:0];
      end
      if (write_ld_count) begin
        ld_count <= write_data[11:0];
      end
    end
  end

  // Status inputs
  logic network_empty_reg;
  logic all_banks_empty;
  logic all_steps_ended;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      network_empty_reg <= 1'b0;
      all_banks_empty <= 1'b0;
      all_steps_ended <= 1'b0;
    end else begin
      network_empty_reg <= network_empty;
      all_banks_empty <= &bank_empty;
      all_steps_ended <= &step_ended;
    end
  end

  // Operating state and exit sequence
  typedef enum logic [1:0] {
    EXIT_NONE,
    EXIT_LINKS,
    EXIT_FLUSH
  } exit_t;

  exit_t exit_phase;
  logic [SETTLE_BITS-1:0] settle;
  logic exit_request;

  assign exit_request = write_ctrl && (state == MODE_APPLY) && (write_data[1:0] != MODE_APPLY) && (exit_phase == EXIT_NONE);

  // Each exit phase waits SETTLE_CYCLES first, because the empty flags it waits
  // for come through registers and still show the cycles before the change.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= MODE_IDLE;
      transfer_start <= 1'b0;
      exit_phase <= EXIT_NONE;
      settle <= '0;
      ingress_enable <= 1'b0;
      flush <= 1'b0;
    end else begin
      transfer_start <= 1'b0;
      if (settle != '0) begin
        settle <= settle - 1'b1;
      end
      case (state)
        MODE_IDLE: begin
          if (write_ctrl && (write_data[1:0] != MODE_IDLE)) begin
            state <= write_data[1:0];
            transfer_start <= (write_data[1:0] != MODE_APPLY);
            ingress_enable <= (write_data[1:0] == MODE_APPLY);
          end
        end
        MODE_LOAD, MODE_DRAIN: begin
          if (transfer_done) begin
            state <= MODE_IDLE;
          end
        end
        default: begin
          case (exit_phase)
            EXIT_NONE: begin
              if (exit_request) begin
                exit_phase <= EXIT_LINKS;
                settle <= SETTLE_BITS'(SETTLE_CYCLES);
                ingress_enable <= 1'b0;
              end
            end
            EXIT_LINKS: begin
              if ((settle == '0) && network_empty_reg) begin
                exit_phase <= EXIT_FLUSH;
                settle <= SETTLE_BITS'(SETTLE_CYCLES);
                flush <= 1'b1;
              end
            end
            default: begin
              if ((settle == '0) && all_banks_empty) begin
                exit_phase <= EXIT_NONE;
                flush <= 1'b0;
                state <= MODE_IDLE;
              end
            end
          endcase
        end
      endcase
    end
  end

  // Superstep barrier
  // Step_ended takes a round trip through the spine and the banks to fall after a
  // release, so it is ignored for STEP_HOLDOFF cycles.
  logic [HOLDOFF_BITS-1:0] holdoff;
  logic [31:0] supersteps;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_release <= 1'b0;
      holdoff <= '0;
      supersteps <= 32'd0;
    end else begin
      step_release <= all_steps_ended && (holdoff == '0) && !step_release;
      if (step_release) begin
        holdoff <= HOLDOFF_BITS'(STEP_HOLDOFF);
        supersteps <= supersteps + 32'd1;
      end else if (holdoff != '0) begin
        holdoff <= holdoff - 1'b1;
      end
    end
  end

  // Dropped updates
  logic [7:0] drop_reg;
  logic [3:0] drop_count;
  logic [31:0] dropped;
  logic [3:0] drop_pairs [4];

  for (genvar k = 0; k < 4; k++) begin : g_drop_pair
    assign drop_pairs[k] = {3'd0, drop_reg[2*k]} + {3'd0, drop_reg[2*k+1]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_reg <= 8'd0;
      drop_count <= 4'd0;
      dropped <= 32'd0;
    end else begin
      drop_reg <= drop;
      drop_count <= drop_pairs[0] + drop_pairs[1] + drop_pairs[2] + drop_pairs[3];
      // A clearing write keeps the drops counted in the same cycle.
      if (write_dropped) begin
        dropped <= {28'd0, drop_count};
      end else begin
        dropped <= dropped + {28'd0, drop_count};
      end
    end
  end

  // Read mux
  logic [31:0] status;
  localparam logic [31:0] ID_VALUE = {16'h4c53, 12'd0, 4'(NUM_BANKS)};

  assign status = {4'd0, remaining, 12'd0, network_empty_reg && all_banks_empty, exit_phase != EXIT_NONE, state};

  always_comb begin
    case (address)
      REG_CTRL: read_data = {30'd0, ctrl};
      REG_OP: read_data = {29'd0, op};
      REG_THRESHOLD: read_data = {25'd0, threshold};
      REG_LD_START: read_data = {21'd0, ld_start};
      REG_LD_COUNT: read_data = {20'd0, ld_count};
      REG_STATUS: read_data = status;
      REG_DROPPED: read_data = dropped;
      REG_SUPERSTEPS: read_data = supersteps;
      REG_ID: read_data = ID_VALUE;
      default: read_data = 32'd0;
    endcase
  end

endmodule
