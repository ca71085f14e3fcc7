# Top-level R1 runs: ADC clock phase sweep with single-channel restarts at every training-end residue.

R1_BUILD := build/r1
R1_PY    := /usr/bin/python3
R1_JOBS  ?= 2

.PHONY: r1-sweep r1-bad

# RESTART PLANS
# tb_top pulses the capture's retrain input at each "<tick> <channel>" line of restarts.txt in the
# case folder. Two restarts, R1_SPLIT apart, share each gap between windows, the first gap from
# tick R1_FIRST, and restart i waits for the first tick whose residue mod 12 is i, so the twelve
# training ends fall on twelve residues. A restart takes about 1,020 ticks. The first of a gap
# starts 100 ticks after the window closes, the second 220 ticks after the first ends, and it ends
# about 390 ticks before the next transmit gate needs its first sample.
R1_FIRST := 15300
R1_SPLIT := 1250
R1_PITCH := 4000
R1_COUNT := 12

r1_plan = for i in $$(seq 0 $$(( $(R1_COUNT) - 1 ))); do \
            t=$$(( $(R1_FIRST) + i / 2 * $(R1_PITCH) + i % 2 * $(R1_SPLIT) )); \
            echo "$$(( t + ((i - t) % 12 + 12) % 12 )) $(1)"; \
          done

# Restarted channel of each case that the generic top-level rules run (sim-top, sim-ci). top.mk is
# read after this file, so its case folder is named here again.
R1_CHANNEL_phase_sweep    := 1
R1_CHANNEL_r1_boundaries  := 2
R1_CHANNEL_r1_window_ends := 0
R1_TOP_CASES := $(or $(TOP_CASE_DIR),build/cases)

$(foreach c,phase_sweep $(basename $(notdir $(wildcard tests/cases/r1_*.yaml))), \
  $(eval $(R1_TOP_CASES)/$(c)/sim.log: $(R1_TOP_CASES)/$(c)/restarts.txt))

$(R1_TOP_CASES)/%/restarts.txt: $(R1_TOP_CASES)/%/expected_link.txt mk/r1.mk
	@test -n "$(R1_CHANNEL_$*)" || { echo "r1: no restarted channel given for case $*" >&2; exit 1; }
	$(call r1_plan,$(R1_CHANNEL_$*)) > $@

# HOST RESTARTS
# In a host case the restarts are RETRAIN writes over SPI, so tb_top pulses nothing and the plan
# lists the start tick of every such frame in spi.txt whose answer, carried by the next frame, is
# accepted. A case without one fails here. A RETRAIN write to a channel whose ADC sends no clock
# stops nothing, so the channels named in R1_LOST_<case> are left out of the plan.
R1_HOST_CASES := r1_host_retrain adc2_late adc2_late_window
R1_LOST_adc2_late        := 2
R1_LOST_adc2_late_window := 2

$(foreach c,$(R1_HOST_CASES),$(eval $(R1_TOP_CASES)/$(c)/sim.log: $(R1_TOP_CASES)/$(c)/restarts.txt))

$(R1_HOST_CASES:%=$(R1_TOP_CASES)/%/restarts.txt): $(R1_TOP_CASES)/%/restarts.txt: $(R1_TOP_CASES)/%/expected_link.txt mk/r1.mk
	awk -v lost=' $(R1_LOST_$*) ' '/^#/ { next } \
	     pending != "" && tolower(substr($$3, 1, 6)) == "a3" address { print pending } \
	     { pending = ""; address = tolower(substr($$2, 3, 4)) } \
	     tolower(substr($$2, 1, 2)) == "01" && NF == 4 { \
	       for (c = 0; c < 4; c++) if (address == sprintf("%04x", 258 + 64 * c) && !index(lost, " " c " ")) pending = $$1 " " c " host" }' \
	  $(@D)/spi.txt > $@
	@test -s $@ || { echo "r1: no accepted RETRAIN write in $(@D)/spi.txt" >&2; rm -f $@; exit 1; }

# PHASE SWEEP
# Point i puts ADC c at 0.25 ns x ((i + 9c) mod 34) and restarts ADC i mod 4. Every point runs the
# model on its own copy of the case, and the sweep fails if any point's expected words differ from
# those of the first point.
R1_POINTS   ?= $(shell seq 0 33)
R1_PLUSARGS ?=
R1_SWEEP    := $(R1_BUILD)/cases

.PRECIOUS: $(R1_SWEEP)/point%.yaml $(R1_SWEEP)/point%/expected_link.txt $(R1_SWEEP)/point%/restarts.txt

$(R1_SWEEP)/point%.yaml: tests/cases/phase_sweep.yaml
	mkdir -p $(@D)
	phases=$$(awk -v i=$* 'BEGIN { for (c = 0; c < 4; c++) printf "%s%.2f", c ? ", " : "", 0.25 * ((i + 9 * c) % 34) }'); \
	sed "s/^phase_ns:.*/phase_ns: [$$phases]/" $< > $@

$(R1_SWEEP)/point%/expected_link.txt: $(R1_SWEEP)/point%.yaml $(wildcard model/bfmodel/*.py)
	PYTHONPATH=model $(R1_PY) -m bfmodel run $< --out $(@D) > $(R1_SWEEP)/point$*.model.log 2>&1 \
	  || { tail -5 $(R1_SWEEP)/point$*.model.log; exit 1; }

$(R1_SWEEP)/point%/restarts.txt: $(R1_SWEEP)/point%/expected_link.txt mk/r1.mk
	$(call r1_plan,$$(( $* % 4 ))) > $@

# The log must hold the restart summary, so a run that never read its plan fails.
$(R1_SWEEP)/point%/sim.log: $(R1_SWEEP)/point%/restarts.txt
	ln -sfn $(CURDIR)/rtl $(@D)/rtl
	rm -f $@
	cd $(@D) && start=$$(date +%s) && \
	  { timeout 3600 $(CURDIR)/$(TOP_BUILD)/obj/tb_top $(R1_PLUSARGS) > sim.run 2>&1; status=$$?; } ; \
	  echo "wall $$(( $$(date +%s) - start )) s" >> sim.run; \
	  test $$status -eq 0 && grep -q "^[0-9]* passed, 0 failed" sim.run && grep -q "^tb_top: restarts" sim.run \
	  || { grep -m3 "FAIL" sim.run; exit 1; }
	mv $(@D)/sim.run $@

# The binary is made first, and every log is removed, so each point runs on the current sources.
r1-sweep:
	$(MAKE) --no-print-directory $(TOP_BUILD)/obj/tb_top
	rm -f $(foreach i,$(R1_POINTS),$(R1_SWEEP)/point$(i)/sim.log $(R1_SWEEP)/point$(i)/sim.run)
	-$(MAKE) --no-print-directory -k -j $(R1_JOBS) $(foreach i,$(R1_POINTS),$(R1_SWEEP)/point$(i)/sim.log)
	@first=$(R1_SWEEP)/point$(firstword $(R1_POINTS))/expected_link.txt; \
	for i in $(R1_POINTS); do \
	  dir=$(R1_SWEEP)/point$$i; log=$$dir/sim.log; \
	  if [ -s $$log ]; then result=$$(grep "^[0-9]* passed" $$log); \
	  else log=$$dir/sim.run; result="FAIL $$(grep -m1 FAIL $$log 2>/dev/null)"; fi; \
	  cmp -s $$first $$dir/expected_link.txt || result="$$result, FAIL expected words differ"; \
	  printf "%-3s %-26s ADC %s %6s  %s\n" $$i "$$(sed -n 's/^phase_ns: //p' $$dir.yaml)" $$((i % 4)) \
	    "$$(sed -n 's/^wall //p' $$log 2>/dev/null)" "$$result"; \
	done | tee $(R1_BUILD)/sweep.txt; \
	fails=$$(grep -c "FAIL" $(R1_BUILD)/sweep.txt); \
	echo "r1-sweep: $$(( $(words $(R1_POINTS)) - fails )) of $(words $(R1_POINTS)) points pass"; \
	test $$fails -eq 0

# BAD INPUTS
# Each must fail for its own reason: the MARK_EDGE rule skewed by one quarter (phase warnings) and
# by two quarters (samples one index off), a thirteenth retrain 20 ticks after the twelfth, which
# the capture ignores inside its restart sequence, so one planned restart never happens, and a
# restart inside the first window (ticks 14,800 to 15,200). The last two are single restarts next
# to a gate that a check in the pin tick missed. The first stops ADC 1 at tick 15,202, after the
# window has closed, but loses samples from 15,194, which the window still reads. The second has
# ADC 1 running again at 17,988, before the transmit gate at 18,000, but its samples are good only
# from 17,974, and the decimator reads that gate's inputs from 17,970.
R1_BAD_POINT   ?= 5
R1_BAD_TICK    := 14850
R1_EDGE_STOP   := 15198
R1_EDGE_RESUME := 16972
R1_BAD         := $(R1_BUILD)/bad

r1-bad: $(R1_SWEEP)/point$(R1_BAD_POINT)/restarts.txt
	$(MAKE) --no-print-directory $(TOP_BUILD)/obj/tb_top
	@point=$(CURDIR)/$(R1_SWEEP)/point$(R1_BAD_POINT); status=0; \
	channel=$$(( $(R1_BAD_POINT) % 4 )); \
	for bad in skew_rule=1:phase.warning skew_rule=2:gives extra_restart:restarts.planned window_restart:overlaps \
	           stop_edge:overlaps resume_edge:overlaps; do \
	  name=$${bad%%:*}; want=$${bad#*:}; dir=$(R1_BAD)/$$name; \
	  rm -rf $$dir; mkdir -p $$dir; ln -sfn $(CURDIR)/rtl $$dir/rtl; \
	  ln -s $$point/*.hex $$point/events.txt $$point/spi.txt $$point/expected_*.txt $$point/preload_regs.txt $$dir/; \
	  cp $$point/restarts.txt $$dir/restarts.txt; args=+$$name; \
	  if [ $$name = extra_restart ]; then \
	    args=; echo "$$(( $$(tail -1 $$point/restarts.txt | cut -d' ' -f1) + 20 )) $$channel" >> $$dir/restarts.txt; \
	  elif [ $$name = window_restart ]; then \
	    args=; { echo "$(R1_BAD_TICK) $$channel"; cat $$point/restarts.txt; } > $$dir/restarts.txt; \
	  elif [ $$name = stop_edge ]; then \
	    args=; echo "$(R1_EDGE_STOP) $$channel" > $$dir/restarts.txt; \
	  elif [ $$name = resume_edge ]; then \
	    args=; echo "$(R1_EDGE_RESUME) $$channel" > $$dir/restarts.txt; \
	  fi; \
	  ( cd $$dir && timeout 3600 $(CURDIR)/$(TOP_BUILD)/obj/tb_top $$args > sim.log 2>&1 ); \
	  if grep -q "^[0-9]* passed, 0 failed" $$dir/sim.log || ! grep -q "FAIL.*$$want" $$dir/sim.log; then \
	    echo "r1-bad: $$name was not caught as '$$want'"; status=1; \
	  else echo "r1-bad: $$name fails: $$(grep -m1 "FAIL.*$$want" $$dir/sim.log)"; fi; \
	done; \
	exit $$status
