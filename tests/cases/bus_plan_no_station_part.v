// ============================================================================
// bus_plan_no_station_part.v : partition whose host-bus bit 1 has no station
// ============================================================================

module lpi_part (clk,
    scan_en,
    pass_in_data,
    pass_out_data);
 input clk;
 input scan_en;
 input [1:0] pass_in_data;
 output [1:0] pass_out_data;

 wire station_qn;

 SDFHx1_ASAP7_75t_R \u_pass.out_data[0]$_DFF_P_  (.CLK(clk),
    .D(pass_in_data[0]),
    .SE(scan_en),
    .SI(pass_in_data[1]),
    .QN(station_qn));
 INVx1_ASAP7_75t_R output_inverter (.A(station_qn),
    .Y(pass_out_data[0]));
 AND2x2_ASAP7_75t_R bypass_gate (.A(pass_in_data[1]),
    .B(scan_en),
    .Y(pass_out_data[1]));
endmodule
