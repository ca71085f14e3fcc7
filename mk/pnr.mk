# Full place and route of the whole slice, outside CI.

PNR_BUILD  := build/pnr
PNR_JSON   := build/top/bf_top.json
PNR_SEED   ?= 1
PNR_SEEDS  ?= 1 2 3 4
PNR_PLACER ?= static
PNR_FLAGS  := $(DEVICE) --package $(PACKAGE) --speed $(SPEED) --lpf constraints/bf_top.lpf \
              --pre-place scripts/preplace.py --placer $(PNR_PLACER)

.PHONY: pnr pnr-seeds

# ONE SEED
# The committed seed is PNR_SEED; the run fails on any missed clock or hold violation.
$(PNR_BUILD)/seed%/route.log: $(PNR_JSON) constraints/bf_top.lpf scripts/preplace.py
	mkdir -p $(@D)
	cd $(@D) && start=$$(date +%s) && \
	  { nextpnr-ecp5 $(subst constraints/,$(CURDIR)/constraints/,$(subst scripts/,$(CURDIR)/scripts/,$(PNR_FLAGS))) \
	      --json $(CURDIR)/$(PNR_JSON) --seed $* --report report.json --write placed.json \
	      --textcfg bf_top.config --log route.run > /dev/null 2>&1; status=$$?; } ; \
	  echo "wall $$(( $$(date +%s) - start )) s, exit $$status" >> route.run; \
	  mv route.run route.log; exit 0

$(PNR_BUILD)/seed%/summary.md: $(PNR_BUILD)/seed%/route.log scripts/pnr_report.py
	$(PYTHON) scripts/pnr_report.py $< --placed $(@D)/placed.json --png $(@D)/placement.png > $@.tmp; \
	  status=$$?; mv $@.tmp $@; cat $@; tail -1 $<; exit $$status

pnr: $(PNR_BUILD)/seed$(PNR_SEED)/summary.md

pnr-seeds:
	$(MAKE) --no-print-directory -k -j4 $(foreach s,$(PNR_SEEDS),$(PNR_BUILD)/seed$(s)/summary.md)
