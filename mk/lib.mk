LIB_BUILD = $(BUILD)/lib
LIB_RTL = rtl/lib/secded.sv rtl/lib/tmr.sv rtl/lib/ram.sv
LIB_WIDTHS = 12 16 28 32
LIB_SYNTH = read_slang $(LIB_RTL) tb/unit/lib/synth_lib.sv

.PHONY: unit-lib unit-lib-full synth-lib lint-lib

unit-lib: $(addprefix unit-lib-secded-,$(LIB_WIDTHS)) unit-lib-stages-8 unit-lib-tmr-ram

# The 12-bit stage check walks about a million words and takes minutes in Icarus, so CI runs 8 bits.
unit-lib-full: unit-lib unit-lib-stages-12

# SECDED AGAINST THE MODEL
unit-lib-secded-%:
	mkdir -p $(LIB_BUILD)
	$(PYTHON) tb/unit/lib/gen_vectors.py --width $* --out $(LIB_BUILD)/secded_$*.txt
	iverilog -g2012 -P tb_secded.DW=$* -o $(LIB_BUILD)/tb_secded_$*.vvp rtl/lib/secded.sv tb/unit/lib/tb_secded.sv
	vvp -n $(LIB_BUILD)/tb_secded_$*.vvp +vectors=$(LIB_BUILD)/secded_$*.txt

# SPLIT DECODER STAGES, EVERY WORD WITH NO, ONE AND TWO ERRORS
unit-lib-stages-%:
	mkdir -p $(LIB_BUILD)
	iverilog -g2012 -P tb_secded_stages.DW=$* -o $(LIB_BUILD)/tb_secded_stages_$*.vvp rtl/lib/secded.sv \
	  tb/unit/lib/tb_secded_stages.sv
	vvp -n $(LIB_BUILD)/tb_secded_stages_$*.vvp

# TMR AND RAM HOOKS
unit-lib-tmr-ram:
	mkdir -p $(LIB_BUILD)
	iverilog -g2012 -DBF_SIM -o $(LIB_BUILD)/tb_tmr_ram.vvp rtl/lib/tmr.sv rtl/lib/ram.sv tb/unit/lib/tb_tmr_ram.sv
	vvp -n $(LIB_BUILD)/tb_tmr_ram.vvp

# LINT
lint-lib:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-MULTITOP $(LIB_RTL)
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-MULTITOP -DBF_SIM $(LIB_RTL)

# MAPPING
# ram_tdp 1024x18 takes one DP16KD, ram_sdp 512x36 one DP16KD in PDPW16KD mode, ram_sdp 4096x36 eight,
# and tmr_reg of 4 bits keeps 12 flip-flops.
synth-lib:
	mkdir -p $(LIB_BUILD)
	yosys -q -l $(LIB_BUILD)/synth_tdp.log -p "$(LIB_SYNTH) --top synth_tdp_1024x18; synth_ecp5 -nowidelut -top synth_tdp_1024x18; select -assert-count 1 t:DP16KD; select -assert-count 0 t:TRELLIS_FF"
	yosys -q -l $(LIB_BUILD)/synth_sdp512.log -p "$(LIB_SYNTH) --top synth_sdp_512x36; synth_ecp5 -nowidelut -top synth_sdp_512x36; select -assert-count 1 t:DP16KD; select -assert-count 0 t:TRELLIS_FF"
	yosys -q -l $(LIB_BUILD)/synth_sdp4096.log -p "$(LIB_SYNTH) --top synth_sdp_4096x36; synth_ecp5 -nowidelut -top synth_sdp_4096x36; select -assert-count 8 t:DP16KD"
	yosys -q -l $(LIB_BUILD)/synth_tmr.log -p "$(LIB_SYNTH) --top synth_tmr_4; synth_ecp5 -nowidelut -top synth_tmr_4; select -assert-count 12 t:TRELLIS_FF"
