# Rukbat-CT convolution cluster

# The release that make signoff and the own checks judge
RELEASE ?= 1_2

-include rtl/sources.mk tb/bench.mk
include tools/tools.mk
include flow/flow.mk
-include flow/cluster.mk
-include flow/eco.mk
-include $(sort $(wildcard eco/*/eco.mk))
-include ci.mk

.DEFAULT_GOAL := ci-flow
-include tests/tests.mk
-include targets.mk
