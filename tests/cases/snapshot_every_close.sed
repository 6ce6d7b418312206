# file: mds_hist.sv
# the snapshot loads at every close, even while the flush of the one before is still to write it
s/assign snapshot_load = (wedge_close || close_held) && !snapshot_busy;/assign snapshot_load = wedge_close || close_held;/
