# Link controller, the tool's seventh to tenth full-size runs and the noise runs

The machine was replaced before these runs, so `build/` started empty. `make link-start` rebuilt
the start in 9 min on 6 threads, and it matched the start record in every figure that the record
gives (51,947 instances, 6,937.6 um2 of standard cells, worst setup +146.6 ps and worst hold
-12.6 ps at placement). The baseline's stitching (`make link-stitch`) was run again for the noise
runs, and its back end was rerun up to global routing, where it matched the baseline record (5,669
hold endpoints and 4,545 buffers after the tree, two extra global-routing iterations, 690 endpoints
and 838 buffers at global routing). It was stopped there, and the baseline's routed figures are
those of its record.

Four tool runs were made, each from a copy of the start through the same tree, repair and routing:

| run | tool | change | taken to |
|---|---|---|---|
| 7 | `1d9e1b1` | the measured-hop rule of `1ed1074`, first at full size | global routing |
| 8 | `1d9e1b1`, hold target 13 ps | a 3 ps guard over the flow's 10 ps margin | global routing |
| 9 | `ae04573` | segment moves in the reorder, area weight 40 | global routing (detailed routing was killed, see below) |
| 10 | `beec31b` | kicks after the local moves | routed, signed off |

Run 8 used a copy of the chain spec with `hold_target_ps 13` (not committed). Runs 7 and 8 went on
from the tree step to global routing by calling ORFS's `do-5_1_grt` directly.

## Run 7: the measured-hop rule at full size

Pass 2 planned the same 1,689 delay cells at 16,662 um as run 6 and measured 303 hops short of the
target after round 1. Round 2 fixed them and left every chain at or above 10.0 ps, so the pass
stopped after two rounds in 178 s. The third round that undid 19 fixes in run 6 did not occur.
After the tree the tool's cells were 132.7 um2; the flow's repair added 153 `HB4xp67` (15.6 um2) on
scan-only nets, and global routing's repair another 320 `BUFx2`, for 171.6 um2 (2.26%). That is run 6's
figure again, so the rule fixed the undone hops but not the area.

## Run 8: a guard on the hold target

The flow's own additions after run 6 sat on hops without tool cells that measured about a
picosecond above the target. Run 8 set the target to 13 ps to keep the flow off them:

| after global routing | run 7 (10 ps) | run 8 (13 ps) |
|---|---|---|
| tool cells | 132.7 um2 | 181.4 um2 |
| flow's cells after the tree | 153 `HB4xp67`, 15.6 um2 | 3 `HB4xp67`, 0.3 um2 |
| flow's cells at global routing | 320 `BUFx2`, 23.3 um2 | 84 `BUFx2`, 6.1 um2 |
| cells on scan-only nets | 171.6 um2, 2.26% | 187.8 um2, 2.47% |
| scan wire, pin-tree estimate | 21,035 um | 23,488 um |

The guard took the flow's repair after the tree almost entirely off the chains, which confirms that
the tree step's additions come from hops within 3 ps of the target. At global routing 84 hops still
fell more than 3 ps, since the routed clock parasitics move the skew between leaves. The tool paid
49 um2 and 2,450 um of wire to save 32 um2, so the guard is not used.

## Runs 9 and 10: a stronger reorder

On run 7's first pass-2 snapshot (the same as run 6's) the local moves stopped in a local optimum
after six rounds. Two additions were tried offline on that snapshot (planner specification,
Limits, gives the table):

* segment moves: a run of up to six flops moved next to a candidate, as it is or turned. At the same
  scan wire this plans about 25 um2 fewer delay cells. With the area weight lowered from 55 to 40 um
  per um2 it planned 93.6 um2 at 16,264 um, which by run 6's ratios puts both bars at their limits.
* kicks: 8,000 random exchanges of two neighbouring runs in a piece, each followed by local moves
  at the cuts and kept only if the piece got cheaper. This took the plan to 82.3 um2 at 16,191 um.

Run 9 had the segment moves, run 10 both:

| after global routing | run 7 | run 9 | run 10 |
|---|---|---|---|
| first round's plan | 1,689 cells, 16,662 um | 1,421 cells, 16,264 um | 1,266 cells, 16,191 um |
| pass 2 | 178 s, two rounds | 168 s, two rounds | 352 s, four rounds (347, 2 and 1 hops short) |
| tool cells | 132.7 um2 | 116.3 um2 | 104.9 um2 |
| flow's cells (tree, global routing) | 15.6 + 23.3 um2 | 13.9 + 23.6 um2 | 14.0 + 22.8 um2 |
| cells on scan-only nets | 171.6 um2, 2.26% | 153.8 um2, 2.03% | 141.7 um2, 1.87% |
| scan wire, pin-tree estimate | 21,035 um | 20,550 um | 20,095 um |

Run 9's detailed routing was killed by the kernel for want of memory after 1 h 53 min, in its sixth
stubborn-tiles pass with two violations left, while three other detailed routes ran (each takes
about 15 GB; the machine has 47 GB). It was not run again, and a 24 GB swap file was added for the
rest of the session.

## Run 10, routed and signed off

The tree step, pass 2 and the flow's repair included, took 8 min 37 s, global routing 8 min, detailed
routing 1 h 43 min on 5 threads (214,920 um, no violation left) and the finish stage 3 min. Pass 1
took 38 s and pass 2 352 s (the planner 116 s of it, 115 s of those in the first round's reorder).

The shift checker, the scan metrics and sign-off (timing, and placement, routing, equivalence,
structure and crossings, with the configuration of `ca2e4ca`) ran on `6_final.odb`:

| figure | stock baseline | run 6 | run 10 | bar |
|---|---|---|---|---|
| chains; longest over mean | 16; 1.2136 | 16; 1.0009 | 16; 1.0009 | met |
| shift checker on the routed netlist | 2 of 16 | 16 of 16 | 16 of 16 | met |
| shift hold (sign-off, SS and FF) | 4 scan-in hops fail | one SRAM path -1.9 ps | none fails (worst +0.5 ps at FF, into an SRAM's address) | met |
| shift setup, worst | +355.4 ps | +361.9 ps | +346.4 ps | met |
| functional setup, worst at SS / FF / TT | +106.8 / +665.7 / +613.3 ps | +113.5 / +665.5 / +607.6 ps | +81.2 / +670.8 / +490.1 ps | **missed** at SS (see below) |
| slew, capacitance | no pin over | no pin over | no pin over (worst slew 273.3 ps) | met |
| cells on scan-only nets | 416.5 um2, 5.31% | 171.0 um2, 2.25% | 141.7 um2, 1.87% of 7,566 um2: tool 104.9, flow 36.8 | met |
| routed scan wire | 20,069 um | 20,556 um | 19,732 um (-1.7%) | met |
| total routed wire | 222,148 um | 215,933 um | 214,920 um | |
| electrical port_buffers | 13 ports | 12 ports | 13 ports | see below |
| placement, routing, equivalence, crossings, structure | pass | pass | pass | |

The tool's 1,615 cells are 1,172 `HB1xp67`, 225 `HB2xp67`, 151 `HB3xp67`, 54 `HB4xp67`, 10 `BUFx2`
and three lockup latches. Run 6 had 1,931 of them (130.3 um2). The flow added 137 `HB4xp67` after
the tree and 313 `BUFx2` at global routing on scan-only nets, about as in runs 6 and 7.

The functional setup at SS is worse than the baseline's. The worst path runs from `_66864_` through
the inverter `_39290_` and an adder chain into the enable of the clock gate `_65500_`:

    ^ _66864_/CLK (SDFHx1)       0.4213
    ^ _66864_/QN  fanout 16      0.5965
    v _39290_/Y (INVx1) fanout 11 0.7417
    ...
    ^ _65500_/ENA (ICGx1)        1.9206   required 2.0017   slack +0.0812

It is the same path at the tree, where pass 2's view gave +80.7 ps before any repair. In the
baseline's reruns the flow's repair found 9 setup endpoints after the tree and upsized four cells,
`_39290_` among them (`INVx1` to `INVx2`), which also sped up this path; their worst path is a
neighbour of it at +109.0 ps. In run 10 the repair found no setup violation and sized nothing. The
tool's hop on `_66864_` is 1.4 um, so the chains cost this path nothing measurable, but the bar is
missed as it is defined. Run 6, with the same flow, ended at +113.5 ps.

Sign-off's port_buffers check names 13 ports, `scan_en`, `scan_in[0]` and `scan_out[10]` to `scan_out[12]` among them. The port buffers of
`99ea63c` came after this run.

## Noise runs

Both noise runs of the earlier session stayed in global routing's congestion loop. The same happened
again at first: the baseline's back end from a shuffled copy of its stitched database (seeds 1, 2 and
3) and, as a check, the tool's back end from a shuffled copy of run 9's pass-1 database (two seeds)
all ran into the loop, where every unshuffled run needed one or two extra iterations. Global
routing's resource table showed why: the shuffled runs listed M8, M9 and the pad layer as routing
layers. The no-edit pass rebuilds the block from a DEF, which carries neither the block's routing
layer limits (signal M2 to M7, clock M4 to M7) nor its properties (among them the repair's sizing
limits), and the rebuilt block had no limits. The shuffled runs also found 5,686 hold endpoints
after the tree against the baseline's 5,669. The shuffle now sets both again by name (`a767931`),
and the loops were stopped after about an hour in global routing (seeds 1 and 2 had run nine rounds
of 30 extra iterations and turned off 330 non-default rules each).

With the fix, seeds 1 and 2 (`make link-noise`) ran like the baseline:

| figure | baseline (record) | noise 1 | noise 2 | run 10 |
|---|---|---|---|---|
| hold endpoints and buffers after the tree | 5,669; 4,545 | 5,669; 4,545 | 5,669; 4,545 | |
| extra global-routing iterations | 2 | 2 | 2 | 2 |
| hold endpoints and buffers at global routing | 690; 838 | 694; 843 | 693; 842 | |
| functional setup, worst at SS | +106.8 ps | +109.0 ps | +106.4 ps | +81.2 ps |
| functional setup, worst at FF | +665.7 ps | +663.8 ps | +663.5 ps | +670.8 ps |
| functional setup, worst at TT | +613.3 ps | +485.9 ps | +485.5 ps | +490.1 ps |

The noise at SS is thus 2.6 ps, and run 10 lies 25 ps below it. Noise run 1's sign-off fails where
the baseline's does (shift hold on two scan-in hops at SS and three at FF, worst -17.6 ps; 2 clock
pins at 60.1 ps of slew at TT; 13 scan-in ports without a buffer) and also on one scan hop of the
stock chains, 0.5 ps short of functional hold at FF.
Noise run 2's sign-off had not finished when this record was written; its figures above are from
the setup reports that it had written by then. The baseline record's TT figure is
127 ps above both reruns, while SS and FF agree within 3 ps; the reason was not found, and the
baseline was not signed off again on this machine. Detailed routing of the reruns took about 2 h on
4 threads each, beside run 10.

## Failed or not run

* Run 9 was not routed (see above), and runs 7 and 8 stop at global routing by design.
* The baseline's back end was not routed again on this machine.
* Sign-off's other groups were not run on the noise runs, which serve only the functional timing.
* The port buffers and the scan-enable tree connection (`99ea63c`) came after run 10; no full-size
  run has them yet.
