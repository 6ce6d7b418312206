# file: mds_regs.sv
# the acknowledge passes one more flop before the response
s/^  logic        access_acknowledge_checked;/&\n  logic        access_acknowledge_extra;/
s/^      access_acknowledge_checked <= 1'b0;/&\n      access_acknowledge_extra <= 1'b0;/
s/^      access_acknowledge_checked <= access_acknowledge_late;/&\n      access_acknowledge_extra <= access_acknowledge_checked;/
s/ready & (access_acknowledge_checked == access_request)/ready \& (access_acknowledge_extra == access_request)/
