// Spine retiming registers between the switches, the load port and the banks
//
// Every signal to or from a bank column passes through registers placed along
// the spine. The bank links and the bank controls take one register, the returns
// from the banks one more, and the load and drain lanes LANE_STAGES in each
// direction, the same for every bank so that drain data from all lanes arrive in
// the same cycle.
module spine_pipe
  import louver_pkg::*;
#(
  parameter int NUM_BANKS = 8,
  parameter int LANE_STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,

  // Bank links
  input  logic [NUM_BANKS-1:0] link_valid,
  input  spine_flit_t [NUM_BANKS-1:0] link_flit,
  output logic [NUM_BANKS-1:0] link_credit,
  output logic [NUM_BANKS-1:0] upd_valid,
  output logic [NUM_BANKS-1:0] upd_eos,
  output logic [NUM_BANKS-1:0][2:0] upd_port,
  output logic [NUM_BANKS-1:0][10:0] upd_row,
  output logic [NUM_BANKS-1:0][31:0] upd_value,
  input  logic [NUM_BANKS-1:0] upd_credit,

  // Bank controls and status
  input  logic [2:0] op,
  input  logic [6:0] threshold,
  input  logic flush,
  input  logic step_release,
  output logic [NUM_BANKS-1:0][2:0] bank_op,
  output logic [NUM_BANKS-1:0][6:0] bank_threshold,
  output logic [NUM_BANKS-1:0] bank_flush,
  output logic [NUM_BANKS-1:0] bank_step_release,
  input  logic [NUM_BANKS-1:0] bank_step_ended,
  input  logic [NUM_BANKS-1:0] bank_empty,
  output logic [NUM_BANKS-1:0] step_ended,
  output logic [NUM_BANKS-1:0] empty,

  // Load and drain lanes
  input  logic lane_valid,
  input  logic lane_write,
  input  logic [10:0] lane_row,
  input  logic [NUM_BANKS-1:0][31:0] lane_wdata,
  output logic [NUM_BANKS-1:0] bank_lane_valid,
  output logic [NUM_BANKS-1:0] bank_lane_write,
  output logic [NUM_BANKS-1:0][10:0] bank_lane_row,
  output logic [NUM_BANKS-1:0][31:0] bank_lane_wdata,
  input  logic [NUM_BANKS-1:0] bank_lane_rvalid,
  input  logic [NUM_BANKS-1:0][31:0] bank_lane_rdata,
  output logic lane_rvalid,
  output logic [NUM_BANKS-1:0][31:0] lane_rdata
);

  // Bank links
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_valid <= '0;
      link_credit <= '0;
    end else begin
      upd_valid <= link_valid;
      link_credit <= upd_credit;
    end
  end

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_link
    always_ff @(posedge clk) begin
      upd_eos[b] <= link_flit[b].eos;
      upd_port[b] <= link_flit[b].port;
      upd_row[b] <= link_flit[b].row;
      upd_value[b] <= link_flit[b].value;
    end
  end

  // Bank controls and status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_flush <= '0;
      bank_step_release <= '0;
      step_ended <= '0;
      empty <= '0;
    end else begin
      bank_flush <= {NUM_BANKS{flush}};
      bank_step_release <= {NUM_BANKS{step_release}};
      step_ended <= bank_step_ended;
      empty <= bank_empty;
    end
  end

  // Operation and threshold follow the registers, whose reset values they copy
  // while the reset is held.
  always_ff @(posedge clk) begin
    bank_op <= {NUM_BANKS{op}};
    bank_threshold <= {NUM_BANKS{threshold}};
  end

  // Lanes toward the banks
  logic [NUM_BANKS-1:0] out_valid [LANE_STAGES];
  logic [NUM_BANKS-1:0] out_write [LANE_STAGES];
  logic [NUM_BANKS-1:0][10:0] out_row [LANE_STAGES];
  logic [NUM_BANKS-1:0][31:0] out_wdata [LANE_STAGES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid[0] <= '0;
    end else begin
      out_valid[0] <= {NUM_BANKS{lane_valid}};
    end
  end

  always_ff @(posedge clk) begin
    out_write[0] <= {NUM_BANKS{lane_write}};
    out_row[0] <= {NUM_BANKS{lane_row}};
    out_wdata[0] <= lane_wdata;
  end

  for (genvar s = 1; s < LANE_STAGES; s++) begin : g_out_stage
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_valid[s] <= '0;
      end else begin
        out_valid[s] <= out_valid[s-1];
      end
    end

    always_ff @(posedge clk) begin
      out_write[s] <= out_write[s-1];
      out_row[s] <= out_row[s-1];
      out_wdata[s] <= out_wdata[s-1];
    end
  end

  assign bank_lane_valid = out_valid[LANE_STAGES-1];
  assign bank_lane_write = out_write[LANE_STAGES-1];
  assign bank_lane_row = out_row[LANE_STAGES-1];
  assign bank_lane_wdata = out_wdata[LANE_STAGES-1];

  // Lanes from the banks
  // Every bank answers a read after the same number of cycles, so bank 0's valid
  // stands for all lanes.
  logic back_valid [LANE_STAGES];
  logic [NUM_BANKS-1:0][31:0] back_rdata [LANE_STAGES];
  logic [NUM_BANKS-1:1] rvalid_unused;

  assign rvalid_unused = bank_lane_rvalid[NUM_BANKS-1:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      back_valid[0] <= 1'b0;
    end else begin
      back_valid[0] <= bank_lane_rvalid[0];
    end
  end

  always_ff @(posedge clk) begin
    back_rdata[0] <= bank_lane_rdata;
  end

  for (genvar s = 1; s < LANE_STAGES; s++) begin : g_back_stage
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        back_valid[s] <= 1'b0;
      end else begin
        back_valid[s] <= back_valid[s-1];
      end
    end

    always_ff @(posedge clk) begin
      back_rdata[s] <= back_rdata[s-1];
    end
  end

  assign lane_rvalid = back_valid[LANE_STAGES-1];
  assign lane_rdata = back_rdata[LANE_STAGES-1];

endmodule
