// Directed runs with stimulus of their own: a one-cycle core reset, and the FP32 add rate to one row
`timescale 1ns/1ps

module louver_directed_tb;
  import louver_model_pkg::*;

  localparam int PORTS = 8;
  localparam int BANKS = 8;
  localparam int CREDITS = 8;
  localparam bit [7:0] REG_CTRL = 8'h00;
  localparam bit [7:0] REG_OP = 8'h04;
  localparam bit [7:0] REG_THRESHOLD = 8'h08;
  localparam bit [7:0] REG_LD_START = 8'h0C;
  localparam bit [7:0] REG_LD_COUNT = 8'h10;
  localparam bit [7:0] REG_STATUS = 8'h14;
  localparam bit [1:0] MODE_IDLE = 2'd0;
  localparam bit [1:0] MODE_LOAD = 2'd1;
  localparam bit [1:0] MODE_APPLY = 2'd2;
  localparam bit [1:0] MODE_DRAIN = 2'd3;

  // Edges checked after each short reset, counted from e0
  localparam int QUIET_EDGES = 64;
  localparam int FIRST_CREDIT_EDGE = 6;
  localparam int LAST_CREDIT_EDGE = 13;

  // Apply rate runs: 63 updates in each bin of every bank, so no bin reaches the threshold of 64
  // and the whole superstep is applied from one drain set
  localparam int BIN_UPDATES = 63;
  localparam int BANK_UPDATES = 8 * BIN_UPDATES;
  localparam int FILL_CYCLES = 40;
  localparam int ROW_FIRST = 100;
  localparam int ROW_SECOND = 103;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

  // Ports
  logic [7:0] ig_valid = '0;
  logic [7:0] ig_eos = '0;
  logic [511:0] ig_data = '0;
  wire [7:0] ig_credit;
  logic ld_in_valid = 1'b0;
  wire ld_in_ready;
  logic [255:0] ld_in_data = '0;
  wire ld_out_valid;
  logic ld_out_ready = 1'b1;
  wire [255:0] ld_out_data;
  logic ahb_hsel = 1'b0;
  logic [31:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire ahb_hresp;
  wire [32:0] scan_out;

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
    .ahb_hprot(4'd3),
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

  // Partition pin registers and apply write ports
  logic [7:0] bank_link_valid;
  logic [7:0] bank_request_valid;
  logic [7:0] bank_write_valid;

  assign bank_link_valid = {dut.g_bank7.u_bank7.link_valid, dut.g_bank6.u_bank6.link_valid,
                            dut.g_bank5.u_bank5.link_valid, dut.g_bank4.u_bank4.link_valid,
                            dut.u_bank3.link_valid, dut.u_bank2.link_valid, dut.u_bank1.link_valid, dut.u_bank0.link_valid};
  assign bank_request_valid = {dut.g_bank7.u_bank7.request_valid, dut.g_bank6.u_bank6.request_valid,
                               dut.g_bank5.u_bank5.request_valid, dut.g_bank4.u_bank4.request_valid,
                               dut.u_bank3.request_valid, dut.u_bank2.request_valid, dut.u_bank1.request_valid,
                               dut.u_bank0.request_valid};
  assign bank_write_valid = {dut.g_bank7.u_bank7.u_apply.write_valid, dut.g_bank6.u_bank6.u_apply.write_valid,
                             dut.g_bank5.u_bank5.u_apply.write_valid, dut.g_bank4.u_bank4.u_apply.write_valid,
                             dut.u_bank3.u_apply.write_valid, dut.u_bank2.u_apply.write_valid,
                             dut.u_bank1.u_apply.write_valid, dut.u_bank0.u_apply.write_valid};

  // Bench state
  louver_model model;
  string test_name;
  string only_part;
  int errors = 0;
  int release_lag_ps = 0;
  int assert_lead_ps = 0;
  bit no_traffic = 1'b0;
  int model_skip = -1;

  task automatic fail(input string message);
    errors++;
    if (errors <= 60)
      $display("ERROR: %0.3f ns: %s", $realtime, message);
  endtask

  task automatic finish_bench();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  initial begin
    #200000;
    fail("watchdog expired");
    finish_bench();
  end

  // Core clock and the short reset
  // The 1 ps time step makes the period 0.834 ns. A short reset rises in the time step of edge e1
  // ahead of the edge, and falls in the time step of edge e0 through a nonblocking assignment, after
  // every flop has sampled that edge. It is low for exactly one period, and both edges see it high.
  localparam real CORE_HALF_NS = 0.417;

  longint core_edge = 0;
  longint assert_edge = -1;
  longint release_edge = -1;
  bit ready_at_release = 1'b0;

  initial begin
    forever begin
      #(CORE_HALF_NS);
      core_clk = 1'b0;
      #(CORE_HALF_NS);
      if (core_edge + 1 == release_edge) begin
        core_rst_n = 1'b1;
        if (ready_at_release)
          ld_out_ready = 1'b1;
      end
      core_edge++;
      core_clk = 1'b1;
      if (core_edge == assert_edge)
        core_rst_n <= 1'b0;
    end
  end

  always #0.833 fabric_clk = ~fabric_clk;

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Tile models
  // A tile counts credit pulses and sends a flit at the edge after it holds a credit. Each tile is
  // reset with the core, so it drops its flits, its credits and ig_valid at the assertion.
  typedef struct packed {
    bit eos;
    bit [31:0] row;
    bit [31:0] value;
  } flit_t;

  flit_t tile_queue[PORTS][$];
  int tile_credits[PORTS];

  always @(posedge core_clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (core_rst_n) begin
        if (ig_credit[p] === 1'b1) begin
          tile_credits[p]++;
          if (tile_credits[p] > CREDITS)
            fail($sformatf("tile %0d holds %0d credits, more than %0d", p, tile_credits[p], CREDITS));
        end
        if (tile_queue[p].size() > 0 && tile_credits[p] > 0) begin
          flit_t flit;
          flit = tile_queue[p].pop_front();
          tile_credits[p]--;
          ig_valid[p] <= 1'b1;
          ig_eos[p] <= flit.eos;
          ig_data[64*p +: 64] <= {flit.row, flit.value};
        end
        else begin
          ig_valid[p] <= 1'b0;
          ig_eos[p] <= 1'b0;
        end
      end
    end
  end

  always @(negedge core_rst_n) begin
    for (int p = 0; p < PORTS; p++) begin
      tile_credits[p] = 0;
      tile_queue[p].delete();
    end
    ig_valid = '0;
    ig_eos = '0;
  end

  function automatic int row_of(input int bank, input int local_row);
    return local_row * BANKS + bank;
  endfunction

  task automatic send_update(input int port, input int row, input bit [31:0] value);
    flit_t flit;
    flit.eos = 1'b0;
    flit.row = 32'(row);
    flit.value = value;
    tile_queue[port].push_back(flit);
  endtask

  task automatic send_markers();
    flit_t flit;
    flit.eos = 1'b1;
    flit.row = 32'd0;
    flit.value = 32'd0;
    for (int p = 0; p < PORTS; p++)
      tile_queue[p].push_back(flit);
  endtask

  task automatic wait_tiles_idle();
    int cycles;
    bit busy;
    cycles = 0;
    do begin
      @(posedge core_clk);
      busy = 1'b0;
      for (int p = 0; p < PORTS; p++)
        if (tile_queue[p].size() > 0 || tile_credits[p] != CREDITS)
          busy = 1'b1;
      cycles++;
      if (cycles > 50000) begin
        fail("tiles never got all credits back");
        finish_bench();
      end
    end while (busy);
  endtask

  // Load and drain models
  // Beats of random patterns, or of FP32 values for the apply rate runs
  bit float_beats = 1'b0;

  function automatic bit [255:0] next_beat();
    bit [255:0] beat;
    for (int b = 0; b < BANKS; b++)
      beat[32*b +: 32] = float_beats ? random_float() : $urandom;
    return beat;
  endfunction

  bit [255:0] loaded[$];
  bit [255:0] drained[$];

  always @(posedge core_clk) begin
    if (ld_in_valid && ld_in_ready === 1'b1) begin
      loaded.push_back(ld_in_data);
      ld_in_data <= next_beat();
    end
    if (ld_out_valid === 1'b1 && ld_out_ready)
      drained.push_back(ld_out_data);
  end

  // AHB-Lite master, one transfer at a time
  // It drives and samples at the falling edge of fabric_clk, where the slave's registered
  // outputs are settled. A transfer ends at the rising edge after hreadyout is seen high.
  task automatic ahb_access(input bit write, input bit [7:0] address, input bit [31:0] write_data,
                            output bit [31:0] read_data, output bit error);
    int waits;
    @(negedge fabric_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = {24'd0, address};
    @(negedge fabric_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write_data;
    waits = 0;
    while (ahb_hreadyout !== 1'b1) begin
      @(negedge fabric_clk);
      waits++;
      if (waits > 400) begin
        fail("AHB transfer held the bus for 400 cycles");
        finish_bench();
      end
    end
    read_data = ahb_hrdata;
    error = ahb_hresp;
  endtask

  // Register accesses, retried through the ERROR window after a core reset
  task automatic reg_write(input bit [7:0] address, input bit [31:0] data);
    bit [31:0] read_data;
    bit error;
    for (int attempt = 0; attempt < 200; attempt++) begin
      ahb_access(1'b1, address, data, read_data, error);
      if (!error)
        return;
    end
    fail($sformatf("register write %02h never answered OKAY", address));
    finish_bench();
  endtask

  task automatic reg_read(input bit [7:0] address, output bit [31:0] data);
    bit error;
    for (int attempt = 0; attempt < 200; attempt++) begin
      ahb_access(1'b0, address, 32'd0, data, error);
      if (!error)
        return;
    end
    fail($sformatf("register read %02h never answered OKAY", address));
    finish_bench();
  endtask

  task automatic wait_state(input bit [1:0] mode);
    bit [31:0] status;
    for (int poll = 0; poll < 4000; poll++) begin
      reg_read(REG_STATUS, status);
      if (status[1:0] == mode)
        return;
    end
    fail($sformatf("state %0d never reached", mode));
    finish_bench();
  endtask

  task automatic configure(input bit [2:0] op, input int threshold);
    reg_write(REG_OP, 32'(op));
    reg_write(REG_THRESHOLD, 32'(threshold));
    model.op = op;
  endtask

  task automatic set_window(input int start, input int count);
    reg_write(REG_LD_START, 32'(start));
    reg_write(REG_LD_COUNT, 32'(count));
  endtask

  // Load from row 0 with ld_in_valid held high, recording each beat in the model
  task automatic load_rows(input int count);
    int cycles;
    set_window(0, count);
    loaded.delete();
    ld_in_valid = 1'b1;
    reg_write(REG_CTRL, 32'(MODE_LOAD));
    cycles = 0;
    while (loaded.size() < count) begin
      @(posedge core_clk);
      cycles++;
      if (cycles > 4 * count + 2000) begin
        fail($sformatf("load stalled after %0d of %0d beats", loaded.size(), count));
        finish_bench();
      end
    end
    @(negedge core_clk);
    ld_in_valid = 1'b0;
    wait_state(MODE_IDLE);
    foreach (loaded[i])
      model.load_beat(i, loaded[i]);
  endtask

  // Drain from row 0 and compare every lane with the model
  task automatic drain_check(input int count);
    int cycles;
    set_window(0, count);
    drained.delete();
    ld_out_ready = 1'b1;
    reg_write(REG_CTRL, 32'(MODE_DRAIN));
    cycles = 0;
    while (drained.size() < count) begin
      @(posedge core_clk);
      cycles++;
      if (cycles > 4 * count + 2000) begin
        fail($sformatf("drain stalled after %0d of %0d beats", drained.size(), count));
        finish_bench();
      end
    end
    wait_state(MODE_IDLE);
    foreach (drained[k]) begin
      bit [255:0] expected;
      expected = model.drain_beat(k);
      for (int b = 0; b < BANKS; b++)
        if (drained[k][32*b +: 32] !== expected[32*b +: 32])
          fail($sformatf("drain local row %0d lane %0d: got %08h expected %08h", k, b,
                         drained[k][32*b +: 32], expected[32*b +: 32]));
    end
  endtask

  task automatic start_apply();
    reg_write(REG_CTRL, 32'(MODE_APPLY));
    wait_state(MODE_APPLY);
  endtask

  task automatic exit_apply();
    reg_write(REG_CTRL, 32'(MODE_IDLE));
    wait_state(MODE_IDLE);
  endtask

  // Short core reset checks, from e1 to QUIET_EDGES after e0
  string part_name;
  int pulses[PORTS];
  int first_pulse[PORTS];
  int last_pulse[PORTS];
  int stray_pulses;
  int load_errors;
  int drain_errors;
  int pin_errors;

  always @(posedge core_clk) begin
    longint k;
    k = core_edge - assert_edge;
    if (assert_edge >= 0 && k >= 1 && k <= QUIET_EDGES) begin

      // The reset's two ends against e0 and e1
      if (k == 1 && dut.core_rst_pipe_n[0] !== 1'b1)
        fail($sformatf("%s: e0 sampled the synchronized reset low, so the reset fell ahead of e0", part_name));
      if (k == 2 && dut.u_core_reset_sync.stage_n !== 1'b1)
        fail($sformatf("%s: the reset synchronizer's first flop sampled 0 at e1, so the reset rose after e1", part_name));

      // Credit pulses
      for (int p = 0; p < PORTS; p++) begin
        if (ig_credit[p] === 1'b1) begin
          pulses[p]++;
          if (first_pulse[p] < 0)
            first_pulse[p] = int'(k);
          last_pulse[p] = int'(k);
          if (k < FIRST_CREDIT_EDGE || k > LAST_CREDIT_EDGE) begin
            stray_pulses++;
            fail($sformatf("%s: port %0d ig_credit high at edge %0d, expected pulses at edges %0d to %0d only",
                           part_name, p, k, FIRST_CREDIT_EDGE, LAST_CREDIT_EDGE));
          end
        end
      end

      // Load and drain handshakes, with no transfer open after the reset
      if (ld_in_ready !== 1'b0) begin
        load_errors++;
        fail($sformatf("%s: ld_in_ready high at edge %0d with no load open%s", part_name, k,
                       ld_in_valid ? ", and the load beat offered was taken" : ""));
      end
      if (ld_out_valid !== 1'b0) begin
        drain_errors++;
        fail($sformatf("%s: ld_out_valid high at edge %0d with no drain open%s", part_name, k,
                       ld_out_ready ? ", and the drain beat was taken" : ""));
      end

      // Partition pin registers hold nothing from before the reset
      if (k >= 3 && (bank_link_valid !== 8'h00 || bank_request_valid !== 8'h00)) begin
        pin_errors++;
        fail($sformatf("%s: partition pin registers at edge %0d hold link_valid %b request_valid %b",
                       part_name, k, bank_link_valid, bank_request_valid));
      end
    end
  end

  // One-cycle core reset from just behind the next rising edge (e0) to just ahead of the one after
  // (e1), then the checks above up to QUIET_EDGES. The driver runs at the falling edge ahead of e0,
  // where the traffic it reports is settled.
  realtime fall_time;
  realtime rise_time;

  task automatic short_reset(input string name, input bit ready_after);
    string outstanding;
    string returning;
    string counts;
    string firsts;
    string lasts;
    @(negedge core_clk);
    part_name = name;
    for (int p = 0; p < PORTS; p++) begin
      pulses[p] = 0;
      first_pulse[p] = -1;
      last_pulse[p] = -1;
    end
    stray_pulses = 0;
    load_errors = 0;
    drain_errors = 0;
    pin_errors = 0;

    // What the reset meets
    if (name == "apply") begin
      outstanding = "";
      returning = "";
      for (int p = 0; p < PORTS; p++) begin
        outstanding = {outstanding, $sformatf(" %0d", CREDITS - tile_credits[p])};
        returning = {returning, $sformatf("%b", ig_credit[p])};
        if (tile_credits[p] == CREDITS)
          fail($sformatf("%s: port %0d has no credits outstanding at the reset", name, p));
      end
      $display("%s: at the reset, credits outstanding per port%s, ig_credit %s", name, outstanding, returning);
    end
    if (name == "load") begin
      $display("%s: at the reset, %0d beats taken, ld_in_valid %b", name, loaded.size(), ld_in_valid);
      if (!(ld_in_valid && loaded.size() > 0 && loaded.size() < 2048))
        fail($sformatf("%s: no load in progress at the reset", name));
    end
    if (name == "drain") begin
      $display("%s: at the reset, ld_out_valid %b, ld_out_ready %b", name, ld_out_valid, ld_out_ready);
      if (!(ld_out_valid === 1'b1 && !ld_out_ready))
        fail($sformatf("%s: no drain beat waiting at the reset", name));
    end

    // The pulse itself
    ready_at_release = ready_after;
    assert_edge = core_edge + 1;
    if (release_lag_ps == 0)
      release_edge = assert_edge + 1;
    if (assert_lead_ps > 0) begin
      #(CORE_HALF_NS - real'(assert_lead_ps) / 1000.0);
      core_rst_n = 1'b0;
    end
    else
      @(negedge core_rst_n);
    fall_time = $realtime;
    if (release_lag_ps > 0) begin
      do
        @(posedge core_clk);
      while (core_edge < assert_edge + 1);
      #(real'(release_lag_ps) / 1000.0);
      core_rst_n = 1'b1;
      if (ready_after)
        ld_out_ready = 1'b1;
    end
    else
      @(posedge core_rst_n);
    rise_time = $realtime;
    while (core_edge < assert_edge + QUIET_EDGES)
      @(posedge core_clk);
    @(negedge core_clk);

    // Credit pulses per port
    counts = "";
    firsts = "";
    lasts = "";
    for (int p = 0; p < PORTS; p++) begin
      counts = {counts, $sformatf(" %0d", pulses[p])};
      firsts = {firsts, $sformatf(" %0d", first_pulse[p])};
      lasts = {lasts, $sformatf(" %0d", last_pulse[p])};
      if (pulses[p] != CREDITS || first_pulse[p] != FIRST_CREDIT_EDGE || last_pulse[p] != LAST_CREDIT_EDGE)
        fail($sformatf("%s: port %0d gave %0d credit pulses at edges %0d to %0d, expected %0d at edges %0d to %0d",
                       name, p, pulses[p], first_pulse[p], last_pulse[p], CREDITS, FIRST_CREDIT_EDGE, LAST_CREDIT_EDGE));
      if (tile_credits[p] != CREDITS)
        fail($sformatf("%s: tile %0d holds %0d credits after the reset", name, p, tile_credits[p]));
    end
    $display("FIGURE short_core_reset %s: low %0.3f ns, credit pulses per port%s, first at edge%s, last at edge%s",
             name, rise_time - fall_time, counts, firsts, lasts);
    $display("%s: %0d credit pulses outside edges %0d to %0d, %0d edges with ld_in_ready high, %0d with ld_out_valid high, %0d with a partition pin register set",
             name, stray_pulses, FIRST_CREDIT_EDGE, LAST_CREDIT_EDGE, load_errors, drain_errors, pin_errors);
    assert_edge = -1;
    release_edge = -1;
    ready_at_release = 1'b0;
  endtask

  // Port p sends to the bank whose index is p's bits reversed, a permutation that the
  // butterfly passes without contention, so every port returns a credit every cycle.
  function automatic int reversed(input int port);
    return {port[0], port[1], port[2]};
  endfunction

  task automatic run_short_core_reset(input string part);
    if (part != "" && part != "apply" && part != "load" && part != "drain") begin
      fail({"unknown part ", part});
      return;
    end

    // In APPLY, every tile sending at full rate
    if (part == "" || part == "apply") begin
      configure(OP_INT_ADD, 64);
      start_apply();
      if (!no_traffic)
        for (int p = 0; p < PORTS; p++)
          for (int i = 0; i < 2000; i++)
            send_update(p, row_of(reversed(p), $urandom_range(2047)), $urandom);
      core_cycles(100);
      short_reset("apply", 1'b0);
    end

    // In a load of 2,048 beats, with ld_in_valid held high through the reset
    if (part == "" || part == "load") begin
      set_window(0, 2048);
      loaded.delete();
      if (!no_traffic) begin
        ld_in_valid = 1'b1;
        reg_write(REG_CTRL, 32'(MODE_LOAD));
        while (loaded.size() < 200)
          @(posedge core_clk);
      end
      short_reset("load", 1'b0);
      ld_in_valid = 1'b0;
    end

    // In a drain, with a beat waiting for ld_out_ready, which rises with the release
    if (part == "" || part == "drain") begin
      set_window(0, 64);
      ld_out_ready = 1'b0;
      if (!no_traffic) begin
        reg_write(REG_CTRL, 32'(MODE_DRAIN));
        while (ld_out_valid !== 1'b1)
          @(posedge core_clk);
        core_cycles(8);
      end
      short_reset("drain", 1'b1);
    end

    // A load and a drain after the resets
    load_rows(16);
    drain_check(16);
  endtask

  // Apply rate of FP32 adds
  // Bin k of bank b takes its updates from port (b + k) mod 8, so each port feeds one bin of every
  // bank, and the updates to a row keep their order. With alternate set, the row changes at every
  // update between two rows of the bin.
  longint first_write[BANKS];
  longint last_write[BANKS];
  int writes[BANKS];
  bit measuring = 1'b0;

  always @(posedge core_clk) begin
    if (measuring) begin
      for (int b = 0; b < BANKS; b++)
        if (bank_write_valid[b]) begin
          if (first_write[b] < 0)
            first_write[b] = core_edge;
          last_write[b] = core_edge;
          writes[b]++;
        end
    end
  end

  function automatic bit [31:0] random_float();
    return {1'($urandom_range(1)), 8'(120 + $urandom_range(14)), 23'($urandom)};
  endfunction

  task automatic apply_pass(input bit alternate, output real worst_rate);
    bit [31:0] status;
    int sent;
    string name;
    name = alternate ? "two rows" : "one row";
    for (int b = 0; b < BANKS; b++) begin
      first_write[b] = -1;
      last_write[b] = -1;
      writes[b] = 0;
    end
    start_apply();
    measuring = 1'b1;
    sent = 0;
    for (int i = 0; i < BIN_UPDATES; i++)
      for (int step = 0; step < BANKS; step++)
        for (int p = 0; p < PORTS; p++) begin
          int bank;
          int bin;
          int row;
          bit [31:0] value;
          bank = (p + step) % BANKS;
          bin = (p - bank + BANKS) % BANKS;
          row = row_of(bank, 256 * bin + ((alternate && i % 2 == 1) ? ROW_SECOND : ROW_FIRST));
          value = random_float();
          send_update(p, row, value);
          if (sent != model_skip)
            model.update(32'(row), value);
          sent++;
        end
    send_markers();
    wait_tiles_idle();

    // EMPTY in APPLY once the superstep has been applied
    status = '0;
    for (int poll = 0; poll < 400 && !status[3]; poll++) begin
      reg_read(REG_STATUS, status);
      if (status[1:0] != MODE_APPLY)
        fail($sformatf("%s: STATUS %08h while waiting for EMPTY in APPLY", name, status));
    end
    if (!status[3])
      fail($sformatf("%s: EMPTY never set in APPLY", name));
    measuring = 1'b0;
    exit_apply();

    // Rate at each bank's apply write port
    worst_rate = 2.0;
    for (int b = 0; b < BANKS; b++) begin
      longint span;
      real rate;
      span = last_write[b] - first_write[b] + 1;
      rate = (writes[b] > 0) ? real'(writes[b]) / real'(span) : 0.0;
      if (rate < worst_rate)
        worst_rate = rate;
      $display("%s: bank %0d applied %0d updates in %0d cycles, %0.3f a cycle", name, b, writes[b], span, rate);
      if (writes[b] != BANK_UPDATES)
        fail($sformatf("%s: bank %0d applied %0d updates, expected %0d", name, b, writes[b], BANK_UPDATES));
      else if (span > BANK_UPDATES + FILL_CYCLES)
        fail($sformatf("%s: bank %0d took %0d cycles for %0d FP32 adds, more than %0d, at %0d%% of one update a cycle",
                       name, b, span, BANK_UPDATES, BANK_UPDATES + FILL_CYCLES, int'(100.0 * rate)));
    end
  endtask

  task automatic run_apply_rate_fp32_row();
    real one_row;
    real two_rows;
    configure(OP_FP_ADD, 64);
    float_beats = 1'b1;
    ld_in_data = next_beat();
    load_rows(2048);
    apply_pass(1'b0, one_row);
    apply_pass(1'b1, two_rows);
    $display("FIGURE apply_fp32_one_row_per_cycle %0.3f", one_row);
    $display("FIGURE apply_fp32_two_rows_per_cycle %0.3f", two_rows);
    drain_check(2048);
  endtask

  // Main sequence
  initial begin
    for (int p = 0; p < PORTS; p++)
      tile_credits[p] = 0;
    void'($value$plusargs("release_lag_ps=%d", release_lag_ps));
    void'($value$plusargs("assert_lead_ps=%d", assert_lead_ps));
    void'($value$plusargs("model_skip=%d", model_skip));
    no_traffic = $test$plusargs("no_traffic");
    test_name = "short_core_reset";
    void'($value$plusargs("test=%s", test_name));
    only_part = "";
    void'($value$plusargs("part=%s", only_part));
    model = new(BANKS);

    // Both resets, released apart
    core_cycles(12);
    #0.2;
    core_rst_n = 1'b1;
    repeat (3) @(posedge fabric_clk);
    #0.05;
    fabric_rst_n = 1'b1;
    core_cycles(40);
    for (int p = 0; p < PORTS; p++)
      if (tile_credits[p] != CREDITS)
        fail($sformatf("port %0d holds %0d credits after the power-up reset", p, tile_credits[p]));

    case (test_name)
      "short_core_reset": run_short_core_reset(only_part);
      "apply_rate_fp32_row": run_apply_rate_fp32_row();
      default: fail({"unknown test ", test_name});
    endcase
    finish_bench();
  end

endmodule
