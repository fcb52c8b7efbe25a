// Fill path: takes one fill or parity clear at a time and broadcasts it to the banks.
module tlb_resp_fill
  import tlb_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // Fill from the L2 TLB
  input  logic                            fill_valid,
  output logic                            fill_ready,
  input  logic [VPN_BITS-1:0]             fill_vpn,
  input  logic [ASID_BITS-1:0]            fill_asid,
  input  logic [1:0]                      fill_size,
  input  logic [PPN_BITS-1:0]             fill_ppn,
  input  logic [PERM_BITS-1:0]            fill_perm,
  input  logic [ATTR_BITS-1:0]            fill_attr,

  // Configuration
  input  logic [KEY_BITS-1:0]             cfg_key,
  input  logic [2:0]                      cfg_size_en,
  input  logic                            cfg_inv_all,
  input  logic                            cfg_inv_asid_valid,
  input  logic [ASID_BITS-1:0]            cfg_inv_asid,
  input  logic                            cfg_perr_inject,

  // Parity errors at R1 and the returning slot marker
  input  logic [PORTS-1:0]                perr_valid,
  input  logic [PORTS-1:0][WAY_BITS-1:0]  perr_way,
  input  logic [PORTS-1:0][SET_BITS-1:0]  perr_set,
  input  logic                            marker,

  // Miss queue
  output logic                            flight,
  output logic [VPN_BITS-1:0]             flight_vpn,
  output logic [ASID_BITS-1:0]            flight_asid,
  output logic [8:0]                      flight_mask,
  output logic                            decide,
  input  logic                            fill_live,
  output logic                            retire,

  // Ages
  output logic [WAYS-1:0]                 cand,
  output logic [WAYS-1:0][SET_BITS-1:0]   cand_set,
  output logic                            age_update,
  input  logic [WAY_BITS-1:0]             victim_way,
  input  logic [SET_BITS-1:0]             victim_set,

  // Broadcast to the banks
  output logic                            bfill_valid,
  output logic                            bfill_install,
  output logic [WAY_BITS-1:0]             bfill_way,
  output logic [SET_BITS-1:0]             bfill_set,
  output logic [ASID_BITS-1:0]            bfill_asid,
  output logic [TAG_WORD_BITS-1:0]        bfill_tag,
  output logic [DATA_WORD_BITS-1:0]       bfill_data,
  output logic                            slot_req
);

  typedef enum logic [1:0] {
    IDLE    = 2'd0,
    TAKEN   = 2'd1,
    DECIDED = 2'd2,
    WAITING = 2'd3
  } path_state_t;

  path_state_t                path;
  path_state_t                path_next;
  logic                       op_clear;         // operation is a parity clear
  logic                       op_install;       // fill matched a live entry
  logic                       op_cancel;        // an invalidate matched the fill
  logic                       clear_wait;
  logic                       clear_wait_next;
  logic [WAY_BITS-1:0]        clear_way;
  logic [SET_BITS-1:0]        clear_set;
  logic                       armed;

  logic                       take;
  logic                       start_clear;
  logic                       send;
  logic                       send_install;
  logic                       clear_request;
  logic                       inv_match;

  logic [VPN_BITS-1:0]        vpn_q;
  logic [ASID_BITS-1:0]       asid_q;
  logic [1:0]                 code_q;           // fill size
  logic [1:0]                 size_q;           // installed size
  logic [PPN_BITS-1:0]        ppn_q;
  logic [PERM_BITS-1:0]       perm_q;
  logic [ATTR_BITS-1:0]       attr_q;

  logic [VPN_BITS-1:0]        install_vpn;
  logic [PPN_BITS-1:0]        install_ppn;
  logic [8:0]                 fill_mask;
  logic [8:0]                 install_mask;
  logic [VPN_BITS-1:0]        hash_page;

  // PATH CONTROL
  // fill_ready is a flop that is 1 only while the path is idle with no clear waiting, so a
  // fill and a clear never start at the same edge.
  assign take = fill_valid & fill_ready;
  assign start_clear = (path == IDLE) & clear_wait;
  assign decide = (path == TAKEN) & !op_clear;
  assign send = (path == DECIDED) & (op_clear | op_install);
  assign retire = (path == WAITING) & marker;
  assign inv_match = cfg_inv_all | (cfg_inv_asid_valid & (cfg_inv_asid == (take ? fill_asid : asid_q)));
  assign send_install = send & op_install & !op_cancel & !inv_match;

  always_comb begin
    path_next = path;
    case (path)
      IDLE: begin
        if (take | start_clear)
          path_next = TAKEN;
      end
      TAKEN: path_next = DECIDED;
      DECIDED: path_next = send ? WAITING : IDLE;
      WAITING: begin
        if (marker)
          path_next = IDLE;
      end
      default: path_next = IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      path <= IDLE;
      fill_ready <= 1'b0;
      flight <= 1'b0;
    end else begin
      path <= path_next;
      fill_ready <= (path_next == IDLE) & !clear_wait_next;
      if (take)
        flight <= !inv_match;
      else
        flight <= flight & !inv_match & !(decide & !fill_live) & !retire;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      op_clear <= 1'b0;
    else if (take | start_clear)
      op_clear <= !take;
  end

  always_ff @(posedge clk) begin
    if (take | start_clear)
      op_cancel <= take & inv_match;
    else
      op_cancel <= op_cancel | inv_match;
    if (path == TAKEN)
      op_install <= !op_clear & fill_live;
  end

  // PARITY CLEAR
  // Only one clear waits or runs at a time. A parity error found meanwhile asks for nothing,
  // because a later lookup finds it again.
  assign clear_request = (|perr_valid) & !clear_wait & !((path != IDLE) & op_clear);
  assign clear_wait_next = (clear_wait & !start_clear) | clear_request;

  always_ff @(posedge clk) begin
    if (!rst_n)
      clear_wait <= 1'b0;
    else
      clear_wait <= clear_wait_next;
  end

  always_ff @(posedge clk) begin
    if (clear_request) begin
      for (int p = PORTS - 1; p >= 0; p--) begin
        if (perr_valid[p]) begin
          clear_way <= perr_way[p];
          clear_set <= perr_set[p];
        end
      end
    end
  end

  // PARITY INJECTION
  always_ff @(posedge clk) begin
    if (!rst_n)
      armed <= 1'b0;
    else
      armed <= cfg_perr_inject | (armed & !send_install);
  end

  // FILL REGISTER
  logic fill_clk;

  tlb_clock_gate u_gate_fill (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (fill_clk)
  );

  // The installed size, its mask and the page number at that size are formed as the fill is
  // taken, to shorten the hash and age read at the next edge.
  logic [1:0] take_size;

  assign take_size = enabled_size(size_code(fill_size), cfg_size_en);

  always_ff @(posedge fill_clk) begin
    vpn_q <= fill_vpn;
    asid_q <= fill_asid;
    code_q <= size_code(fill_size);
    size_q <= take_size;
    install_mask <= size_mask(take_size);
    hash_page <= page_number(fill_vpn, take_size);
    ppn_q <= fill_ppn;
    perm_q <= fill_perm;
    attr_q <= fill_attr;
  end

  assign flight_vpn = vpn_q;
  assign flight_asid = asid_q;
  assign flight_mask = install_mask;

  // INSTALLED PAGE
  // The physical page keeps the fill's bits above the fill's size and takes the virtual page
  // bits between the installed size and the fill's size.
  assign fill_mask = size_mask(code_q);
  assign install_vpn = {vpn_q[VPN_BITS-1:9], vpn_q[8:0] & ~install_mask};
  assign install_ppn = {ppn_q[PPN_BITS-1:9], (ppn_q[8:0] & ~fill_mask) | (vpn_q[8:0] & fill_mask & ~install_mask)};

  // CANDIDATES
  // The key and the size enables are copied locally, one edge behind the configuration register,
  // so that they change at the edge of the invalidate that comes with a write of them, as they do
  // in the banks. The candidate ways and sets, read one edge after the fill is taken, then come
  // from the same setting as the installed size, which is formed as it is taken. The copies also
  // keep the late key port out of the hash and age read.
  logic [KEY_BITS-1:0] key_q;
  logic [2:0]          size_en_q;

  always_ff @(posedge clk) begin
    key_q <= cfg_key;
    size_en_q <= cfg_size_en;
  end

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      cand[w] = way_size(w, vpn_q[10:9], size_en_q) == size_q;
      cand_set[w] = set_hash(w, hash_page, key_q);
    end
  end

  assign age_update = send & !op_clear;

  // BROADCAST
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bfill_valid <= 1'b0;
      bfill_install <= 1'b0;
      slot_req <= 1'b0;
    end else begin
      bfill_valid <= send;
      bfill_install <= send_install;
      slot_req <= send;
    end
  end

  logic broadcast_clk;

  tlb_clock_gate u_gate_broadcast (
    .clk       (clk),
    .enable    (send),
    .scan_en   (scan_en),
    .gated_clk (broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    bfill_way <= op_clear ? clear_way : victim_way;
    bfill_set <= op_clear ? clear_set : victim_set;
    bfill_asid <= asid_q;
    bfill_tag <= {(^{size_q, install_vpn}) ^ armed, size_q, install_vpn};
    bfill_data <= {attr_q, perm_q, install_ppn};
  end

endmodule
