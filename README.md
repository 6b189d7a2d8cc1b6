# alnasl-scan

alnasl-scan is a placement-aware scan stitcher for ASAP7 blocks in OpenROAD. After placement it builds
the block's assigned number of balanced scan chains, with lockup latches where clocks or edges mix
and clock gates opened in shift. After the clock tree it reorders with the real clock arrivals and
puts delay cells on the shift hops that are short of hold, before detailed routing. Each pass writes
the edited design, a SCANDEF, a replayable change list and a chain report that gives a reason for
every flop left off a chain.

| document | contents |
|---|---|
| [doc/user_guide.rst](doc/user_guide.rst) | adding the tool to an ORFS flow, worked through the reduced link controller |
| [doc/alnasl_scan.rst](doc/alnasl_scan.rst) | commands, chain spec, snapshot, plan, change list, SCANDEF, report, errors |
| [doc/alnasl_scan_planner.rst](doc/alnasl_scan_planner.rst) | the planner's rules for both passes |
| [doc/alnasl_scan_openroad.rst](doc/alnasl_scan_openroad.rst) | the passes inside OpenROAD, the timing views, legalization |
| [doc/shiftcheck.rst](doc/shiftcheck.rst) | the shift checker |
| [doc/scan_metrics.rst](doc/scan_metrics.rst) | scan-only wirelength and area |
| [doc/link_ctrl.rst](doc/link_ctrl.rst) | the first test block, the link controller, and its back end |
| [doc/aes_gcm.rst](doc/aes_gcm.rst) | the second test block, the AES-GCM engine |
| [doc/design_review.rst](doc/design_review.rst) | faults found in the plan, their fixes and covers |

## Using it

In OpenROAD, with the block's Liberty, database and functional SDC loaded (the flow's own session):

    source tcl/alnasl/alnasl.tcl
    alnasl_scan -spec chains.tcl -pass 1 -out scan1 -planner build/planner/alnasl-plan -odb out.odb

Pass 1 runs on the placed database. Pass 2 runs in the flow's post-tree hook, before the flow's own
timing repair (`flow/post_cts.tcl` sources `flow/alnasl_pass2.tcl` when `SCAN_POST_CTS_TCL` names
it). `tests/cases/link_ctrl/chains.tcl` is an example chain spec, and the user guide works through a
whole run. `alnasl_scan -version` and `alnasl-plan --version` give the version, which also heads the
chain report, the SCANDEF and the change list.

## Building and testing

The project uses the tools of this machine's image: OpenROAD, ORFS with the asap7 platform in
`$FLOW_HOME`, Yosys, Verilator, a C++17 compiler, CMake and Tcl with tcllib. The test command,
which CI runs through `.ci/run`, is

    make test

It runs the planner's unit tests, the OpenROAD-side tests, the bad-input cases, the two small placed
cases end to end (pass 1, tree, pass 2, shift checker), the shift checker's and the metrics' own
tests, the link controller's lint and bench, the reduced link controller (one lane) through pass 1,
the tree and pass 2 with the shift checker, the early sign-off of its constraints, the AES-GCM
block's lint, bench and reduced synthesis, and the planted faults of `tests/faults/table.tsv`, each
in a copy of the project. The parts run side by side under `make -j` (`.ci/run` gives it the
machine's core count and two threads to each tool), each with its log in `build/test/`; a failed
part is named with the end of its log. Full-size runs are outside CI:

    make model          # the replay protocol model of the link controller
    make full           # the link controller's start, stock baseline and its mixed-clock reference,
                        # the tool's run (build/link_ctrl/scan) and the noise runs side by side,
                        # then replay of both change lists, sign-off, shift checker and metrics
    make aes-start      # the AES-GCM block's frozen start

Build outputs go to `build/`, and a stage is rebuilt only when the content of its inputs changes.
A detailed route of the full-size block takes about 15 GB, so on a 48 GB machine at most three
should run at once. `make test` passed in full through `.ci/run` at every landing, on a fresh clone
with an empty home folder; the last landed run took 51 minutes beside the full-size runs.

## Status

The first release is judged on the full-size link controller (four lanes, 12 SRAMs, three
clocks, 16 chains, 8,728 scan flops after 264 synchronizer stages stay off). The start is frozen
(`runs/link_ctrl/start.md`); the stock baseline is `execute_dft_plan` with domains unmixed
(`runs/link_ctrl/baseline.md`). The figures below are from the routed and signed-off final
databases of the baseline and of the tool's tenth run (tool at `beec31b`, folder
`build/link_ctrl/scan10`, record `runs/link_ctrl/scan_runs_7_10.md`), with the sign-off
configuration of `ca2e4ca`. Numbered runs were built with `make link-scan-final LINK_SCAN=scanN`.
The noise runs are two reruns of the baseline's back end after a no-edit pass that shuffles the
instance order (`make link-noise`, seeds 1 and 2, at `a767931`).

| bar | target | stock baseline | alnasl-scan, run 10 | state |
|---|---|---|---|---|
| chain count | 16 | 16 | 16 | met |
| chains shift (shift checker, routed netlist) | every chain | 2 of 16 (clock gates stay closed in shift) | 16 of 16 | met |
| balance (longest over mean) | at most 1.01 | 1.2136 | 1.0009 | met |
| shift hold (sign-off, SS and FF) | no violations | 4 scan-in hops fail | none (worst +0.5 ps at FF, a path into an SRAM) | met |
| shift setup | met | +355.4 ps | +346.4 ps | met |
| functional setup, worst at SS | no worse than baseline beyond noise | +106.8 ps; reruns +109.0 and +106.4 ps | +81.2 ps | **missed** (25 ps below the lowest of the three; known issue 1) |
| slew, capacitance, fanout | no worse than baseline | no pin over a limit | no pin over a limit | met |
| added area | under 2% | 416.5 um2, 5.31% (the flow's cells on scan hops) | 141.7 um2, 1.87%: tool 104.9 um2 (1.39%), flow 36.8 um2 | met |
| routed scan wirelength | not above stock | 20,069 um | 19,732 um (-1.7%) | met |

Sign-off's placement, routing, equivalence, crossings and structure checks pass on both final
databases, and its slack check passes every mode and corner on run 10. Its electrical check fails on
run 10 for 13 ports without a buffer (known issue 3), as it fails on the baseline for 13 scan-in
ports. Run 6 (`runs/link_ctrl/scan_runs_5_6.md`, tool at `3924be3`) routed with 171.0 um2 (2.25%)
and 20,556 um, and run 4 with 188.1 um2 and 20,573 um; run 10 met both bars with a stronger reorder
(segment moves and kicks).

Smaller results:

* The reduced link controller (one lane, 2,182 scan flops) runs in CI through pass 1, the tree and
  pass 2; all 16 chains shift in the checker, and its constraints pass the early sign-off checks.
* The small cases `plain` (105 flops) and `mixed` (328 flops, three clocks, both edges, clock gates,
  synchronizers, an SRAM) shift correctly with every-class mixing and with restricted mixing,
  including the lockup latch after a flop behind a clock inverter.
* The replay model of the link controller passes (859,656 states, about 13 s) and catches seven
  planted faults; the block's bench passes all twelve runs at one and four lanes.
* CI plants the faults of `tests/faults/table.tsv` (two in the planner, one in the applier, one in
  the constraints); each was caught in the CI run of `99ea63c`.

## Known issues

Each entry gives the reason. Figures name the run they come from; run records are in `runs/`.

1. **Functional setup at SS is 25 ps below the baseline and its reruns on run 10** (+81.2 ps
   against +106.8, +109.0 and +106.4 ps; FF and TT are no worse than the lowest of the three). The worst path
   of run 10 runs from `_66864_` through `_39290_` into the enable of the clock gate `_65500_`,
   and it is the same path as at the tree (pass 2's view: +80.7 ps). In the baseline and its
   reruns the flow's repair found 9 setup endpoints after the tree and upsized four cells, among
   them `_39290_` (`INVx1` to `INVx2`), which sped up this path too; in run 10 it found no setup
   violation and sized nothing, so the path kept the sizing of the start. The tool's hop on
   `_66864_` is 1.4 um. The chains thus cost no setup here, but the bar compares final figures, and
   it is missed. Run 6 ended at +113.5 ps with the same flow, so the tool's runs vary far more
   than the shuffled reruns of the baseline (2.6 ps). No setup-margin repair or ECO was run.
2. **The flow still adds a quarter of the scan area.** Of run 10's 141.7 um2, 36.8 um2 are the
   flow's: 137 `HB4xp67` after the tree on hops that sat within 3 ps of the tool's 10 ps target,
   and 313 `BUFx2` at global routing, where the routed clock parasitics move the skew between
   leaves by more than that. A 3 ps guard on the target (run 8) took the first kind away but cost
   the tool 49 um2 for 32 um2 saved, so the target stays at the flow's margin. Pass 2 measures with
   placement parasitics and cannot see the second kind.
3. **Port buffers not yet run at full size.** Run 10 (`beec31b`) fails sign-off's port_buffers
   check on 13 ports: `scan_en`, whose own net fed the clock gates' test pins, and the scan ports
   that meet a chain's first or last element directly. Since `99ea63c` pass 1 buffers every scan
   port and connects the test pins to the scan-enable tree (planner specification, Port buffers and
   Clock gates); the reduced link controller meets the rule, but no full-size run has been judged
   since. The test pins add load to the tree's nets (59 loads on one net of the reduced block), which
   no rule of the tool checks, and the scan-in hop is not checked against the port buffer's limit.
4. **Port hops are planned only from measurement.** The planner has no arrival for a port, so the
   first round of pass 2 plans no delay cells on the hops from scan-in ports and into scan-out
   ports, and the reorder cannot pick an early-clocked element for a chain's start.
5. **The link controller is 14% under its planned size** (38,656 cells after synthesis against
   about 45,000; 51,947 instances placed with taps and ties). A BCH code per lane was the last
   function added; a larger one did not map in ABC in reasonable time.
6. **Stamps written without a rebuild, and runs outside the make targets.** The start's stamps
   were refreshed twice and the baseline's stitch, tree and route stamps once, each after an edit
   that the stage does not read; all are recorded in `runs/link_ctrl/start.md` and
   `runs/link_ctrl/baseline.md`. Run 4's finish stage and the global routing of runs 7 and 8 were
   run by calling ORFS directly, and run 8 read a chain spec that is not committed (the hold
   target at 13 ps). Run 9's detailed routing was killed for want of memory and not rerun.
7. **Floorplan off the track grid.** The upper SRAM row of the start lies half an M4 pitch off the
   grid; `flow/macro_on_track.tcl` moves those macros by 24 nm before global routing in every
   branch instead of a rebuilt start.
8. **Second release not built**: the AES-GCM block and the netlist-drop run (reading a previous
   SCANDEF) are not started.
9. **Replay of pass 2's change list in the flow** needs the database that pass 2 started from,
   which the post-tree hook does not save; the replay is tested on the small cases only.
10. **No unit test for the removal of old delay cells when a flop moves to another chain** (found
    and fixed on the full-size run, which exercises it).
11. **Reason-code precedence.** Reset synchronizer flops (`DFFASRHQNx1`) get `synchronizer`, not
    `no_scan_cell`, because the synchronizer rule comes first; and a register that samples a
    foreign flop directly (a qualified bus capture) counts as a synchronizer first stage and stays
    off the chains.
12. **The shift checker is zero-delay** and does not predict a latch that follows a latch; timing
    of the shift is judged by sign-off, not by the checker.
13. **The reorder's settings were chosen on the link controller's snapshot**, the only full-size
    one: the area weight of 40 um per um2, twenty candidates, segments of up to six flops and up
    to 8,000 kicks. At weight 40 the segment moves alone left almost no margin on either bar;
    the kicks gave the margin that run 10 shows. A second block will show whether they hold.
14. **Pass 2 took 352 s on run 10**, more than the few minutes a pass is aimed at: the first
    round's reorder took 115 s, most of it in the kicks, and four rounds of shift views the rest.
15. **The stock step needs a run-time Liberty copy with `test_cell` groups** for `SDFHx1` and
    `SDFLx1` (`flow/scan_liberty.tcl`), and its synchronizer stages are excluded by name
    patterns, since it finds none by structure.
16. **The kick tests hang on a few hops.** The unit tests that catch a kick lengthening a
    protected or limited hop do so through two of their twelve held drivers, with one seed of the
    case's shuffle; a change to the planner's move order could leave them passing without
    exercising the check.
17. **Functional hold into the SRAMs is close.** Run 10's worst hold is +0.5 ps at FF, on a path
    into an SRAM's address (run 6 failed a data pin by 1.9 ps). These are functional paths that the
    flow repairs, and sign-off times the SRAMs from a typical view only.
