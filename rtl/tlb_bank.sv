// Lookup bank: one full copy of the TLB entries behind one lookup port.
module tlb_bank
  import tlb_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [1:0]                  scan_in,
  output logic [1:0]                  scan_out,
  input  logic                        lkp_valid,
  input  logic                        lkp_slot,
  input  logic [VPN_BITS-1:0]         lkp_vpn,
  input  logic [ASID_BITS-1:0]        lkp_asid,
  output logic                        res_valid,
  output logic                        res_slot,
  output logic                        res_hit,
  output logic                        res_perr,
  output logic [RESULT_DATA_BITS-1:0] res_data,
  output logic [WAY_BITS-1:0]         res_way,
  output logic [SET_BITS-1:0]         res_set,
  input  logic                        bfill_valid,
  input  logic                        bfill_install,
  input  logic [WAY_BITS-1:0]         bfill_way,
  input  logic [SET_BITS-1:0]         bfill_set,
  input  logic [ASID_BITS-1:0]        bfill_asid,
  input  logic [TAG_WORD_BITS-1:0]    bfill_tag,
  input  logic [DATA_WORD_BITS-1:0]   bfill_data,
  input  logic [KEY_BITS-1:0]         cfg_key,
  input  logic [2:0]                  cfg_size_en,
  input  logic                        cfg_inv_all,
  input  logic                        cfg_inv_asid_valid,
  input  logic [ASID_BITS-1:0]        cfg_inv_asid
);

  // Chains are stitched after synthesis.
  assign scan_out = '0;

  // B1 INPUT REGISTER
  logic                 b1_valid;
  logic                 b1_slot;
  logic                 b1_clk;
  logic [VPN_BITS-1:0]  b1_vpn;
  logic [ASID_BITS-1:0] b1_asid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b1_valid <= 1'b0;
      b1_slot <= 1'b0;
    end else begin
      b1_valid <= lkp_valid;
      b1_slot <= lkp_slot;
    end
  end

  tlb_clock_gate u_b1_gate (
    .clk       (clk),
    .enable    (lkp_valid),
    .scan_en   (scan_en),
    .gated_clk (b1_clk)
  );

  always_ff @(posedge b1_clk) begin
    b1_vpn <= lkp_vpn;
    b1_asid <= lkp_asid;
  end

  // CONFIGURATION COPY
  // The key and size enables are registered here to take the top's wire delay off the hash. A change
  // always comes with an invalidate of every entry at the next edge, which cancels the only lookups
  // that still see the old value.
  logic [KEY_BITS-1:0] key;
  logic [2:0]          size_enable;

  always_ff @(posedge clk) begin
    key <= cfg_key;
    size_enable <= cfg_size_en;
  end

  // INVALIDATE
  // The valid flops are cleared one edge late, from a registered copy of the command, so that the
  // invalidate inputs do not fan out to every entry. Until then the lookup masks its match with the
  // pending command, and a fill written meanwhile already carries its cancel.
  logic                 pending_all;
  logic                 pending_asid_valid;
  logic [ASID_BITS-1:0] pending_asid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_all <= 1'b0;
      pending_asid_valid <= 1'b0;
    end else begin
      pending_all <= cfg_inv_all;
      pending_asid_valid <= cfg_inv_asid_valid;
    end
  end

  always_ff @(posedge clk) begin
    pending_asid <= cfg_inv_asid;
  end

  // FILL REGISTER
  logic                      fill_full;
  logic                      fill_install;
  logic                      fill_clk;
  logic [WAY_BITS-1:0]       fill_way;
  logic [SET_BITS-1:0]       fill_set;
  logic [ASID_BITS-1:0]      fill_asid;
  logic [TAG_WORD_BITS-1:0]  fill_tag;
  logic [DATA_WORD_BITS-1:0] fill_data;
  logic                      load_cancel;
  logic                      fill_cancel;
  logic                      fill_write;

  assign load_cancel = cfg_inv_all || (cfg_inv_asid_valid && cfg_inv_asid == bfill_asid);
  assign fill_cancel = cfg_inv_all || (cfg_inv_asid_valid && cfg_inv_asid == fill_asid);
  assign fill_write = b1_slot && fill_full;

  always_ff @(posedge clk) begin
    if (!rst_n)
      fill_full <= 1'b0;
    else if (bfill_valid)
      fill_full <= 1'b1;
    else if (fill_write)
      fill_full <= 1'b0;
  end

  // An invalidate cancels the fill up to and including its write edge.
  always_ff @(posedge clk) begin
    if (bfill_valid)
      fill_install <= bfill_install && !load_cancel;
    else
      fill_install <= fill_install && !fill_cancel;
  end

  tlb_clock_gate u_fill_gate (
    .clk       (clk),
    .enable    (bfill_valid),
    .scan_en   (scan_en),
    .gated_clk (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_way <= bfill_way;
    fill_set <= bfill_set;
    fill_asid <= bfill_asid;
    fill_tag <= bfill_tag;
    fill_data <= bfill_data;
  end

  // WAY SIZE, SET AND SRAMS
  logic [1:0]            page_size [WAYS];
  logic [SET_BITS-1:0]   way_set [WAYS];
  logic [WORD_BITS-1:0]  tag_rdata [WAYS];
  logic [WORD_BITS-1:0]  data_rdata [WAYS];

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    logic [SET_BITS-1:0] fold_4k;
    logic [SET_BITS-1:0] fold_64k;
    logic [SET_BITS-1:0] fold_2m;
    logic [SET_BITS-1:0] fold;
    logic                sram_ce;
    logic                sram_we;
    logic [SET_BITS-1:0] sram_addr;

    assign page_size[w] = way_size(w, b1_vpn[10:9], size_enable);

    // Fold at every size and pick one, so the enables and key stay off the XOR trees.
    assign fold_4k = set_hash(w, page_number(b1_vpn, SIZE_4K), '0);
    assign fold_64k = set_hash(w, page_number(b1_vpn, SIZE_64K), '0);
    assign fold_2m = set_hash(w, page_number(b1_vpn, SIZE_2M), '0);

    always_comb begin
      case (page_size[w])
        SIZE_64K: fold = fold_64k;
        SIZE_2M: fold = fold_2m;
        default: fold = fold_4k;
      endcase
    end

    assign way_set[w] = fold ^ key[SET_BITS*w +: SET_BITS];

    assign sram_we = fill_write && fill_way == WAY_BITS'(w);
    assign sram_ce = b1_valid || sram_we;
    assign sram_addr = b1_slot ? fill_set : way_set[w];

    tlb_sram u_tag (
      .clk   (clk),
      .ce    (sram_ce),
      .we    (sram_we),
      .addr  (sram_addr),
      .wdata ({{(WORD_BITS-TAG_WORD_BITS){1'b0}}, fill_tag}),
      .rdata (tag_rdata[w])
    );

    tlb_sram u_data (
      .clk   (clk),
      .ce    (sram_ce),
      .we    (sram_we),
      .addr  (sram_addr),
      .wdata ({{(WORD_BITS-DATA_WORD_BITS){1'b0}}, fill_data}),
      .rdata (data_rdata[w])
    );
  end

  // VALID AND ASID ARRAYS
  logic [SETS-1:0]      entry_valid [WAYS];
  logic [SETS-1:0]      entry_match [WAYS];

  for (genvar w = 0; w < WAYS; w++) begin : g_array_way
    for (genvar s = 0; s < SETS; s++) begin : g_array_set
      logic                 entry_write;
      logic                 entry_cancel;
      logic                 asid_clk;
      logic [ASID_BITS-1:0] asid;

      assign entry_write = fill_write && fill_way == WAY_BITS'(w) && fill_set == SET_BITS'(s);
      assign entry_cancel = pending_all || (pending_asid_valid && asid == pending_asid);

      always_ff @(posedge clk) begin
        if (!rst_n)
          entry_valid[w][s] <= 1'b0;
        else if (entry_write)
          entry_valid[w][s] <= fill_install && !fill_cancel;
        else if (entry_cancel)
          entry_valid[w][s] <= 1'b0;
      end

      // One gate per entry replaces an enable mux on each of its seven flops.
      tlb_clock_gate u_asid_gate (
        .clk       (clk),
        .enable    (entry_write),
        .scan_en   (scan_en),
        .gated_clk (asid_clk)
      );

      always_ff @(posedge asid_clk) begin
        asid <= fill_asid;
      end

      // Compared ahead of the set mux to keep the ASID compare off the hash path.
      assign entry_match[w][s] = entry_valid[w][s] && asid == b1_asid;
    end
  end

  // B2 REGISTER
  logic                 lookup_cancel;
  logic [WAYS-1:0]      way_match;
  logic                 b2_valid;
  logic                 b2_slot;
  logic                 b2_clk;
  logic [VPN_BITS-1:0]  b2_vpn;
  logic [WAYS-1:0]      b2_match;
  logic [1:0]           b2_size [WAYS];
  logic [SET_BITS-1:0]  b2_set [WAYS];

  assign lookup_cancel = cfg_inv_all || (cfg_inv_asid_valid && cfg_inv_asid == b1_asid) ||
                         pending_all || (pending_asid_valid && pending_asid == b1_asid);

  for (genvar w = 0; w < WAYS; w++) begin : g_way_match
    assign way_match[w] = entry_match[w][way_set[w]] && !lookup_cancel;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b2_valid <= 1'b0;
      b2_slot <= 1'b0;
    end else begin
      b2_valid <= b1_valid;
      b2_slot <= b1_slot;
    end
  end

  tlb_clock_gate u_b2_gate (
    .clk       (clk),
    .enable    (b1_valid),
    .scan_en   (scan_en),
    .gated_clk (b2_clk)
  );

  always_ff @(posedge b2_clk) begin
    b2_vpn <= b1_vpn;
    b2_match <= way_match;
    b2_size <= page_size;
    b2_set <= way_set;
  end

  // B3 COMPARE
  logic [WAYS-1:0] tag_match;
  logic [WAYS-1:0] parity_error;

  for (genvar w = 0; w < WAYS; w++) begin : g_compare
    logic [TAG_WORD_BITS-1:0] tag_word;
    logic [VPN_BITS-1:0]      masked_vpn;

    assign tag_word = tag_rdata[w][TAG_WORD_BITS-1:0];
    assign masked_vpn = b2_vpn & ~{{(VPN_BITS-9){1'b0}}, size_mask(b2_size[w])};
    assign tag_match[w] = b2_match[w] && tag_word[37:36] == b2_size[w] && tag_word[35:0] == masked_vpn;
    assign parity_error[w] = b2_match[w] && ^tag_word;
  end

  // WAY SELECT
  // The data mux selects on the tag match alone. A parity error in any way turns the result into a
  // miss, so the parity tree can stay off the data path.
  logic                        any_match;
  logic                        any_error;
  logic [WAYS-1:0]             lowest_match;
  logic [WAYS-1:0]             lowest_error;
  logic [WAYS-1:0]             way_select;
  logic [WAY_BITS-1:0]         select_way;
  logic [SET_BITS-1:0]         select_set;
  logic [RESULT_DATA_BITS-1:0] hit_data;

  assign any_match = |tag_match;
  assign any_error = |parity_error;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      lowest_match[w] = tag_match[w];
      lowest_error[w] = parity_error[w];
      for (int v = 0; v < w; v++) begin
        lowest_match[w] = lowest_match[w] && !tag_match[v];
        lowest_error[w] = lowest_error[w] && !parity_error[v];
      end
    end
  end

  assign way_select = any_error ? lowest_error : lowest_match;

  always_comb begin
    select_way = '0;
    select_set = '0;
    hit_data = '0;
    for (int w = 0; w < WAYS; w++) begin
      select_way |= way_select[w] ? WAY_BITS'(w) : '0;
      select_set |= way_select[w] ? b2_set[w] : '0;
      hit_data |= lowest_match[w] ? {tag_rdata[w][37:36], data_rdata[w][DATA_WORD_BITS-1:0]} : '0;
    end
  end

  // B3 OUTPUT REGISTER
  logic out_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_slot <= 1'b0;
      res_hit <= 1'b0;
      res_perr <= 1'b0;
    end else begin
      res_valid <= b2_valid;
      res_slot <= b2_slot;
      res_hit <= b2_valid && any_match && !any_error;
      res_perr <= b2_valid && any_error;
    end
  end

  tlb_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (b2_valid),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    res_data <= (any_match && !any_error) ? hit_data : {1'b0, b2_vpn};
    res_way <= select_way;
    res_set <= select_set;
  end

endmodule
