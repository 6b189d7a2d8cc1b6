# Link controller, the tool's fourth full-size run

Tool and flow at `df5d161` (the tool's code as of `9be8670` plus the least-area delay cells, and the
flow's new clock tree set-up shared with the baseline). Folder `build/link_ctrl/scan4`, built by
`make link-scan-final LINK_SCAN=scan4`.

## Pass 1, after placement (44 s)

    total scan_flops 8728
    total off_chain synchronizer 278
    total chains 16
    total longest_chain 546
    total longest_over_mean 1.0009
    total added_cells 14 area_um2 1.4580
    total removed_cells 9032

The 278 off-chain flops are the 264 stages of the `link_sync` synchronizers and the 14
asynchronous-clear reset synchronizer flops, all found by structure from the SDC. Three lockup
latches join the classes (rx fall, tx fall, rx rise on chain 0; rx rise to core rise on chain 5;
core rise to tx rise on chain 15) and 9,018 tie cells that held SI low were removed.

## Pass 2, in the post-tree hook (288 s)

| round | hops below the 10 ps target before it |
|---|---|
| 1 | (planned from the model) |
| 2 | 885 |
| 3 | 14 |
| 4 | 2 |
| after 4 | 0; worst hop 10.0 ps, worst shift setup 4,615 ps (tool's shift view, fast and slow) |

The database after the tree then held 2,208 tool cells of 147.2 um2 (1,365 `HB1xp67`, 513
`HB2xp67`, 245 `HB3xp67`, 72 `HB4xp67`, 10 `BUFx2`, two `DLLx1` and one `DHLx1`). The flow's repair
found 1,470 hold violations in its own view and added 1,216 buffers, 186 of them (`HB4xp67`,
19.0 um2) on nets that serve scan hops only.

## Figures before routing

| figure | stock baseline | alnasl-scan | source |
|---|---|---|---|
| chains, longest over mean | 16, 1.2136 | 16, 1.0009 | SCANDEF; shift checker |
| shift checker on the post-tree netlist | not run | 16 of 16 chains pass, 60 s | `tests/cases/link_ctrl/flow/shift_check.sh scan4 4_cts` |
| scan wire after stitching (pin-tree estimate on the placed database) | 18,228 um | 14,403 um | `tcl/alnasl/metrics.tcl` with estimates |
| scan wire after the tree (same estimate, delay cells included) | not reached | 20,657 um | same |
| scan area after the tree and the flow's repair | not reached | 166.2 um2, 2.19% of 7,577 um2 | same |

The area misses the 2% bar. About 5,200 of the 8,700 hops join flops of two leaf clock nets, and
each such hop loses its CRPR credit and needs a delay cell at the 10 ps target; pass 1's strips,
cut before the tree exists, share each leaf among about four chains. Pass 2 relocation that gives
each chain whole leaves is the next step; it is not built.

## Routing

The chains over the placement (SRAMs in green, one colour a chain, straight lines to the scan
ports on the south edge) are in `scan_run4_chains.png`, drawn by `tools/chains_png.py` from the
last snapshot and the SCANDEF of pass 2.

Detailed routing finished with no DRT-0255 (12,564 violations after the first iteration, 806
after the third, 5 after the fourth, then none), so moving the upper SRAM row onto the M4 grid
removed the fault that stopped runs 1 and 2. The make step then stopped on a syntax error of
`flow/stage.sh`, which was being edited while it ran; the route result itself was written, and the
figures below come from `5_route.odb`. The finish stage (final report, GDS) did not run.

| figure on the routed database | value | source |
|---|---|---|
| shift checker | 16 of 16 chains pass, longest over mean 1.0009 | `shift_check.sh scan4 5_route` |
| scan wire (routed, scan-only branches) | 20,573 um of 215,903 um | `tcl/alnasl/metrics.tcl` |
| scan area | 188.1 um2, 2.47% of 7,614 um2: tool 147.2 um2, flow's repair on scan hops 40.9 um2 (186 `HB4xp67` after the tree, 301 `BUFx2` at global routing) | same |

The finish stage ran in the next session on the kept route database (`build/link_ctrl/scan4_finish.sh`,
ORFS called directly because the stage stamps predate later edits of the tool), and sign-off's
timing group ran on `6_final.odb` twice: before and after the shift SDC bounded the crossings into
the SRAMs' data pins. The second run, with the constraints and sign-off configuration of `b994ac5`:

| sign-off figure | run 4 | stock baseline |
|---|---|---|
| functional setup, worst at SS / FF / TT | +83.9 / +658.8 / +609.9 ps | +106.8 / +665.7 / +613.3 ps |
| functional hold, worst | -3.7 ps at FF, one SI hop | +0.3 ps at FF |
| shift hold misses (SS, FF) | 4 and 5: scan-in hops, and one SI hop at FF (-27.1 ps worst) | 2 and 2, scan-in hops |
| scan-out hold misses (SS, FF) | 1 and 1, scan_out[15] | none |
| slew, capacitance | no pin over | no pin over |
| clock pin slew at TT | passes | 6 pins at 60.9 ps over 60 ps |
| ports without a buffer | 22 (scan_en to the clock gates' test pins, scan ports) | 13 scan-in ports |

Before the SDC fix the shift mode at FF also failed 124 crossing paths into the SRAMs' write data
(constraints of `26a0336`). Placement, routing, crossings and equivalence were not run on run 4;
run 6 took its place.
