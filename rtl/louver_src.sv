// Louver-SRC scatter-reduce controller: spine and bank partitions
module louver_src
  import louver_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic core_clk,
  input  logic fabric_clk,
  input  logic core_rst_n,
  input  logic fabric_rst_n,

  // Ingress
  input  logic [7:0] ig_valid,
  input  logic [7:0] ig_eos,
  input  logic [511:0] ig_data,
  output logic [7:0] ig_credit,

  // Load and drain
  input  logic ld_in_valid,
  output logic ld_in_ready,
  input  logic [255:0] ld_in_data,
  output logic ld_out_valid,
  input  logic ld_out_ready,
  output logic [255:0] ld_out_data,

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

  // Scan
  input  logic scan_en,
  input  logic [32:0] scan_in,
  output logic [32:0] scan_out
);

  // Resets
  // The synchronized core reset goes straight to the banks. The spine's own
  // registers reset from two more flops, which give synthesis room to build the
  // reset tree. Both resets gate the port handshakes.
  logic core_rst_sync_n;
  logic fabric_rst_sync_n;
  logic [1:0] core_rst_pipe_n;
  logic spine_rst_n;
  logic port_enable;

  reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_in_n(core_rst_n),
    .rst_out_n(core_rst_sync_n)
  );

  reset_sync u_fabric_reset_sync (
    .clk(fabric_clk),
    .rst_in_n(fabric_rst_n),
    .rst_out_n(fabric_rst_sync_n)
  );

  always_ff @(posedge core_clk) begin
    core_rst_pipe_n[0] <= core_rst_sync_n;
    core_rst_pipe_n[1] <= core_rst_pipe_n[0];
  end

  assign spine_rst_n = core_rst_pipe_n[1];

  // The spine reset asserts two edges after the synchronizer. A reset that the
  // synchronizer holds for less than two edges would otherwise open the gate
  // while the handshake registers still hold their state from before it.
  assign port_enable = core_rst_sync_n && spine_rst_n;

  // Registers on each lane between the load port and a bank, one per 150 um of
  // spine, in each direction
  localparam int LANE_STAGES = 2;

  // Control between the units
  logic ingress_enable;
  logic step_release;
  logic flush;
  logic [2:0] op;
  logic [6:0] threshold;
  logic [7:0] drop;
  logic [1:0] state;
  logic transfer_start;
  logic transfer_done;
  logic [10:0] ld_start;
  logic [11:0] ld_count;
  logic [11:0] remaining;
  logic network_empty;

  // Ingress ports
  // Port p feeds input p mod 2 of stage-1 switch p div 2.
  logic [7:0] ingress_valid;
  spine_flit_t [7:0] ingress_flit;
  logic [7:0][1:0] ingress_credit;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_ingress
    ingress_port #(
      .NUM_BANKS(NUM_BANKS),
      .PORT(3'(p)),
      .NEXT_MASK({NUM_BANKS > 4, 1'b1})
    ) u_ingress_port (
      .clk(core_clk),
      .rst_n(spine_rst_n),
      .port_enable(port_enable),
      .pin_valid(ig_valid[p]),
      .pin_eos(ig_eos[p]),
      .pin_data(ig_data[64*p+63:64*p]),
      .pin_credit(ig_credit[p]),
      .read_enable(ingress_enable),
      .step_release(step_release),
      .drop(drop[p]),
      .link_valid(ingress_valid[p]),
      .link_flit(ingress_flit[p]),
      .link_credit(ingress_credit[p])
    );
  end

  // Butterfly
  // Stage-1 switch i takes ports 2i and 2i+1 and steers by bank bit 2. Output o
  // of stage-1 switch i feeds input i mod 2 of stage-2 switch 2o + i div 2,
  // which steers by bit 1. Output o of stage-2 switch k feeds input k mod 2 of
  // stage-3 switch 2(k div 2) + o, which steers by bit 0 to bank 2j + o.
  logic [1:0] stage1_in_valid [4];
  spine_flit_t [1:0] stage1_in_flit [4];
  logic [1:0][1:0] stage1_in_credit [4];
  logic [1:0] stage1_out_valid [4];
  spine_flit_t [1:0] stage1_out_flit [4];
  logic [1:0][1:0] stage1_out_credit [4];
  logic [1:0] stage2_in_valid [4];
  spine_flit_t [1:0] stage2_in_flit [4];
  logic [1:0][1:0] stage2_in_credit [4];
  logic [1:0] stage2_out_valid [4];
  spine_flit_t [1:0] stage2_out_flit [4];
  logic [1:0][1:0] stage2_out_credit [4];
  logic [1:0] stage3_in_valid [4];
  spine_flit_t [1:0] stage3_in_flit [4];
  logic [1:0][1:0] stage3_in_credit [4];
  logic [1:0] stage3_out_valid [4];
  spine_flit_t [1:0] stage3_out_flit [4];
  logic [1:0][0:0] stage3_out_credit [4];
  logic [11:0] switch_empty;

  for (genvar i = 0; i < 4; i++) begin : g_stage1
    for (genvar n = 0; n < 2; n++) begin : g_in
      assign stage1_in_valid[i][n] = ingress_valid[2*i+n];
      assign stage1_in_flit[i][n] = ingress_flit[2*i+n];
      assign ingress_credit[2*i+n] = stage1_in_credit[i][n];
    end

    butterfly_switch #(
      .STEER_BIT(2),
      .LAST_STAGE(1'b0),
      .OUT_MASK({NUM_BANKS > 4, 1'b1}),
      .NEXT_MASK({NUM_BANKS > 6, NUM_BANKS > 4, NUM_BANKS > 2, 1'b1}),
      .OUT_CREDITS(2)
    ) u_switch (
      .clk(core_clk),
      .rst_n(spine_rst_n),
      .in_valid(stage1_in_valid[i]),
      .in_flit(stage1_in_flit[i]),
      .in_credit(stage1_in_credit[i]),
      .out_valid(stage1_out_valid[i]),
      .out_flit(stage1_out_flit[i]),
      .out_credit(stage1_out_credit[i]),
      .empty(switch_empty[i])
    );
  end

  for (genvar k = 0; k < 4; k++) begin : g_stage2
    localparam int HIGH = k / 2;

    for (genvar n = 0; n < 2; n++) begin : g_in
      assign stage2_in_valid[k][n] = stage1_out_valid[2*(k%2)+n][HIGH];
      assign stage2_in_flit[k][n] = stage1_out_flit[2*(k%2)+n][HIGH];
      assign stage1_out_credit[2*(k%2)+n][HIGH] = stage2_in_credit[k][n];
    end

    butterfly_switch #(
      .STEER_BIT(1),
      .LAST_STAGE(1'b0),
      .OUT_MASK({NUM_BANKS > 4*HIGH+2, NUM_BANKS > 4*HIGH}),
      .NEXT_MASK({NUM_BANKS > 4*HIGH+3, NUM_BANKS > 4*HIGH+2, NUM_BANKS > 4*HIGH+1, NUM_BANKS > 4*HIGH}),
      .OUT_CREDITS(2)
    ) u_switch (
      .clk(core_clk),
      .rst_n(spine_rst_n),
      .in_valid(stage2_in_valid[k]),
      .in_flit(stage2_in_flit[k]),
      .in_credit(stage2_in_credit[k]),
      .out_valid(stage2_out_valid[k]),
      .out_flit(stage2_out_flit[k]),
      .out_credit(stage2_out_credit[k]),
      .empty(switch_empty[4+k])
    );
  end

  for (genvar j = 0; j < 4; j++) begin : g_stage3
    localparam int HIGH = j / 2;

    for (genvar m = 0; m < 2; m++) begin : g_in
      assign stage3_in_valid[j][m] = stage2_out_valid[2*HIGH+m][j%2];
      assign stage3_in_flit[j][m] = stage2_out_flit[2*HIGH+m][j%2];
      assign stage2_out_credit[2*HIGH+m][j%2] = stage3_in_credit[j][m];
    end

    butterfly_switch #(
      .STEER_BIT(0),
      .LAST_STAGE(1'b1),
      .OUT_MASK({NUM_BANKS > 2*j+1, NUM_BANKS > 2*j}),
      .NEXT_MASK(4'b0101),
      .OUT_CREDITS(LINK_CREDITS)
    ) u_switch (
      .clk(core_clk),
      .rst_n(spine_rst_n),
      .in_valid(stage3_in_valid[j]),
      .in_flit(stage3_in_flit[j]),
      .in_credit(stage3_in_credit[j]),
      .out_valid(stage3_out_valid[j]),
      .out_flit(stage3_out_flit[j]),
      .out_credit(stage3_out_credit[j]),
      .empty(switch_empty[8+j])
    );
  end

  assign network_empty = &switch_empty;

  // Bank links
  logic [NUM_BANKS-1:0] link_valid;
  spine_flit_t [NUM_BANKS-1:0] link_flit;
  logic [NUM_BANKS-1:0] link_credit;

  for (genvar b = 0; b < 8; b++) begin : g_link
    if (b < NUM_BANKS) begin : g_present
      assign link_valid[b] = stage3_out_valid[b/2][b%2];
      assign link_flit[b] = stage3_out_flit[b/2][b%2];
      assign stage3_out_credit[b/2][b%2] = link_credit[b];
    end else begin : g_absent
      logic valid_unused;
      spine_flit_t flit_unused;
      assign valid_unused = stage3_out_valid[b/2][b%2];
      assign flit_unused = stage3_out_flit[b/2][b%2];
      assign stage3_out_credit[b/2][b%2] = 1'b0;
    end
  end

  // Spine registers
  logic [NUM_BANKS-1:0] upd_valid;
  logic [NUM_BANKS-1:0] upd_eos;
  logic [NUM_BANKS-1:0][2:0] upd_port;
  logic [NUM_BANKS-1:0][10:0] upd_row;
  logic [NUM_BANKS-1:0][31:0] upd_value;
  logic [NUM_BANKS-1:0] upd_credit;
  logic [NUM_BANKS-1:0][2:0] bank_op;
  logic [NUM_BANKS-1:0][6:0] bank_threshold;
  logic [NUM_BANKS-1:0] bank_flush;
  logic [NUM_BANKS-1:0] bank_step_release;
  logic [NUM_BANKS-1:0] bank_step_ended;
  logic [NUM_BANKS-1:0] bank_empty;
  logic [NUM_BANKS-1:0] step_ended;
  logic [NUM_BANKS-1:0] empty;
  logic lane_valid;
  logic lane_write;
  logic [10:0] lane_row;
  logic [NUM_BANKS-1:0][31:0] lane_wdata;
  logic [NUM_BANKS-1:0] bank_lane_valid;
  logic [NUM_BANKS-1:0] bank_lane_write;
  logic [NUM_BANKS-1:0][10:0] bank_lane_row;
  logic [NUM_BANKS-1:0][31:0] bank_lane_wdata;
  logic [NUM_BANKS-1:0] bank_lane_rvalid;
  logic [NUM_BANKS-1:0][31:0] bank_lane_rdata;
  logic lane_rvalid;
  logic [NUM_BANKS-1:0][31:0] lane_rdata;

  spine_pipe #(
    .NUM_BANKS(NUM_BANKS),
    .LANE_STAGES(LANE_STAGES)
  ) u_spine_pipe (
    .clk(core_clk),
    .rst_n(spine_rst_n),
    .link_valid(link_valid),
    .link_flit(link_flit),
    .link_credit(link_credit),
    .upd_valid(upd_valid),
    .upd_eos(upd_eos),
    .upd_port(upd_port),
    .upd_row(upd_row),
    .upd_value(upd_value),
    .upd_credit(upd_credit),
    .op(op),
    .threshold(threshold),
    .flush(flush),
    .step_release(step_release),
    .bank_op(bank_op),
    .bank_threshold(bank_threshold),
    .bank_flush(bank_flush),
    .bank_step_release(bank_step_release),
    .bank_step_ended(bank_step_ended),
    .bank_empty(bank_empty),
    .step_ended(step_ended),
    .empty(empty),
    .lane_valid(lane_valid),
    .lane_write(lane_write),
    .lane_row(lane_row),
    .lane_wdata(lane_wdata),
    .bank_lane_valid(bank_lane_valid),
    .bank_lane_write(bank_lane_write),
    .bank_lane_row(bank_lane_row),
    .bank_lane_wdata(bank_lane_wdata),
    .bank_lane_rvalid(bank_lane_rvalid),
    .bank_lane_rdata(bank_lane_rdata),
    .lane_rvalid(lane_rvalid),
    .lane_rdata(lane_rdata)
  );

  // Load and drain port
  ld_port #(
    .NUM_BANKS(NUM_BANKS),
    .LANE_STAGES(LANE_STAGES)
  ) u_ld_port (
    .clk(core_clk),
    .rst_n(spine_rst_n),
    .port_enable(port_enable),
    .state(state),
    .start(transfer_start),
    .ld_start(ld_start),
    .ld_count(ld_count),
    .done(transfer_done),
    .remaining(remaining),
    .ld_in_valid(ld_in_valid),
    .ld_in_ready(ld_in_ready),
    .ld_in_data(ld_in_data),
    .ld_out_valid(ld_out_valid),
    .ld_out_ready(ld_out_ready),
    .ld_out_data(ld_out_data),
    .lane_valid(lane_valid),
    .lane_write(lane_write),
    .lane_row(lane_row),
    .lane_wdata(lane_wdata),
    .lane_rvalid(lane_rvalid),
    .lane_rdata(lane_rdata)
  );

  // Registers
  logic core_request;
  logic [7:0] core_address;
  logic core_write;
  logic [31:0] core_write_data;
  logic [31:0] core_read_data;

  cfg_regs #(
    .NUM_BANKS(NUM_BANKS)
  ) u_cfg_regs (
    .clk(core_clk),
    .rst_n(spine_rst_n),
    .request(core_request),
    .address(core_address),
    .write(core_write),
    .write_data(core_write_data),
    .read_data(core_read_data),
    .state(state),
    .transfer_start(transfer_start),
    .ld_start(ld_start),
    .ld_count(ld_count),
    .transfer_done(transfer_done),
    .remaining(remaining),
    .ingress_enable(ingress_enable),
    .flush(flush),
    .op(op),
    .threshold(threshold),
    .drop(drop),
    .network_empty(network_empty),
    .bank_empty(empty),
    .step_ended(step_ended),
    .step_release(step_release)
  );

  // Register handshake and AHB-Lite slave
  logic launch;
  logic [7:0] launch_address;
  logic launch_write;
  logic [31:0] launch_write_data;
  logic abandon;
  logic answered;
  logic handshake_idle;
  logic handshake_armed;
  logic core_ready;
  logic [31:0] answer_data;

  cdc_handshake u_cdc_handshake (
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_sync_n),
    .launch(launch),
    .launch_address(launch_address),
    .launch_write(launch_write),
    .launch_write_data(launch_write_data),
    .abandon(abandon),
    .answered(answered),
    .idle(handshake_idle),
    .armed(handshake_armed),
    .core_ready(core_ready),
    .answer_data(answer_data),
    .core_clk(core_clk),
    .core_rst_n(spine_rst_n),
    .core_request(core_request),
    .core_address(core_address),
    .core_write(core_write),
    .core_write_data(core_write_data),
    .core_read_data(core_read_data)
  );

  ahb_slave u_ahb_slave (
    .clk(fabric_clk),
    .rst_n(fabric_rst_sync_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hmastlock(ahb_hmastlock),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .launch(launch),
    .launch_address(launch_address),
    .launch_write(launch_write),
    .launch_write_data(launch_write_data),
    .abandon(abandon),
    .answered(answered),
    .idle(handshake_idle),
    .armed(handshake_armed),
    .core_ready(core_ready),
    .answer_data(answer_data)
  );

  // Bank partitions
  // Chains are stitched after synthesis, so the scan outputs carry nothing here.
  logic [NUM_BANKS-1:0][3:0] bank_scan_out_unused;
  logic scan_fabric_unused;

  assign scan_out = '0;
  assign scan_fabric_unused = scan_in[32];

  for (genvar b = NUM_BANKS; b < 8; b++) begin : g_absent_scan
    logic [3:0] scan_in_unused;
    assign scan_in_unused = scan_in[4*b+3:4*b];
  end

  louver_bank u_bank0 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .upd_valid(upd_valid[0]),
    .upd_eos(upd_eos[0]),
    .upd_port(upd_port[0]),
    .upd_row(upd_row[0]),
    .upd_value(upd_value[0]),
    .upd_credit(upd_credit[0]),
    .cfg_op(bank_op[0]),
    .cfg_threshold(bank_threshold[0]),
    .cfg_flush(bank_flush[0]),
    .step_ended(bank_step_ended[0]),
    .step_release(bank_step_release[0]),
    .bank_empty(bank_empty[0]),
    .lane_valid(bank_lane_valid[0]),
    .lane_write(bank_lane_write[0]),
    .lane_row(bank_lane_row[0]),
    .lane_wdata(bank_lane_wdata[0]),
    .lane_rvalid(bank_lane_rvalid[0]),
    .lane_rdata(bank_lane_rdata[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(bank_scan_out_unused[0])
  );

  louver_bank u_bank1 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .upd_valid(upd_valid[1]),
    .upd_eos(upd_eos[1]),
    .upd_port(upd_port[1]),
    .upd_row(upd_row[1]),
    .upd_value(upd_value[1]),
    .upd_credit(upd_credit[1]),
    .cfg_op(bank_op[1]),
    .cfg_threshold(bank_threshold[1]),
    .cfg_flush(bank_flush[1]),
    .step_ended(bank_step_ended[1]),
    .step_release(bank_step_release[1]),
    .bank_empty(bank_empty[1]),
    .lane_valid(bank_lane_valid[1]),
    .lane_write(bank_lane_write[1]),
    .lane_row(bank_lane_row[1]),
    .lane_wdata(bank_lane_wdata[1]),
    .lane_rvalid(bank_lane_rvalid[1]),
    .lane_rdata(bank_lane_rdata[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(bank_scan_out_unused[1])
  );

  louver_bank u_bank2 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .upd_valid(upd_valid[2]),
    .upd_eos(upd_eos[2]),
    .upd_port(upd_port[2]),
    .upd_row(upd_row[2]),
    .upd_value(upd_value[2]),
    .upd_credit(upd_credit[2]),
    .cfg_op(bank_op[2]),
    .cfg_threshold(bank_threshold[2]),
    .cfg_flush(bank_flush[2]),
    .step_ended(bank_step_ended[2]),
    .step_release(bank_step_release[2]),
    .bank_empty(bank_empty[2]),
    .lane_valid(bank_lane_valid[2]),
    .lane_write(bank_lane_write[2]),
    .lane_row(bank_lane_row[2]),
    .lane_wdata(bank_lane_wdata[2]),
    .lane_rvalid(bank_lane_rvalid[2]),
    .lane_rdata(bank_lane_rdata[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(bank_scan_out_unused[2])
  );

  louver_bank u_bank3 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .upd_valid(upd_valid[3]),
    .upd_eos(upd_eos[3]),
    .upd_port(upd_port[3]),
    .upd_row(upd_row[3]),
    .upd_value(upd_value[3]),
    .upd_credit(upd_credit[3]),
    .cfg_op(bank_op[3]),
    .cfg_threshold(bank_threshold[3]),
    .cfg_flush(bank_flush[3]),
    .step_ended(bank_step_ended[3]),
    .step_release(bank_step_release[3]),
    .bank_empty(bank_empty[3]),
    .lane_valid(bank_lane_valid[3]),
    .lane_write(bank_lane_write[3]),
    .lane_row(bank_lane_row[3]),
    .lane_wdata(bank_lane_wdata[3]),
    .lane_rvalid(bank_lane_rvalid[3]),
    .lane_rdata(bank_lane_rdata[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(bank_scan_out_unused[3])
  );

  if (NUM_BANKS > 4) begin : g_bank4
    louver_bank u_bank4 (
      .core_clk(core_clk),
      .core_rst_n(core_rst_sync_n),
      .upd_valid(upd_valid[4]),
      .upd_eos(upd_eos[4]),
      .upd_port(upd_port[4]),
      .upd_row(upd_row[4]),
      .upd_value(upd_value[4]),
      .upd_credit(upd_credit[4]),
      .cfg_op(bank_op[4]),
      .cfg_threshold(bank_threshold[4]),
      .cfg_flush(bank_flush[4]),
      .step_ended(bank_step_ended[4]),
      .step_release(bank_step_release[4]),
      .bank_empty(bank_empty[4]),
      .lane_valid(bank_lane_valid[4]),
      .lane_write(bank_lane_write[4]),
      .lane_row(bank_lane_row[4]),
      .lane_wdata(bank_lane_wdata[4]),
      .lane_rvalid(bank_lane_rvalid[4]),
      .lane_rdata(bank_lane_rdata[4]),
      .scan_en(scan_en),
      .scan_in(scan_in[19:16]),
      .scan_out(bank_scan_out_unused[4])
    );
  end

  if (NUM_BANKS > 5) begin : g_bank5
    louver_bank u_bank5 (
      .core_clk(core_clk),
      .core_rst_n(core_rst_sync_n),
      .upd_valid(upd_valid[5]),
      .upd_eos(upd_eos[5]),
      .upd_port(upd_port[5]),
      .upd_row(upd_row[5]),
      .upd_value(upd_value[5]),
      .upd_credit(upd_credit[5]),
      .cfg_op(bank_op[5]),
      .cfg_threshold(bank_threshold[5]),
      .cfg_flush(bank_flush[5]),
      .step_ended(bank_step_ended[5]),
      .step_release(bank_step_release[5]),
      .bank_empty(bank_empty[5]),
      .lane_valid(bank_lane_valid[5]),
      .lane_write(bank_lane_write[5]),
      .lane_row(bank_lane_row[5]),
      .lane_wdata(bank_lane_wdata[5]),
      .lane_rvalid(bank_lane_rvalid[5]),
      .lane_rdata(bank_lane_rdata[5]),
      .scan_en(scan_en),
      .scan_in(scan_in[23:20]),
      .scan_out(bank_scan_out_unused[5])
    );
  end

  if (NUM_BANKS > 6) begin : g_bank6
    louver_bank u_bank6 (
      .core_clk(core_clk),
      .core_rst_n(core_rst_sync_n),
      .upd_valid(upd_valid[6]),
      .upd_eos(upd_eos[6]),
      .upd_port(upd_port[6]),
      .upd_row(upd_row[6]),
      .upd_value(upd_value[6]),
      .upd_credit(upd_credit[6]),
      .cfg_op(bank_op[6]),
      .cfg_threshold(bank_threshold[6]),
      .cfg_flush(bank_flush[6]),
      .step_ended(bank_step_ended[6]),
      .step_release(bank_step_release[6]),
      .bank_empty(bank_empty[6]),
      .lane_valid(bank_lane_valid[6]),
      .lane_write(bank_lane_write[6]),
      .lane_row(bank_lane_row[6]),
      .lane_wdata(bank_lane_wdata[6]),
      .lane_rvalid(bank_lane_rvalid[6]),
      .lane_rdata(bank_lane_rdata[6]),
      .scan_en(scan_en),
      .scan_in(scan_in[27:24]),
      .scan_out(bank_scan_out_unused[6])
    );
  end

  if (NUM_BANKS > 7) begin : g_bank7
    louver_bank u_bank7 (
      .core_clk(core_clk),
      .core_rst_n(core_rst_sync_n),
      .upd_valid(upd_valid[7]),
      .upd_eos(upd_eos[7]),
      .upd_port(upd_port[7]),
      .upd_row(upd_row[7]),
      .upd_value(upd_value[7]),
      .upd_credit(upd_credit[7]),
      .cfg_op(bank_op[7]),
      .cfg_threshold(bank_threshold[7]),
      .cfg_flush(bank_flush[7]),
      .step_ended(bank_step_ended[7]),
      .step_release(bank_step_release[7]),
      .bank_empty(bank_empty[7]),
      .lane_valid(bank_lane_valid[7]),
      .lane_write(bank_lane_write[7]),
      .lane_row(bank_lane_row[7]),
      .lane_wdata(bank_lane_wdata[7]),
      .lane_rvalid(bank_lane_rvalid[7]),
      .lane_rdata(bank_lane_rdata[7]),
      .scan_en(scan_en),
      .scan_in(scan_in[31:28]),
      .scan_out(bank_scan_out_unused[7])
    );
  end

endmodule
