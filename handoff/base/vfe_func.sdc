###############################################################################
# Created by write_sdc
###############################################################################
current_design vfe
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name clk_core -period 12.5000 [get_ports {clk_core}]
set_clock_uncertainty -setup 0.3750 clk_core
set_clock_uncertainty -hold 0.0500 clk_core
set_propagated_clock [get_clocks {clk_core}]
create_clock -name hclk -period 20.0000 [get_ports {hclk}]
set_clock_uncertainty -setup 0.6000 hclk
set_clock_uncertainty -hold 0.0500 hclk
set_propagated_clock [get_clocks {hclk}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {haddr[0]}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {haddr[0]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {haddr[10]}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {haddr[10]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {haddr[11]}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {haddr[11]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {haddr[1]}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {haddr[1]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {haddr[2]}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {haddr[2]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {haddr[3]}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {haddr[3]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {haddr[4]}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {haddr[4]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {haddr[5]}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {haddr[5]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {haddr[6]}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {haddr[6]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {haddr[7]}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {haddr[7]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {haddr[8]}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {haddr[8]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {haddr[9]}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {haddr[9]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hready}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hready}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hsel}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hsel}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hsize[0]}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hsize[0]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hsize[1]}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hsize[1]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hsize[2]}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hsize[2]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {htrans[0]}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {htrans[0]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {htrans[1]}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {htrans[1]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hwdata[0]}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hwdata[0]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hwdata[10]}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hwdata[10]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hwdata[11]}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hwdata[11]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hwdata[12]}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hwdata[12]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hwdata[13]}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hwdata[13]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hwdata[14]}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hwdata[14]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hwdata[15]}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hwdata[15]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hwdata[16]}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hwdata[16]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hwdata[17]}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hwdata[17]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hwdata[18]}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hwdata[18]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hwdata[19]}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hwdata[19]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hwdata[1]}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hwdata[1]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hwdata[20]}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hwdata[20]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hwdata[21]}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hwdata[21]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hwdata[22]}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hwdata[22]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hwdata[23]}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hwdata[23]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hwdata[24]}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hwdata[24]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hwdata[25]}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hwdata[25]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hwdata[26]}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hwdata[26]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hwdata[27]}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hwdata[27]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hwdata[28]}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hwdata[28]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hwdata[29]}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hwdata[29]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hwdata[2]}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hwdata[2]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hwdata[30]}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hwdata[30]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hwdata[31]}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hwdata[31]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hwdata[3]}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hwdata[3]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hwdata[4]}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hwdata[4]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hwdata[5]}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hwdata[5]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hwdata[6]}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hwdata[6]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hwdata[7]}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hwdata[7]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hwdata[8]}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hwdata[8]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hwdata[9]}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hwdata[9]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hwrite}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hwrite}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {scan_en}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {scan_en}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {scan_in[0]}]
set_input_delay 8.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {scan_in[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {scan_in[1]}]
set_input_delay 8.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {scan_in[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {scan_in[2]}]
set_input_delay 8.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {scan_in[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {scan_in[3]}]
set_input_delay 8.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {scan_in[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {scan_in[4]}]
set_input_delay 8.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {scan_in[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {scan_in[5]}]
set_input_delay 8.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {scan_in[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {scan_in[6]}]
set_input_delay 8.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {scan_in[6]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {scan_in[7]}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {scan_in[7]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {test_mode}]
set_input_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {test_mode}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {tile_data[0]}]
set_input_delay 8.1000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {tile_data[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {tile_data[10]}]
set_input_delay 8.1000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {tile_data[10]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {tile_data[11]}]
set_input_delay 8.1000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {tile_data[11]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {tile_data[12]}]
set_input_delay 8.1000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {tile_data[12]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {tile_data[13]}]
set_input_delay 8.1000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {tile_data[13]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {tile_data[14]}]
set_input_delay 8.1000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {tile_data[14]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {tile_data[15]}]
set_input_delay 8.1000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {tile_data[15]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {tile_data[16]}]
set_input_delay 8.1000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {tile_data[16]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {tile_data[17]}]
set_input_delay 8.1000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {tile_data[17]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {tile_data[18]}]
set_input_delay 8.1000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {tile_data[18]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {tile_data[19]}]
set_input_delay 8.1000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {tile_data[19]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {tile_data[1]}]
set_input_delay 8.1000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {tile_data[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {tile_data[20]}]
set_input_delay 8.1000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {tile_data[20]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {tile_data[21]}]
set_input_delay 8.1000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {tile_data[21]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {tile_data[22]}]
set_input_delay 8.1000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {tile_data[22]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {tile_data[23]}]
set_input_delay 8.1000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {tile_data[23]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {tile_data[24]}]
set_input_delay 8.1000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {tile_data[24]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {tile_data[25]}]
set_input_delay 8.1000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {tile_data[25]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {tile_data[26]}]
set_input_delay 8.1000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {tile_data[26]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {tile_data[27]}]
set_input_delay 8.1000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {tile_data[27]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {tile_data[28]}]
set_input_delay 8.1000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {tile_data[28]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {tile_data[29]}]
set_input_delay 8.1000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {tile_data[29]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {tile_data[2]}]
set_input_delay 8.1000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {tile_data[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {tile_data[30]}]
set_input_delay 8.1000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {tile_data[30]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {tile_data[31]}]
set_input_delay 8.1000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {tile_data[31]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {tile_data[3]}]
set_input_delay 8.1000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {tile_data[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {tile_data[4]}]
set_input_delay 8.1000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {tile_data[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {tile_data[5]}]
set_input_delay 8.1000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {tile_data[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {tile_data[6]}]
set_input_delay 8.1000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {tile_data[6]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {tile_data[7]}]
set_input_delay 8.1000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {tile_data[7]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {tile_data[8]}]
set_input_delay 8.1000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {tile_data[8]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {tile_data[9]}]
set_input_delay 8.1000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {tile_data[9]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {tile_tag[0]}]
set_input_delay 8.1000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {tile_tag[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {tile_tag[10]}]
set_input_delay 8.1000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {tile_tag[10]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {tile_tag[11]}]
set_input_delay 8.1000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {tile_tag[11]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {tile_tag[12]}]
set_input_delay 8.1000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {tile_tag[12]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {tile_tag[13]}]
set_input_delay 8.1000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {tile_tag[13]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {tile_tag[14]}]
set_input_delay 8.1000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {tile_tag[14]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {tile_tag[15]}]
set_input_delay 8.1000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {tile_tag[15]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {tile_tag[1]}]
set_input_delay 8.1000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {tile_tag[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {tile_tag[2]}]
set_input_delay 8.1000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {tile_tag[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {tile_tag[3]}]
set_input_delay 8.1000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {tile_tag[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {tile_tag[4]}]
set_input_delay 8.1000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {tile_tag[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {tile_tag[5]}]
set_input_delay 8.1000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {tile_tag[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {tile_tag[6]}]
set_input_delay 8.1000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {tile_tag[6]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {tile_tag[7]}]
set_input_delay 8.1000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {tile_tag[7]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {tile_tag[8]}]
set_input_delay 8.1000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {tile_tag[8]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {tile_tag[9]}]
set_input_delay 8.1000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {tile_tag[9]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {tile_valid}]
set_input_delay 8.1000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {tile_valid}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {vec_ready}]
set_input_delay 5.6000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {vec_ready}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hrdata[0]}]
set_output_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hrdata[0]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hrdata[10]}]
set_output_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hrdata[10]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hrdata[11]}]
set_output_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hrdata[11]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hrdata[12]}]
set_output_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hrdata[12]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hrdata[13]}]
set_output_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hrdata[13]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hrdata[14]}]
set_output_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hrdata[14]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hrdata[15]}]
set_output_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hrdata[15]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hrdata[16]}]
set_output_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hrdata[16]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hrdata[17]}]
set_output_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hrdata[17]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hrdata[18]}]
set_output_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hrdata[18]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hrdata[19]}]
set_output_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hrdata[19]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hrdata[1]}]
set_output_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hrdata[1]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hrdata[20]}]
set_output_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hrdata[20]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hrdata[21]}]
set_output_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hrdata[21]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hrdata[22]}]
set_output_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hrdata[22]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hrdata[23]}]
set_output_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hrdata[23]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hrdata[24]}]
set_output_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hrdata[24]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hrdata[25]}]
set_output_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hrdata[25]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hrdata[26]}]
set_output_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hrdata[26]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hrdata[27]}]
set_output_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hrdata[27]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hrdata[28]}]
set_output_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hrdata[28]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hrdata[29]}]
set_output_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hrdata[29]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hrdata[2]}]
set_output_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hrdata[2]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hrdata[30]}]
set_output_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hrdata[30]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hrdata[31]}]
set_output_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hrdata[31]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hrdata[3]}]
set_output_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hrdata[3]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hrdata[4]}]
set_output_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hrdata[4]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hrdata[5]}]
set_output_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hrdata[5]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hrdata[6]}]
set_output_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hrdata[6]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hrdata[7]}]
set_output_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hrdata[7]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hrdata[8]}]
set_output_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hrdata[8]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hrdata[9]}]
set_output_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hrdata[9]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hreadyout}]
set_output_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hreadyout}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hresp}]
set_output_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {hresp}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {scan_out[0]}]
set_output_delay 8.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {scan_out[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {scan_out[1]}]
set_output_delay 8.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {scan_out[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {scan_out[2]}]
set_output_delay 8.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {scan_out[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {scan_out[3]}]
set_output_delay 8.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {scan_out[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {scan_out[4]}]
set_output_delay 8.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {scan_out[4]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {scan_out[5]}]
set_output_delay 8.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {scan_out[5]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {scan_out[6]}]
set_output_delay 8.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {scan_out[6]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {scan_out[7]}]
set_output_delay 8.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_ahb_slave.hrdata[20]_reg/CLK}] [get_ports {scan_out[7]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {tile_ready}]
set_output_delay 8.1000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {tile_ready}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {vec_data[0]}]
set_output_delay 5.6000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {vec_data[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {vec_data[10]}]
set_output_delay 5.6000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {vec_data[10]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {vec_data[11]}]
set_output_delay 5.6000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {vec_data[11]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {vec_data[12]}]
set_output_delay 5.6000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {vec_data[12]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {vec_data[13]}]
set_output_delay 5.6000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {vec_data[13]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {vec_data[14]}]
set_output_delay 5.6000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {vec_data[14]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {vec_data[15]}]
set_output_delay 5.6000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {vec_data[15]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {vec_data[16]}]
set_output_delay 5.6000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {vec_data[16]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {vec_data[17]}]
set_output_delay 5.6000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {vec_data[17]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {vec_data[18]}]
set_output_delay 5.6000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {vec_data[18]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {vec_data[19]}]
set_output_delay 5.6000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {vec_data[19]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {vec_data[1]}]
set_output_delay 5.6000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {vec_data[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {vec_data[20]}]
set_output_delay 5.6000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {vec_data[20]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {vec_data[21]}]
set_output_delay 5.6000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {vec_data[21]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {vec_data[22]}]
set_output_delay 5.6000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {vec_data[22]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {vec_data[23]}]
set_output_delay 5.6000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {vec_data[23]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {vec_data[24]}]
set_output_delay 5.6000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {vec_data[24]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {vec_data[25]}]
set_output_delay 5.6000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {vec_data[25]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {vec_data[26]}]
set_output_delay 5.6000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {vec_data[26]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {vec_data[27]}]
set_output_delay 5.6000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {vec_data[27]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {vec_data[28]}]
set_output_delay 5.6000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {vec_data[28]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {vec_data[29]}]
set_output_delay 5.6000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {vec_data[29]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {vec_data[2]}]
set_output_delay 5.6000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {vec_data[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {vec_data[30]}]
set_output_delay 5.6000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {vec_data[30]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {vec_data[31]}]
set_output_delay 5.6000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {vec_data[31]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {vec_data[3]}]
set_output_delay 5.6000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {vec_data[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {vec_data[4]}]
set_output_delay 5.6000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {vec_data[4]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {vec_data[5]}]
set_output_delay 5.6000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {vec_data[5]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {vec_data[6]}]
set_output_delay 5.6000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {vec_data[6]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {vec_data[7]}]
set_output_delay 5.6000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {vec_data[7]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {vec_data[8]}]
set_output_delay 5.6000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {vec_data[8]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {vec_data[9]}]
set_output_delay 5.6000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {vec_data[9]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {vec_valid}]
set_output_delay 5.6000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_correlator.lane_group[1].lanes[5].u_lane.energy_sum[9]_reg/CLK}] [get_ports {vec_valid}]
set_max_delay -ignore_clock_latency\
    -from [list [get_cells {u_ahb_slave.access_address[0]_reg}]\
           [get_cells {u_ahb_slave.access_address[1]_reg}]\
           [get_cells {u_ahb_slave.access_address[2]_reg}]\
           [get_cells {u_ahb_slave.access_address[3]_reg}]\
           [get_cells {u_ahb_slave.access_address[4]_reg}]\
           [get_cells {u_ahb_slave.access_address[5]_reg}]\
           [get_cells {u_ahb_slave.access_address[6]_reg}]\
           [get_cells {u_ahb_slave.access_address[7]_reg}]\
           [get_cells {u_ahb_slave.access_address[8]_reg}]\
           [get_cells {u_ahb_slave.access_address[9]_reg}]\
           [get_cells {u_ahb_slave.access_write_reg}]\
           [get_cells {u_ahb_slave.hrdata[0]_reg}]\
           [get_cells {u_ahb_slave.hrdata[10]_reg}]\
           [get_cells {u_ahb_slave.hrdata[11]_reg}]\
           [get_cells {u_ahb_slave.hrdata[12]_reg}]\
           [get_cells {u_ahb_slave.hrdata[13]_reg}]\
           [get_cells {u_ahb_slave.hrdata[14]_reg}]\
           [get_cells {u_ahb_slave.hrdata[15]_reg}]\
           [get_cells {u_ahb_slave.hrdata[16]_reg}]\
           [get_cells {u_ahb_slave.hrdata[17]_reg}]\
           [get_cells {u_ahb_slave.hrdata[18]_reg}]\
           [get_cells {u_ahb_slave.hrdata[19]_reg}]\
           [get_cells {u_ahb_slave.hrdata[1]_reg}]\
           [get_cells {u_ahb_slave.hrdata[20]_reg}]\
           [get_cells {u_ahb_slave.hrdata[21]_reg}]\
           [get_cells {u_ahb_slave.hrdata[22]_reg}]\
           [get_cells {u_ahb_slave.hrdata[23]_reg}]\
           [get_cells {u_ahb_slave.hrdata[24]_reg}]\
           [get_cells {u_ahb_slave.hrdata[25]_reg}]\
           [get_cells {u_ahb_slave.hrdata[26]_reg}]\
           [get_cells {u_ahb_slave.hrdata[27]_reg}]\
           [get_cells {u_ahb_slave.hrdata[28]_reg}]\
           [get_cells {u_ahb_slave.hrdata[29]_reg}]\
           [get_cells {u_ahb_slave.hrdata[2]_reg}]\
           [get_cells {u_ahb_slave.hrdata[30]_reg}]\
           [get_cells {u_ahb_slave.hrdata[31]_reg}]\
           [get_cells {u_ahb_slave.hrdata[3]_reg}]\
           [get_cells {u_ahb_slave.hrdata[4]_reg}]\
           [get_cells {u_ahb_slave.hrdata[5]_reg}]\
           [get_cells {u_ahb_slave.hrdata[6]_reg}]\
           [get_cells {u_ahb_slave.hrdata[7]_reg}]\
           [get_cells {u_ahb_slave.hrdata[8]_reg}]\
           [get_cells {u_ahb_slave.hrdata[9]_reg}]\
           [get_cells {u_ahb_slave.hreadyout_reg}]\
           [get_cells {u_ahb_slave.hresp_reg}]\
           [get_cells {u_ahb_slave.state[0]_reg}]\
           [get_cells {u_ahb_slave.state[1]_reg}]\
           [get_cells {u_ahb_slave.state[2]_reg}]\
           [get_cells {u_ahb_slave.state[3]_reg}]\
           [get_cells {u_bridge.held_address[0]_reg}]\
           [get_cells {u_bridge.held_address[1]_reg}]\
           [get_cells {u_bridge.held_address[2]_reg}]\
           [get_cells {u_bridge.held_address[3]_reg}]\
           [get_cells {u_bridge.held_address[4]_reg}]\
           [get_cells {u_bridge.held_address[5]_reg}]\
           [get_cells {u_bridge.held_address[6]_reg}]\
           [get_cells {u_bridge.held_address[7]_reg}]\
           [get_cells {u_bridge.held_address[8]_reg}]\
           [get_cells {u_bridge.held_address[9]_reg}]\
           [get_cells {u_bridge.held_write_data[0]_reg}]\
           [get_cells {u_bridge.held_write_reg}]\
           [get_cells {u_bridge.host_settle[0]_reg}]\
           [get_cells {u_bridge.host_settle[1]_reg}]\
           [get_cells {u_bridge.request_gap[0]_reg}]\
           [get_cells {u_bridge.request_gap[1]_reg}]\
           [get_cells {u_bridge.request_gap[2]_reg}]\
           [get_cells {u_bridge.request_reg}]\
           [get_cells {u_bridge.u_acknowledge_sync.q_reg}]\
           [get_cells {u_bridge.u_acknowledge_sync.stage_reg}]\
           [get_cells {u_bridge.u_core_running_sync.q_reg}]\
           [get_cells {u_bridge.u_core_running_sync.stage_reg}]\
           [get_cells {u_host_reset_sync.released_reg}]\
           [get_cells {u_host_reset_sync.stage_reg}]]\
    -to [get_clocks {clk_core}] 12.5000
set_max_delay -ignore_clock_latency\
    -from [get_clocks {clk_core}]\
    -to [get_clocks {hclk}] 12.5000
set_max_delay -ignore_clock_latency\
    -from [list [get_ports {hresetn}]\
           [get_ports {rst_core_n}]] 12.5000
set_false_path -hold\
    -from [list [get_cells {u_ahb_slave.access_address[0]_reg}]\
           [get_cells {u_ahb_slave.access_address[1]_reg}]\
           [get_cells {u_ahb_slave.access_address[2]_reg}]\
           [get_cells {u_ahb_slave.access_address[3]_reg}]\
           [get_cells {u_ahb_slave.access_address[4]_reg}]\
           [get_cells {u_ahb_slave.access_address[5]_reg}]\
           [get_cells {u_ahb_slave.access_address[6]_reg}]\
           [get_cells {u_ahb_slave.access_address[7]_reg}]\
           [get_cells {u_ahb_slave.access_address[8]_reg}]\
           [get_cells {u_ahb_slave.access_address[9]_reg}]\
           [get_cells {u_ahb_slave.access_write_reg}]\
           [get_cells {u_ahb_slave.hrdata[0]_reg}]\
           [get_cells {u_ahb_slave.hrdata[10]_reg}]\
           [get_cells {u_ahb_slave.hrdata[11]_reg}]\
           [get_cells {u_ahb_slave.hrdata[12]_reg}]\
           [get_cells {u_ahb_slave.hrdata[13]_reg}]\
           [get_cells {u_ahb_slave.hrdata[14]_reg}]\
           [get_cells {u_ahb_slave.hrdata[15]_reg}]\
           [get_cells {u_ahb_slave.hrdata[16]_reg}]\
           [get_cells {u_ahb_slave.hrdata[17]_reg}]\
           [get_cells {u_ahb_slave.hrdata[18]_reg}]\
           [get_cells {u_ahb_slave.hrdata[19]_reg}]\
           [get_cells {u_ahb_slave.hrdata[1]_reg}]\
           [get_cells {u_ahb_slave.hrdata[20]_reg}]\
           [get_cells {u_ahb_slave.hrdata[21]_reg}]\
           [get_cells {u_ahb_slave.hrdata[22]_reg}]\
           [get_cells {u_ahb_slave.hrdata[23]_reg}]\
           [get_cells {u_ahb_slave.hrdata[24]_reg}]\
           [get_cells {u_ahb_slave.hrdata[25]_reg}]\
           [get_cells {u_ahb_slave.hrdata[26]_reg}]\
           [get_cells {u_ahb_slave.hrdata[27]_reg}]\
           [get_cells {u_ahb_slave.hrdata[28]_reg}]\
           [get_cells {u_ahb_slave.hrdata[29]_reg}]\
           [get_cells {u_ahb_slave.hrdata[2]_reg}]\
           [get_cells {u_ahb_slave.hrdata[30]_reg}]\
           [get_cells {u_ahb_slave.hrdata[31]_reg}]\
           [get_cells {u_ahb_slave.hrdata[3]_reg}]\
           [get_cells {u_ahb_slave.hrdata[4]_reg}]\
           [get_cells {u_ahb_slave.hrdata[5]_reg}]\
           [get_cells {u_ahb_slave.hrdata[6]_reg}]\
           [get_cells {u_ahb_slave.hrdata[7]_reg}]\
           [get_cells {u_ahb_slave.hrdata[8]_reg}]\
           [get_cells {u_ahb_slave.hrdata[9]_reg}]\
           [get_cells {u_ahb_slave.hreadyout_reg}]\
           [get_cells {u_ahb_slave.hresp_reg}]\
           [get_cells {u_ahb_slave.state[0]_reg}]\
           [get_cells {u_ahb_slave.state[1]_reg}]\
           [get_cells {u_ahb_slave.state[2]_reg}]\
           [get_cells {u_ahb_slave.state[3]_reg}]\
           [get_cells {u_bridge.held_address[0]_reg}]\
           [get_cells {u_bridge.held_address[1]_reg}]\
           [get_cells {u_bridge.held_address[2]_reg}]\
           [get_cells {u_bridge.held_address[3]_reg}]\
           [get_cells {u_bridge.held_address[4]_reg}]\
           [get_cells {u_bridge.held_address[5]_reg}]\
           [get_cells {u_bridge.held_address[6]_reg}]\
           [get_cells {u_bridge.held_address[7]_reg}]\
           [get_cells {u_bridge.held_address[8]_reg}]\
           [get_cells {u_bridge.held_address[9]_reg}]\
           [get_cells {u_bridge.held_write_data[0]_reg}]\
           [get_cells {u_bridge.held_write_reg}]\
           [get_cells {u_bridge.host_settle[0]_reg}]\
           [get_cells {u_bridge.host_settle[1]_reg}]\
           [get_cells {u_bridge.request_gap[0]_reg}]\
           [get_cells {u_bridge.request_gap[1]_reg}]\
           [get_cells {u_bridge.request_gap[2]_reg}]\
           [get_cells {u_bridge.request_reg}]\
           [get_cells {u_bridge.u_acknowledge_sync.q_reg}]\
           [get_cells {u_bridge.u_acknowledge_sync.stage_reg}]\
           [get_cells {u_bridge.u_core_running_sync.q_reg}]\
           [get_cells {u_bridge.u_core_running_sync.stage_reg}]\
           [get_cells {u_host_reset_sync.released_reg}]\
           [get_cells {u_host_reset_sync.stage_reg}]]\
    -to [get_clocks {clk_core}]
set_false_path -hold\
    -from [get_clocks {clk_core}]\
    -to [get_clocks {hclk}]
set_false_path -hold\
    -from [list [get_ports {hresetn}]\
           [get_ports {rst_core_n}]]
###############################################################################
# Environment
###############################################################################
set_load -pin_load 0.0200 [get_ports {hreadyout}]
set_load -pin_load 0.0200 [get_ports {hresp}]
set_load -pin_load 0.0200 [get_ports {tile_ready}]
set_load -pin_load 0.0100 [get_ports {vec_valid}]
set_load -pin_load 0.0200 [get_ports {hrdata[31]}]
set_load -pin_load 0.0200 [get_ports {hrdata[30]}]
set_load -pin_load 0.0200 [get_ports {hrdata[29]}]
set_load -pin_load 0.0200 [get_ports {hrdata[28]}]
set_load -pin_load 0.0200 [get_ports {hrdata[27]}]
set_load -pin_load 0.0200 [get_ports {hrdata[26]}]
set_load -pin_load 0.0200 [get_ports {hrdata[25]}]
set_load -pin_load 0.0200 [get_ports {hrdata[24]}]
set_load -pin_load 0.0200 [get_ports {hrdata[23]}]
set_load -pin_load 0.0200 [get_ports {hrdata[22]}]
set_load -pin_load 0.0200 [get_ports {hrdata[21]}]
set_load -pin_load 0.0200 [get_ports {hrdata[20]}]
set_load -pin_load 0.0200 [get_ports {hrdata[19]}]
set_load -pin_load 0.0200 [get_ports {hrdata[18]}]
set_load -pin_load 0.0200 [get_ports {hrdata[17]}]
set_load -pin_load 0.0200 [get_ports {hrdata[16]}]
set_load -pin_load 0.0200 [get_ports {hrdata[15]}]
set_load -pin_load 0.0200 [get_ports {hrdata[14]}]
set_load -pin_load 0.0200 [get_ports {hrdata[13]}]
set_load -pin_load 0.0200 [get_ports {hrdata[12]}]
set_load -pin_load 0.0200 [get_ports {hrdata[11]}]
set_load -pin_load 0.0200 [get_ports {hrdata[10]}]
set_load -pin_load 0.0200 [get_ports {hrdata[9]}]
set_load -pin_load 0.0200 [get_ports {hrdata[8]}]
set_load -pin_load 0.0200 [get_ports {hrdata[7]}]
set_load -pin_load 0.0200 [get_ports {hrdata[6]}]
set_load -pin_load 0.0200 [get_ports {hrdata[5]}]
set_load -pin_load 0.0200 [get_ports {hrdata[4]}]
set_load -pin_load 0.0200 [get_ports {hrdata[3]}]
set_load -pin_load 0.0200 [get_ports {hrdata[2]}]
set_load -pin_load 0.0200 [get_ports {hrdata[1]}]
set_load -pin_load 0.0200 [get_ports {hrdata[0]}]
set_load -pin_load 0.0200 [get_ports {scan_out[7]}]
set_load -pin_load 0.0200 [get_ports {scan_out[6]}]
set_load -pin_load 0.0200 [get_ports {scan_out[5]}]
set_load -pin_load 0.0200 [get_ports {scan_out[4]}]
set_load -pin_load 0.0200 [get_ports {scan_out[3]}]
set_load -pin_load 0.0200 [get_ports {scan_out[2]}]
set_load -pin_load 0.0200 [get_ports {scan_out[1]}]
set_load -pin_load 0.0200 [get_ports {scan_out[0]}]
set_load -pin_load 0.0100 [get_ports {vec_data[31]}]
set_load -pin_load 0.0100 [get_ports {vec_data[30]}]
set_load -pin_load 0.0100 [get_ports {vec_data[29]}]
set_load -pin_load 0.0100 [get_ports {vec_data[28]}]
set_load -pin_load 0.0100 [get_ports {vec_data[27]}]
set_load -pin_load 0.0100 [get_ports {vec_data[26]}]
set_load -pin_load 0.0100 [get_ports {vec_data[25]}]
set_load -pin_load 0.0100 [get_ports {vec_data[24]}]
set_load -pin_load 0.0100 [get_ports {vec_data[23]}]
set_load -pin_load 0.0100 [get_ports {vec_data[22]}]
set_load -pin_load 0.0100 [get_ports {vec_data[21]}]
set_load -pin_load 0.0100 [get_ports {vec_data[20]}]
set_load -pin_load 0.0100 [get_ports {vec_data[19]}]
set_load -pin_load 0.0100 [get_ports {vec_data[18]}]
set_load -pin_load 0.0100 [get_ports {vec_data[17]}]
set_load -pin_load 0.0100 [get_ports {vec_data[16]}]
set_load -pin_load 0.0100 [get_ports {vec_data[15]}]
set_load -pin_load 0.0100 [get_ports {vec_data[14]}]
set_load -pin_load 0.0100 [get_ports {vec_data[13]}]
set_load -pin_load 0.0100 [get_ports {vec_data[12]}]
set_load -pin_load 0.0100 [get_ports {vec_data[11]}]
set_load -pin_load 0.0100 [get_ports {vec_data[10]}]
set_load -pin_load 0.0100 [get_ports {vec_data[9]}]
set_load -pin_load 0.0100 [get_ports {vec_data[8]}]
set_load -pin_load 0.0100 [get_ports {vec_data[7]}]
set_load -pin_load 0.0100 [get_ports {vec_data[6]}]
set_load -pin_load 0.0100 [get_ports {vec_data[5]}]
set_load -pin_load 0.0100 [get_ports {vec_data[4]}]
set_load -pin_load 0.0100 [get_ports {vec_data[3]}]
set_load -pin_load 0.0100 [get_ports {vec_data[2]}]
set_load -pin_load 0.0100 [get_ports {vec_data[1]}]
set_load -pin_load 0.0100 [get_ports {vec_data[0]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {clk_core}]
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hclk}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hready}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hresetn}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hsel}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwrite}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rst_core_n}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_en}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {test_mode}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tile_valid}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {vec_ready}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {haddr[11]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {haddr[10]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {haddr[9]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {haddr[8]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {haddr[7]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {haddr[6]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {haddr[5]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {haddr[4]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {haddr[3]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {haddr[2]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {haddr[1]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {haddr[0]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hsize[2]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hsize[1]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hsize[0]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {htrans[1]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {htrans[0]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[31]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[30]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[29]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[28]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[27]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[26]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[25]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[24]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[23]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[22]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[21]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[20]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[19]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[18]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[17]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[16]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[15]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[14]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[13]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[12]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[11]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[10]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[9]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[8]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[7]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[6]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[5]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[4]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[3]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[2]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[1]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[0]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[7]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[6]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[5]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[4]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[3]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[2]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[1]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[0]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tile_data[31]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tile_data[30]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tile_data[29]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tile_data[28]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tile_data[27]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tile_data[26]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tile_data[25]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tile_data[24]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tile_data[23]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tile_data[22]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tile_data[21]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tile_data[20]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tile_data[19]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tile_data[18]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tile_data[17]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tile_data[16]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tile_data[15]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tile_data[14]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tile_data[13]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tile_data[12]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tile_data[11]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tile_data[10]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tile_data[9]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tile_data[8]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tile_data[7]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tile_data[6]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tile_data[5]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tile_data[4]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tile_data[3]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tile_data[2]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tile_data[1]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tile_data[0]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tile_tag[15]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tile_tag[14]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tile_tag[13]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tile_tag[12]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tile_tag[11]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tile_tag[10]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tile_tag[9]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tile_tag[8]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tile_tag[7]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tile_tag[6]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tile_tag[5]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tile_tag[4]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tile_tag[3]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tile_tag[2]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tile_tag[1]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {tile_tag[0]}]
set_case_analysis 0 [get_ports {scan_en}]
set_case_analysis 0 [get_ports {test_mode}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C_lib/sky130_sram_2kbyte_1rw1r_32x512_8}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C_lib/sky130_sram_2kbyte_1rw1r_32x512_8}]
###############################################################################
# Design Rules
###############################################################################
set_max_transition 0.5000 [current_design]
