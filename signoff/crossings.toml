# ---------------------------------------------------------------------------
# crossings.toml        Clock-domain crossings of the bas block
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
modes  = ["func", "bist"]
from   = ["rst_n", "presetn"]
to     = ["u_core_reset_sync.meta", "u_apb_reset_sync.meta"]
reason = "Each reset pin passes the two-stage reset synchroniser of its domain. The reset bypass, an AO22 kit cell, is closed by test_mode low, and in the scan modes the APB registers run on core_clk, so these modes have no crossing at all."

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_reset_sync.held", "u_core_reset_sync.held"]
reason = "The synchronised reset of each domain enters the other domain through a two-stage synchroniser without reset, and there it clears that side of every handshake."

# ---------------------------------------------------------------------------
# Asynchronous pin
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["bist_start"]
to     = ["u_bist_start_sync.meta"]
reason = "The BIST start pin is asynchronous and passes a two-stage synchroniser on core_clk that runs through reset."

# ---------------------------------------------------------------------------
# Handshake requests and acknowledges
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.command_req", "u_apb.iter_ack", "u_apb.bist_ack", "u_apb.pin_refused_ack"]
reason = "Four-phase request and acknowledge levels leave pclk flip-flops and pass one bit each of the two-stage synchroniser into core_clk."

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.command_ack", "u_apb.iter_req", "u_apb.bist_req", "u_apb.pin_refused_req"]
reason = "Four-phase request and acknowledge levels leave core_clk flip-flops and pass one bit each of the two-stage synchroniser into pclk."

# ---------------------------------------------------------------------------
# Status and mode levels
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.bist_mode_q"]
reason = "The CONTROL.BIST_MODE bit is a level written over APB and reaches the core through a two-stage synchroniser."

[[crossing]]
scheme = "synchroniser"
modes  = ["func", "bist"]
from   = ["u_apb.core_busy_level"]
to     = ["u_apb.u_sync_to_apb.meta[1]"]
reason = "The core busy level is registered in core_clk and reaches STATUS.BUSY through a two-stage synchroniser."

[[crossing]]
scheme = "synchroniser"
from   = ["u_ctrl.bist_busy"]
reason = "The BIST busy level leaves a core_clk flip-flop and reaches STATUS.BIST_BUSY through a two-stage synchroniser."

# ---------------------------------------------------------------------------
# Held words, APB to core
# ---------------------------------------------------------------------------

# A new launch needs command_req and the synchronised acknowledge both low,
# so the word cannot change while the core may still read it
[[crossing]]
scheme   = "qualified"
from     = ["u_apb.command_config", "u_apb.command_start", "u_apb.command_bist"]
gated_by = ["u_apb.command_req"]
reason   = "The command word is loaded at the edge that raises command_req and held until the handshake ends, and the core reads it only on the synchronised request edge."

# ---------------------------------------------------------------------------
# Held words, core to APB
# ---------------------------------------------------------------------------

[[crossing]]
scheme   = "qualified"
from     = ["u_apb.command_dropped", "u_apb.command_start_taken", "u_apb.command_bist_taken"]
gated_by = ["u_apb.command_ack"]
reason   = "The answer to a command is loaded at the edge that raises command_ack and held until the next request, and the APB side reads it only while the synchronised acknowledge is high."

[[crossing]]
scheme   = "qualified"
from     = ["u_apb.iter_report"]
gated_by = ["u_apb.iter_req"]
reason   = "The iteration report is loaded before iter_req rises and held until the request is acknowledged, and the APB side copies it on the synchronised request edge."

[[crossing]]
scheme   = "qualified"
from     = ["u_apb.bist_report"]
gated_by = ["u_apb.bist_req"]
reason   = "The BIST report is loaded before bist_req rises and held until the request is acknowledged, and the APB side copies it on the synchronised request edge."
