# Top-level cases that reset each clock domain alone in mid-traffic. resets and resets_core also
# run in sim-ci.

TOP_RESET_CASES := resets resets_core resets_adc

.PHONY: sim-resets

sim-resets:
	rm -f $(foreach c,$(TOP_RESET_CASES),$(TOP_CASE_DIR)/$(c)/sim.log)
	$(MAKE) --no-print-directory -k $(foreach c,$(TOP_RESET_CASES),$(TOP_CASE_DIR)/$(c)/sim.log)
