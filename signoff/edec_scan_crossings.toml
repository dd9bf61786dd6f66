# Scan and crossing settings of edec that every configuration shares

# scan chains are stitched by the flow after global placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement, so the RTL has the ports with outputs tied low"

# pointers, counts and a toggle that change one bit at a time, each bit into two flops
[[crossing]]
scheme = "synchroniser"
from = ["u_stream_in.u_fifo.write_gray", "u_stream_in.u_fifo.read_gray", "u_stream_in.u_clk.freed_gray", "u_stream_in.u_fab.error_toggle"]
reason = "the FIFO pointers and the freed-beat counts are Gray coded, and the fab_clk error indication is a toggle, so each crossing word changes in one bit at a time"

# reset pins into their own synchronizers
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_rst_sync_clk.stage"]
reason = "rst_n is asserted asynchronously and released through the clk reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["fab_rst_n"]
to = ["u_rst_sync_fab.stage"]
reason = "fab_rst_n is asserted asynchronously and released through the fab_clk reset synchronizer"

# each domain's reset level carried into the other
[[crossing]]
scheme = "reset"
from = ["clk_side_reset", "u_rst_sync_fab.stage[1]"]
reason = "the reset level of each domain reaches the other through a two-flop synchronizer and is applied there synchronously"

# FIFO words read only after their write pointer has crossed
[[crossing]]
scheme = "qualified"
from = ["u_stream_in.u_fifo.storage"]
reason = "a FIFO word is read on clk only after the synchronized write pointer shows it written, and stays unchanged until the read pointer has passed it"
