`verilator_config
lint_off -rule UNUSEDPARAM -file "*/bf_pkg.sv"
lint_off -rule DECLFILENAME
