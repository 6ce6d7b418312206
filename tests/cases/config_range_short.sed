# file: mds_sw_ctrl.sv
s/(offset <= CONFIG_LAST)/(offset <= 8'h5C)/
