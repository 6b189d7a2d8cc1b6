# Link controller, the tool's second and third full-size runs (stopped before a routed result)

Both ran from the frozen start with the tool at `9be8670` (run 2, folder `build/link_ctrl/scan2`)
and `1d10e41`'s parent (run 3, `build/link_ctrl/scan3`), with the hold target at 10 ps.

## Pass 2

| figure | run 2 | run 3 |
|---|---|---|
| hops below the target after round 1 | 882 | 851 |
| after rounds 2, 3 and 4 | 108, 3, 1 | 32, 2, 0 |
| pass 2 time | 480 s | 490 s |
| tool cells in the database after pass 2 | | 2,239 (1,393 `HB1xp67`, 447 `HB2xp67`, 272 `HB3xp67`, 114 `HB4xp67`, 10 `BUFx2`, 3 latches) |
| their area (LEF footprint) | 171.3 um2 (report) | 150.6 um2, 2.17% of the 6,937.6 um2 of standard cells |
| planner's scan wire estimate | 16,335 um | 15,999 um |

Run 3 differs from run 2 only in the choice of delay cells, by least area rather than least delay.
The first round leaves several hundred hops short although the prediction matches the timer on
hops without cells, because the cells' `ldelay` is taken at one nominal slew and load without the
early derate, so the rounds on measured slack add or grow about 300 cells.

The flow's own repair after pass 2 still found about 1,350 hold violations in its view and added
1,042 buffers in run 3 (2,842 in run 2). We checked two of its worst scan endpoints afterwards in a
session set up as the flow's, on the repaired database: both held (+15.6 and +37.3 ps) and agree
with the tool's view within 1 ps. Which of the flow's buffers serve scan hops only is for the scan
metrics on a routed result; none was reached in these runs.

## Routing

Run 2's detailed routing stopped with DRT-0255 again, on the same SRAM pins as the first run. The
cause is the floorplan: the upper row of SRAMs sits at y = 89.640 um, half an M4 track pitch
(24 nm) off the grid, so none of its pins has access, while the lower row at 47.520 um is on the
grid. `flow/macro_on_track.tcl`, run before global routing in every branch, moves such macros onto
the grid. Run 3 was stopped at global routing because it had started before that fix and because
the baseline had meanwhile moved to a new clock tree set-up (SRAM clock pins hung on the register
tree after the tree is built), which the tool's run has to share. Run 4 is the run with both.
