// Cluster top with a cell that no library holds

module npu_cluster (core_clk, irq);
  input core_clk;
  output irq;

  NOSUCHCELLx1_ASAP7_75t_R u_unknown (.A(core_clk), .Y(irq));
endmodule
