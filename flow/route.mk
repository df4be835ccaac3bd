# Layout settings after placement

# clock tree
# The tree is balanced to 30 ps, the port skew that sign-off allows, and
# aims 45 ps of slew at its sinks at SS, so that routed wires keep the
# clock gates and registers under 60 ps at the typical corner. It is built
# of SLVT buffers, which cut its latency and with it the 5% derate on every
# clock path, for a few hundred cells of the SLVT share. Sink clusters span
# at most 40 um, since the 65 clock gates stand apart in the spread placement
# and a leaf that gathered 14 of them over 100 um reached 77 ps at TT.
export PRE_CTS_TCL = $(FLOW_ROOT)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_ROOT)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
CTS_BUFFERS = $(foreach size,4 6f 8 12f 16f 24,BUFx$(size)_ASAP7_75t_SL)
export CTS_ARGS = -repair_clock_nets -max_skew 30 -max_slew 45 -sink_clustering_max_diameter 40 \
	-buf_list "$(CTS_BUFFERS)"

# timing repair after the tree
export HOLD_SLACK_MARGIN = 5

# global and detailed routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/global_route_pre.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# finishing
export PRE_FINAL_REPORT_TCL = $(FLOW_ROOT)/final_pre.tcl
