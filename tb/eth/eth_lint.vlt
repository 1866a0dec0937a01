`verilator_config

// The primitive models stand in for the device
lint_off -file "*tb/prims/*"
lint_off -rule ZERODLY -file "*tb/prims/*"

// Unused handshake outputs of the address mailboxes are left open by name
lint_off -rule PINCONNECTEMPTY -file "*rtl/eth/eth_core.sv"

// The FIFO and counter crossings take the other side's reset as an asynchronous assert
lint_off -rule SYNCASYNCNET -file "*rtl/eth/*"

// The transmitter counts payload words by tx_length, so the flag bits of the FIFO word are not read
lint_off -rule UNUSEDSIGNAL -file "*rtl/eth/eth_tx.sv" -match "*'fifo_data'[35:32]*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/eth/eth_rx_read.sv" -match "*'fifo_data'[34]*"
