// Add-compare-select

module rdc_acs
  import rdc_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                clear,
  input  logic                                gate_clear,
  input  logic                                bm_valid,
  input  logic [PATTERNS*METRIC_BITS-1:0]     bm,
  output logic [STATES*PATH_METRIC_BITS-1:0]  pm,
  output logic                                acs_valid,
  output logic [STATES-1:0]                   acs_dec
);

  localparam int PM = PATH_METRIC_BITS;

  logic trellis_clk;

  // Gate metrics and decisions on sample valid
  // The enable takes its own copy of the clear. The copy that clears the
  // metrics reaches the gate only through their fan-out tree, and the gate is
  // clocked well ahead of the flops.
  rdc_clock_gate u_gate (
    .clk(clk),
    .enable(bm_valid | gate_clear),
    .scan_en(scan_en),
    .gclk(trellis_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acs_valid <= 1'b0;
    end else begin
      acs_valid <= bm_valid & ~clear;
    end
  end

  for (genvar s = 0; s < STATES; s++) begin : g_state
    localparam int UPPER = (s >> 1) | (STATES / 2);
    localparam int LOWER = s >> 1;

    logic [PM-1:0] candidate0;
    logic [PM-1:0] candidate1;
    logic [PM-1:0] difference;
    logic          decision;

    // Add
    assign candidate0 = pm[LOWER*PM +: PM] + PM'(bm[s*METRIC_BITS +: METRIC_BITS]);
    assign candidate1 = pm[UPPER*PM +: PM] + PM'(bm[(STATES+s)*METRIC_BITS +: METRIC_BITS]);

    // Compare by the sign of the wrapped difference
    // Sum the four operands at once, so that the compare does not wait for
    // both candidate adders.
    assign difference = pm[UPPER*PM +: PM] + PM'(bm[(STATES+s)*METRIC_BITS +: METRIC_BITS])
                      - pm[LOWER*PM +: PM] - PM'(bm[s*METRIC_BITS +: METRIC_BITS]);
    assign decision = difference[PM-1];

    // Select
    always_ff @(posedge trellis_clk or negedge rst_n) begin
      if (!rst_n) begin
        pm[s*PM +: PM] <= '0;
      end else if (clear) begin
        pm[s*PM +: PM] <= '0;
      end else begin
        pm[s*PM +: PM] <= decision ? candidate1 : candidate0;
      end
    end

    always_ff @(posedge trellis_clk) begin
      acs_dec[s] <= decision;
    end
  end

endmodule
