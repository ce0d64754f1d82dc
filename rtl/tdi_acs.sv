module tdi_acs (
  input  logic         clk_i,
  input  logic         rst_ni,
  input  logic         scan_en_i,
  input  logic         dec_clear_i,
  input  logic         bm_valid_i,
  input  logic [127:0] bm_metric_i,
  input  logic [15:0]  bm_parallel_i,
  input  logic [7:0][11:0] bm_phase_onehot_i,
  input  logic [3:0]   bm_phase_i,
  input  logic [6:0]   bm_step_i,
  input  logic         bm_request_i,
  input  logic [12:0]  bm_byte_index_i,
  input  logic [2:0]   bm_byte_round_i,
  input  logic         bm_byte_comb_i,
  output logic         dec_valid_o,
  output logic [15:0]  dec_word_o,
  output logic [3:0]   dec_phase_o,
  output logic [6:0]   dec_step_o,
  output logic         dec_request_o,
  output logic [12:0]  dec_byte_index_o,
  output logic [2:0]   dec_byte_round_o,
  output logic         dec_byte_comb_o
);

  localparam int NUM_PHASES = 12;
  localparam int NUM_STATES = 8;
  localparam int METRIC_BITS = 12;
  localparam int ROW_BITS = NUM_STATES * METRIC_BITS;

  logic [ROW_BITS-1:0]   row_read [NUM_PHASES];
  logic [ROW_BITS-1:0]   read_metrics;
  logic [ROW_BITS-1:0]   next_metrics;
  logic [ROW_BITS-1:0]   write_metrics;
  logic [NUM_STATES-1:0] decision;
  logic [NUM_STATES-1:0] parallel;

  // store read, and-or over the rows
  always_comb begin
    read_metrics = '0;
    for (int row = 0; row < NUM_PHASES; row++) begin
      read_metrics = read_metrics | row_read[row];
    end
  end

  // add compare select
  for (genvar state = 0; state < NUM_STATES; state++) begin : g_state
    localparam int S1 = (state >> 2) & 1;
    localparam int S2 = (state >> 1) & 1;
    localparam int P = state & 1;
    localparam int PREDECESSOR = 4 * S2 + 2 * (S1 ^ P);

    logic [METRIC_BITS-1:0] metric_0;
    logic [METRIC_BITS-1:0] metric_1;
    logic [METRIC_BITS-1:0] branch_0;
    logic [METRIC_BITS-1:0] branch_1;
    logic [METRIC_BITS-1:0] candidate_0;
    logic [METRIC_BITS-1:0] candidate_1;
    logic [METRIC_BITS-1:0] branch_difference;
    logic [METRIC_BITS-1:0] difference;

    assign metric_0 = read_metrics[METRIC_BITS*PREDECESSOR +: METRIC_BITS];
    assign metric_1 = read_metrics[METRIC_BITS*(PREDECESSOR+1) +: METRIC_BITS];
    assign branch_0 = METRIC_BITS'(bm_metric_i[8*(2*state) +: 8]);
    assign branch_1 = METRIC_BITS'(bm_metric_i[8*(2*state+1) +: 8]);

    assign candidate_0 = metric_0 + branch_0;
    assign candidate_1 = metric_1 + branch_1;

    // The compare works on (m1 - m0) + (b1 - b0) so that it runs beside the adds.
    // Only the sign is taken: the metric bound keeps |C0 - C1| at or under 1,020,
    // so the modulo difference never reaches 2,048 and a tie gives a clear sign.
    assign branch_difference = branch_1 - branch_0;
    assign difference = metric_1 - metric_0 + branch_difference;
    assign decision[state] = difference[METRIC_BITS-1];

    assign next_metrics[METRIC_BITS*state +: METRIC_BITS] = decision[state] ? candidate_1 : candidate_0;
    assign parallel[state] = decision[state] ? bm_parallel_i[2*state+1] : bm_parallel_i[2*state];
  end

  assign write_metrics = dec_clear_i ? '0 : next_metrics;

  // phase store rows
  for (genvar row = 0; row < NUM_PHASES; row++) begin : g_row
    logic                row_enable;
    logic                row_clock;
    logic [ROW_BITS-1:0] row_q;

    assign row_enable = dec_clear_i | (bm_valid_i & bm_phase_onehot_i[0][row]);

    tdi_clock_gate u_row_gate (
      .clk_i         (clk_i),
      .enable_i      (row_enable),
      .test_enable_i (scan_en_i),
      .clk_o         (row_clock)
    );

    always_ff @(posedge row_clock or negedge rst_ni) begin
      if (!rst_ni) begin
        row_q <= '0;
      end else begin
        row_q <= write_metrics;
      end
    end

    // each state's 12 bits are gated by that state's copy of the phase select
    for (genvar state = 0; state < NUM_STATES; state++) begin : g_slice
      assign row_read[row][METRIC_BITS*state +: METRIC_BITS] =
        row_q[METRIC_BITS*state +: METRIC_BITS] & {METRIC_BITS{bm_phase_onehot_i[state][row]}};
    end
  end

  // decision word and tags
  logic output_clock;

  tdi_clock_gate u_output_gate (
    .clk_i         (clk_i),
    .enable_i      (bm_valid_i),
    .test_enable_i (scan_en_i),
    .clk_o         (output_clock)
  );

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      dec_valid_o <= 1'b0;
    end else begin
      dec_valid_o <= bm_valid_i & ~dec_clear_i;
    end
  end

  always_ff @(posedge output_clock or negedge rst_ni) begin
    if (!rst_ni) begin
      dec_word_o <= '0;
      dec_phase_o <= '0;
      dec_step_o <= '0;
      dec_request_o <= 1'b0;
      dec_byte_index_o <= '0;
      dec_byte_round_o <= '0;
      dec_byte_comb_o <= 1'b0;
    end else begin
      dec_word_o <= {parallel, decision};
      dec_phase_o <= bm_phase_i;
      dec_step_o <= bm_step_i;
      dec_request_o <= bm_request_i;
      dec_byte_index_o <= bm_byte_index_i;
      dec_byte_round_o <= bm_byte_round_i;
      dec_byte_comb_o <= bm_byte_comb_i;
    end
  end

endmodule
