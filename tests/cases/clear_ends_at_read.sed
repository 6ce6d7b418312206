# file: mds_hist.sv
# a waiting histogram read ends the clear at the row that it has reached
s/if (bank_address == 9'h1FF) begin/if (bank_address == 9'h1FF || read_pending) begin/
