# file: mds_hist.sv
# a waiting histogram read is served during the histogram BIST
s/end else if (read_pending \&\& !bist_busy) begin/end else if (read_pending) begin/
