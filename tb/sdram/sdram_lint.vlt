`verilator_config

// Unused outputs of primitives and mailboxes are left open by name on purpose
lint_off -rule PINCONNECTEMPTY -file "*rtl/sdram/*"

// The primitive models stand in for the device and are not part of the design
lint_off -rule UNUSEDPARAM -file "*tb/prims/*"
