# Link controller: netlist drop from revision A to revision B

The drop's start is revision B's frozen start (`runs/link_ctrl/drop_start.md`). The previous chains
are those of the tool's run on revision A, after the committed hand edits, traced from the database.
The change targets are in the block specification (Revisions, Drop targets), fixed with the start
before the tool ran on it. The runs below were made before release 2.0; the drop of the released
tool, on its own run of revision A, is in `runs/release_2_0.md`. The stock runs recorded here are
those that the release record cites.

## Previous chains

Revision A's tool run (release 1.0 tool, `make link-scan-cts` at `a964721` in a clean worktree,
passes 1 and 2 with the tree) gave 16 chains of 545 or 546 flops (8,728 in all), pass 1 in 40 s
and pass 2 in 305 s. Its plans were made again by the planner of `d5d569c` (before it was committed) and of `1121280` from the
run's four snapshots (pass 1, pass 2 and its two measured rounds) and came out byte-identical, so
the drop code leaves a fresh run's decisions as they were.

The hand edits (then a change list of scan nets, `tests/cases/link_ctrl/drop/hand_edits.tcl` at `a964721`; now
given by flop names in `hand_edits.txt` and turned into the same seven connections on this database by
`flow/hand_edits.tcl`) were replayed on the run's tree-stage
database (`4_cts.odb`) by `flow/alnasl_trace.tcl`, which then traced the chains with
`alnasl_scan -trace` (`make link-drop-previous-run`):

| edit | chain | flops |
|---|---|---|
| two flops swapped | 9 | `u_lane[1].u_core_tx.row_queue[0][33]` and `row_queue[0][2]` (three places apart) |
| a flop moved to another chain | 10 to 11 | `u_lane[2].u_flush_leader.state[1]`, now ahead of `u_lane[2].u_core_tx.row_queue[0][54]` |

The first trace stopped at the flow's first hold buffer on a scan hop (`hold15204` on chain 0),
since the trace then passed only the tool's own cells. A trace now passes any buffer that leads to
exactly one scan input (commit `79ab8aa`). The traced SCANDEF equals the pass-2 SCANDEF except for
exactly the edits above.

## First trial of pass 1 and the wire moves

Pass 1 with the previous chains on revision B's start (`make link-scan-pass1 LINK_REVISION=B
LINK_SCAN_NAME=trial` at `3e17250` with the planner of `d5d569c` before it was committed; 40 s)
kept every survivor on its chain, as the first plan said, and gave:

    total change survivors 8395 kept 8395 balance_moves 0 balance_minimum 0 added 425 class 0
    total change gone not_found 333
    total change hops_previous 8712 hops_survivors 8242 hops_kept 2076 share 0.2519
    total change broken gone 470 ... added 3 ... limit 123 ... slack 1 ... wire 6039

The balance moves met their minimum (zero), but the estimated scan wire was 19,435 um against
12,320 um for a fresh pass 1 on the same start. The new placement moved flops further than a
chain's strip is wide (`drop_start.md`), and the added flops, in bunches at the lanes' pins, had to
spread over chains with about 10 flops of room each. Planner runs on the trial's snapshot (change
cost 0.6 um):

| planner | scan wire (um) | kept share | survivors moved |
|---|---|---|---|
| fresh pass 1 (no previous lines) | 12,320 | | |
| kept order only (trial) | 19,435 | 25.2% | 0 |
| best of three starts (`d5d569c`) | 17,848 | 24.6% | 0 |
| and starts improved without the change cost first | 17,193 | 23.9% | 0 |
| wire moves at `move_cost_um` 3 (`1121280`) | 12,857 | 21.3% | 2,589 wire, 0 balance |

Keeping the membership would have missed the wire bar by far (review row D7), so survivors now move
for wire at a move cost. The kept share after pass 1 misses its 35% target either way: the target's
derivation expected the kept order to hold 41.1% at a change cost of 0.6 um, but that model took a
fresh hop as the kept hop's alternative, and the measured change cost of the kept hops at 0.6 um
is about 390 um of wire against the 209 um it predicted.

## Stock baseline and noise runs

`make link-baseline link-noise LINK_REVISION=B` at `a964721` in the clean worktree (route slots of
three), 06:40 to 09:18, then sign-off (`make link-signoff-revB-* LINK_REVISION=B`, both parts) and
the scan metrics at `ee0d09e` in `/work/main`, on copies of the runs' folders.

The stock step runs with revision A's settings (maximum length 700, at most 9 chains a class, domains
unmixed). Revision B's classes hold 5,020 core rising, 2,956 receive rising, 476 transmit rising and
184 each of receive and transmit falling flops after the 264 synchronizer stages, so they take
ceil(F / 700) = 8, 5, 1, 1 and 1 chains, exactly 16, each within 9. The chains hold 624 to 628,
588 to 592, 476, 184 and 184 flops; the longest over the mean (8,820 / 16 = 551.25) is 1.139.

| figure | baseline | noise run 1 | noise run 2 |
|---|---|---|---|
| functional setup, worst of flop and output, SS / FF / TT | +165.9 / +673.6 / +494.3 ps | +160.0 / +669.9 / +488.9 ps | +164.1 / +671.9 / +491.9 ps |
| of it, flop to flop and inputs | +196.6 / +735.0 / +587.4 ps | +212.5 / +734.8 / +588.3 ps | +182.6 / +730.8 / +581.2 ps |
| shift hold SS / FF | 4 / 5 scan-in hops fail (worst -88.4 / -53.9 ps), 1 scan-out hop at FF (-9.9 ps) | the same kind (-91.1 / -56.6 ps) | the same kind (-88.6 / -52.5 ps) |
| shift setup SS | +454.6 ps | +454.9 ps | +457.0 ps |
| electrical | port-buffer rule (14 scan ports) | 2 slew pins at SS (345 ps), port-buffer rule | port-buffer rule |
| clock-pin slew, TT | 0 of 9,098 over (58.9 ps) | 0 (59.4 ps) | 3 over (63.4 ps) |
| placement, routing, equivalence, crossings | pass | pass | pass |
| structure | failed on the configuration's allow entry for lockup latches, which no stock run has; passes with the configuration split by stitching | the same | the same |
| routed scan wire | 20,391.1 um | 20,431.3 um | 20,422.8 um |
| the flow's cells on scan hops | 406.4 um2 (5.21% of 7,796.7 um2) | 408.1 um2 | 407.5 um2 |

The functional floor, the lowest of the three less their spread, is +154.1 / +666.2 / +483.5 ps at
SS / FF / TT.

## The tool with the previous chains

`make link-scan LINK_REVISION=B LINK_PREVIOUS=build/link_ctrl/drop-previous/trace/scan.def` at
`ee0d09e` in `/work/main`, 09:15 to 10:39 (pass 1 42 s, pass 2 305 s, detailed routing about an
hour on 8 threads), then the shift checker with its count check and the scan metrics.

| figure | value |
|---|---|
| chains, shift checker on the routed netlist | 16 of 16 shift, balance 1.0086 (longest 556, mean 551.25) |
| count check | 9,098 flops in the netlist, 8,820 on chains, 278 off: met |
| routed scan wire | 20,009.3 um (-1.9% against the baseline, below all three stock runs) |
| added area | tool 111.7 um2, flow 36.0 um2 on scan hops, 147.7 um2 = 1.96% of 7,530.9 um2 |
| functional setup, worst of flop and output, SS / FF / TT | +178.6 / +678.0 / +500.3 ps (flop to flop +216.7 / +739.5 / +594.4 ps), above the floor and every stock run |
| shift hold SS / FF | met, worst +31.3 / +5.8 ps; scan-out hops +91.0 / +29.4 ps |
| shift setup | +447.8 ps (SS) |
| electrical | pass, the port-buffer rule included |
| clock-pin slew, TT | 3 of 9,115 pins over, worst 61.4 ps (`u_lane[2].u_receive_fifo.read_binary[0]`), within the stock runs' 0 to 3 and 63.4 ps |
| placement, routing, equivalence, structure, crossings | pass |

Change figures, from the chain reports and, independently, from the SCANDEFs
(`tools/drop_compare.py`):

| figure | after pass 1 | after pass 2 | target |
|---|---|---|---|
| survivors (previous flops still chained) | 8,395 of 8,728 | | |
| on their previous chain | 5,806 | 5,702 | |
| balance moves / minimum | 0 / 0 | | the minimum: met |
| wire moves (pass 1), moves of pass 2 | 2,589 | 155 (hold or wire) | a reason each: met |
| previous hops between survivors kept (tool's count) | 1,753 of 8,242 (21.3%) | 1,022 (12.4%) | 35% after pass 1: missed; 8.0% after pass 2: met |
| of them on their own chain | 1,226 (14.9%) | 734 (8.9%) | |
| broken hops by reason | gone 470, added 13, limit 24, wire 6,452 | hold 826, wire 97; 192 of pass 1's joined again | one reason each: met (`drop_check.py`) |

The fresh restitch on the same start (`make link-scan-cts LINK_REVISION=B LINK_SCAN_NAME=fresh`,
passes 1 and 2, not routed) keeps 380 previous hops on their own chain and 262 on another by
chance (7.8% in all, against 12.4%), with an estimate of 16,529.1 um after pass 2 against the drop's
16,546.7 um, and 97.9 um2 of the tool's cells against 105.5 um2.

## Hand edits

Neither survived whole. The two swapped flops of chain 9 kept their edited order in pass 1 (three
flops apart became thirteen), but pass 2 put them back in their first order for hold. The flop moved
by hand from chain 10 to chain 11 was taken back to chain 10 by a wire move in pass 1, since the
strips of a fresh cut put it there. The tool has no way to tell a hand edit from any other previous
hop, so a hand edit survives only where the bars give it no cost.

## Not run

Sign-off of the tool's run (`make link-signoff-revB-scan LINK_REVISION=B` at `ee0d09e`, both parts,
ended 11:51) fails only `clocks`, as noise run 2 does. The fresh restitch was not routed, as planned. The replay of the drop run's change lists and the verdict table
(`make link-verdicts LINK_REVISION=B`) were not run.

## Structure with the configuration split by stitching

`signoff/link_ctrl.toml` now includes `signoff/link_ctrl/VARIANT.toml`, which gives the lockup-latch
allow entry to the tool's runs only, as the AES-GCM engine's configuration does. Sign-off 1.6d
`--only structure` on the routed databases: revision B's baseline, noise runs 1 and 2 and the tool's
drop run pass (6, 6, 6 and 7 items), and so does revision A's noise run 1 (the clean clone of
`bee961a`). The other parts were not run again for this change.
