# Release 2.1 reset fix in the spare cells of the release 2.0 layout
#
# cell NAME KIND PIN=SOURCE..  a spare of KIND becomes NAME; SOURCE is the net
#                              on INSTANCE/PIN of the 2.0 layout, or NAME/PIN
#                              of a cell above
# move INSTANCE/PIN SOURCE     a pin of the 2.0 layout goes to another net
# free INSTANCE/PIN            a pin of the 2.0 layout is left unconnected

# no access is taken while req is up: apb_penable, as the bridge sees it,
# is gated by req
cell penable_n sg13g2_inv_2 A=input6442/X
cell penable_open sg13g2_nor2_1 A=penable_n/Y B=u_apb_bridge.req$_DFF_PN0_/Q
move _23171_/A penable_open/Y

# req holds until the acknowledge is seen; with req up the old next state is
# 0 whenever ack_sync is 1, so a multiplexer on req gives
# old | (req & !ack_sync)
cell ack_seen_n sg13g2_inv_2 A=u_apb_bridge.u_ack_sync.q$_DFF_PP0_/Q
cell req_hold sg13g2_mux2_1 A0=_42288_/X A1=ack_seen_n/Y S=u_apb_bridge.req$_DFF_PN0_/Q
move u_apb_bridge.req$_DFF_PN0_/D req_hold/X

# the request registers load at every edge with neither request up, so the
# edge that raises req always loads them
cell request_free sg13g2_nor2_1 A=u_apb_bridge.req$_DFF_PN0_/Q B=u_apb_bridge.request$_DFF_PP0_/Q
move u_apb_bridge.u_request_gate.u_icg/GATE request_free/Y

# only the core's reset (core_held_n) clears req
move u_apb_bridge.req$_DFF_PN0_/RESET_B _42290_/A
free _42290_/X
