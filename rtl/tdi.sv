module tdi #(
  parameter int NUM_SDU = 15
) (
  input  logic        clk,
  input  logic        rst_ni,

  input  logic [9:0]  eq_sym_i,
  input  logic        eq_valid_i,
  input  logic        eq_seg_sync_i,
  input  logic        eq_field_sync_i,
  input  logic        eq_comb_i,
  input  logic [1:0]  chan_id_i,

  output logic [7:0]  rs_byte_o,
  output logic        rs_valid_o,
  output logic        rs_seg_start_o,

  input  logic        bist_en_i,
  input  logic [2:0]  bist_sel_i,
  input  logic [8:0]  bist_addr_i,
  input  logic [31:0] bist_din_i,
  input  logic [31:0] bist_bm_i,
  input  logic        bist_men_i,
  input  logic        bist_wen_i,
  input  logic        bist_ren_i,
  output logic [31:0] bist_dout_o,

  input  logic [15:0] cfg_data_i,
  input  logic        cfg_valid_i,
  input  logic        cfg_last_i,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in_i,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        scan_en_i,
  input  logic        test_mode_i,
  output logic [15:0] cfg_data_o,
  output logic        cfg_valid_o,
  output logic        cfg_last_o,
  output logic [7:0]  scan_out_o,
  output logic        scan_en_o,
  output logic        test_mode_o
);

  // scan chains are stitched in the layout
  assign scan_out_o = '0;
  assign scan_en_o = scan_en_i;
  assign test_mode_o = test_mode_i;

  // inner reset
  logic rst_n;

  tdi_reset_sync u_reset_sync (
    .clk_i       (clk),
    .rst_ni      (rst_ni),
    .test_mode_i (test_mode_i),
    .rst_no      (rst_n)
  );

  // configuration
  logic       cfg_enable;
  logic [1:0] cfg_comb;

  tdi_cfg u_cfg (
    .clk_i        (clk),
    .rst_ni       (rst_n),
    .scan_en_i    (scan_en_i),
    .chan_id_i    (chan_id_i),
    .cfg_data_i   (cfg_data_i),
    .cfg_valid_i  (cfg_valid_i),
    .cfg_last_i   (cfg_last_i),
    .cfg_data_o   (cfg_data_o),
    .cfg_valid_o  (cfg_valid_o),
    .cfg_last_o   (cfg_last_o),
    .cfg_enable_o (cfg_enable),
    .cfg_comb_o   (cfg_comb)
  );

  // bist port
  logic             hold;
  logic             macro_enable;
  logic [4:0]       macro_men;
  logic             macro_wen;
  logic             macro_ren;
  logic [8:0]       macro_addr;
  logic [31:0]      macro_din;
  logic [31:0]      macro_bm;
  logic [1:0][31:0] survivor_rdata;
  logic [2:0][31:0] deint_rdata;

  tdi_bist u_bist (
    .clk_i          (clk),
    .rst_ni         (rst_n),
    .scan_en_i      (scan_en_i),
    .bist_en_i      (bist_en_i),
    .bist_sel_i     (bist_sel_i),
    .bist_addr_i    (bist_addr_i),
    .bist_din_i     (bist_din_i),
    .bist_bm_i      (bist_bm_i),
    .bist_men_i     (bist_men_i),
    .bist_wen_i     (bist_wen_i),
    .bist_ren_i     (bist_ren_i),
    .bist_dout_o    (bist_dout_o),
    .rdata_i        ({deint_rdata, survivor_rdata}),
    .hold_o         (hold),
    .macro_enable_o (macro_enable),
    .macro_men_o    (macro_men),
    .macro_wen_o    (macro_wen),
    .macro_ren_o    (macro_ren),
    .macro_addr_o   (macro_addr),
    .macro_din_o    (macro_din),
    .macro_bm_o     (macro_bm)
  );

  // input and comb stage, edges 1 and 2
  logic               dec_clear;
  logic               sym_valid;
  logic [2:0][10:0]   sym_x;
  logic               sym_comb;
  logic [3:0]         sym_phase;
  logic [6:0]         sym_step;
  logic               sym_request;
  logic [12:0]        sym_byte_index;
  logic [2:0]         sym_byte_round;
  logic               sym_byte_comb;

  tdi_input u_input (
    .clk_i            (clk),
    .rst_ni           (rst_n),
    .scan_en_i        (scan_en_i),
    .eq_sym_i         (eq_sym_i),
    .eq_valid_i       (eq_valid_i),
    .eq_seg_sync_i    (eq_seg_sync_i),
    .eq_field_sync_i  (eq_field_sync_i),
    .eq_comb_i        (eq_comb_i),
    .cfg_enable_i     (cfg_enable),
    .cfg_comb_i       (cfg_comb),
    .hold_i           (hold),
    .dec_clear_o      (dec_clear),
    .sym_valid_o      (sym_valid),
    .sym_x_o          (sym_x),
    .sym_comb_o       (sym_comb),
    .sym_phase_o      (sym_phase),
    .sym_step_o       (sym_step),
    .sym_request_o    (sym_request),
    .sym_byte_index_o (sym_byte_index),
    .sym_byte_round_o (sym_byte_round),
    .sym_byte_comb_o  (sym_byte_comb)
  );

  // branch metrics, edges 3 and 4
  logic         bm_valid;
  logic [127:0] bm_metric;
  logic [15:0]  bm_parallel;
  logic [7:0][11:0] bm_phase_onehot;
  logic [3:0]   bm_phase;
  logic [6:0]   bm_step;
  logic         bm_request;
  logic [12:0]  bm_byte_index;
  logic [2:0]   bm_byte_round;
  logic         bm_byte_comb;

  tdi_bmu #(
    .NUM_SDU (NUM_SDU)
  ) u_bmu (
    .clk_i             (clk),
    .rst_ni            (rst_n),
    .scan_en_i         (scan_en_i),
    .dec_clear_i       (dec_clear),
    .sym_valid_i       (sym_valid),
    .sym_x_i           (sym_x),
    .sym_comb_i        (sym_comb),
    .sym_phase_i       (sym_phase),
    .sym_step_i        (sym_step),
    .sym_request_i     (sym_request),
    .sym_byte_index_i  (sym_byte_index),
    .sym_byte_round_i  (sym_byte_round),
    .sym_byte_comb_i   (sym_byte_comb),
    .bm_valid_o        (bm_valid),
    .bm_metric_o       (bm_metric),
    .bm_parallel_o     (bm_parallel),
    .bm_phase_onehot_o (bm_phase_onehot),
    .bm_phase_o        (bm_phase),
    .bm_step_o         (bm_step),
    .bm_request_o      (bm_request),
    .bm_byte_index_o   (bm_byte_index),
    .bm_byte_round_o   (bm_byte_round),
    .bm_byte_comb_o    (bm_byte_comb)
  );

  // add compare select, edge 5
  logic        dec_valid;
  logic [15:0] dec_word;
  logic [3:0]  dec_phase;
  logic [6:0]  dec_step;
  logic        dec_request;
  logic [12:0] dec_byte_index;
  logic [2:0]  dec_byte_round;
  logic        dec_byte_comb;

  tdi_acs u_acs (
    .clk_i             (clk),
    .rst_ni            (rst_n),
    .scan_en_i         (scan_en_i),
    .dec_clear_i       (dec_clear),
    .bm_valid_i        (bm_valid),
    .bm_metric_i       (bm_metric),
    .bm_parallel_i     (bm_parallel),
    .bm_phase_onehot_i (bm_phase_onehot),
    .bm_phase_i        (bm_phase),
    .bm_step_i         (bm_step),
    .bm_request_i      (bm_request),
    .bm_byte_index_i   (bm_byte_index),
    .bm_byte_round_i   (bm_byte_round),
    .bm_byte_comb_i    (bm_byte_comb),
    .dec_valid_o       (dec_valid),
    .dec_word_o        (dec_word),
    .dec_phase_o       (dec_phase),
    .dec_step_o        (dec_step),
    .dec_request_o     (dec_request),
    .dec_byte_index_o  (dec_byte_index),
    .dec_byte_round_o  (dec_byte_round),
    .dec_byte_comb_o   (dec_byte_comb)
  );

  // survivors and traceback
  logic [1:0]      trace_valid;
  logic [1:0]      trace_ready;
  logic [1:0][3:0] trace_phase;
  logic [1:0][1:0] trace_segment;
  logic [1:0][2:0] trace_byte_round;
  logic [1:0]      trace_byte_comb;
  logic [1:0][3:0] trace_y;
  logic [1:0][3:0] trace_z;

  tdi_survivor u_survivor (
    .clk_i              (clk),
    .rst_ni             (rst_n),
    .scan_en_i          (scan_en_i),
    .test_mode_i        (test_mode_i),
    .dec_clear_i        (dec_clear),
    .hold_i             (hold),
    .dec_valid_i        (dec_valid),
    .dec_word_i         (dec_word),
    .dec_phase_i        (dec_phase),
    .dec_step_i         (dec_step),
    .dec_request_i      (dec_request),
    .dec_byte_index_i   (dec_byte_index),
    .dec_byte_round_i   (dec_byte_round),
    .dec_byte_comb_i    (dec_byte_comb),
    .bist_enable_i      (macro_enable),
    .bist_men_i         (macro_men[1:0]),
    .bist_wen_i         (macro_wen),
    .bist_ren_i         (macro_ren),
    .bist_addr_i        (macro_addr),
    .bist_din_i         (macro_din),
    .bist_bm_i          (macro_bm),
    .bist_rdata_o       (survivor_rdata),
    .trace_valid_o      (trace_valid),
    .trace_ready_i      (trace_ready),
    .trace_phase_o      (trace_phase),
    .trace_segment_o    (trace_segment),
    .trace_byte_round_o (trace_byte_round),
    .trace_byte_comb_o  (trace_byte_comb),
    .trace_y_o          (trace_y),
    .trace_z_o          (trace_z)
  );

  // byte assembly and reorder
  logic       byte_valid;
  logic       byte_ready;
  logic [7:0] byte_data;

  tdi_bytes u_bytes (
    .clk_i              (clk),
    .rst_ni             (rst_n),
    .scan_en_i          (scan_en_i),
    .dec_clear_i        (dec_clear),
    .hold_i             (hold),
    .trace_valid_i      (trace_valid),
    .trace_ready_o      (trace_ready),
    .trace_phase_i      (trace_phase),
    .trace_segment_i    (trace_segment),
    .trace_byte_round_i (trace_byte_round),
    .trace_byte_comb_i  (trace_byte_comb),
    .trace_y_i          (trace_y),
    .trace_z_i          (trace_z),
    .byte_valid_o       (byte_valid),
    .byte_ready_i       (byte_ready),
    .byte_data_o        (byte_data)
  );

  // deinterleaver
  tdi_deint u_deint (
    .clk_i          (clk),
    .rst_ni         (rst_n),
    .scan_en_i      (scan_en_i),
    .test_mode_i    (test_mode_i),
    .dec_clear_i    (dec_clear),
    .hold_i         (hold),
    .byte_valid_i   (byte_valid),
    .byte_ready_o   (byte_ready),
    .byte_data_i    (byte_data),
    .bist_enable_i  (macro_enable),
    .bist_men_i     (macro_men[4:2]),
    .bist_wen_i     (macro_wen),
    .bist_ren_i     (macro_ren),
    .bist_addr_i    (macro_addr),
    .bist_din_i     (macro_din),
    .bist_bm_i      (macro_bm),
    .bist_rdata_o   (deint_rdata),
    .rs_byte_o      (rs_byte_o),
    .rs_valid_o     (rs_valid_o),
    .rs_seg_start_o (rs_seg_start_o)
  );

endmodule
