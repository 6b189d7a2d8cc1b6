# Link controller, the tool's fifth and sixth full-size runs

Both runs start from the frozen start and share the baseline's back end. Run 5
(`build/link_ctrl/scan5`, tool at `b994ac5`) was stopped at global routing, and run 6
(`build/link_ctrl/scan6`, tool at `3924be3`, `make link-scan-final LINK_SCAN=scan6`) went through
to the final database.

## What changed since run 4

Sign-off of run 4 (its routed database, after this session's constraint fixes) showed where it
stood:

| check on run 4 | result |
|---|---|
| functional setup, worst at SS | +83.9 ps (baseline +106.8 ps) |
| functional hold | one SI hop -3.7 ps at FF |
| shift hold | 4 scan-in hops at SS (worst -47.2 ps), 4 scan-in hops and one SI hop at FF, one scan-out hop at both corners |
| slew, capacitance | no pin over its limit |

Before the constraint fix the shift mode also failed 124 paths from the receive FIFOs' storage into
the SRAMs' write data at FF, a crossing that the shift SDC did not yet bound at SRAM pins.

Three causes were found in run 4's data and fixed in the tool:

* The hops at the chain ends were never timed by the tool. The flow's repair put 186 `HB4xp67`
  (19.0 um2) on them, about eleven a chain, and sign-off still found them short at the slow corner.
  The shift view now keeps the scan ports' delays of the written SDC and measures the port hops at
  both corners, and a measured round gives them delay cells.
* The delay figures of the delay cells were taken at 30 ps input slew and 1 fF without the derate.
  On the 1,907 hops with cells the second round measured them 4.8 ps short of the prediction on
  average (3,339 bridges and 3,469 hops inside a leaf without cells were within 0.03 ps), so it
  added 265 cells. They are now taken at a scan flop's output slew (13 ps) into 0.7 fF, with the
  derate.
* The reorder tried the ten nearest flops of each flop; with twenty it finds about 300 fewer
  bridges that need a cell. On run 4's pass-2 snapshot with the new delay figures:

| reorder | delay cells | area (um2) | scan wire, planner (um) |
|---|---|---|---|
| ten candidates | 1,990 | 134.2 | 15,881 |
| twenty candidates | 1,689 | 113.6 | 16,662 |

Run 5 ran with these changes but kept no port delay, because the written SDC names a bus bit in
braces and the pattern that picks the scan ports' lines missed it. The new OpenROAD-side test
`test_ports`, written from the specification, found this, and run 5 was stopped during global
routing. Run 6 has the fix.

## Run 6, pass 1 and pass 2

Pass 1 took 48 s and gave the same chains as run 4 (16 chains, longest 546, three lockup latches).
Pass 2 in the post-tree hook took 261 s:

| round | hops below the 10 ps target before it |
|---|---|
| 1 | (planned from the model: 1,689 delay cells) |
| 2 | 303, the 16 scan-in and scan-out hops among them |
| 3 | 15 |
| after 3 | 19, all inside the chains, between 8.4 and 9.9 ps; the rounds stop when misses grow |

The 19 were not new misses. Each had measured 25 to 30 ps after round 2, and round 3 took its cells
off because the model, with their fast `ldelay` subtracted from the measured slack, put the hop
above the target without them. The planner now keeps the cells of a measured hop that meets the
target; on this run's third-round snapshot it then removes none of them. That change came after
run 6.

After the tree and the flow's repair the database held 1,931 tool cells of 130.3 um2 (1,164
`HB1xp67`, 420 `HB2xp67`, 251 `HB3xp67`, 83 `HB4xp67`, 10 `BUFx2`, three lockup latches). The flow's
repair found 1,464 hold violations in its own view (worst on a D pin) and added 1,204 buffers, 173 of
them (`HB4xp67`, 17.7 um2) on hops between two flops that the tool's view had measured at 8.4 to
19.5 ps, median 10.1 ps, at the fast corner. A probe on two of those hops in a flow-like session
(both corners loaded, the flow's SDC) and in the tool's view on the same database agreed within
0.1 ps, so the difference comes from the repair's own earlier edits near those hops, which move a
hop that sits at the target by about a picosecond. Scan metrics after the tree (pin-tree estimate):
20,742 um of scan wire and 148.0 um2 (1.96%) of cells on scan-only nets; the stock stitching had
20,064 um and 360.8 um2 at the same point.

## Run 6, routed and signed off

Global routing with its repair took 8 min and added 453 hold buffers, detailed routing 1 h 41 min on
6 threads (215,933 um, no violation left), and the finish stage 5 min. The shift checker, the scan
metrics and four sign-off groups then ran on `6_final.odb`, sign-off with the configuration of
`d13eefa` plus the `[[allow]]` entry for the lockup latches (structure was run again with it).

| figure | stock baseline | run 6 | bar |
|---|---|---|---|
| chains; longest over mean | 16; 1.2136 | 16; 1.0009 | met |
| shift checker on the routed netlist | 2 of 16 chains pass | 16 of 16 pass | met |
| shift hold, scan hops (sign-off, SS and FF) | 4 scan-in hops fail (worst -17.6 ps) | none fails | met |
| shift hold, other paths | none fails | one functional path into an SRAM, -1.9 ps at FF | see below |
| shift setup, worst | +355.4 ps | +361.9 ps | met |
| functional setup, worst at SS / FF / TT | +106.8 / +665.7 / +613.3 ps | +113.5 / +665.5 / +607.6 ps | no worse at SS; no noise figure |
| slew, capacitance (every mode and corner) | no pin over; worst slew 307.7 ps | no pin over; worst slew 297.1 ps | met |
| cells that serve only the chains | 416.5 um2, 5.31% (all the flow's) | 171.0 um2, 2.25% of 7,596 um2: tool 130.3, flow 40.7 | **missed** (under 2%) |
| routed scan wire | 20,069 um | 20,556 um | **missed** (2.4% over) |
| total routed wire | 222,148 um | 215,933 um | |
| placement, routing, equivalence, crossings, structure | pass | pass | |

The one hold miss is the path from `u_lane[0].u_core_tx.row_data[54]` to `wd_in[22]` of a replay
SRAM, 1.9 ps short at FF in both modes. It is a functional path, whose repair is the flow's; the
flow's own view of it was not read, and sign-off notes that its SRAM timing is an estimate from a
typical view. A hold buffer on that pin would fix it, and no ECO was run.

Of the 40.7 um2 that the flow put on scan-only nets, 173 `HB4xp67` (17.7 um2) came after the tree
(see above) and 316 `BUFx2` (23.0 um2) at global routing, where the routed parasitics moved hops that
sat at the target under the flow's margin. The tool's own cells alone are 1.72% of the standard-cell
area. The scan wire is 2.4% above the stock stitching's because pass 2's reorder trades hop length
for delay cells. Planned on the same snapshot with the order of pass 1 kept, the chains would have
needed 4,685 delay cells (314.4 um2) at 12,466 um of planner-estimated hop length; the reorder
planned 1,689 cells (113.6 um2) at 16,662 um. The stock stitching makes no such trade: its hops are
left to the flow's repair, which put 3,535 `HB4xp67` and 699 `BUFx2` on them.

Electrical sign-off still fails on 12 ports without a buffer: `scan_en` (the tool ties the clock
gates' test pins to the port's net), `scan_in[0]` and ten scan-out ports, which the chains' last
flops drive directly. The baseline fails the same check on 13 scan-in ports.

## Noise runs

The two reruns of the stock back end (`make link-noise`, a no-edit pass that writes the baseline's
stitched database in a shuffled instance order, then the same tree, repair and routing) were
started in this session. Noise run 1 hit the repair's buffer cap after the tree, as the baseline
did (4,545 buffers), and then stayed in global routing's congestion loop, which turns off
non-default rules of clock nets one at a time: after 3 h 40 min it had run 35 rounds of 30 extra
iterations and turned off 533 rules, and it was stopped. The baseline itself needed two extra
iterations. Noise run 2 was started twice into the same folder by mistake (by a waiting script and
by hand), so its state says nothing; it was stopped in the same loop. No noise figure exists for the
functional comparison, and run 6 is compared with the baseline alone.

## Run times

Pass 1 48 s, pass 2 261 s (three rounds, about 32 s of shift views each). The whole tree step, pass
2 and the flow's repair included, took 8 min, global routing 8 min, detailed routing 1 h 41 min.
Sign-off's timing group took 33 min on 4 threads.
