# Upset runs outside CI: bit walks, the campaign and its count check, and the double-error check.

UPSET_BUILD := build/upset

# TARGET LIST
# Every triplicated register of the elaborated hierarchy, and the testbench dispatch that upsets
# and compares its copies. Both are made again whenever the RTL changes.
$(TOP_BUILD)/upset_dispatch.svh: $(TOP_RTL) scripts/upset_targets.py
	mkdir -p $(TOP_BUILD)
	$(TOP_PY) scripts/upset_targets.py $(TOP_RTL) --list $(TOP_BUILD)/upset_targets.txt --svh $@

$(TOP_BUILD)/upset_targets.txt: $(TOP_BUILD)/upset_dispatch.svh

.PHONY: upset-walk upset-bad upset-campaign upset-count-bad

# RUN IN A WALK FOLDER
define upset_run
cd $(@D) && start=$$(date +%s) && \
  { timeout 3600 $(CURDIR)/$(TOP_BUILD)/obj/tb_top $(1) > sim.run 2>&1; status=$$?; }; \
  echo "wall $$(( $$(date +%s) - start )) s" >> sim.run; \
  grep -E "upsets:|passed," sim.run; tail -1 sim.run; test $$status -eq 0 && grep -q "^[0-9]* passed, 0 failed" sim.run
mv $(@D)/sim.run $@
endef

# TABLE BIT WALKS
# name:table:channel:bank:address:case:first tick:step. Each bit of the word is inverted in turn,
# one a step, and the unit must read the word within that step. Words read once a pulse walk on
# upset_walk (fixed PRI of 3,200 ticks), each bit about 200 ticks before its read so that the
# scrubber rarely gets there first. Tone word 358 of channel 3 is read in the eleventh sample of
# every tone integration of that case. Slot words are read on every tick while their pointer rests
# on them, so those walks fit into one rest on slot 3 (transmit pointer from 22,580 to 23,600,
# channel 0 receive pointer from about 31,300 to 34,500).
UPSET_WALKS := NCO:NCO:0:0:0:pulses_in_flight:15000:1400 \
               HB:HB:1:0:4:pulses_in_flight:15000:1400 \
               FRAC:FRAC:2:0:96:pulses_in_flight:15000:1400 \
               TONE_NCO:TONE_NCO:3:0:358:upset_walk:24500:3200 \
               REPLICA:REPLICA:2:0:10:upset_walk:17000:3200 \
               WEIGHT:WEIGHT:3:0:5:upset_walk:28600:3200 \
               PRI:PRI:0:0:0:upset_walk:16000:3200 \
               SLOT_TX:SLOT:0:0:3:upset_walk:22650:22 \
               SLOT_RX:SLOT:1:0:3:upset_walk:31700:50

upset_field = $(word $(2),$(subst :, ,$(1)))
upset_walk  = $(filter $*:%,$(UPSET_WALKS))

upset-walk: $(foreach w,$(UPSET_WALKS),$(UPSET_BUILD)/walk-$(call upset_field,$(w),1)/sim.log) \
            $(UPSET_BUILD)/walk-LINE_TIME/sim.log $(UPSET_BUILD)/walk-LINE_REST/sim.log \
            $(UPSET_BUILD)/walk-REGS/sim.log

$(UPSET_BUILD)/walk-%/sim.log: $(TOP_CASE_DIR)/pulses_in_flight/expected_link.txt \
                               $(TOP_CASE_DIR)/upset_walk/expected_link.txt $(TOP_BUILD)/obj/tb_top
	@test -n "$(upset_walk)" || { echo "upset-walk: no word given for $*" >&2; exit 1; }
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(TOP_CASE_DIR)/$(call upset_field,$(upset_walk),6)/*.txt $(TOP_CASE_DIR)/$(call upset_field,$(upset_walk),6)/*.hex $(@D)/
	ln -sfn $(CURDIR)/rtl $(@D)/rtl
	$(call upset_run,+walk_table=$(call upset_field,$(upset_walk),2) +walk_chan=$(call upset_field,$(upset_walk),3) \
	  +walk_bank=$(call upset_field,$(upset_walk),4) +walk_addr=$(call upset_field,$(upset_walk),5) \
	  +walk_from=$(call upset_field,$(upset_walk),7) +walk_step=$(call upset_field,$(upset_walk),8))

# LINE WORD WALKS
# The line pointer rests on a valid slot only from its allocation at T - 1,020 until the sum takes
# the line 20 ticks later, and an error in a slot that is not valid is neither corrected nor
# flagged. Bit b therefore goes into the line word of pulse b + 1 of upset_walk, slot (b + 1) mod 8,
# at T - 1,012, after both writes of the allocation, and each word must be clean again by the end.
$(UPSET_BUILD)/walk-LINE_TIME/sim.log: UPSET_LINE := 5 39
$(UPSET_BUILD)/walk-LINE_REST/sim.log: UPSET_LINE := 6 37

$(UPSET_BUILD)/walk-LINE_TIME/sim.log $(UPSET_BUILD)/walk-LINE_REST/sim.log: \
    $(TOP_CASE_DIR)/upset_walk/expected_link.txt $(TOP_BUILD)/obj/tb_top
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(TOP_CASE_DIR)/upset_walk/*.txt $(TOP_CASE_DIR)/upset_walk/*.hex $(@D)/
	ln -sfn $(CURDIR)/rtl $(@D)/rtl
	echo $(UPSET_LINE) | awk '{ for (bit = 0; bit < $$2; bit++) print 14000 + 3200 * (bit + 1) - 1012, "table_upset SLOT", $$1, 0, (bit + 1) % 8, bit }' \
	  > $(@D)/walk.txt
	sort -s -n -k1,1 $(@D)/events.txt $(@D)/walk.txt > $(@D)/events.sorted
	mv $(@D)/events.sorted $(@D)/events.txt
	$(call upset_run,)

# REGISTER BIT WALK
# Every bit of every copy of each register that the register upset reaches is inverted once, one
# every 5 ticks from tick 16,000 of pulses_in_flight, and the copies must agree a tick later. The
# testbench takes the widths from the RTL. u_seq is one sequencer copy with its time counter.
UPSET_NBANK := $(shell sed -n 's/.*localparam int NBANK *= *\([0-9]*\);.*/\1/p' rtl/bf_regmap_pkg.sv)
UPSET_NLIVE := $(shell sed -n 's/.*localparam int NLIVE *= *\([0-9]*\);.*/\1/p' rtl/bf_regmap_pkg.sv)
UPSET_REGS  := u_seq u_regs.commit_reg u_ln_wp u_ln_sp u_ln_fp u_ln_room u_sum.state_reg u_sum.line_reg \
               u_sum.even_reg u_sum.alive_reg u_sum.front_reg u_sum.f1_reg u_sum.stale_reg u_sum.f2_reg u_framer.level_clock_reg u_framer.g_level[0].level_reg u_framer.g_level[1].level_reg \
               $(foreach i,$(shell seq 0 $$(( $(UPSET_NBANK) - 1 ))),u_regs.g_bank[$(i)].word0 u_regs.g_bank[$(i)].word1) \
               $(foreach i,$(shell seq 0 $$(( $(UPSET_NLIVE) - 1 ))),u_regs.g_live[$(i)].word)

$(UPSET_BUILD)/walk-REGS/sim.log: $(TOP_CASE_DIR)/pulses_in_flight/expected_link.txt $(TOP_BUILD)/obj/tb_top
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(TOP_CASE_DIR)/pulses_in_flight/*.txt $(TOP_CASE_DIR)/pulses_in_flight/*.hex $(@D)/
	ln -sfn $(CURDIR)/rtl $(@D)/rtl
	echo "$(UPSET_REGS)" | tr ' ' '\n' > $(@D)/registers.txt
	$(call upset_run,+walk_regs=registers.txt +walk_from=16000 +walk_step=5)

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

# CAMPAIGN
# Two runs of about a million ticks, one on bank 0 and one that commits every banked group to
# bank 1 at pulse 20. Each upsets every bit position of every table word kind of its bank and of
# the slot table, and half of the triplicated registers of the target list. The count check then
# requires every flip-flop of the list and every bit position of both banks to have been upset
# and repaired.
UPSET_CAMPAIGN := bank0:0 bank1:1
upset_runs  = $(foreach r,$(UPSET_CAMPAIGN),$(UPSET_BUILD)/upset_campaign_$(word 1,$(subst :, ,$(r))))
upset_shard = $(word 2,$(subst :, ,$(filter $*:%,$(UPSET_CAMPAIGN))))

upset-campaign: $(addsuffix /sim.log,$(upset_runs)) $(TOP_BUILD)/upset_targets.txt
	$(TOP_PY) scripts/upset_count.py --targets $(TOP_BUILD)/upset_targets.txt --banks 01 --slots \
	  $(addsuffix /upsets.txt,$(upset_runs))

$(UPSET_BUILD)/upset_campaign_%/sim.log: $(TOP_CASE_DIR)/upset_campaign_%/expected_link.txt $(TOP_BUILD)/obj/tb_top
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(TOP_CASE_DIR)/upset_campaign_$*/*.txt $(TOP_CASE_DIR)/upset_campaign_$*/*.hex $(@D)/
	ln -sfn $(CURDIR)/rtl $(@D)/rtl
	$(call upset_run,+campaign_shard=$(upset_shard))

# LEAVE-OUT CHECK
# The CI sample again with its first register left out of the campaign. The testbench and the
# count check must both fail.
upset-count-bad: $(TOP_CASE_DIR)/upset_sample/expected_link.txt $(TOP_BUILD)/obj/tb_top $(TOP_BUILD)/upset_targets.txt
	rm -rf $(UPSET_BUILD)/leave_out
	mkdir -p $(UPSET_BUILD)/leave_out
	cp $(TOP_CASE_DIR)/upset_sample/*.txt $(TOP_CASE_DIR)/upset_sample/*.hex $(UPSET_BUILD)/leave_out/
	ln -sfn $(CURDIR)/rtl $(UPSET_BUILD)/leave_out/rtl
	cd $(UPSET_BUILD)/leave_out && { timeout 3600 $(CURDIR)/$(TOP_BUILD)/obj/tb_top +upset_skip=0 > sim.log 2>&1; status=$$?; }; \
	  grep "register campaign ended" sim.log; test $$status -ne 0 \
	  || { echo "upset-count-bad: the testbench passed without register 0" >&2; exit 1; }
	! $(TOP_PY) scripts/upset_count.py --targets $(TOP_BUILD)/upset_targets.txt --shard 0 --shards 8 \
	  $(UPSET_BUILD)/leave_out/upsets.txt
	@echo "upset-count-bad: the register left out was caught"
