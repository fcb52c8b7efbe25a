module tlb_bank (clk,
    lkp_valid,
    res_valid);
 input clk;
 input lkp_valid;
 output res_valid;

 wire net1;
 wire net2;
 wire net3;
 wire net4;

 SDFHx4_ASAP7_75t_L \b1_valid$_SDFF_PP0_  (.CLK(clk),
    .D(net3),
    .QN(net4));
 BUFx2_ASAP7_75t_L hold1 (.A(lkp_valid),
    .Y(net1));
 HB1xp67_ASAP7_75t_L hold2 (.A(net1),
    .Y(net2));
 HB4xp67_ASAP7_75t_L hold17 (.A(net2),
    .Y(net3));
 BUFx2_ASAP7_75t_L holder (.A(net4),
    .Y(res_valid));
endmodule
