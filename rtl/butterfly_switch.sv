// Butterfly 2x2 switch with a 2-entry queue per input and output
//
// Each input files a flit into the queue of the output that bank bit STEER_BIT
// selects, and a marker into the queue of every output that leads to an existing
// bank. Each output takes the head of one of its two queues a cycle, round robin,
// when the queue it goes to downstream has a credit (a marker needs one in every
// downstream queue it goes to). The handshake is credit based and registered: a
// queue returns a credit pulse from a flop on the edge its head leaves, and the
// sender adds that pulse to its count in the same cycle, so two entries keep a
// queue at one flit a cycle. Stage-3 switches hold the bank link credit counters.
module butterfly_switch
  import louver_pkg::*;
#(
  parameter int STEER_BIT = 2,
  parameter bit LAST_STAGE = 1'b0,
  parameter logic [1:0] OUT_MASK = 2'b11,
  parameter logic [3:0] NEXT_MASK = 4'hf,
  parameter int OUT_CREDITS = 2,
  localparam int DOWN_QUEUES = LAST_STAGE ? 1 : 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [1:0] in_valid,
  input  spine_flit_t [1:0] in_flit,
  output logic [1:0][1:0] in_credit,
  output logic [1:0] out_valid,
  output spine_flit_t [1:0] out_flit,
  input  logic [1:0][DOWN_QUEUES-1:0] out_credit,
  output logic empty
);

  localparam int COUNT_BITS = $clog2(OUT_CREDITS + 1);

  // Queues, indexed by input then output
  spine_flit_t [1:0] first [2];
  spine_flit_t [1:0] second [2];
  logic [1:0] first_valid [2];
  logic [1:0] second_valid [2];
  logic [1:0] push [2];
  logic [1:0] pop [2];

  for (genvar i = 0; i < 2; i++) begin : g_input
    for (genvar o = 0; o < 2; o++) begin : g_queue
      always_comb begin
        push[i][o] = 1'b0;
        if (in_valid[i]) begin
          if (in_flit[i].eos) begin
            push[i][o] = OUT_MASK[o];
          end else begin
            push[i][o] = (in_flit[i].bank[STEER_BIT] == o[0]);
          end
        end
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          first_valid[i][o] <= 1'b0;
          second_valid[i][o] <= 1'b0;
        end else begin
          first_valid[i][o] <= second_valid[i][o] || push[i][o] || (first_valid[i][o] && !pop[i][o]);
          second_valid[i][o] <= (second_valid[i][o] && !pop[i][o]) || (push[i][o] && first_valid[i][o] && !(pop[i][o] && !second_valid[i][o]));
        end
      end

      // The head stays in the first slot, so the output mux reads flops directly.
      always_ff @(posedge clk) begin
        if (pop[i][o] && second_valid[i][o]) begin
          first[i][o] <= second[i][o];
        end else if (push[i][o] && (pop[i][o] || !first_valid[i][o])) begin
          first[i][o] <= in_flit[i];
        end
        if (push[i][o] && first_valid[i][o] && (second_valid[i][o] || !pop[i][o])) begin
          second[i][o] <= in_flit[i];
        end
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          in_credit[i][o] <= 1'b0;
        end else begin
          in_credit[i][o] <= pop[i][o];
        end
      end
    end
  end

  // Outputs
  logic [1:0] priority_input;
  logic [1:0] queues_empty;
  logic [1:0] links_idle;

  for (genvar o = 0; o < 2; o++) begin : g_output
    logic [COUNT_BITS-1:0] credits [DOWN_QUEUES];
    logic [DOWN_QUEUES-1:0] room;
    logic [DOWN_QUEUES-1:0] used;
    logic [DOWN_QUEUES-1:0] marker_mask;
    logic [1:0] eligible;
    logic [1:0] grant;
    spine_flit_t chosen;

    for (genvar q = 0; q < DOWN_QUEUES; q++) begin : g_room
      assign room[q] = (credits[q] != '0) || out_credit[o][q];
      assign marker_mask[q] = NEXT_MASK[2 * o + q];
    end

    // Eligible heads
    for (genvar i = 0; i < 2; i++) begin : g_eligible
      logic data_room;

      if (LAST_STAGE) begin : g_bank
        assign data_room = room[0];
      end else begin : g_next
        assign data_room = room[next_queue(first[i][o].bank)];
      end

      assign eligible[i] = first_valid[i][o] && (first[i][o].eos ? &(room | ~marker_mask) : data_room);
    end

    // Round robin
    assign grant[0] = eligible[0] && (!eligible[1] || !priority_input[o]);
    assign grant[1] = eligible[1] && (!eligible[0] || priority_input[o]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        priority_input[o] <= 1'b0;
      end else if (grant[0]) begin
        priority_input[o] <= 1'b1;
      end else if (grant[1]) begin
        priority_input[o] <= 1'b0;
      end
    end

    assign pop[0][o] = grant[0];
    assign pop[1][o] = grant[1];
    assign chosen = grant[1] ? first[1][o] : first[0][o];
    assign out_valid[o] = grant[0] || grant[1];
    assign out_flit[o] = chosen;

    // Downstream credits
    if (LAST_STAGE) begin : g_bank_used
      assign used = out_valid[o];
    end else begin : g_next_used
      always_comb begin
        used = '0;
        if (out_valid[o]) begin
          if (chosen.eos) begin
            used = marker_mask;
          end else begin
            used[next_queue(chosen.bank)] = 1'b1;
          end
        end
      end
    end

    for (genvar q = 0; q < DOWN_QUEUES; q++) begin : g_count
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          credits[q] <= COUNT_BITS'(OUT_CREDITS);
        end else begin
          credits[q] <= credits[q] + COUNT_BITS'(out_credit[o][q]) - COUNT_BITS'(used[q]);
        end
      end
    end

    // A bank link is idle when every credit is back, which also covers the
    // spine register and the bank's input buffer.
    assign queues_empty[o] = !first_valid[0][o] && !first_valid[1][o];
    if (LAST_STAGE) begin : g_link
      assign links_idle[o] = !OUT_MASK[o] || (credits[0] == COUNT_BITS'(OUT_CREDITS));
    end else begin : g_inner
      assign links_idle[o] = 1'b1;
    end
  end

  // Registered so that every switch reports the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      empty <= 1'b1;
    end else begin
      empty <= &queues_empty && &links_idle;
    end
  end

  // Downstream queue of a flit, chosen by the next lower bank bit
  function automatic logic next_queue(logic [2:0] bank);
    return bank[(STEER_BIT > 0) ? STEER_BIT - 1 : 0];
  endfunction

endmodule
