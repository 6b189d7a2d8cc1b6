# Release 2.0 runs

All runs below were made in one clean clone (`/var/cache/rel20/alnasl-scan`, empty build folder) on
2026-12-23. The starts were built at `752cac7`. Every later stage ran with the stage inputs of
`dd4b67a`: the clone was pulled to `bb1d824` and `dd4b67a` while the starts were built, and those
commits changed no file that a stage reads except the header comment of `flow/hand_edits.tcl`,
which the drop's trace stage hashes (its stamp was written with the earlier comment). The tool in
these runs is therefore that of `dd4b67a`, version 2.0.0. Sign-off is signoff 1.6d with the
configurations of `bb1d824` (split by stitching).

Commits after the runs change the tool in two places, each checked against the runs' own files:

* `bfe8b10` makes pass 2 report no balance moves, since it applies no balance rule. The planner of
  the final commit, run on every snapshot of these runs (20 snapshots, both passes, every round),
  writes byte-identical plans but for that one statistic in the drop run's two pass-2 plans
  (2,581 and 2,633 before, 0 now). The drop run's `pass2/report.txt` therefore still carries the old
  figure, and `tools/drop_check.py` of the final commit flags it there.
* `5b4cf01` cuts pass 2's run time (below). The same 20 snapshots give byte-identical plans with its
  planner, and pass 2 run standalone on revision A's saved input database gave byte-identical
  plans, change list, SCANDEF, report, snapshots and output database with and without it.

## The three starts

| start | `3_place.odb` (SHA-256) | same as |
|---|---|---|
| link controller, revision A | `8ce247bc…0e6e` | the frozen start (`runs/link_ctrl/start.md`) |
| link controller, revision B | `c35d8de2…a9a` | the drop's frozen start (`runs/link_ctrl/drop_start.md`) |
| AES-GCM engine | `c638c0f7…a95` | the clean-clone start of `6d1d38b` (`runs/aes_gcm/full_run.md`) |

Synthesis, floorplan and placement took 129, 97 and 285 s for revision A, 126, 96 and 282 s for
revision B, and 81, 102 and 196 s for the AES-GCM engine, all three side by side.

## Link controller, revision A: the tool's run

`make link-scan` (pass 1, the tree with pass 2, routing, final), then `make link-signoff-scan`, the
shift checker on the routed netlist, `scan_metrics.sh` and `make link-replay`.

| figure | release 2.0 run | release 1.0 run |
|---|---|---|
| chains, shifting on the routed netlist | 16, 16 of 16 | 16, 16 of 16 |
| balance | 1.0009 | 1.0009 |
| functional setup SS / FF / TT | +200.6 / +686.1 / +516.8 ps | +201.1 / +685.4 / +516.2 ps |
| shift setup | +353.5 ps | +357.3 ps |
| shift hold SS / FF | +25.1 / **-3.2 ps** (1 of 18,390 endpoints) | met, worst +1.3 ps at FF |
| functional hold FF | **-3.2 ps**, the same hop | met |
| clock pins over 60 ps at TT | 1 of 9,009 (60.2 ps) | 1 of 9,009 (64.0 ps) |
| added area | 146.3 um2, 1.93% (tool 107.6, flow 38.7) | 144.9 um2, 1.91% |
| routed scan wire | 19,208.0 um | 19,756 um |

Electrical, placement, routing, equivalence, structure and crossings pass, and both change lists
replay to equal databases (27,329 and 15,744 edits). The scan wire fell by 548 um against the
release 1.0 run, which the port pairs by distance explain (the planner's estimate fell by 537 um on
the same snapshot).

The hold miss is the hop from `u_lane[2].u_core_rx.output_queue[0][20]` to
`u_lane[2].u_core_tx.replay_count[7]`, which pass 2 predicted at +17.2 ps at the fast corner (10 ps
target) and which ends at -3.2 ps on the routed netlist. Its capture leaf,
`clknet_leaf_21_clk_core_regs`, also drives the clock pins of two SRAMs of two lanes, which the
post-tree hook hangs there after the tree is built. At FF its buffer takes 49.6 ps with 62.8 fF and
a 34.7 ps slew, so routing moved the capture edge later than pass 2's placement parasitics showed.
This is the mechanism of known issue 3, now costing a shift-hold bar on one hop. The flow's hold
repair at global routing did not see it. No ECO was run.

Run times: pass 1 43 s (stage 77 s), pass 2 347 s (tree stage 779 s), routing 5,855 s, final 240 s,
sign-off 36 min for timing. Three detailed routes shared the machine.

## The stock runs of revision A, cited

The stock baseline and noise run 2 come from the release 1.0 run (`runs/link_ctrl/release_1_0.md`,
at `9ced685`), noise run 1 from the clean clone of `bee961a`. They were not run again. Their stages
read these committed files that have changed since: `config.mk`, `link_ctrl.mk` and the new
`revisions.mk` (revision parameters, empty for revision A, and the settings string gaining
`revision=A`), the RTL (revision parameters whose defaults are revision A), and `stock_stitch.tcl`
and `alnasl_shuffle.tcl` (the project root's variable renamed `ALNASL_ROOT`). The shuffle stage
also hashes the tool's files. To show that none of this reaches the results, the clone rebuilt:

| stage | compared with | result |
|---|---|---|
| start (`3_place.odb`) | the frozen start | byte-identical |
| baseline stitch (`3_place.odb`, `3_stitch.scandef`) | `bee961a` clone | byte-identical |
| noise 1 shuffle (`3_place.odb`) | `bee961a` clone | byte-identical |
| noise 1 tree stage (`4_cts.odb`, 2,121 s) | `bee961a` clone | byte-identical |

Noise run 2's databases were lost with the first machine, so its shuffle was rebuilt but not
compared. The routing and final stages of noise run 1 read only its tree-stage database, `config.mk`,
`revisions.mk` and `link_ctrl.mk`, whose changes are those above.

## Netlist drop: the tool's run with the previous chains

`make link-drop-tool`: `link-drop-previous` (revision A's tree-stage database above, the hand edits
of `hand_edits.txt`, the trace), then both passes on revision B with `-previous`, routing and final;
then `make link-signoff-revB-scan LINK_REVISION=B`, the shift checker with its count check,
`drop_check.sh`, `scan_metrics.sh` and `make link-replay LINK_REVISION=B`. `flow/hand_edits.tcl`
wrote the swap of `row_queue[0][33]` and `row_queue[0][2]` of lane 1 (both on chain 6 in this run of
revision A) and moved lane 2's `flush_leader.state[1]` from chain 7 to chain 10, ahead of
`row_queue[0][54]` (8.3 um away), in seven connections.

| figure | release 2.0 run | run of `ee0d09e` (`runs/link_ctrl/drop.md`) |
|---|---|---|
| chains, shifting; count check | 16 of 16; 8,820 on chains, 278 off, met | 16 of 16, met |
| balance | 1.0086 | 1.0086 |
| functional setup SS / FF / TT | +178.6 / +678.6 / +502.3 ps | +178.6 / +678.0 / +500.3 ps |
| shift hold SS / FF, shift setup | +20.7 / +6.4 ps, +401.4 ps | +31.3 / +5.8 ps, +447.8 ps |
| clock pins over 60 ps at TT | **4 of 9,109 (64.7 ps)** | 3 (61.4 ps) |
| added area | 146.2 um2, 1.94% (tool 108.2, flow 38.1) | 147.7 um2, 1.96% |
| routed scan wire | 19,497.1 um | 20,009.3 um |
| balance moves, minimum | 0, 0 | 0, 0 |
| moves | 2,581 for wire in pass 1; 79 for wire and hold in pass 2 | 2,589; 155 |
| previous hops kept after pass 1 | 1,770 of 8,240, 21.5% | 21.3% |
| after pass 2 | 1,046, 12.7% (750, 9.1%, on their own chain) | 12.4% (8.9%) |
| hand edits | neither survived (all six hops broken for wire in pass 1) | neither |

Every broken hop has one reason (`drop_check.sh`: 6,942 in pass 1, 943 in pass 2, 219 joined again).
Electrical, slack in every mode and corner, placement, routing, equivalence, structure and crossings
pass; both change lists replay to equal databases (27,594 and 14,975 edits). The stock runs' clock
pins were 0 (58.9 ps), 0 (59.4 ps) and 3 (63.4 ps) over the limit, so 4 pins at 64.7 ps are beyond
their spread: the clock-pin bar is missed by one pin and 1.3 ps, by the same post-tree hook as
above. The fresh restitch (`make link-drop-fresh`, passes 1 and 2) kept 316 previous hops on their
own chain and 312 more on another chain, 7.6% in all (`tools/drop_compare.py`).

Run times: trace 44 s, pass 1 59 s, pass 2 288 s (tree stage 726 s), routing 5,515 s, final 202 s.

The drop's stock runs (`runs/link_ctrl/drop.md`, made in a clean worktree at `a964721` with an empty
build folder) were not run again. Since then their stages' committed inputs differ only by a
report target added to `link_ctrl.mk` and, for the shuffle, the tool's files. The clone's stitched
baseline (`3_place.odb` and `3_stitch.scandef`) and both noise runs' shuffled databases are
byte-identical to theirs.

## AES-GCM engine

`make -j4 aes-baseline aes-noise aes-scan` and `make aes-scan-key-off` built the five back ends
(detailed routes queued for slots, so the routing stages took 2,718 to 9,800 s of wall time), then
`make aes-full` found every stage up to date and ran sign-off of all five runs, the shift checker,
metrics, both replays and `tools/verdicts.py aes_gcm`, which exited 0
(`runs/aes_gcm/verdicts_release_2_0.md`).

The three stock runs gave every figure of the `6d1d38b` clean clone again (functional setup, data
and scan outputs, hold, shift, clocks, scan area and wire), to the tenth of a ps and um.

| figure | tool, `key_valid` off | tool, chain spec unchanged | 1.0 tool, `key_valid` off (`6d1d38b`) |
|---|---|---|---|
| chains, shifting; balance | 10 of 10; 1.0019 | 10 of 10; 1.0016 | 10 of 10; 1.0019 |
| functional setup SS / FF / TT, flop to flop and inputs | +217.5 / +395.1 / +334.8 ps | +211.7 / +395.5 / +335.1 ps | +221.0 / +397.8 / +338.1 ps |
| at the data outputs (floor +189.3 / +364.0 / +301.2) | +188.0 / +366.5 / +302.8 ps | +184.9 / +364.0 / +300.1 ps | +188.2 / +357.3 / +298.8 ps |
| shift hold SS / FF | +24.6 / +4.1 ps | +33.8 / +6.4 ps | +26.2 / +4.8 ps |
| added area | 22.1 um2, 0.67% | 22.2 um2, 0.67% | 23.2 um2, 0.70% |
| routed scan wire | 5,042.4 um | 5,049.2 um | 5,015.4 um |

Both tool runs pass every sign-off part, clocks included, and replay to equal databases. The data
outputs still miss the floor at SS, by 1.3 ps with `key_valid` off (known issue 18). Pass 2 took
180 s in the `key_valid` run.

## Reduced link controller, routed

`make link-scan LINK_LANES=1`, then sign-off with `-D start=lanes1-start`. 16 of 16 chains shift.
Shift hold misses at FF on 3 of 4,605 endpoints, worst -8.3 ps, all scan-in hops into `clk_rx`
flops (worst `scan_in[5]` to `u_lane[0].u_rx.pos_half[21]`). Before pass 2 predicted port hops, the
same block missed on five such hops by up to 7.7 ps, so the fix did not close it. Pass 2 predicted
+18.3 ps for that hop. Its port arrival, the shift mode's input delay taken at the mean `clk_core`
arrival, was 138.1 ps at the fast corner in pass 2's view and 122.6 ps at sign-off, and the
capture `clk_rx` flop's clock came 12.7 ps later at sign-off; after routing the two clocks' skew is
not what the tree stage showed. Placement, routing, equivalence, structure and crossings pass.

## Pass 2's run time

Pass 2 took 347 s in revision A's run and 288 s in the drop's. Standalone on revision A's saved
input database (four threads, one process), with the same outputs:

| part | before `5b4cf01` | after |
|---|---|---|
| timing views before each round | 22.6 + 21.9 + 25.2 s | 21.3 s (later rounds take over the result's views) |
| result views | 21.2 + 22.7 + 26.2 s | 22.2 + 23.7 + 23.3 s |
| planner, three rounds | 126.9 s | 43.1 s |
| snapshots, edits, rest | 31.3 s | 29.4 s |
| total | 298 s | 163 s |

The same check on the drop's pass 2 (revision B, with `-previous`, saved input database and the
SDC that pass 2 wrote, four threads): the tool of `dd4b67a` standalone reproduced the flow run's
plan, change list, SCANDEF and report byte for byte in 259 s, and the final commit's tool gave the
same change list, SCANDEF, snapshots and output database in 143 s, its plans and report differing
only in the balance-move figure (2,581 and 2,633 before, 0 now).

Most of the planner's time went to the kicks' hop-cost lookups in a hash map. They now read a table
for each piece, positions are kept in a flat array, move lists are reused, and a move stops being
counted once it cannot save. The planner alone now takes 42 to 50 s on the first-round snapshots of revision A, the drop and the
fresh restitch and 16 s on the AES-GCM engine's (207 s in revision A's run before the change).
