module tdi_input (
  input  logic              clk_i,
  input  logic              rst_ni,
  input  logic              scan_en_i,
  input  logic        [9:0]  eq_sym_i,
  input  logic              eq_valid_i,
  input  logic              eq_seg_sync_i,
  input  logic              eq_field_sync_i,
  input  logic              eq_comb_i,
  input  logic              cfg_enable_i,
  input  logic        [1:0]  cfg_comb_i,
  input  logic              hold_i,
  output logic              dec_clear_o,
  output logic              sym_valid_o,
  // one copy of the symbol for each group of five distance units
  output logic        [2:0][10:0] sym_x_o,
  output logic              sym_comb_o,
  output logic        [3:0]  sym_phase_o,
  output logic        [6:0]  sym_step_o,
  output logic              sym_request_o,
  output logic        [12:0] sym_byte_index_o,
  output logic        [2:0]  sym_byte_round_o,
  output logic              sym_byte_comb_o
);

  localparam int NUM_PHASES = 12;
  localparam int LAST_GROUP = 68;
  localparam int LAST_SEGMENT = 311;
  localparam int LAST_BYTE = 5381;
  localparam int FIRST_REQUEST_STEP = 67;

  // west registers
  logic       west_clock;
  logic       west_valid_q;
  logic [9:0] west_symbol_q;
  logic       west_segment_sync_q;
  logic       west_field_sync_q;
  logic       west_comb_q;

  tdi_clock_gate u_west_gate (
    .clk_i         (clk_i),
    .enable_i      (eq_valid_i),
    .test_enable_i (scan_en_i),
    .clk_o         (west_clock)
  );

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      west_valid_q <= 1'b0;
    end else begin
      west_valid_q <= eq_valid_i;
    end
  end

  always_ff @(posedge west_clock or negedge rst_ni) begin
    if (!rst_ni) begin
      west_symbol_q <= '0;
      west_segment_sync_q <= 1'b0;
      west_field_sync_q <= 1'b0;
      west_comb_q <= 1'b0;
    end else begin
      west_symbol_q <= eq_sym_i;
      west_segment_sync_q <= eq_seg_sync_i;
      west_field_sync_q <= eq_field_sync_i;
      west_comb_q <= eq_comb_i;
    end
  end

  // flywheel and tag counters, all describing the next symbol
  logic        running_q;
  logic [3:0]  column_q;
  logic [6:0]  group_q;
  logic [8:0]  segment_q;
  logic [3:0]  phase_q;
  logic [6:0]  step_q;
  logic        step_primed_q;
  logic [12:0] byte_index_q;
  logic [2:0]  byte_round_q;
  logic        comb_q;
  logic        previous_comb_q;

  // framing checks
  logic present;
  logic segment_sync;
  logic at_segment_start;
  logic at_field_start;
  logic framing_error;
  logic disabled_boundary;
  logic start;
  logic stop;
  logic take;

  assign present = west_valid_q & ~hold_i;
  assign segment_sync = west_segment_sync_q | west_field_sync_q;
  assign at_segment_start = (column_q == '0) & (group_q == '0);
  assign at_field_start = at_segment_start & (segment_q == '0);

  assign framing_error = (segment_sync & ~at_segment_start) | (west_field_sync_q & ~at_field_start);
  assign disabled_boundary = at_field_start & ~cfg_enable_i;

  assign start = present & west_field_sync_q & cfg_enable_i & (~running_q | ~at_field_start);
  assign stop = running_q & ~start & (hold_i | (present & (framing_error | disabled_boundary)));
  assign take = start | (running_q & present & ~stop);

  // comb policy at a field boundary
  logic comb_policy;

  always_comb begin
    case (cfg_comb_i)
      2'd1: comb_policy = 1'b0;
      2'd2: comb_policy = 1'b1;
      default: comb_policy = west_comb_q;
    endcase
  end

  // values of the present symbol, origin values at a start
  logic        field_boundary;
  logic [3:0]  column;
  logic [6:0]  group;
  logic [8:0]  segment;
  logic [3:0]  phase;
  logic [6:0]  step;
  logic        step_primed;
  logic [12:0] byte_index;
  logic [2:0]  byte_round;
  logic        comb;
  logic        previous_comb;
  logic        field_primed;
  logic        request;
  logic        byte_comb;

  assign field_boundary = start | at_field_start;
  assign column = start ? '0 : column_q;
  assign group = start ? '0 : group_q;
  assign segment = start ? '0 : segment_q;
  assign phase = start ? '0 : phase_q;
  assign step = start ? '0 : step_q;
  assign step_primed = ~start & step_primed_q;
  assign byte_index = start ? '0 : byte_index_q;
  assign byte_round = start ? '0 : byte_round_q;
  assign comb = field_boundary ? comb_policy : comb_q;
  assign previous_comb = start ? 1'b0 : (at_field_start ? comb_q : previous_comb_q);

  // step t - 67 lies in this field once its own step reaches 67
  assign field_primed = (segment != '0) | (group >= 7'(FIRST_REQUEST_STEP));
  assign request = step_primed & (step[1:0] == 2'd3);
  assign byte_comb = field_primed ? comb : previous_comb;

  // advance past the present symbol
  logic        last_in_group;
  logic        last_in_segment;
  logic [4:0]  phase_sum;
  logic        advance_byte;
  logic [3:0]  column_next;
  logic [6:0]  group_next;
  logic [8:0]  segment_next;
  logic [3:0]  phase_next;
  logic [6:0]  step_next;
  logic        step_primed_next;
  logic [12:0] byte_index_next;
  logic [2:0]  byte_round_next;

  assign last_in_group = column == 4'(NUM_PHASES - 1);
  assign last_in_segment = last_in_group & (group == 7'(LAST_GROUP));
  assign advance_byte = last_in_group & request;

  assign column_next = last_in_group ? '0 : column + 4'd1;

  always_comb begin
    group_next = group;
    if (last_in_segment) begin
      group_next = '0;
    end else if (last_in_group) begin
      group_next = group + 7'd1;
    end
  end

  always_comb begin
    segment_next = segment;
    if (last_in_segment) begin
      segment_next = (segment == 9'(LAST_SEGMENT)) ? '0 : segment + 9'd1;
    end
  end

  // The four segment sync symbols move the phase on by four, so a segment's
  // last symbol is followed by phase + 5 instead of phase + 1.
  assign phase_sum = {1'b0, phase} + (last_in_segment ? 5'd5 : 5'd1);
  assign phase_next = (phase_sum >= 5'(NUM_PHASES)) ? 4'(phase_sum - 5'(NUM_PHASES)) : phase_sum[3:0];

  assign step_next = step + 7'(last_in_group);
  assign step_primed_next = step_primed | (last_in_group & (step == 7'(FIRST_REQUEST_STEP - 1)));

  always_comb begin
    byte_index_next = byte_index;
    if (advance_byte) begin
      byte_index_next = (byte_index == 13'(LAST_BYTE)) ? '0 : byte_index + 13'd1;
    end
  end

  assign byte_round_next = byte_round + 3'(advance_byte);

  logic take_clock;

  tdi_clock_gate u_take_gate (
    .clk_i         (clk_i),
    .enable_i      (take),
    .test_enable_i (scan_en_i),
    .clk_o         (take_clock)
  );

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      running_q <= 1'b0;
    end else begin
      running_q <= start | (running_q & ~stop);
    end
  end

  always_ff @(posedge take_clock or negedge rst_ni) begin
    if (!rst_ni) begin
      column_q <= '0;
      group_q <= '0;
      segment_q <= '0;
      phase_q <= '0;
      step_q <= '0;
      step_primed_q <= 1'b0;
      byte_index_q <= '0;
      byte_round_q <= '0;
      comb_q <= 1'b0;
      previous_comb_q <= 1'b0;
    end else begin
      column_q <= column_next;
      group_q <= group_next;
      segment_q <= segment_next;
      phase_q <= phase_next;
      step_q <= step_next;
      step_primed_q <= step_primed_next;
      byte_index_q <= byte_index_next;
      byte_round_q <= byte_round_next;
      comb_q <= comb;
      previous_comb_q <= previous_comb;
    end
  end

  // comb delay line, one row per phase
  logic signed [9:0] delay_read [NUM_PHASES];
  logic signed [9:0] previous_symbol;
  logic signed [9:0] cleared_symbol;

  // A start writes the start symbol into row 0 and clears the other rows.
  assign cleared_symbol = start ? '0 : west_symbol_q;

  for (genvar row = 0; row < NUM_PHASES; row++) begin : g_delay_row
    logic             row_enable;
    logic             row_clock;
    logic signed [9:0] row_data;
    logic signed [9:0] row_q;

    assign row_enable = take & (start | (phase_q == 4'(row)));

    if (row == 0) begin : g_start_row
      assign row_data = west_symbol_q;
    end else begin : g_other_row
      assign row_data = cleared_symbol;
    end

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
        row_q <= row_data;
      end
    end

    assign delay_read[row] = (phase_q == 4'(row)) ? row_q : '0;
  end

  always_comb begin
    previous_symbol = '0;
    for (int row = 0; row < NUM_PHASES; row++) begin
      previous_symbol = previous_symbol | delay_read[row];
    end
  end

  // comb subtraction
  logic signed [10:0] symbol_wide;
  logic signed [10:0] previous_wide;
  logic signed [10:0] x;

  assign symbol_wide = 11'(signed'(west_symbol_q));
  assign previous_wide = start ? '0 : 11'(previous_symbol);
  assign x = comb ? symbol_wide - previous_wide : symbol_wide;

  // stage 2 outputs
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      dec_clear_o <= 1'b0;
      sym_valid_o <= 1'b0;
    end else begin
      dec_clear_o <= start | stop;
      sym_valid_o <= take;
    end
  end

  // the symbol feeds the 15 distance units of the branch metric unit, five to a copy
  for (genvar copy = 0; copy < 3; copy++) begin : g_sym_x
    tdi_replica #(
      .WIDTH (11)
    ) u_sym_x (
      .clk_i  (take_clock),
      .rst_ni (rst_ni),
      .d_i    (x),
      .q_o    (sym_x_o[copy])
    );
  end

  always_ff @(posedge take_clock or negedge rst_ni) begin
    if (!rst_ni) begin
      sym_comb_o <= 1'b0;
      sym_phase_o <= '0;
      sym_step_o <= '0;
      sym_request_o <= 1'b0;
      sym_byte_index_o <= '0;
      sym_byte_round_o <= '0;
      sym_byte_comb_o <= 1'b0;
    end else begin
      sym_comb_o <= comb;
      sym_phase_o <= phase;
      sym_step_o <= step;
      sym_request_o <= request;
      sym_byte_index_o <= byte_index;
      sym_byte_round_o <= byte_round;
      sym_byte_comb_o <= byte_comb;
    end
  end

endmodule
