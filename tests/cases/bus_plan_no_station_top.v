// ============================================================================
// bus_plan_no_station_top.v : four partitions chained on a 2-bit host bus
// ============================================================================

module socorro_lpi (clk,
    scan_en,
    pass_in_data,
    pass_out_data);
 input clk;
 input scan_en;
 input [1:0] pass_in_data;
 output [1:0] pass_out_data;

 wire [1:0] link0;
 wire [1:0] link1;
 wire [1:0] link2;

 lpi_part u_part0 (.clk(clk),
    .scan_en(scan_en),
    .pass_in_data({pass_in_data[1],
    pass_in_data[0]}),
    .pass_out_data({link0[1],
    link0[0]}));
 lpi_part u_part1 (.clk(clk),
    .scan_en(scan_en),
    .pass_in_data({link0[1],
    link0[0]}),
    .pass_out_data({link1[1],
    link1[0]}));
 lpi_part u_part2 (.clk(clk),
    .scan_en(scan_en),
    .pass_in_data({link1[1],
    link1[0]}),
    .pass_out_data({link2[1],
    link2[0]}));
 lpi_part u_part3 (.clk(clk),
    .scan_en(scan_en),
    .pass_in_data({link2[1],
    link2[0]}),
    .pass_out_data({pass_out_data[1],
    pass_out_data[0]}));
endmodule
