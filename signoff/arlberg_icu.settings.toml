# ----------------------------------------------------------------------------
# arlberg_icu.settings.toml  Sign-off settings of every grade and release
# ----------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[timing.port]]
name      = ["hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "hreadyout", "hresp", "hrdata"]
modes     = ["shift"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# Clocks, resets and test_mode take the interfaces' driver and load.
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched after the first global placement, and scan_out is tied low until then"

# Chain 7 crosses from the fabric-domain flops into the core flops behind a
# lockup latch, which the layout's scan stitching adds.
[[allow]]
what   = "latch"
names  = ["scan_lockup_7"]
reason = "lockup latch between the fabric and core flops of scan chain 7"

# Inputs that the AHB-Lite slave ignores by its specification
[[allow]]
what   = "unread_input"
names  = ["haddr[0]", "haddr[1]", "hsize", "htrans[0]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "every access is a word access at haddr[11:2], sizes and the SEQ/NONSEQ difference are ignored, and no register has bits above 15 to write"

# Crossings between core_clk and fab_clk
[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.snapshot_request", "u_regs.u_counters.snapshot_acknowledge", "u_regs.u_settings_sync.core_acknowledge", "u_regs.u_settings_sync.send_request"]
reason = "request and acknowledge of the settings and snapshot handshakes, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["fab_rst_n", "core_rst_n"]
reason = "each raw reset reaches only reset synchronizers, its own domain's and the crossing endpoints' of both domains"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_settings_sync.send_data"]
to     = ["u_regs.u_settings_sync.settings"]
reason = "settings are held stable from the request until the acknowledge, and the core loads them on its synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_counters.snapshot_counts", "u_regs.u_counters.snapshot_pyramid"]
to     = ["u_regs.read_data"]
reason = "the snapshot is held from the core's acknowledge until the next request, and the slave reads it only after the synchronized acknowledge"
