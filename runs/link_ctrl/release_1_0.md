# Release 1.0 run on the link controller

The release figures come from one `make full` in a clean clone of the project with an empty build
folder and home folder (`/var/cache/release/alnasl-scan`, started at 03:22 UTC on `9ced685`). It
rebuilt the start, stitched the stock baseline and its mixed-clock reference, ran the tool (pass 1,
the tree with pass 2, routing, final) and the two noise reruns of the baseline's back end, all four
back ends side by side with three detailed-route slots. At 05:48 the clone was pulled to `84b783e`;
the commits in between change no input that any stage hashes (they add `link-replay`,
`link-results`, the small cases' replay, tests and documents), so `make full` at the later commit
finds every stage up to date. The replay, the shift checker, the scan metrics and sign-off were
then run by the commands of `make link-replay` and `make link-results`, one run at a time as each
final database was written. This was also the first run of the back end's second version (block
specification, Back end): a 150 ps setup margin for the repair after the tree and at global
routing, and a 30 ps hold uncertainty at the SRAM clock pins for the flow's repair.

## Start

`3_place.odb` came out byte for byte the same as the frozen start's (`cmp` against the start that
`runs/link_ctrl/start.md` records), and so did `2_floorplan.odb`. The start stamps differ only in
the absolute paths they list and in the synthesized netlist's hash, whose header names its path.

## Why run 10 missed functional setup at SS

The flow's view of both trees (placement parasitics, slow corner, after the repair at the tree;
`report_checks` on each `4_cts.odb`) puts the same path first in both, into
`u_lane[0].u_core_tx.replay_timer[0]`:

| | baseline (first version) | run 10 |
|---|---|---|
| launching flop | `u_receive_fifo.read_binary[1]`, QN 25.7 fF, 408 ps slew, 241.8 ps | `read_binary[0]`, QN 13.2 fF, 208 ps slew, 173.6 ps |
| slack after the tree's repair | +2.8 ps | +78.5 ps |
| endpoints below 95 ps / 150 ps | 18 / 26 | 8 / 24 |

The baseline's QN carried a stock scan hop as well as its functional load. Its repair found 9 setup
endpoints at -38.3 ps and upsized four cells, `_39290_` among them, which also feeds the clock-gate
enables that were run 10's worst at sign-off (+81.2 ps at SS, +120.5 ps in the tree's view). Run
10 had no failing endpoint and nothing was sized. This confirmed the cause that the run records
gave, and the fix went into the shared back end rather than the tool: with a 150 ps margin the
repair works on the same set of near-critical endpoints in every branch. At the tree it found 26
endpoints in the baseline and each rerun (14 cells resized, 13 buffers) and 24 in the tool's run
(1 resized, 4 buffers); at global routing 60, 58, 58 and 51.

## Results

Sign-off `timing` with `signoff/link_ctrl.toml` (signoff 1.6d), shift checker and scan metrics on
each `6_final.odb`. Noise run 1 waited for a route slot behind the other three and had not finished
when that machine stopped; its column comes from a rebuild in a clean clone (below, Noise run 1).

| figure | baseline | noise run 1 | noise run 2 | alnasl-scan |
|---|---|---|---|---|
| chains, longest over mean | 16, 1.2136 | same chains | same chains | 16, 1.0009 |
| shift checker, routed netlist | 2 of 16 pass | | | 16 of 16 pass |
| functional setup SS / FF / TT | +197.2 / +684.2 / +515.0 ps | +191.1 / +686.1 / +513.4 ps | +196.0 / +686.3 / +516.8 ps | +201.1 / +685.4 / +516.2 ps |
| functional hold, worst (FF) | -1.4 ps, 1 endpoint (a stock scan hop) | -1.4 ps, 1 endpoint (`u_lane[1].u_core_tx.row_data[39]` to `read_row[1]/SI`) | -2.8 ps, 1 endpoint (the same hop) | +1.3 ps |
| shift hold SS / FF | -13.3 ps (2) / -16.4 ps (4), scan-in hops | -13.8 ps (2) / -14.9 ps (4) | -14.0 ps (2) / -16.7 ps (4) | +27.1 / +1.3 ps |
| shift setup SS / FF | +345.0 / +768.2 ps | +351.3 / +772.6 ps | +353.4 / +772.6 ps | +357.3 / +772.9 ps |
| routed scan wire | 20,415.2 um | 20,403.8 um | 20,426.4 um | 19,756.4 um (-3.2%) |
| cells on scan-only nets | 472.2 um2, 5.96% (the flow's) | 472.0 um2, 5.96% | 472.1 um2 | 144.9 um2, 1.91%: tool 106.7, flow 38.2 |
| standard-cell area of the final | 7,925.1 um2 | 7,925.4 um2 | | 7,579.9 um2 |

The scan area's denominator is the final database's standard-cell area (LEF footprints, without
fillers, decaps and macros). Against that area less the counted scan cells (7,435.0 um2) the
tool's 144.9 um2 are 1.95%.

The tool's run passes every functional and shift corner of sign-off's slack check, and the
electrical check passes with no pin over a slew, capacitance or fanout limit, the port-buffer rule
included (every scan port now meets a buffer, and the clock-gate test pins hang on the scan-enable
tree). Placement, routing, equivalence (scan enable and test mode at 0), structure and crossings
pass. Sign-off fails one check: `clocks`, where one clock pin of 9,009
(`u_lane[0].u_core_rx.read_pointer[4]`) has 64.0 ps of slew at the typical corner against ASAP7's
60 ps. That pin's leaf net, `clknet_leaf_17_clk_core_regs` (a `BUFx24`, 17 flops), also carries
an SRAM's clock pin, which the flow's post-tree hook hangs on the nearest leaf after the tree is
built, so the tree was sized without the macro's load. The same net and pins are in the baseline's
tree. The first version's baseline failed the same rule on 6 pins and run 10 on 3.

Hold into the SRAMs, which run 10 passed by 0.5 ps at FF: no SRAM input is among the 15 worst
hold paths at FF (the 15th has +13.8 ps). Timed with the flow's constraints on sign-off's extracted
FF parasitics, the worst SRAM input has +3.4 ps under the 30 ps uncertainty, so about +23 ps under
sign-off's 10 ps.

The TT figures of the baseline and its rerun now agree within 2 ps. The first version's baseline
record had +613.3 ps at TT against +485.9 and +485.5 for its reruns; that baseline was signed off in
an earlier session and its final database was not kept, so the difference could not be traced. In
this run all four were signed off with the same configuration and tool.

## Replay at full size

`make link-replay` replayed pass 1's change list (27,324 edits) on `3_place_start.odb` and pass
2's (15,744 edits) on the saved `pass2_start.odb`, and `tools/compare_db.tcl` found both equal to
the passes' own outputs (every connection, instance and placement). Each replay took 1 to 2 s and
each comparison 7 s.

## Run times

| stage | baseline | tool |
|---|---|---|
| stitch or pass 1 | 31 s | 76 s (pass 1 52 s) |
| tree with repair (and pass 2) | 3,513 s | 1,154 s (pass 2 678 s) |
| global and detailed routing | 8,514 s | 8,348 s |
| final | 305 s | 286 s |

Four back ends shared the machine with other work, so these times are longer than the earlier
runs'. The baseline's hold repair after the tree took most of its tree stage.

## Noise run 1

`make link-noise-1` was run in a clean clone (`/var/cache/release2/alnasl-scan`, empty build
folder) at `bee961a`, started at 20:56 UTC on 2026-12-22 on a new machine. None of the 65
committed files that its stages hash differs between `9ced685` and `bee961a` (`git diff`
over the files that the stage stamps list). It rebuilt the start (145 s synthesis, 105 s
floorplan, 257 s placement), the stock stitching (34 s), the shuffle with seed 1 (26 s), the tree
with repair (2,067 s), global and detailed routing (6,227 s, including about 12 minutes' wait for a
route slot behind two AES-GCM routes) and the final (179 s). Its start was not compared byte for
byte with the frozen one, whose copy was lost; the repairs made the other runs' counts (26 setup
endpoints and 14 cells sized up after the tree, 58 setup endpoints at global routing). Sign-off
`timing` (signoff 1.6d, `signoff/link_ctrl.toml -D variant=noise1`) and the scan metrics ran from
23:29 to 00:21 UTC.

With it, the lowest functional setup of the baseline and its reruns is +191.1 / +684.2 / +513.4 ps
at SS / FF / TT and the spread 6.1 / 2.1 / 3.4 ps, so the bar asks for +185.0 / +682.1 / +510.0 ps;
the tool's +201.1 / +685.4 / +516.2 ps meet it at every corner, as the verdict with two stock runs
said. Sign-off also fails it on the port-buffer rule (12 scan ports meet a flop with no buffer)
and on `clocks` (7 pins over the clock slew limit at TT, worst 62.0 ps against 60 ps); the other
stock runs' reports of these two checks were lost with the earlier machine, so they were not
compared.

## Not run, or failed

- Sign-off `clocks` fails on the tool's run (above); the baseline's and the reruns' `clocks`
  results are in their reports.
- Noise run 1 did not finish in the release run (the machine stopped during its detailed route);
  its figures come from the rebuild below. A first rebuild, in a second clone at `d152c60`, was
  lost the same way.
- The placement, routing, equivalence, structure and crossings checks were run on the tool's final
  database only.
