# ============================================================================
# sctp_demux_design.toml : modes, macros and exceptions of every level
# ============================================================================

related_clocks = [["clk", "axil_clk"]]

# ---------------------------------------------------------------- modes
# Each level names its functional constraints in func_sdc: constraints/func.sdc
# at 1 GHz, or the 1.2 GHz grade's, which set its periods and read that file.
[[mode]]
name = "func"
sdc  = ["$func_sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ---------------------------------------------------------------- macros
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "scan_mode takes the core reset port past its synchronizer, and the tester holds it inactive while it shifts; the bus reset forms no crossing in shift, where both clocks are the tester clock"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "axil_rst_n"]
modes  = ["func"]
reason = "asynchronous reset ports, each into its own three-stage reset synchronizer"

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops, chains and the lockup latch are added by the layout flow"

# ---------------------------------------------------------------- structure
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "the lockup latch where the bus-domain scan chain enters the core domain"

[[allow]]
what   = "constant_output"
names  = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the block answers OKAY (0) or SLVERR (2) only, so bit 0 of each response is always 0"

[[allow]]
what   = "unread_input"
names  = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_wstrb"]
reason = "registers are whole words: address bits 1:0 and the write strobes are ignored, as the interface specification states"
