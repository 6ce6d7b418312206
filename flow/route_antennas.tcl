# antennas are repaired with layer jumpers first; repair_antennas's own diodes do not serve, since a round with
# diodes, the fence opened, stopped on three diodes without a legal site (DPL-0036) after 70 minutes of the
# stage, and a diode inside the fence takes VDD_SW, which only a net driven inside the switched domain may see
repair_antennas -iterations 5 -ratio_margin 20 -jumper_only -allow_congestion
# then diodes by the domain rule (flow/eco_antennas.tcl) at the gate pins that the checker still finds over
# the ratio on the global route's wires, so that detailed routing starts with them: on route-2 the jumpers
# left 270 nets at global route and the detailed route 272, and the ECO stage's 290 diodes, placed after
# detailed routing, took a full detailed route again (1 h 48 min)
global_route -start_incremental
set ::mds_antenna_report $::env(REPORTS_DIR)/grt_antennas_before_diodes.log
set ::mds_antenna_prefix grt_antenna
source flow/eco_antennas.tcl
unset ::mds_antenna_report ::mds_antenna_prefix
detailed_placement
global_route -end_incremental -allow_congestion
# the incremental route of the nets that the diodes' legalization moved left 1,994 congested router cells on
# route-3 (1,213 of them on edges of zero capacity over the macros), against 47 after the stage's first full
# route: the whole design is routed again with the stage's congestion iterations, and the jumpers are put
# into that route
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt
repair_antennas -iterations 5 -ratio_margin 20 -jumper_only -allow_congestion
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
