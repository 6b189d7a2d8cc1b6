# Link controller: frozen start

The start is the placed database `build/link_ctrl/start/results/asap7/link_ctrl/base/3_place.odb`,
built by `make link-start` (stock ORFS on asap7: synthesis, floorplan with the scan swap, placement).
Every back end (the stock baseline, the noise reruns and the stitcher's run) starts from a copy of it.

## Sources

| item | value |
|---|---|
| block hash (`tools/block_hash.sh link_ctrl`) | `b224d302b3a0eba6a26729900d74436a36405da0ba1c24498a932615ec75d6f9` (at the landing of this record; the sources and settings as committed with it) |
| full size | `LANES=4` |
| core clock | 1.9 ns (transmit and receive 3.8 ns) |
| tools | OpenROAD 26Q2, Yosys 0.69+post, ORFS in `$FLOW_HOME` |

The hash covers `rtl/`, `constraints/` and `flow/` of the block and the shared `flow/` scripts, so
it also moves when only the stitching settings of the baseline change. The stage stamps under
`build/link_ctrl/start/stamps/` list the content hash of every input that built each start stage.
After the start was built, `config.mk` changed only in settings that the start does not read (a
stitching setting moved to `link_ctrl.mk`, the macro clock hooks of the clock tree step, and the
core of the reduced configuration). The start stamps were refreshed after each of these edits,
with every other input's hash checked unchanged, and the start was not rebuilt.

One such refresh also took in an edit of the functional SDC that was made after the start was
built and that the check above missed: the scan-hop exception changed from a setup-only false path
on the SI pins to a `set_max_delay` bound of 3.8 ns on them. The start's own constraints
(`2_floorplan.sdc`, `3_place.sdc`) still hold the false path. Neither form lets the hops limit
placement (they are a few hundred ps against a 3.8 ns bound), so the start was kept, but strictly
it was built from the earlier SDC.

## Size

| item | value |
|---|---|
| instances | 51,947 |
| cells after synthesis | 38,656 (12 SRAMs among them) |
| core | 129.924 x 129.600 um (16,838 um2), die 134 x 134 um |
| standard-cell area | 6,937.6 um2 (taps and ties included) |
| SRAM area | 4,213.4 um2 (12 x `fakeram7_256x32`) |
| row area | 10,572.2 um2 |
| utilization of the rows | 65.6% |

| cells by type | count |
|---|---|
| logic gates | 22,371 |
| tie cells (`TIELOx1` 9,296, `TIEHIx1` 21) | 9,317 |
| scan flops (`SDFHx1` 8,808, `SDFLx1` 184) | 8,992 |
| taps | 4,565 |
| inverters | 4,514 |
| buffers | 1,874 |
| clock gates `ICGx1` | 288 |
| asynchronous-clear flops `DFFASRHQNx1` (reset synchronizers, no scan twin) | 14 |
| SRAMs | 12 |

No `DFFHQx4`, `DFFLQx4` or other plain flop is left: the swap step checks it. Each SI is tied low
through its own tie cell, so 8,992 of the tie cells go away once the chains are stitched.

## Scan flops by domain and edge

Domain and edge come from the clock net of each flop's CLK pin, traced back through buffers,
inverters and clock gates to a port (`tools/placed_report.tcl`).

| domain | edge | scan flops | synchronizer stages among them |
|---|---|---|---|
| clk_core | rising | 5,432 | 136 |
| clk_rx | rising | 2,920 | 56 |
| clk_rx | falling | 92 | 0 |
| clk_tx | rising | 456 | 72 |
| clk_tx | falling | 92 | 0 |
| total | | 8,992 | 264 |

The synchronizer stages (the `stage1` registers of `link_sync` and the flops they feed) stay off
the chains, which leaves 8,728 flops to stitch.

## Timing at placement

Functional mode, placement parasitics, ideal clocks, 5% derate:

| corner | worst setup slack | total negative setup slack | worst hold slack |
|---|---|---|---|
| slow | +146.6 ps | 0 | +28.0 ps |
| fast | +712.9 ps | 0 | -12.6 ps |

The worst setup path runs from `u_lane[0].u_receive_fifo.read_binary[0]` to
`u_lane[0].u_core_tx.replay_timer[0]` (arrival 1,685.6 ps). Hold is left to the repair after the
clock tree.

## Run times

On 6 threads: synthesis 168 s, floorplan 99 s, placement 313 s (global placement 147 s).

![placement](start_placement.png)

The picture shows SRAMs in green, scan flops in red and other cells in blue.

## Later changes that kept the start

Two edits after the start was built changed inputs that its stage stamps hash, and the stamps were
refreshed by hand instead of rebuilding, because neither reaches the stages of the start:

* The scan-hop exception of `link_ctrl.sdc` became a bound at the longest crossing period instead
  of a setup false path. Before stitching no path reaches an SI pin: the early sign-off of the start
  reported exactly that exception as matching no path (`set_false_path at link_ctrl.sdc:102`).
* `config.mk` gained the clock tree hooks (SRAM clock pins off the tree while it is built), the
  routing hook that moves macros onto their pins' tracks, and a reduced-configuration core size;
  the full-size synthesis, floorplan and placement run none of them.

Later edits that no stage of the start reads, so its stamps stayed as they were:

* `link_ctrl_shift.sdc` bounds crossings, and takes their hold off, at the SRAMs' data pins too,
  not only at flop D pins. A receive FIFO's storage feeds an SRAM's write data directly, and with
  the clocks in phase in shift mode 124 such paths were timed for hold (run 4's sign-off). Only
  sign-off reads this file.
* The sign-off limits list the crossings from the chains' last flops to the scan-out ports as
  scheme `other`, since those ports are read only while shifting.
* `link_ctrl.mk` renamed the variable that holds the stock stitching's settings, which had shared
  its name with the tool's run folder and so had left the chain settings out of the baseline's stage
  hashes. The stitch, tree and route stamps of the baseline were written again without a rerun.
