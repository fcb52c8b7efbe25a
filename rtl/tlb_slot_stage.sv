// Page slot of the front end: picks the page of one lookup port and marks the lanes it serves.
module tlb_slot_stage
  import tlb_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // PASS IN
  input  logic                      in_valid,
  input  logic                      in_marker,
  input  logic [LANES*VA_BITS-1:0]  in_addr,
  input  logic [LANES-1:0]          in_remaining,
  input  logic [LANES-1:0]          in_served,
  input  logic [2*LANES-1:0]        in_lane_port,
  input  logic [PORTS-1:0]          in_port_valid,
  input  logic [PORTS*VPN_BITS-1:0] in_page,
  input  logic [ASID_BITS-1:0]      in_asid,
  input  logic                      in_write,
  input  logic [TAG_BITS-1:0]       in_tag,

  output logic                      lanes_left,     // before the register

  // PASS OUT
  output logic                      out_valid,
  output logic                      out_marker,
  output logic [LANES*VA_BITS-1:0]  out_addr,
  output logic [LANES-1:0]          out_remaining,
  output logic [LANES-1:0]          out_served,
  output logic [2*LANES-1:0]        out_lane_port,
  output logic [PORTS-1:0]          out_port_valid,
  output logic [PORTS*VPN_BITS-1:0] out_page,
  output logic [ASID_BITS-1:0]      out_asid,
  output logic                      out_write,
  output logic [TAG_BITS-1:0]       out_tag,
  output logic                      out_last
);

  localparam int NODES = 2 * LANES - 1;
  localparam int PAGE_LSB = VA_BITS - VPN_BITS;
  localparam logic [1:0] PORT_CODE = 2'(PORT);
  localparam bit ADDR_INVERTED = (PORT % 2 == 0);    // F1 holds them inverted

  // PAGE PICK
  // A priority tree: each node forwards the page of its lower half while that half has a remaining
  // lane. The selects come from the remaining mask and settle while the pages travel down the tree.
  // Equality does not depend on the address polarity, so only the port page is corrected.
  logic [NODES-1:0]               node_any;
  logic [NODES-1:0][VPN_BITS-1:0] node_page;
  logic [VPN_BITS-1:0]            picked_page;
  logic                           port_found;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      node_any[LANES-1+i] = in_remaining[i];
      node_page[LANES-1+i] = in_addr[VA_BITS*i+PAGE_LSB +: VPN_BITS];
    end
    for (int n = LANES - 2; n >= 0; n--) begin
      node_any[n] = node_any[2*n+1] | node_any[2*n+2];
      node_page[n] = node_any[2*n+1] ? node_page[2*n+1] : node_page[2*n+2];
    end
  end

  assign picked_page = node_page[0];
  assign port_found = node_any[0];

  // LANE MATCH
  logic [LANES-1:0] lane_match;
  logic [LANES-1:0] next_remaining;

  always_comb begin
    for (int i = 0; i < LANES; i++)
      lane_match[i] = in_remaining[i] & (in_addr[VA_BITS*i+PAGE_LSB +: VPN_BITS] == picked_page);
  end

  assign next_remaining = in_remaining & ~lane_match;
  assign lanes_left = in_valid & (|next_remaining);

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_marker <= 1'b0;
    end else begin
      out_valid <= in_valid;
      out_marker <= in_marker;
    end
  end

  // Port valids of earlier slots are already zero in a bubble.
  for (genvar j = 0; j < PORTS; j++) begin : g_port_valid
    if (j < PORT) begin : g_earlier
      always_ff @(posedge clk) begin
        if (!rst_n)
          out_port_valid[j] <= 1'b0;
        else
          out_port_valid[j] <= in_port_valid[j];
      end
    end else if (j == PORT) begin : g_own
      always_ff @(posedge clk) begin
        if (!rst_n)
          out_port_valid[j] <= 1'b0;
        else
          out_port_valid[j] <= in_valid & port_found;
      end
    end else begin : g_later
      assign out_port_valid[j] = 1'b0;
    end
  end

  // PASS REGISTER
  // The addresses are stored inverted at every stage, so each copy takes the QN pin of the flop before
  // it. The library's flops have no Q pin, and a plain copy would need an inverter per bit.
  logic pass_clk;

  tlb_clock_gate u_pass_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (pass_clk)
  );

  always_ff @(posedge pass_clk) begin
    out_addr <= ~in_addr;
    out_remaining <= next_remaining;
    out_served <= in_served | lane_match;
    out_asid <= in_asid;
    out_write <= in_write;
    out_tag <= in_tag;
  end

  // Pages of ports up to this slot
  for (genvar j = 0; j < PORTS; j++) begin : g_page
    if (j < PORT) begin : g_earlier
      always_ff @(posedge pass_clk)
        out_page[VPN_BITS*j +: VPN_BITS] <= in_page[VPN_BITS*j +: VPN_BITS];
    end else if (j == PORT) begin : g_own
      always_ff @(posedge pass_clk)
        out_page[VPN_BITS*j +: VPN_BITS] <= ADDR_INVERTED ? ~picked_page : picked_page;
    end else begin : g_later
      assign out_page[VPN_BITS*j +: VPN_BITS] = '0;
    end
  end

  // Lane ports: a bit is held only from the first slot whose number sets it.
  logic [1:0][LANES-1:0] in_port_bit;
  logic [1:0][LANES-1:0] out_port_bit;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      for (int b = 0; b < 2; b++) begin
        in_port_bit[b][i] = in_lane_port[2*i+b];
        out_lane_port[2*i+b] = out_port_bit[b][i];
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_port_bit
    if (PORT >= (1 << b)) begin : g_held
      always_ff @(posedge pass_clk)
        out_port_bit[b] <= in_port_bit[b] | (lane_match & {LANES{PORT_CODE[b]}});
    end else begin : g_zero
      assign out_port_bit[b] = '0;
    end
  end

  // Last pass flag, issue slot only
  if (PORT == PORTS - 1) begin : g_last
    always_ff @(posedge pass_clk)
      out_last <= ~(|next_remaining);
  end else begin : g_no_last
    assign out_last = 1'b0;
  end

endmodule
