# file: mds_regs.sv
# the response tests ready as sampled at the edge of the data capture
s/ready & (access_acknowledge_checked == access_request)/ready \& (access_acknowledge_late == access_request)/
