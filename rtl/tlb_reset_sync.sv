// Reset synchronizer: asynchronous assertion, both edges launched by the clock.
module tlb_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_sync_n
);

  logic first;
  logic second;
  logic third;
  logic fourth;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= 1'b0;
      second <= 1'b0;
    end else begin
      first <= 1'b1;
      second <= first;
    end
  end

  // The asynchronous edge of second must not reach synchronous-reset logic directly, so two plain
  // flops follow and the clock launches both edges of the internal reset.
  always_ff @(posedge clk) begin
    third <= second;
    fourth <= third;
  end

  assign rst_sync_n = fourth;

endmodule
