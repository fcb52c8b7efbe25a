// Side-band register station placed in a channel between banks.
module tlb_station (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [783:0] sideband_in,
  output logic [783:0] sideband_out
);

  logic         valid;
  logic [783:1] payload;
  logic         gated_clk;

  // Payload loads only with a valid pass
  tlb_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (sideband_in[0]),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid <= 1'b0;
    else
      valid <= sideband_in[0];
  end

  always_ff @(posedge gated_clk) begin
    payload <= sideband_in[783:1];
  end

  assign sideband_out = {payload, valid};

endmodule
