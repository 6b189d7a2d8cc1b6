# Link controller, the tool's first full-size run (failed at detailed routing)

Run from commit `a01c472`'s parent tree (`75fdb90` tool, with `e9888be`'s fork fix) on the frozen
start: pass 1 on a copy of `3_place.odb`, the tree with pass 2 in the post-tree hook, the flow's
repair, routing. Folder `build/link_ctrl/scan`.

## What happened

Pass 1 built 16 chains of 545 and 546 flops (8,728 scan flops, longest over mean 1.0009) with three
lockup latches and eleven buffers, removed 9,018 tie cells that held SI pins low, and took 48 s.
Its own estimate of the scan wire was 11,838 um.

Pass 2 first stopped on a chain that forked: a flop that the reorder moved to a neighbouring chain
kept its old delay cell on the old driver's net. The planner now removes every old cell that no
kept hop uses (`e9888be`). The rerun's first round then found 6,084 hops below the 20 ps target,
because the tool's shift view, which now carries the SDC's 10 ps hold uncertainty and 5% derate,
measured far less slack than the planner had predicted: the prediction used the early clock
arrival at both ends and so missed the derate on the non-common clock path of every hop between
leaf clusters. Four rounds on measured slack brought the misses to 156, then the pass ended with:

    total added_cells 6972 area_um2 534.2841

which is 7.7% of the standard-cell area against the 2% bar. The flow's repair added 325 hold
buffers and about 2,600 buffers for setup, mostly on SRAM address paths. Global routing had no
overflow (18.7% of the resources), but detailed routing stopped with DRT-0255 (no path) on twelve
nets, SRAM read data among them, at the SRAMs' pin edges.

## What followed

* The planner's hold prediction now uses the capture's late arrival, the CRPR credit at the deepest
  common clock net, and the derated clock-to-output. Its error against the shift view went from a
  median of 11.1 ps (up to 31 ps) to 0.0 ps (within 0.1 ps) (`a01c472`).
* The reorder now weighs a hold shortfall by the area of the cells it needs (`9be8670`).
* The hold target of the link controller's chain spec is the flow's own hold margin, 10 ps, on top
  of the uncertainty that the view now carries.

The second run is `scan_run2.md`.
