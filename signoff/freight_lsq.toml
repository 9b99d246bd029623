# ============================================================================
# freight_lsq.toml - sign-off configuration of the top level
# ============================================================================

include = "signoff/freight_lsq.limits.toml"
design  = "design.json"

[files]
synth = "build/freight_lsq/results/asap7/freight_lsq/base/1_2_yosys.v"
odb   = "build/freight_lsq/results/asap7/freight_lsq/base/6_final.odb"
gds   = "build/freight_lsq/results/asap7/freight_lsq/base/6_final.gds"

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
gds  = "build/lsq_bank/results/asap7/lsq_bank/base/6_final.gds"
lib  = { slow = "build/freight_lsq/lsq_bank_views/lsq_bank_slow.lib", typical = "build/freight_lsq/lsq_bank_views/lsq_bank_typ.lib", fast = "build/freight_lsq/lsq_bank_views/lsq_bank_fast.lib" }
