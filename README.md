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
cases end to end (pass 1, tree, pass 2, shift checker), the shift checker's, the metrics' and the
verdict table's own tests, the link controller's lint and bench, the reduced link controller (one
lane) through pass 1, the tree and pass 2 with the shift checker, the early sign-off of its
constraints, the AES-GCM block's lint, bench and reduced synthesis, and the planted faults of
`tests/faults/table.tsv`, each in a copy of the project. The parts run side by side under `make -j`
(`.ci/run` gives it the machine's core count and two threads to each tool), each with its log in
`build/test/`; a failed part is named with the end of its log. Full-size runs are outside CI:

    make model          # the replay protocol model of the link controller
    make full           # the link controller's start, stock baseline and its mixed-clock reference,
                        # the tool's run (build/link_ctrl/scan) and the noise runs side by side,
                        # then replay of both change lists, sign-off, shift checker and metrics
    make aes-full       # the AES-GCM block's start, stock baseline, noise runs and the tool's two
                        # runs (build/aes_gcm/scan, scan_key_off), then sign-off, shift checker,
                        # metrics and replay of each
    make link-drop      # the netlist drop: revision A's chains after the hand edits, traced; revision
                        # B's start, stock baseline and noise runs, the tool with the previous chains
                        # and a fresh restitch (passes 1 and 2), then replay, checks and verdicts

Both run every check of every run, including those that a stock run fails by design, and end with
`tools/verdicts.py`, which writes one table of verdicts and bars to `build/link_ctrl/verdicts.md` or
`build/aes_gcm/verdicts.md` against the block's `tests/cases/BLOCK/flow/expected.tsv` (the bars,
and the failures that are results of a run, each sign-off failure by its item, such as
`slack:hold/shift/FF`). The exit status is 0 when every bar that the tables below give as met is met
and every failing item is listed for its run, 1 when such a bar is missed or an item fails that is
not listed, and 2 when a result could not be produced or read.

Build outputs go to `build/`, and a stage is rebuilt only when the content of its inputs changes.
A detailed route of the full-size block takes about 15 GB, so on a 48 GB machine at most three
should run at once. `make test` passed in full through `.ci/run` at every landing, on a fresh clone
with an empty home folder. On `7cf431e` it took 1,298 s (22 min) with 8 jobs, 25 parts passing,
beside two AES-GCM detailed routes and a tree stage; on `e7eda48` it had taken 484 s with the
machine's 15 jobs and nothing else running.

## Release 2.0

* Netlist drop. `alnasl_scan -trace` writes a SCANDEF of the chains in any database, passing the
  flow's hold buffers, and `-previous FILE` makes both passes change those chains as little as the
  bars allow: survivors matched by name, gone flops and class changes with their reasons, a balance
  bound at the bar with the minimum number of balance moves, added flops by a minimum-cost
  assignment of their classes, and the previous order kept at a change cost of 0.6 um per broken
  hop, which pass 2 prices in the same unit as its delay cells. The chain report gives the change
  figures per chain and one reason for every broken previous hop; `tools/drop_check.py` checks them.
  Four errors (another chain count or other ports, a mix that would split a previous chain, fewer
  than half of the previous flops matched, a SCANDEF that does not parse) leave the design untouched.
* A fresh pass 1 gives the scan-port pairs to the chains by a minimum-cost assignment of the port
  hops; with previous chains each chain keeps its pair.
* Pass 2 reads an arrival for each scan-in port and a requirement for each scan-out port from the
  shift mode's port delays, so it plans the port hops' delay cells in its first round.
* The shift checker confirms that every flop that the classification puts on the chains is on
  exactly one chain.
* `make full` and `make aes-full` run every check of every run and end with a table of verdicts
  and bars (`tools/verdicts.py`); `make link-drop` builds the drop. Hand edits are given by flop
  names (`flow/hand_edits.tcl`).
* The link controller has a revision B (block specification, Revisions). The flow hooks find the
  project through `ALNASL_ROOT`; sign-off reads each variant's own start netlist, and both blocks'
  sign-off configurations give the lockup-latch entry to the tool's runs only.

## Release 1.0

* Pass 1 builds the assigned number of balanced chains after placement, mixing clock domains and
  edges where the chain spec allows, with lockup latches, clock gates opened through their test
  pins on the scan-enable tree, and a buffer at every scan port.
* Pass 2 runs in the post-tree hook, reorders with the built tree's arrivals (segment moves and
  kicks) and puts delay cells on the hops that are short of shift hold, in measured rounds.
* Each pass writes the edited design, SCANDEF, a replayable change list and a chain report, all
  headed with the version; `alnasl_scan -version` and `alnasl-plan --version` report it.
* The post-tree hook saves pass 2's input and output databases, and `make link-replay` replays
  both passes' change lists on the full-size block and compares every connection, instance and
  placement.
* The link controller's back end is in its second version (setup margin and SRAM hold margin of
  the flow's repair, block specification, Back end); the start is unchanged.

## Status

The link controller (four lanes, 12 SRAMs, three clocks, 16 chains, 8,728 scan flops after 264
synchronizer stages stay off) has a frozen start (`runs/link_ctrl/start.md`); the stock baseline is
`execute_dft_plan` with domains unmixed (`runs/link_ctrl/baseline.md`). The tool's figures below
come from the release 2.0 run: version 2.0.0 (the tool of `dd4b67a`) run by `make link-scan` in a
clean clone with an empty build folder, signed off with signoff 1.6d (`runs/release_2_0.md`). The
stock runs were not run again. They come from the release 1.0 `make full` in a clean clone
(started on `9ced685`, `runs/link_ctrl/release_1_0.md`) and, for noise run 1, from `make
link-noise-1` in a clean clone at `bee961a`. Their stage inputs have changed since only in the
revision parameters and a variable's name, and the release 2.0 clone rebuilt their start, the
baseline's stitched database and noise run 1's shuffled and tree-stage databases byte for byte
(same record, The stock runs of revision A, cited). The noise runs are the baseline's back end
after a no-edit pass that shuffles the instance order.

| bar | target | stock baseline; noise run 2 | alnasl-scan 2.0 | state |
|---|---|---|---|---|
| chain count | 16 | 16 | 16 | met |
| chains shift (shift checker, routed netlist) | every chain | 2 of 16 (clock gates stay closed in shift) | 16 of 16 | met |
| balance (longest over mean) | at most 1.01 | 1.2136 | 1.0009 | met |
| shift hold (sign-off, SS and FF) | no violations | 2 and 4 scan-in hops fail; the same in noise run 2 | +25.1 ps at SS; one hop fails at FF, -3.2 ps | missed by 3.2 ps (known issue 21) |
| shift setup | met | +345.0 ps; +353.4 ps | +353.5 ps | met |
| functional setup, worst at SS / FF / TT | no worse than the lowest of the baseline and its reruns beyond their spread | +197.2 / +684.2 / +515.0 ps; noise run 1 +191.1 / +686.1 / +513.4 ps; noise run 2 +196.0 / +686.3 / +516.8 ps (floor +185.0 / +682.1 / +510.0 ps) | +200.6 / +686.1 / +516.8 ps | met |
| slew, capacitance, fanout, data pins (electrical check) | no worse than baseline | no pin over a limit | no pin over a limit | met |
| clock-pin slew, TT, 60 ps (clocks check; the only corner it judges) | no worse than baseline | 8 of 9,006 pins over, worst 66.0 ps; noise run 1: 7, 62.0 ps; noise run 2: 7, 61.9 ps (second machine) | 1 of 9,009, 60.2 ps | met |
| added area | under 2% | 472.2 um2, 5.96% (the flow's cells on scan hops) | 146.3 um2, 1.93%: tool 107.6 um2, flow 38.7 um2 | met |
| routed scan wirelength | not above stock | 20,415 um; 20,426 um | 19,208 um (-5.9%) | met |

The electrical row covers data pins only. Sign-off's `clocks` check judges clock-pin slew at the
typical corner, and it fails in every run. The stock runs' counts in that row come from a
clean-checkout `make full` at `bfa482a` on a second machine, which gave every other figure of the
release 1.0 table again to the tenth of a ps and um; its reports are not on this machine, so only the
counts and worst pins it gave are quoted (worst baseline pin `u_lane[2].u_core_tx.read_row[4]`). The
cause, the post-tree hook that hangs each SRAM clock pin on the nearest leaf without regard to its
load, is known issue 3.

The area is taken against the final database's standard-cell area (7,581.7 um2 in the tool's run:
LEF footprints without fillers, decaps and macros). The tool's run passes sign-off's electrical
check (the port-buffer rule included), placement, routing, equivalence, structure and crossings,
and slack in every mode and corner but hold at FF, where one scan hop fails in both modes by 3.2 ps.
Replaying both passes' change lists at full size gave databases equal to the passes' outputs. The
release 1.0 run (same record as its stock runs) had met every bar of this table, shift hold with
+1.3 ps at FF, with 19,756 um of scan wire; the port pairs by distance of release 2.0 saved 548 um.

Earlier runs of the tool on the first version of the back end are recorded in `runs/link_ctrl/`
(run 10: `scan_runs_7_10.md`, which missed functional setup at SS by 25 ps for the reason that the
second version removed).

The AES-GCM engine (10 chains, two clocks, 3,194 scan flops) has the tool run on it with a chain
spec that lists the one flop its specification keeps off the chains (`scan_key_off`). Every figure
below comes from the release 2.0 clean clone: its five back ends (baseline, two noise runs, the
tool's run with the block's own chain spec and with `key_valid` listed off), then `make aes-full`,
which found every stage up to date and ran sign-off, the shift checker, metrics, replays and
`tools/verdicts.py` (`runs/release_2_0.md`, `runs/aes_gcm/verdicts_release_2_0.md`). The stock runs
gave every figure of the `6d1d38b` clean-clone run again (`runs/aes_gcm/full_run.md`).

| bar | target | stock baseline; noise runs 1 and 2 | alnasl-scan 2.0, `key_valid` off | state |
|---|---|---|---|---|
| chain count, chains shift | 10, every chain | 10, 0 of 10 shift | 10, 10 of 10 | met |
| balance | at most 1.01 | 1.0179 | 1.0019 | met |
| shift hold SS / FF | no violations | +23.6 / +3.2; +25.9 / +4.2; +25.9 / +4.2 ps | +24.6 / +4.1 ps | met |
| functional setup SS / FF / TT, flop to flop and inputs | floor +189.0 / +387.1 / +325.2 ps | +211.1 / +393.4 / +332.6; +216.1 / +394.9 / +335.5; +202.6 / +391.0 / +330.4 ps | +217.5 / +395.1 / +334.8 ps | met |
| functional setup at the data outputs SS / FF / TT (`scan_out` apart) | the stock runs' floor, +189.3 / +364.0 / +301.2 ps | +195.4 / +370.2 / +307.1; +196.6 / +369.7 / +305.9; +192.9 / +367.1 / +304.1 ps | +188.0 / +366.5 / +302.8 ps | missed by 1.3 ps at SS (known issue 18) |
| functional setup at `scan_out` | met | -115.0 to -117.6 ps at SS (`scan_out[9]`, the end of the stock bus chain) | +1,133.6 ps at SS | met |
| slew, capacitance, fanout | no worse than baseline | 2 slew pins over at SS | none | met |
| added area | under 2% | 73.6 um2, 2.21% (the flow's) | 22.1 um2, 0.67%: tool 16.3, flow 5.9 | met |
| routed scan wire | not above stock | 8,072.5; 8,085.6; 8,079.0 um | 5,042.4 um (-37.5%) | met |

The tool's run with the block's chain spec unchanged (which puts `key_valid` on a chain) meets the
same bars but the data outputs, +184.9 / +364.0 / +300.1 ps (4.4 ps below the floor at SS, at it at
FF, 1.1 ps below at TT). Both tool runs pass every sign-off part, including `clocks`, and replay to
equal databases.

The netlist drop takes the link controller from revision A to revision B (368 flops added in the
transmit and receive domains, 276 removed in the core domain, placed afresh; `runs/link_ctrl/drop_start.md`).
The previous chains are the release 2.0 run of revision A above, after two hand edits given by flop
names, traced with `alnasl_scan -trace`. The tool's run with `-previous` is the release 2.0 run
(`make link-drop-tool` in the same clean clone, `runs/release_2_0.md`). The stock runs were made by a
clean worktree of `a964721` with an empty build folder (`runs/link_ctrl/drop.md`) and not run
again; their committed stage inputs have changed since only by a report target, and the release 2.0
clone rebuilt their stitched and shuffled databases byte for byte.

| bar | target | stock baseline; noise runs 1 and 2 | alnasl-scan 2.0 with `-previous` | state |
|---|---|---|---|---|
| chain count, chains shift | 16, every chain | 16 (not run through the shift checker) | 16 of 16, count check met | met |
| balance | at most 1.01 | 1.139 | 1.0086 | met |
| shift hold SS / FF, shift setup | no violations, met | 4 / 5 scan-in hops and 1 scan-out hop fail in each | none (worst +20.7 / +6.4 ps), setup +401.4 ps | met |
| functional setup SS / FF / TT, worst of flop and output | floor +154.1 / +666.2 / +483.5 ps | +165.9 / +673.6 / +494.3; +160.0 / +669.9 / +488.9; +164.1 / +671.9 / +491.9 ps | +178.6 / +678.6 / +502.3 ps | met |
| slew, capacitance, fanout (data pins) | no worse than baseline | none over; noise run 1: 2 slew pins at SS | none over, port-buffer rule met | met |
| clock-pin slew, TT | no worse than baseline beyond the noise | 0 (58.9 ps); 0 (59.4 ps); 3 over (63.4 ps) | 4 of 9,109 over (64.7 ps) | missed by one pin and 1.3 ps (known issue 3) |
| added area | under 2% | 406.4 um2, 5.21% (the flow's) | 146.2 um2, 1.94%: tool 108.2, flow 38.1 | met |
| routed scan wire | not above stock | 20,391.1; 20,431.3; 20,422.8 um | 19,497.1 um (-4.4%) | met |
| balance moves | the minimum | | 0 of minimum 0 (2,581 wire moves in pass 1, 79 in pass 2, each with its reason) | met |
| broken previous hops | one reason each | | 6,942 in pass 1, 943 in pass 2, 219 joined again (`tools/drop_check.py`) | met |
| previous hops between survivors kept | 35% after pass 1, 8.0% after pass 2 | | 21.5% after pass 1, 12.7% after pass 2 (9.1% on their own chain); a fresh restitch keeps 7.6% by chance | missed after pass 1 (known issue 19) |
| hand edits | | | neither survived (known issue 19) | |

The tool's drop run passes sign-off's slack in every mode and corner, electrical, placement,
routing, equivalence, structure and crossings, and both change lists replay to equal databases. Its
pass-2 report still counts 2,581 balance moves, a figure that a later commit corrected to 0 (pass 2
applies no balance rule); the same record gives the check.

Smaller results:

* The reduced link controller (one lane, 2,182 scan flops) runs in CI through pass 1, the tree and
  pass 2; all 16 chains shift in the checker, and its constraints pass the early sign-off checks.
  The user guide works the netlist drop through it, tried on a fresh clone.
* The small cases `plain` (105 flops) and `mixed` (328 flops, three clocks, both edges, clock gates,
  synchronizers, an SRAM) shift correctly with every-class mixing and with restricted mixing,
  including the lockup latch after a flop behind a clock inverter, and both passes' change lists
  replay to equal databases.
* The replay model of the link controller passes (859,656 states, about 13 s) and catches seven
  planted faults; the block's bench passes all twelve runs at one and four lanes.
* CI plants the faults of `tests/faults/table.tsv` (two in the planner, one in the applier, one in
  the constraints, one in pass 2's hold prediction).
* The AES-GCM engine has its RTL, bench (against the published GCM test cases), constraints and a
  frozen start (`runs/aes_gcm/start.md`). The release 1.0 tool's runs on it are recorded in
  `runs/aes_gcm/tool_release_1_0.md`, `tool_key_off.md` and `full_run.md`.
* The routed reduced link controller of the release 2.0 clone shifts on all 16 chains, but misses
  shift hold at FF on three scan-in hops into `clk_rx` flops (known issue 4).

## Known issues

Each entry gives the reason. Figures name the run they come from; run records are in `runs/`.

1. **Noise run 1 of the release run comes from another machine.** It did not finish in the release
   run (the machine stopped during its detailed route) and was rebuilt by `make link-noise-1` in a
   clean clone at `bee961a`, whose stage inputs equal `9ced685`'s. Its start could not be compared
   byte for byte with the frozen one (that copy was lost); its repairs matched the other runs'
   counts. With it the setup bar's floor is +185.0 / +682.1 / +510.0 ps at SS / FF / TT, and the
   tool's run meets it.
2. **The flow still adds a quarter of the scan area.** Of the release run's 144.9 um2, 38.2 um2 are
   the flow's: 136 `HB4xp67` after the tree on hops that sat within a few ps of the tool's 10 ps
   target, and 333 `BUFx2` at global routing, where the routed clock parasitics move the skew
   between leaves. A 3 ps guard on the target (run 8) took the first kind away but cost the tool
   more than it saved. Pass 2 measures with placement parasitics and cannot see the second kind.
3. **Clock pins over the typical-corner slew limit in every run.** Sign-off's `clocks` check fails
   on the release 2.0 run of revision A for one pin (60.2 ps against ASAP7's 60 ps at TT), on the
   release 1.0 run for one (64.0 ps), on the drop's tool run for 4 of 9,109 (64.7 ps, one pin and
   1.3 ps beyond the drop's stock runs, a missed bar), and on the stock runs for 8, 7 and 7 pins
   (worst 66.0, 62.0 and 61.9 ps; second machine's clean-checkout run at `bfa482a`). In the 1.0 run
   the pin's leaf net `clknet_leaf_17_clk_core_regs` (a `BUFx24` driving 17 flops) also carried an
   SRAM's clock pin, which `flow/post_cts.tcl` hangs on the nearest leaf after the tree is built,
   so the tree was sized without that load. The tree and the hook are the flow's, shared by every
   branch and built before pass 2. A macro clock pin needs a leaf with room for it, or a buffer of
   its own. The same loads cost the release 2.0 run of revision A its shift-hold bar (known issue
   21).
4. **Scan-in hops into flops of another clock get no hold repair from the flow.** The functional
   constraints time the scan ports against `clk_core` and bound its crossings without a hold check,
   so only pass 2 sees a scan-in hop whose first flop is on `clk_rx` or `clk_tx`. On the routed
   reduced block (the user guide's run) five such hops missed shift hold at FF by up to 7.7 ps. With
   pass 2 predicting port hops in its first round (below), the routed reduced block of the release
   2.0 clone still misses on 3 of 4,605 endpoints, worst -8.3 ps at `scan_in[5]` into a `clk_rx` flop
   (`runs/release_2_0.md`, Reduced link controller): pass 2 predicted +18.3 ps, but the port's
   arrival, taken at the mean `clk_core` arrival, fell from 138.1 to 122.6 ps after routing while the
   capture clock came 12.7 ps later. So the finding stays open: the prediction has no guard for the
   skew between two clocks that routing changes, and the flow repairs none of these hops.
5. **Port hops are predicted from the shift mode's port delays**, since the snapshot now carries an
   arrival for each scan-in port and a requirement for each scan-out port, so pass 2 plans their
   delay cells in its first round. On the reduced link controller at placement parasitics, the port
   hops below the 10 ps target after the first round went from 9 (worst -55.0 ps) to 2 (worst
   +6.8 ps). Scan-out predictions run 3 to 30 ps below what is measured, so a measured round still
   corrects them, and a hop short only at the slow corner still waits for a measured round. Both
   release 2.0 runs at full size use it, and every port hop met shift hold at sign-off there.
6. **Port pairs were given by the cut, not the chains' places**, in the release 1.0 runs: several
   chains sat 40 to 80 um east or west of their pair (`runs/link_ctrl/port_hops.md`). A fresh pass 1
   now gives the pairs to the cut's chains by a minimum-cost assignment of the port hops; on revision
   A's pass-1 snapshot the planner's estimate falls from 11,837.8 to 11,301.2 um (port hops 1,166.0
   to 623.8 um), and the AES-GCM engine's plan does not change. The release 2.0 run of revision A
   routed 19,208 um of scan wire against the 1.0 run's 19,756 um. With previous chains each chain
   keeps its pair.
7. **The link controller is 14% under its planned size** (38,656 cells after synthesis against
   about 45,000; 51,947 instances placed with taps and ties). A BCH code per lane was the last
   function added; a larger one did not map in ABC in reasonable time.
8. **Floorplan off the track grid.** The upper SRAM row of the start lies half an M4 pitch off the
   grid; `flow/macro_on_track.tcl` moves those macros by 24 nm before global routing in every
   branch instead of a rebuilt start.
9. **The AES-GCM engine is under its planned size.** Its full size is 21,613 cells, 13.5% under the
   planned 25,000, with a two-stage ring of one-column rounds (a wider stage overshoots by 15%).
   The tool's unchanged run
   put `key_valid`, which the block's specification keeps off the chains, on a chain, because the
   chain spec did not list it and the netlist does not carry its `dont_touch`; the tool reads no
   `dont_touch` that Yosys drops, so a block owner must list such flops in the chain spec. The
   merged Gray pointer bit of the output FIFO is listed as a crossing with its reason rather than
   mended in the frozen start.
10. **Reason-code precedence.** Reset synchronizer flops (`DFFASRHQNx1`) get `synchronizer`, not
    `no_scan_cell`, because the synchronizer rule comes first; and a register that samples a
    foreign flop directly (a qualified bus capture) counts as a synchronizer first stage and stays
    off the chains.
11. **The shift checker is zero-delay** and does not predict a latch that follows a latch; timing
    of the shift is judged by sign-off, not by the checker.
12. **The reorder's settings were chosen on the link controller's snapshot**, the only full-size
    one: the area weight of 40 um per um2, twenty candidates, segments of up to six flops and up
    to 8,000 kicks. A second block will show whether they hold.
13. **Pass 2 takes a few minutes at full size.** It took 678 s in the release 1.0 run and 347 s in
    the release 2.0 run of revision A. The reorder's kicks and a repeated timing view were cut since
    (`runs/release_2_0.md`, Pass 2's run time), with byte-identical outputs: standalone on revision
    A's input it went from 298 to 163 s, of which 90 s are the timing views of the rounds and 43 s
    the planner, and on the drop's from 259 to 143 s. No full-size flow run has been made with the
    cut.
14. **The stock step needs a run-time Liberty copy with `test_cell` groups** for `SDFHx1` and
    `SDFLx1` (`flow/scan_liberty.tcl`), and its synchronizer stages are excluded by name
    patterns, since it finds none by structure.
15. **Unit-test reach.** The kick tests catch a removed growth check on three seeds of a row case,
    but each case only through 3 to 5 of its 12 held drivers, and the two older kick cases through
    2. The shared plan checks do not look for an old delay cell left on an element's output; only
    the `moved_cells` tests do.
16. **`tcl/alnasl/metrics.tcl` opened `/dev/stderr` for writing**, which truncated a log that shared
    a file with its standard output. It now opens it for appending; the release 1.0 runs' metrics
    logs were made before the change (their figures files were not affected).
17. **Sign-off of the link controller reads the netlist of each variant's own start** (`-D start=`,
    given by the sign-off targets), and the flow hooks find the project through `ALNASL_ROOT`. The
    release 1.0 runs were signed off before this, against the full-size start's netlist.
18. **The AES-GCM tool runs miss the stock floor at the data outputs.** Compared with data outputs
    only (`scan_out` apart), the stock runs' worst is +195.4 / +370.2 / +307.1 ps and lower in the
    reruns, a floor of +189.3 / +364.0 / +301.2 ps at SS / FF / TT. The release 2.0 run with
    `key_valid` off ends at +188.0 / +366.5 / +302.8 ps, 1.3 ps short at SS, and the unchanged run
    at +184.9 / +364.0 / +300.1 ps (`runs/release_2_0.md`); the 1.0 runs missed at every corner
    (`runs/aes_gcm/output_slack.md`). In the 1.0 runs every worst path started at
    `u_output_fifo.read_binary[0]`, whose fanout buffer was a `BUFx4` in the tool's run and a
    `BUFx6f` in the baseline. The sizes follow from the stitching only indirectly: the stock runs
    keep `scan_out[9]` failing all through the flow's setup repair, which then keeps upsizing the
    read pointer's tree, while the tool's chains meet that output and the repair stalls on the data
    outputs (the tree stage run again with `scan_out[9]` made to fail gave the tool's run the
    baseline's sizes; same record, How the stitching leads there). The cure is in the flow's
    repair, shared by every branch, and was not tried. The release 2.0 runs' paths were not
    traced.

19. **The netlist drop keeps fewer previous hops than its target, and no hand edit.** Revision B
    was placed afresh, and its flops moved a median 12 um, more than a chain's strip is wide, so a
    kept order cost 40% more scan wire than a fresh pass (review row D7). Survivors therefore move
    between chains for wire, and pass 1 keeps 21.5% of the previous hops between survivors against
    the 35% target, whose derivation had assumed that a kept hop competes with a fresh hop of
    average length (`runs/link_ctrl/drop.md`, `runs/release_2_0.md`). Pass 2 turns 857 kept hops for
    hold; 12.7% are kept at the end, against a target of 8.0% and 7.6% for a fresh restitch. Both
    hand edits were undone for wire, because the tool cannot tell a hand edit from any other
    previous hop.
20. **The release 2.0 runs are not whole `make full`, `make aes-full` and `make link-drop` runs.**
    In the clean clone the tool's runs of revision A and the drop, the fresh restitch, the AES-GCM
    engine's five runs (then `make aes-full`, which found every stage up to date and ran the checks
    and verdicts) and the reduced block were made; the link controller's stock runs of both
    revisions were not made again and are cited from their clean-checkout records, with the byte
    comparisons of `runs/release_2_0.md`. `make link-verdicts` was not run for either revision, since
    it needs the stock runs in the same build folder. The hand edits now name flops
    (`tests/cases/link_ctrl/drop/hand_edits.txt`, made into a change list on the traced run by
    `flow/hand_edits.tcl`); on the `a964721` run they gave the same seven connections as the change
    list that `runs/link_ctrl/drop.md` used.
21. **The release 2.0 run of revision A misses shift hold at FF on one hop by 3.2 ps.** The hop from
    `u_lane[2].u_core_rx.output_queue[0][20]` into `u_lane[2].u_core_tx.replay_count[7]` was
    predicted at +17.2 ps by pass 2 and ends at -3.2 ps at sign-off, in the functional mode too. Its
    capture leaf also drives the clock pins of two SRAMs (known issue 3), and at FF its buffer takes
    49.6 ps at a 34.7 ps slew, so routing moved the capture edge later than the placement
    parasitics showed. The release 1.0 run met this bar with +1.3 ps. A guard for hops captured by
    a leaf that drives macro clock pins, or the hook's fix, was not tried, and no ECO was run.
22. **The user guide's worked example quotes an earlier run.** Before its netlist-drop section it
    quotes pass 2 of the reduced block with four threads (104 hops below the hold target, a third
    round, 427 delay cells). A fresh clone of `bb1d824` at two threads gave 91 hops, no third round
    and 422 cells; whether the thread count or later code makes the difference was not checked. The
    commands ran as written.
