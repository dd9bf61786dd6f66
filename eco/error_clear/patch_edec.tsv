# Patch of the error clear on the release 1.2 layout: status_error loads 0 while the clk side sees
# the fabric reset
#
# The register u_frame_ctrl.status_error (sg13g2_sdfrbpq_1 at 768, 518 um) loads _18614_, the or4
# _48653_ of the flag, hdr_error, the ring overflow and stream_error. fab_reset_clk already stands
# on a net of its own, _05688_, the nor2 _35727_ of test_mode and the inverted synchronizer stage
# u_fab_rst_to_clk.stage[1]. The spare nor2b of cluster c16, 90 um away, gives
# !(fab_reset_clk | !_18614_) with A on _05688_ and B_N on _18614_, and its output becomes the
# register's D. Both inputs leave the cluster's low tie, which keeps its other pins.
#
# action	instance	pin	net
create	eco_status_error_next
disconnect	u_frame_ctrl.status_error$_DFF_PP0_	D	_18614_
disconnect	spare_c16_nor2b_1	A	spare_c16_low
disconnect	spare_c16_nor2b_1	B_N	spare_c16_low
connect	spare_c16_nor2b_1	A	_05688_
connect	spare_c16_nor2b_1	B_N	_18614_
connect	spare_c16_nor2b_1	Y	eco_status_error_next
connect	u_frame_ctrl.status_error$_DFF_PP0_	D	eco_status_error_next
