# Full place and route of the whole slice, outside CI.

PNR_BUILD  := build/pnr
PNR_JSON   := build/top/bf_top.json
PNR_SEED   ?= 1
PNR_SEEDS  ?= 1 2 3 4
PNR_PLACER ?= heap
PNR_FLAGS  := $(DEVICE) --package $(PACKAGE) --speed $(SPEED) --lpf $(CURDIR)/constraints/bf_top.lpf \
              --pre-place $(CURDIR)/scripts/preplace.py --placer $(PNR_PLACER)

.PHONY: pnr pnr-seeds pnr-seed

# ONE SEED
# The run is redone only when the hash of the netlist, constraints, region script and flags changes,
# because the build folder is a cache kept across sessions. A missed clock, a hold violation or an
# unfinished run fails in scripts/pnr_report.py.
pnr-seed:
	@mkdir -p $(PNR_BUILD)/seed$(SEED)
	@cd $(PNR_BUILD)/seed$(SEED) && \
	hash=$$( { cat $(CURDIR)/$(PNR_JSON) $(CURDIR)/constraints/bf_top.lpf $(CURDIR)/scripts/preplace.py; \
	           nextpnr-ecp5 --version 2>&1; echo '$(PNR_FLAGS) $(SEED)'; } | sha256sum | cut -c1-64 ); \
	if [ -s route.log ] && [ "$$(cat route.stamp 2>/dev/null)" = "$$hash" ]; then \
	  echo "pnr: seed $(SEED) inputs unchanged, route.log kept"; \
	else \
	  rm -f route.stamp; start=$$(date +%s); \
	  nextpnr-ecp5 $(PNR_FLAGS) --json $(CURDIR)/$(PNR_JSON) --seed $(SEED) --report report.json \
	    --write placed.json --textcfg bf_top.config --log route.run > preplace.txt 2>&1; status=$$?; \
	  echo "wall $$(( $$(date +%s) - start )) s, exit $$status" >> route.run; mv route.run route.log; \
	  echo "$$hash" > route.stamp; \
	fi
	$(PYTHON) scripts/pnr_report.py $(PNR_BUILD)/seed$(SEED)/route.log --placed $(PNR_BUILD)/seed$(SEED)/placed.json \
	  --png $(PNR_BUILD)/seed$(SEED)/placement.png | tee $(PNR_BUILD)/seed$(SEED)/summary.md

pnr: synth
	$(MAKE) --no-print-directory pnr-seed SEED=$(PNR_SEED)

pnr-seeds: synth
	$(MAKE) --no-print-directory -k -j4 $(foreach s,$(PNR_SEEDS),pnr-seed-$(s))

pnr-seed-%:
	$(MAKE) --no-print-directory pnr-seed SEED=$*
