Pin and bank plan
=================

The image runs on an LFE5U-85F-8BG554. The CABGA554 package bonds 259 user
I/O pins in eight banks, and the plan places all 147 port bits of
``dovetail_top`` on them. Gate inputs and board controls take the top banks
at 3.3 V, the analog link and the PHY take the upper halves of the sides at
2.5 V, and the SDRAM takes the bottom banks and the lower halves of the sides
at 3.3 V. Pins, banks, pair letters and pin functions come from the Trellis
database (``iodb.json`` for the LFE5U-85F).

The plan is kept in three files:

* ``constraints/dovetail.lpf`` holds a ``LOCATE`` and an ``IOBUF`` line for
  every port bit and the frequencies of the two clock input pins.
* ``constraints/clocks.lpf`` holds the frequencies of the internal clock nets.
  You can adjust it when the top level names its clocks differently.
* ``constraints/ports.txt`` is the committed list of top-level ports. The
  check reads ``rtl/top/dovetail_top.sv`` instead when it exists, and it fails
  if the two lists differ.

Banks
-----

======  ======  =====  ======  ====  =====  =====  =======================================
Bank    Side    VCCIO  Bonded  Used  Flash  Spare  Contents
======  ======  =====  ======  ====  =====  =====  =======================================
0       top     3.3 V  32      30    0      2      ref_clk, reset_n, led_n, gates 0 to 23
1       top     3.3 V  40      30    0      10     gates 24 to 51, trip_n
2       right   2.5 V  32      10    0      22     5 link pairs
3       right   3.3 V  48      16    0      32     SDRAM data 16 to 31
4       bottom  3.3 V  14      14    0      0      SDRAM clock, command, bank, address 0 to 4
6       left    3.3 V  48      24    0      24     SDRAM data 0 to 15, check bits 32 to 39
7       left    2.5 V  32      25    0      7      5 link pairs, RGMII, MDIO, PHY reset
8       bottom  3.3 V  13      8     3      2      SDRAM address 5 to 12, configuration flash
All                    259     157   3      99
======  ======  =====  ======  ====  =====  =====  =======================================

An LVDS pair counts as two used pins. ``make pins-check`` computes these
counts from the plan and the database and fails if this table differs.

The top banks carry 60 port bits on 72 pins: 52 gate inputs (48 in use and 4
reserved for the later change), ref_clk, reset_n, two trip outputs and four
LEDs. The 12 spare top pins include A3, the complement of the ref_clk pin,
which should stay unconnected to keep the reference quiet.

The bottom edge bonds only 27 pins, 14 in bank 4 and 13 in bank 8. Every bank
8 pin is a dual-purpose configuration pin. With the flash in single SPI mode
the flash uses CSSPIN (AA2), MOSI (AE2) and MISO (AD2) besides the dedicated
CCLK pin, so 10 bank 8 pins are free after configuration. Together with bank
4 that gives 24 pins for the 22 SDRAM address and control pins (13 address,
2 bank address, clock, CKE, CS_N, RAS_N, CAS_N, WE_N and DQM), with 2 spare.
In quad SPI mode D2 (AF2) and D3 (AE1) are flash pins too, which would leave
exactly 22 pins and wire the flash IO2 and IO3 lines to SDRAM address bits,
so the board must strap the flash for single SPI mode.

The 40 SDRAM data and check bits cannot fit on the bottom, so they take the
lower halves of the sides. Banks 3 and 6 have 48 pins each. Each x8 device
keeps its byte lane on one side: bytes 0 and 1 and the check byte in bank 6,
bytes 2 and 3 in bank 3.

The ten link pairs need true LVDS drivers, which exist only on the A/B pairs
of the left and right banks at 2.5 V. Banks 2 and 7 have eight A/B pairs
each. The link takes five pairs in each bank (rows 14, 17, 20, 35 and 38),
which leaves every PLL input and clock input pair of those banks free. Bank 7
also carries the 15 RGMII and management pins on its C and D pins, all at
2.5 V.

Clock inputs
------------

==========  ====  ====  ==============  ========  ===================================
Port        Pin   Bank  Function        Freq.     Use
==========  ====  ====  ==============  ========  ===================================
ref_clk     A2    0     ULC_GPLL1T_IN   25 MHz    reference of PLL A and PLL B
rgmii_rxc   N6    7     PCLKT7_0        125 MHz   receive clock from the PHY
==========  ====  ====  ==============  ========  ===================================

A2 is a dedicated PLL reference input of the upper left corner, so PLL A
should be placed in that corner. PLL B then takes ref_clk through the primary
clock network. N6 is PCLKT7_0 in the database, which confirms the pin given
in the architecture. The receive data and control pins sit in the same rows
(41 and 44 of bank 7) as N6.

Ports
-----

Every gate input has a weak pull-down, so an unplugged isolator reads as gate
off. Outputs at 3.3 V drive 8 mA. The tools apply ``DRIVE`` only to 3.3 V
pins, so the 2.5 V pins carry none.

======================  ===========================================  ====  ==========  =====================
Port                    Pins, lowest bit first                       Bank  Standard    Attributes
======================  ===========================================  ====  ==========  =====================
ref_clk                 A2                                           0     LVCMOS33
reset_n                 C11                                          0     LVCMOS33    PULLMODE=UP
led_n[3:0]              B11 E11 D11 A12                              0     LVCMOS33    DRIVE=8
gate_in[7:0]            B4 A4 D5 C5 E6 D6 C6 B6                      0     LVCMOS33    PULLMODE=DOWN
gate_in[15:8]           A5 A6 A8 A9 B8 C8 E8 D8                      0     LVCMOS33    PULLMODE=DOWN
gate_in[23:16]          D9 C9 E10 D10 C10 B10 A10 A11                0     LVCMOS33    PULLMODE=DOWN
gate_in[31:24]          B13 B14 A14 A15 D16 E16 B16 C16              1     LVCMOS33    PULLMODE=DOWN
gate_in[39:32]          A16 A17 B17 C17 D17 E17 C18 D18              1     LVCMOS33    PULLMODE=DOWN
gate_in[47:40]          E19 D19 C19 B19 A18 A19 A21 A22              1     LVCMOS33    PULLMODE=DOWN
gate_in[51:48]          B21 C21 D21 E21                              1     LVCMOS33    PULLMODE=DOWN
trip_n[1:0]             C22 D22                                      1     LVCMOS33    DRIVE=8
link_clk                D23 (D24)                                    2     LVDS
link_frame              D25 (E26)                                    2     LVDS
link_data[2:0]          F25 F22 J21 (F26 F23 K21)                    2     LVDS
link_data[7:3]          D4 D2 F2 F5 J6 (D3 E1 F1 F4 K6)              7     LVDS
rgmii_rxc               N6                                           7     LVCMOS25
rgmii_rx_ctl            N5                                           7     LVCMOS25
rgmii_rxd[3:0]          M6 M4 H4 L5                                  7     LVCMOS25
rgmii_txc               C4                                           7     LVCMOS25    SLEWRATE=FAST
rgmii_tx_ctl            C3                                           7     LVCMOS25    SLEWRATE=FAST
rgmii_txd[3:0]          B1 B3 E3 D1                                  7     LVCMOS25    SLEWRATE=FAST
mdc                     E4                                           7     LVCMOS25
mdio                    F3                                           7     LVCMOS25    PULLMODE=UP
phy_reset_n             H6                                           7     LVCMOS25
sdram_clk               AA22                                         4     LVCMOS33    DRIVE=8 SLEWRATE=FAST
sdram_cke               AA23                                         4     LVCMOS33    DRIVE=8 SLEWRATE=FAST
sdram_cs_n              AB24                                         4     LVCMOS33    DRIVE=8 SLEWRATE=FAST
sdram_ras_n             AA24                                         4     LVCMOS33    DRIVE=8 SLEWRATE=FAST
sdram_cas_n             AB25                                         4     LVCMOS33    DRIVE=8 SLEWRATE=FAST
sdram_we_n              AA25                                         4     LVCMOS33    DRIVE=8 SLEWRATE=FAST
sdram_dqm               AE25                                         4     LVCMOS33    DRIVE=8 SLEWRATE=FAST
sdram_ba[1:0]           AD25 AF25                                    4     LVCMOS33    DRIVE=8 SLEWRATE=FAST
sdram_a[4:0]            AE26 AD26 AC26 AB26 AA26                     4     LVCMOS33    DRIVE=8 SLEWRATE=FAST
sdram_a[12:5]           AA1 AB1 AC1 AD1 AE1 AF2 AB2 AC2              8     LVCMOS33    DRIVE=8 SLEWRATE=FAST
sdram_dq[7:0]           V3 W1 V1 U2 U1 T1 P2 P1                      6     LVCMOS33    DRIVE=8 SLEWRATE=FAST
sdram_dq[15:8]          T2 R1 T3 U3 R3 P3 W4 V6                      6     LVCMOS33    DRIVE=8 SLEWRATE=FAST
sdram_dq[23:16]         V24 W26 V26 U25 U26 T26 P25 P26              3     LVCMOS33    DRIVE=8 SLEWRATE=FAST
sdram_dq[31:24]         T25 R26 T24 U24 R24 P24 W23 V21              3     LVCMOS33    DRIVE=8 SLEWRATE=FAST
sdram_dq[39:32]         W5 W6 V4 U5 U6 U4 R4 T5                      6     LVCMOS33    DRIVE=8 SLEWRATE=FAST
======================  ===========================================  ====  ==========  =====================

For an LVDS port only the true pin is constrained. The complement pin, shown
in parentheses, is taken by the same buffer. The SDRAM data pins also carry
``PULLMODE=NONE``.

The gate pins follow the leg numbering of Data formats and arithmetic. Engine 0 uses
gate_in[11:0] and engine 1 gate_in[23:12] in bank 0, engines 2 and 3 use
gate_in[35:24] and gate_in[47:36] in bank 1, and the reserved pins 48 to 51
sit next to them in bank 1.

Internal clocks
---------------

The PLL and oscillator outputs are constrained by net name in
``constraints/clocks.lpf``. The top level must use these names, or you adjust
the file.

============  =========  =================================
Net           Frequency  Source
============  =========  =================================
gate_clk      150 MHz    PLL A CLKOP
solve_clk     90 MHz     PLL A CLKOS
eth_tx_clk    125 MHz    PLL B CLKOP
mem_clk       100 MHz    PLL B CLKOS
eth_txc_clk   125 MHz    PLL B CLKOS2, 90 degrees
mem_rd_clk    100 MHz    PLL B CLKOS3, no load
sup_clk       38.75 MHz  OSCG, divide by 8
============  =========  =================================

sup_clk is constrained at 44.6 MHz, its nominal frequency raised by the
assumed OSCG tolerance of 15%, because the oscillator is not trimmed.

Board requirements
------------------

The plan holds only if the board meets these conditions:

* The flash is strapped for single SPI mode, and its WP# and HOLD# pins are
  tied high on the board rather than wired to D2 and D3.
* Bank 8 runs at 3.3 V, which the flash must accept.
* The link pairs leave the FPGA on both sides, so their board traces must be
  matched from the pin to the connector. The clock and frame pairs are in
  bank 2, and the skew between the two sides inside the FPGA is not reported
  by nextpnr.
* Before configuration the trip outputs are not driven. The board must hold
  trip_n at its asserted level with a resistor, so that an unconfigured FPGA
  reads as tripped.

Checking the plan
-----------------

``make pins-check`` runs ``scripts/check_pins.py`` on the plan. It reads the
LPF files, the port list and the device database, and it fails on any of the
following:

==========  ===================================================================
Check       Fails when
==========  ===================================================================
syntax      an LPF statement cannot be parsed
ports       a constrained name is not a top-level port
site        a port bit has no ``LOCATE``
io-type     a port bit has no ``IO_TYPE``, an unsupported attribute, or
            ``DRIVE`` on a pin below 3.3 V
package     a site is not a CABGA554 pin
unique      a pin is used twice, counting LVDS complement pins
vccio       a bank has two VCCIO voltages
lvds        an LVDS port is off an A pin, in a bank without true LVDS, or a
            link port is outside banks 2 and 7
top         a gate, ref_clk, reset_n, trip or LED pin is outside banks 0 and 1
            or not LVCMOS33
sdram       an SDRAM control pin is outside banks 4 and 8, a data pin outside
            banks 3 and 6, or a pin is not LVCMOS33
flash       a port uses CSSPIN, MOSI or MISO in bank 8
rgmii       an RGMII or management pin is outside bank 7 or not LVCMOS25, or
            rgmii_rxc is not on PCLKT7_0
ref-clk     ref_clk is not on A2, or A2 is not a PLL reference input
frequency   ref_clk is not constrained at 25 MHz or rgmii_rxc at 125 MHz
document    the bank table of this guide differs from the plan
==========  ===================================================================

A missing database, port list or LPF file fails the run as well, and the
target confirms this with a database path that does not exist. The same
target runs every bad plan in ``tests/cases/pins``. Each case is an LPF
fragment applied on top of the real plan, with an optional ``.ports`` file of
extra ports and an optional ``.sv`` top level, and its ``# expect:`` line
names the checks that must fail. A case passes only when exactly those checks
fail.

``make pins-pnr`` writes a placement stub with every port, synthesizes it with
yosys, places and routes it with nextpnr-ecp5 against both LPF files and packs
it with ecppack. It fails on any nextpnr error or warning other than the
absent PLL nets, and when ref_clk or rgmii_rxc is not timed at its frequency.
The target also feeds the log check a log with an extra warning, one without
the ref_clk timing and one cut short, and each of them must fail on its own
check. The whole target takes about 10 seconds.
The stub contains no PLLs, so the internal clock lines are only parsed there.
I/O timing is not analysed by nextpnr, so the interface budgets in the
specification are the only check of the pin timing.
