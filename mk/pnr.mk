# Full place and route of the whole slice, outside CI.

PNR_BUILD   := build/pnr
PNR_JSON    := build/top/bf_top.json
PNR_SEED    ?= 3
PNR_SEEDS   ?= 1 2 3 4
PNR_REGIONS ?= hard
PNR_DEVICE  := $(DEVICE) --package $(PACKAGE) --speed $(SPEED) --lpf $(CURDIR)/constraints/bf_top.lpf

# The static placer leaves about a fifth less wire than the heap placer on this slice
# (runs/pnr-third.md). PNR_REGIONS=1 applies the region script to every cell it names, and
# PNR_REGIONS=hard or hard_ctrl to the multipliers and EBRs only, or to those and the control copies
# (scripts/preplace.py, runs/pnr-fifth.md). Reading a placed netlist must skip packing, which asserts on
# the packed edge-clock cells.
ifeq ($(filter 0 1 hard hard_ctrl,$(PNR_REGIONS)),)
$(error PNR_REGIONS must be 0, 1, hard or hard_ctrl)
endif
PNR_SCOPE       := $(if $(filter 1,$(PNR_REGIONS)),all,$(if $(filter 0,$(PNR_REGIONS)),none,$(PNR_REGIONS)))
PNR_ENV         := BF_SCRIPT_DIR=$(CURDIR)/scripts BF_INTERFACE=$(CURDIR)/doc/interface.rst BF_REGION_SCOPE=$(PNR_SCOPE)
PNR_PLACE_FLAGS := $(PNR_DEVICE) --placer static --router router2 --pre-place $(CURDIR)/scripts/preplace.py
PNR_ROUTE_FLAGS := $(PNR_DEVICE) --no-pack --no-place --pre-route $(CURDIR)/scripts/pnr_clocks.py
PNR_INPUTS      := $(PNR_JSON) constraints/bf_top.lpf $(addprefix scripts/,preplace.py floorplan.py pnr_clocks.py)
# The clock table, not the whole interface document, so that an edit of its text redoes nothing.
PNR_CLOCKS      := $(PYTHON) -c "import sys; sys.path.insert(0, 'scripts'); import gen_lpf; \
                   print([(c['name'], c['mhz'], c['kind']) for c in gen_lpf.read_tables('doc/interface.rst')['clocks']])"

# The router and its timing weight are settings stored in the placed netlist, which win over the
# command line, so they are written into a copy of it. router2 lowers the congestion cost of a
# critical arc down to 5% (runs/pnr-third.md) and has not converged on the slice with any setting
# tried, so router1 is the default (runs/pnr-fourth.md). Both place and route are timing-driven
# against every clock of the interface table (scripts/pnr_clocks.py). PNR_TIMED=0 routes on
# congestion alone and is for experiments only, because its timing figures come from a route that
# did not look at them.
PNR_ROUTER  ?= router1
PNR_TIMED   ?= 1
PNR_ZEROS31 := 0000000000000000000000000000000
PNR_ROUTE_SETTINGS := router=$(PNR_ROUTER) timing_driven=$(PNR_ZEROS31)$(if $(filter 0,$(PNR_TIMED)),0,1)

.PHONY: pnr pnr-seeds pnr-seed bitstream

# ONE SEED
# Placement and routing run as two nextpnr calls, because router1 did not converge on the placed
# slice and the placed netlist keeps its cells' locations when it is read again. Each step is redone
# only when the hash of its inputs changes, because the build folder is a cache kept across sessions,
# and routing is also redone after a run that stopped before the end of routing.
# A missed clock, a hold violation, an unbounded crossing or an unfinished run fails in the reports.
pnr-seed:
	@mkdir -p $(PNR_BUILD)/seed$(SEED)
	@cd $(PNR_BUILD)/seed$(SEED) && \
	hash=$$( { cd $(CURDIR) && cat $(PNR_INPUTS) && $(PNR_CLOCKS); \
	           nextpnr-ecp5 --version 2>&1; echo '$(PNR_PLACE_FLAGS) $(PNR_SCOPE) $(SEED)'; } | sha256sum | cut -c1-64 ); \
	if [ -s placed.json ] && [ "$$(cat place.stamp 2>/dev/null)" = "$$hash" ]; then \
	  echo "pnr: seed $(SEED) placement inputs unchanged, placed.json kept"; \
	else \
	  rm -f place.stamp route.stamp placed.json; start=$$(date +%s); \
	  $(PNR_ENV) nextpnr-ecp5 $(PNR_PLACE_FLAGS) --json $(CURDIR)/$(PNR_JSON) --seed $(SEED) --no-route \
	    --write placed.json --log place.run > place.out 2>&1; status=$$?; \
	  echo "wall $$(( $$(date +%s) - start )) s, exit $$status" >> place.run; mv place.run place.log; \
	  test $$status -eq 0 || { tail -3 place.log; exit 1; }; \
	  echo "$$hash" > place.stamp; \
	fi
	@cd $(PNR_BUILD)/seed$(SEED) && \
	$(PYTHON) $(CURDIR)/scripts/pnr_settings.py placed.json route_in.json $(PNR_ROUTE_SETTINGS) && \
	hash=$$( { cat route_in.json; cd $(CURDIR) && cat $(PNR_INPUTS) && $(PNR_CLOCKS); nextpnr-ecp5 --version 2>&1; echo '$(PNR_ROUTE_FLAGS)'; } \
	         | sha256sum | cut -c1-64 ); \
	if [ -s route.log ] && [ "$$(cat route.stamp 2>/dev/null)" = "$$hash" ]; then \
	  echo "pnr: seed $(SEED) routing inputs unchanged, route.log kept"; \
	else \
	  rm -f route.stamp; start=$$(date +%s); \
	  $(PNR_ENV) nextpnr-ecp5 $(PNR_ROUTE_FLAGS) --json route_in.json --report report.json --write routed.json \
	    --log route.run > route.out 2>&1; status=$$?; \
	  echo "wall $$(( $$(date +%s) - start )) s, exit $$status" >> route.run; mv route.run route.log; \
	  if grep -q "Routing complete" route.log; then echo "$$hash" > route.stamp; fi; \
	fi
	@cd $(PNR_BUILD)/seed$(SEED) && \
	$(PYTHON) $(CURDIR)/scripts/pnr_report.py route.log --placed placed.json --png placement.png > summary.md 2>&1; \
	  status=$$?; \
	$(PYTHON) $(CURDIR)/scripts/cdc_report.py report.json >> summary.md 2>&1; cdc=$$?; \
	$(PYTHON) $(CURDIR)/scripts/check_regions.py placed.json >> summary.md 2>&1; regions=$$?; \
	  cat summary.md; test $$status -eq 0 && test $$cdc -eq 0 && test $$regions -eq 0

pnr: synth
	$(MAKE) --no-print-directory pnr-seed SEED=$(PNR_SEED)

pnr-seeds: synth
	$(MAKE) --no-print-directory -k -j4 $(foreach s,$(PNR_SEEDS),pnr-seed-$(s))

pnr-seed-%:
	$(MAKE) --no-print-directory pnr-seed SEED=$*

# BITSTREAM
# The routed netlist is read again without packing, placing or routing and written as a Trellis
# configuration, which ecppack packs. The bitstream stays in the build folder.
bitstream:
	@cd $(PNR_BUILD)/seed$(PNR_SEED) && grep -q "Routing complete" route.log && test -s routed.json && \
	$(PNR_ENV) nextpnr-ecp5 $(PNR_DEVICE) --no-pack --no-place --no-route --json routed.json \
	  --textcfg bf_top.config --log config.log > config.out 2>&1 && \
	ecppack --compress bf_top.config bf_top.bit && \
	echo "bitstream: $(PNR_BUILD)/seed$(PNR_SEED)/bf_top.bit, $$(stat -c %s bf_top.bit) bytes"
