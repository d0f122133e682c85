# What CI runs on every landing: the README's test command is `make ci`.

include tools/equiv.mk

CI_OUT := build/ci
CHECK_LOG := $(TILE_BUILD)/logs/placed_checks

.PHONY: ci check-placed check-placed-case signoff

# $(call placed_checks,STAGE,SDC,EXTRA_SDC,LOG): fails on a CHECK FAIL line
# or on a timer warning (a constraint that matches nothing, an unconstrained
# endpoint)
define placed_checks
	$(call pnr,flow/checks/placed.tcl,$(4),CHECK_STAGE=$(1) CHECK_SDC=$(2) CHECK_EXTRA_SDC=$(3))
	! grep -E 'CHECK FAIL|WARNING STA|nconstrained|Warning: There' $(4)
	grep -q 'checked supply pins' $(4)
endef

check-placed: $(TILE_BUILD)/place.odb flow/checks/placed.tcl
	$(call placed_checks,place,constraints/conv_tile.func.sdc,,$(CHECK_LOG).func.log)
	$(call placed_checks,place,constraints/conv_tile.shift.sdc,,$(CHECK_LOG).shift.log)

# A constraint that matches nothing must fail the check
check-placed-case: $(TILE_BUILD)/place.odb flow/checks/placed.tcl tests/cases/placed_bad/unmatched.sdc
	$(call pnr,flow/checks/placed.tcl,$(CHECK_LOG).case.log,CHECK_STAGE=place CHECK_SDC=constraints/conv_tile.func.sdc CHECK_EXTRA_SDC=tests/cases/placed_bad/unmatched.sdc)
	grep -E 'CHECK FAIL|WARNING STA' $(CHECK_LOG).case.log
	@echo "the placed checks failed the planted constraint, as they must"

ci:
	bash scripts/ci.sh

# Both levels from a clean checkout to GDS, the sign-off command and the
# project's own checks; outside CI
signoff:
	bash scripts/signoff.sh

# The copies of the load beat and the queues' read selects survive synthesis;
# the same netlist with row 1's right-hand copy deleted must fail
.PHONY: check-copies
check-copies: $(CLUSTER_SYNTH)/conv_cluster.v scripts/check_copies.tcl
	tclsh scripts/check_copies.tcl $(CLUSTER_SYNTH)/conv_cluster.v
	grep -v 'gen_row\[1\]\.u_load\.right_copy' $(CLUSTER_SYNTH)/conv_cluster.v > $(CLUSTER_SYNTH)/merged_copies.v
	! tclsh scripts/check_copies.tcl $(CLUSTER_SYNTH)/merged_copies.v
	@echo "the copy check failed the netlist without row 1's right-hand copy, as it must"
