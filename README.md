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
    make full           # the link controller's start, stock baseline, the tool's run and the noise runs

Build outputs go to `build/`, and a stage is rebuilt only when the content of its inputs changes.
`make test` passed in full on a fresh clone of `df5d161` on this machine, in about 50 minutes with
the full-size runs going on beside it; the commits after it touch documents, run records, a
picture generator and the flow's repair cap, which was checked on the reduced link controller
through pass 2 and the shift checker.

## Status

The first release is judged on the full-size link controller (four lanes, 12 SRAMs, three
clocks, 16 chains, 8,728 scan flops after 264 synchronizer stages stay off). The start is frozen
(`runs/link_ctrl/start.md`); the stock baseline is `execute_dft_plan` with domains unmixed
(`runs/link_ctrl/baseline.md`). Figures below come from the tool at `df5d161` (run 4, folder
`build/link_ctrl/scan4`, record `runs/link_ctrl/scan_run4.md`) and the baseline of this session.
Run 4 was routed (`5_route.odb`, before the flow's finish stage); the baseline was still in
detailed routing at this landing. No bar was judged by sign-off on the full-size block yet.

| bar | target | stock baseline | alnasl-scan, run 4 | state |
|---|---|---|---|---|
| chain count | 16 | 16 | 16 (shift checker on the routed netlist, `5_route.odb`) | met |
| chains shift | every chain | not run | 16 of 16 pass on the routed netlist | met |
| balance (longest over mean) | at most 1.01 | 1.2136 (662 over 545.5) | 1.0009 (546) | met |
| shift hold | no violations | open | tool's shift view after pass 2: every hop at or above the 10 ps target | open (no sign-off run) |
| shift setup | met | open | tool's shift view after pass 2: worst 4,615 ps | open (no sign-off run) |
| functional setup, slew, cap, fanout | no worse than baseline | open | open | open (baseline not routed; no sign-off run; no noise runs) |
| added area | under 2% | (not counted) | 188.1 um2, 2.47% of 7,614 um2 on the routed database (tool 147.2, flow's repair on scan hops 40.9) | **missed** |
| scan wirelength | not above stock | routed figure open; 18,228 um after stitching (placement estimate) | 20,573 um routed; 14,403 um after pass 1 (placement estimate) | open (no routed baseline) |

Smaller results, all from this session:

* The reduced link controller (one lane, 2,182 scan flops) runs in CI through pass 1, the tree and
  pass 2; all 16 chains shift in the checker, balance 1.0046, and its constraints pass the early
  sign-off checks.
* The small cases `plain` (105 flops) and `mixed` (328 flops, three clocks, both edges, clock gates,
  synchronizers, an SRAM) shift correctly with every-class mixing and with restricted mixing,
  including the lockup latch after a flop behind a clock inverter.
* The replay model of the link controller passes (859,656 states, about 13 s) and catches seven
  planted faults; the block's bench passes all twelve runs at one and four lanes.
* CI plants the faults of `tests/faults/table.tsv` (two in the planner, one in the applier, one in
  the constraints); each was caught in this session's runs, F3 only after a status test was added.

## Known issues

Each entry gives the reason. Figures name the run they come from; run records are in `runs/`.

1. **Full-size bars are not all measured.** Only the tool's fourth run reached a routed database
   (`runs/link_ctrl/scan_run4.md`); the stock baseline was still in detailed routing, and no
   sign-off check ran on either. Runs 1 to 3 did not reach a routed database
   (`runs/link_ctrl/scan_run1.md`, `runs/link_ctrl/scan_runs_2_3.md`).
2. **Added area is over the 2% bar on the link controller.** On run 4's routed database the cells
   that serve only the chains take 188.1 um2, 2.47% of the standard-cell area: 147.2 um2 of the
   tool's own and 40.9 um2 that the flow's repair added later on scan hops. Cause: with the SDC's 10 ps hold uncertainty and 5% derate, every hop
   between leaf clock clusters loses its CRPR credit and falls short of hold, and pass 1 cuts its
   strips before the tree exists, so each leaf is shared by about four chains and about 5,200 of
   8,700 hops cross leaves. The fix that would remove most of them (pass 2 relocating flops
   between neighbouring chains so that each chain holds whole leaves) is not built.
3. **The flow's repair still adds hold buffers after pass 2.** In runs 3 and 4 it found about
   1,400 hold violations and inserted 1,042 and 1,216 buffers, while the tool's own view, which
   agrees with a flow-like session within 1 ps on the endpoints we checked afterwards, had left at
   most two hops short. Why the flow's view differs at that point was not found.
4. **Noise runs not made.** The two reruns of the stock back end after a shuffling no-edit pass
   (`make link-noise`) were not run: the baseline's hold repair alone took over an hour, twice.
   The functional comparison therefore has no noise figure and is against the baseline alone.
5. **Chain ends are not timed by the tool.** Its shift view gives scan ports no delay, so hops from
   `scan_in` and into `scan_out` get no delay cells; sign-off's shift SDC times them.
6. **The link controller is 14% under its planned size** (38,656 cells after synthesis against
   about 45,000; 51,947 instances placed with taps and ties). A BCH code per lane was the last
   function added; a larger one did not map in ABC in reasonable time.
7. **The start's stamps were refreshed twice without a rebuild.** The scan-hop exception of the
   functional SDC changed from a setup false path to a bound (it matched no path before stitching,
   as the early sign-off of the start showed), and `config.mk` gained the clock tree and routing
   hooks, which the start's stages do not run. Both are recorded in `runs/link_ctrl/start.md`.
8. **Floorplan off the track grid.** The upper SRAM row of the start lies half an M4 pitch off the
   grid; `flow/macro_on_track.tcl` moves those macros by 24 nm before global routing in every
   branch instead of a rebuilt start.
9. **Second release not built**: the AES-GCM block and the netlist-drop run (reading a previous
   SCANDEF) are not started.
10. **Replay of pass 2's change list in the flow** needs the database that pass 2 started from,
    which the post-tree hook does not save; the replay is tested on the small cases only.
11. **No unit test for the removal of old delay cells when a flop moves to another chain** (found
    and fixed on the full-size run, which exercises it).
12. **Reason-code precedence.** Reset synchronizer flops (`DFFASRHQNx1`) get `synchronizer`, not
    `no_scan_cell`, because the synchronizer rule comes first; and a register that samples a
    foreign flop directly (a qualified bus capture) counts as a synchronizer first stage and stays
    off the chains.
13. **The shift checker is zero-delay** and does not predict a latch that follows a latch; timing
    of the shift is judged by sign-off, not by the checker.
14. **The pass 2 area weight (55 um of wire per um2 of delay cells) was set on the link
    controller's snapshot**, the only full-size one; a second block will show whether it holds.
15. **The stock step needs a run-time Liberty copy with `test_cell` groups** for `SDFHx1` and
    `SDFLx1` (`flow/scan_liberty.tcl`), and its synchronizer stages are excluded by name
    patterns, since it finds none by structure.
