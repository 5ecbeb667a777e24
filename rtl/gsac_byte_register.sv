// Byte-writable register

module gsac_byte_register #(
  parameter int               WIDTH       = 32,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0,
  parameter logic [WIDTH-1:0] RESERVED    = '0
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     write,
  input  logic [(WIDTH+7)/8-1:0]   strobe,
  input  logic [WIDTH-1:0]         data,
  output logic [WIDTH-1:0]         value
);

  localparam int LANES = (WIDTH + 7) / 8;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int LOW = 8 * lane;
    localparam int HIGH = (LOW + 7 < WIDTH) ? LOW + 7 : WIDTH - 1;

    logic                lane_clk;
    logic [HIGH:LOW]     lane_value;

    gsac_clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (write & strobe[lane]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    // Store each bit that is not reserved
    // Reserved bits read as 0 and take no flip-flop.
    for (genvar position = LOW; position <= HIGH; position++) begin : g_bit
      if (RESERVED[position]) begin : g_reserved
        assign lane_value[position] = 1'b0;
      end else begin : g_stored
        always_ff @(posedge lane_clk or negedge rst_n) begin
          if (!rst_n) begin
            lane_value[position] <= RESET_VALUE[position];
          end else begin
            lane_value[position] <= data[position];
          end
        end
      end
    end

    assign value[HIGH:LOW] = lane_value;
  end

endmodule
