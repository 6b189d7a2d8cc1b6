# AES-GCM engine: alnasl-scan 1.0.0 run unchanged on the frozen start

The released tool (version 1.0.0; its files, `tcl/alnasl/`, `src/planner/`,
`flow/alnasl_pass1.tcl` and `flow/alnasl_pass2.tcl`, are byte for byte those of the release run's
commit `9ced685`) was run by `make aes-scan` in `/work/main` at `2b4c78b` (the commit that adds the target and the chain spec), started at
16:40 UTC on 2026-12-22, on the start that `runs/aes_gcm/start.md` records and the baseline record
rebuilt. The chain spec is `tests/cases/aes_gcm/chains.tcl`: ten chains on `scan_in[9:0]` and
`scan_out[9:0]`, `scan_en`, `test_mode`, a 10 ns shift period, every domain and edge allowed to mix,
and the link controller's hold target of 10 ps. No tool setting or reorder constant was changed
for this block. The back end is the baseline's (block specification, second version: 182 ps
setup margin, 30 ps SRAM hold uncertainty, which finds no macro here).

This record was committed before any change to the tool.

## Pass 1 (after placement), 51 s

| figure | value |
|---|---|
| scan flops on chains | 3,195 of 3,221 (26 off as synchronizer stages, found by structure) |
| chains, lengths | 10: five of 320, five of 319; longest over mean 1.0016 |
| classes | chain 0 holds the 276 bus flops and 44 core flops with one lockup latch; chains 1 to 9 are core only |
| added cells | 22, 1.75 um2: 1 lockup latch, 20 port buffers, 1 buffer; 3,215 tie cells removed |
| placement-estimated scan wire | 3,929 um over the ten chains |
| shift hold at the placement view | -1.9 to -3.8 ps on each chain's scan-in hop (left for pass 2) |

## Pass 2 (after the tree), 267 s

Pass 2 reordered with the tree's latencies and fixed the shift hold in its view: every chain ends
with predicted and measured hold of +10.0 to +10.3 ps against the 10 ps target. It added 222 cells
and removed 19 (net 14.58 um2 for both passes' cells), 16 to 34 delay cells per chain. The chains'
estimated wire after pass 2 is 4,994 um.

## Tree and repair after pass 2

| repair | endpoints below the margin | what it added | worst after |
|---|---|---|---|
| setup (182 ps margin) | 578 | 75 cells sized up, 21 buffers, 8 clones, 13 pin swaps | +180.1 ps at `out_data[83]`; 12 endpoints left below the margin |
| hold (10 ps margin) | 440 | 311 hold buffers (+1.0% area) | +10.0 ps |

The baseline's same step found 587 setup and 1,119 hold endpoints and added 982 hold buffers.

The hold repair's worst endpoints are scan-in (`SI`) pins, for example
`u_core.u_cipher.slot[0][669]/SI` at +7.5 ps during the repair. Pass 2 ended with every hop at 10 ps
or more in its own view, so the flow's view of the same hops is a few ps lower: the same
disagreement as on the link controller (README known issue 2), here on more hops. Its cause was
not traced in this run; the cells it added count against the scan area when they sit on
scan-only nets.

Correction, from the rebuild of this run (`full_run.md`, same counts: 440 hold endpoints, 311
buffers): the repair started at -40.7 ps on the D pins of the input FIFO's words
(`u_input_fifo.storage[1][38]` first), functional endpoints, and 32 of its 311 buffers end
on scan-only nets in the final database (scan metrics). Most of the 311 are therefore functional
hold repair, which the stock runs need too, and not the view disagreement; the scan-in pin named
above is the worst endpoint from iteration 400 of the repair on (+7.5 ps), in the rebuild's log.

## Findings so far, before routing

- **`key_valid` is on a chain.** The block's specification keeps `u_core.u_sequencer.key_valid`
  off the chains (Specification, dont_touch flops), so that no shifted pattern can mark a zeroized
  key register as loaded. The netlist does not carry the `dont_touch` attribute on that flop, and
  the chain spec of this run did not list it with `set_scan_dont_touch`, so the tool put it and
  `u_core.u_sequencer.keyless` on `chain_3` (the pass-1 SCANDEF lists both). The tool did what its spec
  said; the spec missed the block owner's rule. The stock baseline excluded both by name. A rerun
  needs `set_scan_dont_touch -inst ... -reason` for `key_valid`.
- **One chain mixes the clocks.** The tool's balance (1.0016) needs 44 core flops on the bus chain,
  joined by one lockup latch; the baseline's stock step, with domains unmixed, has 1.0179.

## Routed results

Sign-off `timing` and the second part (`--only placement,routing,equiv,structure,crossings`) with
`signoff/aes_gcm.toml` (signoff 1.6d), the shift checker with pass 2's SCANDEF and the scan metrics
with both change lists, all on `build/aes_gcm/scan/.../6_final.odb`, run from 18:45 UTC by the same
commands as the baseline's. The noise reruns had not finished, so the setup bar's spread is not
known and no bar below is judged against the reruns.

| figure | baseline | alnasl-scan |
|---|---|---|
| shift checker, routed netlist | 0 of 10 pass | 10 of 10 pass, balance 1.0016 |
| functional setup SS / FF / TT, flop to flop and inputs | +211.1 / +393.4 / +332.6 ps | +214.7 / +396.2 / +336.3 ps |
| functional setup at outputs SS / FF / TT | -116.6 / -15.6 / -51.8 ps (`scan_out[9]`) | +189.0 / +355.7 / +297.6 ps |
| functional hold SS / FF / TT | +23.6 / +3.2 / +10.7 ps | +26.4 / +6.1 / +13.5 ps |
| shift setup SS / FF | +760.7 / +891.5 ps | +791.0 / +902.9 ps |
| shift hold SS / FF | +23.6 / +3.2 ps | +26.4 / +6.1 ps |
| routed scan wire | 8,072.5 um | 4,999.4 um (-38.1%) |
| cells on scan-only nets | 73.6 um2, 2.21% (the flow's) | 22.7 um2, 0.69%: tool 16.3 (243 cells), flow 6.5 (44 `BUFx2`, 32 `HB4xp67`) |
| standard-cell area of the final | 3,339.2 um2 | 3,289.9 um2 |
| sign-off electrical (port buffers included) | fails: 2 SS slew pins, 10 ports unbuffered | passes |
| sign-off placement, routing, equivalence, structure | pass, structure fails on an unmatched allow entry | pass |
| sign-off crossings | fails: the merged Gray pointer bit | fails: the same crossing, and the `u_*, scan_out` entry matches no crossing |

Against the baseline every bar is met on this run: all ten chains shift in the checker, balance
1.0016 within 1%, shift hold positive at both corners, functional setup above the baseline at every
corner, the tool's cells at 0.69% of the area, and 38% less routed scan wire. The functional setup
bar's allowance for noise was not known when this part was written (see Against the noise
reruns below). Of the 311 hold buffers that the
tree's repair added after pass 2, the metrics count 32 `HB4xp67` on scan-only nets in the final
database; where the others ended (removed at routing, or on nets with functional loads) was not
traced.

Crossings fail for two reasons: the output FIFO's merged Gray pointer bit, which the baseline
shows too (the start's netlist), and the listed entry `u_*, scan_out`, which matches no crossing here
and did match in the baseline; the likely reason, not checked in `crossings.tsv`, is that the
baseline's `scan_out[9]` is driven by a bus flop and the tool's chains all end on core flops. An entry that matches nothing is a failure by sign-off's rule; the
configuration is shared by both runs and was not changed.

## Against the noise reruns

The baseline's two noise reruns were routed and signed off later, on a new machine (baseline
record, Noise reruns). Their lowest functional setup, flop to flop and inputs, less the spread of
the three, gives +189.1 ps at SS, +387.1 ps at FF and +325.3 ps at TT; this run's +214.7, +396.2
and +336.3 ps are above the baseline and both reruns at every corner, so the functional setup bar is
met. Its worst output path (+189.0 ps at SS) is above every stock run's, whose `scan_out[9]` misses
by 115 to 118 ps at SS. The stock runs' slew failures (two pins at SS in each) are absent here.

| bar | target | baseline; noise 1; noise 2 | alnasl-scan | state |
|---|---|---|---|---|
| chain count | 10 | 10 | 10 | met |
| chains shift (checker, routed netlist) | every chain | 0 of 10 (baseline) | 10 of 10 | met |
| balance | at most 1.01 | 1.0179 | 1.0016 | met |
| shift hold SS / FF | no violations | +23.6 / +3.2; +25.9 / +4.2; +25.9 / +4.2 ps | +26.4 / +6.1 ps | met |
| functional setup SS / FF / TT | at least +189.1 / +387.1 / +325.3 ps | +211.1 / +393.4 / +332.6; +216.1 / +394.9 / +335.5; +202.6 / +391.0 / +330.4 ps | +214.7 / +396.2 / +336.3 ps | met |
| slew, capacitance, fanout | no worse than baseline | 2 slew pins at SS in each | none | met |
| added area | under 2% | 2.21% in each (the flow's hold cells) | 0.69% | met |
| routed scan wire | not above stock | 8,072.5; 8,085.6; 8,079.0 um | 4,999.4 um | met |

The bars are met, but the run is not what the block owner asked for: `key_valid` is on a chain
(above), and sign-off crossings fail. The rerun with the block owner's rule in the chain spec is
recorded in `tool_key_off.md`. The sign-off configuration was later split by stitching (that
record, Results). This run's database was lost with the earlier machine; its rebuild by `make
aes-full` in a clean clone (`full_run.md`) gave every figure of this record again, passes
structure and crossings with the new configuration, and its change lists replay to equal
databases (9,756 and 3,988 edits).

## Not run

No replay of this run's change lists at full size is recorded for the first build; the rebuild's
replay is in `full_run.md`.
