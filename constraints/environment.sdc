# ---------------------------------------------------------------------------
# environment.sdc    Drivers, loads and derates of every mode
# ---------------------------------------------------------------------------

# Drivers
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core clk_ring test_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {rst_core_n rst_ring_n}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {hit_valid hit_data[*] seed_valid seed_data[*]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports seg_ready]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {ring_in_valid ring_in_data[*]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {test_mode scan_en scan_in[*]}]

# Loads
set_load 0.020 [get_ports {hit_ready seed_ready}]
set_load 0.050 [get_ports {seg_valid seg_data[*]}]
set_load 0.020 [get_ports {ring_out_valid ring_out_data[*]}]
set_load 0.020 [get_ports scan_out[*]]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05
