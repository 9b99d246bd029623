# ============================================================================
# freight_lsq.upf - power intent of the top level
# ============================================================================

upf_version 2.1

# ============================================================================
# Supplies
# ============================================================================
create_supply_port VDD
create_supply_port VDD_SW
create_supply_port VSS

create_supply_net VDD
create_supply_net VDD_SW
create_supply_net VSS

connect_supply_net VDD    -ports VDD
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS    -ports VSS

create_supply_set always_on -function {power VDD}    -function {ground VSS}
create_supply_set switched  -function {power VDD_SW} -function {ground VSS}

# ============================================================================
# Domains
# ============================================================================
# The top's own logic, u_bank0, u_bank1 and every clamp stay in PD_TOP.
# VDD_SW is switched off the die by the board regulator, so the design
# holds no power switch.
create_power_domain PD_TOP  -include_scope -supply {primary always_on}
create_power_domain PD_EAST -elements {u_bank2 u_bank3} -supply {primary switched}

# ============================================================================
# Isolation
# ============================================================================
# The clamps are AND2x2_ASAP7_75t_R cells instantiated in the RTL through
# lsq_iso_clamp (u_iso2_north, u_iso2_south, u_iso3_north, u_iso3_south).
# These strategies describe those cells. An implementation flow must bind
# them to the existing instances and add no cells of its own.
#
# Each bank has two enables. The south groups take clamp_pass from
# u_power_control, the north groups clamp_pass_north, which comes from the
# second, inverted copy of the clamp bits (u_ring_top.north_pass). Both are
# low while the bank is clamped and are forced high in test mode. Each
# strategy names the enable at its clamp group's pass input, which is the
# name that survives in the flat netlist. Repair may resize a clamp, so
# every AND2 drive and threshold is listed.
set_isolation iso_bank2_north -domain PD_EAST \
  -elements {u_bank2/cache_req_valid u_bank2/cache_req_data u_bank2/cache_rsp_credit} \
  -applies_to outputs -clamp_value 0 -location parent \
  -isolation_supply_set always_on \
  -isolation_signal u_iso2_north/pass -isolation_sense low

set_isolation iso_bank2_south -domain PD_EAST \
  -elements {u_bank2/sq_freed u_bank2/lq_freed u_bank2/report_valid u_bank2/report_data
             u_bank2/rsp_valid u_bank2/rsp_data u_bank2/idle u_bank2/ring_so u_bank2/scan_out} \
  -applies_to outputs -clamp_value 0 -location parent \
  -isolation_supply_set always_on \
  -isolation_signal u_iso2_south/pass -isolation_sense low

set_isolation iso_bank3_north -domain PD_EAST \
  -elements {u_bank3/cache_req_valid u_bank3/cache_req_data u_bank3/cache_rsp_credit} \
  -applies_to outputs -clamp_value 0 -location parent \
  -isolation_supply_set always_on \
  -isolation_signal u_iso3_north/pass -isolation_sense low

set_isolation iso_bank3_south -domain PD_EAST \
  -elements {u_bank3/sq_freed u_bank3/lq_freed u_bank3/report_valid u_bank3/report_data
             u_bank3/rsp_valid u_bank3/rsp_data u_bank3/idle u_bank3/ring_so u_bank3/scan_out} \
  -applies_to outputs -clamp_value 0 -location parent \
  -isolation_supply_set always_on \
  -isolation_signal u_iso3_south/pass -isolation_sense low

# Inputs of the east pair need no isolation, because an unpowered bank
# drives nothing back from them.
set_isolation no_iso_east_inputs -domain PD_EAST -applies_to inputs -no_isolation

use_interface_cell clamp_bank2_north -strategy iso_bank2_north -domain PD_EAST -lib_cells {AND2x2_ASAP7_75t_L AND2x4_ASAP7_75t_L AND2x6_ASAP7_75t_L AND2x2_ASAP7_75t_R AND2x4_ASAP7_75t_R AND2x6_ASAP7_75t_R AND2x2_ASAP7_75t_SL AND2x4_ASAP7_75t_SL AND2x6_ASAP7_75t_SL}
use_interface_cell clamp_bank2_south -strategy iso_bank2_south -domain PD_EAST -lib_cells {AND2x2_ASAP7_75t_L AND2x4_ASAP7_75t_L AND2x6_ASAP7_75t_L AND2x2_ASAP7_75t_R AND2x4_ASAP7_75t_R AND2x6_ASAP7_75t_R AND2x2_ASAP7_75t_SL AND2x4_ASAP7_75t_SL AND2x6_ASAP7_75t_SL}
use_interface_cell clamp_bank3_north -strategy iso_bank3_north -domain PD_EAST -lib_cells {AND2x2_ASAP7_75t_L AND2x4_ASAP7_75t_L AND2x6_ASAP7_75t_L AND2x2_ASAP7_75t_R AND2x4_ASAP7_75t_R AND2x6_ASAP7_75t_R AND2x2_ASAP7_75t_SL AND2x4_ASAP7_75t_SL AND2x6_ASAP7_75t_SL}
use_interface_cell clamp_bank3_south -strategy iso_bank3_south -domain PD_EAST -lib_cells {AND2x2_ASAP7_75t_L AND2x4_ASAP7_75t_L AND2x6_ASAP7_75t_L AND2x2_ASAP7_75t_R AND2x4_ASAP7_75t_R AND2x6_ASAP7_75t_R AND2x2_ASAP7_75t_SL AND2x4_ASAP7_75t_SL AND2x6_ASAP7_75t_SL}

# ============================================================================
# Power states
# ============================================================================
# Voltages are the kit's slow, typical and fast supplies.
add_port_state VDD    -state {ON 0.63 0.70 0.77}
add_port_state VDD_SW -state {ON 0.63 0.70 0.77} -state {OFF off}
add_port_state VSS    -state {GND 0.0}

create_pst freight_lsq_pst -supplies {VDD VDD_SW VSS}
add_pst_state all_on   -pst freight_lsq_pst -state {ON ON  GND}
add_pst_state east_off -pst freight_lsq_pst -state {ON OFF GND}
