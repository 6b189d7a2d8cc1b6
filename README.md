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

The link controller (four lanes, 12 SRAMs, three clocks, 16 chains, 8,752 scan flops after 288
synchronizer stages stay off) has a frozen start (`runs/link_ctrl/start.md`), rebuilt at `a1cdf1b`
with the Gray count of protocol errors; the stock baseline is `execute_dft_plan` with domains
unmixed (`runs/link_ctrl/baseline.md`). Every figure below comes from `make full` with an empty
build folder, started at `a1cdf1b` (version 2.0.0, the tool of `1a6d49f`), whose results step was
run by hand after the last route with signoff 1.6d and the sign-off configuration of `26329f9`
(known issue 1, `runs/rtl_mends.md`, `runs/link_ctrl/verdicts_rtl_mends.md`). The noise runs are the
baseline's back end after a no-edit pass that shuffles the instance order.

| bar | target | stock baseline; noise runs 1 and 2 | alnasl-scan 2.0 | state |
|---|---|---|---|---|
| chain count | 16 | 16 | 16 | met |
| chains shift (shift checker, routed netlist) | every chain | 2 of 16 (clock gates stay closed in shift) | 16 of 16 | met |
| balance (longest over mean) | at most 1.01 | 1.2139 | 1.0000 | met |
| shift hold (sign-off, SS and FF) | no violations | 1 scan-in hop fails at SS and 5 or 6 at FF in every run, worst -3.3 / -13.1 ps | one scan-in hop fails, -2.1 ps at SS and -1.2 ps at FF | missed by 2.1 ps (known issues 4 and 21) |
| shift setup | met | +399.5; +393.1; +393.8 ps | +388.3 ps | met |
| functional setup, worst at SS / FF / TT | no worse than the lowest of the baseline and its reruns beyond their spread | +206.8 / +672.8 / +523.3 ps; noise run 1 +214.8 / +679.5 / +528.7 ps; noise run 2 +208.1 / +677.3 / +523.3 ps (floor +198.7 / +666.2 / +517.9 ps) | +196.1 / +691.0 / +515.9 ps | missed by 2.6 ps at SS and 2.0 ps at TT (known issue 25) |
| slew, capacitance, fanout, data pins (electrical check) | no worse than baseline | no pin over a limit | no pin over a limit | met |
| clock-pin slew, TT, 60 ps (clocks check; the only corner it judges) | no worse than baseline | 10 of 9,054 pins over, worst 74.8 ps (74.768); noise run 1: 10, 74.8 ps; noise run 2: 11, 74.8 ps (74.845) | 10 of 9,057, 74.8 ps (74.791) on the baseline's worst pin | missed by 0.02 ps (known issue 3) |
| added area | under 2% | 479.0 um2, 6.06% (the flow's cells on scan hops) | 143.3 um2, 1.90%: tool 108.0 um2, flow 35.2 um2 | met |
| routed scan wirelength | not above stock | 20,817 um; 20,800 um; 20,822 um | 19,274 um (-7.4%) | met |

The electrical row covers data pins only. Sign-off's `clocks` check judges clock-pin slew at the
typical corner, and it fails in every run on the same pins, from the post-tree hook that hangs
each SRAM clock pin on the nearest leaf without regard to its load (known issue 3).

The area is taken against the final database's standard-cell area (7,551.9 um2 in the tool's run:
LEF footprints without fillers, decaps and macros). The tool's run passes sign-off's electrical
check (the port-buffer rule included), placement, routing, equivalence, structure and crossings,
and slack in every mode and corner but shift hold, where one scan-in hop into a `clk_rx` flop fails
by 2.1 ps at SS and 1.2 ps at FF (known issues 4 and 21). Replaying both passes' change lists at
full size gave databases equal to the passes' outputs (27,376 and 15,943 edits).

Earlier runs of the tool on the earlier RTL are recorded in `runs/release_2_0.md`,
`runs/link_ctrl/release_1_0.md` and, on the first version of the back end, in `runs/link_ctrl/`
(run 10: `scan_runs_7_10.md`).

The AES-GCM engine (10 chains, two clocks, 3,335 scan flops) has the tool run on it with a chain
spec that lists the one flop its specification keeps off the chains (`scan_key_off`). Every figure
below comes from `make aes-full`, started at `bf02a95` (the RTL in which GHASH overlaps the ring,
and the tool of version 2.0.0) with an empty build folder: its start, five back ends (baseline, two
noise runs, the tool's run with the block's own chain spec and with `key_valid` listed off),
sign-off, the shift checker, metrics, replays and `tools/verdicts.py`. No later commit changed an
input of those stages or of the block's sign-off. The expected table was then brought to the new
stock runs' failing items, and the verdicts exit 0 (`runs/rtl_mends.md`,
`runs/aes_gcm/verdicts_rtl_mends.md`).

| bar | target | stock baseline; noise runs 1 and 2 | alnasl-scan 2.0, `key_valid` off | state |
|---|---|---|---|---|
| chain count, chains shift | 10, every chain | 10, 0 of 10 shift | 10, 10 of 10 | met |
| balance | at most 1.01 | 1.0198 | 1.0015 | met |
| shift hold SS / FF | no violations | +33.9 / +7.4; +33.9 / +7.3; +34.5 / +6.3 ps | +26.9 / +5.8 ps | met |
| functional setup SS / FF / TT, flop to flop and inputs | floor +117.1 / +369.4 / +301.0 ps | +120.9 / +371.0 / +302.5; +121.6 / +372.1 / +302.5; +119.4 / +372.5 / +303.9 ps | +199.5 / +388.7 / +322.5 ps | met |
| functional setup at the data outputs SS / FF / TT (`scan_out` apart) | the stock runs' floor, -8.3 / +266.4 / +173.3 ps | +0.2 / +270.2 / +175.5; -4.0 / +268.3 / +174.4; -1.3 / +269.8 / +175.4 ps | +176.9 / +356.0 / +291.0 ps | met |
| functional setup at `scan_out` | met | -127.0 / -19.5 / -57.8 ps (`scan_out[9]`, the end of the stock bus chain) | +1,109.8 ps at SS | met |
| slew, capacitance, fanout | no worse than baseline | no pin over a limit | none | met |
| added area | under 2% | 72.0 um2, 2.12% (the flow's) | 21.1 um2, 0.63%: tool 15.1, flow 5.9 | met |
| routed scan wire | not above stock | 8,190.2; 8,195.6; 8,207.8 um | 5,074.0 um (-38.0%) | met |

The tool's run with the block's chain spec unchanged (which puts `key_valid` on a chain) meets the
same bars: +200.9 / +388.1 / +323.3 ps, data outputs +158.9 / +327.9 / +264.7 ps, 5,082.2 um of scan
wire. Both tool runs pass every sign-off part, including `clocks`, and replay to equal databases.
The stock runs lost about 90 ps of functional setup at SS against their runs on the earlier RTL
(`runs/aes_gcm/verdicts_release_2_0.md`) and the tool's runs about 18 ps; why the stock runs fell so
far was not traced.

The netlist drop takes the link
controller from revision A to revision B (368 flops added in the transmit and receive domains, 276
removed in the core domain, placed afresh; `runs/link_ctrl/drop_start.md`). The previous chains
are the tool's run of revision A on the new start, after two hand edits given by flop names,
traced with `alnasl_scan -trace`. Every run below is of `make link-drop` at `933e142` on revision
B's new start, its results step run by hand (`runs/rtl_mends.md`).

| bar | target | stock baseline; noise runs 1 and 2 | alnasl-scan with `-previous` | state |
|---|---|---|---|---|
| chain count, chains shift | 16, every chain | 16; 2 of 16 shift in each | 16 of 16, count check met | met |
| balance | at most 1.01 | 1.1379 | 1.0095 | met |
| shift hold SS / FF, shift setup | no violations, met | scan hops and `scan_out[0]` fail at FF in each (worst -6.7 / -6.8 / -5.2 ps) | +23.0 / -2.5 ps (one hop), setup +386.1 ps | missed at FF by 2.5 ps (known issue 20) |
| functional setup SS / FF / TT, worst of flop and output | floor +186.5 / +676.9 / +502.9 ps | +191.1 / +682.3 / +508.7; +193.6 / +680.5 / +506.6; +195.7 / +679.6 / +505.8 ps | +195.0 / +679.3 / +504.2 ps | met |
| slew, capacitance, fanout (data pins) | no worse than baseline | none over; port-buffer rule failed (13 scan ports) | none over, port-buffer rule met | met |
| clock-pin slew, TT | no worse than baseline | 5 over (79.0 ps); 7 (76.1 ps); 8 (79.3 ps) | 7 of 9,159 over (76.5 ps) | missed by two pins (known issues 3, 20) |
| added area | under 2% | 425.2 um2, 5.39% (the flow's) | 141.0 um2, 1.86%: tool 106.0, flow 35.0 | met |
| routed scan wire | not above stock | 21,297.6; 21,314.9; 21,271.1 um | 19,321.5 um (-9.3%) | met |
| balance moves | the minimum | | 0 of minimum 0 (2,671 wire moves in pass 1, 84 moves in pass 2, each with its reason) | met |
| broken previous hops | one reason each | | 6,999 in pass 1, 989 in pass 2, 231 joined again (`tools/drop_check.py`) | met |
| previous hops between survivors kept | 35% after pass 1, 8.0% after pass 2 | | 21.1% after pass 1, 11.9% after pass 2 (8.0% on their own chain); a fresh restitch keeps 7.6% by chance | missed after pass 1 (known issue 19) |
| hand edits | | | not checked on the new RTL | |

The tool's drop run passes electrical, placement, routing, equivalence, structure and crossings,
and both change lists replay to equal databases (27,688 and 15,511 edits); the verdicts exit 0 with
its misses listed (`runs/link_ctrl/verdicts_drop_rtl_mends.md`).

Smaller results:

* The reduced link controller (one lane, 2,188 scan flops) runs in CI through pass 1, the tree and
  pass 2; all 16 chains shift in the checker, and its constraints pass the early sign-off checks.
  The user guide works the netlist drop through it, tried on a fresh clone.
* The small cases `plain` (105 flops) and `mixed` (328 flops, three clocks, both edges, clock gates,
  synchronizers, an SRAM) shift correctly with every-class mixing and with restricted mixing,
  including the lockup latch after a flop behind a clock inverter, and both passes' change lists
  replay to equal databases.
* The replay model of the link controller passes (859,656 states, about 13 s) and catches seven
  planted faults; the block's bench passes all twelve runs and the two error pair runs at one and
  four lanes, on revisions A and B.
* CI plants the faults of `tests/faults/table.tsv` (two in the planner, one in the applier, one in
  the constraints, one in pass 2's hold prediction).
* The AES-GCM engine has its RTL, bench (against the published GCM test cases, with a rate run),
  constraints and a frozen start (`runs/aes_gcm/start.md`). The earlier tool runs on the earlier
  RTL are recorded in `runs/aes_gcm/tool_release_1_0.md`, `tool_key_off.md`, `full_run.md` and
  `runs/release_2_0.md`.
* The routed reduced link controller of the release 2.0 clone (earlier RTL) shifts on all 16
  chains, but misses shift hold at FF on three scan-in hops into `clk_rx` flops (known issue 4).

## Known issues

Each entry gives the reason. Figures name the run they come from; run records are in `runs/`.

1. **The link controller's results were taken by hand.** `make full` built every run of revision A;
   its top-level make was stopped while the last route ran, so that the sign-off of the runs routed
   first could start early. `make link-replay`, the two parts of sign-off, the shift checker,
   `scan_metrics.sh` and `tools/verdicts.py link_ctrl` were then run with the commands of its results
   step (`runs/rtl_mends.md`).
   The sign-off configuration gained crossing entries for the new netlist's names while the runs
   were signed off, and the second part of sign-off ran again on every run after that.
2. **The flow still adds a quarter of the scan area.** Of the tool's 143.3 um2 on revision A,
   35.2 um2 are the flow's: 126 `HB4xp67` after the tree on hops that sat within a few ps of the
   tool's 10 ps target, and 307 `BUFx2` at global routing, where the routed clock parasitics move
   the skew between leaves (`runs/rtl_mends.md`). A 3 ps guard on the target (run 8) took the first
   kind away but cost the tool more than it saved. Pass 2 measures with placement parasitics and
   cannot see the second kind.
3. **Clock pins over the typical-corner slew limit in every run.** Sign-off's `clocks` check fails
   at TT in every run of revision A on the new start, on the same pins: 10 of 9,054 pins over in the
   baseline (worst 74.768 ps at `u_lane[0].u_core_rx.write_pointer[4]`), 10 and 11 in the noise runs
   (worst 74.845 ps), and 10 of 9,057 in the tool's run (74.791 ps on that pin), so the bar, which
   asks for no more pins and no worse a pin than the baseline, is missed by 0.02 ps. On the earlier
   RTL the drop's tool run missed it by one pin and 1.3 ps. In the 1.0 run the leaf net
   `clknet_leaf_17_clk_core_regs` (a `BUFx24` driving 17 flops) also carried an SRAM's clock pin,
   which `flow/post_cts.tcl` hangs on the nearest leaf after the tree is built, so the tree was sized
   without that load. The tree and the hook are the flow's, shared by every branch and built before
   pass 2. A macro clock pin needs a leaf with room for it, or a buffer of its own.
4. **Scan-in hops into flops of another clock get no hold repair from the flow.** The functional
   constraints time the scan ports against `clk_core` and bound its crossings without a hold check,
   so only pass 2 sees a scan-in hop whose first flop is on `clk_rx` or `clk_tx`. On the routed
   reduced block (the user guide's run) five such hops missed shift hold at FF by up to 7.7 ps. With
   pass 2 predicting port hops in its first round (below), the routed reduced block of the release
   2.0 clone still misses on 3 of 4,605 endpoints, worst -8.3 ps at `scan_in[5]` into a `clk_rx` flop
   (`runs/release_2_0.md`, Reduced link controller): pass 2 predicted +18.3 ps, but the port's
   arrival, taken at the mean `clk_core` arrival, fell from 138.1 to 122.6 ps after routing while the
   capture clock came 12.7 ps later. The full-size run of revision A on the new start shows the
   cause (known issue 21, `runs/rtl_mends.md`): sign-off times the scan-in ports against the
   register nearest the mean `clk_core` arrival, which it picks again on the routed database
   (`u_lane[3].u_core_rx.read_pointer[0]`, 198.6 ps at FF), while pass 2's timing view keeps the
   register picked in the flow's session after the tree (`u_lane[3].u_core_tx.row_data[54]`), at
   which the port's arrival was 263.8 ps. Pass 2 would need sign-off's pick, or a guard of that size
   on port hops into another clock; neither was tried, and the flow repairs none of these hops.
5. **Port hops are predicted from the shift mode's port delays**, since the snapshot now carries an
   arrival for each scan-in port and a requirement for each scan-out port, so pass 2 plans their
   delay cells in its first round. On the reduced link controller at placement parasitics, the port
   hops below the 10 ps target after the first round went from 9 (worst -55.0 ps) to 2 (worst
   +6.8 ps). Scan-out predictions run 3 to 30 ps below what is measured, so a measured round still
   corrects them, and a hop short only at the slow corner still waits for a measured round. Both
   release 2.0 runs at full size met shift hold on every port hop; the run of revision A on the new
   start misses on one (known issues 4 and 21).
6. **Port pairs were given by the cut, not the chains' places**, in the release 1.0 runs: several
   chains sat 40 to 80 um east or west of their pair (`runs/link_ctrl/port_hops.md`). A fresh pass 1
   now gives the pairs to the cut's chains by a minimum-cost assignment of the port hops; on revision
   A's pass-1 snapshot the planner's estimate falls from 11,837.8 to 11,301.2 um (port hops 1,166.0
   to 623.8 um), and the AES-GCM engine's plan does not change. The release 2.0 run of revision A
   routed 19,208 um of scan wire against the 1.0 run's 19,756 um. With previous chains each chain
   keeps its pair.
7. **The link controller is 15% under its planned size** (38,215 cells after synthesis against
   about 45,000; 51,574 instances placed with taps and ties). A BCH code per lane was the last
   function added; a larger one did not map in ABC in reasonable time.
8. **Floorplan off the track grid.** The upper SRAM row of the start lies half an M4 pitch off the
   grid; `flow/macro_on_track.tcl` moves those macros by 24 nm before global routing in every
   branch instead of a rebuilt start.
9. **The AES-GCM engine is under its planned size.** Its full size is 21,518 cells, 13.9% under the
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
    the release 2.0 run of revision A. After the cut of its kicks and a repeated timing view
    (`runs/release_2_0.md`, Pass 2's run time), which gave byte-identical outputs, it took 159 s on
    revision A's new start and 69 to 78 s on the AES-GCM engine's (`runs/rtl_mends.md`).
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
18. **The AES-GCM stock runs fell by about 90 ps of functional setup at SS** on the new start
    (+120.9 ps against +211.1 ps on the earlier RTL), while the tool's runs fell by about 18 ps. The
    data outputs, which the tool's runs of the earlier RTL missed by 1.3 ps at SS against the stock
    floor, now clear it by about 185 ps. Every stock run's worst output path still starts at
    `u_output_fifo.read_binary[0]`, which ends the stock bus chain into `scan_out[9]`; on the earlier
    RTL that failing output kept the flow's setup repair upsizing the read pointer's tree
    (`runs/aes_gcm/output_slack.md`). Why the stock runs now fall so far was not traced.
19. **The netlist drop keeps fewer previous hops than its target, and no hand edit.** Revision B
    was placed afresh, and its flops moved a median 12 um, more than a chain's strip is wide, so a
    kept order cost 40% more scan wire than a fresh pass (review row D7). Survivors therefore move
    between chains for wire, and pass 1 keeps 21.5% of the previous hops between survivors against
    the 35% target, whose derivation had assumed that a kept hop competes with a fresh hop of
    average length (`runs/link_ctrl/drop.md`, `runs/release_2_0.md`). Pass 2 turns 857 kept hops for
    hold; 12.7% are kept at the end, against a target of 8.0% and 7.6% for a fresh restitch. Both
    hand edits were undone for wire, because the tool cannot tell a hand edit from any other
    previous hop.
20. **The netlist drop on the new RTL misses two bars.** `make link-drop` built every run and its
    results step ran by hand (`runs/rtl_mends.md`). The tool's run misses shift hold at FF by 2.5 ps
    on one `clk_core` hop whose launch clock, behind a clock gate, came 60.7 ps earlier at sign-off
    than in pass 2's view, and has 7 clock pins over the TT slew limit against the baseline's 5
    (known issue 3). Known issue 19's figures are of the earlier RTL (the release 2.0 run of the
    tool, a clean clone at `dd4b67a`, and the stock runs of a clean worktree at `a964721`); the new
    run's kept share is in the table above. Whether the hand edits survived on the new RTL was not
    checked.
21. **Revision A's tool run misses shift hold on one scan-in hop**, from `scan_in[4]` into the
    `clk_rx` flop `u_lane[1].u_rx.crc[26]`, by 2.1 ps at SS and 1.2 ps at FF; pass 2 had measured it
    at +16.0 and +18.7 ps. The cause is that of known issue 4 (`runs/rtl_mends.md`). The hop of the
    release 2.0 run that missed by 3.2 ps at FF, on a leaf that also drives SRAM clock pins, does not
    recur: the new run meets functional hold, and shift hold everywhere else, on 18,450 endpoints.
22. **The user guide's worked example quotes an earlier run.** Before its netlist-drop section it
    quotes pass 2 of the reduced block with four threads (104 hops below the hold target, a third
    round, 427 delay cells). A fresh clone of `bb1d824` at two threads gave 91 hops, no third round
    and 422 cells; whether the thread count or later code makes the difference was not checked. The
    commands ran as written.
23. **Sign-off's function checks cannot judge the link controller's bench.** Since revision B,
    the bench sets three parameters of `link_ctrl` (`OUTPUT_LOG2`, `TX_OUTPUT_STAGE`,
    `RX_INPUT_STAGE`). The design check fails on that override, and the mutant and gate-level checks
    cannot build the bench against the mutated RTL or a netlist, which have no such parameters. The
    bench and coverage checks pass (17 of 17 items; 99.7% of lines, 99.5% of branches). The bench
    would need the revision from a macro, as the AES-GCM engine's parameters are given, which changes
    the RTL under the frozen starts.
24. **The error pair runs are not in `design.json`.** Sign-off's bench check takes at most 12
    runs, and the block lists 12, so `make link-bench` runs `error_pairs` at its two clock sets
    through the bench Makefile's `pairs` target, on revisions A and B, and sign-off's bench check
    does not run them.
25. **Revision A's tool run misses the functional setup floor at SS and TT by 2.6 and 2.0 ps.** The
    floor from the three stock runs is +198.7 / +666.2 / +517.9 ps and the tool's run ends at
    +196.1 / +691.0 / +515.9 ps. In every run the worst path at SS and TT is the output `in_ready[0]`
    from a bit of `u_lane[0].u_core_tx.next_seq` through the flow's hold buffers. In the tool's run it
    starts at `next_seq[1]`, whose output drives six loads and an 82 ps `HB4xp67` of the flow's
    hold repair, and arrives 12 ps later than the baseline's path from `next_seq[2]`
    (`runs/rtl_mends.md`). Whether the stitching's load on that output or the flow's hold repair
    makes the difference was not traced.
