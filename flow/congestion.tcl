read_db $::env(MDS_DB)
source flow/fastroute.tcl
source flow/global_route.tcl
global_route -congestion_report_file $::env(MDS_REPORT) -allow_congestion -verbose
