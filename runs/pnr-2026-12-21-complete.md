# Place and route of the complete image

Commit 1b15651 is the first image with every unit wired: four engines with their state export, the slow-network solver with the time-shared extrapolator, gate capture, scaler and link, state snapshot, scope, SDRAM controller, Ethernet MAC and host port. It was synthesized with `synth_ecp5 -nowidelut`, the engine's row adders kept as CCU2C cells (`--blackboxed-module CCU2C -DENGINE_CARRY_CELLS`), and placed and routed with `make -k -j4 pnr-seeds` (nextpnr-ecp5 0.11, `--placer static --router router1 --timing-allow-fail`, one thread per seed, seeds 1 to 4 side by side). sup_clk is constrained at 44.6 MHz.

## Utilization

| Resource | Used | Available | |
|---|---|---|---|
| TRELLIS_COMB (LUT4, carry and distributed RAM) | 73,408 | 83,640 | 87.8% |
| TRELLIS_FF | 47,439 | 83,640 | 56.7% |
| DP16KD | 160 | 208 | 76.9% |
| MULT18X18D | 146 | 156 | 93.6% |
| TRELLIS_RAMW | 1,208 | 10,455 | 11.6% |

The budget stage gives the LUT4 of each unit, each CCU2C counted twice, from the same synthesis:

| Unit | LUT4 | CCU2C | DPR16X4 | Total | Allocation |
|---|---|---|---|---|---|
| Engine 0 to 3 | 6,501 to 6,629 | 1,434 to 1,443 | 48 each | 9,369 to 9,515 | 9,000 each |
| Slow solver and extrapolator | 5,076 | 775 | 497 | 6,626 | 5,500 |
| Gate capture | 2,630 | 6 | 0 | 2,642 | 2,800 |
| Analog link and scaling | 2,667 | 45 | 206 | 2,757 | 3,200 |
| Scope | 3,374 | 371 | 144 | 4,116 | 3,500 |
| SDRAM controller and arbiter | 1,395 | 106 | 0 | 1,607 | 2,500 |
| Ethernet MAC and host port | 4,233 | 685 | 41 | 5,603 | 4,000 |
| Registers, snapshot, supervision | 1,954 | 91 | 128 | 2,136 | 1,500 |
| Sum | | | | 63,305 | 59,000 |

The LUT4 sum is 63,305, and the packed figure is 10,100 cells above it. Most of the gap is distributed RAM: 1,208 TRELLIS_RAMW, each with the two LUT4 of its slice taken as memory, and the slices around them that the packer cannot fill.

![Placement of seed 1, not routed](pnr-2026-12-21-complete-placement.png)

The picture (`scripts/placement_png.py`, from a placement-only run of seed 1 with `--no-route`) shows engine 0 in red at the left, engine 1 in green at the upper right, engine 2 in blue at the right, engine 3 in orange split between the top and the lower right, the slow unit in pink along the bottom, the scope in yellow spread through the middle between all four engines, the host port and MAC in dark green at the lower left near the RGMII pins, the SDRAM controller in white at the bottom left, gate capture in purple along the top and the link in cyan between the engines.

## Placement

Every seed legalised. The estimates after placement:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| gate_clk | 150 MHz | 121.02 | 117.81 | 122.87 | 129.79 |
| solve_clk | 90 MHz | 63.88 | 64.29 | 69.97 | 63.38 |
| mem_clk | 100 MHz | 100.27 | 95.96 | 92.10 | 69.09 |
| eth_tx_clk | 125 MHz | 137.46 | 137.65 | 131.15 | 123.69 |
| rgmii_rxc | 125 MHz | 161.60 | 159.87 | 148.96 | 161.47 |
| sup_clk | 44.6 MHz | 174.52 | 163.56 | 148.63 | 143.35 |
| jtag.jtck | 12 MHz | 146.39 | 178.86 | 153.35 | 180.86 |

Against the image of b11cf9c (75.8%), the gate_clk estimate rose from 70.69 to between 117.81 and 129.79 MHz, which is the mailbox's per-slice flag copies, and solve_clk from 56.06 to between 63.38 and 69.97 MHz.

## Routing

No seed finished routing in the time of this record. router1 started every seed from about 338,000 arcs, and the arcs still to route fell as follows:

| Seed | Arcs at the start | Arcs left | Routing time so far |
|---|---|---|---|
| 1 | 337,952 | 138,725 | 6,352 s |
| 2 | 338,177 | 230,406 | 6,513 s |
| 3 | 337,849 | 244,745 | 6,559 s |
| 4 | 338,010 | 219,024 | 6,234 s |

The image of b11cf9c (75.8%) routed completely on its seed 2 in 6,367 s. At the same time into routing, the best seed of this image still has about 40% of its arcs to route, and the others about 65 to 70%, so none of them will finish within the hours that one run may take. The four runs were stopped at these figures. No routed timing, hold estimate or crossing delay exists for this image.

## Causes and what limits the image

The image is 12.8 points over the plan's ceiling of 75%, and the last image that routed (b11cf9c) had 75.8% and routed on one seed of four. The routers start from about 338,000 arcs and the overuse falls far more slowly than on that image. Three causes stand out. Every new unit except gate capture, the link and the SDRAM controller is over its allocation. The distributed RAM of the slow unit, the scaler, the scope and the snapshot costs about 10,000 cells that the allocations do not count. The scope's probe selection reads every engine's export stream, the node stream, the external channels and all 52 gate records, so the placer spreads it between all four engines, where it competes with the engines' own product and coefficient nets.

The fixes that follow from this run: move the distributed memories of the slow unit, the scaler, the scope and the snapshot into block RAM (48 DP16KD are free), bring the engines, slow unit, scope and host port down to their allocations, and give the scope narrower reads of the engines, for example one export word per cycle instead of whole beats.

## Four-state run

`make fourstate` on the RTL of 1b15651 with the fault table of 7e26a89: the scenarios locked, early and second_reset pass with every unit wired, and no control output is unknown after reset. Three of the four planted faults are caught. The fault that removes the reset of the SDRAM controller's CKE register is not caught, because the pins read known from the start of the run; its cause was not found.

## Not checked

No seed routed, so there is no routed timing, no hold estimate, no crossing delay and no bitstream for this image. No I/O timing is analysed.
