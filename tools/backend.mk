# Layout tool settings of the back end

# The tree builder of the place-and-route program trades skew for data-path
# slack unless -max_skew bounds it. Its own figure leaves out the 5% derates,
# which add about 0.3 ns at the slow corner, so 0.2 ns here keeps the
# derated skew under the 0.6 ns of the specification. The options replace
# the flow's, so the cluster size of 8 is repeated for the fanout limit.
#
# The leaf nets carry most of the clock's wire and switching power. With no
# bound on a cluster's span, the tree's power followed the placement: in the
# estimate at the tree stage it drew 18.6 mW on release 1.4's placement and
# 19.3 mW once the core ring had moved the placement (layout L18, 0.8 mW
# more at sign-off). Clusters of at most 100 um drew 18.5 and 18.3 mW on the
# same two placements (runs/l18_release_1_4_1.rst).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 -max_skew 0.2 \
	-sink_clustering_max_diameter 100
