`verilator_config
lint_off -rule PINCONNECTEMPTY -file "*rtl/sdram/*"
lint_off -rule UNUSEDPARAM -file "*tb/prims/*"
