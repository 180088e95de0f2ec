// Latency, single-bank rate and destination read probes around the top-level testbench
`timescale 1ns/1ps

module louver_probe_tb;

  louver_tb tb ();

  int latency_bound;
  real rate_bound;
  longint cycle;
  longint pending[8][$];
  int latency_samples;
  int latency_worst;
  bit [7:0] bin_write;
  bit [7:0] dest_read [8];
  longint dest_reads;
  longint double_reads;
  longint window_cycles;
  longint link_updates;
  longint applied_updates;
  longint first_apply;

  // Bin SRAM write enables of each bank
  assign bin_write[0] = |{tb.dut.u_bank0.u_bins.g_sram[0].u_sram.write_enable, tb.dut.u_bank0.u_bins.g_sram[1].u_sram.write_enable,
                          tb.dut.u_bank0.u_bins.g_sram[2].u_sram.write_enable, tb.dut.u_bank0.u_bins.g_sram[3].u_sram.write_enable};
  assign bin_write[1] = |{tb.dut.u_bank1.u_bins.g_sram[0].u_sram.write_enable, tb.dut.u_bank1.u_bins.g_sram[1].u_sram.write_enable,
                          tb.dut.u_bank1.u_bins.g_sram[2].u_sram.write_enable, tb.dut.u_bank1.u_bins.g_sram[3].u_sram.write_enable};
  assign bin_write[2] = |{tb.dut.u_bank2.u_bins.g_sram[0].u_sram.write_enable, tb.dut.u_bank2.u_bins.g_sram[1].u_sram.write_enable,
                          tb.dut.u_bank2.u_bins.g_sram[2].u_sram.write_enable, tb.dut.u_bank2.u_bins.g_sram[3].u_sram.write_enable};
  assign bin_write[3] = |{tb.dut.u_bank3.u_bins.g_sram[0].u_sram.write_enable, tb.dut.u_bank3.u_bins.g_sram[1].u_sram.write_enable,
                          tb.dut.u_bank3.u_bins.g_sram[2].u_sram.write_enable, tb.dut.u_bank3.u_bins.g_sram[3].u_sram.write_enable};
  assign bin_write[4] = |{tb.dut.g_bank4.u_bank4.u_bins.g_sram[0].u_sram.write_enable, tb.dut.g_bank4.u_bank4.u_bins.g_sram[1].u_sram.write_enable,
                          tb.dut.g_bank4.u_bank4.u_bins.g_sram[2].u_sram.write_enable, tb.dut.g_bank4.u_bank4.u_bins.g_sram[3].u_sram.write_enable};
  assign bin_write[5] = |{tb.dut.g_bank5.u_bank5.u_bins.g_sram[0].u_sram.write_enable, tb.dut.g_bank5.u_bank5.u_bins.g_sram[1].u_sram.write_enable,
                          tb.dut.g_bank5.u_bank5.u_bins.g_sram[2].u_sram.write_enable, tb.dut.g_bank5.u_bank5.u_bins.g_sram[3].u_sram.write_enable};
  assign bin_write[6] = |{tb.dut.g_bank6.u_bank6.u_bins.g_sram[0].u_sram.write_enable, tb.dut.g_bank6.u_bank6.u_bins.g_sram[1].u_sram.write_enable,
                          tb.dut.g_bank6.u_bank6.u_bins.g_sram[2].u_sram.write_enable, tb.dut.g_bank6.u_bank6.u_bins.g_sram[3].u_sram.write_enable};
  assign bin_write[7] = |{tb.dut.g_bank7.u_bank7.u_bins.g_sram[0].u_sram.write_enable, tb.dut.g_bank7.u_bank7.u_bins.g_sram[1].u_sram.write_enable,
                          tb.dut.g_bank7.u_bank7.u_bins.g_sram[2].u_sram.write_enable, tb.dut.g_bank7.u_bank7.u_bins.g_sram[3].u_sram.write_enable};

  // Destination SRAM read enables of each bank
  // The apply pipeline and the load and drain lane read one destination SRAM of a bank at a time,
  // since they share its read address. A second read in the same cycle wastes power and no port
  // shows it, so it is counted here.
  assign dest_read[0] = {tb.dut.u_bank0.u_apply.g_dest[7].u_sram.read_enable, tb.dut.u_bank0.u_apply.g_dest[6].u_sram.read_enable,
                         tb.dut.u_bank0.u_apply.g_dest[5].u_sram.read_enable, tb.dut.u_bank0.u_apply.g_dest[4].u_sram.read_enable,
                         tb.dut.u_bank0.u_apply.g_dest[3].u_sram.read_enable, tb.dut.u_bank0.u_apply.g_dest[2].u_sram.read_enable,
                         tb.dut.u_bank0.u_apply.g_dest[1].u_sram.read_enable, tb.dut.u_bank0.u_apply.g_dest[0].u_sram.read_enable};
  assign dest_read[1] = {tb.dut.u_bank1.u_apply.g_dest[7].u_sram.read_enable, tb.dut.u_bank1.u_apply.g_dest[6].u_sram.read_enable,
                         tb.dut.u_bank1.u_apply.g_dest[5].u_sram.read_enable, tb.dut.u_bank1.u_apply.g_dest[4].u_sram.read_enable,
                         tb.dut.u_bank1.u_apply.g_dest[3].u_sram.read_enable, tb.dut.u_bank1.u_apply.g_dest[2].u_sram.read_enable,
                         tb.dut.u_bank1.u_apply.g_dest[1].u_sram.read_enable, tb.dut.u_bank1.u_apply.g_dest[0].u_sram.read_enable};
  assign dest_read[2] = {tb.dut.u_bank2.u_apply.g_dest[7].u_sram.read_enable, tb.dut.u_bank2.u_apply.g_dest[6].u_sram.read_enable,
                         tb.dut.u_bank2.u_apply.g_dest[5].u_sram.read_enable, tb.dut.u_bank2.u_apply.g_dest[4].u_sram.read_enable,
                         tb.dut.u_bank2.u_apply.g_dest[3].u_sram.read_enable, tb.dut.u_bank2.u_apply.g_dest[2].u_sram.read_enable,
                         tb.dut.u_bank2.u_apply.g_dest[1].u_sram.read_enable, tb.dut.u_bank2.u_apply.g_dest[0].u_sram.read_enable};
  assign dest_read[3] = {tb.dut.u_bank3.u_apply.g_dest[7].u_sram.read_enable, tb.dut.u_bank3.u_apply.g_dest[6].u_sram.read_enable,
                         tb.dut.u_bank3.u_apply.g_dest[5].u_sram.read_enable, tb.dut.u_bank3.u_apply.g_dest[4].u_sram.read_enable,
                         tb.dut.u_bank3.u_apply.g_dest[3].u_sram.read_enable, tb.dut.u_bank3.u_apply.g_dest[2].u_sram.read_enable,
                         tb.dut.u_bank3.u_apply.g_dest[1].u_sram.read_enable, tb.dut.u_bank3.u_apply.g_dest[0].u_sram.read_enable};
  assign dest_read[4] = {tb.dut.g_bank4.u_bank4.u_apply.g_dest[7].u_sram.read_enable, tb.dut.g_bank4.u_bank4.u_apply.g_dest[6].u_sram.read_enable,
                         tb.dut.g_bank4.u_bank4.u_apply.g_dest[5].u_sram.read_enable, tb.dut.g_bank4.u_bank4.u_apply.g_dest[4].u_sram.read_enable,
                         tb.dut.g_bank4.u_bank4.u_apply.g_dest[3].u_sram.read_enable, tb.dut.g_bank4.u_bank4.u_apply.g_dest[2].u_sram.read_enable,
                         tb.dut.g_bank4.u_bank4.u_apply.g_dest[1].u_sram.read_enable, tb.dut.g_bank4.u_bank4.u_apply.g_dest[0].u_sram.read_enable};
  assign dest_read[5] = {tb.dut.g_bank5.u_bank5.u_apply.g_dest[7].u_sram.read_enable, tb.dut.g_bank5.u_bank5.u_apply.g_dest[6].u_sram.read_enable,
                         tb.dut.g_bank5.u_bank5.u_apply.g_dest[5].u_sram.read_enable, tb.dut.g_bank5.u_bank5.u_apply.g_dest[4].u_sram.read_enable,
                         tb.dut.g_bank5.u_bank5.u_apply.g_dest[3].u_sram.read_enable, tb.dut.g_bank5.u_bank5.u_apply.g_dest[2].u_sram.read_enable,
                         tb.dut.g_bank5.u_bank5.u_apply.g_dest[1].u_sram.read_enable, tb.dut.g_bank5.u_bank5.u_apply.g_dest[0].u_sram.read_enable};
  assign dest_read[6] = {tb.dut.g_bank6.u_bank6.u_apply.g_dest[7].u_sram.read_enable, tb.dut.g_bank6.u_bank6.u_apply.g_dest[6].u_sram.read_enable,
                         tb.dut.g_bank6.u_bank6.u_apply.g_dest[5].u_sram.read_enable, tb.dut.g_bank6.u_bank6.u_apply.g_dest[4].u_sram.read_enable,
                         tb.dut.g_bank6.u_bank6.u_apply.g_dest[3].u_sram.read_enable, tb.dut.g_bank6.u_bank6.u_apply.g_dest[2].u_sram.read_enable,
                         tb.dut.g_bank6.u_bank6.u_apply.g_dest[1].u_sram.read_enable, tb.dut.g_bank6.u_bank6.u_apply.g_dest[0].u_sram.read_enable};
  assign dest_read[7] = {tb.dut.g_bank7.u_bank7.u_apply.g_dest[7].u_sram.read_enable, tb.dut.g_bank7.u_bank7.u_apply.g_dest[6].u_sram.read_enable,
                         tb.dut.g_bank7.u_bank7.u_apply.g_dest[5].u_sram.read_enable, tb.dut.g_bank7.u_bank7.u_apply.g_dest[4].u_sram.read_enable,
                         tb.dut.g_bank7.u_bank7.u_apply.g_dest[3].u_sram.read_enable, tb.dut.g_bank7.u_bank7.u_apply.g_dest[2].u_sram.read_enable,
                         tb.dut.g_bank7.u_bank7.u_apply.g_dest[1].u_sram.read_enable, tb.dut.g_bank7.u_bank7.u_apply.g_dest[0].u_sram.read_enable};

  initial begin
    cycle = 0;
    dest_reads = 0;
    double_reads = 0;
    latency_samples = 0;
    latency_worst = 0;
    window_cycles = 0;
    link_updates = 0;
    applied_updates = 0;
    first_apply = -1;
    latency_bound = 8;
    rate_bound = 0.95;
    void'($value$plusargs("latency_bound=%d", latency_bound));
    void'($value$plusargs("rate_bound=%f", rate_bound));
  end

  // Edge 0 is the edge that samples the update at the pins
  always @(posedge tb.core_clk) begin
    cycle <= cycle + 1;
    if (!tb.core_rst_n) begin
      for (int b = 0; b < 8; b++)
        pending[b].delete();
    end
    else begin
      for (int p = 0; p < 8; p++)
        if (tb.ig_valid[p] && !tb.ig_eos[p])
          pending[tb.ig_data[64*p+32 +: 32] % 8].push_back(cycle);
      for (int b = 0; b < 8; b++)
        if (bin_write[b] && pending[b].size() > 0) begin
          int edges;
          edges = int'(cycle - pending[b].pop_front());
          latency_samples++;
          if (edges > latency_worst)
            latency_worst = edges;
        end
    end
  end

  // Bank 0 link and apply write port, from the first applied update on
  always @(posedge tb.core_clk) begin
    if (tb.core_rst_n && tb.dut.u_bank0.u_apply.write_valid && first_apply < 0)
      first_apply = cycle;
    if (first_apply >= 0 && cycle >= first_apply + 100 && cycle < first_apply + 1600) begin
      window_cycles++;
      if (tb.dut.upd_valid[0] && !tb.dut.upd_eos[0])
        link_updates++;
      if (tb.dut.u_bank0.u_apply.write_valid)
        applied_updates++;
    end
  end

  // Destination reads of every bank, in every run
  always @(posedge tb.core_clk) begin
    if (tb.core_rst_n) begin
      for (int b = 0; b < 8; b++) begin
        dest_reads += $countones(dest_read[b]);
        if ($countones(dest_read[b]) > 1) begin
          if (double_reads < 5)
            $display("ERROR: bank %0d reads destination SRAMs %b in one cycle", b, dest_read[b]);
          double_reads++;
        end
      end
    end
  end

  always @(tb.finishing) begin
    $display("FIGURE destination_reads %0d, %0d cycles with two or more in a bank", dest_reads, double_reads);
    if (double_reads > 0)
      tb.errors++;
    if (tb.test_name == "latency") begin
      $display("FIGURE ingress_to_bin_edges %0d over %0d updates", latency_worst, latency_samples);
      if (latency_samples < 20 || latency_worst > latency_bound) begin
        $display("ERROR: ingress to bin SRAM write takes %0d edges, bound %0d", latency_worst, latency_bound);
        tb.errors++;
      end
    end
    if (tb.test_name == "single_bank") begin
      real link_rate;
      real apply_rate;
      link_rate = window_cycles > 0 ? real'(link_updates) / real'(window_cycles) : 0.0;
      apply_rate = window_cycles > 0 ? real'(applied_updates) / real'(window_cycles) : 0.0;
      $display("FIGURE bank0_link_updates_per_cycle %0.3f", link_rate);
      $display("FIGURE bank0_applied_per_cycle %0.3f", apply_rate);
      if (window_cycles < 1500 || link_rate < rate_bound || apply_rate < rate_bound) begin
        $display("ERROR: bank 0 takes %0.3f and applies %0.3f updates a cycle, bound %0.2f", link_rate, apply_rate, rate_bound);
        tb.errors++;
      end
    end
  end

endmodule
