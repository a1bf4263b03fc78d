# ce_top clock-domain crossings and asynchronous inputs, shared by both modes

# Every path between clk and pclk belongs to the APB handshake or to the core reset's level below. Each is bounded to one core
# period from flop to flop, without clock latency, and has no hold check, because the two clocks have no fixed phase.

# Raw resets
# rst_n and presetn are asynchronous at the pins and reach the data input of the first flop of their own reset synchronizer.
# rst_n also gates axi_awvalid, axi_wvalid and axi_arvalid, because the fabric's port takes that pin as its ARESETn and the
# valids must be low at every clk edge while it is low. The input delay of 0 only gives the paths a start point, so that the
# bound below times them: one core period to a synchronizer, and one core period less the AXI output budget to a valid.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# An asynchronous edge has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n presetn}]

# APB request into the core
set request_flop [get_cells {u_apb_slave.request_q*}]
set request_sync [get_pins {u_request_sync.stage1_q*/D}]
# request_q rises in the pclk cycle that loads the address, data and direction flops, and falls once the acknowledge has come
# back or the core is found in reset. It is sampled by u_request_sync alone.
set_max_delay 943 -ignore_clock_latency -from $request_flop -to $request_sync
set_false_path -hold -from $request_flop -to $request_sync

# APB address, write data and direction
set request_fields [get_cells {u_apb_slave.address_q* u_apb_slave.data_q* u_apb_slave.write_q*}]
# These flops are loaded with the request and hold until the acknowledge has come back. The core captures them two clk edges
# after the first stage of u_request_sync has taken the request at the earliest, so a bound of one core period leaves a full
# cycle in hand.
set_max_delay 943 -ignore_clock_latency -from $request_fields -to [get_clocks clk]
set_false_path -hold -from $request_fields -to [get_clocks clk]

# APB acknowledge back to pclk
set acknowledge_flop [get_cells {u_regs.acknowledge_q*}]
set acknowledge_sync [get_pins {u_acknowledge_sync.stage1_q*/D}]
# acknowledge_q rises in the cycle the response flops are loaded and falls after the request has gone. It is sampled by
# u_acknowledge_sync alone.
set_max_delay 943 -ignore_clock_latency -from $acknowledge_flop -to $acknowledge_sync
set_false_path -hold -from $acknowledge_flop -to $acknowledge_sync

# APB read data and error
set response_fields [get_cells {u_regs.response_data_q* u_regs.response_error_q*}]
# The response flops are loaded with the acknowledge and hold until the next request, which the pclk side can only raise
# after it has seen the acknowledge and captured them.
set_max_delay 943 -ignore_clock_latency -from $response_fields -to [get_clocks pclk]
set_false_path -hold -from $response_fields -to [get_clocks pclk]

# Core reset level into pclk
set core_reset_flop [get_cells {u_core_reset_sync.stage2_q*}]
set core_ready_sync [get_pins {u_core_ready_sync.stage1_q*/D}]
# The synchronized core reset changes only at a core reset. The APB side reads it through u_core_ready_sync to refuse
# accesses while the core is in reset.
set_max_delay 943 -ignore_clock_latency -from $core_reset_flop -to $core_ready_sync
set_false_path -hold -from $core_reset_flop -to $core_ready_sync
