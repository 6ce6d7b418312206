# file: mds_hist.sv
# the bank sequencer cleared at once by the sample domain's reset
/always_ff @(posedge bank_clock) begin/{
N
s/always_ff @(posedge bank_clock) begin\n    if (!bank_reset_n) begin/always_ff @(posedge bank_clock or negedge reset_n) begin\n    if (!reset_n) begin/
}
