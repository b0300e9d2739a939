# lodos_fex release 4.0, clock-domain crossings between apb_pclk and clk
# Every crossing is bounded without clock latency and has no hold check.

# APB request into the core, synchronized by fex_sync. One core period keeps
# the handshake's latency known.
set request [get_cells {u_apb_bridge.req$*}]
set_max_delay 6.25 -ignore_clock_latency -from $request -to [get_clocks clk]
set_false_path -hold -from $request -to [get_clocks clk]

# Address, direction and write data change only on the edge that raises the
# request. The core loads nothing that depends on them before the second core
# edge after the first synchronizer stage has taken the request, so they get
# two core periods.
# The bound counts to the ideal capture edge; the clock gates that these
# inputs reach close their latches about 0.9 ns before the registers' edge,
# well inside it, since the paths are a few nanoseconds long.
set request_data [get_cells {u_apb_bridge.req_addr* u_apb_bridge.req_write* u_apb_bridge.req_wdata*}]
set_max_delay 12.5 -ignore_clock_latency -from $request_data -to [get_clocks clk]
set_false_path -hold -from $request_data -to [get_clocks clk]

# acknowledge back to the bridge, synchronized by fex_sync
set acknowledge [get_cells {u_registers.ack$*}]
set_max_delay 6.25 -ignore_clock_latency -from $acknowledge -to [get_clocks apb_pclk]
set_false_path -hold -from $acknowledge -to [get_clocks apb_pclk]

# Read data and error flag change only on the edge that raises the
# acknowledge. The bridge loads them no earlier than the second APB edge after
# its first synchronizer stage has taken the acknowledge, so the request
# data's bound holds here with room.
set acknowledge_data [get_cells {u_registers.ack_rdata* u_registers.ack_slverr*}]
set_max_delay 12.5 -ignore_clock_latency -from $acknowledge_data -to [get_clocks apb_pclk]
set_false_path -hold -from $acknowledge_data -to [get_clocks apb_pclk]
