// Detector channel

module rdc_channel
  import rdc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   in_valid,
  input  logic [SAMPLE_BITS-1:0] in_sample,
  input  logic                   in_defect,
  input  logic [INDEX_BITS-1:0]  in_index,
  output logic                   out_valid,
  output logic [WORD_BITS-1:0]   out_word,
  input  logic                   cfg_enable,
  input  logic                   cfg_adapt,
  input  logic [3:0]             cfg_kmax,
  output logic                   sts_running,
  output logic                   sts_fill_done,
  output logic [INDEX_BITS-1:0]  sts_set,
  output logic                   sts_set_valid,
  output logic                   sts_swap,
  output logic                   evt_invalid_index,
  output logic                   evt_collapse,
  input  logic                   tbl_req,
  input  logic                   tbl_write,
  input  logic                   tbl_sel,
  input  logic [7:0]             tbl_word,
  input  logic [DATA_BITS-1:0]   tbl_wdata,
  output logic                   tbl_done,
  output logic [DATA_BITS-1:0]   tbl_rdata
);

  typedef enum logic [2:0] {
    RUN,
    MASK,
    CLEAR,
    OFF,
    OPEN
  } state_t;

  typedef enum int {
    INPUT_UNIT,
    BMU_UNIT,
    ACS_UNIT,
    ACS_GATE,
    BEST_UNIT,
    REX_UNIT,
    REX_GATE,
    TENTATIVE_UNIT,
    LMS_UNIT,
    TABLE_UNIT,
    SURVIVOR_UNIT,
    OUTPUT_UNIT,
    UNITS
  } unit_t;

  state_t           control_state;
  state_t           control_next;
  logic             gclk;
  logic             gate_open;
  logic             mask;
  logic [UNITS-1:0] clear;
  logic             hold_swaps;
  logic             table_request;
  logic             busy;

  logic                   s1_valid;
  logic [SAMPLE_BITS-1:0] s1_sample;
  logic                   s1_defect;
  logic [INDEX_BITS-1:0]  s1_index;
  logic                   s1_inhibit;
  logic                   s1_adapt;

  logic                                bm_valid;
  logic [PATTERNS*METRIC_BITS-1:0]     bm;
  logic [STATES*PATH_METRIC_BITS-1:0]  pm;
  logic                                acs_valid;
  logic [STATES-1:0]                   acs_dec;
  logic                                rx_valid;
  logic [STATES-1:0]                   rx_dec;
  logic [STATE_BITS-1:0]               best_state;
  logic                                best_valid;
  logic [ROW_BITS-1:0]                 selected_row;

  logic                     t_valid;
  logic [PATTERN_BITS-1:0]  t_pattern;
  logic [SAMPLE_BITS-1:0]   t_sample;
  logic                     t_adapt;

  logic                                 upd_we;
  logic [PATTERN_BITS-1:0]              upd_pattern;
  logic [LEVEL_BITS-1:0]                upd_level;
  logic [COUNT_BITS-1:0]                upd_count;
  logic                                 load_we;
  logic [2:0]                           load_pair;
  logic [DATA_BITS-1:0]                 load_word0;
  logic [DATA_BITS-1:0]                 load_word1;
  logic [PATTERNS*LEVEL_BITS-1:0]       levels;
  logic [PATTERNS*COUNT_BITS-1:0]       counts;
  logic [PATTERNS*LEVEL_TABLE_BITS-1:0] levels10;

  logic                 word_valid;
  logic [WORD_BITS-1:0] decoded_word;

  // Enable sequence, on the free-running clock
  // MASK also waits for a requested table access, so that the gate never
  // closes on an access that the table manager has just started.
  always_comb begin
    control_next = control_state;
    case (control_state)
      RUN: if (!cfg_enable) control_next = MASK;
      MASK: if (!busy && !tbl_req) control_next = CLEAR;
      CLEAR: control_next = OFF;
      OFF: if (cfg_enable) control_next = OPEN;
      OPEN: control_next = RUN;
      default: control_next = RUN;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_state <= RUN;
      gate_open <= 1'b1;
    end else begin
      control_state <= control_next;
      gate_open <= control_next != OFF;
    end
  end

  // Register the clear once per unit
  // Each copy drives the clear of one unit, or one trellis clock gate, so
  // that it leaves a flop next to its own loads. The keep attribute stops
  // synthesis from merging the equal registers back into one.
  for (genvar u = 0; u < UNITS; u++) begin : g_clear
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        clear[u] <= 1'b0;
      end else begin
        clear[u] <= (control_next == CLEAR) || (control_next == OFF) || (control_next == OPEN);
      end
    end
  end

  assign mask = control_state != RUN;
  assign hold_swaps = (control_state != RUN) || !cfg_enable;

  // Start table accesses only while the channel runs or is draining.
  assign table_request = tbl_req && ((control_state == RUN) || (control_state == MASK));

  assign sts_running = gate_open;

  // Channel clock gate
  rdc_clock_gate u_gate (
    .clk     (clk),
    .enable  (gate_open),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // Input stage
  rdc_input_stage u_input (
    .clk        (gclk),
    .rst_n      (rst_n),
    .clear      (clear[INPUT_UNIT]),
    .mask       (mask),
    .in_valid   (in_valid),
    .in_sample  (in_sample),
    .in_defect  (in_defect),
    .in_index   (in_index),
    .s1_valid   (s1_valid),
    .s1_sample  (s1_sample),
    .s1_defect  (s1_defect),
    .s1_index   (s1_index),
    .s1_inhibit (s1_inhibit)
  );

  // Trellis
  rdc_bmu u_bmu (
    .clk       (gclk),
    .rst_n     (rst_n),
    .clear     (clear[BMU_UNIT]),
    .s1_valid  (s1_valid),
    .s1_sample (s1_sample),
    .s1_defect (s1_defect),
    .levels10  (levels10),
    .bm_valid  (bm_valid),
    .bm        (bm)
  );

  rdc_acs u_acs (
    .clk        (gclk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .clear      (clear[ACS_UNIT]),
    .gate_clear (clear[ACS_GATE]),
    .bm_valid   (bm_valid),
    .bm         (bm),
    .pm         (pm),
    .acs_valid  (acs_valid),
    .acs_dec    (acs_dec)
  );

  rdc_best_state u_best (
    .clk        (gclk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .clear      (clear[BEST_UNIT]),
    .acs_valid  (acs_valid),
    .pm         (pm),
    .acs_dec    (acs_dec),
    .rx_valid   (rx_valid),
    .rx_dec     (rx_dec),
    .best_state (best_state),
    .best_valid (best_valid)
  );

  rdc_reg_exchange u_rex (
    .clk          (gclk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .clear        (clear[REX_UNIT]),
    .gate_clear   (clear[REX_GATE]),
    .rx_valid     (rx_valid),
    .rx_dec       (rx_dec),
    .select_state (best_state),
    .selected_row (selected_row)
  );

  // Adaptation
  rdc_tentative u_tentative (
    .clk          (gclk),
    .rst_n        (rst_n),
    .clear        (clear[TENTATIVE_UNIT]),
    .s1_valid     (s1_valid),
    .s1_sample    (s1_sample),
    .s1_adapt     (s1_adapt),
    .selected_row (selected_row),
    .t_valid      (t_valid),
    .t_pattern    (t_pattern),
    .t_sample     (t_sample),
    .t_adapt      (t_adapt)
  );

  rdc_lms u_lms (
    .clk         (gclk),
    .rst_n       (rst_n),
    .clear       (clear[LMS_UNIT]),
    .t_valid     (t_valid),
    .t_pattern   (t_pattern),
    .t_sample    (t_sample),
    .t_adapt     (t_adapt),
    .cfg_kmax    (cfg_kmax),
    .levels      (levels),
    .counts      (counts),
    .upd_we      (upd_we),
    .upd_pattern (upd_pattern),
    .upd_level   (upd_level),
    .upd_count   (upd_count)
  );

  rdc_level_bank u_levels (
    .clk         (gclk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .upd_we      (upd_we),
    .upd_pattern (upd_pattern),
    .upd_level   (upd_level),
    .upd_count   (upd_count),
    .load_we     (load_we),
    .load_pair   (load_pair),
    .load_word0  (load_word0),
    .load_word1  (load_word1),
    .levels      (levels),
    .counts      (counts),
    .levels10    (levels10)
  );

  // Reference tables
  rdc_table_mgr u_tables (
    .clk               (gclk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .clear             (clear[TABLE_UNIT]),
    .s1_valid          (s1_valid),
    .s1_index          (s1_index),
    .s1_defect         (s1_defect),
    .s1_inhibit        (s1_inhibit),
    .cfg_adapt         (cfg_adapt),
    .hold_swaps        (hold_swaps),
    .s1_adapt          (s1_adapt),
    .levels            (levels),
    .counts            (counts),
    .load_we           (load_we),
    .load_pair         (load_pair),
    .load_word0        (load_word0),
    .load_word1        (load_word1),
    .busy              (busy),
    .fill_done         (sts_fill_done),
    .cur_set           (sts_set),
    .set_valid         (sts_set_valid),
    .swap_active       (sts_swap),
    .evt_invalid_index (evt_invalid_index),
    .evt_collapse      (evt_collapse),
    .tbl_req           (table_request),
    .tbl_write         (tbl_write),
    .tbl_sel           (tbl_sel),
    .tbl_word          (tbl_word),
    .tbl_wdata         (tbl_wdata),
    .tbl_done          (tbl_done),
    .tbl_rdata         (tbl_rdata)
  );

  // Final decisions
  rdc_survivor u_survivor (
    .clk        (gclk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .clear      (clear[SURVIVOR_UNIT]),
    .rx_valid   (rx_valid),
    .rx_dec     (rx_dec),
    .best_valid (best_valid),
    .best_state (best_state),
    .word_valid (word_valid),
    .word       (decoded_word)
  );

  rdc_output_stage u_output (
    .clk        (gclk),
    .rst_n      (rst_n),
    .clear      (clear[OUTPUT_UNIT]),
    .word_valid (word_valid),
    .word       (decoded_word),
    .out_valid  (out_valid),
    .out_word   (out_word)
  );

endmodule
