include $(PROJECT_ROOT)/flow/sector/config.mk

# CLOCK TREE
# A leaf cluster may span 300 um, the width of a bank column with its street,
# so that leaves fill up to the fanout limit of 8. At 50 um most leaves drove
# three registers. The SRAM rows are no wider than a cluster, and the tree
# builder routes round them.
export CTS_ARGS = -sink_clustering_size 8 -sink_clustering_max_diameter 300 $(CTS_TOOL_ARGS)

# REPAIR
# Hold is repaired to 0.05 ns as the ECO stage does, where sign-off's
# extraction gave 0.097 ns at release 1.1 from a flow margin of 0.1 ns.
export HOLD_SLACK_MARGIN = 0.05
