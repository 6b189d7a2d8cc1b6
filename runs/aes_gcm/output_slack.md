# AES-GCM engine: functional setup at the data outputs

Every stock run of the AES-GCM engine fails functional setup at `scan_out[9]` only, since the bus
chain's last flop reaches a port that is timed on the core clock through the 1.0 ns clock-to-clock
bound. The README's row "functional setup at outputs" set that figure against the tool's worst
output, `out_data[111]` at +188.2 ps (SS), so a scan port was compared with a data port. Here the
scan ports and the data ports are taken apart, and the data outputs of the tool's runs are held to
the same floor as the other functional setup figures: min(stock) - (max(stock) - min(stock)) at
each corner, from the baseline and its two noise reruns.

## How it was run

`tools/output_slack.tcl` loads one signed-off run the way sign-off's own session does
(`timing/func/CORNER/sta.tcl`): the five ASAP7 RVT NLDM libraries of the corner, with the run's
edited SEQ copy under `liberty/` in place of the kit's, then `layout/final.odb` and
`parasitics/CORNER.spef`, then `/opt/signoff/sdc.tcl`, `clock_tree_built` and the `SIGNOFF_*`
variables, the two SDC files of the functional mode, propagated clocks, on-chip variation, and the
SPEF read a second time. It prints the worst slack over all endpoints and the worst setup slack
among the 10 `scan_out` ports and among the 136 other outputs, with the endpoint. An output without
a setup path is an error, not a skip.

The runs are those of the clean-clone build (`full_run.md`, `/var/cache/aesfull/alnasl-scan` at
`6d1d38b`). All five variants at all three corners were run, 15 sessions with at most 4 at once,
on 2026-12-23 from 06:55 UTC (87 s in all):

    R=/var/cache/aesfull/alnasl-scan
    RUN=$R/build/signoff/aes-baseline-timing CORNER=SS \
    SDC="$R/tests/cases/aes_gcm/constraints/aes_gcm.sdc $R/tests/cases/aes_gcm/constraints/aes_gcm_test_off.sdc" \
    openroad -no_splash -no_init -threads 1 -exit tools/output_slack.tcl

    SS       overall        -116.638 ps  scan_out[9]
    SS       scan_out       -116.638 ps  scan_out[9]  (10 ports)
    SS       other          +195.352 ps  out_data[78]  (136 ports)

## Results

The last column checks each session against sign-off's reports of the same run and corner. The
overall worst equals the lowest slack in `setup.rpt` (0.1 ps, same endpoint) and the `worst max`
line of `sta.tsv` (0.001 ps). Both port figures equal the lowest per-endpoint setup slack that
`sta.tsv` lists for the same ports (0.001 ps, same endpoint). All 15 sessions agree.

| variant | corner | worst other output (ps) | worst `scan_out` (ps) | `setup.rpt` worst (ps) | agrees |
|---|---|---|---|---|---|
| baseline | SS | +195.352 `out_data[78]` | -116.638 `scan_out[9]` | -116.6 `scan_out[9]` | yes |
| baseline | FF | +370.223 `out_data[96]` | -15.608 `scan_out[9]` | -15.6 `scan_out[9]` | yes |
| baseline | TT | +307.055 `out_data[96]` | -51.837 `scan_out[9]` | -51.8 `scan_out[9]` | yes |
| noise 1 | SS | +196.558 `out_data[96]` | -117.635 `scan_out[9]` | -117.6 `scan_out[9]` | yes |
| noise 1 | FF | +369.650 `out_data[96]` | -16.052 `scan_out[9]` | -16.1 `scan_out[9]` | yes |
| noise 1 | TT | +305.926 `out_data[96]` | -52.436 `scan_out[9]` | -52.4 `scan_out[9]` | yes |
| noise 2 | SS | +192.928 `out_data[78]` | -115.030 `scan_out[9]` | -115.0 `scan_out[9]` | yes |
| noise 2 | FF | +367.098 `out_data[96]` | -14.617 `scan_out[9]` | -14.6 `scan_out[9]` | yes |
| noise 2 | TT | +304.146 `out_data[96]` | -50.635 `scan_out[9]` | -50.6 `scan_out[9]` | yes |
| tool, `key_valid` off | SS | +188.192 `out_data[111]` | +1132.298 `scan_out[9]` | +188.2 `out_data[111]` | yes |
| tool, `key_valid` off | FF | +357.313 `out_data[88]` | +1251.209 `scan_out[8]` | +357.3 `out_data[88]` | yes |
| tool, `key_valid` off | TT | +298.771 `out_data[88]` | +1206.294 `scan_out[9]` | +298.8 `out_data[88]` | yes |
| tool, unchanged | SS | +188.969 `out_data[111]` | +1136.837 `scan_out[9]` | +189.0 `out_data[111]` | yes |
| tool, unchanged | FF | +355.741 `out_data[102]` | +1251.951 `scan_out[8]` | +355.7 `out_data[102]` | yes |
| tool, unchanged | TT | +297.588 `out_data[88]` | +1208.444 `scan_out[9]` | +297.6 `out_data[88]` | yes |

Note that the first path in the tool runs' `setup.rpt` is `out_data[32]` in the path delay group
of the clock-to-clock bound (+391.3 ps at SS with `key_valid` off), because the report lists its
groups in turn. The worst path is in the `clk_bus` group further down.

## Verdict

The tool's worst data output is below the stock floor at every corner, so the bar is not met.

| corner | stock data outputs (ps) | spread (ps) | floor (ps) | tool, `key_valid` off (ps) | tool, unchanged (ps) |
|---|---|---|---|---|---|
| SS | +192.9 to +196.6 | 3.6 | +189.3 | +188.2 (1.1 below) | +189.0 (0.3 below) |
| FF | +367.1 to +370.2 | 3.1 | +364.0 | +357.3 (6.7 below) | +355.7 (8.2 below) |
| TT | +304.1 to +307.1 | 2.9 | +301.2 | +298.8 (2.5 below) | +297.6 (3.6 below) |

The margins are small against the 1.0 ns bus period, and every output of the tool's runs passes
with at least +188.2 ps, but the comparison that the README row makes does not hold once data
outputs are compared with data outputs.

## Cause

In all 15 sessions the worst data output starts at `u_output_fifo.read_binary[0]` (`sta.tsv`).
The two SS paths that were printed in full run from there through `_22443_` and the buffer
`place6033` or `place6034`, which fans the read pointer out to the output multiplexers, then
through `_22495_` or `_22567_` and the port's output buffer. At SS the tool run with
`key_valid` off reaches `out_data[111]` at 618.6 ps, where the baseline reaches `out_data[78]` at
616.8 ps and its own `out_data[111]` at 600.8 ps (+211.4 ps slack). In the tool run `place6033` is a
`BUFx4` that takes 114.3 ps, against a `BUFx6f` at 91.8 ps in the baseline. The required time is
also 5.3 ps earlier (806.8 against 812.2 ps), because the `clk_bus` register that
`at_mean_arrival` picks as the reference lies nearer a lower mean. Sign-off's reference arrivals
for `clk_bus` are 2.0 to 2.8 ps below the lowest stock run's at each corner in both tool runs. Both
are differences in the flow's sizing and clock tree between the runs.

## How the stitching leads there

We traced both differences on the clean-clone databases of `6d1d38b` with OpenROAD scripts run
outside the repository (stage databases, the ORFS logs, and the tree stage run again in the flow's
own environment). The scan hop on `read_binary[0]` is not the cause. That flop is on a chain in every
run and hops from its only output (QN) in both stitchings, and the rebuffer that carries the hop
has 3.1 fF in the baseline and 3.2 fF in the tool's run.

The read pointer's fanout buffers (`place6028` to `place6034`, `place6061`) are the same in every run
up to the tree stage; neither pass touches them. They part at the setup repair after the tree. In
the stock runs the worst endpoint all through that repair is `scan_out[9]` (-150.8 ps), which the
repair cannot mend, and OpenROAD keeps a move on a later endpoint when the worst slack does not fall
and that endpoint gains. So moves on the output paths are kept while the pointer tree is upsized.
The tool's chains meet setup at `scan_out[9]` (+1,132 ps at SS), so the worst endpoint becomes an
output of that tree, every move that slows another branch of it is undone, and the repair stops
with 12 endpoints under its 182 ps margin (1 in the baseline). At global routing the same happens
(85 endpoints under the margin, against 1).

| tree stage run again | endpoints under the margin | 6031 / 6033 / 6034 / 6061 |
|---|---|---|
| baseline, as the flow | 1 (`scan_out[9]`) | BUFx3 / BUFx3 / BUFx6f / BUFx5 |
| baseline, `scan_out*` setup taken off | 54 (worst `out_data[73]`, +162.6 ps) | BUFx2 / BUFx3 / BUFx5 / BUFx12 |
| tool, as the flow (pass 2's change list identical) | 12 (worst +180.1 ps) | BUFx2 / BUFx3 / BUFx5 / BUFx6f |
| tool, `set_max_delay 0` on `scan_out[9]` | 1 (`scan_out[9]`) | the baseline's sizes exactly |

With the chains held fixed, the presence of an endpoint that the repair cannot mend decides these
sizes. Resizing the tool's pointer tree to the baseline's final sizes in the sign-off session raises
its worst data output at SS from +188.2 to +195.6 ps, above the floor, but FF and TT gain only 0.3
and 0.6 ps, because their worst (`out_data[88]`) runs through the other branch (`place6061`), which
the same two repairs shaped.

The earlier `clk_bus` reference lies in the gated branch of the input FIFO's storage (`_20380_`),
whose mean arrival at SS is 208.3 ps in the tool's run against 213.0 to 217.4 ps in the stock runs.
The tree has the same buffers and root; the tool's run adds its lockup latch `scan_lockup_0_1` as a
sink of that branch, and the root net's delay to the leaves falls (66.6 against 58.9 ps from root
to leaf 4_13 at SS). That the latch causes it is not shown, and the stock runs alone spread 4.4 ps
on this branch.

A change of the chains would not help, since the hop's load is the same. The remedy lies in the
flow's repair after the tree and at global routing (a second pass, or the output group repaired on
its own), which every branch shares, so the stock runs would have to be made again with it. It was
not tried. Taking the hop into the core clock from an ungated `clk_bus` flop, so that no lockup
latch joins the gated branch, is worth at most the 2.5 ps clock share at SS and was not tried either.

## Not checked

Hold at the outputs and the shift mode were not looked at. Sign-off wraps the SDC commands to record
them, and the script leaves these wrappers out. Only the wrapper for pin latencies, the one for loads
on supply ports and the substitution for a derate of exactly 1 alter what the timer gets, and the
functional SDC uses none of them, so the figures are unaffected, as the agreement above shows.
