# ============================================================================
# crossings.toml
# Clock-domain and reset crossings of the block
# ============================================================================

# ---------------------------------------------------------------- resets

[[crossing]]
scheme = "reset"
from   = ["link_rst_n", "fab_rst_n", "ring_rst_n"]
reason = "each reset pin reaches only the reset synchronizers of its domain and of the rate mux legs, which assert at once and release on their own clock"

# ---------------------------------------------------------------- asynchronous inputs

[[crossing]]
scheme = "synchroniser"
from   = ["phy_rate_half", "phy_rate_ack"]
reason = "the rate request and the PHY's rate acknowledge are levels from the PHY, synchronized on the link clock where they enter"

# ---------------------------------------------------------------- rate mux

[[crossing]]
scheme = "synchroniser"
from   = ["u_tx_out.rate_select_half*"]
reason = "the rate request is a level that changes only once the previous switch has finished, synchronized in each leg's own clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_rate_mux.full_enable*", "u_rate_mux.half_enable*"]
reason = "each leg's clock-gate enable is synchronized into the other leg, which turns on only once it sees this one off"

[[crossing]]
scheme = "other"
from   = ["u_rate_mux.half_running*"]
reason = "the falling-edge copy of the half leg's enable is taken on the link root in one stage; where the root runs on another clock the copy changes only while the muxed clock is stopped between the legs, so no edge of the root samples it moving"

# ---------------------------------------------------------------- reset controller

[[crossing]]
scheme = "synchroniser"
from   = ["u_reset_ctrl.u_link_reset_sync.stage_second*"]
reason = "the link domain's reset state reaches the fabric port only through a synchronizer in the fabric clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reset_ctrl.u_ring_reset_sync.stage_second*"]
reason = "the ring domain's reset state reaches the link and fabric copies of the settings only through a synchronizer in each of their clocks; a copy returns to its reset value only while its own reset and this one overlap"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reset_ctrl.flush_request*", "u_reset_ctrl.flush_ack*"]
reason = "four-phase queue flush handshake between the fabric and link sides, each level synchronized in the receiving clock"

# ---------------------------------------------------------------- queue pointers

[[crossing]]
scheme = "synchroniser"
from   = ["u_ingress_io.lane_wptr_gray*", "u_ingress_mem.lane_wptr_gray*", "u_ingress_cache.lane_wptr_gray*"]
reason = "registered Gray lane write pointers, one bit changing per fabric edge, synchronized by the window on the link clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_window_io.lane_rptr_gray*", "u_window_mem.lane_rptr_gray*", "u_window_cache.lane_rptr_gray*"]
reason = "registered Gray lane read pointers, one bit changing per link edge, synchronized by the ingress on the fabric clock"

# ---------------------------------------------------------------- configuration and status

[[crossing]]
scheme = "synchroniser"
from   = ["u_config.link_request*", "u_config.link_acknowledge*", "u_config.fab_request*", "u_config.fab_acknowledge*"]
reason = "toggle handshakes between the ring and the link and fabric domains, each toggle synchronized in the receiving clock"

[[crossing]]
scheme = "qualified"
from   = ["u_config.link_transfer_config*", "u_config.link_transfer_valid*", "u_config.fab_transfer_config*", "u_config.fab_transfer_valid*"]
reason = "settings held in the ring domain from the request toggle until its acknowledge, taken by the link or fabric side only on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_config.link_snapshot*"]
reason = "status snapshot held in the link domain from the acknowledge toggle until the next request, taken by the ring side only on the synchronized acknowledge"
