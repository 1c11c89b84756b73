# make model: the Murphi models of the hazard check and the bank-port pipeline (not run in CI)

MURPHI_BUILD := build/murphi
MURPHI_THREADS := 4
MURPHI_LIMIT := 300
MURPHI_CFLAGS := -std=gnu11 -O2 -mcx16

# the pipeline model is written for LANES = 2 (FRAME 8) and also checked at 3 lanes and 1 lane
MURPHI_RUNS := ptu_messages ptu_messages_without_reset \
  ptu_bank_pipeline ptu_bank_pipeline_without_reset ptu_bank_pipeline_frame6 ptu_bank_pipeline_frame16

.PHONY: model murphi-always
model: $(MURPHI_RUNS:%=$(MURPHI_BUILD)/%.log)

.PRECIOUS: $(MURPHI_BUILD)/ptu_bank_pipeline_frame%.m $(MURPHI_BUILD)/%_without_reset.m
.PRECIOUS: $(MURPHI_BUILD)/%.c $(MURPHI_BUILD)/%.verifier

$(MURPHI_BUILD)/ptu_bank_pipeline_frame%.m: murphi/ptu_bank_pipeline.m
	mkdir -p $(@D)
	sed 's/^  FRAME: 8;$$/  FRAME: $*;/' $< > $@
	grep -q '^  FRAME: $*;$$' $@

$(MURPHI_BUILD)/%_without_reset.m: murphi/%.m
	mkdir -p $(@D)
	sed 's/^  CORE_RESET: true;$$/  CORE_RESET: false;/' $< > $@
	grep -q '^  CORE_RESET: false;$$' $@

$(MURPHI_BUILD)/%.c: murphi/%.m
	mkdir -p $(@D)
	command -v rumur > /dev/null || { echo "rumur is missing (apt-get install rumur)"; exit 1; }
	rumur --threads $(MURPHI_THREADS) --output $@ $<

$(MURPHI_BUILD)/%.c: $(MURPHI_BUILD)/%.m
	command -v rumur > /dev/null || { echo "rumur is missing (apt-get install rumur)"; exit 1; }
	rumur --threads $(MURPHI_THREADS) --output $@ $<

$(MURPHI_BUILD)/%.verifier: $(MURPHI_BUILD)/%.c
	cc $(MURPHI_CFLAGS) -o $@ $< -lpthread

# a run that finds an error, or that is still running after MURPHI_LIMIT seconds, fails
$(MURPHI_BUILD)/%.log: $(MURPHI_BUILD)/%.verifier murphi-always
	timeout $(MURPHI_LIMIT) $< > $@ 2>&1 || { tail -n 60 $@; echo "$*: error found or not finished in $(MURPHI_LIMIT) s"; exit 1; }
	@grep -q 'No error found' $@
	@echo "$*: $$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $@)"

# one verifier at a time, each with its own threads
$(MURPHI_BUILD)/ptu_messages_without_reset.log: | $(MURPHI_BUILD)/ptu_messages.log
$(MURPHI_BUILD)/ptu_bank_pipeline.log: | $(MURPHI_BUILD)/ptu_messages_without_reset.log
$(MURPHI_BUILD)/ptu_bank_pipeline_without_reset.log: | $(MURPHI_BUILD)/ptu_bank_pipeline.log
$(MURPHI_BUILD)/ptu_bank_pipeline_frame6.log: | $(MURPHI_BUILD)/ptu_bank_pipeline_without_reset.log
$(MURPHI_BUILD)/ptu_bank_pipeline_frame16.log: | $(MURPHI_BUILD)/ptu_bank_pipeline_frame6.log
