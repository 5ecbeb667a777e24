// Integer square root, one bit per cycle

module gsac_sqrt #(
  parameter int VALUE_WIDTH = 32,
  parameter int ROOT_WIDTH = 31
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   load,
  input  logic                   step,
  input  logic [VALUE_WIDTH-1:0] value,
  output logic [ROOT_WIDTH-1:0]  root
);

  // The radicand is value x 4^(ROOT_WIDTH - VALUE_WIDTH / 2). Its low bits are zero, so zeros are shifted in
  // behind value and ROOT_WIDTH steps give floor(sqrt(radicand)).
  logic [VALUE_WIDTH-1:0] radicand;
  logic [ROOT_WIDTH:0]    remainder;
  logic [ROOT_WIDTH+2:0]  partial;
  logic [ROOT_WIDTH+3:0]  trial;
  logic                   fits;
  logic                   sqrt_clk;

  // Trial subtraction of 4r + 1
  assign partial = {remainder, radicand[VALUE_WIDTH-1:VALUE_WIDTH-2]};
  assign trial = {1'b0, partial} - {2'b00, root, 2'b01};
  assign fits = ~trial[ROOT_WIDTH+3];

  gsac_clock_gate u_sqrt_gate (
    .clk         (clk),
    .enable      (load | step),
    .test_enable (scan_en),
    .gated_clk   (sqrt_clk)
  );

  always_ff @(posedge sqrt_clk or negedge rst_n) begin
    if (!rst_n) begin
      radicand <= '0;
      remainder <= '0;
      root <= '0;
    end else if (load) begin
      radicand <= value;
      remainder <= '0;
      root <= '0;
    end else begin
      radicand <= {radicand[VALUE_WIDTH-3:0], 2'b00};
      remainder <= fits ? trial[ROOT_WIDTH:0] : partial[ROOT_WIDTH:0];
      root <= {root[ROOT_WIDTH-2:0], fits};
    end
  end

endmodule
