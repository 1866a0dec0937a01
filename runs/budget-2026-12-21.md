# Logic budget check of the whole image

The plan holds the complete image at or below 75% of the device's 83,640 logic cells (TRELLIS_COMB) until a four-seed run shows that a denser image routes on two seeds. `make budget` now checks it in CI, after the `pack` stage, from the utilisation that `nextpnr-ecp5 --pack-only` writes to `build/flow/pack.log`. The ceiling is 62,730 cells. The same stage reports every unit's LUT4 count, each CCU2C counted twice, beside its allocation in the plan's table of units.

## Per-unit figures

The per-unit figures come from the flattened netlist of the `synth` stage (`build/flow/dovetail.json`), so no second synthesis is needed. `synth_ecp5` names each cell after the net it drives, and a flattened net keeps its instance path, so the first part of a cell name is the top-level instance. The script maps instances to units by name prefix. Cells driving a top-level net carry no instance name and are counted under registers and supervision (49 LUT4 on the image below). An instance that no unit names is listed as a miss. These figures include optimisation across unit boundaries and differ from the out-of-context figures of each unit record (an engine has 12,377 LUT4 and 1,373 CCU2C alone, 9,605 and 1,357 inside the image). Distributed RAM is shown beside the LUT4 count and not added to it.

A unit over its allocation is reported and listed as a miss, and the stage still passes. Only the 75% ceiling fails it. A unit whose own instance is missing is reported as absent, and cells of its other instances (the extrapolator for the slow solver) are shown beside it.

## First run

`make pack` and `scripts/unit_budget.py` on the RTL of commit a9ebfc9, the start of this branch. The branch's own image cannot be synthesized yet, because the top level still drives the link with the old state bus. The top level is wired to the streams when the engine streams exist.

```
budget: unit                                    LUT4  CCU2C DPR16X4   total   alloc  status
budget: fast subnet engine 0                    9605   1357      48   12319    9000  OVER by 3319
budget: fast subnet engine 1                    9592   1357      48   12306    9000  OVER by 3306
budget: fast subnet engine 2                    9524   1318      48   12160    9000  OVER by 3160
budget: fast subnet engine 3                    9432   1318      48   12068    9000  OVER by 3068
budget: slow network solver and interface       1802    558       0    2918    5500  absent (slow), others 2918
budget: gate capture                            2708      6       0    2720    2800  within
budget: analog link and scaling                 3521     34      62    3589    3200  OVER by 389
budget: scope capture and trigger                  0      0       0       0    3500  absent
budget: SDRAM controller and arbiter               0      0       0       0    2500  absent
budget: Ethernet MAC and protocol                  0      0       0       0    4000  absent
budget: registers and supervision               1289     67       0    1423    1500  within
budget: sum                                                           59503   59000
budget: 5 misses (reported, not failing)
budget: FAIL packed TRELLIS_COMB 63483 of 83640 (75.90%) is over the ceiling of 62730 (75%)
```

The image of a9ebfc9 is 753 cells over the ceiling before the slow solver, the scope, the SDRAM controller and the Ethernet port are built, so the stage fails on the present head of main as well. The four engines account for 12,853 LUT4 over their allocations.

## Estimate with the stream link and the snapshot

To see what the stream scaler and the snapshot cost in the whole image, a scratch copy of the top level (not committed), on the link RTL of commit cac899f, formed the four streams from today's state bus with a beat counter and a 4-to-1 selection per engine, tied the node stream and the leg duties to 0, and added `state_snapshot` on the register bus. The engines' read ports and the register block's state read were left in place.

| Figure | a9ebfc9 | Scratch top with stream link and snapshot |
|---|---|---|
| TRELLIS_COMB after packing | 63,483 (75.90%) | 65,977 (78.88%) |
| LUT4 before packing (logic, carry, RAM and RAMW) | 61,027 | 63,517 |
| RAM and RAMW LUTs (distributed RAM) | 1,016 and 508 | 2,168 and 1,084 |
| Analog link and scaling, LUT4 with CCU2C twice | 3,589 | 3,207, with 222 DPR16X4 instead of 62 |
| Registers and supervision, LUT4 with CCU2C twice | 1,423 | 2,558, with 128 DPR16X4 |

Each TRELLIS_DPR16X4 takes four RAM LUTs and two RAMW LUTs of the logic cells, so the link's 160 new distributed RAMs took about 960 cells that the allocation in LUT4 does not show. The committed link has 16 fewer. The registers figure also holds the scratch selection of the streams (about 1,500 LUT4 that synthesis names after top-level nets), which belongs in the engines once they stream, and the engines' own read ports (a 16-to-1 selection of 32 bits each) are still counted. These figures are therefore an upper bound for the link and snapshot, and the real image must be measured once the top level is wired.

## Bad inputs

`make budget-test` runs the script on committed inputs in `tests/cases/budget/`: pack-log excerpts taken from the run above with the TRELLIS_COMB line set to 76%, to one cell over the ceiling, to exactly the ceiling and removed, a hand-written netlist, and two netlists the runner writes (a link one LUT4 over its allocation, and one without a top module).

```
PASS  image at 76% fails  exit 1
PASS  image one cell over the ceiling fails  exit 1
PASS  image at the ceiling passes  exit 0
PASS  pack log without TRELLIS_COMB fails  exit 1
PASS  missing pack log fails  exit 1
PASS  missing netlist fails  exit 1
PASS  netlist without a top module fails  exit 1
PASS  unit over its allocation is a miss that passes  exit 0
PASS  unbuilt units are absent  exit 0
PASS  unknown instance is a miss  exit 0
10 passed, 0 failed
```

## Not checked

The instance names of the units not yet built (`slow`, `scope`, `sdram`, `host`, `mac`, `arbiter`, `watchdog`, `snapshot`) are expected names, and the table in `scripts/unit_budget.py` must follow the names the top level gives them. The budget stage was not run inside a full `make check`, and not on a clean clone.

## Distributed RAM counted in each unit

From commit after 44e75e1 the script adds six LUT4 for every TRELLIS_DPR16X4 to its unit's total, because a distributed RAM fills the four LUTs of two slices and the two of its RAMW slice, and the packed image showed those cells missing from every allocation. The same netlist of 05f25ee then gives a sum of 70,511 LUT4 against the allocations' 59,000, where the earlier count gave 63,263. The slow unit (497 DPR16X4) moves from 1,236 to 4,218 over its allocation, the scope from 619 to 1,483 and the registers and snapshot from 532 to 1,300. `make budget-test` holds a case with 3,195 LUT4 and one DPR16X4 in the link, which must read 3,201 and be reported over.

## Image inside the ceiling

The budget stage of the clean-clone CI run of 7b6c5e8, after the engines, the slow unit, the link, the registers and snapshot, the scope and the host port were cut in their own branches (each unit's run record dated 2026-12-22 gives its steps), reads:

```
budget: per-unit LUT4 from build/flow/dovetail.json
budget: unit                                    LUT4  CCU2C DPR16X4   total   alloc  status
budget: fast subnet engine 0                    5477   1443       0    8363    9000  within
budget: fast subnet engine 1                    5458   1443       0    8344    9000  within
budget: fast subnet engine 2                    5395   1434       0    8263    9000  within
budget: fast subnet engine 3                    5387   1437       0    8261    9000  within
budget: slow network solver and interface       3128    682     338    6520    5500  OVER by 1020
budget: gate capture                            2648      6       0    2660    2800  within
budget: analog link and scaling                 1299     28     238    2783    3200  within
budget: scope capture and trigger               2950    365       0    3680    3500  OVER by 180
budget: SDRAM controller and arbiter            1403    105       0    1613    2500  within
budget: Ethernet MAC and protocol               4109    537      19    5297    4000  OVER by 1297
budget: registers and supervision                912     91      40    1334    1500  within
budget: sum                                                           57118   59000
budget: 3 misses (reported, not failing)
budget: PASS packed TRELLIS_COMB 59851 of 83640 (71.56%), ceiling 62730 (75%), 2879 to spare
```

| Figure | 05f25ee | 7b6c5e8 |
|---|---|---|
| TRELLIS_COMB after packing | 73,370 (87.72%) | 59,851 (71.56%) |
| Sum of the units, distributed RAM counted | 70,511 | 57,118 |
| TRELLIS_DPR16X4 | 1,208 | 635 |
| TRELLIS_FF | 47,442 (56.7%) | 59,278 (70.9%) |
| DP16KD | 160 | 184 |

The image fits the ceiling with 2,879 cells to spare, so the listed miss was removed and the stage now fails an image over 62,730 cells outright. The slow unit, the scope and the MAC with the host port are still over their allocations and are reported as misses. The cuts traded logic cells for flip-flops (delay lines that feed one block RAM port a word a cycle, registers cleared and merged with an OR instead of wide selections), so TRELLIS_FF rose by 11,836.

## Run on bb9708b

The budget stage of the clean-clone CI run of bb9708b (the RTL of 44fedc5, after the second cuts of the host port and the scope) reads:

```
budget: per-unit LUT4 from build/flow/dovetail.json
budget: unit                                    LUT4  CCU2C DPR16X4   total   alloc  status
budget: fast subnet engine 0                    5503   1446       0    8395    9000  within
budget: fast subnet engine 1                    5464   1442       0    8348    9000  within
budget: fast subnet engine 2                    5379   1434       0    8247    9000  within
budget: fast subnet engine 3                    5380   1433       0    8246    9000  within
budget: slow network solver and interface       3058    682     338    6450    5500  OVER by 950
budget: gate capture                            2648      6       0    2660    2800  within
budget: analog link and scaling                 1336     28     238    2820    3200  within
budget: scope capture and trigger               2725    333       0    3391    3500  within
budget: SDRAM controller and arbiter            1386    105       0    1596    2500  within
budget: Ethernet MAC and protocol               3545    453      14    4535    4000  OVER by 535
budget: registers and supervision               1041     83      40    1447    1500  within
budget: sum                                                           56135   59000
budget: 2 misses (reported, not failing)
budget: PASS packed TRELLIS_COMB 58772 of 83640 (70.27%), ceiling 62730 (75%), 3958 to spare
ff_tiles: at least 7948 of 10455 logic tiles (76.0%)
ff_tiles: MISS (listed) 7948 tiles is over the ceiling of 6273 (60%); listed at 7948: the flip-flops need 76.0
```

The scope is inside its allocation and the MAC and host port are 535 over it. The figure of the scope holds 512 LUT4 of the engines' export OR, which synthesis names after the scope's input net, so each engine shows 128 LUT4 less than its own logic.
