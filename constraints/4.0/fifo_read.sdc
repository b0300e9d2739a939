# lodos_fex release 4.0: the output FIFO's two-cycle read
#
# The 1024x64 SRAM gives A_DOUT up to 7.6 ns after its clock at the slow
# corner, more than a period. The FIFO issues a read at one edge, keeps the
# SRAM idle (A_MEN low) at the next and captures A_DOUT into the output
# stage's head and tail registers only at the second edge (specification,
# Release 4.0 output FIFO; assertions read_capture_second_edge,
# read_in_flight and port_idle_after_read of the output FIFO). Setup is
# checked at the second edge; hold stays at the launch edge, since the next
# operation comes at the capture edge at the earliest. The exception covers
# the SRAM's read data to those 128 registers and nothing else.
set fifo_sram [get_cells {u_output_fifo.u_sram.u_macro}]
set fifo_capture [get_cells {u_output_fifo.hit_data* u_output_fifo.tail_data*}]
set_multicycle_path -setup 2 -from $fifo_sram -to $fifo_capture
# the hold check of the same paths, moved back to the launch edge
set_multicycle_path -hold 1 -from $fifo_sram -to $fifo_capture
