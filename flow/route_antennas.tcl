# antennas are repaired with layer jumpers alone in this pass; a round with diodes, the fence opened, stopped
# on three diodes without a legal site (DPL-0036) after 70 minutes of the stage, and a diode inside the
# fence takes VDD_SW, which only a net driven inside the switched domain may see
repair_antennas -iterations 5 -ratio_margin 20 -jumper_only -allow_congestion
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
