// Miss queue: pages waiting for a request to the L2 TLB or for its fill.
module tlb_resp_queue
  import tlb_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // Pages of the pass entering R1
  input  logic [PORTS-1:0][VPN_BITS-1:0] next_page,
  input  logic [ASID_BITS-1:0]           next_asid,

  // Offers from R2
  input  logic [PORTS-1:0]               offer_valid,
  input  logic [PORTS-1:0][VPN_BITS-1:0] offer_vpn,
  input  logic [ASID_BITS-1:0]           offer_asid,

  // Fill in flight
  input  logic                           flight,
  input  logic [VPN_BITS-1:0]            fill_vpn,
  input  logic [ASID_BITS-1:0]           fill_asid,
  input  logic [8:0]                     fill_mask,
  input  logic                           decide,
  output logic                           fill_live,
  input  logic                           retire,

  // Invalidate
  input  logic                           inv_all,
  input  logic                           inv_asid_valid,
  input  logic [ASID_BITS-1:0]           inv_asid,

  // Request to the L2 TLB
  output logic                           miss_valid,
  input  logic                           miss_ready,
  output logic [VPN_BITS-1:0]            miss_vpn,
  output logic [ASID_BITS-1:0]           miss_asid
);

  localparam int DEPTH = QUEUE_DEPTH;

  typedef enum logic [2:0] {
    FREE     = 3'd0,
    LIVE     = 3'd1,
    COVERED  = 3'd2,
    RETIRING = 3'd3,
    DEAD     = 3'd4
  } entry_state_t;

  entry_state_t                state [DEPTH];
  entry_state_t                state_next [DEPTH];
  logic [VPN_BITS-1:0]         vpn [DEPTH];
  logic [ASID_BITS-1:0]        asid [DEPTH];

  logic [DEPTH-1:0]            held;
  logic [PORTS-1:0]            merged;
  logic [PORTS-1:0]            need;
  logic [PORTS-1:0][DEPTH-1:0] free_rank;
  logic [PORTS-1:0][DEPTH-1:0] grant;
  logic [DEPTH-1:0]            alloc;
  logic [VPN_BITS-1:0]         alloc_vpn [DEPTH];
  logic [DEPTH-1:0]            waiting;          // live and not sent
  logic [DEPTH-1:0]            unsent;
  logic [DEPTH-1:0]            head;
  logic [DEPTH-1:0]            send;
  logic [DEPTH-1:0]            exact;
  logic [DEPTH-1:0]            in_page;
  logic [DEPTH-1:0]            inv_hit;

  function automatic logic same_page(input logic [VPN_BITS-1:0] page, input logic [VPN_BITS-1:0] base,
                                     input logic [8:0] mask);
    return ((page ^ base) & ~{{(VPN_BITS-9){1'b0}}, mask}) == '0;
  endfunction

  // EARLY COMPARE
  // The pages of a pass are compared with the entries as it enters R1, a cycle before its
  // offers are decided. Entries allocated at that same edge by the pass ahead still hold their
  // old page there, so the pass is also compared with the pages being queued and told apart
  // by the fresh and queued flags.
  logic [PORTS-1:0][DEPTH-1:0] entry_match;
  logic [PORTS-1:0][DEPTH-1:0] entry_match_next;
  logic [PORTS-1:0][PORTS-1:0] offer_match;
  logic [PORTS-1:0][PORTS-1:0] offer_match_next;
  logic [DEPTH-1:0]            fresh;
  logic [PORTS-1:0]            queued;
  logic [PORTS-1:0]            queued_next;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < DEPTH; i++)
        entry_match_next[p][i] = (next_page[p] == vpn[i]) & (next_asid == asid[i]);
      for (int q = 0; q < PORTS; q++)
        offer_match_next[p][q] = (next_page[p] == offer_vpn[q]) & (next_asid == offer_asid);
    end
  end

  always_ff @(posedge clk) begin
    entry_match <= entry_match_next;
    offer_match <= offer_match_next;
    fresh <= alloc;
    queued <= queued_next;
  end

  // MERGE
  always_comb begin
    for (int i = 0; i < DEPTH; i++)
      held[i] = state[i] != FREE;
    for (int p = 0; p < PORTS; p++) begin
      merged[p] = flight & (fill_asid == offer_asid) & same_page(offer_vpn[p], fill_vpn, fill_mask);
      merged[p] |= |(held & ~fresh & entry_match[p]);
      merged[p] |= |(queued & offer_match[p]);
      need[p] = offer_valid[p] & !merged[p];
    end
  end

  // ALLOCATION
  // The k-th lowest free entries come from the state flops alone, so only the rank of each
  // offer among the queued ones waits for the compares.
  always_comb begin
    logic [DEPTH-1:0] left;
    left = ~held;
    for (int k = 0; k < PORTS; k++) begin
      free_rank[k] = left & (~left + 1'b1);
      left &= ~free_rank[k];
    end
  end

  always_comb begin
    alloc = '0;
    for (int p = 0; p < PORTS; p++) begin
      logic [1:0] rank;
      rank = '0;
      for (int q = 0; q < p; q++)
        rank += 2'(need[q]);
      grant[p] = need[p] ? free_rank[rank] : '0;
      queued_next[p] = |grant[p];
      alloc |= grant[p];
    end
    for (int i = 0; i < DEPTH; i++) begin
      alloc_vpn[i] = '0;
      for (int p = 0; p < PORTS; p++)
        alloc_vpn[i] |= grant[p][i] ? offer_vpn[p] : '0;
    end
  end

  // REQUEST TRANSFER
  assign send = miss_ready ? head : '0;

  // FILL MATCH
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      exact[i] = (asid[i] == fill_asid) & (vpn[i] == fill_vpn);
      in_page[i] = (asid[i] == fill_asid) & same_page(vpn[i], fill_vpn, fill_mask);
      inv_hit[i] = inv_all | (inv_asid_valid & (asid[i] == inv_asid));
    end
    fill_live = '0;
    for (int i = 0; i < DEPTH; i++)
      fill_live |= (state[i] == LIVE) & exact[i];
  end

  // ENTRY STATE
  // A request that transfers at this edge counts as sent, both for an invalidate and for a
  // larger fill that covers it, because the L2 TLB will answer it. Sent is kept only as the
  // waiting flag of a live entry (live and not sent).
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      logic was_sent;
      was_sent = !waiting[i] | send[i];
      state_next[i] = state[i];
      case (state[i])
        FREE: begin
          if (alloc[i])
            state_next[i] = LIVE;
        end
        LIVE: begin
          if (decide & exact[i])
            state_next[i] = RETIRING;
          else if (inv_hit[i])
            state_next[i] = was_sent ? DEAD : FREE;
          else if (decide & fill_live & in_page[i])
            state_next[i] = was_sent ? COVERED : FREE;
        end
        COVERED, DEAD: begin
          if (decide & exact[i])
            state_next[i] = FREE;
          else if (inv_hit[i])
            state_next[i] = DEAD;
        end
        RETIRING: begin
          if (retire)
            state_next[i] = FREE;
        end
        default: state_next[i] = FREE;
      endcase
    end
  end

  // Entries still live and unsent after this edge, allocations aside
  always_comb begin
    for (int i = 0; i < DEPTH; i++)
      unsent[i] = waiting[i] & !send[i] & !inv_hit[i] & !(decide & (exact[i] | (fill_live & in_page[i])));
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (!rst_n)
        state[i] <= FREE;
      else
        state[i] <= state_next[i];
    end
    if (!rst_n)
      waiting <= '0;
    else
      waiting <= unsent | alloc;
  end

  // REQUEST HEAD
  // The head is kept as a one-hot flop vector, so the request port is driven through the page
  // select alone. The next head is the lowest entry that stays unsent, unless an allocation at
  // this edge takes a lower free entry. Allocation always starts at the lowest free entry, so
  // that case is known from the state alone and only waits for whether anything is queued.
  logic [DEPTH-1:0] head_next;
  logic             alloc_any;

  always_comb begin
    logic [DEPTH-1:0] both;
    logic [DEPTH-1:0] alloc_head;
    both = unsent | free_rank[0];
    alloc_head = both & (~both + 1'b1);
    alloc_any = |need & |free_rank[0];
    head_next = alloc_any ? alloc_head : unsent & (~unsent + 1'b1);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      miss_valid <= 1'b0;
    end else begin
      head <= head_next;
      miss_valid <= alloc_any | (|unsent);
    end
  end

  always_comb begin
    miss_vpn = '0;
    miss_asid = '0;
    for (int i = 0; i < DEPTH; i++) begin
      miss_vpn |= head[i] ? vpn[i] : '0;
      miss_asid |= head[i] ? asid[i] : '0;
    end
  end

  // ENTRY PAGE AND ASID
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    tlb_clock_gate u_gate (
      .clk       (clk),
      .enable    (alloc[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [VPN_BITS-1:0]  vpn_q;
    logic [ASID_BITS-1:0] asid_q;

    always_ff @(posedge entry_clk) begin
      vpn_q <= alloc_vpn[i];
      asid_q <= offer_asid;
    end

    assign vpn[i] = vpn_q;
    assign asid[i] = asid_q;
  end

endmodule
