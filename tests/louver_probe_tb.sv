// Latency, single-bank rate, destination read and bank empty probes around the top-level testbench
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
  longint bank_reads [8];
  longint bank_requests [8];
  int core_releases;
  bit [4:0] entered [8];
  longint empty_checks;
  longint empty_errors;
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

  // Destination SRAM read enables of each bank, at the macro pins
  // The apply pipeline and the load and drain lane read one destination SRAM of a bank at a time,
  // since they share its read address, and each update or lane read request needs one read. An
  // extra read wastes power and mostly changes nothing at the ports, so reads are counted here.
  assign dest_read[0] = {tb.dut.u_bank0.u_apply.g_dest[7].u_sram.u_macro.ren_in, tb.dut.u_bank0.u_apply.g_dest[6].u_sram.u_macro.ren_in,
                         tb.dut.u_bank0.u_apply.g_dest[5].u_sram.u_macro.ren_in, tb.dut.u_bank0.u_apply.g_dest[4].u_sram.u_macro.ren_in,
                         tb.dut.u_bank0.u_apply.g_dest[3].u_sram.u_macro.ren_in, tb.dut.u_bank0.u_apply.g_dest[2].u_sram.u_macro.ren_in,
                         tb.dut.u_bank0.u_apply.g_dest[1].u_sram.u_macro.ren_in, tb.dut.u_bank0.u_apply.g_dest[0].u_sram.u_macro.ren_in};
  assign dest_read[1] = {tb.dut.u_bank1.u_apply.g_dest[7].u_sram.u_macro.ren_in, tb.dut.u_bank1.u_apply.g_dest[6].u_sram.u_macro.ren_in,
                         tb.dut.u_bank1.u_apply.g_dest[5].u_sram.u_macro.ren_in, tb.dut.u_bank1.u_apply.g_dest[4].u_sram.u_macro.ren_in,
                         tb.dut.u_bank1.u_apply.g_dest[3].u_sram.u_macro.ren_in, tb.dut.u_bank1.u_apply.g_dest[2].u_sram.u_macro.ren_in,
                         tb.dut.u_bank1.u_apply.g_dest[1].u_sram.u_macro.ren_in, tb.dut.u_bank1.u_apply.g_dest[0].u_sram.u_macro.ren_in};
  assign dest_read[2] = {tb.dut.u_bank2.u_apply.g_dest[7].u_sram.u_macro.ren_in, tb.dut.u_bank2.u_apply.g_dest[6].u_sram.u_macro.ren_in,
                         tb.dut.u_bank2.u_apply.g_dest[5].u_sram.u_macro.ren_in, tb.dut.u_bank2.u_apply.g_dest[4].u_sram.u_macro.ren_in,
                         tb.dut.u_bank2.u_apply.g_dest[3].u_sram.u_macro.ren_in, tb.dut.u_bank2.u_apply.g_dest[2].u_sram.u_macro.ren_in,
                         tb.dut.u_bank2.u_apply.g_dest[1].u_sram.u_macro.ren_in, tb.dut.u_bank2.u_apply.g_dest[0].u_sram.u_macro.ren_in};
  assign dest_read[3] = {tb.dut.u_bank3.u_apply.g_dest[7].u_sram.u_macro.ren_in, tb.dut.u_bank3.u_apply.g_dest[6].u_sram.u_macro.ren_in,
                         tb.dut.u_bank3.u_apply.g_dest[5].u_sram.u_macro.ren_in, tb.dut.u_bank3.u_apply.g_dest[4].u_sram.u_macro.ren_in,
                         tb.dut.u_bank3.u_apply.g_dest[3].u_sram.u_macro.ren_in, tb.dut.u_bank3.u_apply.g_dest[2].u_sram.u_macro.ren_in,
                         tb.dut.u_bank3.u_apply.g_dest[1].u_sram.u_macro.ren_in, tb.dut.u_bank3.u_apply.g_dest[0].u_sram.u_macro.ren_in};
  assign dest_read[4] = {tb.dut.g_bank4.u_bank4.u_apply.g_dest[7].u_sram.u_macro.ren_in, tb.dut.g_bank4.u_bank4.u_apply.g_dest[6].u_sram.u_macro.ren_in,
                         tb.dut.g_bank4.u_bank4.u_apply.g_dest[5].u_sram.u_macro.ren_in, tb.dut.g_bank4.u_bank4.u_apply.g_dest[4].u_sram.u_macro.ren_in,
                         tb.dut.g_bank4.u_bank4.u_apply.g_dest[3].u_sram.u_macro.ren_in, tb.dut.g_bank4.u_bank4.u_apply.g_dest[2].u_sram.u_macro.ren_in,
                         tb.dut.g_bank4.u_bank4.u_apply.g_dest[1].u_sram.u_macro.ren_in, tb.dut.g_bank4.u_bank4.u_apply.g_dest[0].u_sram.u_macro.ren_in};
  assign dest_read[5] = {tb.dut.g_bank5.u_bank5.u_apply.g_dest[7].u_sram.u_macro.ren_in, tb.dut.g_bank5.u_bank5.u_apply.g_dest[6].u_sram.u_macro.ren_in,
                         tb.dut.g_bank5.u_bank5.u_apply.g_dest[5].u_sram.u_macro.ren_in, tb.dut.g_bank5.u_bank5.u_apply.g_dest[4].u_sram.u_macro.ren_in,
                         tb.dut.g_bank5.u_bank5.u_apply.g_dest[3].u_sram.u_macro.ren_in, tb.dut.g_bank5.u_bank5.u_apply.g_dest[2].u_sram.u_macro.ren_in,
                         tb.dut.g_bank5.u_bank5.u_apply.g_dest[1].u_sram.u_macro.ren_in, tb.dut.g_bank5.u_bank5.u_apply.g_dest[0].u_sram.u_macro.ren_in};
  assign dest_read[6] = {tb.dut.g_bank6.u_bank6.u_apply.g_dest[7].u_sram.u_macro.ren_in, tb.dut.g_bank6.u_bank6.u_apply.g_dest[6].u_sram.u_macro.ren_in,
                         tb.dut.g_bank6.u_bank6.u_apply.g_dest[5].u_sram.u_macro.ren_in, tb.dut.g_bank6.u_bank6.u_apply.g_dest[4].u_sram.u_macro.ren_in,
                         tb.dut.g_bank6.u_bank6.u_apply.g_dest[3].u_sram.u_macro.ren_in, tb.dut.g_bank6.u_bank6.u_apply.g_dest[2].u_sram.u_macro.ren_in,
                         tb.dut.g_bank6.u_bank6.u_apply.g_dest[1].u_sram.u_macro.ren_in, tb.dut.g_bank6.u_bank6.u_apply.g_dest[0].u_sram.u_macro.ren_in};
  assign dest_read[7] = {tb.dut.g_bank7.u_bank7.u_apply.g_dest[7].u_sram.u_macro.ren_in, tb.dut.g_bank7.u_bank7.u_apply.g_dest[6].u_sram.u_macro.ren_in,
                         tb.dut.g_bank7.u_bank7.u_apply.g_dest[5].u_sram.u_macro.ren_in, tb.dut.g_bank7.u_bank7.u_apply.g_dest[4].u_sram.u_macro.ren_in,
                         tb.dut.g_bank7.u_bank7.u_apply.g_dest[3].u_sram.u_macro.ren_in, tb.dut.g_bank7.u_bank7.u_apply.g_dest[2].u_sram.u_macro.ren_in,
                         tb.dut.g_bank7.u_bank7.u_apply.g_dest[1].u_sram.u_macro.ren_in, tb.dut.g_bank7.u_bank7.u_apply.g_dest[0].u_sram.u_macro.ren_in};

  initial begin
    cycle = 0;
    dest_reads = 0;
    double_reads = 0;
    for (int b = 0; b < 8; b++) begin
      bank_reads[b] = 0;
      bank_requests[b] = 0;
      entered[b] = '0;
    end
    core_releases = 0;
    empty_checks = 0;
    empty_errors = 0;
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
  // Each update entering a partition and each lane read request there needs exactly one read.
  always @(posedge tb.core_rst_n)
    core_releases++;

  always @(posedge tb.core_clk) begin
    if (tb.core_rst_n) begin
      for (int b = 0; b < 8; b++) begin
        dest_reads += $countones(dest_read[b]);
        bank_reads[b] += $countones(dest_read[b]);
        if (tb.dut.upd_valid[b] && !tb.dut.upd_eos[b])
          bank_requests[b]++;
        if (tb.dut.bank_lane_valid[b] && !tb.dut.bank_lane_write[b])
          bank_requests[b]++;
        if ($countones(dest_read[b]) > 1) begin
          if (double_reads < 5)
            $display("ERROR: bank %0d reads destination SRAMs %b in one cycle", b, dest_read[b]);
          double_reads++;
        end
      end
    end
  end

  // Bank empty flag against the updates entering each partition
  // The flag comes from a register behind the partition's pin register, so an update sampled at
  // the pins on edge k must hold it low at edges k+2 to k+5, long before the update can be written.
  always @(posedge tb.core_clk) begin
    for (int b = 0; b < 8; b++) begin
      if (!tb.core_rst_n)
        entered[b] <= '0;
      else begin
        if (|entered[b][4:1]) begin
          empty_checks++;
          if (tb.dut.bank_empty[b]) begin
            if (empty_errors < 5)
              $display("ERROR: bank %0d reports empty %0d edges after an update entered it", b,
                       entered[b][1] ? 2 : entered[b][2] ? 3 : entered[b][3] ? 4 : 5);
            empty_errors++;
          end
        end
        entered[b] <= {entered[b][3:0], tb.dut.upd_valid[b] && !tb.dut.upd_eos[b]};
      end
    end
  end

  always @(tb.finishing) begin
    $display("FIGURE destination_reads %0d, %0d cycles with two or more in a bank", dest_reads, double_reads);
    if (double_reads > 0)
      tb.errors++;
    if (core_releases == 1) begin
      for (int b = 0; b < 8; b++)
        if (bank_reads[b] != bank_requests[b]) begin
          $display("ERROR: bank %0d made %0d destination reads for %0d updates and lane reads", b,
                   bank_reads[b], bank_requests[b]);
          tb.errors++;
        end
    end
    else
      $display("destination reads not matched to requests: %0d core reset releases", core_releases);
    $display("FIGURE bank_empty_checks %0d, %0d with bank_empty high", empty_checks, empty_errors);
    if (empty_checks == 0 || empty_errors > 0)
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
