# Rukbat-CT convolution cluster

-include rtl/sources.mk tb/bench.mk
include tools/tools.mk
include flow/flow.mk
-include flow/cluster.mk
-include flow/eco.mk
-include ci.mk

.DEFAULT_GOAL := ci-flow
-include tests/tests.mk
-include targets.mk
