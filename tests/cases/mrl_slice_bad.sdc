create_clock -name clk -period 1000 [get_ports clk]
set_input_delay -clock clk 500 [delete_from_list [all_inputs] [get_ports clk]]

# Every output but res_valid_out gets a delay.
set_output_delay -clock clk 500 [get_ports {rst_out req_valid_out req_src_out* req_grp_out* wr_valid_out wr_addr_out* wr_data_out* wr_ack res_hit_out res_rule_out* res_word_out* scan_out*}]

# res_ready_out is no port of the slice.
set_load 4 [get_ports res_ready_out]
