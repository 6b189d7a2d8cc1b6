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

Both run every check of every run, including those that a stock run fails by design, and end with
`tools/verdicts.py`, which writes one table of verdicts and bars to `build/link_ctrl/verdicts.md` or
`build/aes_gcm/verdicts.md` against the block's `tests/cases/BLOCK/flow/expected.tsv` (the bars,
and the failures that are results of a run). The exit status is 0 when every bar that the tables
below give as met is met and every failed check is listed for its run, 1 when such a bar is missed or
a check fails that is not listed, and 2 when a result could not be produced or read.

Build outputs go to `build/`, and a stage is rebuilt only when the content of its inputs changes.
A detailed route of the full-size block takes about 15 GB, so on a 48 GB machine at most three
should run at once. `make test` passed in full through `.ci/run` at every landing, on a fresh clone
with an empty home folder. On `f43d573` it took 1,264 s (21 min) with 10 jobs, 25 parts passing,
beside a detailed route and three sign-off runs; on `e7eda48` it had taken 484 s with the machine's
15 jobs and nothing else running.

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

The first release is judged on the full-size link controller (four lanes, 12 SRAMs, three
clocks, 16 chains, 8,728 scan flops after 264 synchronizer stages stay off). The start is frozen
(`runs/link_ctrl/start.md`); the stock baseline is `execute_dft_plan` with domains unmixed
(`runs/link_ctrl/baseline.md`). Every figure below comes from one `make full` in a clean clone with
an empty build folder (started on `9ced685`, finished on `84b783e` with no stage input changed),
record `runs/link_ctrl/release_1_0.md`: the baseline (`build/link_ctrl/baseline`), the tool's run
(`build/link_ctrl/scan`) and the noise runs (`build/link_ctrl/noise1`, `noise2`: the baseline's back
end after a no-edit pass that shuffles the instance order), all on the second version of the back
end, signed off with signoff 1.6d and `signoff/link_ctrl.toml`. Noise run 1 did not finish there; its
figures come from `make link-noise-1` in another clean clone at `bee961a`, with the same stage inputs
(same record, Noise run 1).

| bar | target | stock baseline; noise run 2 | alnasl-scan | state |
|---|---|---|---|---|
| chain count | 16 | 16 | 16 | met |
| chains shift (shift checker, routed netlist) | every chain | 2 of 16 (clock gates stay closed in shift) | 16 of 16 | met |
| balance (longest over mean) | at most 1.01 | 1.2136 | 1.0009 | met |
| shift hold (sign-off, SS and FF) | no violations | 2 and 4 scan-in hops fail; the same in noise run 2 | none (worst +1.3 ps at FF) | met |
| shift setup | met | +345.0 ps; +353.4 ps | +357.3 ps | met |
| functional setup, worst at SS / FF / TT | no worse than the lowest of the baseline and its reruns beyond their spread | +197.2 / +684.2 / +515.0 ps; noise run 1 +191.1 / +686.1 / +513.4 ps; noise run 2 +196.0 / +686.3 / +516.8 ps (floor +185.0 / +682.1 / +510.0 ps) | +201.1 / +685.4 / +516.2 ps | met |
| slew, capacitance, fanout, data pins (electrical check) | no worse than baseline | no pin over a limit | no pin over a limit | met |
| clock-pin slew, TT, 60 ps (clocks check; the only corner it judges) | no worse than baseline | 8 of 9,006 pins over, worst 66.0 ps; noise run 1: 7, 62.0 ps; noise run 2: 7, 61.9 ps (second machine) | 1 of 9,009, 64.0 ps | met |
| added area | under 2% | 472.2 um2, 5.96% (the flow's cells on scan hops) | 144.9 um2, 1.91%: tool 106.7 um2, flow 38.2 um2 | met |
| routed scan wirelength | not above stock | 20,415 um; 20,426 um | 19,756 um (-3.2%) | met |

The electrical row covers data pins only. Sign-off's `clocks` check judges clock-pin slew at the
typical corner, and it fails in all four runs. The stock runs' counts in that row come from a
clean-checkout `make full` at `bfa482a` on a second machine, which gave every other figure of this
table again to the tenth of a ps and um; its reports are not on this machine, so only the counts and
worst pins it gave are quoted (worst baseline pin `u_lane[2].u_core_tx.read_row[4]`). The tool's
run is within the stock runs' count and worst slew, so the bar is met. The cause, the post-tree
hook that hangs each SRAM clock pin on the nearest leaf without regard to its load, is known issue 3.

The area is taken against the final database's standard-cell area (7,579.9 um2 in the tool's run:
LEF footprints without fillers, decaps and macros); against that area less the counted scan cells
it is 1.95%. The tool's run passes sign-off's slack check in every mode and corner and its
electrical check (the port-buffer rule included), and placement, routing, equivalence, structure
and crossings pass. It fails sign-off's `clocks` check on one clock pin of 9,009 (64.0 ps of slew at
the typical corner against 60 ps; known issue 3). Replaying both passes' change lists at full size
gave databases equal to the passes' outputs.

Earlier runs of the tool on the first version of the back end are recorded in `runs/link_ctrl/`
(run 10: `scan_runs_7_10.md`, which missed functional setup at SS by 25 ps for the reason that the
second version removed).

The second release's block, the AES-GCM engine (10 chains, two clocks, 3,194 scan flops), has the
released tool run on it unchanged, with a chain spec that lists the one flop its specification
keeps off the chains (`runs/aes_gcm/tool_key_off.md`, `make aes-scan-key-off` at `17ccd65`;
rebuilt with the same figures by `make aes-full` at `6d1d38b`, `runs/aes_gcm/full_run.md`):

| bar | target | stock baseline; noise runs 1 and 2 | alnasl-scan | state |
|---|---|---|---|---|
| chain count, chains shift | 10, every chain | 10, 0 of 10 shift | 10, 10 of 10 | met |
| balance | at most 1.01 | 1.0179 | 1.0019 | met |
| shift hold SS / FF | no violations | +23.6 / +3.2; +25.9 / +4.2; +25.9 / +4.2 ps | +26.2 / +4.8 ps | met |
| functional setup SS / FF / TT, flop to flop and inputs | floor +189.1 / +387.1 / +325.3 ps | +211.1 / +393.4 / +332.6; +216.1 / +394.9 / +335.5; +202.6 / +391.0 / +330.4 ps | +221.0 / +397.8 / +338.1 ps | met |
| functional setup at the data outputs SS / FF / TT (`scan_out` apart, `runs/aes_gcm/output_slack.md`) | the stock runs' floor, +189.3 / +364.0 / +301.2 ps | +195.4 / +370.2 / +307.1; +196.6 / +369.7 / +305.9; +192.9 / +367.1 / +304.1 ps | +188.2 / +357.3 / +298.8 ps | missed by 1.1 / 6.7 / 2.5 ps |
| functional setup at `scan_out` | met | -115.0 to -117.6 ps at SS (`scan_out[9]`, the end of the stock bus chain) | +1,132.3 ps at SS | met |
| slew, capacitance, fanout | no worse than baseline | 2 slew pins over at SS | none | met |
| added area | under 2% | 73.6 um2, 2.21% (the flow's) | 23.2 um2, 0.70%: tool 16.4, flow 6.8 | met |
| routed scan wire | not above stock | 8,072.5; 8,085.6; 8,079.0 um | 5,015.4 um (-37.9%) | met |

The netlist drop takes the link controller from revision A to revision B (368 flops added in the
transmit and receive domains, 276 removed in the core domain, placed afresh; `runs/link_ctrl/drop_start.md`).
The previous chains are revision A's tool run after two hand edits, traced with `alnasl_scan -trace`.
Record `runs/link_ctrl/drop.md`: the stock runs at `a964721`, the tool's run with `-previous` at
`ee0d09e`, both in this session, not from a clean checkout.

| bar | target | stock baseline; noise runs 1 and 2 | alnasl-scan with `-previous` | state |
|---|---|---|---|---|
| chain count, chains shift | 16, every chain | 16 (not run through the shift checker) | 16 of 16, count check met | met |
| balance | at most 1.01 | 1.139 | 1.0086 | met |
| shift hold SS / FF, shift setup | no violations, met | 4 / 5 scan-in hops and 1 scan-out hop fail in each | none (worst +31.3 / +5.8 ps), setup +447.8 ps | met |
| functional setup SS / FF / TT, worst of flop and output | floor +154.1 / +666.2 / +483.5 ps | +165.9 / +673.6 / +494.3; +160.0 / +669.9 / +488.9; +164.1 / +671.9 / +491.9 ps | +178.6 / +678.0 / +500.3 ps | met |
| slew, capacitance, fanout (data pins) | no worse than baseline | none over; noise run 1: 2 slew pins at SS | none over, port-buffer rule met | met |
| clock-pin slew, TT | no worse than baseline beyond the noise | 0 (58.9 ps); 0 (59.4 ps); 3 over (63.4 ps) | 3 of 9,115 over (61.4 ps) | met |
| added area | under 2% | 406.4 um2, 5.21% (the flow's) | 147.7 um2, 1.96%: tool 111.7, flow 36.0 | met |
| routed scan wire | not above stock | 20,391.1; 20,431.3; 20,422.8 um | 20,009.3 um (-1.9%) | met |
| balance moves | the minimum | | 0 of minimum 0 (2,589 wire moves, 155 in pass 2, each with its reason) | met |
| broken previous hops | one reason each | | 6,959 in pass 1, 923 in pass 2, 192 joined again (`tools/drop_check.py`) | met |
| previous hops between survivors kept | 35% after pass 1, 8.0% after pass 2 | | 21.3% after pass 1, 12.4% after pass 2 (8.9% on their own chain); a fresh restitch keeps 7.8% by chance | missed after pass 1 |
| hand edits | | | neither survived (known issue 19) | |

Smaller results:

* The reduced link controller (one lane, 2,182 scan flops) runs in CI through pass 1, the tree and
  pass 2; all 16 chains shift in the checker, and its constraints pass the early sign-off checks.
  The user guide's run on a fresh clone took it through routing (see known issue 4).
* The small cases `plain` (105 flops) and `mixed` (328 flops, three clocks, both edges, clock gates,
  synchronizers, an SRAM) shift correctly with every-class mixing and with restricted mixing,
  including the lockup latch after a flop behind a clock inverter, and both passes' change lists
  replay to equal databases.
* The replay model of the link controller passes (859,656 states, about 13 s) and catches seven
  planted faults; the block's bench passes all twelve runs at one and four lanes.
* CI plants the faults of `tests/faults/table.tsv` (two in the planner, one in the applier, one in
  the constraints, one in pass 2's hold prediction).
* The AES-GCM engine, the second release's block, has its RTL, bench (against the published GCM
  test cases), constraints and a frozen start (`runs/aes_gcm/start.md`). Its stock baseline and two
  noise reruns are routed and signed off (`runs/aes_gcm/baseline.md`; the reruns by `make
  aes-noise` at `bee961a`): functional setup, flop to flop and inputs, +211.1 / +393.4 / +332.6 ps
  at SS / FF / TT in the baseline and +216.1 / +394.9 / +335.5 and +202.6 / +391.0 / +330.4 ps in
  the reruns, so a run meets the setup bar at +189.1 / +387.1 / +325.3 ps; every stock run misses
  at `scan_out[9]` (-115.0 to -117.6 ps at SS), the end of its bus chain; 0 of 10 chains through
  the shift checker, 8,072.5 to 8,085.6 um of scan wire, 73.6 um2 (2.21%) of the flow's hold cells.
  The released tool's unchanged run (`runs/aes_gcm/tool_release_1_0.md`, at `2b4c78b`) meets every
  bar against them but functional setup at the data outputs (known issue 18): 10 of 10 chains shift, balance 1.0016, shift hold +6.1 ps at FF, functional
  setup +214.7 / +396.2 / +336.3 ps, 22.7 um2 (0.69%) of scan cells and 4,999.4 um of scan wire
  (-38%), but its chain spec left `key_valid` on a chain. The same tool with that flop listed as
  dont_touch (`make aes-scan-key-off` at `17ccd65`, `runs/aes_gcm/tool_key_off.md`): 10 of 10
  chains shift, balance 1.0019, shift hold +4.8 ps at FF, functional setup +221.0 / +397.8 /
  +338.1 ps (worst endpoint of any kind +188.2 ps, at a data output, 1.1 ps below the stock runs'
  floor for data outputs; known issue 18), 23.2 um2 (0.70%) of scan cells, 5,015.4 um of
  scan wire (-37.9%), and sign-off's timing group, placement, routing, equivalence, structure and
  crossings pass (the last two with the configuration of `b5aa2d4`, which gives each stitching its
  own entries). `make aes-full` in a clean clone at `6d1d38b` rebuilt all five runs and their
  checks and gave every one of these figures again (`runs/aes_gcm/full_run.md`); both tool runs'
  change lists replay to equal databases.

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
   on the release run for one pin, `u_lane[0].u_core_rx.read_pointer[4]` (64.0 ps against ASAP7's
   60 ps at TT), and on the stock runs for 8, 7 and 7 pins (worst 66.0, 62.0 and 61.9 ps; second
   machine's clean-checkout run at `bfa482a`).
   Its leaf net `clknet_leaf_17_clk_core_regs` (a `BUFx24` driving 17 flops) also carries an SRAM's
   clock pin, which `flow/post_cts.tcl` hangs on the nearest leaf after the tree is built, so the
   tree was sized without that load. The tree and the hook are the flow's, shared by every branch
   and built before pass 2 (the first version's baseline failed the rule on 6 pins, run 10 on 3).
   A macro clock pin needs a leaf with room for it, or a buffer of its own.
4. **Scan-in hops into flops of another clock get no hold repair from the flow.** The functional
   constraints time the scan ports against `clk_core` and bound its crossings without a hold check,
   so only pass 2 sees a scan-in hop whose first flop is on `clk_rx` or `clk_tx`. On the routed
   reduced block (the user guide's run) five such hops missed shift hold at FF by up to 7.7 ps; in
   the full-size release run every hop met it (worst +1.3 ps). Pass 2 now predicts port hops in its
   first round (below); the routed reduced block has not been signed off again with it.
5. **Port hops are predicted from the shift mode's port delays**, since the snapshot now carries an
   arrival for each scan-in port and a requirement for each scan-out port, so pass 2 plans their
   delay cells in its first round. On the reduced link controller at placement parasitics, the port
   hops below the 10 ps target after the first round went from 9 (worst -55.0 ps) to 2 (worst
   +6.8 ps). Scan-out predictions run 3 to 30 ps below what is measured, so a measured round still
   corrects them, and a hop short only at the slow corner still waits for a measured round. No
   full-size run has been made with it.
6. **Port pairs were given by the cut, not the chains' places**, in the release 1.0 runs: several
   chains sat 40 to 80 um east or west of their pair (`runs/link_ctrl/port_hops.md`). A fresh pass 1
   now gives the pairs to the cut's chains by a minimum-cost assignment of the port hops; on revision
   A's pass-1 snapshot the planner's estimate falls from 11,837.8 to 11,301.2 um (port hops 1,166.0
   to 623.8 um), and the AES-GCM engine's plan does not change. No full-size run has been made with
   it yet, so the README's tables still come from the earlier rule. With previous chains each chain
   keeps its pair.
7. **The link controller is 14% under its planned size** (38,656 cells after synthesis against
   about 45,000; 51,947 instances placed with taps and ties). A BCH code per lane was the last
   function added; a larger one did not map in ABC in reasonable time.
8. **Floorplan off the track grid.** The upper SRAM row of the start lies half an M4 pitch off the
   grid; `flow/macro_on_track.tcl` moves those macros by 24 nm before global routing in every
   branch instead of a rebuilt start.
9. **Second release not finished.** The AES-GCM engine's full size is 21,613 cells, 13.5% under the
   planned 25,000, with a two-stage ring of one-column rounds (a wider stage overshoots by 15%).
   Its baseline, noise reruns and the released tool's runs are recorded. The tool's unchanged run
   put `key_valid`, which the block's specification keeps off the chains, on a chain, because the
   chain spec did not list it and the netlist does not carry its `dont_touch`; the tool reads no
   `dont_touch` that Yosys drops, so a block owner must list such flops in the chain spec. The
   merged Gray pointer bit of the output FIFO is listed as a crossing with its reason rather than
   mended in the frozen start. The netlist drop is recorded in `runs/link_ctrl/drop.md` (known issue 19).
10. **Reason-code precedence.** Reset synchronizer flops (`DFFASRHQNx1`) get `synchronizer`, not
    `no_scan_cell`, because the synchronizer rule comes first; and a register that samples a
    foreign flop directly (a qualified bus capture) counts as a synchronizer first stage and stays
    off the chains.
11. **The shift checker is zero-delay** and does not predict a latch that follows a latch; timing
    of the shift is judged by sign-off, not by the checker.
12. **The reorder's settings were chosen on the link controller's snapshot**, the only full-size
    one: the area weight of 40 um per um2, twenty candidates, segments of up to six flops and up
    to 8,000 kicks. A second block will show whether they hold.
13. **Pass 2 took 678 s in the release run** (352 s on run 10, with less else running), more than
    the few minutes a pass is aimed at: the reorder's kicks and the shift views of three rounds.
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
    reruns, a floor of +189.3 / +364.0 / +301.2 ps at SS / FF / TT; the tool's run with `key_valid`
    off ends at +188.2 / +357.3 / +298.8 ps and the unchanged run at +189.0 / +355.7 / +297.6 ps
    (`runs/aes_gcm/output_slack.md`, `tools/output_slack.tcl` on the clean-clone runs of
    `6d1d38b`). Every worst path starts at `u_output_fifo.read_binary[0]`, whose fanout buffer is a
    `BUFx4` of 114.3 ps in the tool's run and a `BUFx6f` of 91.8 ps in the baseline, and the tool
    runs' `clk_bus` reference arrives 2.0 to 2.8 ps earlier. The sizes follow from the stitching
    only indirectly: the stock runs keep `scan_out[9]` failing all through the flow's setup repair,
    which then keeps upsizing the read pointer's tree, while the tool's chains meet that output and
    the repair stalls on the data outputs (the tree stage run again with `scan_out[9]` made to fail
    gave the tool's run the baseline's sizes; same record, How the stitching leads there). The cure
    is in the flow's repair, shared by every branch, and was not tried. The README's earlier row
    compared the tool's data output with the stock runs' `scan_out[9]` and called the bar met.

19. **The netlist drop keeps fewer previous hops than its target, and no hand edit.** Revision B
    was placed afresh, and its flops moved a median 12 um, more than a chain's strip is wide, so a
    kept order cost 40% more scan wire than a fresh pass (review row D7). Survivors therefore move
    between chains for wire, and pass 1 keeps 21.3% of the previous hops between survivors against
    the 35% target, whose derivation had assumed that a kept hop competes with a fresh hop of
    average length (`runs/link_ctrl/drop.md`). Pass 2 turns 826 kept hops for hold; 12.4% are kept
    at the end, against a target of 8.0% and 7.8% for a fresh restitch. Both hand edits were undone
    for wire or hold, because the tool cannot tell a hand edit from any other previous hop. The
    drop's runs come from this session's worktrees, not yet from a clean checkout, and the tool
    run's replay and the verdict table were not run. Its sign-off passes every part but `clocks`
    (3 pins over at TT, as in noise run 2).
20. **`make link-drop` is not yet shown from a clean checkout.** The hand edits
    (`tests/cases/link_ctrl/drop/hand_edits.txt`) now name flops, and `flow/hand_edits.tcl` makes
    their change list on the database of whichever revision A run is traced (the move's target is
    the nearest flop of the moved flop's class on another chain). On the `a964721` run it wrote the
    same seven connections as the change list that the recorded drop used, and the traced SCANDEF
    was the same.
