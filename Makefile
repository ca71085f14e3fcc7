PYTHON ?= /usr/bin/python3
DEVICE = --85k
PACKAGE = CABGA381
SPEED = 8
BUILD = build

export TMPDIR := /tmp
export TERM := xterm

.PHONY: ci lpf check-pins test-model plant

# CONTINUOUS INTEGRATION
# The steps write disjoint files and run side by side on CI_JOBS job slots, each into its own log
# in build/ci. Synthesis, behind pack, takes most of the run and is listed first so that it starts
# first. A step that fails or leaves no result fails the run once every step has finished.
CI_STEPS := pack sim-ci test-model lint plant unit-lib unit-faults unit-gearbox unit-capture check-pins
CI_JOBS  ?= 4
CI_LOGS  := $(BUILD)/ci

ci:
	@rm -rf $(CI_LOGS); mkdir -p $(CI_LOGS); start=$$(date +%s); \
	echo "ci: $(CI_JOBS) jobs, load average $$(cut -d' ' -f1-3 /proc/loadavg)"; \
	$(MAKE) --no-print-directory -k -j $(CI_JOBS) $(CI_STEPS:%=ci-%); status=$$?; \
	failed=; \
	for step in $(CI_STEPS); do \
	  read result wall < $(CI_LOGS)/$$step.result 2>/dev/null || { result="no result"; wall=-; }; \
	  printf "ci: %-12s %-10s %6s s\n" $$step "$$result" $$wall; \
	  test "$$result" = passed || failed="$$failed $$step"; \
	done; \
	for step in $$failed; do \
	  echo "ci: last lines of $(CI_LOGS)/$$step.log"; tail -n 40 $(CI_LOGS)/$$step.log | sed 's/^/  /'; \
	done; \
	echo "ci: $$(( $$(date +%s) - start )) s, load average $$(cut -d' ' -f1-3 /proc/loadavg)"; \
	test $$status -eq 0 && test -z "$$failed"

ci-%:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory $* > $(CI_LOGS)/$*.log 2>&1; status=$$?; \
	wall=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 0 ]; then result=passed; else result=failed; fi; \
	echo "$$result $$wall" > $(CI_LOGS)/$*.result; \
	echo "ci: $* $$result after $$wall s"; \
	exit $$status

-include $(wildcard mk/*.mk)

# PINS
lpf:
	$(PYTHON) scripts/gen_lpf.py

check-pins:
	$(PYTHON) scripts/check_pins.py

# MODEL
# pytest exits with 5 when it collects no test, so an empty run fails here.
test-model:
	PYTHONPATH=model $(PYTHON) -m pytest -q -p no:cacheprovider $(wildcard tests scripts)

# PLANTED FAULTS
plant:
	$(PYTHON) scripts/plant.py run --jobs 4
