// AHB-Lite slave that forwards each transfer to the core-domain registers
//
// An accepted NONSEQ or SEQ transfer is checked, then waits (ahb_hreadyout low)
// until the handshake is idle, launches one request to the core and waits for
// its answer. A bad address or size, a core domain in reset and a handshake not
// yet re-armed after a reset all end with the two-cycle ERROR response instead.
// An address phase taken while the slave's own logic is still held in reset
// gets the ERROR response at once, from two flops that need no reset.
module ahb_slave (
  input  logic clk,
  input  logic rst_n,

  // AHB-Lite
  input  logic ahb_hsel,
  input  logic [31:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [2:0] ahb_hburst,
  input  logic [3:0] ahb_hprot,
  input  logic ahb_hmastlock,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic ahb_hresp,

  // Handshake
  output logic launch,
  output logic [7:0] launch_address,
  output logic launch_write,
  output logic [31:0] launch_write_data,
  output logic abandon,
  input  logic answered,
  input  logic idle,
  input  logic armed,
  input  logic core_ready,
  input  logic [31:0] answer_data
);

  typedef enum logic [2:0] {
    ST_IDLE,
    ST_WAIT,
    ST_REQUEST,
    ST_ERROR_FIRST,
    ST_ERROR_SECOND
  } slave_state_t;

  slave_state_t state;
  logic [7:0] address;
  logic write;
  logic address_phase;
  logic transfer_ok;
  logic reset_error_first;
  logic reset_error_second;
  logic [23:0] address_unused;
  logic [8:0] attributes_unused;

  // Only bits 7:0 are decoded, and burst, protection and lock are ignored.
  assign address_unused = ahb_haddr[31:8];
  assign attributes_unused = {ahb_hburst, ahb_hprot, ahb_hmastlock, ahb_htrans[0]};

  assign address_phase = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign transfer_ok = (ahb_haddr[1:0] == 2'b00) && (ahb_haddr[7:2] <= 6'd8) && (ahb_hsize == 3'd2) && core_ready && armed;

  // Transfer state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= ST_IDLE;
    end else begin
      case (state)
        ST_IDLE, ST_ERROR_SECOND: begin
          if (address_phase) begin
            state <= transfer_ok ? ST_WAIT : ST_ERROR_FIRST;
          end else begin
            state <= ST_IDLE;
          end
        end
        ST_WAIT: begin
          if (!core_ready) begin
            state <= ST_ERROR_FIRST;
          end else if (idle) begin
            state <= ST_REQUEST;
          end
        end
        ST_REQUEST: begin
          if (answered) begin
            state <= ST_IDLE;
          end else if (!core_ready) begin
            state <= ST_ERROR_FIRST;
          end
        end
        default: begin
          state <= ST_ERROR_SECOND;
        end
      endcase
    end
  end

  // Address phase fields
  always_ff @(posedge clk) begin
    if (address_phase && (state == ST_IDLE || state == ST_ERROR_SECOND)) begin
      address <= ahb_haddr[7:0];
      write <= ahb_hwrite;
    end
  end

  // Handshake requests
  // Write data is taken at launch, in the data phase, where the master holds it.
  assign launch = (state == ST_WAIT) && core_ready && idle;
  assign launch_address = address;
  assign launch_write = write;
  assign launch_write_data = ahb_hwdata;
  assign abandon = (state == ST_REQUEST) && !answered && !core_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahb_hrdata <= 32'd0;
    end else if ((state == ST_REQUEST) && answered && !write) begin
      ahb_hrdata <= answer_data;
    end
  end

  // Response
  assign ahb_hreadyout = ((state == ST_IDLE) || (state == ST_ERROR_SECOND)) && !reset_error_first;
  assign ahb_hresp = (state == ST_ERROR_FIRST) || (state == ST_ERROR_SECOND) || reset_error_first || reset_error_second;

  // Address phases during the slave's reset
  // These flops sample only the bus and the synchronized reset, never the raw
  // fabric_rst_n, so an asynchronous release can't leave them metastable. While
  // the slave is held in reset the state register stays idle, and with the bus
  // stalled by the first cycle no new address phase is taken before the second.
  always_ff @(posedge clk) begin
    reset_error_first <= address_phase && !rst_n;
    reset_error_second <= reset_error_first;
  end

endmodule
