PYTHON ?= /usr/bin/python3
DEVICE = --85k
PACKAGE = CABGA381
SPEED = 8
BUILD = build

export TMPDIR := /tmp
export TERM := xterm

.PHONY: ci lpf check-pins test-model plant

ci: check-pins test-model unit-lib plant lint sim-ci pack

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
