LANES ?= 1
VARIANT ?= lanes$(LANES)
PTU_RTL ?= $(abspath $(sort $(wildcard rtl/*.sv)))
FLOW_DIR := build/flow/$(VARIANT)
ORFS_RESULTS := build/flow/orfs/results/sky130hd/ptu/$(VARIANT)
SRAM_VIEW := build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
SRAM_KIT_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	LANES=$(LANES) FLOW_VARIANT=$(VARIANT) NUM_CORES=8 PTU_RTL="$(PTU_RTL)"
STAGE_ENV := PTU_FLOW_DIR=$(FLOW_DIR) PTU_SRAM_LIB=$(SRAM_VIEW) QT_QPA_PLATFORM=offscreen
OPENROAD_STAGE = $(STAGE_ENV) openroad -no_init -exit -threads

.PHONY: synth floorplan grid scan place groute ci-flow check-place check-floorplan check-cases early FORCE

# input stamps are rewritten only when the content of their inputs changes, so
# a fresh checkout with new file dates reuses the stages already in build/
define stamp_inputs
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) | sed 's|  $(CURDIR)/|  |' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:

$(FLOW_DIR)/stamps/synth: flow/config.mk $(PTU_RTL) FORCE
	$(stamp_inputs)
$(FLOW_DIR)/stamps/floorplan: flow/floorplan.tcl flow/units.tcl FORCE
	$(stamp_inputs)
$(FLOW_DIR)/stamps/grid: flow/grid.tcl FORCE
	$(stamp_inputs)
$(FLOW_DIR)/stamps/scan: flow/scan.tcl flow/views.tcl FORCE
	$(stamp_inputs)
$(FLOW_DIR)/stamps/place: flow/place.tcl flow/units.tcl flow/views.tcl $(wildcard constraints/*.sdc) FORCE
	$(stamp_inputs)
$(FLOW_DIR)/stamps/groute: flow/route_global.tcl flow/views.tcl $(wildcard constraints/*.sdc) FORCE
	$(stamp_inputs)

$(SRAM_VIEW): $(SRAM_KIT_LIB)
	mkdir -p $(dir $@)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

synth: $(FLOW_DIR)/1_synth.odb
$(FLOW_DIR)/1_synth.odb: $(SRAM_VIEW) $(FLOW_DIR)/stamps/synth
	mkdir -p $(FLOW_DIR)
	$(ORFS) synth > $(FLOW_DIR)/1_synth.log 2>&1 || { tail -40 $(FLOW_DIR)/1_synth.log; exit 1; }
	cp $(ORFS_RESULTS)/1_synth.odb $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_DIR)/
	cp build/flow/orfs/reports/sky130hd/ptu/$(VARIANT)/synth_stat.txt $(FLOW_DIR)/1_synth_stat.txt

floorplan: $(FLOW_DIR)/2_floorplan.odb
$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/1_synth.odb $(FLOW_DIR)/stamps/floorplan
	$(OPENROAD_STAGE) 4 flow/floorplan.tcl > $(FLOW_DIR)/2_floorplan.log 2>&1 || { tail -40 $(FLOW_DIR)/2_floorplan.log; exit 1; }

grid: $(FLOW_DIR)/3_grid.odb
$(FLOW_DIR)/3_grid.odb: $(FLOW_DIR)/2_floorplan.odb $(FLOW_DIR)/stamps/grid
	$(OPENROAD_STAGE) 4 flow/grid.tcl > $(FLOW_DIR)/3_grid.log 2>&1 || { tail -40 $(FLOW_DIR)/3_grid.log; exit 1; }

scan: $(FLOW_DIR)/4_scan.odb
$(FLOW_DIR)/4_scan.odb: $(FLOW_DIR)/3_grid.odb $(FLOW_DIR)/stamps/scan
	$(OPENROAD_STAGE) 4 flow/scan.tcl > $(FLOW_DIR)/4_scan.log 2>&1 || { tail -40 $(FLOW_DIR)/4_scan.log; exit 1; }

place: $(FLOW_DIR)/5_place.odb
$(FLOW_DIR)/5_place.odb: $(FLOW_DIR)/4_scan.odb $(FLOW_DIR)/stamps/place
	$(OPENROAD_STAGE) 8 flow/place.tcl > $(FLOW_DIR)/5_place.log 2>&1 || { tail -40 $(FLOW_DIR)/5_place.log; exit 1; }

# global-route trial on the placed design, outside CI
groute: $(FLOW_DIR)/6_groute.odb
$(FLOW_DIR)/6_groute.odb: $(FLOW_DIR)/5_place.odb $(FLOW_DIR)/stamps/groute
	$(OPENROAD_STAGE) 8 flow/route_global.tcl > $(FLOW_DIR)/6_groute.log 2>&1 || { tail -40 $(FLOW_DIR)/6_groute.log; exit 1; }

# checks on the placed design
check-place: $(FLOW_DIR)/5_place.odb flow/check_place.tcl
	$(OPENROAD_STAGE) 4 flow/check_place.tcl > $(FLOW_DIR)/check_place.log 2>&1 || { grep -A20 "^FAIL" $(FLOW_DIR)/check_place.log; tail -5 $(FLOW_DIR)/check_place.log; exit 1; }
	grep "^check" $(FLOW_DIR)/check_place.log

check-floorplan: $(FLOW_DIR)/5_place.odb flow/check_floorplan.tcl
	$(OPENROAD_STAGE) 4 flow/check_floorplan.tcl > $(FLOW_DIR)/check_floorplan.log 2>&1 || { grep -A20 "^FAIL" $(FLOW_DIR)/check_floorplan.log; tail -5 $(FLOW_DIR)/check_floorplan.log; exit 1; }
	grep "^utilization\|^channels\|^region\|^scan\|^check" $(FLOW_DIR)/check_floorplan.log

early: $(FLOW_DIR)/5_place.odb
	signoff run signoff/ptu.toml --early $(FLOW_DIR)/5_place.odb --out build/flow/early

ci-flow: place check-place early check-floorplan

# each bad input names its check and the message that it must fail with
CHECK_CASES := $(wildcard tests/cases/flow/*.sdc tests/cases/flow/*.tcl)
check-cases: $(FLOW_DIR)/5_place.odb
	@mkdir -p $(FLOW_DIR)/cases
	@for case in $(CHECK_CASES); do \
	    name=$$(basename $$case); \
	    expect=$$(sed -n 's/^# expect: //p' $$case | head -1); \
	    script=flow/check_$$(sed -n 's/^# check: //p' $$case | head -1).tcl; \
	    variables="PTU_CHECK_CASE=$$case"; \
	    case $$name in *.sdc) variables="PTU_CHECK_SDC=$$case" ;; esac; \
	    log=$(FLOW_DIR)/cases/$$name.log; \
	    if env $$variables $(OPENROAD_STAGE) 4 $$script > $$log 2>&1; then \
	        echo "$$name: check passed a bad input"; exit 1; \
	    elif [ -z "$$expect" ] || ! grep -q -- "$$expect" $$log; then \
	        echo "$$name: check failed without '$$expect'"; tail -3 $$log; exit 1; \
	    else \
	        echo "$$name: fails as expected ($$expect)"; \
	    fi; \
	done
