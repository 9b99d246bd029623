# ============================================================================
# freight_lsq.toml - sign-off configuration of the top level
# ============================================================================

include = "signoff/freight_lsq.limits.toml"
design  = "design.json"

[files]
synth = "build/freight_lsq/results/asap7/freight_lsq/base/1_2_yosys.v"
odb   = "build/freight_lsq/results/asap7/freight_lsq/eco_drc/6_final.odb"
gds   = "build/freight_lsq/results/asap7/freight_lsq/eco_drc/6_final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/freight_lsq.sdc"]

[[mode]]
name = "half"
sdc  = ["constraints/freight_lsq.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/freight_lsq.sdc"]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.sv"]

[[macro]]
name = "lsq_bank"
lef  = "build/freight_lsq/lsq_bank_views/lsq_bank.lef"
gds  = "build/lsq_bank/results/asap7/lsq_bank/eco_slew/6_final.gds"
lib  = { slow = "build/freight_lsq/lsq_bank_views/lsq_bank_slow.lib", typical = "build/freight_lsq/lsq_bank_views/lsq_bank_typ.lib", fast = "build/freight_lsq/lsq_bank_views/lsq_bank_fast.lib" }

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

# Bumps as the supplies' feed points; the block below is generated from the
# floorplan's bump rule by scripts/power_sources.py.
# 10 x 5 bumps at 40 um from (26.064 26.245): VDD 17, VDD_SW 8, VSS 25
# written by scripts/power_sources.py from 3_place.odb
[power]
sources.VDD = [
  ["M9", 33.080, 20.245], ["M9", 33.080, 26.245], ["M9", 33.080, 32.245], ["M9", 23.080, 20.245],
  ["M9", 23.080, 26.245], ["M9", 23.080, 32.245], ["M9", 33.080, 100.245], ["M9", 33.080, 106.245],
  ["M9", 33.080, 112.245], ["M9", 23.080, 100.245], ["M9", 23.080, 106.245], ["M9", 23.080, 112.245],
  ["M9", 33.080, 180.245], ["M9", 33.080, 186.245], ["M9", 33.080, 192.245], ["M9", 23.080, 180.245],
  ["M9", 23.080, 186.245], ["M9", 23.080, 192.245], ["M9", 73.080, 60.245], ["M9", 73.080, 66.245],
  ["M9", 73.080, 72.245], ["M9", 63.080, 60.245], ["M9", 63.080, 66.245], ["M9", 63.080, 72.245],
  ["M9", 73.080, 140.245], ["M9", 73.080, 146.245], ["M9", 73.080, 152.245], ["M9", 63.080, 140.245],
  ["M9", 63.080, 146.245], ["M9", 63.080, 152.245], ["M9", 113.080, 20.245], ["M9", 113.080, 26.245],
  ["M9", 113.080, 32.245], ["M9", 103.080, 20.245], ["M9", 103.080, 26.245], ["M9", 103.080, 32.245],
  ["M9", 113.080, 100.245], ["M9", 113.080, 106.245], ["M9", 113.080, 112.245], ["M9", 103.080, 100.245],
  ["M9", 103.080, 106.245], ["M9", 103.080, 112.245], ["M9", 113.080, 180.245], ["M9", 113.080, 186.245],
  ["M9", 113.080, 192.245], ["M9", 103.080, 180.245], ["M9", 103.080, 186.245], ["M9", 103.080, 192.245],
  ["M9", 153.080, 60.245], ["M9", 153.080, 66.245], ["M9", 153.080, 72.245], ["M9", 143.080, 60.245],
  ["M9", 143.080, 66.245], ["M9", 143.080, 72.245], ["M9", 153.080, 140.245], ["M9", 153.080, 146.245],
  ["M9", 153.080, 152.245], ["M9", 143.080, 140.245], ["M9", 143.080, 146.245], ["M9", 143.080, 152.245],
  ["M9", 193.080, 20.245], ["M9", 193.080, 26.245], ["M9", 193.080, 32.245], ["M9", 183.080, 20.245],
  ["M9", 183.080, 26.245], ["M9", 183.080, 32.245], ["M9", 193.080, 100.245], ["M9", 193.080, 106.245],
  ["M9", 193.080, 112.245], ["M9", 183.080, 100.245], ["M9", 183.080, 106.245], ["M9", 183.080, 112.245],
  ["M9", 193.080, 180.245], ["M9", 193.080, 186.245], ["M9", 193.080, 192.245], ["M9", 183.080, 180.245],
  ["M9", 183.080, 186.245], ["M9", 183.080, 192.245], ["M9", 233.080, 60.245], ["M9", 233.080, 66.245],
  ["M9", 233.080, 72.245], ["M9", 223.080, 60.245], ["M9", 223.080, 66.245], ["M9", 223.080, 72.245],
  ["M9", 233.080, 140.245], ["M9", 233.080, 146.245], ["M9", 233.080, 152.245], ["M9", 223.080, 140.245],
  ["M9", 223.080, 146.245], ["M9", 223.080, 152.245], ["M9", 273.080, 20.245], ["M9", 273.080, 26.245],
  ["M9", 273.080, 32.245], ["M9", 263.080, 20.245], ["M9", 263.080, 26.245], ["M9", 263.080, 32.245],
  ["M9", 353.080, 20.245], ["M9", 353.080, 26.245], ["M9", 353.080, 32.245], ["M9", 343.080, 20.245],
  ["M9", 343.080, 26.245], ["M9", 343.080, 32.245],
]
sources.VDD_SW = [
  ["M9", 259.746, 100.245], ["M9", 259.746, 106.245], ["M9", 259.746, 112.245], ["M9", 269.746, 100.245],
  ["M9", 269.746, 106.245], ["M9", 269.746, 112.245], ["M9", 259.746, 180.245], ["M9", 259.746, 186.245],
  ["M9", 259.746, 192.245], ["M9", 269.746, 180.245], ["M9", 269.746, 186.245], ["M9", 269.746, 192.245],
  ["M9", 299.746, 60.245], ["M9", 299.746, 66.245], ["M9", 299.746, 72.245], ["M9", 309.746, 60.245],
  ["M9", 309.746, 66.245], ["M9", 309.746, 72.245], ["M9", 299.746, 140.245], ["M9", 299.746, 146.245],
  ["M9", 299.746, 152.245], ["M9", 309.746, 140.245], ["M9", 309.746, 146.245], ["M9", 309.746, 152.245],
  ["M9", 339.746, 100.245], ["M9", 339.746, 106.245], ["M9", 339.746, 112.245], ["M9", 349.746, 100.245],
  ["M9", 349.746, 106.245], ["M9", 349.746, 112.245], ["M9", 339.746, 180.245], ["M9", 339.746, 186.245],
  ["M9", 339.746, 192.245], ["M9", 349.746, 180.245], ["M9", 349.746, 186.245], ["M9", 349.746, 192.245],
  ["M9", 379.746, 60.245], ["M9", 379.746, 66.245], ["M9", 379.746, 72.245], ["M9", 389.746, 60.245],
  ["M9", 389.746, 66.245], ["M9", 389.746, 72.245], ["M9", 379.746, 140.245], ["M9", 379.746, 146.245],
  ["M9", 379.746, 152.245], ["M9", 389.746, 140.245], ["M9", 389.746, 146.245], ["M9", 389.746, 152.245],
]
sources.VSS = [
  ["M9", 26.413, 60.245], ["M9", 26.413, 66.245], ["M9", 26.413, 72.245], ["M9", 26.413, 140.245],
  ["M9", 26.413, 146.245], ["M9", 26.413, 152.245], ["M9", 66.413, 20.245], ["M9", 66.413, 26.245],
  ["M9", 66.413, 32.245], ["M9", 66.413, 100.245], ["M9", 66.413, 106.245], ["M9", 66.413, 112.245],
  ["M9", 66.413, 180.245], ["M9", 66.413, 186.245], ["M9", 66.413, 192.245], ["M9", 106.413, 60.245],
  ["M9", 106.413, 66.245], ["M9", 106.413, 72.245], ["M9", 106.413, 140.245], ["M9", 106.413, 146.245],
  ["M9", 106.413, 152.245], ["M9", 146.413, 20.245], ["M9", 146.413, 26.245], ["M9", 146.413, 32.245],
  ["M9", 146.413, 100.245], ["M9", 146.413, 106.245], ["M9", 146.413, 112.245], ["M9", 146.413, 180.245],
  ["M9", 146.413, 186.245], ["M9", 146.413, 192.245], ["M9", 186.413, 60.245], ["M9", 186.413, 66.245],
  ["M9", 186.413, 72.245], ["M9", 186.413, 140.245], ["M9", 186.413, 146.245], ["M9", 186.413, 152.245],
  ["M9", 226.413, 20.245], ["M9", 226.413, 26.245], ["M9", 226.413, 32.245], ["M9", 226.413, 100.245],
  ["M9", 226.413, 106.245], ["M9", 226.413, 112.245], ["M9", 226.413, 180.245], ["M9", 226.413, 186.245],
  ["M9", 226.413, 192.245], ["M9", 266.413, 60.245], ["M9", 266.413, 66.245], ["M9", 266.413, 72.245],
  ["M9", 266.413, 140.245], ["M9", 266.413, 146.245], ["M9", 266.413, 152.245], ["M9", 306.413, 20.245],
  ["M9", 306.413, 26.245], ["M9", 306.413, 32.245], ["M9", 306.413, 100.245], ["M9", 306.413, 106.245],
  ["M9", 306.413, 112.245], ["M9", 306.413, 180.245], ["M9", 306.413, 186.245], ["M9", 306.413, 192.245],
  ["M9", 346.413, 60.245], ["M9", 346.413, 66.245], ["M9", 346.413, 72.245], ["M9", 346.413, 140.245],
  ["M9", 346.413, 146.245], ["M9", 346.413, 152.245], ["M9", 386.413, 20.245], ["M9", 386.413, 26.245],
  ["M9", 386.413, 32.245], ["M9", 386.413, 100.245], ["M9", 386.413, 106.245], ["M9", 386.413, 112.245],
  ["M9", 386.413, 180.245], ["M9", 386.413, 186.245], ["M9", 386.413, 192.245],
]
# With their clocks gated, both predictor SRAMs draw 0.590 mW by Liberty at
# the workload. Each instance gets the difference between the
# specification's 3 mW and the lesser of them, so that neither is judged
# below the estimate (Freight-LSQ power intent, section 5.2).
macro_mw.fakeram_256x64 = 2.410

# ============================================================================
# Crossings and structure
# ============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_order_control.squash_valid", "u_power_control.drained", "u_power_control.mode_half",
          "u_power_control.status_bank_reset", "u_predictor.walk_active"]
reason = "status levels of the core clock, read by the ring's top segment through two-flop synchronizers"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset_sync.stage1_n", "u_core_reset_sync.stage2_n",
          "u_ring_core_reset_sync.stage1_n", "u_ring_core_reset_sync.stage2_n"]
modes  = ["func", "half"]
reason = "asynchronous assertion, release through a two-flop reset synchronizer in each clock"

[[crossing]]
scheme = "reset"
from   = ["rst_ring_n"]
to     = ["u_ring_reset_sync.stage1_n", "u_ring_reset_sync.stage2_n"]
modes  = ["func", "half"]
reason = "asynchronous assertion, release through the ring's two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_top.config_bits[0]", "u_ring_top.config_bits[3]", "u_ring_top.config_bits[4]",
          "u_ring_top.config_bits[5]", "u_ring_top.config_bits[6]"]
reason = "mode and hold bits of the ring's update register, read by the core clock through two-flop synchronizers"

[[crossing]]
scheme = "static"
from   = ["u_ring_top.config_bits[1]", "u_ring_top.config_bits[2]", "u_ring_top.north_pass"]
reason = "clamp enables; a clamp changes only while its banks are idle or held, their outputs are read only under their valids, and their idle bits are ignored in half mode"

# Bits 74 to 72 of an operation carry addr[2:0], which the block ignores
# (Freight-LSQ interface, section 3.1).
[[allow]]
what   = "unread_input"
names  = ["op0_data[72]", "op0_data[73]", "op0_data[74]", "op1_data[72]", "op1_data[73]", "op1_data[74]"]
reason = "addr[2:0] of an operation is ignored; the byte enables select within the word"
