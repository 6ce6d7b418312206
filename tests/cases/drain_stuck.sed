# file: mds_sw_ctrl.sv
# the activity count never drains: bit 5 of the decrement stuck at 1
s/activity <= activity - 1'b1;/activity <= (activity - 1'b1) | 6'b100000;/
