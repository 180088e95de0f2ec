// Apply pipeline: read-modify-write of the bank's destination rows
//
// Entries from the drain set pass A2 (bin entry registered), A3 (destination
// read), A4 (word and half select, forward compare), A5 (operation; FP32 add
// continues in A5b) and A6 (the write register, which drives the masked write).
// All results pass A5b, and three history registers keep the last three writes.
// In A4 an update compares its row with A4, A5, A5b, A6 and history 1 and 2 and
// takes the youngest match, which it reads one place further on in A5 (A5, A5b,
// A6, history 1, 2 or 3), or the SRAM word when nothing matches. An FP32 add that
// matches the update just ahead in A4 waits one cycle in A4 while A2 and A3 hold,
// and its selection moves one place along during the wait. That wait leaves the
// update held in A3 with a read one cycle old, which the third history register
// covers: a write on the edge of that read is still in history 3 when it
// reaches A5.
module apply_pipeline
  import louver_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,
  input  logic [2:0] cfg_op,
  input  logic drain_valid,
  input  logic [10:0] drain_row,
  input  logic [31:0] drain_value,
  output logic drain_hold,
  input  logic lane_read,
  input  logic lane_write,
  input  logic [10:0] lane_row,
  input  logic [31:0] lane_wdata,
  output logic [7:0][63:0] dest_read_data,
  output logic pipeline_empty
);

  localparam int HISTORY = 3;

  logic float_add;

  assign float_add = (cfg_op == OP_FP_ADD);

  // Pipeline registers
  logic a2_valid;
  logic [10:0] a2_row;
  logic [31:0] a2_value;
  logic a3_valid;
  logic [10:0] a3_row;
  logic [31:0] a3_value;
  logic a4_valid;
  logic [10:0] a4_row;
  logic [31:0] a4_value;
  logic [31:0] a4_dest;
  logic [5:0] a4_select;
  logic a4_wait;
  logic a5_valid;
  logic [10:0] a5_row;
  logic [31:0] a5_result;
  logic a5b_valid;
  logic [10:0] a5b_row;
  logic [31:0] a5b_result;
  logic write_valid;
  logic [10:0] write_row;
  logic [31:0] write_result;
  logic history_valid [HISTORY];
  logic [10:0] history_row [HISTORY];
  logic [31:0] history_result [HISTORY];

  assign drain_hold = a4_valid && a4_wait;

  // A2 bin entry
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      a2_valid <= 1'b0;
      a2_row <= 11'd0;
      a2_value <= 32'd0;
    end else if (!drain_hold) begin
      a2_valid <= drain_valid;
      a2_row <= drain_row;
      a2_value <= drain_value;
    end
  end

  // A3 destination read
  // No read is issued during a wait, so the SRAM output keeps the word of the
  // update held in A3.
  logic apply_read;

  assign apply_read = a2_valid && !drain_hold;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      a3_valid <= 1'b0;
      a3_row <= 11'd0;
      a3_value <= 32'd0;
    end else if (!drain_hold) begin
      a3_valid <= a2_valid;
      a3_row <= a2_row;
      a3_value <= a2_value;
    end
  end

  // A4 word and half select
  logic [63:0] dest_word;
  logic [31:0] dest_half;

  assign dest_word = dest_read_data[a3_row[10:8]];
  assign dest_half = a3_row[0] ? dest_word[63:32] : dest_word[31:0];

  // A4 forward compare, youngest first
  logic [5:0] match;
  logic [5:0] select;

  assign match[0] = a4_valid && (a4_row == a3_row);
  assign match[1] = a5_valid && (a5_row == a3_row);
  assign match[2] = a5b_valid && (a5b_row == a3_row);
  assign match[3] = write_valid && (write_row == a3_row);
  assign match[4] = history_valid[0] && (history_row[0] == a3_row);
  assign match[5] = history_valid[1] && (history_row[1] == a3_row);

  always_comb begin
    select = 6'd0;
    for (int i = 5; i >= 0; i--) begin
      if (match[i]) begin
        select = 6'd1 << i;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      a4_valid <= 1'b0;
      a4_row <= 11'd0;
      a4_value <= 32'd0;
      a4_dest <= 32'd0;
      a4_select <= 6'd0;
      a4_wait <= 1'b0;
    end else if (drain_hold) begin
      a4_select <= a4_select << 1;
      a4_wait <= 1'b0;
    end else begin
      a4_valid <= a3_valid;
      a4_row <= a3_row;
      a4_value <= a3_value;
      a4_dest <= dest_half;
      a4_select <= a3_valid ? select : 6'd0;
      a4_wait <= a3_valid && float_add && match[0];
    end
  end

  // A5 forward mux
  logic [31:0] operand;

  assign operand = ({32{a4_select == 6'd0}} & a4_dest)
                 | ({32{a4_select[0]}} & a5_result)
                 | ({32{a4_select[1]}} & a5b_result)
                 | ({32{a4_select[2]}} & write_result)
                 | ({32{a4_select[3]}} & history_result[0])
                 | ({32{a4_select[4]}} & history_result[1])
                 | ({32{a4_select[5]}} & history_result[2]);

  // A5 operation
  logic advance;
  logic [31:0] single_result;
  logic [31:0] float_sum;

  assign advance = a4_valid && !drain_hold;

  op_unit u_op (
    .op(cfg_op),
    .dest(operand),
    .value(a4_value),
    .result(single_result)
  );

  fp32_add u_fp_add (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .load(advance && float_add),
    .a(operand),
    .b(a4_value),
    .sum(float_sum)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      a5_valid <= 1'b0;
      a5_row <= 11'd0;
      a5_result <= 32'd0;
    end else begin
      a5_valid <= advance;
      a5_row <= a4_row;
      a5_result <= single_result;
    end
  end

  // A5b, where the FP32 sum joins the other results
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      a5b_valid <= 1'b0;
      a5b_row <= 11'd0;
      a5b_result <= 32'd0;
    end else begin
      a5b_valid <= a5_valid;
      a5b_row <= a5_row;
      a5b_result <= float_add ? float_sum : a5_result;
    end
  end

  // A6 write register and write history
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
      write_row <= 11'd0;
      write_result <= 32'd0;
    end else begin
      write_valid <= a5b_valid;
      write_row <= a5b_row;
      write_result <= a5b_result;
    end
  end

  for (genvar h = 0; h < HISTORY; h++) begin : g_history
    logic previous_valid;
    logic [10:0] previous_row;
    logic [31:0] previous_result;

    if (h == 0) begin : g_first
      assign previous_valid = write_valid;
      assign previous_row = write_row;
      assign previous_result = write_result;
    end else begin : g_next
      assign previous_valid = history_valid[h-1];
      assign previous_row = history_row[h-1];
      assign previous_result = history_result[h-1];
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        history_valid[h] <= 1'b0;
        history_row[h] <= 11'd0;
        history_result[h] <= 32'd0;
      end else begin
        history_valid[h] <= previous_valid;
        history_row[h] <= previous_row;
        history_result[h] <= previous_result;
      end
    end
  end

  // Destination SRAMs
  // Local row r is in SRAM r[10:8], word r[7:1], half r[0]. Lane accesses come
  // only while the pipeline is idle, so the ports are shared without arbitration.
  logic [6:0] read_address;
  logic [10:0] write_target;
  logic [31:0] write_value;
  logic [63:0] write_mask;

  assign read_address = lane_read ? lane_row[7:1] : a2_row[7:1];
  assign write_target = lane_write ? lane_row : write_row;
  assign write_value = lane_write ? lane_wdata : write_result;
  assign write_mask = write_target[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  for (genvar s = 0; s < 8; s++) begin : g_dest
    logic read_here;
    logic write_here;

    assign read_here = (apply_read && (a2_row[10:8] == 3'(s))) || (lane_read && (lane_row[10:8] == 3'(s)));
    assign write_here = (write_valid || lane_write) && (write_target[10:8] == 3'(s));

    dest_sram u_sram (
      .clk(clk),
      .read_enable(read_here),
      .read_address(read_address),
      .read_data(dest_read_data[s]),
      .write_enable(write_here),
      .write_address(write_target[7:1]),
      .write_data({write_value, write_value}),
      .write_mask(write_mask)
    );
  end

  // Pipeline occupancy, the write history included
  logic history_busy;

  always_comb begin
    history_busy = 1'b0;
    for (int h = 0; h < HISTORY; h++) begin
      history_busy = history_busy || history_valid[h];
    end
  end

  assign pipeline_empty = !(a2_valid || a3_valid || a4_valid || a5_valid || a5b_valid || write_valid || history_busy);

endmodule
