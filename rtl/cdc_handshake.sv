// Four-phase register request between the fabric and core domains
//
// The fabric side loads the address, direction and write data into held
// registers and raises the request on the same edge. The core side takes the
// request once its synchronized copy is high, samples the read value into its
// own held register and raises the acknowledge on the same edge, so each side
// reads the other's held registers only while the synchronized line says they
// are stable. Both sides re-arm after their own reset only once they have seen
// the other side's line low, so a request or acknowledge from before a reset is
// never taken as a new one.
module cdc_handshake #(
  parameter int QUIET_CYCLES = 8,
  parameter int SETTLE_CYCLES = 16
) (
  // Fabric side
  input  logic fabric_clk,
  input  logic fabric_rst_n,
  input  logic launch,
  input  logic [7:0] launch_address,
  input  logic launch_write,
  input  logic [31:0] launch_write_data,
  input  logic abandon,
  output logic answered,
  output logic idle,
  output logic armed,
  output logic core_ready,
  output logic [31:0] answer_data,

  // Core side
  input  logic core_clk,
  input  logic core_rst_n,
  output logic core_request,
  output logic [7:0] core_address,
  output logic core_write,
  output logic [31:0] core_write_data,
  input  logic [31:0] core_read_data
);

  localparam int QUIET_BITS = $clog2(QUIET_CYCLES + 1);
  localparam int SETTLE_BITS = $clog2(SETTLE_CYCLES + 1);

  logic request_line;
  logic acknowledge_line;
  logic core_armed;
  logic fabric_acknowledge;
  logic core_request_seen;
  logic [31:0] read_hold;

  // Fabric held registers
  // No reset: they change only when a request is launched, so a reset of either
  // side never lets the core sample a mix of old and new fields.
  logic [7:0] held_address;
  logic held_write;
  logic [31:0] held_write_data;

  always_ff @(posedge fabric_clk) begin
    if (launch) begin
      held_address <= launch_address;
      held_write <= launch_write;
      held_write_data <= launch_write_data;
    end
  end

  // Fabric request
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      request_line <= 1'b0;
    end else if (launch) begin
      request_line <= 1'b1;
    end else if (fabric_acknowledge || abandon) begin
      request_line <= 1'b0;
    end
  end

  sync_2ff u_sync_acknowledge (
    .clk(fabric_clk),
    .d(acknowledge_line),
    .q(fabric_acknowledge)
  );

  sync_2ff u_sync_core_ready (
    .clk(fabric_clk),
    .d(core_armed),
    .q(core_ready)
  );

  // Fabric re-arm
  // After a fabric reset the core may still take the request that the reset
  // dropped, and its acknowledge needs up to about five fabric cycles to show
  // here. We wait for the acknowledge to stay low for QUIET_CYCLES before the
  // first new request.
  logic [QUIET_BITS-1:0] quiet;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      quiet <= '0;
      armed <= 1'b0;
    end else begin
      if (fabric_acknowledge) begin
        quiet <= '0;
      end else if (quiet != QUIET_BITS'(QUIET_CYCLES)) begin
        quiet <= quiet + 1'b1;
      end
      armed <= armed || (quiet == QUIET_BITS'(QUIET_CYCLES));
    end
  end

  assign answered = request_line && fabric_acknowledge;
  assign idle = armed && !request_line && !fabric_acknowledge;
  assign answer_data = read_hold;

  // Core side
  sync_2ff u_sync_request (
    .clk(core_clk),
    .d(request_line),
    .q(core_request_seen)
  );

  assign core_request = core_request_seen && core_armed && !acknowledge_line;
  assign core_address = held_address;
  assign core_write = held_write;
  assign core_write_data = held_write_data;

  // Core re-arm
  // A short core reset can end before the slave's synchronizer shows it, so the
  // slave may still launch a request that it will then abandon with ERROR. We
  // keep core_armed low for SETTLE_CYCLES after the reset, long enough for the
  // slave to see it (three fabric edges), drop the request (one more) and for
  // that drop to reach us (three core edges), and re-arm only on a request line
  // seen low after that.
  logic [SETTLE_BITS-1:0] settle;
  logic settled;

  assign settled = (settle == SETTLE_BITS'(SETTLE_CYCLES));

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      settle <= '0;
    end else if (!settled) begin
      settle <= settle + 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_armed <= 1'b0;
      acknowledge_line <= 1'b0;
    end else begin
      core_armed <= core_armed || (settled && !core_request_seen);
      if (core_request) begin
        acknowledge_line <= 1'b1;
      end else if (!core_request_seen) begin
        acknowledge_line <= 1'b0;
      end
    end
  end

  // No reset, for the same reason as the fabric held registers
  always_ff @(posedge core_clk) begin
    if (core_request) begin
      read_hold <= core_read_data;
    end
  end

endmodule
