# file: mds_sw.sv
# the bank clock gate held open
s/\.enable      (bank_clock_enable),/.enable      (1'b1),/
