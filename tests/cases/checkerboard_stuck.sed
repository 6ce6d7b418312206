# file: mds_mbist.sv
# the checkerboard phase bit stuck at 0
s/pattern = {1'b1, operation_value\[0\] ^ parity};/pattern = {1'b1, 1'b0};/
