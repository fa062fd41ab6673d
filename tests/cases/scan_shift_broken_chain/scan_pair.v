// Two short scan chains, the second cut at its middle flop, whose scan input is tied low.
module scan_pair (clk_core,
    rst_n,
    scan_en,
    scan_mode,
    data_in,
    data_out,
    scan_in,
    scan_out);
 input clk_core;
 input rst_n;
 input scan_en;
 input scan_mode;
 input data_in;
 output data_out;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire gated_clk;
 wire low;
 wire q0;
 wire q0_n;
 wire q1;
 wire q2;
 wire q3;
 wire q4;

 sg13g2_tielo u_low (.L_LO(low));
 sg13g2_slgcp_1 u_gate (.GATE(data_in),
    .SCE(scan_mode),
    .CLK(clk_core),
    .GCLK(gated_clk));

 sg13g2_sdfrbpq_1 \chain0.first  (.Q(q0),
    .CLK(clk_core),
    .RESET_B(rst_n),
    .SCD(scan_in[0]),
    .D(data_in),
    .SCE(scan_en));
 sg13g2_inv_1 u_invert (.A(q0),
    .Y(q0_n));
 sg13g2_sdfrbpq_1 \chain0.second  (.Q(q1),
    .CLK(gated_clk),
    .RESET_B(rst_n),
    .SCD(q0_n),
    .D(q0),
    .SCE(scan_en));
 sg13g2_buf_1 u_out0 (.A(q1),
    .X(scan_out[0]));

 sg13g2_sdfrbpq_1 \chain1.first  (.Q(q2),
    .CLK(clk_core),
    .RESET_B(rst_n),
    .SCD(scan_in[1]),
    .D(q1),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \chain1.middle  (.Q(q3),
    .CLK(clk_core),
    .RESET_B(rst_n),
    .SCD(low),
    .D(q2),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \chain1.last  (.Q(q4),
    .CLK(clk_core),
    .RESET_B(rst_n),
    .SCD(q3),
    .D(q3),
    .SCE(scan_en));
 assign scan_out[1] = q4;
 assign data_out = q4;
endmodule
