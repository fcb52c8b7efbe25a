 BUFx2_ASAP7_75t_L hold1 (.A(clk),
    .Y(net1));
