# Patch of the status count on the routed base: status_frames loads on FRAME_END alone
#
# The counter has no clock gate: its eight registers load through a shared active-low enable,
# _06961_ = !(WAIT_CLOSED and closed) and !(ABORTING and both ABORTED records sent), which repair
# buffered through rebuffer6542, rebuffer6543 and load_slew12738 into the counter alone. The first
# term already stands on its own net, _06960_ (the output of _36999_, an sg13g2_nand3b_1 of
# state[2], state == 3'b101 and u_coef_merge.closed). Moving the buffer chain's input onto that
# net drops the abort term from the counter and from nothing else. No spare cell is needed.
#
# action	instance	pin	net
disconnect	rebuffer6542	A	_06961_
connect	rebuffer6542	A	_06960_
