# AES-GCM engine: alnasl-scan 1.0.0 with `key_valid` kept off the chains

The released tool's unchanged run (`tool_release_1_0.md`) put `u_core.u_sequencer.key_valid` on a
chain, because its chain spec did not say what the block's specification says (Dont-touch flops):
that flop marks the key register as loaded, and no shifted pattern may set it. This run is the
same tool, back end and start with one line added to the chain spec:

    set_scan_dont_touch -inst {u_core.u_sequencer.key_valid$_SDFFE_PP0P_} -reason "..."

(`tests/cases/aes_gcm/chains_key_off.tcl`). No tool file changed: `tcl/alnasl/`, `src/planner/`
and the pass scripts are those of release 1.0. `make aes-scan-key-off` was run in `/work/main` at
`17ccd65` on 2026-12-22 from 21:17 UTC, on the start that the noise reruns rebuilt on this machine
(baseline record, Noise reruns), beside two and then one other detailed route.

## Passes and back end

| stage | time | figures |
|---|---|---|
| pass 1 | 29 s (stage 57 s) | 3,194 scan flops on 10 chains of 320 or 319, longest over mean 1.0019; 27 off (26 synchronizer stages, `key_valid` as dont_touch); chain 0 holds the bus flops and core flops with 1 lockup latch; 22 cells added (1.75 um2), 3,214 tie cells removed |
| tree with pass 2 | 274 s (pass 2 107 s) | every chain's hold +10.0 to +10.2 ps in pass 2's view, predicted and measured; 17 to 34 delay cells a chain; both passes together 224 cells added and 22 removed, 14.73 um2 added; estimated chain wire 5,004 um |
| repair after the tree | in the tree stage | setup: 576 endpoints below the 182 ps margin, 75 cells sized up, 18 buffers, 8 clones, 12 pin swaps, worst after +180.1 ps at `out_data[83]`; hold: 438 endpoints, 308 hold buffers (+1.0%), worst before -40.7 ps at the D pin of `u_input_fifo.storage[1][38]`, after +10.0 ps |
| routing | 2,660 s | no violations |
| final | 209 s | |

`keyless`, which the stock baseline kept off only as a side effect of its exclusion script, is on
a chain here, as an ordinary flop should be; the class table of the block's specification (3,194
scan flops, 27 kept off) is met exactly.

The hold repair after the tree started from functional endpoints (the D pins of the input FIFO's
words), not from scan hops. Of its 308 buffers, 30 `HB4xp67` sit on scan-only nets in the final
database (scan metrics, below). The unchanged run's rebuild (`full_run.md`) shows the same start
(-40.7 ps at the same pin) and 311 buffers, 32 of them on scan-only nets.

## Results

Sign-off with `signoff/aes_gcm.toml` (signoff 1.6d): `--only timing` and `--only
placement,routing,equiv,structure,crossings` at 22:11 to 22:18 UTC at `17ccd65`, then structure
and crossings again at `b5aa2d4` (below). The shift checker with pass 2's SCANDEF
(`tests/cases/aes_gcm/flow/shift_check.sh scan_key_off 6_final build/aes_gcm/scan_key_off/alnasl/pass2/scan.def`)
and the scan metrics with both change lists.

| figure | stock runs: baseline; noise 1; noise 2 | unchanged run | this run |
|---|---|---|---|
| shift checker, routed netlist | 0 of 10 (baseline) | 10 of 10 | 10 of 10 (3,195 clock elements traced, none left) |
| balance | 1.0179 | 1.0016 | 1.0019 |
| functional setup SS / FF / TT, flop to flop and inputs | +211.1 / +393.4 / +332.6; +216.1 / +394.9 / +335.5; +202.6 / +391.0 / +330.4 ps | +214.7 / +396.2 / +336.3 ps | +221.0 / +397.8 / +338.1 ps |
| functional setup at outputs SS / FF / TT | `scan_out[9]` -116.6 to -117.6 / -14.6 to -16.1 / -50.6 to -52.4 ps | +189.0 / +355.7 / +297.6 ps | +188.2 / +357.3 / +298.8 ps |
| functional hold SS / FF / TT | +23.6 / +3.2 / +10.7; +25.9 / +4.2 / +12.3; +25.9 / +4.2 / +12.4 ps | +26.4 / +6.1 / +13.5 ps | +26.2 / +4.8 / +13.2 ps |
| shift setup SS / FF | +759.7 to +761.5 / +891.2 to +891.8 ps | +791.0 / +902.9 ps | +789.8 / +902.6 ps |
| shift hold SS / FF | +23.6 / +3.2; +25.9 / +4.2; +25.9 / +4.2 ps | +26.4 / +6.1 ps | +26.2 / +4.8 ps |
| slew, capacitance, fanout | 2 slew pins over at SS in each | none | none |
| routed scan wire | 8,072.5; 8,085.6; 8,079.0 um | 4,999.4 um | 5,015.4 um (-37.9% against the baseline) |
| cells on scan-only nets | 73.6 um2, 2.21% in each | 22.7 um2, 0.69% | 23.2 um2, 0.70%: tool 16.4 (245 cells), flow 6.8 (51 `BUFx2`, 30 `HB4xp67`) |
| standard-cell area of the final | 3,339.2 um2 | 3,289.9 um2 | 3,290.6 um2 |

Every bar is met against the baseline and its noise: the functional setup floor from the noise
reruns is +189.1 / +387.1 / +325.3 ps at SS / FF / TT, and this run has +221.0 / +397.8 / +338.1
ps; its worst path at any endpoint, outputs included, is +188.2 ps at SS (into `out_data[111]`),
against the stock runs' -115.0 to -117.6 ps at `scan_out[9]`. The FF hold figure (+4.8 ps, a
functional path from the ring's `partial_words` into the sequencer's `iv`) is above all three stock runs'.

Sign-off's timing group passes in full (slack in both modes and all corners, electrical with the
port-buffer rule, clocks, corners, parasitics, constraints, exceptions, SDC). Placement, routing
and equivalence (scan enable and test mode at 0) pass. With the configuration of `17ccd65`,
structure passed and crossings failed on the merged Gray pointer bit and on the shared `u_*,
scan_out` entry, which matches no crossing when every chain ends on a core flop. At `b5aa2d4` the
configuration gives each stitching its own entries (`signoff/aes_gcm/VARIANT.toml`), lists the
merged Gray bit with its reason, and names the FIFO words' receivers; run again with it,
structure and crossings pass here, and in both noise reruns.

## Replay

`make aes-scan-replay AES_SCAN=scan_key_off` (at 22:35 UTC) replayed pass 1's change list (9,753
edits) on `3_place_start.odb` and pass 2's (4,028 edits) on the saved `pass2_start.odb`, and
`tools/compare_db.tcl` found both equal to the passes' own outputs, in 1 s of replay and 2 to 3 s of
comparison each.

## Rebuilt

`make aes-full` in a clean clone at `6d1d38b` rebuilt this run with the others and gave every
figure of this record again (`full_run.md`), with the baseline's and the unchanged tool run's
figures as first recorded; with the configuration of `b5aa2d4` all five pass structure and
crossings.
