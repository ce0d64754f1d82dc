module tdi_bmu #(
  parameter int NUM_SDU = 15
) (
  input  logic              clk_i,
  input  logic              rst_ni,
  input  logic              scan_en_i,
  input  logic              dec_clear_i,
  input  logic              sym_valid_i,
  input  logic        [2:0][10:0] sym_x_i,
  input  logic              sym_comb_i,
  input  logic        [3:0]  sym_phase_i,
  input  logic        [6:0]  sym_step_i,
  input  logic              sym_request_i,
  input  logic        [12:0] sym_byte_index_i,
  input  logic        [2:0]  sym_byte_round_i,
  input  logic              sym_byte_comb_i,
  output logic              bm_valid_o,
  output logic        [127:0] bm_metric_o,
  output logic        [15:0] bm_parallel_o,
  // one copy of the phase select for each state's slice of the metric store
  output logic        [7:0][11:0] bm_phase_onehot_o,
  output logic        [3:0]  bm_phase_o,
  output logic        [6:0]  bm_step_o,
  output logic              bm_request_o,
  output logic        [12:0] bm_byte_index_o,
  output logic        [2:0]  bm_byte_round_o,
  output logic              bm_byte_comb_o
);

  localparam int NUM_LEVELS = 15;
  localparam int NUM_EDGES = 16;

  // Fewer units need a multi-pass schedule of the levels, which is not built.
  // Elaboration stops here on the missing module instead of giving wrong metrics.
  if (NUM_SDU != NUM_LEVELS) begin : g_unsupported
    tdi_bmu_multi_pass_not_implemented u_unsupported ();
  end

  // stage 3, squared distances
  logic        stage3_clock;
  logic        stage3_valid_q;
  logic        stage3_comb_q;
  logic [3:0]  stage3_phase_q;
  logic [6:0]  stage3_step_q;
  logic        stage3_request_q;
  logic [12:0] stage3_byte_index_q;
  logic [2:0]  stage3_byte_round_q;
  logic        stage3_byte_comb_q;
  logic [7:0]  distance [NUM_LEVELS];

  tdi_clock_gate u_stage3_gate (
    .clk_i         (clk_i),
    .enable_i      (sym_valid_i),
    .test_enable_i (scan_en_i),
    .clk_o         (stage3_clock)
  );

  // unit n serves comb level 64 (n - 7), and comb-off level 64 n - 224 for n < 8
  for (genvar unit = 0; unit < NUM_LEVELS; unit++) begin : g_sdu
    localparam logic signed [9:0] LEVEL_COMB_ON = 10'(64 * (unit - 7));
    localparam logic signed [9:0] LEVEL_COMB_OFF = 10'(64 * unit - 224);

    logic signed [9:0] level;

    if (unit < 8) begin : g_both_modes
      assign level = sym_comb_i ? LEVEL_COMB_ON : LEVEL_COMB_OFF;
    end else begin : g_comb_only
      assign level = LEVEL_COMB_ON;
    end

    tdi_sdu u_sdu (
      .clk_i      (stage3_clock),
      .rst_ni     (rst_ni),
      .x_i        (signed'(sym_x_i[unit / 5])),
      .level_i    (level),
      .distance_o (distance[unit])
    );
  end

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      stage3_valid_q <= 1'b0;
    end else begin
      stage3_valid_q <= sym_valid_i;
    end
  end

  always_ff @(posedge stage3_clock or negedge rst_ni) begin
    if (!rst_ni) begin
      stage3_comb_q <= 1'b0;
      stage3_phase_q <= '0;
      stage3_step_q <= '0;
      stage3_request_q <= 1'b0;
      stage3_byte_index_q <= '0;
      stage3_byte_round_q <= '0;
      stage3_byte_comb_q <= 1'b0;
    end else begin
      stage3_comb_q <= sym_comb_i;
      stage3_phase_q <= sym_phase_i;
      stage3_step_q <= sym_step_i;
      stage3_request_q <= sym_request_i;
      stage3_byte_index_q <= sym_byte_index_i;
      stage3_byte_round_q <= sym_byte_round_i;
      stage3_byte_comb_q <= sym_byte_comb_i;
    end
  end

  // comb-off subsets, levels L and L + 4 for L = 2Y + S1
  logic [7:0] off_metric [4];
  logic [3:0] off_parallel;

  for (genvar low = 0; low < 4; low++) begin : g_off_subset
    assign off_parallel[low] = distance[low+4] < distance[low];
    assign off_metric[low] = off_parallel[low] ? distance[low+4] : distance[low];
  end

  // comb subsets c - 4, c, c + 4 for c = -3 .. 3, unit c + 3 holds level c - 4
  logic [7:0] on_metric [7];
  logic [6:0] on_parallel;

  for (genvar center = 0; center < 7; center++) begin : g_on_subset
    logic [7:0] lower;
    logic [7:0] middle;
    logic [7:0] upper;
    logic       lower_wins;
    logic       middle_wins;

    assign lower = distance[center];
    assign middle = distance[center+4];
    assign upper = distance[center+8];

    assign lower_wins = (lower <= middle) & (lower <= upper);
    assign middle_wins = ~lower_wins & (middle <= upper);

    assign on_parallel[center] = ~middle_wins;
    assign on_metric[center] = lower_wins ? lower : (middle_wins ? middle : upper);
  end

  // stage 4, edge metrics of the current mode
  logic         stage4_clock;
  logic [127:0] metric;
  logic [15:0]  parallel;

  for (genvar edge_index = 0; edge_index < NUM_EDGES; edge_index++) begin : g_edge
    localparam int STATE = edge_index >> 1;
    localparam int U = edge_index & 1;
    localparam int A = (STATE >> 2) & 1;
    localparam int B = (STATE >> 1) & 1;
    localparam int Y = STATE & 1;
    localparam int OFF_SUBSET = 2 * Y + B;
    localparam int ON_SUBSET = 2 * (Y - U) + (B - (A ^ Y)) + 3;

    assign metric[8*edge_index +: 8] = stage3_comb_q ? on_metric[ON_SUBSET] : off_metric[OFF_SUBSET];
    assign parallel[edge_index] = stage3_comb_q ? on_parallel[ON_SUBSET] : off_parallel[OFF_SUBSET];
  end

  tdi_clock_gate u_stage4_gate (
    .clk_i         (clk_i),
    .enable_i      (stage3_valid_q),
    .test_enable_i (scan_en_i),
    .clk_o         (stage4_clock)
  );

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      bm_valid_o <= 1'b0;
    end else begin
      bm_valid_o <= stage3_valid_q & ~dec_clear_i;
    end
  end

  // the phase select gates 96 bits of the metric store, 12 to a copy
  for (genvar copy = 0; copy < 8; copy++) begin : g_phase_onehot
    tdi_replica #(
      .WIDTH (12)
    ) u_phase_onehot (
      .clk_i  (stage4_clock),
      .rst_ni (rst_ni),
      .d_i    (12'(1) << stage3_phase_q),
      .q_o    (bm_phase_onehot_o[copy])
    );
  end

  always_ff @(posedge stage4_clock or negedge rst_ni) begin
    if (!rst_ni) begin
      bm_metric_o <= '0;
      bm_parallel_o <= '0;
      bm_phase_o <= '0;
      bm_step_o <= '0;
      bm_request_o <= 1'b0;
      bm_byte_index_o <= '0;
      bm_byte_round_o <= '0;
      bm_byte_comb_o <= 1'b0;
    end else begin
      bm_metric_o <= metric;
      bm_parallel_o <= parallel;
      bm_phase_o <= stage3_phase_q;
      bm_step_o <= stage3_step_q;
      bm_request_o <= stage3_request_q;
      bm_byte_index_o <= stage3_byte_index_q;
      bm_byte_round_o <= stage3_byte_round_q;
      bm_byte_comb_o <= stage3_byte_comb_q;
    end
  end

endmodule
