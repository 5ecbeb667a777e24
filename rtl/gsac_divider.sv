// Restoring divider, one bit per cycle

module gsac_divider #(
  parameter int DIVISOR_WIDTH = 27,
  parameter int QUOTIENT_WIDTH = 32
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      load,
  input  logic                      step,
  input  logic [DIVISOR_WIDTH-1:0]  dividend_high,
  input  logic [QUOTIENT_WIDTH-1:0] dividend_low,
  input  logic [DIVISOR_WIDTH-1:0]  divisor,
  output logic [QUOTIENT_WIDTH-1:0] quotient
);

  // The caller keeps dividend_high below the divisor, so the quotient fits, and holds the divisor while the
  // division steps. Each step takes the next dividend bit from the top of the shift register and enters a
  // quotient bit at its bottom.
  logic [DIVISOR_WIDTH-1:0]  remainder;
  logic [QUOTIENT_WIDTH-1:0] shift;
  logic [DIVISOR_WIDTH:0]    partial;
  logic [DIVISOR_WIDTH:0]    trial;
  logic                      fits;
  logic                      divider_clk;

  // Trial subtraction
  assign partial = {remainder, shift[QUOTIENT_WIDTH-1]};
  assign trial = partial - {1'b0, divisor};
  assign fits = ~trial[DIVISOR_WIDTH];

  gsac_clock_gate u_divider_gate (
    .clk         (clk),
    .enable      (load | step),
    .test_enable (scan_en),
    .gated_clk   (divider_clk)
  );

  always_ff @(posedge divider_clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '0;
      shift <= '0;
    end else if (load) begin
      remainder <= dividend_high;
      shift <= dividend_low;
    end else begin
      remainder <= fits ? trial[DIVISOR_WIDTH-1:0] : partial[DIVISOR_WIDTH-1:0];
      shift <= {shift[QUOTIENT_WIDTH-2:0], fits};
    end
  end

  assign quotient = shift;

endmodule
