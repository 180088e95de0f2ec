// Fabric reset released at many phases of fabric_clk, with register transfers from the cycle of the release
`timescale 1ns/1ps

module louver_reset_tb;

  localparam logic [7:0] LD_START = 8'h0C;
  localparam logic [7:0] LD_COUNT = 8'h10;
  localparam int FABRIC_PERIOD_PS = 1666;
  localparam int OFFSETS = 21;
  localparam int FIRST_START = -1;
  localparam int LAST_START = 5;
  localparam int TRAIN_CYCLES = 40;
  localparam int TRAIN_LIMIT = 200;
  localparam int WAIT_LIMIT = 400;

  // The interface allows ERROR for 32 fabric cycles after the fabric domain leaves
  // reset, which is two edges after the pin rises, so a transfer sampled later must
  // end with OKAY.
  localparam int ERROR_WINDOW = 34;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n;
  logic fabric_rst_n;
  wire [7:0] ig_credit;
  wire ld_in_ready;
  wire ld_out_valid;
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

  louver_src dut (
    .core_clk(core_clk),
    .fabric_clk(fabric_clk),
    .core_rst_n(core_rst_n),
    .fabric_rst_n(fabric_rst_n),
    .ig_valid(8'd0),
    .ig_eos(8'd0),
    .ig_data(512'd0),
    .ig_credit(ig_credit),
    .ld_in_valid(1'b0),
    .ld_in_ready(ld_in_ready),
    .ld_in_data(256'd0),
    .ld_out_valid(ld_out_valid),
    .ld_out_ready(1'b1),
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

  // Clocks of 0.834 and 1.666 ns, so their phase drifts by 2 ps a fabric cycle
  always #0.417 core_clk = ~core_clk;
  always #0.833 fabric_clk = ~fabric_clk;

  int errors = 0;
  longint fabric_edge = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR: %0.3f ns: %s", $realtime, message);
  endtask

  // Response lines, never unknown once two fabric edges have passed in reset
  bit checking_x = 1'b0;
  longint x_samples = 0;

  always @(fabric_clk or posedge core_clk) begin
    if (checking_x) begin
      x_samples++;
      if ($isunknown({ahb_hreadyout, ahb_hresp}))
        fail($sformatf("hreadyout %b hresp %b unknown", ahb_hreadyout, ahb_hresp));
    end
  end

  // Register model and the current release
  logic [31:0] expected [2];
  logic [31:0] previous [2];
  int okay_write_edge [2];
  int offset_ps;
  int offset_class;
  longint reference_edge;

  function automatic int register_index(input logic [7:0] address);
    return (address == LD_COUNT) ? 1 : 0;
  endfunction

  // Edges after the release at which the address phase was sampled. Edge 1 is the
  // first edge after the release. An edge at the very time of the release may count
  // either way, so it gives a range.
  function automatic int edge_low(input longint sample_edge);
    return int'(sample_edge - reference_edge) + ((offset_ps < 0) ? 1 : 0);
  endfunction

  function automatic int edge_high(input longint sample_edge);
    return int'(sample_edge - reference_edge) + ((offset_ps <= 0) ? 1 : 0);
  endfunction

  // Outcomes by offset class (release before, at and after the edge)
  int trials [3];
  int in_reset [3];
  int in_reset_error [3];
  int later_error [3];
  int later_okay [3];
  int first_okay_edge [3];
  int taken_next_edge [3];

  // Master
  // A pipelined AHB-Lite master: the next address phase is driven in the data phase
  // of the current transfer and held until ahb_hreadyout is high. It keeps the
  // address through the first ERROR cycle, so the slave must not take it there.
  typedef struct {
    bit write;
    logic [7:0] address;
    logic [31:0] data;
    int order;
    longint taken_edge;
    int waits;
    int error_cycles;
  } transfer_t;

  longint sync_edge;
  bit released = 1'b0;
  bit train_active = 1'b0;
  bit train_done = 1'b0;
  bit train_started;
  bit write_first;
  logic [7:0] train_address;
  logic [7:0] other_address;
  longint start_edge;
  bit other_checked;
  int next_order;
  int last_write_order;
  int last_okay_read_order;
  int okay_writes;
  bit last_was_read;
  int value_seed = 1;

  bit address_valid = 1'b0;
  transfer_t address_transfer;
  bit data_valid = 1'b0;
  transfer_t data_transfer;

  function automatic logic [31:0] new_value(input logic [31:0] current);
    logic [31:0] value;
    value_seed = (value_seed * 613 + 5) % 2048;
    value = 32'(value_seed);
    if (value == current)
      value = (value + 1) % 2048;
    return value;
  endfunction

  function automatic transfer_t make_transfer(input bit write, input logic [7:0] address);
    transfer_t transfer;
    transfer.write = write;
    transfer.address = address;
    transfer.data = write ? new_value(expected[register_index(address)]) : 32'd0;
    transfer.order = next_order++;
    transfer.taken_edge = -1;
    transfer.waits = 0;
    transfer.error_cycles = 0;
    if (write)
      last_write_order = transfer.order;
    last_was_read = !write;
    return transfer;
  endfunction

  // Next transfer of the train
  // After every write the train reads the register until a read ends with OKAY, so
  // a write answered OKAY but lost, or answered ERROR but applied, shows in the next
  // read before another write can hide it.
  function automatic bit choose_next(input longint next_edge, output transfer_t transfer);
    bit write_checked;
    if (!train_active || train_done || next_edge < start_edge)
      return 1'b0;
    if (next_edge - reference_edge > TRAIN_LIMIT)
      return 1'b0;
    write_checked = (last_write_order < 0) || (last_okay_read_order > last_write_order);
    if (!train_started) begin
      train_started = 1'b1;
      transfer = make_transfer(write_first, train_address);
    end else if (other_checked) begin
      return 1'b0;
    end else if (next_edge - reference_edge >= TRAIN_CYCLES && okay_writes > 0 && write_checked) begin
      transfer = make_transfer(1'b0, other_address);
    end else if (write_checked && last_was_read) begin
      transfer = make_transfer(1'b1, train_address);
    end else begin
      transfer = make_transfer(1'b0, train_address);
    end
    return 1'b1;
  endfunction

  // Outcome of one transfer against the interface
  task automatic judge(input transfer_t transfer, input bit error, input logic [31:0] read_data);
    int low;
    int high;
    int index;
    string name;
    low = edge_low(transfer.taken_edge);
    high = edge_high(transfer.taken_edge);
    index = register_index(transfer.address);
    name = $sformatf("%s of 0x%02h (offset %0d ps, address phase at edge %0d counted from the release)",
                     transfer.write ? "write" : "read", transfer.address, offset_ps, high);

    // The slave is held in reset up to the second edge after the release, and an
    // address phase taken then ends with ERROR in the next two cycles.
    if (high <= 2) begin
      in_reset[offset_class]++;
      if (error && transfer.waits == 0)
        in_reset_error[offset_class]++;
      else
        fail($sformatf("%s taken in reset: %s after %0d wait states, expected ERROR at once",
                       name, error ? "ERROR" : "OKAY", transfer.waits));
    end else if (error) begin
      later_error[offset_class]++;
      if (low > ERROR_WINDOW)
        fail($sformatf("%s answered ERROR %0d edges after the release", name, low));
    end else begin
      later_okay[offset_class]++;
      if (low < first_okay_edge[offset_class])
        first_okay_edge[offset_class] = low;
    end

    // Register model
    // A read answered OKAY in reset has already failed, so its data is not
    // compared. A wrong read is reported once, and the model then takes the value read.
    if (!error && transfer.write) begin
      previous[index] = expected[index];
      okay_write_edge[index] = high;
      expected[index] = transfer.data;
      okay_writes++;
    end
    if (!error && !transfer.write && high > 2) begin
      if (read_data !== expected[index] && okay_write_edge[index] > -1000 && read_data === previous[index])
        fail($sformatf("%s returned 0x%08h: the write of 0x%08h answered OKAY at edge %0d was lost",
                       name, read_data, expected[index], okay_write_edge[index]));
      else if (read_data !== expected[index])
        fail($sformatf("%s returned 0x%08h, expected 0x%08h", name, read_data, expected[index]));
      expected[index] = read_data;
      last_okay_read_order = transfer.order;
      if (transfer.address == other_address)
        other_checked = 1'b1;
    end
  endtask

  always @(posedge fabric_clk) begin
    bit ready;
    bit response;
    logic [31:0] read_data;
    bit present;
    transfer_t next;
    fabric_edge++;
    if (fabric_edge == 2)
      checking_x <= 1'b1;
    ready = ahb_hreadyout === 1'b1;
    response = ahb_hresp === 1'b1;
    read_data = ahb_hrdata;

    // Data phase
    if (data_valid) begin
      if (ready) begin
        if (response && data_transfer.error_cycles != 1)
          fail($sformatf("one-cycle ERROR for address phase at edge %0d", edge_high(data_transfer.taken_edge)));
        if (!response && data_transfer.error_cycles != 0)
          fail("ERROR first cycle followed by OKAY");
        judge(data_transfer, response, read_data);
        data_valid = 1'b0;
      end else if (response) begin
        data_transfer.error_cycles++;
        if (data_transfer.error_cycles > 1)
          fail("first ERROR cycle held for more than one cycle");
      end else begin
        if (data_transfer.error_cycles != 0)
          fail("ERROR first cycle followed by a wait state");
        data_transfer.waits++;
        if (data_transfer.waits > WAIT_LIMIT) begin
          fail($sformatf("transfer held the bus for %0d cycles", data_transfer.waits));
          data_valid = 1'b0;
        end
      end
    end

    // Address phase
    if (address_valid && ready) begin
      address_transfer.taken_edge = fabric_edge;
      data_transfer = address_transfer;
      data_valid = 1'b1;
      address_valid = 1'b0;
    end
    if (!address_valid) begin
      present = choose_next(fabric_edge + 1, next);
      if (present) begin
        address_transfer = next;
        address_valid = 1'b1;
      end
    end
    if (train_active && train_started && !address_valid && !data_valid)
      train_done = 1'b1;

    // Drive after the edge
    #0.1;
    if (released && sync_edge < 0 && dut.fabric_rst_sync_n === 1'b1)
      sync_edge = fabric_edge;
    ahb_hsel = address_valid;
    ahb_htrans = address_valid ? 2'b10 : 2'b00;
    ahb_hwrite = address_valid && address_transfer.write;
    ahb_haddr = address_valid ? {24'd0, address_transfer.address} : 32'd0;
    ahb_hwdata = (data_valid && data_transfer.write) ? data_transfer.data : 32'd0;
  end

  // One release
  int offsets_ps [OFFSETS] = '{-800, -600, -400, -200, -100, -50, -20, -10, -5, -1, 0,
                               1, 5, 10, 20, 50, 100, 200, 400, 600, 800};

  // Reset lengths: 0 about one cycle, 1 about two, from 2 on asserted length - 1
  // edges ahead of the setup below
  realtime shortest_reset = 1000.0;
  realtime longest_reset = 0.0;
  realtime asserted_at;

  task automatic release_trial(input int offset, input int start, input bit write, input bit use_count, input int length);
    realtime release_delay;
    realtime assert_delay;
    asserted_at = -1.0;
    if (length > 1 && fabric_rst_n) begin
      @(posedge fabric_clk);
      #0.3;
      fabric_rst_n = 1'b0;
      asserted_at = $realtime;
      repeat (length - 1) @(posedge fabric_clk);
    end else begin
      @(posedge fabric_clk);
    end

    // Three edges ahead of the reference edge, so that the master can drive an
    // address phase for the edge before it
    #0.1;
    offset_ps = offset;
    offset_class = (offset < 0) ? 0 : ((offset == 0) ? 1 : 2);
    reference_edge = fabric_edge + 3;
    start_edge = reference_edge + start;
    write_first = write;
    train_address = use_count ? LD_COUNT : LD_START;
    other_address = use_count ? LD_START : LD_COUNT;
    train_started = 1'b0;
    other_checked = 1'b0;
    next_order = 0;
    last_write_order = -1;
    last_okay_read_order = -1;
    okay_writes = 0;
    last_was_read = 1'b0;
    train_done = 1'b0;
    sync_edge = -1;
    released = 1'b0;
    train_active = 1'b1;
    trials[offset_class]++;

    // A short reset still covers the edge before the reference edge and lasts
    // longer than one cycle
    release_delay = (3 * FABRIC_PERIOD_PS - 100 + offset) / 1000.0;
    if (length == 0)
      assert_delay = (release_delay - 1.7 < (2 * FABRIC_PERIOD_PS - 150) / 1000.0) ?
                     release_delay - 1.7 : (2 * FABRIC_PERIOD_PS - 150) / 1000.0;
    else
      assert_delay = (FABRIC_PERIOD_PS + 200) / 1000.0;
    fork
      if (fabric_rst_n) begin
        #(assert_delay);
        fabric_rst_n = 1'b0;
        asserted_at = $realtime;
      end
      begin
        #(release_delay);
        fabric_rst_n = 1'b1;
        released = 1'b1;
      end
    join
    if (asserted_at >= 0.0 && $realtime - asserted_at < shortest_reset)
      shortest_reset = $realtime - asserted_at;
    if (asserted_at >= 0.0 && $realtime - asserted_at > longest_reset)
      longest_reset = $realtime - asserted_at;

    wait (train_done);
    train_active = 1'b0;
    if (!other_checked)
      fail($sformatf("offset %0d ps, start edge %0d: no write ended with OKAY and was read back", offset, start));

    // The synchronized reset must rise on the second edge after the release
    if (sync_edge < 0 || edge_low(sync_edge) > 2 || edge_high(sync_edge) < 2)
      fail($sformatf("offset %0d ps: synchronized reset released at edge %0d after the release", offset, edge_high(sync_edge)));
    if (edge_low(sync_edge) == 2 && edge_high(sync_edge) == 3)
      taken_next_edge[offset_class]++;
  endtask

  string class_names [3] = '{"before the edge", "at the edge", "after the edge"};

  initial begin
    int trial;
    int offset_counts [3];
    for (int c = 0; c < 3; c++) begin
      offset_counts[c] = 0;
      trials[c] = 0;
      in_reset[c] = 0;
      taken_next_edge[c] = 0;
      in_reset_error[c] = 0;
      later_error[c] = 0;
      later_okay[c] = 0;
      first_okay_edge[c] = 1000;
    end
    for (int r = 0; r < 2; r++) begin
      expected[r] = 32'd0;
      previous[r] = 32'd0;
      okay_write_edge[r] = -1000;
    end
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_haddr = 32'd0;
    ahb_hwdata = 32'd0;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;

    // Core out of reset and settled, fabric still in reset
    repeat (12) @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
    repeat (80) @(posedge fabric_clk);

    // Every offset, start edge and kind of first transfer
    trial = 0;
    for (int o = 0; o < OFFSETS; o++)
      for (int start = FIRST_START; start <= LAST_START; start++)
        for (int kind = 0; kind < 2; kind++) begin
          release_trial(offsets_ps[o], start, kind == 0, ((o + start) % 2) != 0, trial % 4);
          trial++;
        end

    for (int o = 0; o < OFFSETS; o++)
      offset_counts[(offsets_ps[o] < 0) ? 0 : ((offsets_ps[o] == 0) ? 1 : 2)]++;
    for (int c = 0; c < 3; c++)
      $display("RESULT release %s: %0d offsets, %0d trials; in reset %0d transfers, %0d ERROR at once; after it %0d ERROR, %0d OKAY, first OKAY at edge %0d",
               class_names[c], offset_counts[c], trials[c], in_reset[c], in_reset_error[c], later_error[c], later_okay[c], first_okay_edge[c]);
    $display("RESULT release at the edge: the synchronizer took it on that edge in %0d of %0d trials, on the next in %0d",
             trials[1] - taken_next_edge[1], trials[1], taken_next_edge[1]);
    $display("RESULT resets of %0.2f to %0.2f fabric cycles, response lines sampled %0d times",
             shortest_reset * 1000.0 / FABRIC_PERIOD_PS, longest_reset * 1000.0 / FABRIC_PERIOD_PS, x_samples);

    for (int c = 0; c < 3; c++)
      if (in_reset_error[c] == 0 || later_okay[c] == 0)
        fail($sformatf("release %s saw no transfer in reset or no OKAY", class_names[c]));
    if (trial != OFFSETS * (LAST_START - FIRST_START + 1) * 2)
      fail("not every trial ran");

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
