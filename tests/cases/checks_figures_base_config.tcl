set design checks_bank

# floorplan
set utilization 0.54
set utilization_tolerance 0.005
set aspect_ratio 1.5
set channel_limit 12.0
set scan_chain_ports {{scan_in[8] scan_out[8] clk} {scan_in[9] scan_out[9] clk}}
