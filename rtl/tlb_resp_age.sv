// Replacement ages of every entry and the victim choice of a fill.
module tlb_resp_age
  import tlb_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // Hits at R1
  input  logic [PORTS-1:0]               hit_valid,
  input  logic [PORTS-1:0][WAY_BITS-1:0] hit_way,
  input  logic [PORTS-1:0][SET_BITS-1:0] hit_set,

  // Fill candidates
  input  logic                           load,
  input  logic [WAYS-1:0]                cand_next,
  input  logic [WAYS-1:0][SET_BITS-1:0]  cand_set_next,
  input  logic                           update,
  output logic [WAY_BITS-1:0]            victim_way,
  output logic [SET_BITS-1:0]            victim_set
);

  logic [1:0]                    age [WAYS][SETS];
  logic [1:0]                    age_next [WAYS][SETS];
  logic [WAYS-1:0]               cand;
  logic [WAYS-1:0][SET_BITS-1:0] cand_set;
  logic [1:0]                    cand_age [WAYS];
  logic [1:0]                    cand_age_next [WAYS];
  logic                          oldest_high;
  logic                          oldest_low;
  logic [WAYS-1:0]               eligible;
  logic [WAYS-1:0]               victim;

  // CANDIDATE AGES
  // The candidates' ages are read as the candidates are registered, with the hits of that
  // edge applied, so they equal the array in the cycle of the victim choice. No other fill can
  // update the array at that edge, because the fill path runs one operation at a time.
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      logic hit;
      hit = 1'b0;
      for (int p = 0; p < PORTS; p++)
        hit |= hit_valid[p] & (hit_way[p] == WAY_BITS'(w)) & (hit_set[p] == cand_set_next[w]);
      cand_age_next[w] = hit ? 2'd0 : age[w][cand_set_next[w]];
    end
  end

  logic cand_clk;

  tlb_clock_gate u_gate_cand (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (cand_clk)
  );

  always_ff @(posedge cand_clk) begin
    cand <= cand_next;
    cand_set <= cand_set_next;
    for (int w = 0; w < WAYS; w++)
      cand_age[w] <= cand_age_next[w];
  end

  // VICTIM CHOICE
  // The oldest age among the candidates is found bit by bit, then the lowest candidate way
  // of that age wins.
  always_comb begin
    oldest_high = 1'b0;
    for (int w = 0; w < WAYS; w++)
      oldest_high |= cand[w] & cand_age[w][1];

    oldest_low = 1'b0;
    for (int w = 0; w < WAYS; w++)
      oldest_low |= cand[w] & (cand_age[w][1] == oldest_high) & cand_age[w][0];

    for (int w = 0; w < WAYS; w++)
      eligible[w] = cand[w] & (cand_age[w] == {oldest_high, oldest_low});
    victim = eligible & (~eligible + 1'b1);

    victim_way = '0;
    victim_set = '0;
    for (int w = 0; w < WAYS; w++) begin
      victim_way |= victim[w] ? WAY_BITS'(w) : '0;
      victim_set |= victim[w] ? cand_set[w] : '0;
    end
  end

  // AGE UPDATE
  // The hit is applied after the fill's step, so a hit wins over an increment.
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      for (int s = 0; s < SETS; s++) begin
        logic hit;
        hit = 1'b0;
        for (int p = 0; p < PORTS; p++)
          hit |= hit_valid[p] & (hit_way[p] == WAY_BITS'(w)) & (hit_set[p] == SET_BITS'(s));
        age_next[w][s] = age[w][s];
        if (update & cand[w] & (cand_set[w] == SET_BITS'(s)))
          age_next[w][s] = victim[w] ? 2'd0 : age[w][s] + {1'b0, age[w][s] != 2'd3};
        if (hit)
          age_next[w][s] = 2'd0;
      end
    end
  end

  // The age array takes the reset a cycle late through its own flop, which keeps the reset
  // port off its 512 flops. No age can change in the first cycle after a reset.
  logic age_reset;

  always_ff @(posedge clk)
    age_reset <= !rst_n;

  always_ff @(posedge clk) begin
    for (int w = 0; w < WAYS; w++) begin
      for (int s = 0; s < SETS; s++) begin
        if (age_reset)
          age[w][s] <= 2'd0;
        else
          age[w][s] <= age_next[w][s];
      end
    end
  end

endmodule
