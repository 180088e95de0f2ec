// Four-state check that no control output or SRAM clock pin is unknown after reset
`timescale 1ns/1ps

module louver_xprop_tb;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n;
  logic fabric_rst_n;
  logic [7:0] ig_valid;
  logic [7:0] ig_eos;
  logic [511:0] ig_data;
  wire [7:0] ig_credit;
  logic ld_in_valid;
  wire ld_in_ready;
  logic [255:0] ld_in_data;
  wire ld_out_valid;
  logic ld_out_ready;
  wire [255:0] ld_out_data;
  logic ahb_hsel;
  logic [31:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [31:0] ahb_hwdata;
  wire ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire ahb_hresp;
  wire [32:0] scan_out;
  bit skip_reset;
  int fabric_reset_edges;
  int errors;
  int checked;
  int sram_clock_checks;
  int sram_clock_errors;

  louver_src dut (
    .core_clk(core_clk),
    .fabric_clk(fabric_clk),
    .core_rst_n(core_rst_n),
    .fabric_rst_n(fabric_rst_n),
    .ig_valid(ig_valid),
    .ig_eos(ig_eos),
    .ig_data(ig_data),
    .ig_credit(ig_credit),
    .ld_in_valid(ld_in_valid),
    .ld_in_ready(ld_in_ready),
    .ld_in_data(ld_in_data),
    .ld_out_valid(ld_out_valid),
    .ld_out_ready(ld_out_ready),
    .ld_out_data(ld_out_data),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(3'd2),
    .ahb_hburst(3'd0),
    .ahb_hprot(4'd0),
    .ahb_hmastlock(1'b0),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hreadyout),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .scan_en(1'b0),
    .scan_in(33'd0),
    .scan_out(scan_out)
  );

  always #0.4167 core_clk = ~core_clk;
  always #0.8333 fabric_clk = ~fabric_clk;

  // Control outputs, from two cycles after the reset release
  bit checking;

  always @(posedge core_clk) begin
    if (checking) begin
      checked++;
      if ($isunknown({ig_credit, ld_in_ready, ld_out_valid, ahb_hreadyout, ahb_hresp})) begin
        errors++;
        if (errors < 10)
          $display("ERROR: %0.3f ns: unknown control output: ig_credit %b ld_in_ready %b ld_out_valid %b hreadyout %b hresp %b",
                   $realtime, ig_credit, ld_in_ready, ld_out_valid, ahb_hreadyout, ahb_hresp);
      end
    end
  end

  // SRAM clock pins of every partition at the macros: four bin SRAM clocks, then eight
  // destination read clocks and eight write clocks
  wire [19:0] sram_clocks [8];

  for (genvar k = 0; k < 4; k++) begin : g_bin_clocks
    assign sram_clocks[0][k] = dut.u_bank0.u_bins.g_sram[k].u_sram.u_macro.clk;
    assign sram_clocks[1][k] = dut.u_bank1.u_bins.g_sram[k].u_sram.u_macro.clk;
    assign sram_clocks[2][k] = dut.u_bank2.u_bins.g_sram[k].u_sram.u_macro.clk;
    assign sram_clocks[3][k] = dut.u_bank3.u_bins.g_sram[k].u_sram.u_macro.clk;
    assign sram_clocks[4][k] = dut.g_bank4.u_bank4.u_bins.g_sram[k].u_sram.u_macro.clk;
    assign sram_clocks[5][k] = dut.g_bank5.u_bank5.u_bins.g_sram[k].u_sram.u_macro.clk;
    assign sram_clocks[6][k] = dut.g_bank6.u_bank6.u_bins.g_sram[k].u_sram.u_macro.clk;
    assign sram_clocks[7][k] = dut.g_bank7.u_bank7.u_bins.g_sram[k].u_sram.u_macro.clk;
  end

  for (genvar s = 0; s < 8; s++) begin : g_dest_clocks
    assign sram_clocks[0][4 + s] = dut.u_bank0.u_apply.g_dest[s].u_sram.u_macro.rclk;
    assign sram_clocks[1][4 + s] = dut.u_bank1.u_apply.g_dest[s].u_sram.u_macro.rclk;
    assign sram_clocks[2][4 + s] = dut.u_bank2.u_apply.g_dest[s].u_sram.u_macro.rclk;
    assign sram_clocks[3][4 + s] = dut.u_bank3.u_apply.g_dest[s].u_sram.u_macro.rclk;
    assign sram_clocks[4][4 + s] = dut.g_bank4.u_bank4.u_apply.g_dest[s].u_sram.u_macro.rclk;
    assign sram_clocks[5][4 + s] = dut.g_bank5.u_bank5.u_apply.g_dest[s].u_sram.u_macro.rclk;
    assign sram_clocks[6][4 + s] = dut.g_bank6.u_bank6.u_apply.g_dest[s].u_sram.u_macro.rclk;
    assign sram_clocks[7][4 + s] = dut.g_bank7.u_bank7.u_apply.g_dest[s].u_sram.u_macro.rclk;
    assign sram_clocks[0][12 + s] = dut.u_bank0.u_apply.g_dest[s].u_sram.u_macro.wclk;
    assign sram_clocks[1][12 + s] = dut.u_bank1.u_apply.g_dest[s].u_sram.u_macro.wclk;
    assign sram_clocks[2][12 + s] = dut.u_bank2.u_apply.g_dest[s].u_sram.u_macro.wclk;
    assign sram_clocks[3][12 + s] = dut.u_bank3.u_apply.g_dest[s].u_sram.u_macro.wclk;
    assign sram_clocks[4][12 + s] = dut.g_bank4.u_bank4.u_apply.g_dest[s].u_sram.u_macro.wclk;
    assign sram_clocks[5][12 + s] = dut.g_bank5.u_bank5.u_apply.g_dest[s].u_sram.u_macro.wclk;
    assign sram_clocks[6][12 + s] = dut.g_bank6.u_bank6.u_apply.g_dest[s].u_sram.u_macro.wclk;
    assign sram_clocks[7][12 + s] = dut.g_bank7.u_bank7.u_apply.g_dest[s].u_sram.u_macro.wclk;
  end

  // The gated clocks follow core_clk only in its high phase, so both phases of every cycle are
  // sampled, halfway through each.
  always @(core_clk) begin
    #0.2;
    if (checking) begin
      sram_clock_checks++;
      for (int b = 0; b < 8; b++)
        if ($isunknown(sram_clocks[b])) begin
          errors++;
          sram_clock_errors++;
          if (sram_clock_errors < 10)
            $display("ERROR: %0.3f ns: unknown SRAM clock pin in bank %0d: bin clk %b, read clk %b, write clk %b",
                     $realtime, b, sram_clocks[b][3:0], sram_clocks[b][11:4], sram_clocks[b][19:12]);
        end
    end
  end

  // Slave outputs on every fabric edge once the fabric reset has been held for its minimum
  bit fabric_checking;

  always @(posedge fabric_clk) begin
    #0.1;
    if (fabric_checking) begin
      checked++;
      if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
        errors++;
        if (errors < 10)
          $display("ERROR: %0.3f ns: unknown slave output: hreadyout %b hresp %b", $realtime, ahb_hreadyout, ahb_hresp);
      end
    end
  end

  // One register access, held until the slave answers
  task automatic access(input bit write, input bit [7:0] address, input bit [31:0] data);
    @(posedge fabric_clk);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= write;
    ahb_haddr <= {24'd0, address};
    @(posedge fabric_clk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= data;
    for (int wait_cycles = 0; wait_cycles < 64; wait_cycles++) begin
      @(posedge fabric_clk);
      if (ahb_hreadyout === 1'b1)
        break;
    end
  endtask

  initial begin
    errors = 0;
    checked = 0;
    sram_clock_checks = 0;
    sram_clock_errors = 0;
    checking = 1'b0;
    skip_reset = $test$plusargs("skip_reset");
    if (!$value$plusargs("fabric_reset_edges=%d", fabric_reset_edges))
      fabric_reset_edges = 2;
    fabric_checking = 1'b0;
    ig_valid = 8'd0;
    ig_eos = 8'd0;
    ig_data = '0;
    ld_in_valid = 1'b0;
    ld_in_data = '0;
    ld_out_ready = 1'b1;
    ahb_hsel = 1'b0;
    ahb_haddr = 32'd0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = 32'd0;
    core_rst_n = skip_reset;
    fabric_rst_n = skip_reset;

    // The fabric reset is held for the specified minimum, after which the slave's response outputs
    // must be known, and stays released from then on.
    fork
      begin
        repeat (fabric_reset_edges) @(posedge fabric_clk);
        #0.1;
        if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
          errors++;
          $display("ERROR: %0.3f ns: hreadyout %b hresp %b after %0d fabric edges in reset",
                   $realtime, ahb_hreadyout, ahb_hresp, fabric_reset_edges);
        end
        fabric_checking = 1'b1;
        fabric_rst_n = 1'b1;
      end
    join_none
    repeat (12) @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
    repeat (2) @(posedge core_clk);
    checking = 1'b1;

    // Idle, then register traffic and a short load and drain
    repeat (100) @(posedge core_clk);
    for (int attempt = 0; attempt < 40; attempt++)
      access(1'b0, 8'h20, 32'd0);
    access(1'b1, 8'h10, 32'd4);
    access(1'b1, 8'h00, 32'd1);
    ld_in_valid = 1'b1;
    repeat (20) @(posedge core_clk);
    ld_in_valid = 1'b0;
    access(1'b1, 8'h00, 32'd3);
    repeat (40) @(posedge core_clk);
    access(1'b1, 8'h00, 32'd2);
    repeat (40) @(posedge core_clk);

    if (errors == 0 && checked > 100 && sram_clock_checks > 200)
      $display("XPROP PASS (%0d cycles checked, SRAM clock pins in %0d half cycles)", checked, sram_clock_checks);
    else
      $error("XPROP FAIL (%0d unknown samples of control outputs and SRAM clock pins, SRAM clock pins sampled in %0d half cycles)",
             errors, sram_clock_checks);
    $finish;
  end

endmodule
