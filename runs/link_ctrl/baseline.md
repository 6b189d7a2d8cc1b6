# Link controller: stock-stitching baseline

The baseline is the stock OpenROAD scan step run on a copy of the frozen start (see the start
record), followed by the same clock tree, repair, routing and final steps that every back end of
this block uses. It is built by `make link-baseline` into `build/link_ctrl/baseline/`, and each
stage runs again only when the content of its inputs changes.

## Stitching

`flow/stock_stitch.tcl` runs `execute_dft_plan` with domains and edges unmixed:

    set_dft_config -clock_mixing no_mix -max_length 700 -max_chains 9 \
      -scan_enable_name_pattern scan_en -scan_in_name_pattern {scan_in[{}]} \
      -scan_out_name_pattern {scan_out[{}]}

The kit's Liberty has no `test_cell` group on `SDFHx1` or `SDFLx1`, and the stock step then takes
no flop for a scan cell (DFT-0007, "is not a scan cell"). `flow/scan_liberty.tcl` writes run-time
copies of the two flop libraries with a `test_cell` group on every SDFH and SDFL cell (SI as
`test_scan_in`, SE as `test_scan_enable`, QN as `test_scan_out_inverted`), and only the stitch step
reads them.

The stock step looks ports up by name before it creates any, so `scan_in[i]`, `scan_out[i]` and
`scan_en` from the RTL are used as they are; the script fails if a new port appears, and none did.
Two side effects of the step are undone in the same script:

* It connects every SE straight to the `scan_en` port net, which removes the enable tree that
  placement buffered. The 8,728 SE pins are put back on their buffered nets.
* Each SI was tied low through its own tie cell at the floorplan, and so was each `scan_out` in the
  RTL. The 8,744 tie cells left without a load are removed.

The step leaves `dont_touch` cells off the chains, so the synchronizer stages are set `dont_touch`
while it runs and cleared afterwards (a `dont_touch` flop stops the tree builder). They are the
`stage1` registers of `link_sync` and the flops they feed through buffers and inverters, since
synthesis renames the second stages: 264 flops.

OpenROAD has no SCANDEF writer, so `flow/write_scandef.tcl` traces each chain in the netlist from
`scan_in[i]` to `scan_out[i]` and writes `3_stitch.scandef` (DEF 5.8 SCANCHAINS, START and STOP
pins, ORDERED elements with IN and OUT pins). Chain `chain_i` is the one between `scan_in[i]` and
`scan_out[i]`.

### Chain count

The stock step gives a class (clock, edge) `min(ceil(n / max_length), max_chains)` chains, with
one `-max_length` and one `-max_chains` for every class. The classes on the start are:

| class | flops | chains | longest |
|---|---|---|---|
| clk_core rising | 5,296 | ceil(5296 / 700) = 8 | 662 |
| clk_rx rising | 2,864 | ceil(2864 / 700) = 5 | 573 |
| clk_tx rising | 384 | 1 | 384 |
| clk_tx falling | 92 | 1 | 92 |
| clk_rx falling | 92 | 1 | 92 |
| total | 8,728 | 16 | 662 |

A search over every pair (`max_length` from 1 to 5,296, `max_chains` from 1 to 16) that gives
exactly 16 chains finds no longest chain below 662: giving the core a ninth chain takes one from
the receive class, whose longest chain would then be 716. Every `max_length` from 573 to 661 with
`max_chains` of 8 gives the same chains as 700 and 9. The mean over 16 chains is 545.5, so the
longest chain is 21% above it, against the 1% bar that mixing is meant to reach.

| chain | 0 | 1 | 2-5 | 6, 7 | 8-10 | 11 | 12-15 |
|---|---|---|---|---|---|---|---|
| flops | 384 | 573 | 662 | 92 | 573 | 572 | 662 |

The stock step numbers its chains in name order (`chain_10` comes before `chain_2`), and that
order picks the port, so a chain's ports have nothing to do with where its flops are.

## Clock tree and repair

The clock tree step is the stock one with `SKIP_CTS_REPAIR_TIMING = 1` and `flow/post_cts.tcl`,
which reads the SDC against the built tree and runs `repair_timing_helper` and `detailed_placement`.
It took four tries to get through.

| try | change | result |
|---|---|---|
| 1 | stock tree, BUFx2 hold buffers | 5,520 hold endpoints (WNS -134 ps, TNS -63.6 ns); repair stopped after 51 min at its cap (RSZ-0060, 9,101 buffers) and failed the step |
| 2 | HB delay cells freed for the repair | killed after 34 min: TNS stuck at -2.3 ns while a buffer went in at each pass |
| 3 | also the SRAM clock pins held off the tree | 5,669 hold endpoints (WNS -90 ps, TNS -56.1 ns); killed at the same kind of stall (WNS -42 ps, TNS -1.3 ns) |
| 4 | also the hold-buffer cap at 10% and RSZ-0060 a warning | step passed in 23 min: 4,545 hold buffers, left WNS -42 ps and TNS -1.3 ns of hold to global routing |

The cause of the hold misses is skew. With 288 clock gates the tree builder balanced gated against
free branches coarsely: in the core domain flops sat between 283 and 642 ps of latency at the slow
corner, and a hop from a free flop into a gated one started about 130 ps short of hold. The SRAMs
shared a tree with the clock gates, whose balancing put them 127 ps after the flops that feed them
(hold slack -115 ps at `u_lane[1].u_core_rx.u_receive_ram.g_bank[0].u_ram/addr_in[0]`).

The fixes are in the flow that every back end shares. `flow/pre_cts.tcl` disconnects the SRAM
clock pins before the tree is built, and `flow/post_cts.tcl` hangs each on the nearest leaf net of
its clock that drives flops directly. `post_cts.tcl` frees the `HBxp67` delay cells (the platform
bars every `*xp*` cell) for the repair. `flow/repair_cap.tcl` sets the hold-buffer cap at 10% of
the instances and keeps RSZ-0060 as a warning, after the cts step and in the global-route step.
The stall itself is not understood: the repair goes on inserting one buffer a pass on an endpoint
whose slack does not move. In the global-route step the same stall lasted 550 passes and then
cleared (690 hold endpoints, 838 buffers, hold met with a 10 ps margin at the end).

Setup needed little: 9 endpoints at -39.9 ps after the tree were resized to +15.9 ps, and 3 at
-6.8 ps after global routing to +21.8 ps.

## Results

Detailed routing was stopped by the end of the earlier session after three passes. It was resumed
from the kept global-route database (`5_1_grt.odb`, unchanged inputs) in this session and ended
clean after seven passes; the finish stage then ran through `make link-final`. The route stage's
stamp was written without a rerun (`STAGE_RESTAMP=1`), and so were the stitch and tree stamps after
`link_ctrl.mk` renamed its stitch-settings variable, which had shared its name with the tool's run
folder. Every figure below is from `6_final.odb` at `3924be3` (the flow files the baseline used are
unchanged since `df5d161`).

| figure | value | source |
|---|---|---|
| chains, longest, longest over mean | 16; 662; 1.2136 | SCANDEF |
| shift checker on the routed netlist | 2 of 16 chains pass | `tests/cases/link_ctrl/flow/shift_check.sh baseline 6_final` |
| functional setup, worst (SS, FF, TT) | +106.8, +665.7, +613.3 ps; no endpoint fails | signoff `timing` |
| functional hold, worst | +0.3 ps (FF) | same |
| shift hold | 2 endpoints fail at SS (worst -10.2 ps) and 2 at FF (-17.6 ps), all hops from scan-in ports | same |
| shift setup, worst | +355.4 ps (SS) | same |
| slew, capacitance | no pin over its limit at any corner; fanout is limited by neither Liberty nor the SDC | signoff `electrical` |
| scan wire, routed (scan-only branches) | 20,069 um of 222,148 um | `tcl/alnasl/metrics.tcl`; detailed route log |
| cells on scan-only nets, all added by the flow | 416.5 um2, 5.31% of the standard-cell area: 3,535 `HB4xp67` after the tree, 699 `BUFx2` and 22 larger buffers at global routing | same |
| hold buffers added by the flow | 4,545 after the tree, 838 at global routing | flow logs |

The stock step leaves the test pin of every clock gate tied low, so in shift mode a gate passes the
clock only in cycles where its functional enable happens to be 1, and the flops behind it miss
shifts. The 14 chains that hold gated flops give wrong scan-out streams and states in the checker;
the two chains of falling-edge flops, which sit behind no gate, pass. Sign-off does not see this, since its shift mode
holds scan enable at 1 but knows nothing of the gates' enables.

Sign-off also failed in three places that are not scan hops: 13 scan-in ports meet a flop with no
buffer between (`electrical`), and 6 clock pins have 60.9 ps of slew at the typical corner against
60 ps (`clocks`). Placement and routing pass (cell area 7,716.3 um2 in a core of 16,838 um2),
and so do structure and equivalence (compared with scan enable and test mode at 0). Crossings
failed first on five paths from the chains' last flops into the scan-out ports, which the sign-off
limits now list as scheme `other`, since those ports are read only while shifting; with that entry
it passes.

## The stock step with clocks mixed

As a second reference the stock step was also run with `-clock_mixing clock_mix`, `-max_length 546`
and `-max_chains 16` on a copy of the start (`make link-stitch-mixed`, folder
`build/link_ctrl/baseline-mixed`, stitching only). It gives 16 chains, fifteen of 546 flops and one
of 538 (1.0009 over the mean), with no lockup latch. On the placed netlist the shift checker fails
all 16: every chain holds flops behind clock gates that are not held open in shift, and every chain
mixes clocks without a latch. Adding the `SCAN_CLOCK_MIXING` setting changed `stock_stitch.tcl` and
`link_ctrl.mk`, whose default keeps the baseline's unmixed run as it was, so the baseline's stamps
were written again without a rerun.

## Run times

The clock tree step took 23 min on its fourth try. On 6 threads the stitching took 32 s and global
routing with its repair about 20 min. Detailed routing took 1 h 27 min on 9 threads from the global
route database, and the finish stage 2 min. Sign-off's timing group took 35 min on 3 threads.

## Failed or not run

* The noise reruns of this back end are reported with the tool's runs of this session.
