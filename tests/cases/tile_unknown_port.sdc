# deliberate test fault: an input delay on a port that the tile does not have
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_input_delay -clock core_clk -max 620 [get_ports {re_data[*] re_strobe}]
