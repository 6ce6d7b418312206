# file: mds_hist.sv
# a waiting histogram read drops the flush's write
/FLUSH_WAIT: begin/,/FLUSH_WRITE: begin/s/bank_enable <= '1;/bank_enable <= {8{!read_pending}};/
