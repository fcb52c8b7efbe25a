`timescale 1ns/1ps
// Main reset with a miss request held at the port (integration guide, Resets; interface description,
// Miss requests and fills).
//
// A lookup of one page misses in the empty table, and the L2 TLB side holds miss_ready at 0, so the
// request stays raised and untaken. rst_n falls +at cycles after the request appears, is held for
// +hold edges of clk and rises again. The miss port is checked 100 ps after every falling edge of clk:
// - while the request waits, miss_valid stays 1 with the same page and ASID;
// - from the fall of rst_n, while it is low and for 40 cycles after its release, which hold the four
//   edges of the internal reset, miss_valid is 0, since no miss has been made since the reset;
// - the same lookup after the reset misses again and makes one request for the page; the request is
//   taken, answered by a fill, and a third lookup hits with the fill's address and attributes.
module tlb_reset_tb;

  localparam int LANES = 32;
  localparam int VA_BITS = 48;

  // CLOCKS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic preset_n = 1'b0;
  realtime clk_high = 0.444;
  realtime clk_low = 0.445;

  initial begin
    real period;
    period = 0.889;
    if ($value$plusargs("period_ns=%f", period) && period > 0.1) begin
      clk_high = $floor(period * 500.0 + 0.5) / 1000.0;
      clk_low = period - clk_high;
    end
    forever begin
      #(clk_low) clk = 1'b1;
      #(clk_high) clk = 1'b0;
    end
  end

  initial begin
    #3.217;
    forever #5 pclk = ~pclk;
  end

  // PORTS
  logic                   req_valid = 1'b0;
  logic                   req_ready;
  logic [LANES*VA_BITS-1:0] req_vaddr = '0;
  logic [LANES-1:0]       req_mask = '0;
  logic [6:0]             req_asid = '0;
  logic                   req_write = 1'b0;
  logic [5:0]             req_tag = '0;
  logic                   rsp_valid;
  logic                   rsp_last;
  logic [5:0]             rsp_tag;
  logic [LANES-1:0]       rsp_lane_valid;
  logic [LANES-1:0]       rsp_hit;
  logic [LANES-1:0]       rsp_fault;
  logic [LANES*40-1:0]    rsp_paddr;
  logic [LANES*3-1:0]     rsp_attr;
  logic                   miss_valid;
  logic                   miss_ready = 1'b0;
  logic [35:0]            miss_vpn;
  logic [6:0]             miss_asid;
  logic                   fill_valid = 1'b0;
  logic                   fill_ready;
  logic [35:0]            fill_vpn = '0;
  logic [6:0]             fill_asid = '0;
  logic [1:0]             fill_size = '0;
  logic [27:0]            fill_ppn = '0;
  logic [3:0]             fill_perm = '0;
  logic [2:0]             fill_attr = '0;
  logic [11:0]            apb_paddr = '0;
  logic                   apb_psel = 1'b0;
  logic                   apb_penable = 1'b0;
  logic                   apb_pwrite = 1'b0;
  logic [31:0]            apb_pwdata = '0;
  logic [31:0]            apb_prdata;
  logic                   apb_pready;
  logic                   apb_pslverr;
  logic                   scan_en = 1'b0;
  logic [19:0]            scan_in = '0;
  logic [19:0]            scan_out;

  tlb_top dut (.*);

  // CHECKS
  int edge_count = 0;
  int requests = 0;
  bit quiet = 0;             // no miss may be requested
  bit holding = 0;           // the request below is raised and not taken
  logic [35:0] held_vpn;
  logic [6:0] held_asid;

  function automatic void fail(string why);
    $display("BENCH FAIL reset: %s (edge %0d, %0t)", why, edge_count, $realtime);
    $fatal(1, "BENCH FAIL");
  endfunction

  always @(posedge clk) begin
    edge_count++;
    if (edge_count > 4000) fail("watchdog");
    if (rst_n && miss_valid && miss_ready) requests++;
  end

  // The stimulus changes at the falling edge of clk, and the checks follow 100 ps later.
  always @(negedge clk) begin
    #0.1;
    if (miss_valid !== 1'b0 && miss_valid !== 1'b1) fail("miss_valid unknown");
    if (!rst_n && miss_valid) fail("miss_valid 1 while rst_n is 0");
    if (quiet && miss_valid)
      fail("miss_valid 1 after a main reset, with no miss made since");
    if (holding && (!miss_valid || miss_vpn !== held_vpn || miss_asid !== held_asid))
      fail($sformatf("held request changed to %b %h/%0d before it was taken", miss_valid, miss_vpn, miss_asid));
  end

  always @(negedge rst_n) begin
    #0.001;
    if (miss_valid !== 1'b0) fail("miss_valid not forced low as rst_n falls");
  end

  // STIMULUS
  localparam logic [35:0] PAGE = 36'h7_7700_3;
  localparam logic [6:0] ASID = 7'd2;
  localparam logic [27:0] PPN = 28'h0ab_cde1;
  localparam logic [11:0] OFFSET = 12'h5a4;

  task automatic lookup(output bit hit, output logic [39:0] paddr, output logic [2:0] attr);
    int n = 0;
    @(negedge clk);
    req_vaddr = '0;
    req_vaddr[VA_BITS-1:0] = {PAGE, OFFSET};
    req_mask = 32'h1;
    req_asid = ASID;
    req_tag = req_tag + 6'd1;
    req_valid = 1'b1;
    while (!req_ready) begin
      @(negedge clk);
      if (++n > 100) fail("lookup not accepted");
    end
    @(negedge clk);
    req_valid = 1'b0;
    n = 0;
    while (!(rsp_valid && rsp_tag == req_tag && rsp_lane_valid[0])) begin
      @(negedge clk);
      if (++n > 100) fail("no result for the lookup");
    end
    hit = rsp_hit[0];
    paddr = rsp_paddr[39:0];
    attr = rsp_attr[2:0];
  endtask

  task automatic wait_request();
    int n = 0;
    while (!miss_valid) begin
      @(negedge clk);
      if (++n > 100) fail("no miss request after a lookup that missed");
    end
    if (miss_vpn !== PAGE || miss_asid !== ASID)
      fail($sformatf("miss request %h/%0d, expected %h/%0d", miss_vpn, miss_asid, PAGE, ASID));
  endtask

  initial begin
    int at = 20;
    int hold = 3;
    bit hit;
    logic [39:0] paddr;
    logic [2:0] attr;
    int n;

    void'($value$plusargs("at=%d", at));
    void'($value$plusargs("hold=%d", hold));
    if (hold < 3) fail("+hold below the three edges of the interface description");

    // both resets from the start, the main one released last
    repeat (12) @(posedge pclk);
    @(negedge pclk);
    preset_n = 1'b1;
    repeat (4) @(posedge pclk);
    @(negedge clk);
    rst_n = 1'b1;
    quiet = 1'b1;
    repeat (40) @(negedge clk);
    quiet = 1'b0;

    // a lookup that misses, with its request held at the port
    lookup(hit, paddr, attr);
    if (hit) fail("hit in an empty table");
    wait_request();
    held_vpn = miss_vpn;
    held_asid = miss_asid;
    holding = 1'b1;
    repeat (at) @(negedge clk);

    // the main reset, with the request still waiting
    holding = 1'b0;
    rst_n = 1'b0;
    repeat (hold) @(negedge clk);
    rst_n = 1'b1;
    quiet = 1'b1;
    repeat (40) @(negedge clk);
    quiet = 1'b0;

    // the same page again: one request, taken, then a fill and a hit
    lookup(hit, paddr, attr);
    if (hit) fail("hit after a main reset, before any fill");
    wait_request();
    miss_ready = 1'b1;
    @(negedge clk);
    miss_ready = 1'b0;
    repeat (10) @(negedge clk);
    if (miss_valid) fail("a second request for the page");
    fill_vpn = PAGE;
    fill_asid = ASID;
    fill_size = 2'd0;
    fill_ppn = PPN;
    fill_perm = 4'b1111;
    fill_attr = 3'b101;
    fill_valid = 1'b1;
    n = 0;
    while (!fill_ready) begin
      @(negedge clk);
      if (++n > 100) fail("fill not taken");
    end
    @(negedge clk);
    fill_valid = 1'b0;
    repeat (20) @(negedge clk);
    lookup(hit, paddr, attr);
    if (!hit) fail("miss after the fill");
    if (paddr !== {PPN, OFFSET} || attr !== 3'b101)
      fail($sformatf("hit with address %h and attributes %b, expected %h and 101", paddr, attr, {PPN, OFFSET}));
    repeat (10) @(negedge clk);
    if (requests != 1) fail($sformatf("%0d requests taken, expected 1", requests));
    $display("reset: request held %0d cycles into a reset of %0d edges, 1 request after it", at, hold);
    $display("BENCH PASS");
    $finish;
  end

endmodule
