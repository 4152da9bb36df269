// Correlation lane

module correlation_lane
  import abe_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       enable,
  input  logic                       first,
  input  logic signed [SAMPLE_W-1:0] a,
  input  logic signed [SAMPLE_W-1:0] b,
  output logic signed [SUM_W-1:0]    sum
);

  localparam int LOW_W = SAMPLE_W / 2;

  logic signed [SAMPLE_W+LOW_W:0]   product_low;
  logic signed [2*SAMPLE_W-LOW_W-1:0] product_high;
  logic signed [SUM_W-1:0]          base;
  logic                             accumulate;
  logic                             restart;

  // Multiply by the two halves of b
  // A full 12 x 12 product missed the clock by 1.2 ns once routed. The halves
  // are joined in the accumulate stage, whose adder takes them as a third term.
  always_ff @(posedge clk) begin
    if (enable) begin
      product_low <= a * $signed({1'b0, b[LOW_W-1:0]});
      product_high <= a * $signed(b[SAMPLE_W-1:LOW_W]);
    end
  end

  // Delay the controls to the accumulate stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulate <= 1'b0;
      restart <= 1'b0;
    end else begin
      accumulate <= enable;
      restart <= first;
    end
  end

  // Accumulate in one cycle, restarting at the first product of a pass
  assign base = restart ? '0 : sum;

  always_ff @(posedge clk) begin
    if (accumulate) begin
      sum <= base + (SUM_W'(product_high) <<< LOW_W) + SUM_W'(product_low);
    end
  end

endmodule
