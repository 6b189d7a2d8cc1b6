# Link controller: frozen start

The start is the placed database `build/link_ctrl/start/results/asap7/link_ctrl/base/3_place.odb`,
built by `make link-start` (stock ORFS on asap7: synthesis, floorplan with the scan swap, placement).
Every back end (the stock baseline, the noise reruns and the stitcher's run) starts from a copy of it.

## Sources

| item | value |
|---|---|
| block hash (`tools/block_hash.sh link_ctrl`) | `2ac9c31fb5a4bbb29e45acdd65fc2d933868b76fb88a1da32c56fb2a2d60781e` (the sources and settings of `00dfec3`) |
| `3_place.odb` (SHA-256) | `aca16e14359a3c4f907806ddab135b45726113d2b52ccedf8309757f8c0ef001` |
| full size | `LANES=4` |
| core clock | 1.9 ns (transmit and receive 3.8 ns) |
| tools | OpenROAD 26Q2, Yosys 0.69+post, ORFS in `$FLOW_HOME` |

The hash covers `rtl/`, `constraints/` and `flow/` of the block and the shared `flow/` scripts, so
it also moves when only the stitching settings or the verdict rows change. The stage stamps under
`build/link_ctrl/start/stamps/` list the content hash of every input that built each start stage.

This start was built on 2026-12-24 at `a1cdf1b`, the commit that made protocol errors cross to the
receive domain as a 4-bit Gray count instead of a toggle (12 more flops a lane). No later commit
changed an input of its stages. The earlier start, of the toggle crossing, is described by this
record as it stood at `1a6d49f`.

## Size

| item | value |
|---|---|
| instances | 51,574 |
| cells after synthesis | 38,215 (12 SRAMs among them) |
| core | 129.924 x 129.600 um (16,838 um2), die 134 x 134 um |
| standard-cell area | 6,909.7 um2 (taps and ties included) |
| SRAM area | 4,213.4 um2 (12 x `fakeram7_256x32`) |
| row area | 10,572.2 um2 |
| utilization of the rows | 65.4% |

| cells by type | count |
|---|---|
| logic gates | 21,952 |
| tie cells (`TIELOx1` 9,344, `TIEHIx1` 21) | 9,365 |
| scan flops (`SDFHx1` 8,856, `SDFLx1` 184) | 9,040 |
| taps | 4,565 |
| inverters | 4,454 |
| buffers | 1,884 |
| clock gates `ICGx1` | 288 |
| asynchronous-clear flops `DFFASRHQNx1` (reset synchronizers, no scan twin) | 14 |
| SRAMs | 12 |

No `DFFHQx4`, `DFFLQx4` or other plain flop is left: the swap step checks it. Each SI is tied low
through its own tie cell, so 9,040 of the tie cells go away once the chains are stitched.

## Scan flops by domain and edge

Domain and edge come from the clock net of each flop's CLK pin, traced back through buffers,
inverters and clock gates to a port (`tools/placed_report.tcl`).

| domain | edge | scan flops | synchronizer stages among them |
|---|---|---|---|
| clk_core | rising | 5,444 | 136 |
| clk_rx | rising | 2,956 | 80 |
| clk_rx | falling | 92 | 0 |
| clk_tx | rising | 456 | 72 |
| clk_tx | falling | 92 | 0 |
| total | | 9,040 | 288 |

The synchronizer stages (the `stage1` registers of `link_sync` and the flops they feed) stay off
the chains, which leaves 8,752 flops to stitch (the tool's pass 1 put 547 on each of the 16 chains).

## Timing at placement

Functional mode, placement parasitics, ideal clocks, 5% derate:

| corner | worst setup slack | total negative setup slack | worst hold slack |
|---|---|---|---|
| slow | +153.5 ps | 0 | +26.6 ps |
| fast | +688.1 ps | 0 | -12.6 ps |

Hold is left to the repair after the clock tree.

## Run times

On 6 threads, beside revision B's start: synthesis 102 s, floorplan 75 s, placement 231 s (global placement 103 s).

![placement](start_placement.png)

The picture shows SRAMs in green, scan flops in red and other cells in blue.
