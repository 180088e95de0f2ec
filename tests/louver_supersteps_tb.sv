// Clearing writes of SUPERSTEPS seen at the register, around the top-level testbench
`timescale 1ns/1ps

module louver_supersteps_tb;

  louver_tb tb ();

  localparam bit [7:0] REG_SUPERSTEPS = 8'h1C;

  longint cycle;
  int clears;
  int meets;
  int sweep_meets;
  int count_errors;
  int pairs_checked;
  int pair_errors;
  bit clear_seen;
  bit clear_met;
  longint release_cycle;
  longint access_cycle;
  bit access_write;
  int access_pair;
  longint read_offset [int];

  initial begin
    cycle = 0;
    clears = 0;
    meets = 0;
    sweep_meets = 0;
    count_errors = 0;
    pairs_checked = 0;
    pair_errors = 0;
    clear_seen = 1'b0;
    clear_met = 1'b0;
    release_cycle = -1;
    access_cycle = -1;
    access_write = 1'b0;
    access_pair = -1;
  end

  // Every clearing write, the release of its core cycle and the count one edge later
  always @(posedge tb.core_clk) begin
    cycle++;
    if (!tb.core_rst_n)
      clear_seen = 1'b0;
    else begin
      if (clear_seen && tb.dut.u_cfg_regs.supersteps !== {31'd0, clear_met}) begin
        if (count_errors < 5)
          $display("ERROR: SUPERSTEPS holds %0d after a clearing write %s a release in its core cycle",
                   tb.dut.u_cfg_regs.supersteps, clear_met ? "that met" : "without");
        count_errors++;
      end
      clear_seen = tb.dut.u_cfg_regs.request && tb.dut.u_cfg_regs.write && tb.dut.u_cfg_regs.address == REG_SUPERSTEPS;
      clear_met = clear_seen && tb.dut.u_cfg_regs.step_release;
      if (clear_seen)
        clears++;
      if (clear_met)
        meets++;
      if (tb.sweep_active) begin
        if (tb.dut.u_cfg_regs.step_release)
          release_cycle = cycle;
        if (tb.dut.u_cfg_regs.request && tb.dut.u_cfg_regs.address == REG_SUPERSTEPS) begin
          access_cycle = cycle;
          access_write = tb.dut.u_cfg_regs.write;
          access_pair = tb.sweep_pair;
        end
      end
    end
  end

  // Access against release in each trial of the sweep
  // The testbench reads the outcome of a clear from a read made at the same lead and phase, so
  // both must reach the register at the same distance from the release.
  always @(posedge tb.sweep_active) begin
    release_cycle = -1;
    access_cycle = -1;
  end

  always @(negedge tb.sweep_active) begin
    longint offset;
    if (release_cycle < 0 || access_cycle < 0) begin
      $display("ERROR: a sweep trial without %s", release_cycle < 0 ? "a release" : "an access");
      pair_errors++;
    end
    else begin
      offset = access_cycle - release_cycle;
      if (!access_write)
        read_offset[access_pair] = offset;
      else begin
        if (offset == 0)
          sweep_meets++;
        if (!read_offset.exists(access_pair))
          $display("sweep pair %0d: clear %0d cycles from the release, with no read", access_pair, offset);
        else begin
          pairs_checked++;
          if (read_offset[access_pair] != offset) begin
            if (pair_errors < 5)
              $display("ERROR: sweep pair %0d: read %0d and clear %0d core cycles from the release", access_pair,
                       read_offset[access_pair], offset);
            pair_errors++;
          end
        end
      end
    end
  end

  always @(tb.finishing) begin
    $display("FIGURE supersteps_clear_meets %0d of %0d clearing writes, %0d in the sweep, %0d sweep pairs alike",
             meets, clears, sweep_meets, pairs_checked);
    if (sweep_meets == 0) begin
      $display("ERROR: no clearing write of the sweep met a release in its core cycle");
      tb.errors++;
    end
    if (pairs_checked == 0) begin
      $display("ERROR: no sweep pair was checked");
      tb.errors++;
    end
    if (count_errors > 0 || pair_errors > 0)
      tb.errors++;
  end

endmodule
