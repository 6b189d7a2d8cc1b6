# AES-GCM engine: stock-stitching baseline and noise reruns

The baseline is the stock OpenROAD scan step run on a copy of the frozen start (see the start
record), followed by the link controller's second back end: clock tree with the post-tree repair,
global and detailed routing, and the final stage. The two noise reruns take the stitched database
through a no-edit pass of the tool that only writes the instances in a shuffled order (seeds 1 and
2), and then through the same back end. `make aes-baseline aes-noise` builds them under
`build/aes_gcm/baseline`, `noise1` and `noise2`, and `make aes-results` signs them off.

## Start

`make aes-start` was rebuilt from scratch in `/work/main` at `cd54f72` on 2026-12-22 (14:30 UTC),
with an empty build folder, beside other runs. The files that the start record's hash covers are
byte for byte those of `2961c18` (the start record's commit; `tools/block_hash.sh aes_gcm` on a
copy of that commit gives the recorded `aea82e91...`), except `flow/aes_gcm.mk`, which gained the
two lines that include the baseline's and the tool's targets. The hash over the current checkout
differs (`539fd067...`) because `flow/` now also holds the files of the stages after the start
(`backend.mk`, `aes_gcm_baseline.mk`, `aes_gcm_scan.mk` and the checkers' wrappers), which no
start stage reads. An earlier rebuild at `2961c18`, whose routes were lost when its machine
stopped, gave the start record's figures exactly.

## Stitching

`flow/stock_stitch.tcl` runs `execute_dft_plan` with the domains unmixed, on the run-time flop
libraries with `test_cell` groups (`flow/scan_liberty.tcl`), as for the link controller:

    set_dft_config -clock_mixing no_mix -max_length 330 -max_chains 9 \
      -scan_enable_name_pattern scan_en -scan_in_name_pattern {scan_in[{}]} \
      -scan_out_name_pattern {scan_out[{}]}

The flops that the specification keeps off the chains are given by two name patterns,
`*.stage1*` and `*.key_valid*`. The script sets each match `dont_touch` while the step runs, and
with it every flop that the match feeds through buffers and inverters, which catches the renamed
second stages (`q[n]`, `u_core_up_sync.q`). That gave 20 flops, not 19: `key_valid`'s QN drives
the D pin of `u_core.u_sequencer.keyless` directly, so the follower rule took `keyless` too,
although it is an ordinary flop. The stock baseline therefore has one scan flop fewer on its
chains than the block has (3,193 against 3,194). The eight reset-synchronizer flops have no scan
twin, and the step skips them itself (DFT-0007).

The step tied each stitched SE straight to `scan_en`, and the script put the 3,193 pins back on
their buffered nets. It removed the 3,203 tie cells left without a load (3,193 SI and 10
`scan_out`). No port was added.

### Chain count

The stock step gives each class (clock, edge) `min(ceil(n / max_length), max_chains)` chains,
with one `-max_length` and one `-max_chains` for every class. Here it filled each chain of a class
to `ceil(n / chains)` and left the rest to the last.

| class | scan flops | kept off | stitched | chains | lengths |
|---|---|---|---|---|---|
| clk_core rising | 2,927 | 10 (8 pointer stages, `key_valid`, `keyless`) | 2,917 | min(ceil(2917 / 330), 9) = 9 | 8 x 325, 317 |
| clk_bus rising | 286 | 10 (8 pointer stages, 2 `core_up` stages) | 276 | ceil(276 / 330) = 1 | 276 |
| total | 3,213 | 20 | 3,193 | 10 | longest 325 |

Ten chains need one bus chain and nine core chains: a second bus chain needs `max_length` below
276, and the core then gets at most eight (`max_chains` 8), whose longest is ceil(2917 / 8) = 365.
By the rule above, any `max_length` from 325 to 364 with `max_chains` of 9 or more gives the same
counts as 330 and 9; only 330 and 9 were run. The mean over 10 chains is 319.3, so the longest is
1.79% above it, against the 1% bar.

| chain | 0-7 | 8 | 9 |
|---|---|---|---|
| ports | `scan_in[0-7]`, `scan_out[0-7]` | `scan_in[8]`, `scan_out[8]` | `scan_in[9]`, `scan_out[9]` |
| flops | 325 each (core) | 317 (core) | 276 (bus) |

## Clock tree and repair

The tree step is the stock one with `SKIP_CTS_REPAIR_TIMING = 1`, the shared hooks before and
after it, and the margins of the block's specification (setup 182 ps, macro hold uncertainty
30 ps). The macro steps found nothing, as they should on a block without macros:

    [INFO FLW-0951] pre_cts: 0 macro clock pins held off the tree
    [INFO FLW-0953] post_cts: 0 macro clock pins on leaf nets
    [INFO FLW-0954] macro_hold: hold uncertainty 30 at 0 macro clock pins

The tree builder took the ten clock gates as macro sinks of the two roots (eight on the core
clock, two on the bus clock), built a tree below each gate, the largest for the 1,046 ring
register flops, and one for the free flops of each clock (656 core, 20 bus). The repair after the
tree then did this:

| repair | endpoints below the margin | worst before | what it added | worst after |
|---|---|---|---|---|
| hold (10 ps margin) | 1,119 | -74.5 ps at the SI of `u_core.u_cipher.slot[0][804]` | 982 hold buffers (+3.1% area) | +10.0 ps |
| setup (182 ps margin) | 587 | -150.8 ps at `scan_out[9]` | 52 cells sized up, 19 buffers, 4 clones, 11 pin swaps | -150.8 ps at `scan_out[9]`; +183.1 ps at every other endpoint |

The step took about 3 minutes (183 s for each of the three runs). The three runs reached exactly
the same counts after the tree: the shuffled instance order changed nothing up to here.

`scan_out[9]` cannot be repaired. Chain 9 is the bus chain, so its last flop is a bus flop, while
`scan_out` has its output delay on the core clock (920 ps, 40% of 2.3 ns). The functional SDC
bounds every path from the bus clock to the core clock at 1.0 ns, so the flop's clock-to-output
and the wire to the port have 80 ps, and they take 230.8 ps. The path exists only in shift, where
both clocks run at 10 ns. The constraint is part of the frozen start, so it was not changed; every
run whose last flop on a chain is a bus flop will show it in functional setup.

## Routing and final

The baseline's global and detailed routing took 4,745 s, including the wait for a route slot
behind the link controller's noise run 1, and the final stage 299 s (stage stamps in
`build/aes_gcm/baseline/stamps/`).

## Results of the baseline

Sign-off `timing` with `signoff/aes_gcm.toml` (signoff 1.6d, `make aes-signoff-baseline`), the
shift checker (`tests/cases/aes_gcm/flow/shift_check.sh baseline 6_final`) and the scan metrics
(`tests/cases/aes_gcm/flow/scan_metrics.sh baseline`), run at 17:11 to 17:25 UTC on `6_final.odb`.

| figure | baseline |
|---|---|
| chains, longest over mean | 10 (9 core, 1 bus), 1.0179 |
| shift checker, routed netlist | 0 of 10 pass |
| functional setup SS / FF / TT, flop to flop and inputs | +211.1 / +393.4 / +332.6 ps |
| functional setup at outputs SS / FF / TT | -116.6 / -15.6 / -51.8 ps, `scan_out[9]` only |
| functional hold SS / FF / TT | +23.6 / +3.2 / +10.7 ps |
| shift setup SS / FF | +760.7 / +891.5 ps |
| shift hold SS / FF | +23.6 / +3.2 ps |
| routed scan wire | 8,072.5 um (3,781 nets, detailed routing) |
| cells on scan-only nets | 724 (709 `HB4xp67`, 14 `BUFx2`, 1 `BUFx12f`), 73.6 um2, 2.21% of 3,339.2 um2 |

The worst functional setup is the path into `scan_out[9]` that the tree section above foresaw:
chain 9 is the bus chain, and its last flop reaches a port whose output delay is on the core
clock through the 1.0 ns clock-to-clock bound. Every other output passes. The cells on scan-only
nets are all the flow's: the hold repair after the tree on the stock hops, which the stock step
leaves without any hold work.

The shift checker fails every chain: both its stream and its state comparison are bad on each
(for chain 0, 41 of 72 stream checks and 10,112 of 20,800 state checks). It traced 649 clock
elements to a shift clock and left 2,544 untraced. The stock step leaves the clock gates' test
pins tied low, so in shift the gated flops get no clock; that is the expected cause, and the
target `aes-results-checks` expects the failure, but the checker's report was not read down to the
individual flops.

Sign-off's electrical group fails in the baseline on two counts: two pins over the 320 ps slew
limit at SS (`load_slew7209/A` and the QN of `u_output_fifo.storage[1][75]`, both 352.7 ps), and the
port-buffer rule on all ten `scan_out` ports and `scan_in[9]` (the stock step connects them
straight to flops). Parasitics, corners, clocks, exceptions, constraints and the SDC checks pass.
`aes-signoff-baseline` stops at the first part's failure, so its second part was run by hand
with the same command (`--only placement,routing,equiv,structure,crossings`, 18:00 UTC):
placement, routing and equivalence pass. Structure fails on one item only, an `[[allow]]` entry
for the tool's lockup latches (`scan_lockup_*`) that matches nothing in the stock baseline, which
has none; the configuration is shared with the tool's run. Crossings fail on one unlisted
crossing, `u_output_fifo.write_binary[1]` (clk_core) into
`u_output_fifo.u_write_pointer_sync.stage1[1]` (clk_bus): for a 2-bit pointer the Gray code's
upper bit equals the binary one, so synthesis merged the Gray register's bit 1 into the binary
counter's flop, and the synchronizer's name-based listing does not cover that flop. The crossing is
still a single Gray-coded bit from one flop; it belongs in the block's crossing list or in an RTL
`keep` on the Gray register. It is the start's netlist, so every run on this block shows it.

## Noise reruns

`make aes-noise` was run in `/work/main` at `bee961a` on 2026-12-22 from 20:55 UTC, on a new machine
with an empty build folder (the earlier machine's build was lost when it stopped; no stage input
differs from the baseline's run at `cd54f72`). It rebuilt the start (108 s synthesis, 106 s
floorplan, 214 s placement) and the stock stitching (22 s), then ran the no-edit shuffle (seeds 1
and 2, 22 s each) and the baseline's back end on each: tree with repair 154 s, global and detailed
routing 2,502 s and 2,542 s (side by side, beside one other detailed route), final 215 s and 209 s.
The start and the stitching were not compared byte for byte with the baseline's, whose build was
lost; what was compared is the counts: both reruns' repair after the tree made the baseline's
counts exactly (982 hold buffers, 52 cells sized up, 19 buffers), and their final databases have
the baseline's 724 cells and 73.6436 um2 on scan-only nets and its 3,339.17 um2 of standard cells.

Both were signed off at 21:52 to 21:59 UTC with the baseline's commands (`signoff run
signoff/aes_gcm.toml -D variant=noiseN`, first `--only timing`, then `--only
placement,routing,equiv,structure,crossings`) and measured by `tests/cases/aes_gcm/flow/scan_metrics.sh
noiseN`. The shift checker was not run on them: their chains are the baseline's stitching, which
the shuffle does not change.

| figure | baseline | noise run 1 | noise run 2 | lowest | spread |
|---|---|---|---|---|---|
| functional setup SS, flop to flop and inputs | +211.1 ps | +216.1 ps | +202.6 ps | +202.6 ps | 13.5 ps |
| functional setup FF | +393.4 ps | +394.9 ps | +391.0 ps | +391.0 ps | 3.9 ps |
| functional setup TT | +332.6 ps | +335.5 ps | +330.4 ps | +330.4 ps | 5.1 ps |
| functional setup at outputs SS / FF / TT (`scan_out[9]`) | -116.6 / -15.6 / -51.8 ps | -117.6 / -16.1 / -52.4 ps | -115.0 / -14.6 / -50.6 ps | | |
| functional hold SS / FF / TT | +23.6 / +3.2 / +10.7 ps | +25.9 / +4.2 / +12.3 ps | +25.9 / +4.2 / +12.4 ps | | |
| shift setup SS / FF | +760.7 / +891.5 ps | +759.7 / +891.2 ps | +761.5 / +891.8 ps | | |
| shift hold SS / FF | +23.6 / +3.2 ps | +25.9 / +4.2 ps | +25.9 / +4.2 ps | | |
| slew over the limit at SS | 2 pins, 352.7 ps | 2 pins, 339.5 ps | 2 pins, 339.8 ps | | |
| routed scan wire | 8,072.5 um | 8,085.6 um | 8,079.0 um | | |
| cells on scan-only nets | 73.6 um2, 2.21% | 73.6 um2, 2.21% | 73.6 um2, 2.21% | | |

The SS worst path of both reruns runs from `u_core.u_cipher.step[0]` into a ring column's
`columns_done`; at FF and TT it starts at `in_valid` (the baseline's worst paths were not written
into its record, and its reports were lost with that machine). The two slew pins are the QN of
`u_output_fifo.storage[1][75]`, as in the baseline, and the input of a flow buffer
(`load_slew1006` here, `load_slew7209` in the baseline; whether it is the same buffer was not
checked). Every other sign-off result is the baseline's: the port-buffer
rule fails on the same ten ports, placement, routing and equivalence pass, structure fails on the
unmatched lockup-latch allow entry and crossings on the merged Gray bit.

At `b5aa2d4` the sign-off configuration gives each stitching its own entries
(`signoff/aes_gcm/VARIANT.toml`: the scan-out crossing for the stock runs, the lockup latches for
the tool's), lists the merged Gray bit with its reason, and names the FIFO words' receivers (the
receiving domain's logic and the read port), since the words' entry otherwise took the
`scan_out[9]` crossing ahead of the scan-out entry. Structure and crossings were run again on both
reruns with it and pass. The baseline's own database was lost with the earlier machine; its
rebuild by `make aes-full` in a clean clone (`full_run.md`) gave every figure above again, and
passes structure and crossings with the new configuration.

By the setup bar (no worse than the baseline beyond the noise of a rerun with no edits), a run
meets it at a corner if its worst functional setup is at least the lowest of the three less their
spread: +189.1 ps at SS, +387.1 ps at FF and +325.3 ps at TT for flop-to-flop and input paths.

## Not run, or failed

- Sign-off structure and crossings failed on the baseline and both reruns with the configuration
  of their runs (above): a shared allow entry that matches no lockup latch, and the merged Gray
  pointer bit of the output FIFO. With the configuration of `b5aa2d4` both pass on the reruns
  and on the baseline's rebuild (`full_run.md`).
- Electrical fails on every stock run: two slew pins at SS and the port-buffer rule (ten ports).
- The shift checker was run on the baseline only; the reruns' chains are the same stitching.
