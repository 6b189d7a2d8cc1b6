# alnasl-scan

alnasl-scan is a placement-aware scan stitcher for ASAP7 blocks in OpenROAD. After placement it builds
the block's assigned number of balanced scan chains, with lockup latches where clocks or edges mix
and clock gates opened in shift. After the clock tree it reorders with the real clock arrivals and
puts delay cells on the shift hops that are short of hold, before detailed routing. Each pass writes
the edited design, a SCANDEF, a replayable change list and a chain report that gives a reason for
every flop left off a chain.

| document | contents |
|---|---|
| [doc/alnasl_scan.rst](doc/alnasl_scan.rst) | commands, chain spec, snapshot, plan, change list, SCANDEF, report, errors |
| [doc/alnasl_scan_planner.rst](doc/alnasl_scan_planner.rst) | the planner's rules for both passes |
| [doc/alnasl_scan_openroad.rst](doc/alnasl_scan_openroad.rst) | the passes inside OpenROAD, the timing views, legalization |
| [doc/shiftcheck.rst](doc/shiftcheck.rst) | the shift checker |
| [doc/scan_metrics.rst](doc/scan_metrics.rst) | scan-only wirelength and area |
| [doc/link_ctrl.rst](doc/link_ctrl.rst) | the first test block, the link controller |
| [doc/design_review.rst](doc/design_review.rst) | faults found in the plan, their fixes and covers |

## Using it

In OpenROAD, with the block's Liberty, database and functional SDC loaded (the flow's own session):

    source tcl/alnasl/alnasl.tcl
    alnasl_scan -spec chains.tcl -pass 1 -out scan1 -planner build/planner/alnasl-plan -odb out.odb

Pass 1 runs on the placed database. Pass 2 runs in the flow's post-tree hook, before the flow's own
timing repair (`flow/post_cts.tcl` sources `flow/alnasl_pass2.tcl` when `SCAN_POST_CTS_TCL` names
it). `tests/cases/link_ctrl/chains.tcl` is an example chain spec.

## Building and testing

The project uses the tools of this machine's image: OpenROAD, ORFS with the asap7 platform in
`$FLOW_HOME`, Yosys, Verilator, a C++17 compiler, CMake and Tcl with tcllib. The test command,
which CI runs through `.ci/run`, is

    make test

It runs the planner's unit tests, the OpenROAD-side tests, the bad-input cases, the two small placed
cases end to end (pass 1, tree, pass 2, shift checker), the shift checker's and the metrics' own
tests, the link controller's lint and bench, the reduced link controller (one lane) through pass 1,
the tree and pass 2 with the shift checker, the early sign-off of its constraints, and the planted
faults of `tests/faults/table.tsv`. Full-size runs are outside CI:

    make model          # the replay protocol model of the link controller
    make full           # the link controller's start, stock baseline and its mixed-clock reference,
                        # the tool's run (build/link_ctrl/scan) and the noise runs

Build outputs go to `build/`, and a stage is rebuilt only when the content of its inputs changes.
`make test` passed in full through `.ci/run` on a fresh clone of `1ed1074`, with an empty home
folder, in 44 minutes beside the full-size runs. The commits after it change run records and this
README.

## Status

The first release is judged on the full-size link controller (four lanes, 12 SRAMs, three
clocks, 16 chains, 8,728 scan flops after 264 synchronizer stages stay off). The start is frozen
(`runs/link_ctrl/start.md`); the stock baseline is `execute_dft_plan` with domains unmixed
(`runs/link_ctrl/baseline.md`). The figures below are from the routed and signed-off final
databases of the baseline and of the tool's sixth run (tool at `3924be3`, folder
`build/link_ctrl/scan6`, record `runs/link_ctrl/scan_runs_5_6.md`), with the sign-off
configuration of `ca2e4ca`. Numbered runs were built with `make link-scan-final LINK_SCAN=scanN`.

| bar | target | stock baseline | alnasl-scan, run 6 | state |
|---|---|---|---|---|
| chain count | 16 | 16 | 16 | met |
| chains shift (shift checker, routed netlist) | every chain | 2 of 16 (clock gates stay closed in shift) | 16 of 16 | met |
| balance (longest over mean) | at most 1.01 | 1.2136 | 1.0009 | met |
| shift hold (sign-off, SS and FF) | no violations | 4 scan-in hops fail | every scan hop passes; one functional path into an SRAM fails by 1.9 ps at FF | open (see known issue 3) |
| shift setup | met | +355.4 ps | +361.9 ps | met |
| functional setup, worst at SS | no worse than baseline beyond noise | +106.8 ps | +113.5 ps | met against the baseline; no noise figure |
| slew, capacitance, fanout | no worse than baseline | no pin over a limit | no pin over a limit | met |
| added area | under 2% | 416.5 um2, 5.31% (the flow's cells on scan hops) | 171.0 um2, 2.25%: tool 130.3 um2 (1.72%), flow 40.7 um2 | **missed** |
| routed scan wirelength | not above stock | 20,069 um | 20,556 um (+2.4%) | **missed** |

Sign-off's placement, routing, equivalence, crossings and structure checks pass on both final
databases. Run 4 (`runs/link_ctrl/scan_run4.md`) routed with 188.1 um2 (2.47%) and 20,573 um and
missed shift hold on its chain ends, which is what run 6 changed.

Smaller results:

* The reduced link controller (one lane, 2,182 scan flops) runs in CI through pass 1, the tree and
  pass 2; all 16 chains shift in the checker, and its constraints pass the early sign-off checks.
* The small cases `plain` (105 flops) and `mixed` (328 flops, three clocks, both edges, clock gates,
  synchronizers, an SRAM) shift correctly with every-class mixing and with restricted mixing,
  including the lockup latch after a flop behind a clock inverter.
* The replay model of the link controller passes (859,656 states, about 13 s) and catches seven
  planted faults; the block's bench passes all twelve runs at one and four lanes.
* CI plants the faults of `tests/faults/table.tsv` (two in the planner, one in the applier, one in
  the constraints); each was caught in the CI run of `1ed1074`.

## Known issues

Each entry gives the reason. Figures name the run they come from; run records are in `runs/`.

1. **Added area is over the 2% bar on the link controller.** Run 6 ends with 171.0 um2 (2.25%) on
   scan-only nets: 130.3 um2 of the tool's own cells and 40.7 um2 that the flow's repair added later
   (173 `HB4xp67` after the tree, 316 `BUFx2` at global routing). The clock tree gives 1,090 leaf
   nets of about eight flops, most of them below a clock gate, and their flops overlap in space, so
   most hops join two leaves and lose their CRPR credit. Kept in pass-1 order the chains would need
   314 um2 of delay cells; the reorder brings that to 114 um2 for 34% more hop length. The flow's
   repair then works on hops that sit at the tool's 10 ps target and have moved under its own 10 ps
   margin by about a picosecond. Its view and the tool's agreed within 0.1 ps on the same database
   for the two hops probed, so we take the repair's own earlier edits (after the tree) and the
   routed parasitics (at global routing) as the cause. Two full-size runs missed the bar (runs 4
   and 6). On run 4's pass-2 snapshot, a heavier area weight, a cost-greedy rebuild of each piece
   and pieces cut into whole leaves all lowered the planned area only by lengthening the chains
   further (planner specification, Limits); none of them was routed.
2. **Routed scan wire is 2.4% above the stock stitching's** (run 6: 20,556 um against 20,069 um).
   The reorder that saves delay cells lengthens the hops (planner estimate 12,466 um in pass-1 order,
   16,662 um after pass 2), so this bar and the area bar pull against each other on this block.
3. **One functional hold miss in both modes on run 6**: `u_lane[0].u_core_tx.row_data[54]` to
   `wd_in[22]` of a replay SRAM, -1.9 ps at FF. It is no scan hop, so its repair is the flow's,
   whose own view of the path was not read; sign-off times the SRAM from a typical view only. No
   ECO was run. Every scan hop, the port hops included, meets hold at sign-off.
4. **Noise runs did not finish.** The first rerun of the stock back end after a shuffling no-edit
   pass stayed in global routing's congestion loop for 3 h 40 min (35 rounds of 30 iterations, 533
   clock-net rules turned off) where the baseline needed two iterations, and was stopped; the second
   was started twice into one folder by mistake and is void. The functional comparison is therefore
   against the baseline alone. The shuffle is not quite free of edits: its DEF round
   trip brings the 4,565 fixed cells (taps and the like) back as FIRM, which we did not find to
   matter to the tree or the router but did not rule out.
5. **Ports without a buffer.** Sign-off's electrical check fails on run 6 for `scan_en` (the tool
   connected the clock gates' test pins to the port's own net) and for `scan_in[0]` and ten scan-out
   ports that the chains' first and last elements meet directly; the baseline fails it on 13
   scan-in ports. The tool now puts a port buffer wherever a scan port would meet an element
   directly and connects the test pins to the scan-enable tree (planner specification, Port buffers
   and Clock gates). No full-size run has been judged by sign-off since, so the item stays open.
6. **Port hops are planned only from measurement.** The planner has no arrival for a port, so the
   first round of pass 2 plans no delay cells on the hops from scan-in ports and into scan-out
   ports, and the reorder cannot pick an early-clocked element for a chain's start.
7. **The link controller is 14% under its planned size** (38,656 cells after synthesis against
   about 45,000; 51,947 instances placed with taps and ties). A BCH code per lane was the last
   function added; a larger one did not map in ABC in reasonable time.
8. **Stamps written without a rebuild.** The start's stamps were refreshed twice and the
   baseline's stitch, tree and route stamps once, each after an edit that the stage does not read;
   all are recorded in `runs/link_ctrl/start.md` and `runs/link_ctrl/baseline.md`. Run 4's finish
   stage was run by calling ORFS directly, since its stamps predate later tool edits.
9. **Floorplan off the track grid.** The upper SRAM row of the start lies half an M4 pitch off the
   grid; `flow/macro_on_track.tcl` moves those macros by 24 nm before global routing in every
   branch instead of a rebuilt start.
10. **Second release not built**: the AES-GCM block and the netlist-drop run (reading a previous
    SCANDEF) are not started, and the stock step with clocks mixed was not run as a second reference.
11. **Replay of pass 2's change list in the flow** needs the database that pass 2 started from,
    which the post-tree hook does not save; the replay is tested on the small cases only.
12. **No unit test for the removal of old delay cells when a flop moves to another chain** (found
    and fixed on the full-size run, which exercises it).
13. **Reason-code precedence.** Reset synchronizer flops (`DFFASRHQNx1`) get `synchronizer`, not
    `no_scan_cell`, because the synchronizer rule comes first; and a register that samples a
    foreign flop directly (a qualified bus capture) counts as a synchronizer first stage and stays
    off the chains.
14. **The shift checker is zero-delay** and does not predict a latch that follows a latch; timing
    of the shift is judged by sign-off, not by the checker.
15. **The pass 2 area weight (55 um of wire per um2 of delay cells) and the twenty reorder
    candidates were set on the link controller's snapshot**, the only full-size one; a second block
    will show whether they hold.
16. **The stock step needs a run-time Liberty copy with `test_cell` groups** for `SDFHx1` and
    `SDFLx1` (`flow/scan_liberty.tcl`), and its synchronizer stages are excluded by name
    patterns, since it finds none by structure.
17. **Pass 2's third round in run 6 undid 19 of its own fixes.** It took the cells off 19 hops that
    measured 25 to 30 ps, because the model without them (their fast `ldelay` taken off the
    measured slack) put the hops at or above the target; they then measured 8.4 to 9.9 ps, and the
    rounds stopped because misses grew. A measured hop that meets the target now keeps its cells
    (`1ed1074`). On run 6's third-round snapshot the planner then removes none of those
    cells; the change has not yet run at full size.
