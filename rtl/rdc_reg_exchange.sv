// Register exchange

module rdc_reg_exchange
  import rdc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  clear,
  input  logic                  gate_clear,
  input  logic                  rx_valid,
  input  logic [STATES-1:0]     rx_dec,
  input  logic [STATE_BITS-1:0] select_state,
  output logic [ROW_BITS-1:0]   selected_row
);

  logic                exchange_clk;
  logic [ROW_BITS-1:0] row [STATES];

  // Gate the rows on step valid, with a clear of its own as in rdc_acs
  rdc_clock_gate u_gate (
    .clk(clk),
    .enable(rx_valid | gate_clear),
    .scan_en(scan_en),
    .gclk(exchange_clk)
  );

  for (genvar s = 0; s < STATES; s++) begin : g_state
    localparam int UPPER = (s >> 1) | (STATES / 2);
    localparam int LOWER = s >> 1;

    logic [ROW_BITS-2:0] survivor;

    // Extend the surviving row by the new bit
    assign survivor = rx_dec[s] ? row[UPPER][ROW_BITS-2:0] : row[LOWER][ROW_BITS-2:0];

    always_ff @(posedge exchange_clk or negedge rst_n) begin
      if (!rst_n) begin
        row[s] <= '0;
      end else if (clear) begin
        row[s] <= '0;
      end else begin
        row[s] <= {survivor, 1'(s & 1)};
      end
    end
  end

  assign selected_row = row[select_state];

endmodule
