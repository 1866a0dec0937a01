# Budget stage judges every unit

The stage ran `scripts/unit_budget.py` on the netlists of three earlier builds that were still in the build folders: the image before the reset, pause and watchdog mends (the netlist whose figures the README quoted as 4,535 and 1,447), the image of 3d39901, and the image of 3d39901 with the slow unit's source-copy mend, which changes no file of the host port or the register block. It then ran in `make budget` on the merged image of 249a5ec.

## Cause

Until now the stage printed a unit over its allocation as a miss and passed, so the registers and supervision went from 1,447 to 1,516 LUT4 against 1,500 without a failure. While the check was made to fail, the per-unit figure itself proved unstable. synth_ecp5 names a cell after a net it touches. Where the output net of a logic cell has no name from the RTL, its autoname pass walks from the nearest named net, which may be an input of another unit, so whole cones of logic change units when a name appears or goes anywhere nearby. Between the last two netlists, which differ only in the slow unit, 239 LUT4 named `registers.ack_LUT4_D...` appeared, and the host protocol lost 266.

## Fix

The stage now gives a logic cell whose output net carries no RTL name to the units of the cells it drives, shared equally, and judges that total. A cell that drives a net named in the RTL keeps the instance of its own name, and so do flip-flops, RAMs and other primitives. The table keeps the by-name figure beside it. A unit over its allocation fails unless `flow/unit_misses.txt` lists it, a listed unit fails above its listed figure or once it is back within its allocation, and an instance in no unit fails. The tile check runs even when a unit fails, and its listed figure is back at 7,948.

| Unit (by name / judged total) | before the mends | 3d39901 | 3d39901 with the slow mend | 249a5ec | 739adcc |
|---|---|---|---|---|---|
| Slow network solver and interface | 6,450 / 6,547 | 6,465 / 6,557 | 6,459 / 6,556 | 6,474 / 6,564 | 6,474 / 6,568 |
| Scope capture and trigger | 3,391 / 3,401 | 3,387 / 3,413 | 3,506 / 3,417 | 3,391 / 3,401 | 3,432 / 3,403 |
| Ethernet MAC and protocol | 4,535 / 4,602 | 5,041 / 5,069 | 4,738 / 5,087 | 4,430 / 4,421 | 4,399 / 4,410 |
| Registers and supervision | 1,447 / 1,367 | 1,516 / 1,444 | 1,745 / 1,438 | 1,358 / 1,346 | 1,375 / 1,343 |
| Flip-flop tile bound | 7,948 | 7,949 | 7,949 | 7,869 | 7,867 |
| Packed TRELLIS_COMB | 58,772 | 59,348 | 59,319 | 58,607 | 58,597 |
| Fast subnet engines 0 to 3, judged totals | | 8,261 to 8,364 | | 8,250 to 8,366 | 8,252 to 8,370 |

On the judged total the registers and supervision were within their allocation already on 3d39901 (1,444), so on that commit the stage fails for the MAC and host port above the 4,535 that bounds them and for the tile bound above 7,948, not for the registers. After the area mends every unit but the two listed ones is within its allocation on both figures, and the stage passes on 249a5ec:

```
budget: Ethernet MAC and protocol               3476    435      14    4430    4421    4000  OVER by 421, listed at 4535
budget: registers and supervision                952     83      40    1358    1346    1500  within
budget: listed miss: slow network solver and interface 6564 LUT4 against 5500, listed at 6564: ...
budget: PASS packed TRELLIS_COMB 58607 of 83640 (70.07%), ceiling 62730 (75%), 4123 to spare
ff_tiles: at least 7869 of 10455 logic tiles (75.3%)
```

The slow unit was first listed at 6,557, its judged total on the RTL that the README quoted at 6,522 by name. With its RTL fixed after the source-copy mend, its judged total was 6,556 on that branch alone and 6,552 to 6,564 in the merged builds of the other units' mends, so the judged totals still move by about 12 LUT4 from changes outside a unit. It is listed at 6,564, its total on 249a5ec. The MAC's timing work (739adcc) then moved it to 6,568 with its RTL still unchanged, so the stage lets a listed unit pass up to 20 LUT4 above its figure. An allocation has no such margin, and a unit that is not listed fails one LUT4 over it. `budget-test` passes 23 cases, among them a netlist where a cell named after a register-block net drives a link flip-flop and is counted in the link.

## Not checked

The attribution was compared on these three netlists only. A logic cell shared by several units is split evenly, which is a convention, not a measurement of where the logic belongs. No hierarchical synthesis was run to compare the totals with per-module figures.
