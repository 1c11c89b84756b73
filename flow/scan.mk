.PHONY: check-scan scan-shift check-scan-stitch scan-shift-stitch scan-shift-case scan-shift-gate-case

# Chain check and shift simulation of the final layout, which is what is
# delivered: every stage after the stitch edits the shift paths (tree, hold
# repair, route, ECO, antenna). The stitch-stage forms serve the flow and
# the bad inputs.
check-scan: $(FLOW_DIR)/9_final.odb flow/check_scan.tcl
	PTU_CHECK_DB=$(FLOW_DIR)/9_final.odb $(OPENROAD_STAGE) 4 flow/check_scan.tcl > $(FLOW_DIR)/check_scan_final.log 2>&1 || { grep -A20 "^FAIL" $(FLOW_DIR)/check_scan_final.log; tail -5 $(FLOW_DIR)/check_scan_final.log; exit 1; }
	grep "^chain\|^check" $(FLOW_DIR)/check_scan_final.log

check-scan-stitch: $(FLOW_DIR)/6_stitch.odb flow/check_scan.tcl
	$(OPENROAD_STAGE) 4 flow/check_scan.tcl > $(FLOW_DIR)/check_scan.log 2>&1 || { grep -A20 "^FAIL" $(FLOW_DIR)/check_scan.log; tail -5 $(FLOW_DIR)/check_scan.log; exit 1; }
	grep "^chain\|^check" $(FLOW_DIR)/check_scan.log

check-cases: $(FLOW_DIR)/6_stitch.odb

# scan shift simulation, kit cells at unit delay (flops only, so the clock
# trees of the final netlist add no skew)
SHIFT_DIR = $(FLOW_DIR)/shift
KIT_VERILOG = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SHIFT_SOURCES = $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v \
	$(BENCH_MODELS)/sky130_sram_2kbyte_1rw1r_32x512_8.v
SHIFT_COMPILE = iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=\#1 -s ptu_scan_tb

# $(1) netlist, $(2) name of the run under $(SHIFT_DIR)
define shift_run
	mkdir -p $(SHIFT_DIR)
	$(SHIFT_COMPILE) -o $(SHIFT_DIR)/$(2).vvp $(SHIFT_SOURCES) $(1) tb/scan/ptu_scan_tb.sv \
	    > $(SHIFT_DIR)/$(2).build.log 2>&1 || { tail -20 $(SHIFT_DIR)/$(2).build.log; exit 1; }
	vvp -n $(SHIFT_DIR)/$(2).vvp +chains=$(FLOW_DIR)/6_scan_chains.txt > $(SHIFT_DIR)/$(2).log 2>&1 || true
endef

scan-shift: $(FLOW_DIR)/9_final.odb $(BENCH_MODELS)/.done tb/scan/ptu_scan_tb.sv
	$(call shift_run,$(FLOW_DIR)/9_final.v,final)
	grep "^chain [0-9]*:\|^macro [^ ]*:\|^SCAN" $(SHIFT_DIR)/final.log
	grep -q "^SCAN PASS" $(SHIFT_DIR)/final.log

scan-shift-stitch: $(FLOW_DIR)/6_stitch.odb $(BENCH_MODELS)/.done tb/scan/ptu_scan_tb.sv
	$(call shift_run,$(FLOW_DIR)/6_scan.v,shift)
	grep "^chain [0-9]*:\|^macro [^ ]*:\|^SCAN" $(SHIFT_DIR)/shift.log
	grep -q "^SCAN PASS" $(SHIFT_DIR)/shift.log

# bad input: two links of chain 2 exchanged, which the simulation must fail on
# that chain alone
SWAPPED_CHAIN = 2
scan-shift-case: $(FLOW_DIR)/6_stitch.odb $(BENCH_MODELS)/.done tb/scan/ptu_scan_tb.sv tb/scan/swap_links.py
	mkdir -p $(SHIFT_DIR)
	python3 tb/scan/swap_links.py $(FLOW_DIR)/6_scan.v $(FLOW_DIR)/6_scan_chains.txt $(SHIFT_DIR)/6_scan_swapped.v $(SWAPPED_CHAIN)
	$(call shift_run,$(SHIFT_DIR)/6_scan_swapped.v,swapped)
	grep "^chain [0-9]*:\|^SCAN" $(SHIFT_DIR)/swapped.log
	@if grep -q "^SCAN PASS" $(SHIFT_DIR)/swapped.log; then echo "scan-shift-case: the simulation passed a bad input"; exit 1; fi
	@failing=$$(grep -c "^chain [0-9]*: .*FAIL$$" $(SHIFT_DIR)/swapped.log); \
	if [ "$$failing" != 1 ] || ! grep -q "^chain $(SWAPPED_CHAIN): .*FAIL$$" $(SHIFT_DIR)/swapped.log; then \
	    echo "scan-shift-case: $$failing chains fail, chain $(SWAPPED_CHAIN) alone expected"; exit 1; fi
	@echo "scan-shift-case: fails as expected (chain $(SWAPPED_CHAIN))"

# bad input: the scan_en gate of one macro pin bypassed, so that the pin
# follows its select register. The simulation must fail on that pin alone.
UNGATED_MACRO = bank[3].u_bank_sram/u_macro
UNGATED_PIN = csb0
scan-shift-gate-case: $(FLOW_DIR)/6_stitch.odb $(BENCH_MODELS)/.done tb/scan/ptu_scan_tb.sv tb/scan/ungate_macro.py
	mkdir -p $(SHIFT_DIR)
	python3 tb/scan/ungate_macro.py $(FLOW_DIR)/6_scan.v $(SHIFT_DIR)/6_scan_ungated.v '$(UNGATED_MACRO)' $(UNGATED_PIN)
	$(call shift_run,$(SHIFT_DIR)/6_scan_ungated.v,ungated)
	grep "^chain [0-9]*:\|^macro [^ ]*:\|^SCAN" $(SHIFT_DIR)/ungated.log
	@if ! grep -qxF 'SCAN FAIL: 0 of 8 chains, macro pins not held high: $(UNGATED_MACRO) $(UNGATED_PIN)' $(SHIFT_DIR)/ungated.log; then \
	    echo "scan-shift-gate-case: $(UNGATED_MACRO) $(UNGATED_PIN) alone expected to fail"; exit 1; fi
	@echo "scan-shift-gate-case: fails as expected ($(UNGATED_MACRO) $(UNGATED_PIN))"
