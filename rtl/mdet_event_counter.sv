// ============================================================================
// mdet_event_counter.sv
// Clearable event counter with a registered half carry
// ============================================================================

module mdet_event_counter #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             clear,
  input  logic             increment,
  output logic [WIDTH-1:0] count
);

  localparam int LOW_W  = WIDTH / 2;
  localparam int HIGH_W = WIDTH - LOW_W;

  localparam logic [LOW_W-1:0] LOW_BEFORE_FULL = {{(LOW_W - 1){1'b1}}, 1'b0};

  logic counter_clk;
  logic low_full;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (clear | increment | rst),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  // low_full says the lower half is all ones, so the upper half takes its
  // carry from a register instead of a ripple through the lower half.
  // A clear in the cycle of an event leaves 1, so no event is lost.
  always_ff @(posedge counter_clk) begin
    if (rst) begin
      count    <= '0;
      low_full <= 1'b0;
    end else if (clear) begin
      count    <= WIDTH'(increment);
      low_full <= 1'b0;
    end else begin
      count[LOW_W-1:0]     <= count[LOW_W-1:0] + 1'b1;
      count[WIDTH-1:LOW_W] <= count[WIDTH-1:LOW_W] + HIGH_W'(low_full);
      low_full             <= (count[LOW_W-1:0] == LOW_BEFORE_FULL);
    end
  end

endmodule
