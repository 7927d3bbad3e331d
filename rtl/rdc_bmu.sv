// Branch metric unit

module rdc_bmu
  import rdc_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 clear,
  input  logic                                 s1_valid,
  input  logic [SAMPLE_BITS-1:0]               s1_sample,
  input  logic                                 s1_defect,
  input  logic [PATTERNS*LEVEL_TABLE_BITS-1:0] levels10,
  output logic                                 bm_valid,
  output logic [PATTERNS*METRIC_BITS-1:0]      bm
);

  localparam int DIFF_BITS = LEVEL_TABLE_BITS + 1;
  localparam logic [DIFF_BITS-1:0] MAG_LIMIT = DIFF_BITS'((1 << MAG_BITS) - 1);

  logic                          mag_valid;
  logic signed [SAMPLE_BITS+1:0] sample_level;

  assign sample_level = $signed({s1_sample, 2'b00});

  // Track valid through both stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mag_valid <= 1'b0;
      bm_valid <= 1'b0;
    end else begin
      mag_valid <= s1_valid & ~clear;
      bm_valid <= mag_valid & ~clear;
    end
  end

  for (genvar q = 0; q < PATTERNS; q++) begin : g_pattern
    logic signed [LEVEL_TABLE_BITS-1:0] level;
    logic signed [DIFF_BITS-1:0]        error;
    logic        [DIFF_BITS-1:0]        magnitude;
    logic        [DIFF_BITS-1:0]        rounded;
    logic        [MAG_BITS-1:0]         mag;

    // Error against the level, rounded to sample units
    assign level = levels10[q*LEVEL_TABLE_BITS +: LEVEL_TABLE_BITS];
    assign error = DIFF_BITS'(sample_level) - DIFF_BITS'(level);
    assign magnitude = error[DIFF_BITS-1] ? -error : error;
    assign rounded = (magnitude + DIFF_BITS'(2)) >> 2;

    // Clip and register the magnitude, zero for a defect
    // The defect zeroes the magnitude rather than the square, so its wide
    // fan-out runs beside the subtract and not in series with the multiplier.
    always_ff @(posedge clk) begin
      if (s1_defect) begin
        mag <= '0;
      end else if (rounded > MAG_LIMIT) begin
        mag <= MAG_BITS'(MAG_LIMIT);
      end else begin
        mag <= rounded[MAG_BITS-1:0];
      end
    end

    // Square
    always_ff @(posedge clk) begin
      bm[q*METRIC_BITS +: METRIC_BITS] <= METRIC_BITS'(mag) * METRIC_BITS'(mag);
    end
  end

endmodule
