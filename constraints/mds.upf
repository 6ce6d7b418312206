upf_version 2.1
set_design_top mds

# supplies: the power switch of VDD_SW is outside the block, so all three are ports
create_supply_port VDD -direction in
create_supply_port VDD_SW -direction in
create_supply_port VSS -direction in
create_supply_net VDD
create_supply_net VDD_SW
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS
create_supply_set SS_AON -function {power VDD} -function {ground VSS}
create_supply_set SS_SW -function {power VDD_SW} -function {ground VSS}

# domains
create_power_domain PD_AON -include_scope -supply {primary SS_AON}
create_power_domain PD_SW -elements {u_sw} -supply {primary SS_SW}

# power states; both rails run at the same voltage, so no level shifters
add_power_state SS_AON -state ON {-supply_expr {power == `{FULL_ON, 1.2} && ground == `{FULL_ON, 0.0}}}
add_power_state SS_SW -state ON {-supply_expr {power == `{FULL_ON, 1.2} && ground == `{FULL_ON, 0.0}}} \
  -state OFF {-supply_expr {power == `{OFF} && ground == `{FULL_ON, 0.0}}}
add_power_state PD_AON -state RUN {-logic_expr {SS_AON == ON}}
add_power_state PD_SW -state RUN {-logic_expr {SS_SW == ON}} -state OFF {-logic_expr {SS_SW == OFF}}
set_level_shifter no_shift -domain PD_SW -applies_to both -no_shift

# isolation: the library has no isolation cell, so the clamps are gates of the netlist in u_iso (an AND of
# each switched output with the inverted clamp enable, on VDD), driven from the always-on clamp enable
set clamps {}
foreach gate [find_objects u_iso -pattern u_gate -object_type inst -transitive TRUE] {
  lappend clamps [list $gate Y]
}
set_isolation iso_sw_outputs -domain PD_SW -applies_to outputs \
  -isolation_supply SS_AON -clamp_value 0 \
  -isolation_signal u_aon/clamp_enable -isolation_sense high \
  -location parent -instance $clamps

# always-on to switched signals need no isolation: their receivers are off with the domain
set_isolation no_iso_sw_inputs -domain PD_SW -applies_to inputs -no_isolation
