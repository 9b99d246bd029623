# ============================================================================
# lsq_bank.toml - sign-off configuration of the bank partition
# ============================================================================

include = "signoff/lsq_bank.limits.toml"
design  = "designs/lsq_bank.json"

[files]
synth = "build/lsq_bank/results/asap7/lsq_bank/base/1_2_yosys.v"
# The post-route ECO's database (make -f flow/lsq_bank/Makefile eco)
odb   = "build/lsq_bank/results/asap7/lsq_bank/eco_slew/6_final.odb"
gds   = "build/lsq_bank/results/asap7/lsq_bank/eco_slew/6_final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/lsq_bank.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lsq_bank.sdc"]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name  = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.sv"]

# The predictor's SRAM, for the top-level bench that tests the bank
[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

# ============================================================================
# Port budgets, derived from the top's timing (constraints/lsq_bank.sdc)
# ============================================================================

[[timing.port]]
name      = "ring_*"           # configuration ring on clk_ring, as at the top
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = "scan_*[2]"        # chain 2 runs on clk_ring
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = "cache*"           # hold on the cache inputs is repaired at the top, in shift too
modes     = ["shift"]
input_ns  = [0.055, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = "*"                # every port during scan shift at 100 MHz
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = "cache*"           # the chip's 555 ps plus the north strip's buffer and clamp; input hold repaired at the top
modes     = ["func"]
input_ns  = [0.055, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name      = "*"                # top side across the south strip; drive and load of every port
input_ns  = [0.0, 0.7]
output_ns = [0.0, 0.75]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# ============================================================================
# Inserted by the flow
# ============================================================================

# The RTL ties every chain's output low. The flow swaps the flops for scan
# flops after the floorplan and stitches the chains by location after global
# placement, so the netlist alone has the shift paths.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by the flow after global placement"

# ============================================================================
# Power and IR
# ============================================================================

# With their clocks gated, the register files draw 1.690, 1.686 and
# 0.129 mW by Liberty at the workload. Each instance gets the difference
# between the specification's 1.5 mW and the least of them, so that none is
# judged below the estimate (Freight-LSQ power intent, section 5.2).
[power]
mode = "func"
macro_mw.fakeregfile_32x46 = 1.371

# ============================================================================
# Crossings and structure
# ============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["idle", "link_quiet_status", "lq_empty_status", "sq_empty_status"]
reason = "status levels of the core clock, read by the ring segment through two-flop synchronizers"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_sync.stage1_n", "u_reset_sync.stage2_n"]
modes  = ["func"]
reason = "asynchronous assertion, release through the bank's own two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_ring_n"]
to     = ["u_ring_reset_sync.stage1_n", "u_ring_reset_sync.stage2_n"]
modes  = ["func"]
reason = "asynchronous assertion, release through the ring segment's two-flop reset synchronizer"

# The bank has no clamp or test point of its own; test_mode stays in the
# partition's port list so that every bank of the row has the same pins.
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "partition port kept for the common bank interface; no test-only logic inside the bank"
