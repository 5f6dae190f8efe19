# ----------------------------------------------------------------------------
# htl_design.toml                 macros and crossings of every level
# ----------------------------------------------------------------------------

# ============================================================================
# Macros: the kit's fake SRAMs with the project's own models
# ============================================================================

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

# ============================================================================
# Scan, added in the layout
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ============================================================================
# Clock-domain crossings
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "phy_rst_n", "ring_rst_n"]
reason = "asynchronous resets, asserted at once and released through a reset synchronizer in each domain"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset_sync.stage3_reg", "u_rx_reset_sync*.stage*_reg", "u_tx_reset_sync.stage3_reg"]
reason = "a domain's synchronized reset also resets the synchronizers of the domains it feeds"

[[crossing]]
scheme = "synchroniser"
from   = ["phy_sb_freq_ack", "phy_sb_rx_lock", "phy_sb_tx_lock"]
reason = "PHY sideband levels, asynchronous to every block clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_rx_lane*.write_gray_reg", "u_tx_lane_ctrl.write_gray", "u_tx_lane_ctrl.read_gray_phy"]
reason = "Gray-coded FIFO pointers of the receive deskew FIFOs and the transmit lane FIFOs"

[[crossing]]
scheme = "synchroniser"
from   = ["u_tx_lane_ctrl.reset_request", "u_tx_lane_ctrl.u_core_reset_to_phy.stage2_reg"]
reason = "core reset handshake of the transmit lane FIFOs: the core's request and the read side's acknowledge, each a level held until the other side has answered"

[[crossing]]
scheme = "synchroniser"
from   = ["u_rx_lane*.realign_toggle_reg", "u_ring_node.req_toggle_reg", "u_regs.ack_reg"]
reason = "toggles: a realignment request per lane, and the ring request and its acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_rx_lane*.fifo_reg"]
reason = "deskew FIFO words, read in core_clk only at entries that the synchronized write pointer shows written"

[[crossing]]
scheme = "qualified"
from   = ["u_tx_lane*.entry_half", "u_tx_lane*.entry_mask", "u_tx_lane*.entry_kind"]
reason = "transmit lane FIFO words, read in phy_tx_clk only at entries that the synchronized write pointer shows written"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.req_addr_reg", "u_ring_node.req_write_reg", "u_ring_node.req_wdata_reg"]
reason = "ring request held from the request toggle until the acknowledge, taken in core_clk on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.resp_rdata_reg", "u_regs.resp_error_reg"]
reason = "register response held from the acknowledge toggle until the next request, taken in ring_clk on the synchronized acknowledge"

[[crossing]]
scheme = "static"
from   = ["ring_node_id"]
reason = "the node's ring address is a strap, constant while the block runs"

# ============================================================================
# Structure
# ============================================================================

[[allow]]
what   = "unread_input"
names  = ["phy_rx_ctl1", "phy_rx_ctl3"]
reason = "the receiver samples CTL only on the base byte lane of each sublink (byte lanes 0 and 2)"

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "test_mode is part of the test interface and held at 1 in shift, but scan needs only scan_en here: the clock gates take scan_en on their test enable and no flop has an asynchronous reset to bypass"
