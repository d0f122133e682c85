# What CI runs on every landing: the README's test command is `make ci`.

include tools/equiv.mk

CI_OUT := build/ci
CHECK_LOG := $(TILE_BUILD)/logs/placed_checks

.PHONY: ci check-placed check-placed-case signoff lock-configs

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

# The lock item of every sign-off configuration, each in a run folder of
# its own
SIGNOFF_CONFIGS = $(shell grep -l '^design = ' signoff/*.toml)

lock-configs:
	@test -n "$(SIGNOFF_CONFIGS)" || { echo "lock: no configuration found"; exit 1; }
	@mkdir -p $(CI_OUT)/lock
	@status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	  name=$$(basename $$config .toml); \
	  signoff run $$config --only lock --out $(CI_OUT)/lock/$$name > $(CI_OUT)/lock/$$name.log 2>&1 || status=1; \
	  grep -E '^[A-Z]+ +lock ' $(CI_OUT)/lock/$$name.log | sed "s|^|$$name: |"; \
	  grep -qE '^PASS +lock ' $(CI_OUT)/lock/$$name.log || { tail -n 5 $(CI_OUT)/lock/$$name.log; status=1; }; \
	done; \
	exit $$status

# Both levels from a clean checkout to GDS, the sign-off command and the
# project's own checks; outside CI
signoff:
	bash scripts/signoff.sh

# The release that make signoff and CI judge, its patched sources, and its
# bench in the four-state simulator with the busy check bound into every RTL
# tile. The bench runs in the copy, with this tree's simulator settings.
.PHONY: release-name release-source release-bench-sim
release-name:
	@echo $(RELEASE)

release-source: eco-$(subst _,.,$(RELEASE))-source

release-bench-sim: release-source
	$(MAKE) --no-print-directory -C build/eco_$(RELEASE)/src -I $(CURDIR) -f tb/bench.mk bench-sim

# The copies of the load beat and the queues' read selects survive synthesis;
# the same netlist with row 1's right-hand copy deleted must fail
.PHONY: check-copies
check-copies: $(CLUSTER_SYNTH)/conv_cluster.v scripts/check_copies.tcl
	tclsh scripts/check_copies.tcl $(CLUSTER_SYNTH)/conv_cluster.v
	grep -v 'gen_row\[1\]\.u_load\.right_copy' $(CLUSTER_SYNTH)/conv_cluster.v > $(CLUSTER_SYNTH)/merged_copies.v
	! tclsh scripts/check_copies.tcl $(CLUSTER_SYNTH)/merged_copies.v
	@echo "the copy check failed the netlist without row 1's right-hand copy, as it must"
