LANES ?= 1
VARIANT ?= lanes$(LANES)
PTU_RTL ?= $(abspath $(sort $(wildcard rtl/*.sv)))

# revision B is drawn in a folder of its own from revision A's netlist
REVISION ?= A
ifeq ($(filter A B,$(REVISION)),)
$(error REVISION must be A or B, not '$(REVISION)')
endif
SYNTH_DIR := build/flow/$(VARIANT)
REVISION_DIR_A := $(SYNTH_DIR)
REVISION_DIR_B := $(SYNTH_DIR)_revb
FLOW_DIR := $(REVISION_DIR_$(REVISION))
ORFS_RESULTS := build/flow/orfs/results/sky130hd/ptu/$(VARIANT)
SRAM_VIEW := build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
SRAM_KIT_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
SRAM_LEF := build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef
SRAM_KIT_LEF := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	LANES=$(LANES) FLOW_VARIANT=$(VARIANT) NUM_CORES=8 PTU_RTL="$(PTU_RTL)"
# The 42% outline of the RTL freeze does not route (specification, Outline),
# so the flow draws the closure outline at 24% by the same rule.
# UTILIZATION=0.42 draws the freeze outline.
UTILIZATION ?= 0.24

# A stage repeats its result exactly only at the same thread count, so each
# stage has its own, fixed.
PLACE_THREADS := 4
CTS_THREADS := 4
ROUTE_THREADS := 8
DETAIL_THREADS := 12
ECO_THREADS := 8
STAGE_ENV := PTU_FLOW_DIR=$(FLOW_DIR) PTU_REVISION=$(REVISION) PTU_SRAM_LIB=$(SRAM_VIEW) PTU_UTILIZATION=$(UTILIZATION) PTU_LANES=$(LANES) QT_QPA_PLATFORM=offscreen
OPENROAD_STAGE = $(STAGE_ENV) openroad -no_init -exit -threads

# Revision B keeps revision A's scan-inserted netlist: its scan stage takes
# that netlist into its own floorplan and grid in place of scan insertion, and
# its stitch stage keeps revision A's chains. Revision A is brought up to date
# first.
ifeq ($(REVISION),B)
SCAN_SCRIPT := flow/frozen_netlist.tcl
STITCH_SCRIPT := flow/frozen_chains.tcl
SIGNOFF_CONFIG := signoff/ptu_revb.toml
SIGNOFF_VARS := -D flow=$(notdir $(REVISION_DIR_B)) -D revision_a=$(notdir $(REVISION_DIR_A))
REVISION_SUFFIX := _revb
FROZEN_NETLIST := $(REVISION_DIR_A)/6_scan.v
STAGE_ENV += PTU_FROZEN_DIR=$(REVISION_DIR_A) PTU_SRAM_LEF=$(SRAM_LEF)
# the detailed route's pass limit of revision B (flow/route_revb.env), an
# input of its route stage; the ECO stage's route keeps its own limit
ROUTE_SETTINGS := flow/route_revb.env
ROUTE_ENV := $(shell grep -v '^\#' $(ROUTE_SETTINGS))
ifeq ($(filter PTU_ROUTE_PASSES=%,$(ROUTE_ENV)),)
$(error $(ROUTE_SETTINGS) sets no PTU_ROUTE_PASSES)
endif
# Revision B is proved against the netlist that revision A was signed off
# with: its hash is recorded in flow/revision_a_scan.sha256 and a different
# netlist stops revision B until the record is renewed with revision A's
# next sign-off.
$(FROZEN_NETLIST): FORCE
	@$(MAKE) --no-print-directory REVISION=A stitch
	@want=$$(grep -v '^#' flow/revision_a_scan.sha256); have=$$(sha256sum $@ | cut -d' ' -f1); \
	if [ "$$want" != "$$have" ]; then \
	    echo "$@ ($$have) is not the netlist recorded in flow/revision_a_scan.sha256 ($$want)"; exit 1; fi
else
SCAN_SCRIPT := flow/scan.tcl
STITCH_SCRIPT := flow/stitch.tcl
SIGNOFF_CONFIG := signoff/ptu.toml
SIGNOFF_VARS :=
REVISION_SUFFIX :=
FROZEN_NETLIST :=
ROUTE_SETTINGS :=
ROUTE_ENV :=
endif

.PHONY: synth floorplan grid scan place stitch cts groute route eco antenna finish gds views views-commit signoff drop-map ci-flow check-place check-floorplan check-cases early pin-defs pin-compare pin-compare-cases FORCE

# input stamps are rewritten only when the content of their inputs changes, so
# a fresh checkout with new file dates reuses the stages already in build/
define stamp_inputs
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) | sed 's|  $(CURDIR)/|  |' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:

# a stage that fails leaves no database that a later make would take as done
.DELETE_ON_ERROR:

$(SYNTH_DIR)/stamps/synth: flow/config.mk $(PTU_RTL) FORCE
	$(stamp_inputs)
$(FLOW_DIR)/stamps/floorplan: flow/floorplan.tcl flow/units.tcl FORCE
	$(stamp_inputs)
	@echo "utilization $(UTILIZATION)" > $@.utilization.new
	@if cmp -s $@.utilization.new $@.utilization; then rm $@.utilization.new; else mv $@.utilization.new $@.utilization; touch $@; fi
$(FLOW_DIR)/stamps/grid: flow/grid.tcl FORCE
	$(stamp_inputs)
$(FLOW_DIR)/stamps/scan: $(SCAN_SCRIPT) flow/views.tcl FORCE
	$(stamp_inputs)
$(FLOW_DIR)/stamps/place: flow/place.tcl flow/units.tcl flow/views.tcl $(wildcard constraints/*.sdc) FORCE
	$(stamp_inputs)
$(FLOW_DIR)/stamps/stitch: $(STITCH_SCRIPT) flow/views.tcl $(wildcard constraints/*.sdc) FORCE
	$(stamp_inputs)
$(FLOW_DIR)/stamps/cts: flow/cts.tcl flow/views.tcl $(wildcard constraints/*.sdc) FORCE
	$(stamp_inputs)
$(FLOW_DIR)/stamps/groute: flow/route_global.tcl flow/views.tcl $(wildcard constraints/*.sdc) FORCE
	$(stamp_inputs)
$(FLOW_DIR)/stamps/route: flow/route_detail.tcl flow/views.tcl $(ROUTE_SETTINGS) FORCE
	$(stamp_inputs)
$(FLOW_DIR)/stamps/eco: flow/eco.tcl flow/eco_guides.tcl flow/eco_route.tcl flow/eco_route_rounds.tcl flow/eco_clock.tcl flow/port_registers.tcl flow/views.tcl $(wildcard constraints/*.sdc) FORCE
	$(stamp_inputs)
$(FLOW_DIR)/stamps/antenna: flow/antenna.tcl flow/eco_guides.tcl flow/eco_route.tcl flow/eco_route_rounds.tcl flow/views.tcl $(wildcard constraints/*.sdc) FORCE
	$(stamp_inputs)
$(FLOW_DIR)/stamps/finish: flow/finish.tcl flow/views.tcl $(wildcard constraints/*.sdc) FORCE
	$(stamp_inputs)

$(SRAM_VIEW): $(SRAM_KIT_LIB)
	mkdir -p $(dir $@)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

# the kit's LEF gives the macro's inputs no gate area, so the router's antenna
# check would pass long nets into them
$(SRAM_LEF): $(SRAM_KIT_LEF)
	mkdir -p $(dir $@)
	sed 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' $< > $@

synth: $(FLOW_DIR)/1_synth.odb
$(SYNTH_DIR)/1_synth.odb: $(SRAM_VIEW) $(SRAM_LEF) $(SYNTH_DIR)/stamps/synth
	mkdir -p $(SYNTH_DIR)
	$(ORFS) synth > $(SYNTH_DIR)/1_synth.log 2>&1 || { tail -40 $(SYNTH_DIR)/1_synth.log; exit 1; }
	cp $(ORFS_RESULTS)/1_synth.odb $(ORFS_RESULTS)/1_2_yosys.v $(SYNTH_DIR)/
	cp build/flow/orfs/reports/sky130hd/ptu/$(VARIANT)/synth_stat.txt $(SYNTH_DIR)/1_synth_stat.txt

ifneq ($(FLOW_DIR),$(SYNTH_DIR))
$(FLOW_DIR)/1_synth.odb: $(SYNTH_DIR)/1_synth.odb
	mkdir -p $(FLOW_DIR)
	cp $(SYNTH_DIR)/1_synth.odb $(SYNTH_DIR)/1_2_yosys.v $(FLOW_DIR)/
endif

floorplan: $(FLOW_DIR)/2_floorplan.odb
$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/1_synth.odb $(FLOW_DIR)/stamps/floorplan
	$(OPENROAD_STAGE) 4 flow/floorplan.tcl > $(FLOW_DIR)/2_floorplan.log 2>&1 || { tail -40 $(FLOW_DIR)/2_floorplan.log; exit 1; }

grid: $(FLOW_DIR)/3_grid.odb
$(FLOW_DIR)/3_grid.odb: $(FLOW_DIR)/2_floorplan.odb $(FLOW_DIR)/stamps/grid
	$(OPENROAD_STAGE) 4 flow/grid.tcl > $(FLOW_DIR)/3_grid.log 2>&1 || { tail -40 $(FLOW_DIR)/3_grid.log; exit 1; }

scan: $(FLOW_DIR)/4_scan.odb
$(FLOW_DIR)/4_scan.odb: $(FLOW_DIR)/3_grid.odb $(FLOW_DIR)/stamps/scan $(FROZEN_NETLIST)
	$(OPENROAD_STAGE) 4 $(SCAN_SCRIPT) > $(FLOW_DIR)/4_scan.log 2>&1 || { tail -40 $(FLOW_DIR)/4_scan.log; exit 1; }

place: $(FLOW_DIR)/5_place.odb
$(FLOW_DIR)/5_place.odb: $(FLOW_DIR)/4_scan.odb $(FLOW_DIR)/stamps/place
	$(OPENROAD_STAGE) $(PLACE_THREADS) flow/place.tcl > $(FLOW_DIR)/5_place.log 2>&1 || { tail -40 $(FLOW_DIR)/5_place.log; exit 1; }

# scan chains stitched by location, or in revision B kept from revision A;
# 6_scan.v is the scan-inserted netlist
stitch: $(FLOW_DIR)/6_stitch.odb
$(FLOW_DIR)/6_stitch.odb: $(FLOW_DIR)/5_place.odb $(FLOW_DIR)/stamps/stitch $(FROZEN_NETLIST)
	$(OPENROAD_STAGE) 4 $(STITCH_SCRIPT) > $(FLOW_DIR)/6_stitch.log 2>&1 || { tail -40 $(FLOW_DIR)/6_stitch.log; exit 1; }

# clock tree, routing and the final database, outside CI
cts: $(FLOW_DIR)/7_cts.odb
$(FLOW_DIR)/7_cts.odb: $(FLOW_DIR)/6_stitch.odb $(FLOW_DIR)/stamps/cts
	$(OPENROAD_STAGE) $(CTS_THREADS) flow/cts.tcl > $(FLOW_DIR)/7_cts.log 2>&1 || { tail -40 $(FLOW_DIR)/7_cts.log; exit 1; }

groute: $(FLOW_DIR)/8_groute.odb
$(FLOW_DIR)/8_groute.odb: $(FLOW_DIR)/7_cts.odb $(FLOW_DIR)/stamps/groute
	$(OPENROAD_STAGE) $(ROUTE_THREADS) flow/route_global.tcl > $(FLOW_DIR)/8_groute.log 2>&1 || { tail -40 $(FLOW_DIR)/8_groute.log; exit 1; }

route: $(FLOW_DIR)/9_route.odb
$(FLOW_DIR)/9_route.odb: $(FLOW_DIR)/8_groute.odb $(FLOW_DIR)/stamps/route
	$(ROUTE_ENV) $(OPENROAD_STAGE) $(DETAIL_THREADS) flow/route_detail.tcl > $(FLOW_DIR)/9_route.log 2>&1 || { tail -40 $(FLOW_DIR)/9_route.log; exit 1; }

# timing ECO on extracted parasitics of the routed wires
eco: $(FLOW_DIR)/9_eco.odb
$(FLOW_DIR)/9_eco.odb: $(FLOW_DIR)/9_route.odb $(FLOW_DIR)/stamps/eco
	$(OPENROAD_STAGE) $(ECO_THREADS) flow/eco.tcl > $(FLOW_DIR)/9_eco.log 2>&1 || { tail -40 $(FLOW_DIR)/9_eco.log; exit 1; }

# Antenna ECO on the ECO's routed database: diodes for the nets still over
# their ratio, every other cell locked, and the diodes' nets routed again by
# the ECO's route session (flow/eco_route.tcl, run from flow/antenna.tcl
# with the ECO's retry, flow/eco_route_rounds.tcl) in a folder of its own, in
# rounds until no net is over its ratio (three at most; what is left then
# stands in the sign-off's antenna check). The
# repair on global routes leaves nets that the detailed router's layer
# choice puts over (runs/routability.rst).
ANTENNA_DIR := $(FLOW_DIR)/antenna
ANTENNA_THREADS := 6
# rounds of diodes and route, until no net is over its ratio
ANTENNA_ROUNDS := 1 2 3
antenna: $(FLOW_DIR)/9_antenna.odb
$(FLOW_DIR)/9_antenna.odb: $(FLOW_DIR)/9_eco.odb $(FLOW_DIR)/stamps/antenna
	rm -rf $(ANTENNA_DIR); mkdir -p $(ANTENNA_DIR)
	cp $(FLOW_DIR)/9_eco.odb $(ANTENNA_DIR)/9_eco.odb
	: > $(ANTENNA_DIR)/9_eco_takeup.txt
	@for round in $(ANTENNA_ROUNDS); do \
	    echo "antenna round $$round"; \
	    $(subst PTU_FLOW_DIR=$(FLOW_DIR),PTU_FLOW_DIR=$(ANTENNA_DIR),$(OPENROAD_STAGE)) $(ANTENNA_THREADS) flow/antenna.tcl > $(ANTENNA_DIR)/ant_$$round.log 2>&1 || { tail -40 $(ANTENNA_DIR)/ant_$$round.log; exit 1; }; \
	    mv $(ANTENNA_DIR)/route.log $(ANTENNA_DIR)/route_$$round.log; \
	    for failed in $(ANTENNA_DIR)/route_failed_*.log; do [ ! -e "$$failed" ] || mv "$$failed" "$(ANTENNA_DIR)/route_$${round}_$${failed##*/route_}"; done; \
	    left=$$(sed -n 's/^eco route: \([0-9]*\) nets over their antenna ratio$$/\1/p' $(ANTENNA_DIR)/route_$$round.log); \
	    [ -n "$$left" ] || { echo "antenna: route_$$round.log gives no antenna count"; exit 1; }; \
	    echo "antenna round $$round: $$left nets over their ratio"; \
	    [ "$$left" -gt 0 ] || break; \
	done
	cp $(ANTENNA_DIR)/9_eco.odb $@

finish: $(FLOW_DIR)/9_final.odb
$(FLOW_DIR)/9_final.odb: $(FLOW_DIR)/9_antenna.odb $(FLOW_DIR)/stamps/finish
	$(OPENROAD_STAGE) 4 flow/finish.tcl > $(FLOW_DIR)/9_finish.log 2>&1 || { tail -40 $(FLOW_DIR)/9_finish.log; exit 1; }

# GDS streamed by KLayout from the final DEF and the cells' and macros' GDS
KLAYOUT_TECH := $(FLOW_DIR)/klayout.lyt
$(KLAYOUT_TECH): $(FLOW_DIR)/9_final.odb $(SRAM_LEF)
	cp $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_DIR)/klayout_tech.lef
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt --output $@ \
	    --lef-files $(FLOW_DIR)/klayout_tech.lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(abspath $(SRAM_LEF)) \
	    --reference-dir $(abspath $(FLOW_DIR)) \
	    --map-files $(wildcard $(FLOW_HOME)/platforms/sky130hd/*map)

gds: $(FLOW_DIR)/9_final.gds
$(FLOW_DIR)/9_final.gds: $(FLOW_DIR)/9_final.odb $(KLAYOUT_TECH)
	cd $(FLOW_DIR) && QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=ptu -rd in_def=9_final.def \
	    -rd in_files="$(FLOW_HOME)/platforms/sky130hd/gds/sky130_fd_sc_hd.gds $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds" \
	    -rd seal_file="" -rd out_file=9_final.gds -rd tech_file=klayout.lyt \
	    -rd layer_map=$(wildcard $(FLOW_HOME)/platforms/sky130hd/*map) \
	    -r $(FLOW_HOME)/util/def2stream.py > 9_gds.log 2>&1 || { tail -20 9_gds.log; exit 1; }

# timing views, one corner a session
TIMING_VIEWS := $(foreach corner,slow typical fast,$(FLOW_DIR)/9_final_$(corner).lib)
$(FLOW_DIR)/9_final_%.lib: $(FLOW_DIR)/9_final.odb flow/timing_view.tcl
	PTU_CORNER=$* $(OPENROAD_STAGE) 4 flow/timing_view.tcl > $(FLOW_DIR)/9_view_$*.log 2>&1 || { tail -20 $(FLOW_DIR)/9_view_$*.log; exit 1; }

# constraints of each mode, written flat, one mode a session
MODE_VIEWS := $(foreach mode,func shift capture,$(FLOW_DIR)/9_final_$(mode).sdc)
$(FLOW_DIR)/9_final_%.sdc: $(FLOW_DIR)/9_final.odb flow/mode_sdc.tcl $(wildcard constraints/*.sdc)
	PTU_MODE=$* $(OPENROAD_STAGE) 4 flow/mode_sdc.tcl > $(FLOW_DIR)/9_view_$*_sdc.log 2>&1 || { tail -20 $(FLOW_DIR)/9_view_$*_sdc.log; exit 1; }

# hand-off views: GDS, LEF abstract, Liberty at each corner, netlist, SPEF, SDC
# of each mode and the pin order
views: $(FLOW_DIR)/9_final.gds $(TIMING_VIEWS) $(MODE_VIEWS)

# the views that the repository holds: abstract, Liberty and pin order, each
# compared with its rebuilt copy by the sign-off ([[rebuilt]]), which pairs
# files by name
HANDOFF_LIBS := $(foreach corner,slow typical fast,$(FLOW_DIR)/handoff/ptu_$(corner).lib)
$(FLOW_DIR)/handoff/ptu_%.lib: $(FLOW_DIR)/9_final_%.lib
	mkdir -p $(dir $@)
	cp $< $@
views: $(HANDOFF_LIBS)

VIEWS_DIR := views/$(if $(filter B,$(REVISION)),revision_b,revision_a)
views-commit: views
	mkdir -p $(VIEWS_DIR)
	cp $(FLOW_DIR)/9_final.lef $(VIEWS_DIR)/ptu.lef
	cp $(FLOW_DIR)/9_final_pins.txt $(VIEWS_DIR)/ptu_pins.txt
	cp $(HANDOFF_LIBS) $(VIEWS_DIR)/

# checks on the placed design
check-place: $(FLOW_DIR)/5_place.odb flow/check_place.tcl
	$(OPENROAD_STAGE) 4 flow/check_place.tcl > $(FLOW_DIR)/check_place.log 2>&1 || { grep -A20 "^FAIL" $(FLOW_DIR)/check_place.log; tail -5 $(FLOW_DIR)/check_place.log; exit 1; }
	grep "^check" $(FLOW_DIR)/check_place.log

check-floorplan: $(FLOW_DIR)/5_place.odb flow/check_floorplan.tcl
	$(OPENROAD_STAGE) 4 flow/check_floorplan.tcl > $(FLOW_DIR)/check_floorplan.log 2>&1 || { grep -A20 "^FAIL" $(FLOW_DIR)/check_floorplan.log; tail -5 $(FLOW_DIR)/check_floorplan.log; exit 1; }
	grep "^utilization\|^channels\|^region\|^scan\|^check" $(FLOW_DIR)/check_floorplan.log

early: $(FLOW_DIR)/5_place.odb
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_VARS) --early $(FLOW_DIR)/5_place.odb --out build/flow/early$(REVISION_SUFFIX)

ci-flow: place check-place early check-floorplan check-feeds check-feeds-case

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

# The sign-off configuration's supply feed points against those that the
# grid stage wrote for the outline it drew; and its bad input, the
# configuration with its first VDD feed point moved 1 um west.
check-feeds: $(FLOW_DIR)/3_grid.odb
	python3 flow/check_feeds.py $(SIGNOFF_CONFIG) $(FLOW_DIR)/power_sources.toml
check-feeds-case: $(FLOW_DIR)/3_grid.odb
	@mkdir -p $(FLOW_DIR)/cases
	@sed '0,/\["met5", 1.000, /s//["met5", 0.000, /' $(SIGNOFF_CONFIG) > $(FLOW_DIR)/cases/feeds_moved.toml
	@if cmp -s $(SIGNOFF_CONFIG) $(FLOW_DIR)/cases/feeds_moved.toml; then \
	    echo "feeds_moved.toml: no feed point moved"; exit 1; fi
	@if python3 flow/check_feeds.py $(FLOW_DIR)/cases/feeds_moved.toml $(FLOW_DIR)/power_sources.toml \
	        > $(FLOW_DIR)/cases/feeds_moved.log 2>&1; then \
	    echo "feeds_moved.toml: check passed a bad input"; exit 1; \
	elif ! grep -q "1 not on the grid" $(FLOW_DIR)/cases/feeds_moved.log; then \
	    echo "feeds_moved.toml: check failed without '1 not on the grid'"; cat $(FLOW_DIR)/cases/feeds_moved.log; exit 1; \
	else \
	    echo "feeds_moved.toml: fails as expected (1 not on the grid)"; fi

# pin comparison of the two revisions. The grid stage adds the supply pins,
# and no later stage moves a pin, so both are compared at the grid.
PIN_DIR := build/flow/$(VARIANT)_pins
PIN_CASES := $(wildcard tests/cases/flow/pins/*.tcl)
write_pins = rm -f $(2); openroad -no_init -exit -threads 4 \
	<(echo "read_db $(1); set block [ord::get_db_block]; $(if $(3),source $(3);) write_def $(2)") \
	> $(basename $(2)).log 2>&1 || { tail -5 $(basename $(2)).log; exit 1; }

pin-defs:
	@$(MAKE) --no-print-directory REVISION=A grid
	@$(MAKE) --no-print-directory REVISION=B grid
	@mkdir -p $(PIN_DIR)
	@$(call write_pins,$(REVISION_DIR_A)/3_grid.odb,$(PIN_DIR)/revision_a.def)
	@$(call write_pins,$(REVISION_DIR_B)/3_grid.odb,$(PIN_DIR)/revision_b.def)

pin-compare: pin-defs
	@python3 flow/compare_pins.py $(PIN_DIR)/revision_a.def $(PIN_DIR)/revision_b.def > $(PIN_DIR)/compare.log; \
	status=$$?; cat $(PIN_DIR)/compare.log; exit $$status

# each bad input edits revision B and must fail with its expected message
pin-compare-cases: pin-defs flow/compare_pins.py $(PIN_CASES)
	@mkdir -p $(PIN_DIR)/cases
	@for case in $(PIN_CASES); do \
	    name=$$(basename $$case .tcl); \
	    expect=$$(sed -n 's/^# expect: //p' $$case | head -1); \
	    def=$(PIN_DIR)/cases/$$name.def; \
	    $(call write_pins,$(REVISION_DIR_B)/3_grid.odb,$$def,$$case); \
	    log=$(PIN_DIR)/cases/$$name.compare.log; \
	    if python3 flow/compare_pins.py $(PIN_DIR)/revision_a.def $$def > $$log 2>&1; then \
	        echo "$$name: comparison passed a bad input"; exit 1; \
	    elif [ -z "$$expect" ] || ! grep -qF -- "$$expect" $$log; then \
	        echo "$$name: comparison failed without '$$expect'"; tail -3 $$log; exit 1; \
	    else \
	        grep -m1 -F -- "$$expect" $$log; \
	        echo "$$name: fails as expected"; \
	    fi; \
	done; \
	[ -n "$(PIN_CASES)" ] || { echo "no pin comparison cases"; exit 1; }

# the whole sign-off: every stage from synthesis, the hand-off views, the
# command in every mode and corner, and the project's own scripts. Each part
# runs to its verdict, and the target fails if any of them failed.
SIGNOFF_OUT := build/signoff/full$(REVISION_SUFFIX)
SIGNOFF_FLAGS ?=
OWN_CHECKS := check-floorplan check-feeds check-scan scan-shift check-clock fourstate
# revision B's sign-off also compares its pins with revision A's
ifeq ($(REVISION),B)
OWN_CHECKS += pin-compare
endif
signoff: views
	@mkdir -p $(SIGNOFF_OUT)
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_VARS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/command > $(SIGNOFF_OUT)/command.log 2>&1 || status=1; \
	tail -3 $(SIGNOFF_OUT)/command.log; \
	for check in $(OWN_CHECKS); do \
	    if $(MAKE) --no-print-directory $$check > $(SIGNOFF_OUT)/$$check.log 2>&1; then \
	        echo "$$check: pass"; \
	    else \
	        echo "$$check: FAIL (see $(SIGNOFF_OUT)/$$check.log)"; status=1; \
	    fi; \
	done; \
	exit $$status

# static IR-drop map from the voltage files of the sign-off run
IR_DIR := $(SIGNOFF_OUT)/command/ir
drop-map:
	python3 flow/drop_map.py --vdd $(IR_DIR)/VDD.voltage.csv --vss $(IR_DIR)/VSS.voltage.csv \
	    --out $(SIGNOFF_OUT)/drop_map.png
