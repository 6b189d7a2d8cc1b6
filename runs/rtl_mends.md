# Both blocks laid out again after the RTL mends

Two faults in the test blocks' RTL changed the netlists under both frozen starts, so each block was
laid out again from a new start on 2026-12-24, on a new machine with an empty build folder in
`/work/main`:

* Link controller (`a1cdf1b`): protocol errors crossed to the receive domain as a toggle, and two
  errors closer than a receive period could flip it back before a receive edge saw it, so neither
  was counted (the bench's `error_pairs` run lost 14 and 20 of 400 pairs). They now cross as a 4-bit
  Gray count through a 4-bit synchronizer, and every pair is counted. The block gained 12 flops a
  lane.
* AES-GCM engine (`bf02a95`): the finisher took a finished block only while GHASH was idle, and the
  ring holds while its leaving block is not taken, so at full size a text block took 30.1 core
  cycles instead of the ring's 24. A one-entry pending register in the finisher now lets GHASH work
  on one block while the ring moves on (24.11 core cycles, 32.16 with AES-256, 119.8 a short message;
  the bench's `rate` run). The block gained 141 flops.

No ECO was possible, since the earlier routed databases were lost with the previous machine. The
new starts are recorded in `runs/link_ctrl/start.md` and `runs/aes_gcm/start.md`. The tool is that
of `1a6d49f` (version 2.0.0 with the pass-2 run-time cuts), unchanged since the starts were built.
Sign-off is signoff 1.6d.

## What ran

* Link controller, revision A: `make full` built the start, the stock baseline, the stitch-only
  mixed reference, noise runs 1 and 2 and the tool's run. The top-level make was stopped while the
  last route ran, which its own sub-make finished, and the results step was run by hand with the
  same commands (`make link-replay`, the timing part of `make link-signoff-VARIANT` for each run
  and its second part as the same `signoff run` command, the shift checker and `scan_metrics.sh`
  on each run), so that the sign-off of the runs routed first could start early. The sign-off configuration
  changed twice while they ran (crossing entries for names in the new netlist, `da1175f` and
  `26329f9`), and the second part of sign-off was run again on every run after those commits.
  `tools/verdicts.py link_ctrl` then judged them (`runs/link_ctrl/verdicts_rtl_mends.md`).
* AES-GCM engine: `make aes-full` from the empty build folder, every stage, sign-off part, shift
  check, replay and the verdicts, which exited 0 (`runs/aes_gcm/verdicts_rtl_mends.md`), after the
  expected table was brought to the new stock runs' failing items.
* Revision B (the netlist drop): `make link-drop` at `933e142` (2026-12-24, 07:15 to 10:53) built
  the previous chains (revision A's tool run after the hand edits, traced), the stock baseline,
  noise runs 1 and 2, the tool's run with `-previous` and the fresh restitch (passes 1 and 2). Its
  top-level make was stopped when the last route had ended, and the results step ran by hand: the
  replay, the shift checker and `scan_metrics.sh` on each run, and both sign-off parts of the
  baseline, noise run 2 and the tool's run at `0b1a7e6` (its crossing entry for the stock chains).
  Noise run 1's timing part finished at 12:00 in a run whose start the logs kept do not show; its
  second part ran by hand at `b1ce77b`. `tools/verdicts.py link_ctrl` with the rows of
  `expected_revB.tsv` brought to these runs then exited 0 (`runs/link_ctrl/verdicts_drop_rtl_mends.md`).

Detailed routes shared three slots. A link controller route took 75 to 80 min, an AES-GCM route 27
to 39 min. Pass 1 took 37 s and pass 2 159 s on the link controller, 26 s and 69 to 78 s on the
AES-GCM engine.

## Link controller, revision A

| figure | stock baseline; noise 1; noise 2 | tool |
|---|---|---|
| chains shift; balance | 2 of 16; 1.2139 | 16 of 16; 1.0000 (547 flops a chain) |
| functional setup, worst SS / FF / TT | +206.8 / +672.8 / +523.3; +214.8 / +679.5 / +528.7; +208.1 / +677.3 / +523.3 ps (floor +198.7 / +666.2 / +517.9) | +196.1 / +691.0 / +515.9 ps, missed at SS and TT |
| functional hold FF | -2.3; -2.4; -3.7 ps | +1.5 ps |
| shift setup SS | +399.5; +393.1; +393.8 ps | +388.3 ps |
| shift hold SS / FF | -3.3 / -10.6; -2.1 / -11.3; -2.4 / -13.1 ps | -2.1 / -1.2 ps (one hop), missed |
| clock pins over at TT | 10 (74.768 ps); 10; 11 (74.845 ps) | 10 (74.791 ps), missed by 0.02 ps |
| added area | 479.0 um2, 6.06% | 143.3 um2, 1.90% (tool 108.0, flow 35.2) |
| routed scan wire | 20,816.6; 20,800.3; 20,821.5 um | 19,274.3 um (-7.4%) |

The tool's run passes electrical (the port-buffer rule included), placement, routing, equivalence,
structure and crossings, and both change lists replay to equal databases (27,376 and 15,943 edits).
`tools/verdicts.py link_ctrl` exits 0 with the three misses that the README lists.

The functional setup miss is on the output `in_ready[0]`, the worst path at SS and TT in every run,
from a bit of `u_lane[0].u_core_tx.next_seq` through the flow's hold buffers. In the tool's run it
starts at `next_seq[1]`, whose output drives six loads and an 82 ps `HB4xp67` (`hold15074`), and
arrives at 893.0 ps at TT against the baseline's 881.2 ps from `next_seq[2]`. Not traced further.

The tool's run misses one bar, shift hold, on one hop: `scan_in[4]` into
`u_lane[1].u_rx.crc[26]`, a `clk_rx` flop, by 2.1 ps at SS and 1.2 ps at FF. Pass 2 measured +16.0 ps
at the fast corner and +18.7 ps at the slow corner on this hop. The cause is the port's arrival.
Sign-off times `scan_in` against `clk_core` at the register nearest the mean clock arrival, which
it picks again on the routed database (`u_lane[3].u_core_rx.read_pointer[0]`, 198.6 ps at FF),
while pass 2's timing view keeps the register that the flow's session picked after the tree
(`u_lane[3].u_core_tx.row_data[54]`), where the port's arrival came to 263.8 ps. The capture clock
is `clk_rx`, so nothing in the flow's hold repair sees the hop either. This is known issue 4, seen
now at full size.

```
Startpoint: scan_in[4] (input port clocked by clk_core)
Endpoint: u_lane[1].u_rx.crc[26]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk_rx)
  0.1986 ^ u_lane[3].u_core_rx.read_pointer[0]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
  0.1986 v input external delay
  0.2124 v u_lane[1].u_rx.crc[26]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)
  0.2137   data required time
 -0.0012   slack (VIOLATED)
```

Clock-pin slew at TT fails in every run on the same pins (10 of about 9,055 over, worst 74.8 ps at
`u_lane[0].u_core_rx.write_pointer[4]`), from the post-tree hook of known issue 3.

Sign-off's crossing check named three flops after the output ports they drive: the last flop of
the tool's chain 9 (an unnamed `clk_rx` flop) and, in the stock chains, a bit of the Gray count
that ends the chain into `scan_out[5]` and the flop behind `error_count[6]` that ends the chain into
`scan_out[11]`. These are listed in the variants' sign-off files. The Gray count's flops are named
after the lane's net for some bits and after the control block's register for others, which the
limits file's entry now takes with one pattern.

## Link controller, revision B (the netlist drop)

| figure | stock baseline; noise 1; noise 2 | tool with `-previous` |
|---|---|---|
| chains shift; balance | 2 of 16 in each; 1.1379 | 16 of 16, count check met; 1.0095 (longest 558) |
| functional setup, worst of flop and output, SS / FF / TT | +191.1 / +682.3 / +508.7; +193.6 / +680.5 / +506.6; +195.7 / +679.6 / +505.8 ps | +195.0 / +679.3 / +504.2 ps |
| shift hold SS / FF | scan-in and scan hops -3.5 ps at FF, scan_out[0] -6.7 ps; the same kind (-2.9, -6.8 ps); +6.2 / -3.1 ps, scan_out[0] -5.2 ps | +23.0 / -2.5 ps (one hop), missed |
| functional hold FF | 3 of 18,615 endpoints miss (-3.5 ps); -2.9 ps; 5 (-3.1 ps) | 1 of 18,609 (-2.5 ps, the same hop) |
| shift setup SS | +381.6; +377.8; +381.5 ps | +386.1 ps |
| clock pins over at TT | 5 of 9,146 (79.0 ps); 7 (76.1 ps); 8 (79.3 ps) | 7 of 9,159 (76.5 ps); the worst pin of every run is `u_lane[1].u_core_rx.read_pointer[5]` |
| electrical | port-buffer rule (13 scan ports), in each run | pass, the port-buffer rule included |
| added area | 425.2 um2, 5.39%; 5.39%; 425.4 um2, 5.39% | 141.0 um2, 1.86% (tool 106.0, flow 35.0) |
| routed scan wire | 21,297.6; 21,314.9; 21,271.1 um | 19,321.5 um (-9.3% against the baseline) |

The functional floor of the three stock runs (the lowest less the spread) is +186.5 / +676.9 /
+502.9 ps, and the tool's run is above it at every corner. Placement, routing, equivalence,
structure and crossings pass on all four runs. Both change lists replay to equal databases (27,688 and 15,511 edits).

The tool's one shift-hold miss is the hop from `u_lane[1].u_core_rx.output_queue[1][2]` to
`u_lane[1].u_core_rx.read_count[6]` (SI), both `clk_core`, with no delay cell: -2.5 ps at FF in
both modes. Pass 2 measured +16.8 ps on it. In its view the launch flop's clock, behind a clock
gate, came at 276.7 ps and the capture at 240.9 ps; at sign-off the launch came at 216.0 ps and the
capture at 239.2 ps. The flow's hold repair sees this pin in the functional mode too, and left it
short as it left three and five such endpoints in the stock runs. Not traced further.

Change figures (`tools/drop_check.py`, all its checks met; `tools/drop_compare.py` on the SCANDEFs):

| figure | after pass 1 | after pass 2 | target |
|---|---|---|---|
| survivors | 8,405 of 8,752 previous flops | | |
| balance moves / minimum | 0 / 0 | | met |
| wire moves; moves of pass 2 | 2,671 | 84 (hold or wire) | a reason each: met |
| previous hops between survivors kept | 1,737 of 8,251 (21.1%) | 979 (11.9%), 662 on their own chain | 35%: missed; 8.0%: met |
| broken hops by reason | gone 485, added 15, limit 26, wire 6,473 | hold 896, wire 93; 231 joined again | one reason each: met |

The fresh restitch of the same start keeps 184 previous hops on their own chain and 441 on another
by chance (7.6%), at an estimate of 15,557.8 um after pass 2 against the drop's 16,181.8 um.

## AES-GCM engine

| figure | stock baseline; noise 1; noise 2 | tool, `key_valid` off | tool, chain spec unchanged |
|---|---|---|---|
| chains shift; balance | 0 of 10; 1.0198 | 10 of 10; 1.0015 | 10 of 10; 1.0012 |
| functional setup SS / FF / TT, flops and inputs | +120.9 / +371.0 / +302.5; +121.6 / +372.1 / +302.5; +119.4 / +372.5 / +303.9 ps | +199.5 / +388.7 / +322.5 ps | +200.9 / +388.1 / +323.3 ps |
| at the data outputs | +0.2 / +270.2 / +175.5; -4.0 / +268.3 / +174.4; -1.3 / +269.8 / +175.4 ps | +176.9 / +356.0 / +291.0 ps | +158.9 / +327.9 / +264.7 ps |
| at `scan_out` | -127.0 / -19.5 / -57.8 ps (and the reruns within 0.7 ps) | +1,109.8 ps at SS | +1,100.9 ps at SS |
| shift hold SS / FF | +33.9 / +7.4; +33.9 / +7.3; +34.5 / +6.3 ps | +26.9 / +5.8 ps | +27.1 / +5.3 ps |
| added area | 72.0 um2, 2.12% | 21.1 um2, 0.63% | 21.1 um2, 0.63% |
| routed scan wire | 8,190.2; 8,195.6; 8,207.8 um | 5,074.0 um (-38.0%) | 5,082.2 um (-37.9%) |

Both tool runs pass every sign-off part and replay to equal databases, and meet every bar. The
data outputs, which the earlier runs missed by 1.3 ps at SS, are now far above the
stock floor, because the stock runs lost about 90 ps of functional setup at SS against their earlier
figures while the tool's runs lost about 18 ps. Every stock run's worst output path still starts at
`u_output_fifo.read_binary[0]`, which ends the stock bus chain into `scan_out[9]`. Why the stock
runs fell so far was not traced.

## Not run or not checked

* Whether the drop's hand edits survived, and known issue 19's figures on the new RTL.
* Sign-off's function checks (design, bench, coverage ran; mutants and gate-level simulation
  cannot build the bench since it sets revision B's parameters) and the checks that no target runs
  (antenna, power, IR, DRC, LVS).
* `.ci/run` on a fresh clone after these commits; the parts of `make test` ran one by one in
  `/work/main` and passed.
