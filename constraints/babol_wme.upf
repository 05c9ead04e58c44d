# ------------------------------------------------------------------------
# babol_wme.upf
# Power intent of the top and the VDD_WM partition
# ------------------------------------------------------------------------

upf_version 2.1
set_design_top babol_wme

# ---------------------------------------------------------------- supplies
create_supply_port VDD
create_supply_port VDD_WM
create_supply_port VSS

create_supply_net VDD
create_supply_net VDD_WM
create_supply_net VSS

connect_supply_net VDD    -ports VDD
connect_supply_net VDD_WM -ports VDD_WM
connect_supply_net VSS    -ports VSS

# ----------------------------------------------------------------- domains
create_power_domain PD_TOP -include_scope
create_power_domain PD_WM  -elements {u_edit}

set_domain_supply_net PD_TOP -primary_power_net VDD    -primary_ground_net VSS
set_domain_supply_net PD_WM  -primary_power_net VDD_WM -primary_ground_net VSS

# --------------------------------------------------------------- isolation
# The clamps are instantiated in the RTL (u_clamp_mask, u_clamp_bist,
# u_clamp_scan), AND2x2 cells in PD_TOP, so the strategy maps onto them
# and no cell is inferred. Both rails run at the same voltage, so there is
# no level shifter, and the partition has no retention.
set_isolation ISO_WM -domain PD_WM \
  -applies_to outputs \
  -clamp_value 0 \
  -isolation_signal wm_iso_en \
  -isolation_sense high \
  -location parent
use_interface_cell ISO_WM_CLAMP -domain PD_WM -strategy ISO_WM \
  -lib_cells {AND2x2_ASAP7_75t_R}

# ------------------------------------------------------------ power states
# VDD_WM is switched by the chip's external regulator; there is no power
# switch on this die.
add_port_state VDD    -state {ON 0.7}
add_port_state VDD_WM -state {ON 0.7} -state {OFF off}
add_port_state VSS    -state {GND 0}

create_pst PST_WME -supplies {VDD VDD_WM VSS}
add_pst_state WM_ON  -pst PST_WME -state {ON ON  GND}
add_pst_state WM_OFF -pst PST_WME -state {ON OFF GND}
