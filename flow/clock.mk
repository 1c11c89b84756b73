.PHONY: check-clock check-clock-case

CLOCK_CORNERS := slow typical fast
CLOCK_CASE := tests/cases/flow/clock/late_port_register.tcl

# the routed database with its extracted parasitics, else the clock tree on placement wires
ifneq ($(wildcard $(FLOW_DIR)/9_final.odb),)
CLOCK_DB := $(FLOW_DIR)/9_final.odb
clock_parasitics = PTU_CLOCK_SPEF=$(FLOW_DIR)/9_final_$(1).spef
else
CLOCK_DB := $(FLOW_DIR)/7_cts.odb
clock_parasitics =
endif

# every corner runs to its verdict before the target fails
check-clock: $(CLOCK_DB) flow/check_clock.tcl flow/port_registers.tcl
	@status=0; \
	$(foreach corner,$(CLOCK_CORNERS), \
	log=$(FLOW_DIR)/check_clock_$(corner).log; \
	if ! env PTU_CLOCK_CORNER=$(corner) PTU_CLOCK_DB=$(CLOCK_DB) $(call clock_parasitics,$(corner)) \
	    $(OPENROAD_STAGE) 4 flow/check_clock.tcl > $$log 2>&1; then status=1; fi; \
	grep -E "^(mode|func|shift|capture) |^PASS|^FAIL" $$log || tail -5 $$log;) \
	exit $$status

# the bad input must fail, and on the register that it moved
check-clock-case: $(CLOCK_DB) flow/check_clock.tcl $(CLOCK_CASE)
	@mkdir -p $(FLOW_DIR)/cases
	@log=$(FLOW_DIR)/cases/check_clock.log; \
	if env PTU_CLOCK_CORNER=slow PTU_CLOCK_DB=$(CLOCK_DB) PTU_CHECK_CASE=$(CLOCK_CASE) $(call clock_parasitics,slow) \
	    $(OPENROAD_STAGE) 4 flow/check_clock.tcl > $$log 2>&1; then \
	    echo "$(CLOCK_CASE): check passed a bad input"; exit 1; \
	fi; \
	moved=$$(sed -n 's/^case: moved //p' $$log); \
	expect=$$(sed -n 's/^# expect: //p' $(CLOCK_CASE)); \
	if [ -z "$$moved" ] || ! grep -qF "$$moved is" $$log || ! grep -q "^FAIL: .*$$expect" $$log; then \
	    echo "$(CLOCK_CASE): check failed without '$$expect' on the moved register"; tail -5 $$log; exit 1; \
	fi; \
	grep -F "$$moved is" $$log; \
	echo "$(CLOCK_CASE): fails as expected ($$expect)"
