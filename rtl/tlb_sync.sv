// Two-flop synchronizer for a level signal from another clock domain.
module tlb_sync (
  input  logic clk,
  input  logic in,
  output logic out
);

  logic first;
  logic second;

  always_ff @(posedge clk) begin
    first <= in;
    second <= first;
  end

  assign out = second;

endmodule
