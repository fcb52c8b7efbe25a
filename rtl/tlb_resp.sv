// Response partition: lane results, replacement ages, miss queue and fill path.
module tlb_resp
  import tlb_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            rst_n_async,
  input  logic                            scan_en,
  input  logic [2:0]                      scan_in,
  output logic [2:0]                      scan_out,

  // Bank results
  input  logic                            res0_valid,
  input  logic                            res0_slot,
  input  logic                            res0_hit,
  input  logic                            res0_perr,
  input  logic [RESULT_DATA_BITS-1:0]     res0_data,
  input  logic [WAY_BITS-1:0]             res0_way,
  input  logic [SET_BITS-1:0]             res0_set,
  input  logic                            res1_valid,
  input  logic                            res1_slot,
  input  logic                            res1_hit,
  input  logic                            res1_perr,
  input  logic [RESULT_DATA_BITS-1:0]     res1_data,
  input  logic [WAY_BITS-1:0]             res1_way,
  input  logic [SET_BITS-1:0]             res1_set,
  input  logic                            res2_valid,
  input  logic                            res2_slot,
  input  logic                            res2_hit,
  input  logic                            res2_perr,
  input  logic [RESULT_DATA_BITS-1:0]     res2_data,
  input  logic [WAY_BITS-1:0]             res2_way,
  input  logic [SET_BITS-1:0]             res2_set,
  input  logic                            res3_valid,
  input  logic                            res3_slot,
  input  logic                            res3_hit,
  input  logic                            res3_perr,
  input  logic [RESULT_DATA_BITS-1:0]     res3_data,
  input  logic [WAY_BITS-1:0]             res3_way,
  input  logic [SET_BITS-1:0]             res3_set,

  // Lane side-band
  input  logic                            sb_valid,
  input  logic                            sb_last,
  input  logic                            sb_write,
  input  logic [TAG_BITS-1:0]             sb_tag,
  input  logic [ASID_BITS-1:0]            sb_asid,
  input  logic [LANES-1:0]                sb_lane_valid,
  input  logic [2*LANES-1:0]              sb_lane_port,
  input  logic [OFFSET_BITS*LANES-1:0]    sb_lane_offset,

  // Results
  output logic                            rsp_valid,
  output logic                            rsp_last,
  output logic [TAG_BITS-1:0]             rsp_tag,
  output logic [LANES-1:0]                rsp_lane_valid,
  output logic [LANES-1:0]                rsp_hit,
  output logic [LANES-1:0]                rsp_fault,
  output logic [PA_BITS*LANES-1:0]        rsp_paddr,
  output logic [ATTR_BITS*LANES-1:0]      rsp_attr,

  // Miss requests and fills
  output logic                            miss_valid,
  input  logic                            miss_ready,
  output logic [VPN_BITS-1:0]             miss_vpn,
  output logic [ASID_BITS-1:0]            miss_asid,
  input  logic                            fill_valid,
  output logic                            fill_ready,
  input  logic [VPN_BITS-1:0]             fill_vpn,
  input  logic [ASID_BITS-1:0]            fill_asid,
  input  logic [1:0]                      fill_size,
  input  logic [PPN_BITS-1:0]             fill_ppn,
  input  logic [PERM_BITS-1:0]            fill_perm,
  input  logic [ATTR_BITS-1:0]            fill_attr,

  // Fill broadcast
  output logic                            bfill_valid,
  output logic                            bfill_install,
  output logic [WAY_BITS-1:0]             bfill_way,
  output logic [SET_BITS-1:0]             bfill_set,
  output logic [ASID_BITS-1:0]            bfill_asid,
  output logic [TAG_WORD_BITS-1:0]        bfill_tag,
  output logic [DATA_WORD_BITS-1:0]       bfill_data,
  output logic                            slot_req,

  // Configuration
  input  logic [KEY_BITS-1:0]             cfg_key,
  input  logic [2:0]                      cfg_size_en,
  input  logic                            cfg_inv_all,
  input  logic                            cfg_inv_asid_valid,
  input  logic [ASID_BITS-1:0]            cfg_inv_asid,
  input  logic                            cfg_perr_inject
);

  assign scan_out = '0;

  // R1 BANK RESULTS
  logic [PORTS-1:0]                        res_valid;
  logic [PORTS-1:0]                        res_hit;
  logic [PORTS-1:0]                        res_perr;
  logic [PORTS-1:0][RESULT_DATA_BITS-1:0]  res_data;
  logic [PORTS-1:0][WAY_BITS-1:0]          res_way;
  logic [PORTS-1:0][SET_BITS-1:0]          res_set;

  assign res_valid = {res3_valid, res2_valid, res1_valid, res0_valid};
  assign res_hit = {res3_hit, res2_hit, res1_hit, res0_hit};
  assign res_perr = {res3_perr, res2_perr, res1_perr, res0_perr};
  assign res_data = {res3_data, res2_data, res1_data, res0_data};
  assign res_way = {res3_way, res2_way, res1_way, res0_way};
  assign res_set = {res3_set, res2_set, res1_set, res0_set};

  logic [PORTS-1:0]                        r1_valid;
  logic [PORTS-1:0]                        r1_hit;
  logic [PORTS-1:0]                        r1_perr;
  logic [PORTS-1:0][RESULT_DATA_BITS-1:0]  r1_data;
  logic [PORTS-1:0][VPN_BITS-1:0]          r1_page;
  logic [PORTS-1:0][WAY_BITS-1:0]          r1_way;
  logic [PORTS-1:0][SET_BITS-1:0]          r1_set;

  always_ff @(posedge clk) begin
    if (!rst_n)
      r1_valid <= '0;
    else
      r1_valid <= res_valid;
  end

  // A hit's data and a miss's page are held in separate registers, so the wide fan-out of the
  // lane select stays off the miss queue's compares.
  for (genvar p = 0; p < PORTS; p++) begin : g_result
    logic                        result_clk;
    logic                        hit_clk;
    logic                        miss_clk;
    logic                        hit_q;
    logic                        perr_q;
    logic [RESULT_DATA_BITS-1:0] data_q;
    logic [VPN_BITS-1:0]         page_q;
    logic [WAY_BITS-1:0]         way_q;
    logic [SET_BITS-1:0]         set_q;

    tlb_clock_gate u_gate_result (
      .clk       (clk),
      .enable    (res_valid[p]),
      .scan_en   (scan_en),
      .gated_clk (result_clk)
    );

    tlb_clock_gate u_gate_hit (
      .clk       (clk),
      .enable    (res_valid[p] & res_hit[p]),
      .scan_en   (scan_en),
      .gated_clk (hit_clk)
    );

    tlb_clock_gate u_gate_miss (
      .clk       (clk),
      .enable    (res_valid[p] & !res_hit[p]),
      .scan_en   (scan_en),
      .gated_clk (miss_clk)
    );

    always_ff @(posedge result_clk) begin
      hit_q <= res_hit[p];
      perr_q <= res_perr[p];
      way_q <= res_way[p];
      set_q <= res_set[p];
    end

    always_ff @(posedge hit_clk)
      data_q <= res_data[p];

    always_ff @(posedge miss_clk)
      page_q <= res_data[p][VPN_BITS-1:0];

    assign r1_hit[p] = hit_q;
    assign r1_perr[p] = perr_q;
    assign r1_data[p] = data_q;
    assign r1_page[p] = page_q;
    assign r1_way[p] = way_q;
    assign r1_set[p] = set_q;
  end

  // R1 SIDE-BAND
  logic                            r1_pass;
  logic                            r1_last;
  logic                            r1_write;
  logic [TAG_BITS-1:0]             r1_tag;
  logic [ASID_BITS-1:0]            r1_asid;
  logic [LANES-1:0]                r1_lane_valid;
  logic [2*LANES-1:0]              r1_lane_port;
  logic [OFFSET_BITS*LANES-1:0]    r1_lane_offset;
  logic                            sideband_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      r1_pass <= 1'b0;
    else
      r1_pass <= sb_valid;
  end

  tlb_clock_gate u_gate_sideband (
    .clk       (clk),
    .enable    (sb_valid),
    .scan_en   (scan_en),
    .gated_clk (sideband_clk)
  );

  always_ff @(posedge sideband_clk) begin
    r1_last <= sb_last;
    r1_write <= sb_write;
    r1_tag <= sb_tag;
    r1_asid <= sb_asid;
    r1_lane_valid <= sb_lane_valid;
    r1_lane_port <= sb_lane_port;
    r1_lane_offset <= sb_lane_offset;
  end

  // R2 LANES
  logic [PORTS-1:0]                port_hit;
  logic [LANES-1:0]                lane_valid;
  logic [LANES-1:0]                lane_hit;
  logic [LANES-1:0]                lane_fault;
  logic [PA_BITS*LANES-1:0]        lane_paddr;
  logic [ATTR_BITS*LANES-1:0]      lane_attr;

  assign port_hit = r1_valid & r1_hit & ~r1_perr;
  assign lane_valid = r1_pass ? r1_lane_valid : '0;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    tlb_resp_lane u_lane (
      .lane_valid (lane_valid[i]),
      .port       (r1_lane_port[2*i +: 2]),
      .offset     (r1_lane_offset[OFFSET_BITS*i +: OFFSET_BITS]),
      .write      (r1_write),
      .port_hit   (port_hit),
      .port_data  (r1_data),
      .hit        (lane_hit[i]),
      .fault      (lane_fault[i]),
      .paddr      (lane_paddr[PA_BITS*i +: PA_BITS]),
      .attr       (lane_attr[ATTR_BITS*i +: ATTR_BITS])
    );
  end

  // R2 OUTPUT REGISTER
  logic rsp_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      rsp_valid_q <= 1'b0;
    else
      rsp_valid_q <= r1_pass;
  end

  always_ff @(posedge clk) begin
    rsp_last <= r1_pass & r1_last;
    rsp_tag <= r1_pass ? r1_tag : '0;
    rsp_lane_valid <= lane_valid;
    rsp_hit <= lane_hit;
    rsp_fault <= lane_fault;
    rsp_paddr <= lane_paddr;
    rsp_attr <= lane_attr;
  end

  assign rsp_valid = rsp_valid_q & rst_n_async;

  // MISS QUEUE
  logic [PORTS-1:0]                offer_valid;
  logic                            flight;
  logic [VPN_BITS-1:0]             flight_vpn;
  logic [ASID_BITS-1:0]            flight_asid;
  logic [8:0]                      flight_mask;
  logic                            decide;
  logic                            fill_live;
  logic                            retire;
  logic                            miss_waiting;

  logic [PORTS-1:0][VPN_BITS-1:0]  next_page;

  assign offer_valid = r1_valid & ~r1_hit;

  always_comb begin
    for (int p = 0; p < PORTS; p++)
      next_page[p] = res_data[p][VPN_BITS-1:0];
  end

  tlb_resp_queue u_queue (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .next_page      (next_page),
    .next_asid      (sb_asid),
    .offer_valid    (offer_valid),
    .offer_vpn      (r1_page),
    .offer_asid     (r1_asid),
    .flight         (flight),
    .fill_vpn       (flight_vpn),
    .fill_asid      (flight_asid),
    .fill_mask      (flight_mask),
    .decide         (decide),
    .fill_live      (fill_live),
    .retire         (retire),
    .inv_all        (cfg_inv_all),
    .inv_asid_valid (cfg_inv_asid_valid),
    .inv_asid       (cfg_inv_asid),
    .miss_valid     (miss_waiting),
    .miss_ready     (miss_ready),
    .miss_vpn       (miss_vpn),
    .miss_asid      (miss_asid)
  );

  assign miss_valid = miss_waiting & rst_n_async;

  // FILL PATH
  logic                            fill_idle;
  logic [WAYS-1:0]                 cand;
  logic [WAYS-1:0][SET_BITS-1:0]   cand_set;
  logic                            age_update;
  logic [WAY_BITS-1:0]             victim_way;
  logic [SET_BITS-1:0]             victim_set;

  tlb_resp_fill u_fill (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .fill_valid         (fill_valid),
    .fill_ready         (fill_idle),
    .fill_vpn           (fill_vpn),
    .fill_asid          (fill_asid),
    .fill_size          (fill_size),
    .fill_ppn           (fill_ppn),
    .fill_perm          (fill_perm),
    .fill_attr          (fill_attr),
    .cfg_key            (cfg_key),
    .cfg_size_en        (cfg_size_en),
    .cfg_inv_all        (cfg_inv_all),
    .cfg_inv_asid_valid (cfg_inv_asid_valid),
    .cfg_inv_asid       (cfg_inv_asid),
    .cfg_perr_inject    (cfg_perr_inject),
    .perr_valid         (r1_valid & r1_perr),
    .perr_way           (r1_way),
    .perr_set           (r1_set),
    .marker             (res0_slot),
    .flight             (flight),
    .flight_vpn         (flight_vpn),
    .flight_asid        (flight_asid),
    .flight_mask        (flight_mask),
    .decide             (decide),
    .fill_live          (fill_live),
    .retire             (retire),
    .cand               (cand),
    .cand_set           (cand_set),
    .age_update         (age_update),
    .victim_way         (victim_way),
    .victim_set         (victim_set),
    .bfill_valid        (bfill_valid),
    .bfill_install      (bfill_install),
    .bfill_way          (bfill_way),
    .bfill_set          (bfill_set),
    .bfill_asid         (bfill_asid),
    .bfill_tag          (bfill_tag),
    .bfill_data         (bfill_data),
    .slot_req           (slot_req)
  );

  assign fill_ready = fill_idle & rst_n_async;

  // REPLACEMENT AGES
  tlb_resp_age u_age (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .hit_valid     (r1_valid & r1_hit),
    .hit_way       (r1_way),
    .hit_set       (r1_set),
    .load          (decide),
    .cand_next     (cand),
    .cand_set_next (cand_set),
    .update        (age_update),
    .victim_way    (victim_way),
    .victim_set    (victim_set)
  );

endmodule
