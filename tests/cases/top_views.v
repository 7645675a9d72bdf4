module vpi_top (clk_core,
    clk_reg,
    reg_ack,
    axi_wvalid,
    fabric_out0_valid,
    fabric_in4_ready,
    fabric_in0_data);
 input clk_core;
 input clk_reg;
 output reg_ack;
 output axi_wvalid;
 input fabric_out0_valid;
 input fabric_in4_ready;
 output [1:0] fabric_in0_data;

 DFFHQNx1_ASAP7_75t_R \u_top_flop  (.CLK(clk_core));
 vpi_partition_east u_partition3 (.clk_core(clk_core));
endmodule
