# ============================================================================
# skikda_mee_common.toml : modes, ports and crossings of the flat block
# ============================================================================

include = "signoff/skikda_mee.limits.toml"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["sdc/skikda_mee_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/skikda_mee_shift.sdc"]

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

[[macro]]
name  = "fakeram_32x46"
model = ["tb/macros/fakeram_32x46.v"]

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after placement"

# ---------------------------------------------------------------- port conditions
# Scan ports carry no data in the functional mode, where they keep a small
# budget so that their paths stay timed.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.1]
output_ns = [0.0, 0.1]

# Every port in shift mode is timed against the 10 ns shift clock.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Neighbours drive through a BUFx4 and load each output with 4 fF.
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# ---------------------------------------------------------------- allowed structures
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches (DLLx1) where a scan chain passes from hclk to clk flops (specification 8.4)"

[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "only 32-bit transfers are served, so the byte address bits are not read, and htrans[1] alone tells a transfer from IDLE and BUSY (interface specification 5.1)"
# ---------------------------------------------------------------- crossings
# Specification 8.1: the only crossings between clk and hclk are inside the
# register block, each a level through a two-flop synchronizer with its data
# held by the four-phase handshake. Specification 8.3: each reset is asserted
# asynchronously and released through a synchronizer in its own domain.
[[crossing]]
scheme = "synchroniser"
from   = ["u_csr.u_request_sync.d[0]_reg", "u_csr.u_acknowledge_sync.d[0]_reg"]
modes  = ["func"]
reason = "request and acknowledge levels of the four-phase register handshake (specification 8.1)"

[[crossing]]
scheme = "synchroniser"
from   = ["u_csr.u_clear_applied_sync.d[0]_reg"]
modes  = ["func"]
reason = "acknowledge of the test clear applied on hclk, a level into the scan interlock's clk side (specification 8.4)"

[[crossing]]
scheme = "reset"
from   = ["u_csr.u_core_ready_sync.d[0]_reg", "u_csr.u_clear_sync.d[0]_reg"]
modes  = ["func"]
reason = "core-ready and test-clear levels into the fabric side, each through a two-flop synchronizer (specification 8.1, 8.4)"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "core reset, asserted asynchronously and released through its synchronizer, one output flop a unit (specification 8.3)"

[[crossing]]
scheme = "reset"
from   = ["hresetn"]
modes  = ["func"]
reason = "fabric reset, asserted asynchronously and released through its synchronizer (specification 8.3)"

[[crossing]]
scheme = "qualified"
from   = ["u_csr.access_offset[*]_reg", "u_csr.access_write_reg", "u_csr.write_data[*]_reg"]
modes  = ["func"]
reason = "register offset, direction and write data, held on hclk while the synchronized request is high (specification 8.1)"

[[crossing]]
scheme = "qualified"
from   = ["u_csr.read_data[*]_reg"]
to     = ["ahb_hrdata[*]_reg"]
modes  = ["func"]
reason = "read data, held on clk while the synchronized acknowledge is high (specification 8.1)"

# In shift mode both clock ports carry the one tester clock and scan_en
# selects every flop's scan input, so there is no asynchronous crossing.
[[crossing]]
scheme = "other"
from   = ["*"]
modes  = ["shift"]
reason = "shift mode: clk and hclk are the same 100 MHz tester clock (specification 8.4)"
