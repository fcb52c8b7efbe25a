// Front end: takes waves at the west port and issues up to four pages a pass to the lookup ports.
module tlb_frontend
  import tlb_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          rst_n_async,
  input  logic                          scan_en,

  // LANE REQUESTS
  input  logic                          req_valid,
  output logic                          req_ready,
  input  logic [LANES*VA_BITS-1:0]      req_vaddr,
  input  logic [LANES-1:0]              req_mask,
  input  logic [ASID_BITS-1:0]          req_asid,
  input  logic                          req_write,
  input  logic [TAG_BITS-1:0]           req_tag,

  // FILL SLOT
  input  logic                          slot_req,

  // LOOKUP PORTS
  output logic [PORTS-1:0]              lkp_valid,
  output logic                          lkp_slot,
  output logic [PORTS*VPN_BITS-1:0]     lkp_vpn,
  output logic [ASID_BITS-1:0]          lkp_asid,

  // SIDE-BAND
  output logic                          sb_valid,
  output logic                          sb_last,
  output logic                          sb_write,
  output logic [TAG_BITS-1:0]           sb_tag,
  output logic [ASID_BITS-1:0]          sb_asid,
  output logic [LANES-1:0]              sb_lane_valid,
  output logic [2*LANES-1:0]            sb_lane_port,
  output logic [LANES*OFFSET_BITS-1:0]  sb_lane_offset
);

  // PASS REGISTERS
  // Index 0 is F1, index k is Mk. Lane addresses are held inverted in F1, M2 and M4 (see the slot
  // stage), so the return needs no inversion and the offsets leave M4 from the QN pins.
  localparam int STAGES = PORTS + 1;

  logic [STAGES-1:0]                       valid;
  logic [STAGES-1:0]                       marker;
  logic [STAGES-1:0][LANES*VA_BITS-1:0]    addr;
  logic [STAGES-1:0][LANES-1:0]            remaining;
  logic [STAGES-1:0][LANES-1:0]            served;
  logic [STAGES-1:0][2*LANES-1:0]          lane_port;
  logic [STAGES-1:0][PORTS-1:0]            port_valid;
  logic [STAGES-1:0][PORTS*VPN_BITS-1:0]   page;
  logic [STAGES-1:0][ASID_BITS-1:0]        asid;
  logic [STAGES-1:0]                       write;
  logic [STAGES-1:0][TAG_BITS-1:0]         tag;
  logic [STAGES-1:0]                       last;
  logic [PORTS-1:0]                        lanes_left;

  // F1 SOURCE
  logic ready;
  logic slot_pending;
  logic return_now;
  logic return_next;
  logic slot_now;
  logic slot_wait;
  logic accept;
  logic f1_load;

  assign return_now = valid[PORTS] & ~last[PORTS];
  assign return_next = lanes_left[PORTS-1];
  assign accept = req_valid & ready;
  assign f1_load = return_now | accept;

  // A fill slot waits while returns hold F1. The ready flop is low whenever a slot waits.
  assign slot_now = slot_pending & ~return_now;
  assign slot_wait = slot_req | (slot_pending & return_now);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      slot_pending <= 1'b0;
    end else begin
      ready <= ~return_next & ~slot_wait;
      slot_pending <= slot_wait;
    end
  end

  assign req_ready = ready & rst_n_async;

  // F1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid[0] <= 1'b0;
      marker[0] <= 1'b0;
    end else begin
      valid[0] <= f1_load;
      marker[0] <= slot_now;
    end
  end

  logic wave_clk;

  tlb_clock_gate u_wave_gate (
    .clk       (clk),
    .enable    (f1_load),
    .scan_en   (scan_en),
    .gated_clk (wave_clk)
  );

  always_ff @(posedge wave_clk) begin
    if (return_now) begin
      addr[0] <= addr[PORTS];
      remaining[0] <= remaining[PORTS];
      asid[0] <= asid[PORTS];
      write[0] <= write[PORTS];
      tag[0] <= tag[PORTS];
    end else begin
      addr[0] <= ~req_vaddr;
      remaining[0] <= req_mask;
      asid[0] <= req_asid;
      write[0] <= req_write;
      tag[0] <= req_tag;
    end
  end

  assign served[0] = '0;
  assign lane_port[0] = '0;
  assign port_valid[0] = '0;
  assign page[0] = '0;
  assign last[0] = 1'b0;

  // SLOTS M1 TO M4
  for (genvar k = 0; k < PORTS; k++) begin : g_slot
    tlb_slot_stage #(
      .PORT (k)
    ) u_slot (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .in_valid       (valid[k]),
      .in_marker      (marker[k]),
      .in_addr        (addr[k]),
      .in_remaining   (remaining[k]),
      .in_served      (served[k]),
      .in_lane_port   (lane_port[k]),
      .in_port_valid  (port_valid[k]),
      .in_page        (page[k]),
      .in_asid        (asid[k]),
      .in_write       (write[k]),
      .in_tag         (tag[k]),
      .lanes_left     (lanes_left[k]),
      .out_valid      (valid[k+1]),
      .out_marker     (marker[k+1]),
      .out_addr       (addr[k+1]),
      .out_remaining  (remaining[k+1]),
      .out_served     (served[k+1]),
      .out_lane_port  (lane_port[k+1]),
      .out_port_valid (port_valid[k+1]),
      .out_page       (page[k+1]),
      .out_asid       (asid[k+1]),
      .out_write      (write[k+1]),
      .out_tag        (tag[k+1]),
      .out_last       (last[k+1])
    );
  end

  // ISSUE OUTPUTS
  assign lkp_valid = port_valid[PORTS];
  assign lkp_slot = marker[PORTS];
  assign lkp_vpn = page[PORTS];
  assign lkp_asid = asid[PORTS];

  assign sb_valid = valid[PORTS];
  assign sb_last = last[PORTS];
  assign sb_write = write[PORTS];
  assign sb_tag = tag[PORTS];
  assign sb_asid = asid[PORTS];
  assign sb_lane_valid = served[PORTS];
  assign sb_lane_port = lane_port[PORTS];

  for (genvar i = 0; i < LANES; i++) begin : g_offset
    assign sb_lane_offset[OFFSET_BITS*i +: OFFSET_BITS] = ~addr[PORTS][VA_BITS*i +: OFFSET_BITS];
  end

endmodule
