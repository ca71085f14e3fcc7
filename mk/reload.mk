# Top-level reload runs (design review R4): the reload case with the 1PPS swept, the same reload with
# an echo-buffer flip at the last sample of a resumed line, the run without the reload, and the bad
# inputs of the resumed-pulse check.

RELOAD_BUILD := build/reload
RELOAD_PY    := /usr/bin/python3
RELOAD_JOBS  ?= 2
RELOAD_CASE  := tests/cases/reload.yaml

.PHONY: reload-sweep reload-bad

# POINTS
# Point i puts the 1PPS d ticks off the mark at tick 68,400 and s ps off the reference edge, with
# d = RELOAD_TICKS[i / 4] and s = RELOAD_SKEWS[i mod 4]: the ticks early and late and the skew that
# the interface accepts. Point echo is point 9 with bit 3 of channel 3's echo-buffer word at
# u = 40,797 flipped, the last composite sample of pulse 19's line. Point plain has no reload.
RELOAD_TICKS  := -3 -1 0 3 8
RELOAD_SKEWS  := -3000 -1000 1000 3000
RELOAD_POINTS ?= $(shell seq 0 19) echo plain
RELOAD_SWEEP  := $(RELOAD_BUILD)/cases
RELOAD_ECHO   := -e 's/^faults:$$/faults:\n  - echo_upset: {channel: 3, u: 40797, bit: 3}/'

reload_point = $(if $(filter echo,$(1)),9,$(1))
reload_tick  = $(word $(shell echo $$(( $(call reload_point,$(1)) / 4 + 1 ))),$(RELOAD_TICKS))
reload_skew  = $(word $(shell echo $$(( $(call reload_point,$(1)) % 4 + 1 ))),$(RELOAD_SKEWS))

.PRECIOUS: $(RELOAD_SWEEP)/point%.yaml $(RELOAD_SWEEP)/point%/expected_link.txt

$(RELOAD_SWEEP)/pointplain.yaml: $(RELOAD_CASE)
	mkdir -p $(@D)
	sed -e '/- reload:/d' -e 's/^faults:$$/faults: []/' $< > $@

$(RELOAD_SWEEP)/point%.yaml: $(RELOAD_CASE)
	mkdir -p $(@D)
	sed -e 's/pps: 68400, skew_ps: 0}/pps: $(shell echo $$(( 68400 + $(call reload_tick,$*) ))), skew_ps: $(call reload_skew,$*)}/' \
	  $(if $(filter echo,$*),$(RELOAD_ECHO)) $< > $@
	grep -q "pps: $(shell echo $$(( 68400 + $(call reload_tick,$*) ))), skew_ps: $(call reload_skew,$*)}" $@

$(RELOAD_SWEEP)/point%/expected_link.txt: $(RELOAD_SWEEP)/point%.yaml $(wildcard model/bfmodel/*.py)
	PYTHONPATH=model $(RELOAD_PY) -m bfmodel run $< --out $(@D) > $(RELOAD_SWEEP)/point$*.model.log 2>&1 \
	  || { tail -5 $(RELOAD_SWEEP)/point$*.model.log; exit 1; }

# A reload run's log must hold the resumed-pulse summary, so a run that never compared fails.
$(RELOAD_SWEEP)/point%/sim.log: $(RELOAD_SWEEP)/point%/expected_link.txt
	ln -sfn $(CURDIR)/rtl $(@D)/rtl
	rm -f $@
	cd $(@D) && start=$$(date +%s) && \
	  { timeout 3600 $(CURDIR)/$(TOP_BUILD)/obj/tb_top > sim.run 2>&1; status=$$?; } ; \
	  echo "wall $$(( $$(date +%s) - start )) s" >> sim.run; \
	  test $$status -eq 0 && grep -q "^[0-9]* passed, 0 failed" sim.run \
	  && { [ $* = plain ] || grep -q "^tb_top: reload, " sim.run; } \
	  || { grep -m3 "FAIL" sim.run; exit 1; }
	mv $(@D)/sim.run $@

# The binary is made first, and every log is removed, so each point runs on the current sources.
# Every reloaded point but echo must expect the same link words and host frames as point 0.
reload-sweep:
	$(MAKE) --no-print-directory $(TOP_BUILD)/obj/tb_top
	rm -f $(foreach i,$(RELOAD_POINTS),$(RELOAD_SWEEP)/point$(i)/sim.log $(RELOAD_SWEEP)/point$(i)/sim.run)
	-$(MAKE) --no-print-directory -k -j $(RELOAD_JOBS) $(foreach i,$(RELOAD_POINTS),$(RELOAD_SWEEP)/point$(i)/sim.log)
	@first=$(RELOAD_SWEEP)/point$(firstword $(RELOAD_POINTS)); \
	for i in $(RELOAD_POINTS); do \
	  dir=$(RELOAD_SWEEP)/point$$i; log=$$dir/sim.log; \
	  if [ -s $$log ]; then result=$$(grep "^[0-9]* passed" $$log); \
	  else log=$$dir/sim.run; result="FAIL $$(grep -m1 FAIL $$log 2>/dev/null)"; fi; \
	  if [ $$i != echo ] && [ $$i != plain ]; then \
	    cmp -s $$first/expected_link.txt $$dir/expected_link.txt && cmp -s $$first/spi.txt $$dir/spi.txt \
	      || result="$$result, FAIL expected words differ"; fi; \
	  printf "%-6s %-28s %6s  %s  %s\n" $$i "$$(grep -o 'pps: [0-9]*, skew_ps: [-0-9]*' $$dir.yaml)" \
	    "$$(sed -n 's/^wall //p' $$log 2>/dev/null)" "$$result" \
	    "$$(sed -n 's/^tb_top: reload, //p' $$log 2>/dev/null)"; \
	done | tee $(RELOAD_BUILD)/sweep.txt; \
	fails=$$(grep -c "FAIL" $(RELOAD_BUILD)/sweep.txt); \
	echo "reload-sweep: $$(( $(words $(RELOAD_POINTS)) - fails )) of $(words $(RELOAD_POINTS)) runs pass"; \
	test $$fails -eq 0

# BAD INPUTS
# A copy of the model gives the host a wrong restore, the epoch time one PRI entry late with the
# commit's count and index, so that the model and the RTL agree on a wrong schedule and only the
# resumed-pulse check can see it (epoch). A second run moves the 1PPS pin 12 ticks late against the
# model, so the counter is loaded on the wrong mark, which the time counter check must catch (pps).
# The link check stops that run at its first wrong word, before the resumed-pulse check.
RELOAD_BAD   := $(RELOAD_BUILD)/bad
RELOAD_PLANT := epoch:'s/^    epoch = one.seq.epoch$$/    epoch = (one.seq.epoch[0] + 2 * scn.configs[-1]["tables"][("PRI", 0)][one.seq.epoch[2]],) + one.seq.epoch[1:]/'

reload-bad: $(RELOAD_SWEEP)/point9/expected_link.txt
	$(MAKE) --no-print-directory $(TOP_BUILD)/obj/tb_top
	@status=0; rm -rf $(RELOAD_BAD); mkdir -p $(RELOAD_BAD)/pps; \
	for plant in $(RELOAD_PLANT); do \
	  name=$${plant%%:*}; tree=$(RELOAD_BAD)/tree_$$name; \
	  mkdir -p $$tree; cp -r model $$tree/model; ln -s $(CURDIR)/rtl $$tree/rtl; \
	  sed -i "$${plant#*:}" $$tree/model/bfmodel/slice.py; \
	  if cmp -s model/bfmodel/slice.py $$tree/model/bfmodel/slice.py; then \
	    echo "reload-bad: the line of $$name was not found in the model"; exit 1; fi; \
	  PYTHONPATH=$$tree/model $(RELOAD_PY) -m bfmodel run $(RELOAD_SWEEP)/point9.yaml --out $(RELOAD_BAD)/$$name \
	    > $(RELOAD_BAD)/$$name.model.log 2>&1 || { tail -3 $(RELOAD_BAD)/$$name.model.log; exit 1; }; \
	done; \
	for file in $(CURDIR)/$(RELOAD_SWEEP)/point9/*; do \
	  case $$file in *.hex|*/events.txt|*/spi.txt|*/expected_*.txt|*_regs.txt|*/reload_reference.txt) \
	    ln -s $$file $(RELOAD_BAD)/pps/;; esac; \
	done; \
	for bad in epoch::reload: pps:+pps_late=12:time.counter.reads; do \
	  name=$${bad%%:*}; rest=$${bad#*:}; args=$${rest%%:*}; want=$${rest#*:}; dir=$(RELOAD_BAD)/$$name; \
	  ln -sfn $(CURDIR)/rtl $$dir/rtl; \
	  ( cd $$dir && timeout 3600 $(CURDIR)/$(TOP_BUILD)/obj/tb_top $$args > sim.log 2>&1 ); \
	  if grep -q "^[0-9]* passed, 0 failed" $$dir/sim.log || ! grep -q "FAIL.*$$want" $$dir/sim.log; then \
	    echo "reload-bad: $$name was not caught as '$$want'"; status=1; \
	  else echo "reload-bad: $$name fails: $$(grep -m1 "FAIL.*$$want" $$dir/sim.log)"; fi; \
	done; \
	exit $$status
