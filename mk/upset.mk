# Upset runs outside CI: a bit walk of one word of each table kind, and the double-error check.

UPSET_BUILD := build/upset
UPSET_BASE  := pulses_in_flight

.PHONY: upset-walk upset-bad

# BIT WALKS
# Each run plays the base case and inverts every bit of one word in turn, one every UPSET_STEP
# ticks from tick UPSET_FROM. These words are read by their unit at least once a step. REPLICA,
# WEIGHT, PRI and SLOT words are read only once a pulse, so their walks need a base case of 35 to 39
# pulses in traffic and are not listed.
UPSET_FROM  := 15000
UPSET_STEP  := 1400
UPSET_WALKS := NCO:0:0:0 HB:1:0:4 FRAC:2:0:96 TONE_NCO:3:0:0

upset_word = $(word $(2),$(subst :, ,$(1)))

upset-walk: $(foreach w,$(UPSET_WALKS),$(UPSET_BUILD)/walk-$(call upset_word,$(w),1)/sim.log)

$(UPSET_BUILD)/walk-%/sim.log: $(TOP_CASE_DIR)/$(UPSET_BASE)/expected_link.txt $(TOP_BUILD)/obj/tb_top
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(TOP_CASE_DIR)/$(UPSET_BASE)/*.txt $(TOP_CASE_DIR)/$(UPSET_BASE)/*.hex $(@D)/
	ln -sfn $(CURDIR)/rtl $(@D)/rtl
	w="$(filter $*:%,$(UPSET_WALKS))"; test -n "$$w" || { echo "upset-walk: no word given for $*" >&2; exit 1; }; \
	set -- $$(echo $$w | tr : ' '); \
	cd $(@D) && { timeout 3600 $(CURDIR)/$(TOP_BUILD)/obj/tb_top +walk_table=$$1 +walk_chan=$$2 +walk_bank=$$3 \
	  +walk_addr=$$4 +walk_from=$(UPSET_FROM) +walk_step=$(UPSET_STEP) > sim.run 2>&1; status=$$?; }; \
	  grep "upsets:" sim.run; tail -1 sim.run; test $$status -eq 0 && grep -q "^[0-9]* passed, 0 failed" sim.run
	mv $(@D)/sim.run $@

# DOUBLE ERRORS
# The CI upset case again with a second bit inverted in every table word, which the codes detect
# but do not correct. The run must fail. In the first run it stopped at link word 333, after a
# double error in the slot word dropped a transmit, before the end-of-run counter checks.
upset-bad: $(TOP_CASE_DIR)/upset_tables/expected_link.txt $(TOP_BUILD)/obj/tb_top
	rm -rf $(UPSET_BUILD)/bad
	mkdir -p $(UPSET_BUILD)/bad
	cp $(TOP_CASE_DIR)/upset_tables/*.txt $(TOP_CASE_DIR)/upset_tables/*.hex $(UPSET_BUILD)/bad/
	ln -sfn $(CURDIR)/rtl $(UPSET_BUILD)/bad/rtl
	cd $(UPSET_BUILD)/bad && { timeout 3600 $(CURDIR)/$(TOP_BUILD)/obj/tb_top +upset_double > sim.log 2>&1; status=$$?; }; \
	  grep -m3 "FAIL" sim.log; test $$status -ne 0 && grep -q "upset .* bit" sim.log && grep -q "FAIL" sim.log \
	  || { echo "upset-bad: the run with double errors did not fail" >&2; exit 1; }
	@echo "upset-bad: the double errors were caught"
