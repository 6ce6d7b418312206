# settings of the ECO variant's parts (Makefile, targets eco_repair to eco); each part's key
# (scripts/stage_key.sh) holds the settings and thread count that it runs with.
#
# 20 rounds against the flow's 12 (DETAILED_ROUTE_END_ITERATION in flow/config.mk): eco-5's route stood at 2
# violations from its 11th round to its 12th (a Metal2 short and a Metal4 spacing marker beside L0's pins),
# which the sign-off found again as the layout-versus-schematic short between VSS and L0's A_DIN[41] and as a
# marker of the deck; the last rounds, with few violations, take a minute or two each. A second
# detailed_route call on the routed result, tried instead on route-4's base layout after a round of antenna
# diodes, began again from a full first round and found 8,153 violations there (runs/route-4.rst, eco-6)
ECO_ROUTE_SETTINGS := DETAILED_ROUTE_END_ITERATION=20
# The ECO's full detailed route is its longest part (eco-8: 2 h 12 min at ten threads) and runs alone on the
# machine, so it takes fourteen of its fifteen cores, as the base variant's route does (ROUTE_CORES)
ECO_ROUTE_CORES := 14

# the rounds of antenna diodes on the ECO's own detailed route (flow/eco_antenna_round.tcl) run alone on the
# machine at twelve threads (the first round's trial on eco-7's routed database, at five: 117 nets over the
# ratio to 9, the router at 0 violations after 14 rounds, 46 minutes); the router's result depends on its
# thread count
ANTENNA_ROUND_CORES := 12
ANTENNA2_ROUND_CORES := 12

# the closing round on the ECO's routed database (flow/eco_close.tcl), after the round of antenna diodes, at ten
# threads: a clock pin over 0.20 ns at the slow corner gets its own buffer (eco-8's 0.241 ns there read 170 ps
# at the typical corner, where the limit is 150 ps; the other pins of the same net, 0.19 ns at the slow corner,
# read 0.11 ns at the typical one), and a hold delay cell on a failing setup path goes when its hold slack
# exceeds 2.5 times its earliest delay plus 0.1 ns. The trial of a second setup repair with the split move
# (MDS_CLOSE_BUFFERING) made no move on eco-9 and is off. A second closing round after the second antenna
# round gives the registers whose D still misses setup a later capture clock (MDS_CLOSE_SKEW): on eco-9 it took
# setup from -0.164 to -0.023 ns on the final wires with no net over the antenna ratio (eco-10, runs/route-4.rst),
# where the round listed the registers below 0 ns; from eco-10 it lists those below 0.05 ns
# A third closing round with the second's settings follows (make eco_close3): the second round's own repairs
# moved paths that it had not listed (eco-10's region_drops[15], +0.005 ns before the round and -0.022 ns after
# it), and on eco-10's route a third and a fourth round took setup to +0.057 ns and the last limit pin under
# its limit (eco-11, SIGNOFF PASS)
CLOSE_ROUND_CORES := 10
# A pin within 2% of its slew or capacitance limit on the round's extraction, or over it, gets its buffer
# (MDS_CLOSE_LIMIT_MARGIN): L1's A_DOUT[19], 0.5 fF over its 64 fF limit on eco-10's final wires and at the
# sign-off, was missed by the report of violators that the rounds read until then (flow/eco_session.tcl)
CLOSE_SETTINGS := MDS_CLOSE_CLOCK_SLEW=0.20 MDS_CLOSE_HOLD_KEEP=2.5 MDS_CLOSE_BUFFERING=0 MDS_CLOSE_SKEW=0 \
                  MDS_CLOSE_LIMIT_MARGIN=0.02
# From route-8 the second and third rounds also give the nets that their own route leaves over the antenna
# ratio a round of diodes (MDS_CLOSE_ANTENNAS)
CLOSE2_SETTINGS := MDS_CLOSE_SKEW=1 MDS_CLOSE_SKEW_MARGIN=0.05 MDS_CLOSE_ANTENNAS=1
# The third round runs only when the second leaves setup under the second's skew margin, hold under 0, a pin
# near its limit or a net over the antenna ratio on its final wires: on route-5b the second round left +0.072 ns,
# +0.064 ns and none of the others, and a third round with nothing to edit stopped in its last slew repair after
# its setup repair had sized three cells (RSZ-0074, a resized driver's net whose global route reached 2 of its 3
# pins)
CLOSE_NEEDED_MARGIN := 0.05
# A fourth round, with the second's settings, runs when the third leaves a miss, and buffers every pin within 10% of
# its slew or capacitance limit on the round's extraction (a driver's own output gets an sg13g2_buf_8 beside it):
# on route-9's third round the read multiplexer's sg13g2_nand3_1 u_sw/_57672_, which has no larger size, drove a
# 2.29 ns edge into a long wire (limit 2.51 ns, so outside the 2% margin), and the sign-off found the bounded read
# crossing into access_read_data[19] at -0.091 ns; after this round the same crossing read +0.02 ns on the round's
# final wires. The rounds' worst setup figure also counts the flow's unclocked scan_en limit (constraints/mds_flow.sdc),
# which no sign-off mode times, so close_needed.sh may run a round for that alone
CLOSE4_SETTINGS := MDS_CLOSE_LIMIT_MARGIN=0.10
