// Louver-SRC top-level self-checking testbench
`timescale 1ns/1ps

`ifndef LOUVER_DUT
`define LOUVER_DUT louver_src
`endif

module louver_tb;
  import louver_model_pkg::*;

  localparam int PORTS = 8;
  localparam int CREDITS = 8;
  localparam bit [7:0] REG_CTRL = 8'h00;
  localparam bit [7:0] REG_OP = 8'h04;
  localparam bit [7:0] REG_THRESHOLD = 8'h08;
  localparam bit [7:0] REG_LD_START = 8'h0C;
  localparam bit [7:0] REG_LD_COUNT = 8'h10;
  localparam bit [7:0] REG_STATUS = 8'h14;
  localparam bit [7:0] REG_DROPPED = 8'h18;
  localparam bit [7:0] REG_SUPERSTEPS = 8'h1C;
  localparam bit [7:0] REG_ID = 8'h20;
  localparam bit [1:0] MODE_IDLE = 2'd0;
  localparam bit [1:0] MODE_LOAD = 2'd1;
  localparam bit [1:0] MODE_APPLY = 2'd2;
  localparam bit [1:0] MODE_DRAIN = 2'd3;
  localparam int AHB_SLOTS = 1024;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  real core_period = 0.8333;
  real fabric_period = 1.6667;

  // Ports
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
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic ahb_hmastlock;
  logic [31:0] ahb_hwdata;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire ahb_hresp;
  logic scan_en;
  logic [32:0] scan_in;
  wire [32:0] scan_out;

  `LOUVER_DUT dut (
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
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hmastlock(ahb_hmastlock),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Bench state
  louver_model model;
  string test_name;
  int num_banks;
  int errors;
  bit live;
  longint core_cycle;

  typedef struct packed {
    bit eos;
    bit [31:0] row;
    bit [31:0] value;
  } flit_t;

  flit_t tile_queue[PORTS][$];
  bit open_updates;
  int tile_credits[PORTS];
  int tile_sent[PORTS];
  int tile_returned[PORTS];
  int tile_stall_pct;
  bit measure_on;
  longint measure_updates;
  longint measure_cycles;

  bit [255:0] load_queue[$];
  int load_gap_pct;
  int load_expected;
  bit [255:0] drain_expected[$];
  bit [31:0] drain_local_row[$];
  int drain_ready_pct;
  int drain_taken;
  bit prev_out_valid;
  bit prev_out_ready;
  bit [255:0] prev_out_data;
  bit prev_core_rst_n;

  typedef struct packed {
    bit other;
    bit [1:0] trans;
    bit write;
    bit [31:0] addr;
    bit [31:0] wdata;
    bit [2:0] size;
  } ahb_req_t;

  ahb_req_t ahb_queue[$];
  int ahb_issued;
  int ahb_completed;
  bit [31:0] ahb_result_data[AHB_SLOTS];
  bit ahb_result_err[AHB_SLOTS];
  bit ahb_result_abort[AHB_SLOTS];
  ahb_req_t ahb_address;
  bit ahb_address_valid;
  int ahb_address_id;
  ahb_req_t ahb_data;
  bit ahb_data_valid;
  int ahb_data_id;
  bit ahb_data_ours;
  bit other_hreadyout;
  int other_wait_pct;
  bit other_traffic;
  bit fabric_release_now;

  bit [31:0] exp_op;
  bit [31:0] exp_threshold;
  bit [31:0] exp_ld_start;
  bit [31:0] exp_ld_count;
  int exp_supersteps;

  assign ahb_hready = ahb_data_ours ? ahb_hreadyout : other_hreadyout;

  // Reporting
  task automatic fail(input string message);
    errors++;
    if (errors <= 40)
      $display("ERROR: %0.3f ns, core cycle %0d: %s", $realtime, core_cycle, message);
  endtask

  // Probes outside the bench may add errors on this event
  event finishing;

  task automatic finish_bench();
    -> finishing;
    #0.01;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // Clocks
  initial begin
    if ($value$plusargs("period_ns=%f", core_period))
      $display("core_clk period %0.4f ns", core_period);
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #0.3;
    forever begin
      fabric_clk = ~fabric_clk;
      #(fabric_period / 2.0);
    end
  end

  // Watchdog
  initial begin
    longint limit_ns;
    limit_ns = 200000;
    if ($value$plusargs("watchdog_ns=%d", limit_ns))
      $display("watchdog %0d ns", limit_ns);
    #(limit_ns * 1ns);
    fail("watchdog expired");
    finish_bench();
  end

  // Tile models
  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    for (int p = 0; p < PORTS; p++) begin
      if (!core_rst_n) begin
        tile_credits[p] = 0;
        tile_sent[p] = 0;
        tile_returned[p] = 0;
        ig_valid[p] <= 1'b0;
      end
      else begin
        if (ig_credit[p] === 1'b1) begin
          tile_credits[p]++;
          tile_returned[p]++;
          if (tile_returned[p] - tile_sent[p] > CREDITS)
            fail($sformatf("port %0d got more than %0d credits outstanding", p, CREDITS));
        end
        if (ig_valid[p] && !ig_eos[p] && measure_on)
          measure_updates++;
        if (tile_queue[p].size() > 0 && tile_credits[p] > 0 && $urandom_range(99) >= tile_stall_pct) begin
          flit_t flit;
          flit = tile_queue[p].pop_front();
          tile_credits[p]--;
          tile_sent[p]++;
          ig_valid[p] <= 1'b1;
          ig_eos[p] <= flit.eos;
          if (flit.eos)
            ig_data[64*p +: 64] <= {$urandom, $urandom};
          else
            ig_data[64*p +: 64] <= {flit.row, flit.value};
        end
        else begin
          ig_valid[p] <= 1'b0;
          ig_eos[p] <= $urandom_range(1);
          ig_data[64*p +: 64] <= {$urandom, $urandom};
        end
      end
    end
    if (measure_on)
      measure_cycles++;
  end

  always @(negedge core_rst_n) begin
    for (int p = 0; p < PORTS; p++)
      tile_credits[p] = 0;
  end

  // Load port model
  always @(posedge core_clk) begin
    if (core_rst_n && live && ld_in_ready && load_expected <= 0)
      fail("ld_in_ready high outside a load");
    if (core_rst_n && ld_in_valid && ld_in_ready) begin
      if (load_expected > 0)
        load_expected--;
      void'(load_queue.pop_front());
    end
    if (load_queue.size() > 0 && (ld_in_valid || $urandom_range(99) >= load_gap_pct)) begin
      ld_in_valid <= 1'b1;
      ld_in_data <= load_queue[0];
    end
    else begin
      ld_in_valid <= 1'b0;
      ld_in_data <= {8{$urandom}};
    end
  end

  // Drain port model and valid/ready stability
  always @(posedge core_clk) begin
    if (core_rst_n && prev_core_rst_n && live) begin
      if (prev_out_valid && !prev_out_ready) begin
        if (!ld_out_valid)
          fail("ld_out_valid fell before the beat was taken");
        else if (ld_out_data !== prev_out_data)
          fail("ld_out_data changed while the beat was offered");
      end
      if (ld_out_valid && drain_expected.size() == 0)
        fail("ld_out_valid high outside a drain");
      if (ld_out_valid && ld_out_ready && drain_expected.size() > 0) begin
        bit [255:0] expected;
        bit [31:0] local_row;
        expected = drain_expected.pop_front();
        local_row = drain_local_row.pop_front();
        drain_taken++;
        if (ld_out_data !== expected) begin
          for (int b = 0; b < 8; b++)
            if (ld_out_data[32*b +: 32] !== expected[32*b +: 32])
              fail($sformatf("drain local row %0d lane %0d: got %08h expected %08h", local_row, b,
                             ld_out_data[32*b +: 32], expected[32*b +: 32]));
        end
      end
    end
    prev_out_valid <= ld_out_valid;
    prev_out_ready <= ld_out_ready;
    prev_out_data <= ld_out_data;
    prev_core_rst_n <= core_rst_n;
    ld_out_ready <= $urandom_range(99) < drain_ready_pct;
  end

  // First credits after each core reset release
  // Every port pulses in the cycles after edges 5 to 12 counted from the release, so
  // the pulses are sampled high at edges 6 to 13. A release within 20 ps of an edge
  // is left unchecked, since its edge count is then a matter of event order.
  int release_edge;
  bit release_counting;
  real release_time;
  real last_core_edge;
  int releases_checked;

  always @(posedge core_rst_n) begin
    release_edge = 0;
    release_time = $realtime;
    release_counting = ($realtime - last_core_edge) > 0.02;
  end

  always @(negedge core_rst_n)
    release_counting = 1'b0;

  always @(posedge core_clk) begin
    if (release_counting && core_rst_n) begin
      bit expected;
      release_edge++;
      if (release_edge == 1 && $realtime - release_time < 0.02)
        release_counting = 1'b0;
      else begin
        expected = release_edge >= 6 && release_edge <= 13;
        if (ig_credit !== {8{expected}})
          fail($sformatf("ig_credit %b at edge %0d after the core reset release, expected %b",
                         ig_credit, release_edge, {8{expected}}));
        if (release_edge == 14) begin
          release_counting = 1'b0;
          releases_checked++;
        end
      end
    end
    last_core_edge = $realtime;
  end

  // Nothing completes while the core domain is in reset
  always @(negedge core_rst_n) begin
    #0.001;
    if (live) begin
      if (ig_credit !== 8'h00 || ld_in_ready !== 1'b0 || ld_out_valid !== 1'b0)
        fail($sformatf("outputs not low at core reset assertion: ig_credit %b ld_in_ready %b ld_out_valid %b",
                       ig_credit, ld_in_ready, ld_out_valid));
    end
    load_expected = 0;
    drain_expected.delete();
    drain_local_row.delete();
  end

  always @(posedge core_clk) begin
    if (live && !core_rst_n) begin
      if (ig_credit !== 8'h00)
        fail("ig_credit pulse while core_rst_n is low");
      if (ld_in_ready !== 1'b0)
        fail("ld_in_ready high while core_rst_n is low");
      if (ld_out_valid !== 1'b0)
        fail("ld_out_valid high while core_rst_n is low");
    end
  end

  // AHB-Lite master with a second slave on the same bus
  always @(posedge fabric_clk) begin
    bit bus_ready;
    bus_ready = ahb_hready;
    if (!fabric_rst_n && !fabric_release_now) begin
      if (ahb_data_valid)
        ahb_complete(ahb_data_id, 32'h0, 1'b1, 1'b1);
      if (ahb_address_valid)
        ahb_complete(ahb_address_id, 32'h0, 1'b1, 1'b1);
      ahb_data_valid = 1'b0;
      ahb_address_valid = 1'b0;
      ahb_data_ours <= 1'b0;
      other_hreadyout <= 1'b1;
      ahb_hsel <= 1'b0;
      ahb_htrans <= 2'b00;
    end
    else begin
      if (ahb_data_valid && bus_ready) begin
        if (ahb_data.other)
          ahb_complete(ahb_data_id, 32'h0, 1'b0, 1'b0);
        else
          ahb_complete(ahb_data_id, ahb_hrdata, ahb_hresp, 1'b0);
        ahb_data_valid = 1'b0;
      end
      if (bus_ready) begin
        if (ahb_address_valid) begin
          ahb_data = ahb_address;
          ahb_data_id = ahb_address_id;
          ahb_data_valid = 1'b1;
          ahb_address_valid = 1'b0;
        end
        if (ahb_queue.size() > 0) begin
          ahb_address = ahb_queue.pop_front();
          ahb_address_id = ahb_issued_next();
          ahb_address_valid = 1'b1;
        end
        ahb_hsel <= ahb_address_valid && !ahb_address.other;
        ahb_htrans <= ahb_address_valid ? ahb_address.trans : 2'b00;
        ahb_haddr <= ahb_address_valid ? ahb_address.addr : $urandom;
        ahb_hwrite <= ahb_address_valid ? ahb_address.write : 1'b0;
        ahb_hsize <= ahb_address_valid ? ahb_address.size : 3'd2;
        ahb_hburst <= 3'd0;
        ahb_hprot <= 4'b0011;
        ahb_hwdata <= ahb_data_valid ? ahb_data.wdata : $urandom;
        ahb_data_ours <= ahb_data_valid && !ahb_data.other;
        other_hreadyout <= (ahb_data_valid && ahb_data.other) ? ($urandom_range(99) >= other_wait_pct) : 1'b1;
      end
      else if (ahb_data_valid && ahb_data.other) begin
        other_hreadyout <= $urandom_range(99) >= other_wait_pct;
      end
    end
  end

  int ahb_slots_taken;

  function automatic int ahb_issued_next();
    ahb_slots_taken++;
    return ahb_slots_taken - 1;
  endfunction

  function automatic void ahb_complete(int id, bit [31:0] data, bit err, bit abort);
    ahb_result_data[id % AHB_SLOTS] = data;
    ahb_result_err[id % AHB_SLOTS] = err;
    ahb_result_abort[id % AHB_SLOTS] = abort;
    ahb_completed = id + 1;
  endfunction

  // AHB-Lite response checker
  bit check_data_phase;
  bit check_transfer;
  bit check_error_first;
  bit check_first_cycle;
  int check_wait;

  always @(posedge fabric_clk) begin
    if (!fabric_rst_n || !live) begin
      check_data_phase = 1'b0;
      check_error_first = 1'b0;
    end
    else begin
      if (check_data_phase) begin
        if (check_error_first && !(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b1))
          fail("AHB ERROR response not held for its second cycle");
        if (!check_error_first && ahb_hreadyout === 1'b1 && ahb_hresp === 1'b1)
          fail("AHB one-cycle ERROR response");
        if (!check_transfer && check_first_cycle && !(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0))
          fail("AHB IDLE or BUSY transfer not answered with a zero-wait OKAY");
        if ($isunknown({ahb_hreadyout, ahb_hresp}))
          fail("AHB response unknown in a data phase");
        check_error_first = ahb_hresp === 1'b1 && ahb_hreadyout === 1'b0;
        check_first_cycle = 1'b0;
        check_wait++;
        if (check_wait > 400)
          fail("AHB transfer holds the bus for over 400 cycles");
        if (ahb_hreadyout === 1'b1)
          check_data_phase = 1'b0;
      end
      if (ahb_hsel && ahb_hready) begin
        check_data_phase = 1'b1;
        check_transfer = ahb_htrans[1];
        check_error_first = 1'b0;
        check_first_cycle = 1'b1;
        check_wait = 0;
      end
    end
  end

  // Register access
  task automatic ahb_issue(input ahb_req_t request, output int id);
    id = ahb_issued;
    ahb_issued++;
    ahb_queue.push_back(request);
  endtask

  task automatic ahb_wait(input int id, output bit [31:0] data, output bit err, output bit abort);
    int cycles;
    cycles = 0;
    while (ahb_completed <= id) begin
      @(posedge fabric_clk);
      cycles++;
      if (cycles > 20000) begin
        fail("AHB transfer never completed");
        finish_bench();
      end
    end
    data = ahb_result_data[id % AHB_SLOTS];
    err = ahb_result_err[id % AHB_SLOTS];
    abort = ahb_result_abort[id % AHB_SLOTS];
  endtask

  task automatic ahb_access(input bit write, input bit [31:0] addr, input bit [31:0] wdata, input bit [2:0] size,
                            output bit [31:0] rdata, output bit err);
    ahb_req_t request;
    int id;
    bit abort;
    request.other = 1'b0;
    request.trans = 2'b10;
    request.write = write;
    request.addr = addr;
    request.wdata = wdata;
    request.size = size;
    ahb_issue(request, id);
    ahb_wait(id, rdata, err, abort);
  endtask

  task automatic reg_write(input bit [7:0] addr, input bit [31:0] data);
    bit [31:0] rdata;
    bit err;
    for (int attempt = 0; attempt < 400; attempt++) begin
      ahb_access(1'b1, (32'($urandom_range(24'hFFFFFF)) << 8) | 32'(addr), data, 3'd2, rdata, err);
      if (!err)
        return;
    end
    fail($sformatf("register write %02h never answered OKAY", addr));
  endtask

  task automatic reg_read(input bit [7:0] addr, output bit [31:0] data);
    bit err;
    for (int attempt = 0; attempt < 400; attempt++) begin
      ahb_access(1'b0, (32'($urandom_range(24'hFFFFFF)) << 8) | 32'(addr), 32'h0, 3'd2, data, err);
      if (!err)
        return;
    end
    fail($sformatf("register read %02h never answered OKAY", addr));
  endtask

  task automatic reg_check(input bit [7:0] addr, input bit [31:0] expected, input string what);
    bit [31:0] data;
    reg_read(addr, data);
    if (data !== expected)
      fail($sformatf("%s: register %02h reads %08h, expected %08h", what, addr, data, expected));
  endtask

  task automatic wait_state(input bit [1:0] mode, input int max_polls = 4000);
    bit [31:0] status;
    for (int poll = 0; poll < max_polls; poll++) begin
      reg_read(REG_STATUS, status);
      if (status[1:0] == mode) begin
        if (mode == MODE_IDLE && !status[3])
          fail($sformatf("STATUS %08h in IDLE without EMPTY", status));
        return;
      end
    end
    fail($sformatf("state %0d never reached", mode));
    finish_bench();
  endtask

  task automatic wait_supersteps(input int expected);
    bit [31:0] value;
    for (int poll = 0; poll < 200; poll++) begin
      reg_read(REG_SUPERSTEPS, value);
      if (value == expected)
        return;
    end
    fail($sformatf("SUPERSTEPS reads %0d, expected %0d", value, expected));
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic fabric_cycles(input int count);
    repeat (count) @(posedge fabric_clk);
  endtask

  // Load and drain
  function automatic bit [255:0] random_beat();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  task automatic set_window(input int start, input int count);
    reg_write(REG_LD_START, 32'(start));
    reg_write(REG_LD_COUNT, 32'(count));
    exp_ld_start = 32'(start);
    exp_ld_count = 32'(count);
  endtask

  task automatic load_rows(input int start, input int count, input bit [255:0] beats[$]);
    int cycles;
    set_window(start, count);
    load_expected = count;
    foreach (beats[i]) begin
      load_queue.push_back(beats[i]);
      model.load_beat((start + i) % ROWS_PER_BANK, beats[i]);
    end
    reg_write(REG_CTRL, 32'(MODE_LOAD));
    cycles = 0;
    while (load_expected > 0) begin
      @(posedge core_clk);
      cycles++;
      if (cycles > 20 * count + 2000) begin
        fail($sformatf("load stalled with %0d beats left", load_expected));
        finish_bench();
      end
    end
    wait_state(MODE_IDLE);
    if (load_queue.size() != 0)
      fail("load left beats behind");
  endtask

  task automatic load_random(input int start, input int count);
    bit [255:0] beats[$];
    for (int i = 0; i < count; i++)
      beats.push_back(random_beat());
    load_rows(start, count, beats);
  endtask

  task automatic drain_start(input int start, input int count);
    set_window(start, count);
    drain_taken = 0;
    for (int i = 0; i < count; i++) begin
      drain_expected.push_back(model.drain_beat((start + i) % ROWS_PER_BANK));
      drain_local_row.push_back(32'((start + i) % ROWS_PER_BANK));
    end
    reg_write(REG_CTRL, 32'(MODE_DRAIN));
  endtask

  task automatic drain_finish(input int count);
    int cycles;
    cycles = 0;
    while (drain_expected.size() > 0) begin
      @(posedge core_clk);
      cycles++;
      if (cycles > 20 * count + 2000) begin
        fail($sformatf("drain stalled with %0d beats left", drain_expected.size()));
        finish_bench();
      end
    end
    wait_state(MODE_IDLE);
  endtask

  task automatic drain_check(input int start, input int count);
    drain_start(start, count);
    drain_finish(count);
  endtask

  // Updates
  task automatic configure(input bit [2:0] op, input int threshold);
    reg_write(REG_OP, 32'(op));
    reg_write(REG_THRESHOLD, 32'(threshold));
    exp_op = 32'(op);
    exp_threshold = 32'(threshold);
    model.op = op;
  endtask

  task automatic start_apply();
    reg_write(REG_CTRL, 32'(MODE_APPLY));
    wait_state(MODE_APPLY);
  endtask

  task automatic send_update(input int port, input bit [31:0] row, input bit [31:0] value, input bit commit = 1'b1);
    flit_t flit;
    flit.eos = 1'b0;
    flit.row = row;
    flit.value = value;
    tile_queue[port].push_back(flit);
    open_updates = 1'b1;
    if (commit)
      model.update(row, value);
  endtask

  task automatic send_marker(input int port);
    flit_t flit;
    flit.eos = 1'b1;
    flit.row = 32'h0;
    flit.value = 32'h0;
    tile_queue[port].push_back(flit);
  endtask

  task automatic send_markers();
    for (int p = 0; p < PORTS; p++)
      send_marker(p);
    exp_supersteps++;
    open_updates = 1'b0;
  endtask

  // Every flit sent and its credit back
  task automatic wait_tiles_idle(input int max_cycles = 100000);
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
      if (cycles > max_cycles) begin
        for (int p = 0; p < PORTS; p++)
          $display("port %0d: %0d flits queued, %0d credits", p, tile_queue[p].size(), tile_credits[p]);
        fail("tiles never got all credits back");
        finish_bench();
      end
    end while (busy);
  endtask

  task automatic exit_apply();
    reg_write(REG_CTRL, 32'(MODE_IDLE));
    wait_state(MODE_IDLE);
  endtask

  // Once every update sent belongs to a superstep that has ended, the bins swap by themselves
  // (the plan's bank partition rule), so EMPTY must rise without leaving APPLY.
  task automatic wait_empty_in_apply();
    bit [31:0] status;
    for (int poll = 0; poll < 300; poll++) begin
      reg_read(REG_STATUS, status);
      if (status[1:0] != MODE_APPLY || status[2]) begin
        fail($sformatf("STATUS %08h while waiting for EMPTY in APPLY", status));
        return;
      end
      if (status[3])
        return;
    end
    fail("EMPTY never set in APPLY after the last superstep ended");
  endtask

  task automatic apply_and_exit();
    wait_tiles_idle();
    wait_supersteps(exp_supersteps);
    if (!open_updates)
      wait_empty_in_apply();
    exit_apply();
  endtask

  function automatic int row_of(input int bank, input int local_row);
    return local_row * num_banks + bank;
  endfunction

  function automatic int random_row_in(input int first_local, input int locals);
    return row_of($urandom_range(num_banks - 1), first_local + $urandom_range(locals - 1));
  endfunction

  function automatic bit [31:0] fp(input real value);
    return louver_model::from_real(value);
  endfunction

  // Register file checks common to every run
  task automatic check_registers(input string when);
    reg_check(REG_OP, exp_op, {when, " OP"});
    reg_check(REG_THRESHOLD, exp_threshold, {when, " THRESHOLD"});
    reg_check(REG_LD_START, exp_ld_start, {when, " LD_START"});
    reg_check(REG_LD_COUNT, exp_ld_count, {when, " LD_COUNT"});
    reg_check(REG_SUPERSTEPS, 32'(exp_supersteps), {when, " SUPERSTEPS"});
  endtask

  task automatic reset_expectations();
    exp_op = 0;
    exp_threshold = 64;
    exp_ld_start = 0;
    exp_ld_count = 0;
    exp_supersteps = 0;
  endtask

  // Runs
  task automatic run_load_drain();
    bit [31:0] status;
    bit [255:0] beats[$];
    for (int i = 0; i < ROWS_PER_BANK; i++)
      beats.push_back(random_beat());
    load_gap_pct = 10;

    // Load from 1500 with wrap, reading STATUS while it runs
    set_window(1500, ROWS_PER_BANK);
    load_expected = ROWS_PER_BANK;
    foreach (beats[i]) begin
      load_queue.push_back(beats[i]);
      model.load_beat((1500 + i) % ROWS_PER_BANK, beats[i]);
    end
    reg_write(REG_CTRL, 32'(MODE_LOAD));
    reg_read(REG_STATUS, status);
    if (status[1:0] != MODE_LOAD || status[27:16] > ROWS_PER_BANK || status[27:16] == 0)
      fail($sformatf("STATUS %08h during a load", status));
    reg_write(REG_CTRL, 32'(MODE_DRAIN));
    reg_write(REG_LD_START, 32'd7);
    reg_check(REG_CTRL, 32'(MODE_LOAD), "CTRL after a write ignored in LOAD");
    while (load_expected > 0)
      @(posedge core_clk);
    wait_state(MODE_IDLE);
    check_registers("after load");
    reg_check(REG_CTRL, 32'(MODE_LOAD), "CTRL after a load");

    // Drain every row once from 700, with a CTRL write ignored in DRAIN
    drain_ready_pct = 80;
    drain_start(700, ROWS_PER_BANK);
    reg_write(REG_CTRL, 32'(MODE_LOAD));
    reg_check(REG_CTRL, 32'(MODE_DRAIN), "CTRL after a write ignored in DRAIN");
    drain_finish(ROWS_PER_BANK);
    reg_check(REG_CTRL, 32'(MODE_DRAIN), "CTRL after a drain");

    // Short transfers, wrap and zero count
    load_random(2046, 4);
    drain_check(2045, 5);
    set_window(100, 0);
    reg_write(REG_CTRL, 32'(MODE_LOAD));
    wait_state(MODE_IDLE);
    reg_write(REG_CTRL, 32'(MODE_DRAIN));
    wait_state(MODE_IDLE);
    drain_check(0, ROWS_PER_BANK);
  endtask

  task automatic run_int_ops();
    int rows[$];
    load_random(100, 64);
    for (int i = 0; i < 48; i++)
      rows.push_back(random_row_in(100, 64));
    for (int op = OP_INT_ADD; op <= OP_INT_MAX; op++) begin
      configure(3'(op), 64);
      start_apply();
      for (int p = 0; p < PORTS; p++) begin
        for (int i = 0; i < 120; i++) begin
          int row;
          bit [31:0] value;
          row = rows[$urandom_range(rows.size() - 1)];
          value = ($urandom_range(3) == 0) ? $urandom : 32'($signed($urandom_range(2000)) - 1000);
          send_update(p, 32'(row), value);
          if ($urandom_range(4) == 0)
            send_update(p, 32'(row), value ^ 32'h8000_0001);
        end
      end
      send_markers();
      apply_and_exit();
      drain_check(100, 64);
    end
    check_registers("after int_ops");
  endtask

  bit [31:0] specials[16] = '{
    32'h0000_0000, 32'h8000_0000, 32'h7F80_0000, 32'hFF80_0000,
    32'h7FC0_0000, 32'h7F80_0001, 32'hFFC0_0000, 32'hFF80_0001,
    32'h0000_0001, 32'h8000_0001, 32'h007F_FFFF, 32'h807F_FFFF,
    32'h3F80_0000, 32'hBF80_0000, 32'h7F7F_FFFF, 32'h0080_0000
  };

  task automatic run_fp_min_max(input bit [2:0] op);
    bit [255:0] beats[$];
    bit [31:0] neutral;
    int n;
    int locals;
    neutral = (op == OP_FP_MIN) ? 32'h7FFF_FFFF : 32'hFFFF_FFFF;
    locals = 512 / num_banks;

    // Two ports to one row, and one port against the row's value, every ordered pair
    for (int k = 0; k < locals; k++)
      beats.push_back(random_beat());
    for (int i = 0; i < 16; i++)
      for (int j = 0; j < 16; j++) begin
        n = 16 * i + j;
        beats[n / num_banks][32 * (n % num_banks) +: 32] = neutral;
        beats[(n + 256) / num_banks][32 * ((n + 256) % num_banks) +: 32] = specials[i];
      end
    configure(op, 64);
    load_rows(0, locals, beats);
    start_apply();
    for (int i = 0; i < 16; i++)
      for (int j = 0; j < 16; j++) begin
        n = 16 * i + j;
        send_update(n % PORTS, 32'(n), specials[i]);
        send_update((n + 3) % PORTS, 32'(n), specials[j]);
        send_update((n + 5) % PORTS, 32'(n + 256), specials[j]);
      end
    send_markers();
    apply_and_exit();
    drain_check(0, locals);
  endtask

  task automatic run_fp_add();
    bit [255:0] beats[$];
    int rows;
    real base[$];

    // Exact sums of small integers and powers of two from every port
    configure(OP_FP_ADD, 64);
    rows = 32 * num_banks;
    for (int k = 0; k < 32; k++)
      beats.push_back(random_beat());
    for (int r = 0; r < rows; r++)
      beats[r / num_banks][32 * (r % num_banks) +: 32] = fp(real'($signed($urandom_range(128)) - 64));

    // Special cases in the rows above
    beats[0][31:0] = 32'h7F80_0000;
    beats[0][63:32] = 32'h7F80_0000;
    beats[1][31:0] = 32'h8000_0000;
    beats[1][63:32] = 32'h8000_0000;
    beats[2][31:0] = fp(3.0);
    beats[2][63:32] = fp(-3.0);
    beats[3][31:0] = 32'h00C0_0000;
    beats[3][63:32] = 32'h80C0_0000;
    beats[4][31:0] = 32'h7F7F_FFFF;
    beats[4][63:32] = 32'hFF7F_FFFF;
    beats[5][31:0] = fp(1.0);
    beats[5][63:32] = 32'h7FC0_0000;
    beats[6][31:0] = 32'h8000_0000;
    beats[6][63:32] = fp(1.0);
    beats[0][95:64] = 32'h0;
    beats[1][95:64] = 32'h0;
    load_rows(0, 32, beats);
    start_apply();
    for (int r = 8 * num_banks; r < rows; r++)
      for (int u = 0; u < 3; u++) begin
        int e;
        e = $urandom_range(16) - 8;
        if ($urandom_range(1))
          send_update($urandom_range(PORTS - 1), 32'(r), fp(real'($signed($urandom_range(64)) - 32)));
        else
          send_update($urandom_range(PORTS - 1), 32'(r), fp(($urandom_range(1) ? -1.0 : 1.0) * (2.0 ** e)));
      end
    send_update(1, row_of(0, 0), 32'hFF80_0000);
    send_update(2, row_of(0, 0), fp(5.0));
    send_update(3, row_of(1, 0), fp(7.0));
    send_update(4, row_of(1, 0), fp(-7.0));
    send_update(5, row_of(0, 1), 32'h0000_0005);
    send_update(6, row_of(0, 1), 32'h8000_0000);
    send_update(7, row_of(1, 1), 32'h8000_0000);
    send_update(0, row_of(1, 1), 32'h8000_0003);
    send_update(1, row_of(0, 2), fp(-3.0));
    send_update(2, row_of(1, 2), fp(1.0));
    send_update(3, row_of(1, 2), fp(2.0));
    send_update(4, row_of(0, 3), 32'h8080_0000);
    send_update(5, row_of(1, 3), 32'h0080_0000);
    send_update(6, row_of(0, 4), 32'h7F7F_FFFF);
    send_update(7, row_of(1, 4), 32'hFF7F_FFFF);
    send_update(0, row_of(0, 5), 32'h7F80_0001);
    send_update(1, row_of(0, 5), fp(2.0));
    send_update(2, row_of(1, 5), fp(1.0));
    send_update(3, row_of(1, 5), 32'hFF80_0000);
    send_update(4, row_of(0, 6), 32'h0000_0001);
    send_update(5, row_of(1, 6), 32'h807F_FFFF);
    send_update(6, row_of(1, 6), fp(-1.0));

    // Rounding, in order from one port to one row
    send_update(2, row_of(2, 0), fp(1.0));
    send_update(2, row_of(2, 0), fp(2.0 ** -24));
    send_update(2, row_of(2, 0), fp(2.0 ** -23));
    send_update(2, row_of(2, 0), fp(2.0 ** -24));
    send_update(3, row_of(2, 1), fp(2.0 ** 24));
    send_update(3, row_of(2, 1), fp(1.0));
    send_update(3, row_of(2, 1), fp(3.0));
    send_update(3, row_of(2, 1), fp(-1.5));

    // Random binary32 values, in order from one port to one row
    for (int k = 0; k < 4; k++)
      for (int i = 0; i < 40; i++)
        send_update(4 + k, row_of(3, k), {1'($urandom_range(1)), 8'(100 + $urandom_range(54)), 23'($urandom)});
    send_markers();
    apply_and_exit();
    drain_check(0, 32);
  endtask

  // Cancellation, tiny normal operands and NaN results in every bank
  // Case c sits at local row c of every bank, with one update a row.
  task automatic run_fp_cases();
    bit [31:0] dest_values[$];
    bit [31:0] update_values[$];
    bit [31:0] left;
    bit [31:0] right;
    bit [255:0] beats[$];

    // Near path with every count of cancelled bits: exponents one apart, then equal
    for (int apart = 1; apart >= 0; apart--)
      for (int top = 1 - apart; top < 24; top++)
        for (int variant = 0; variant < 4; variant++) begin
          if (apart) begin
            left = {1'b0, 8'd130, 23'd0};
            right = {1'b1, 8'd129, 23'((1 << 23) - (1 << top))};
          end
          else begin
            left = {1'b0, 8'd129, 23'(1 << (top - 1))};
            right = {1'b1, 8'd129, 23'd0};
          end
          if (variant[0]) begin
            left[31] = !left[31];
            right[31] = !right[31];
          end
          dest_values.push_back(variant[1] ? right : left);
          update_values.push_back(variant[1] ? left : right);
        end

    // Normal operands whose exponent field has a single bit set
    for (int k = 0; k < 8; k++)
      for (int variant = 0; variant < 4; variant++) begin
        left = {1'b0, 8'(1 << k), 23'($urandom)};
        right = {variant[0], 8'(1 << k), 23'($urandom)};
        dest_values.push_back(variant[1] ? right : left);
        update_values.push_back(variant[1] ? left : right);
      end

    // Zeros and subnormals against normals whose exponent field is 1 to 26
    // Up to 26 places apart, a zero taken as a nonzero operand would still reach the rounding bits.
    for (int e = 1; e <= 26; e++)
      for (int variant = 0; variant < 4; variant++) begin
        left = {1'($urandom_range(1)), 8'(e), 23'($urandom)};
        right = {1'($urandom_range(1)), 8'd0, variant[0] ? 23'($urandom_range(23'h7F_FFFF, 1)) : 23'd0};
        dest_values.push_back(variant[1] ? right : left);
        update_values.push_back(variant[1] ? left : right);
      end

    // NaN operands and opposite infinities
    dest_values = {dest_values, 32'h7FC0_0000, 32'h3F80_0000, 32'h7F80_0001, 32'hFFC0_0000, 32'hFF80_0001,
                   32'hFF80_0000, 32'h7F80_0000, 32'hFF80_0000, 32'h7FC0_0000, 32'h7F80_0001, 32'h8000_0000,
                   32'h7F7F_FFFF, 32'h7F80_0000, 32'hFF80_0000};
    update_values = {update_values, 32'h3F80_0000, 32'h7FC0_0000, 32'h0000_0000, 32'hC000_0000, 32'h7F80_0000,
                     32'h7FFF_FFFF, 32'hFF80_0000, 32'h7F80_0000, 32'hFFC0_0000, 32'h7F80_0001, 32'hFFFF_FFFF,
                     32'hFF80_0001, 32'h7F80_0000, 32'hFF80_0000};

    configure(OP_FP_ADD, 64);
    for (int c = 0; c < dest_values.size(); c++)
      beats.push_back({8{dest_values[c]}});
    load_rows(0, beats.size(), beats);
    start_apply();
    foreach (update_values[c])
      for (int b = 0; b < num_banks; b++)
        send_update((c + b) % PORTS, 32'(row_of(b, c)), update_values[c]);
    send_markers();
    apply_and_exit();
    drain_check(0, beats.size());
  endtask

  task automatic run_fp_ops();
    run_fp_cases();
    run_fp_add();
    run_fp_min_max(OP_FP_MIN);
    run_fp_min_max(OP_FP_MAX);
    check_registers("after fp_ops");
  endtask

  task automatic run_thresholds();
    load_random(0, ROWS_PER_BANK);
    for (int pass = 0; pass < 2; pass++) begin
      configure(OP_INT_ADD, pass == 0 ? 1 : 64);
      start_apply();

      // One bin of bank 2, far more updates than it holds
      for (int i = 0; i < 200; i++)
        send_update(i % PORTS, 32'(row_of(2 % num_banks, $urandom_range(255))), $urandom);
      send_markers();

      // Supersteps with only markers
      send_markers();
      send_markers();

      // A superstep larger than a set in bank 1
      for (int i = 0; i < 600; i++)
        send_update($urandom_range(PORTS - 1), 32'(row_of(1, $urandom_range(ROWS_PER_BANK - 1))), $urandom);
      send_markers();

      // One bin of every bank filled past two sets, so each bank sees the superstep end while it
      // still drains, and its last partial set waits for the swap at the end of the superstep
      for (int i = 0; i < 150 * num_banks; i++)
        send_update(i % PORTS, 32'(row_of(i % num_banks, $urandom_range(255))), $urandom);
      send_markers();
      apply_and_exit();
      check_registers("after thresholds");
    end
    drain_check(0, ROWS_PER_BANK);
  endtask

  task automatic run_backpressure();
    tile_stall_pct = 45;
    load_gap_pct = 40;
    drain_ready_pct = 35;
    other_wait_pct = 70;
    other_traffic = 1'b1;
    load_random(300, 200);
    configure(OP_FP_MAX, 16);
    start_apply();
    for (int i = 0; i < 2400; i++) begin
      bit [31:0] value;
      value = ($urandom_range(9) == 0) ? specials[$urandom_range(15)] : $urandom;
      send_update($urandom_range(PORTS - 1), 32'(random_row_in(300, 200)), value);
    end
    send_markers();
    apply_and_exit();
    configure(OP_INT_ADD, 64);
    start_apply();
    for (int i = 0; i < 1200; i++)
      send_update($urandom_range(PORTS - 1), 32'(random_row_in(300, 200)), $urandom);
    send_markers();
    apply_and_exit();
    drain_check(300, 200);
    other_traffic = 1'b0;
    check_registers("after backpressure");
  endtask

  task automatic run_out_of_range();
    int limit;
    int dropped;
    bit [31:0] data;
    bit err;
    int id;
    ahb_req_t request;
    limit = num_banks * ROWS_PER_BANK;

    // Bus errors change nothing
    configure(OP_INT_MAX, 20);
    set_window(5, 17);
    for (int i = 0; i < 8; i++) begin
      bit [7:0] bad;
      bad = (i == 0) ? 8'h24 : (i == 1) ? 8'h28 : (i == 2) ? 8'h40 : (i == 3) ? 8'hFC :
            (i == 4) ? 8'h01 : (i == 5) ? 8'h06 : (i == 6) ? 8'h0B : 8'h13;
      ahb_access(1'b1, 32'(bad), 32'h3, 3'd2, data, err);
      if (!err)
        fail($sformatf("write to %02h answered OKAY", bad));
      ahb_access(1'b0, 32'(bad), 32'h0, 3'd2, data, err);
      if (!err)
        fail($sformatf("read of %02h answered OKAY", bad));
    end
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      ahb_access(1'b1, 32'(REG_THRESHOLD), 32'd9, 3'(size), data, err);
      if (!err)
        fail($sformatf("write of size %0d answered OKAY", size));
      ahb_access(1'b0, 32'(REG_OP), 32'h0, 3'(size), data, err);
      if (!err)
        fail($sformatf("read of size %0d answered OKAY", size));
    end

    // IDLE and BUSY with the slave selected
    for (int t = 0; t < 2; t++) begin
      request.other = 1'b0;
      request.trans = 2'(t);
      request.write = 1'b1;
      request.addr = 32'(REG_THRESHOLD);
      request.wdata = 32'd3;
      request.size = 3'd2;
      ahb_issue(request, id);
    end
    reg_read(REG_ID, data);

    // Out-of-range fields and read-only registers
    reg_write(REG_THRESHOLD, 32'd0);
    reg_write(REG_THRESHOLD, 32'd65);
    reg_write(REG_OP, 32'd6);
    reg_write(REG_OP, 32'd7);
    reg_write(REG_LD_COUNT, 32'd2049);
    reg_write(REG_LD_COUNT, 32'd4095);
    reg_write(REG_SUPERSTEPS, 32'd77);
    reg_write(REG_ID, 32'h0);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    check_registers("after ignored writes");
    reg_check(REG_ID, 32'h4C53_0000 | 32'(num_banks), "ID");
    reg_check(REG_STATUS, 32'h0000_0008, "STATUS in IDLE");
    reg_write(REG_THRESHOLD, 32'hFFFF_FF05);
    exp_threshold = 5;
    reg_write(REG_LD_COUNT, 32'd2048);
    exp_ld_count = 2048;
    check_registers("after reserved bits");

    // Updates at and above the limit, with their aliases loaded
    load_random(0, 16);
    configure(OP_INT_ADD, 8);
    start_apply();
    dropped = 0;
    for (int i = 0; i < 200; i++) begin
      int port;
      bit [31:0] row;
      port = $urandom_range(PORTS - 1);
      case ($urandom_range(5))
        0: row = 32'(limit);
        1: row = 32'(limit + $urandom_range(16 * num_banks - 1));
        2: row = 32'hFFFF_FFFF - $urandom_range(7);
        3: row = 32'h8000_0000 + 32'(row_of($urandom_range(num_banks - 1), $urandom_range(15)));
        default: row = 32'(random_row_in(0, 16));
      endcase
      if (row >= limit)
        dropped++;
      send_update(port, row, $urandom);
    end
    send_markers();

    // IDLE-only registers hold in APPLY
    reg_write(REG_OP, 32'(OP_FP_ADD));
    reg_write(REG_THRESHOLD, 32'd33);
    reg_write(REG_LD_START, 32'd44);
    reg_write(REG_LD_COUNT, 32'd55);
    reg_write(REG_CTRL, 32'(MODE_APPLY));
    apply_and_exit();
    check_registers("after writes in APPLY");
    reg_check(REG_DROPPED, 32'(dropped), "DROPPED");
    if (model.dropped != dropped)
      fail("model dropped count differs");

    // Write to clear, then count again
    reg_write(REG_DROPPED, 32'hDEAD_BEEF);
    reg_check(REG_DROPPED, 32'h0, "DROPPED after clear");
    start_apply();
    for (int p = 0; p < PORTS; p++) begin
      send_update(p, 32'(limit + p), 32'd1);
      send_update(p, 32'(row_of(p % num_banks, 3)), 32'd1);
    end
    send_markers();
    apply_and_exit();
    reg_check(REG_DROPPED, 32'(PORTS), "DROPPED after second batch");
    drain_check(0, 16);
  endtask

  // V to s, W to w, X to r, Y to r, Z to s, back to back from one port into one bank
  task automatic run_r14();
    int sequence_index;
    bit [255:0] beats[$];
    for (int k = 0; k < 128; k++)
      beats.push_back('0);
    for (int k = 0; k < 128; k++)
      for (int b = 0; b < num_banks; b++)
        beats[k][32*b +: 32] = fp(real'(b + 1));
    sequence_index = 0;
    load_random(128, ROWS_PER_BANK - 128);
    for (int pass = 0; pass < 6; pass++) begin
      bit [2:0] op;
      int threshold;
      op = (pass < 3) ? OP_FP_ADD : OP_INT_ADD;
      threshold = (pass % 3 == 0) ? 5 : (pass % 3 == 1) ? 64 : 1;
      configure(op, threshold);
      load_rows(0, 128, beats);
      start_apply();
      for (int layout = 0; layout < 2; layout++) begin
        for (int repeat_index = 0; repeat_index < 4; repeat_index++) begin
          int port;
          int bank;
          int base;
          int s;
          int w;
          int r;
          port = (sequence_index + repeat_index) % PORTS;
          bank = (3 + repeat_index) % num_banks;
          base = 8 * (4 * layout + repeat_index);
          s = row_of(bank, base);
          w = row_of(bank, base + 2);
          r = (layout == 0) ? row_of(bank, base + 5) : row_of(bank, base + 1);
          send_update(port, s, (op == OP_FP_ADD) ? fp(2.0) : 32'd2);
          send_update(port, w, (op == OP_FP_ADD) ? fp(64.0) : 32'd64);
          send_update(port, r, (op == OP_FP_ADD) ? fp(8.0) : 32'd8);
          send_update(port, r, (op == OP_FP_ADD) ? fp(16.0) : 32'd16);
          send_update(port, s, (op == OP_FP_ADD) ? fp(4.0) : 32'd4);
        end
        wait_tiles_idle();
        sequence_index++;
      end
      send_markers();

      // A read held behind the wait, in every destination SRAM of every bank
      // Two adds to row r make the second wait, the add to row p behind it is held with its row
      // already read, and the add to row q, in the next word, waits behind that. Each group has
      // bin and destination SRAM s to itself in its superstep, so the four drain back to back.
      for (int bank = 0; bank < num_banks; bank++)
        for (int s = 0; s < 8; s++) begin
          int port;
          int base;
          port = (bank + s) % PORTS;
          base = 256 * s + 128;
          send_update(port, row_of(bank, base), (op == OP_FP_ADD) ? fp(2.0) : 32'd2);
          send_update(port, row_of(bank, base), (op == OP_FP_ADD) ? fp(8.0) : 32'd8);
          send_update(port, row_of(bank, base + 2), (op == OP_FP_ADD) ? fp(32.0) : 32'd32);
          send_update(port, row_of(bank, base + 5), (op == OP_FP_ADD) ? fp(128.0) : 32'd128);
        end
      send_markers();
      apply_and_exit();
      drain_check(0, 128);
    end
    drain_check(128, ROWS_PER_BANK - 128);
  endtask

  task automatic core_reset_pulse(input int cycles);
    @(posedge core_clk);
    #(core_period * 0.6);
    core_rst_n = 1'b0;
    for (int p = 0; p < PORTS; p++)
      tile_queue[p].delete();
    load_queue.delete();
    repeat (cycles) @(posedge core_clk);
  endtask

  // Flits offered before the first credit after a core reset
  task automatic queue_unapplied(input int per_port, inout flit_t held[$]);
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < per_port; i++) begin
        flit_t flit;
        flit.eos = 1'b0;
        flit.row = 32'(random_row_in(0, 32));
        flit.value = $urandom;
        tile_queue[p].push_back(flit);
        held.push_back(flit);
      end
  endtask

  // Register write whose address phase falls in the first fabric cycle after the core reset ends
  task automatic release_core_with_write(input bit [7:0] addr, input bit [31:0] value, output bit applied);
    ahb_req_t request;
    bit [31:0] data;
    bit err;
    bit abort;
    int id;
    request.other = 1'b0;
    request.trans = 2'b10;
    request.write = 1'b1;
    request.addr = 32'(addr);
    request.wdata = value;
    request.size = 3'd2;
    @(negedge fabric_clk);
    ahb_issue(request, id);
    @(posedge fabric_clk);
    #(fabric_period * 0.25);
    core_rst_n = 1'b1;
    ahb_wait(id, data, err, abort);
    applied = !err;
  endtask

  // Address phase of a transfer taken, or the transfer over
  task automatic wait_address_taken(input int id);
    while (!(ahb_data_valid && ahb_data_id >= id) && ahb_completed <= id)
      @(posedge fabric_clk);
  endtask

  // Core reset some fabric cycles after the address phase of a register write
  // A write in flight is applied before the reset or not at all, so whatever the
  // response, every register reads its reset value afterwards. A handshake that
  // takes up the held request again after the reset shows here as a changed register.
  task automatic core_reset_during_write(input int trial);
    ahb_req_t request;
    bit [31:0] data;
    bit err;
    bit abort;
    int id;
    request.other = 1'b0;
    request.trans = 2'b10;
    request.write = 1'b1;
    request.size = 3'd2;
    case (trial % 4)
      0: begin request.addr = 32'(REG_THRESHOLD); request.wdata = 32'd5; end
      1: begin request.addr = 32'(REG_CTRL); request.wdata = 32'(MODE_APPLY); end
      2: begin request.addr = 32'(REG_LD_START); request.wdata = 32'h3A5; end
      default: begin request.addr = 32'(REG_OP); request.wdata = 32'(OP_FP_MAX); end
    endcase
    ahb_issue(request, id);
    wait_address_taken(id);
    repeat (trial % 12) @(posedge fabric_clk);
    #(fabric_period * (0.05 + 0.1 * ((trial * 7) % 10)));
    core_rst_n = 1'b0;
    repeat (1 + trial % 3) @(posedge core_clk);
    #(core_period * 0.3);
    core_rst_n = 1'b1;
    ahb_wait(id, data, err, abort);
    reset_expectations();
    reg_check(REG_CTRL, 32'h0, "CTRL after a core reset across a write");
    reg_check(REG_STATUS, 32'h0000_0008, "STATUS after a core reset across a write");
    check_registers("after a core reset across a write");
    reg_write(REG_LD_COUNT, 32'(100 + trial));
    exp_ld_count = 32'(100 + trial);
    reg_check(REG_LD_COUNT, exp_ld_count, "LD_COUNT after a core reset across a write");
    reg_check(REG_ID, 32'h4C53_0000 | 32'(num_banks), "ID after a core reset across a write");
  endtask

  // Short core reset, then an access to THRESHOLD some fabric edges after the release
  // The slave sees the core through a synchronizer, so for a few edges after a short
  // reset it may still take an address phase as if the core were ready. The release
  // falls rise_delay after fabric edge 0, and the address phase is sampled at edge
  // 1 + offset, from inside the ERROR window to the first OKAY answers (edge 13).
  localparam int SHORT_PHASES = 8;
  localparam int SHORT_OFFSETS = 14;
  int short_write_okay;
  int short_write_error;
  int short_read_okay;
  int short_read_error;

  task automatic short_core_reset_access(input int trial);
    ahb_req_t request;
    bit [31:0] previous;
    bit [31:0] written;
    bit [31:0] data;
    bit [31:0] after;
    bit err;
    bit abort;
    bit taken;
    bit write;
    int id;
    int offset;
    int phase;
    int cycles;
    real rise_delay;
    real fall_time;
    real rise_time;
    real address_time;
    string kind;
    string what;

    write = (trial % 2) == 0;
    kind = "read";
    if (write)
      kind = "write";
    offset = (trial / 2) % SHORT_OFFSETS;
    phase = (trial / (2 * SHORT_OFFSETS)) % SHORT_PHASES;
    cycles = 1 + trial / (2 * SHORT_OFFSETS * SHORT_PHASES);
    previous = 32'(2 + trial % 31);
    written = 32'(33 + trial % 31);
    rise_delay = fabric_period * (real'(phase) + 0.5) / real'(SHORT_PHASES);
    request.other = 1'b0;
    request.trans = 2'b10;
    request.write = write;
    request.addr = 32'(REG_THRESHOLD);
    request.wdata = written;
    request.size = 3'd2;
    reg_write(REG_THRESHOLD, previous);

    // Edge -2, then the reset and the access side by side
    @(posedge fabric_clk);
    fork
      begin
        #(2.0 * fabric_period + rise_delay - real'(cycles) * core_period);
        core_rst_n = 1'b0;
        fall_time = $realtime;
        #(real'(cycles) * core_period);
        core_rst_n = 1'b1;
        rise_time = $realtime;
      end
      begin
        repeat (1 + offset) @(posedge fabric_clk);
        @(negedge fabric_clk);
        ahb_issue(request, id);
        @(posedge fabric_clk);
        @(posedge fabric_clk);
        address_time = $realtime;
        taken = ahb_hsel && ahb_htrans[1] && ahb_hready && ahb_hwrite == write;
      end
    join
    ahb_wait(id, data, err, abort);
    reg_read(REG_THRESHOLD, after);

    what = $sformatf("%s of THRESHOLD at fabric edge %0d after a %0d-cycle core reset (low %0.3f to %0.3f ns, address phase %0.3f ns): %s",
                     kind, 1 + offset, cycles, fall_time, rise_time, address_time, abort ? "cut" : err ? "ERROR" : "OKAY");
    if ($test$plusargs("short_reset_trace"))
      $display("%s, data %08h, THRESHOLD then %08h (previous %08h, written %08h)", what, data, after, previous, written);
    if (!taken)
      fail({"address phase not at its edge: ", what});
    if (write && !err && after !== written)
      fail($sformatf("%s, THRESHOLD reads %08h, expected the written %08h", what, after, written));
    else if (write && err && after !== 32'd64)
      fail($sformatf("%s, THRESHOLD reads %08h, expected its reset value 64 (written %08h, previous %08h)",
                     what, after, written, previous));
    else if (!write && after !== 32'd64)
      fail($sformatf("%s, THRESHOLD reads %08h afterwards, expected 64 (previous %08h)", what, after, previous));
    if (!write && !err && data !== 32'd64)
      fail($sformatf("%s with %08h, expected 64 (previous %08h)", what, data, previous));

    if (write && !err)
      short_write_okay++;
    else if (write)
      short_write_error++;
    else if (!err)
      short_read_okay++;
    else
      short_read_error++;
    exp_threshold = after;
  endtask

  // Core reset while a drain streams: no beat after the reset, and IDLE afterwards
  task automatic core_reset_during_drain();
    drain_ready_pct = 70;
    load_random(0, 256);
    drain_start(0, 256);
    while (drain_taken < 60)
      @(posedge core_clk);
    core_reset_pulse(2);
    #(core_period * 0.5);
    core_rst_n = 1'b1;
    reset_expectations();
    core_cycles(40);
    reg_check(REG_STATUS, 32'h0000_0008, "STATUS after a core reset during a drain");
    reg_check(REG_CTRL, 32'h0, "CTRL after a core reset during a drain");
    check_registers("after a core reset during a drain");
    drain_ready_pct = 100;
  endtask

  task automatic run_core_reset();
    bit [31:0] data;
    bit err;
    bit applied;
    flit_t held[$];
    bit [255:0] beats[$];

    // Reset while updates stream
    load_random(0, 32);
    configure(OP_INT_ADD, 16);
    start_apply();
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < 400; i++)
        send_update(p, 32'(random_row_in(0, 32)), $urandom, 1'b0);
    core_cycles(150);
    core_reset_pulse(6);

    // Access during reset gets ERROR
    ahb_access(1'b0, 32'(REG_ID), 32'h0, 3'd2, data, err);
    if (!err)
      fail("AHB read answered OKAY during core reset");
    ahb_access(1'b1, 32'(REG_THRESHOLD), 32'd9, 3'd2, data, err);
    if (!err)
      fail("AHB write answered OKAY during core reset");

    // Flits wait for the first credit, a write for the first fabric cycle
    queue_unapplied(4, held);
    reset_expectations();
    release_core_with_write(REG_LD_START, 32'h123, applied);
    $display("core_reset: write in the first fabric cycle after reset answered %s", applied ? "OKAY" : "ERROR");
    if (applied)
      exp_ld_start = 32'h123;
    core_cycles(20);
    for (int p = 0; p < PORTS; p++)
      if (tile_returned[p] != CREDITS)
        fail($sformatf("port %0d returned %0d credits in 20 cycles after reset", p, tile_returned[p]));
    check_registers("after core reset");
    reg_check(REG_STATUS, 32'h0000_0008, "STATUS after core reset");
    reg_check(REG_DROPPED, 32'h0, "DROPPED after core reset");

    // Resets across register writes, then across a drain
    for (int trial = 0; trial < 24; trial++)
      core_reset_during_write(trial);

    // One- and two-cycle resets with an access just after the release
    short_write_okay = 0;
    short_write_error = 0;
    short_read_okay = 0;
    short_read_error = 0;
    for (int trial = 0; trial < 4 * SHORT_OFFSETS * SHORT_PHASES; trial++)
      short_core_reset_access(trial);
    $display("core_reset: after short resets, writes %0d OKAY %0d ERROR, reads %0d OKAY %0d ERROR",
             short_write_okay, short_write_error, short_read_okay, short_read_error);
    data = exp_threshold;
    reset_expectations();
    exp_threshold = data;
    check_registers("after short core resets");
    core_reset_during_drain();

    // Reset in the middle of a load
    set_window(0, ROWS_PER_BANK);
    load_expected = ROWS_PER_BANK;
    for (int i = 0; i < ROWS_PER_BANK; i++)
      load_queue.push_back(random_beat());
    reg_write(REG_CTRL, 32'(MODE_LOAD));
    while (load_expected > ROWS_PER_BANK - 100)
      @(posedge core_clk);
    core_reset_pulse(3);
    held.delete();
    queue_unapplied(8, held);
    for (int i = 0; i < ROWS_PER_BANK; i++)
      beats.push_back(random_beat());
    foreach (beats[i])
      load_queue.push_back(beats[i]);
    reset_expectations();
    release_core_with_write(REG_LD_COUNT, 32'(ROWS_PER_BANK), applied);
    if (applied)
      exp_ld_count = ROWS_PER_BANK;
    reg_check(REG_LD_COUNT, exp_ld_count, "LD_COUNT written in the first cycle after core reset");

    // Full reload; the first beat has been offered since the first cycle
    reg_write(REG_LD_COUNT, 32'(ROWS_PER_BANK));
    exp_ld_count = ROWS_PER_BANK;
    load_expected = ROWS_PER_BANK;
    foreach (beats[i])
      model.load_beat(i, beats[i]);
    reg_write(REG_CTRL, 32'(MODE_LOAD));
    while (load_expected > 0)
      @(posedge core_clk);
    wait_state(MODE_IDLE);

    // The flits held since the reset, then a short apply
    foreach (held[i])
      model.update(held[i].row, held[i].value);
    configure(OP_INT_ADD, 64);
    start_apply();
    for (int i = 0; i < 200; i++)
      send_update($urandom_range(PORTS - 1), 32'(random_row_in(0, 32)), $urandom);
    send_markers();
    apply_and_exit();
    drain_check(0, ROWS_PER_BANK);
  endtask

  // Fabric reset some cycles after an access was issued
  // The first access's address phase is sampled at edge 1 + first_offset after the release.
  task automatic fabric_reset_pulse(input int delay, input int cycles, input bit access_first,
                                    input ahb_req_t first, output int first_id,
                                    input int first_offset = 0, input real phase = 0.3);
    repeat (delay) @(posedge fabric_clk);
    #(fabric_period * phase);
    fabric_rst_n = 1'b0;
    repeat (cycles) @(posedge fabric_clk);
    @(negedge fabric_clk);
    fabric_release_now = 1'b1;
    first_id = -1;
    if (access_first && first_offset == 0)
      ahb_issue(first, first_id);
    @(posedge fabric_clk);
    #0.05;
    fabric_rst_n = 1'b1;
    @(negedge fabric_clk);
    fabric_release_now = 1'b0;
    if (access_first && first_offset > 0) begin
      repeat (first_offset - 1) @(negedge fabric_clk);
      ahb_issue(first, first_id);
    end
  endtask

  // Access cut by a fabric reset, then an access to another register as the slave
  // leaves reset. A handshake that re-arms before the core's acknowledge of the cut
  // access has come and gone answers the second access with the first one's data,
  // or completes a write that never reached the registers.
  task automatic fabric_reset_stale(input bit write, input int delay, input int cycles, input int offset,
                                    input real phase);
    ahb_req_t request;
    bit [31:0] data;
    bit [31:0] second_data;
    bit err;
    bit abort;
    bit second_err;
    bit second_abort;
    bit [31:0] previous;
    bit [31:0] written;
    int id;
    int second_id;
    request.other = 1'b0;
    request.trans = 2'b10;
    request.size = 3'd2;
    request.write = write;
    previous = exp_ld_start;
    written = (previous == 32'h2AA) ? 32'h555 : 32'h2AA;
    if (write) begin
      request.addr = 32'(REG_LD_START);
      request.wdata = 32'h7FF;
    end
    else
      request.addr = 32'(REG_ID);
    ahb_issue(request, id);
    wait_address_taken(id);
    request.addr = 32'(REG_LD_START);
    request.wdata = written;
    fabric_reset_pulse(delay, cycles, 1'b1, request, second_id, offset, phase);
    ahb_wait(id, data, err, abort);
    ahb_wait(second_id, second_data, second_err, second_abort);
    if (!second_err && !write && second_data !== previous)
      fail($sformatf("LD_START read just after a fabric reset gave %08h, expected %08h", second_data, previous));
    reg_read(REG_LD_START, data);
    if ($test$plusargs("stale_trace"))
      $display("stale write %0d delay %0d cycles %0d offset %0d phase %0.2f: first %s, second %s %08h, LD_START %08h",
               write, delay, cycles, offset, phase, abort ? "cut" : err ? "ERROR" : "OKAY",
               second_err ? "ERROR" : "OKAY", second_data, data);
    if (write) begin
      if (!second_err && data !== written)
        fail($sformatf("LD_START reads %08h after an OKAY write just after a fabric reset, expected %08h",
                       data, written));
      else if (second_err && data !== previous && data !== 32'h7FF)
        fail($sformatf("LD_START reads %08h after writes cut by a fabric reset", data));
    end
    else if (data !== previous)
      fail($sformatf("LD_START reads %08h after reads only, expected %08h", data, previous));
    exp_ld_start = data;
    if (data === 32'h7FF) begin
      reg_write(REG_LD_START, 32'h2AA);
      exp_ld_start = 32'h2AA;
    end
  endtask

  task automatic run_fabric_reset();
    bit [31:0] data;
    bit [31:0] previous;
    bit [31:0] written;
    bit [31:0] first_data;
    bit err;
    bit abort;
    bit first_err;
    bit first_abort;
    bit cut_done;
    bit first_done;
    int cut_aborted;
    int cut_applied;
    int first_okay;
    int first_error;
    int id;
    int first_id;
    ahb_req_t request;
    request.other = 1'b0;
    request.trans = 2'b10;
    request.size = 3'd2;
    set_window(32'h2AA, 10);
    cut_aborted = 0;
    cut_applied = 0;
    first_okay = 0;
    first_error = 0;

    // Writes cut by a reset land whole or not at all
    for (int trial = 0; trial < 14; trial++) begin
      previous = exp_ld_start;
      written = (previous == 32'h2AA) ? 32'h555 : 32'h2AA;
      request.write = 1'b1;
      request.addr = 32'(REG_LD_START);
      request.wdata = written;
      ahb_issue(request, id);
      request.write = trial[0];
      request.wdata = 32'h0F0;
      fabric_reset_pulse(trial % 10, 1 + trial % 3, trial >= 4, request, first_id);
      ahb_wait(id, data, err, abort);
      cut_done = !err && !abort;

      // Retried through the ERROR window; the first OKAY must take effect
      exp_threshold = trial[0] ? 32'd21 : 32'd42;
      reg_write(REG_THRESHOLD, exp_threshold);
      reg_check(REG_THRESHOLD, exp_threshold, "THRESHOLD written just after fabric reset");
      first_done = 1'b0;
      if (first_id >= 0) begin
        ahb_wait(first_id, first_data, first_err, first_abort);
        first_done = !first_err;
        if (first_done && !trial[0] && first_data !== previous && first_data !== written)
          fail($sformatf("read in the first cycle after fabric reset gave %08h", first_data));
        if (first_done && !trial[0] && cut_done && first_data !== written)
          fail($sformatf("read in the first cycle after fabric reset gave %08h, expected %08h", first_data, written));
      end
      reg_read(REG_LD_START, data);
      if (abort) begin
        cut_aborted++;
        if (data === written)
          cut_applied++;
      end
      if (first_id >= 0) begin
        if (first_done)
          first_okay++;
        else
          first_error++;
      end
      if (first_done && trial[0]) begin
        if (data !== 32'h0F0)
          fail($sformatf("LD_START reads %08h after an OKAY write in the first cycle after fabric reset", data));
      end
      else if (cut_done && data !== written)
        fail($sformatf("LD_START reads %08h after an OKAY write, expected %08h", data, written));
      else if (err && !abort && data !== previous)
        fail($sformatf("LD_START reads %08h after an ERROR write, expected %08h", data, previous));
      else if (data !== previous && data !== written)
        fail($sformatf("LD_START reads %08h after a write cut by fabric reset (old %08h, new %08h)", data, previous, written));
      exp_ld_start = data;
      if (data !== 32'h2AA && data !== 32'h555) begin
        reg_write(REG_LD_START, 32'h2AA);
        exp_ld_start = 32'h2AA;
      end
    end

    $display("fabric_reset: %0d writes cut (%0d applied), first-cycle accesses %0d OKAY %0d ERROR",
             cut_aborted, cut_applied, first_okay, first_error);

    // Accesses as the slave leaves reset, after one cut while the core may still answer
    for (int trial = 0; trial < 240; trial++)
      fabric_reset_stale(trial % 2, (trial / 2) % 10, 1 + (trial / 20) % 2, 2 + (trial / 40) % 3,
                         0.2 + 0.65 * real'(trial / 120));

    // Core traffic through fabric resets
    load_gap_pct = 20;
    load_random(0, 64);
    configure(OP_INT_ADD, 32);
    start_apply();
    tile_stall_pct = 20;
    for (int i = 0; i < 3000; i++)
      send_update($urandom_range(PORTS - 1), 32'(random_row_in(0, 64)), $urandom);
    send_markers();
    for (int trial = 0; trial < 6; trial++) begin
      request.write = 1'b0;
      request.addr = 32'(REG_STATUS);
      ahb_issue(request, id);
      request.write = trial[0];
      request.addr = trial[0] ? 32'(REG_CTRL) : 32'(REG_STATUS);
      request.wdata = 32'(MODE_APPLY);
      fabric_reset_pulse(trial % 5, 1 + trial % 2, 1'b1, request, first_id);
      ahb_wait(id, data, err, abort);
      ahb_wait(first_id, data, err, abort);
      if (!err && !trial[0] && data[1:0] != MODE_APPLY)
        fail($sformatf("STATUS %08h in the first cycle after fabric reset", data));
      fabric_cycles(20);
    end
    reg_read(REG_STATUS, data);
    if (data[1:0] != MODE_APPLY)
      fail($sformatf("STATUS %08h after fabric resets in APPLY", data));
    apply_and_exit();
    check_registers("after fabric resets");
    drain_check(0, 64);
  endtask

  task automatic run_apply_exit();
    flit_t held[$];
    load_random(0, 32);
    configure(OP_INT_ADD, 64);
    start_apply();

    // First batch, with markers from ports 0 to 3 only
    for (int i = 0; i < 300; i++)
      send_update($urandom_range(PORTS - 1), 32'(random_row_in(0, 32)), $urandom);
    for (int p = 0; p < 4; p++)
      send_marker(p);
    wait_tiles_idle();

    // Exit, then every tile spends its credits
    reg_write(REG_CTRL, 32'(MODE_IDLE));
    queue_unapplied(8, held);
    wait_state(MODE_IDLE);
    core_cycles(50);
    for (int p = 0; p < PORTS; p++)
      if (tile_credits[p] != 0 || tile_queue[p].size() != 0)
        fail($sformatf("port %0d holds %0d credits after the exit", p, tile_credits[p]));
    reg_check(REG_SUPERSTEPS, 32'h0, "SUPERSTEPS with an open superstep");
    drain_check(0, 32);

    // The second APPLY takes the held flits and closes the superstep
    foreach (held[i])
      model.update(held[i].row, held[i].value);
    start_apply();
    for (int p = 4; p < PORTS; p++)
      send_marker(p);
    exp_supersteps++;
    for (int i = 0; i < 200; i++)
      send_update($urandom_range(PORTS - 1), 32'(random_row_in(0, 32)), $urandom);
    apply_and_exit();
    drain_check(0, 32);
  endtask

  task automatic run_workload();
    real figure;
    load_random(0, ROWS_PER_BANK);
    configure(OP_INT_ADD, 64);
    start_apply();
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < 3600; i++)
        send_update(p, $urandom_range(num_banks * ROWS_PER_BANK - 1), $urandom);
    core_cycles(400);
    measure_updates = 0;
    measure_cycles = 0;
    measure_on = 1'b1;
    core_cycles(2400);
    measure_on = 1'b0;
    figure = real'(measure_updates) / real'(measure_cycles) / real'(num_banks);
    $display("FIGURE bank_updates_per_cycle %0.3f", figure);
    send_markers();
    apply_and_exit();
    drain_check(0, ROWS_PER_BANK);
  endtask

  // Single updates on an idle block, for a latency probe
  task automatic run_latency();
    load_random(0, 16);
    configure(OP_INT_ADD, 64);
    start_apply();
    for (int i = 0; i < 24; i++) begin
      send_update(i % PORTS, 32'(random_row_in(0, 16)), $urandom);
      core_cycles(40);
    end
    send_markers();
    apply_and_exit();
    drain_check(0, 16);
  endtask

  // Every port sends to bank 0 at full rate
  task automatic run_single_bank();
    load_random(0, ROWS_PER_BANK);
    configure(OP_INT_ADD, 64);
    start_apply();
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < 400; i++)
        send_update(p, 32'(row_of(0, $urandom_range(ROWS_PER_BANK - 1))), $urandom);
    send_markers();
    apply_and_exit();
    drain_check(0, ROWS_PER_BANK);
  endtask

  // Main sequence
  initial begin
    bit [31:0] id_value;
    int seed;
    errors = 0;
    live = 1'b0;
    core_cycle = 0;
    ig_valid = '0;
    ig_eos = '0;
    ig_data = '0;
    ld_in_valid = 1'b0;
    ld_in_data = '0;
    ld_out_ready = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hburst = '0;
    ahb_hprot = '0;
    ahb_hmastlock = 1'b0;
    ahb_hwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    for (int p = 0; p < PORTS; p++) begin
      tile_credits[p] = 0;
      tile_sent[p] = 0;
      tile_returned[p] = 0;
    end
    tile_stall_pct = 0;
    open_updates = 1'b0;
    measure_on = 1'b0;
    measure_updates = 0;
    measure_cycles = 0;
    load_gap_pct = 0;
    load_expected = 0;
    drain_ready_pct = 100;
    drain_taken = 0;
    prev_out_valid = 1'b0;
    prev_out_ready = 1'b0;
    prev_out_data = '0;
    prev_core_rst_n = 1'b0;
    ahb_issued = 0;
    ahb_completed = 0;
    ahb_slots_taken = 0;
    ahb_address_valid = 1'b0;
    ahb_address_id = 0;
    ahb_data_valid = 1'b0;
    ahb_data_id = 0;
    ahb_data_ours = 1'b0;
    other_hreadyout = 1'b1;
    other_wait_pct = 0;
    other_traffic = 1'b0;
    fabric_release_now = 1'b0;
    check_data_phase = 1'b0;
    check_transfer = 1'b0;
    check_error_first = 1'b0;
    check_first_cycle = 1'b0;
    check_wait = 0;
    release_edge = 0;
    release_counting = 1'b0;
    release_time = 0.0;
    last_core_edge = 0.0;
    releases_checked = 0;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    reset_expectations();
    num_banks = 8;
    void'($value$plusargs("banks=%d", num_banks));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    test_name = "load_drain";
    void'($value$plusargs("test=%s", test_name));

    // Both resets, released apart
    core_cycles(12);
    #0.2;
    core_rst_n = 1'b1;
    fabric_cycles(3);
    #0.05;
    fabric_rst_n = 1'b1;
    core_cycles(2);
    live = 1'b1;
    core_cycles(24);
    for (int p = 0; p < PORTS; p++)
      if (tile_credits[p] != CREDITS)
        fail($sformatf("port %0d holds %0d credits after reset", p, tile_credits[p]));

    reg_read(REG_ID, id_value);
    if (id_value !== (32'h4C53_0000 | 32'(num_banks)))
      fail($sformatf("ID reads %08h", id_value));
    model = new(num_banks);
    check_registers("after reset");
    reg_check(REG_STATUS, 32'h0000_0008, "STATUS after reset");
    reg_check(REG_DROPPED, 32'h0, "DROPPED after reset");
    reg_check(REG_CTRL, 32'h0, "CTRL after reset");

    case (test_name)
      "load_drain": run_load_drain();
      "int_ops": run_int_ops();
      "fp_ops": run_fp_ops();
      "thresholds": run_thresholds();
      "backpressure": run_backpressure();
      "out_of_range": run_out_of_range();
      "r14": run_r14();
      "core_reset": run_core_reset();
      "fabric_reset": run_fabric_reset();
      "apply_exit": run_apply_exit();
      "workload": run_workload();
      "latency": run_latency();
      "single_bank": run_single_bank();
      default: fail({"unknown test ", test_name});
    endcase
    for (int p = 0; p < PORTS; p++)
      if (tile_queue[p].size() != 0)
        fail($sformatf("port %0d still holds %0d flits", p, tile_queue[p].size()));
    if (releases_checked == 0)
      fail("no core reset release had its first credits checked");
    finish_bench();
  end

  // Traffic for the other slave on the bus
  initial begin
    ahb_req_t request;
    forever begin
      @(posedge fabric_clk);
      if (other_traffic && ahb_queue.size() < 2 && $urandom_range(3) == 0) begin
        request.other = 1'b1;
        request.trans = 2'b10;
        request.write = $urandom_range(1);
        request.addr = 32'h4000_0000 | $urandom_range(255);
        request.wdata = $urandom;
        request.size = 3'd2;
        ahb_issued++;
        ahb_queue.push_back(request);
      end
    end
  end

endmodule
