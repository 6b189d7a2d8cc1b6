<!-- written by tools/verdicts.py link_ctrl --expected tests/cases/link_ctrl/flow/expected_revB.tsv on the drop's runs of runs/rtl_mends.md, made in /work/main; build paths as they were there -->
# Verdicts of the link controller's routed runs

Results in `build`, variants and bars in `tests/cases/link_ctrl/flow/expected_revB.tsv`. A failure marked expected is a result of its run, and one in capitals is a miss, with the items that its row does not list in bold. Slack is in ps.

| variant | role | slack | setup SS / FF / TT, flop to flop and inputs (ps) | setup, worst | hold SS / FF / TT | shift setup SS / FF | shift hold SS / FF | clocks | electrical | corners, parasitics, sdc, constrained, exceptions | placement | routing | equiv | structure | crossings | shift checker | scan area | routed scan wire | replay |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| revB-baseline | baseline | fail (expected): hold/func FF; output_hold/shift FF; hold/shift FF | +201.3 / +687.6 / +532.5 | +191.1 / +682.3 / +508.7 | +18.7 / -3.5 / +5.8 | +353.8 / +762.5 | +4.9 / -6.7 | fail (expected): slew/func TT; TT 5 of 9,146 over, worst 79.0 ps | fail (expected): port_buffers | pass | pass | pass | pass | pass | pass | fail (expected): 2 of 16 chains, balance 1.1379 | 425.2 um2, 5.39% (flow 425.2) | 21,297.6 um | - |
| revB-noise1 | noise | fail (expected): hold/func FF; output_hold/shift FF; hold/shift FF | +207.0 / +689.8 / +535.0 | +193.6 / +680.5 / +506.6 | +19.3 / -2.9 / +6.5 | +353.1 / +763.1 | +7.2 / -6.8 | fail (expected): slew/func TT; TT 7 of 9,146 over, worst 76.1 ps | fail (expected): port_buffers | pass | pass | pass | pass | pass | pass | fail (expected): 2 of 16 chains, balance 1.1379 | 425.2 um2, 5.39% (flow 425.2) | 21,314.9 um | - |
| revB-noise2 | noise | fail (expected): hold/func FF; output_hold/shift FF; hold/shift FF | +203.4 / +689.7 / +534.9 | +195.7 / +679.6 / +505.8 | +19.4 / -3.1 / +6.2 | +351.3 / +760.5 | +6.2 / -5.2 | fail (expected): slew/func TT; TT 8 of 9,146 over, worst 79.3 ps | fail (expected): port_buffers | pass | pass | pass | pass | pass | pass | fail (expected): 2 of 16 chains, balance 1.1379 | 425.4 um2, 5.39% (flow 425.4) | 21,271.1 um | - |
| revB-scan | tool | fail (expected): hold/func FF; hold/shift FF | +218.6 / +703.4 / +553.7 | +195.0 / +679.3 / +504.2 | +23.0 / -2.5 / +8.2 | +350.4 / +762.6 | +23.0 / -2.5 | fail (expected): slew/func TT; TT 7 of 9,159 over, worst 76.5 ps | pass | pass | pass | pass | pass | pass | pass | pass: 16 of 16 chains, balance 1.0095 | 141.0 um2, 1.86% (tool 106.0, flow 35.0) | 19,321.5 um | pass: equal, equal |

## Bars

| bar | target | stock runs: revB-baseline; revB-noise1; revB-noise2 | revB-scan |
|---|---|---|---|
| chain count | 16 | 16; 16; 16 | 16, met |
| chains shift (shift checker, routed netlist) | every chain | 2 of 16; 2 of 16; 2 of 16 | 16 of 16, met |
| balance (longest over mean) | at most 1.01 | 1.1379; 1.1379; 1.1379 | 1.0095, met |
| shift hold SS / FF | no violations | +4.9 / -6.7 ps; +7.2 / -6.8 ps; +6.2 / -5.2 ps | +23.0 / -2.5 ps, missed, as the README says (known issue 20) |
| shift setup SS / FF | met | +353.8 / +762.5 ps; +353.1 / +763.1 ps; +351.3 / +760.5 ps | +350.4 / +762.6 ps, met |
| functional setup, worst at SS / FF / TT | floor +186.5 / +676.9 / +502.9 ps | +191.1 / +682.3 / +508.7 ps; +193.6 / +680.5 / +506.6 ps; +195.7 / +679.6 / +505.8 ps | +195.0 / +679.3 / +504.2 ps, met |
| slew, capacitance, fanout (electrical check) | no worse than baseline | no pin over a limit; no pin over a limit; no pin over a limit | no pin over a limit, met |
| clock-pin slew (clocks check) | no worse than baseline | TT 5 of 9,146 over, worst 79.0 ps; TT 7 of 9,146 over, worst 76.1 ps; TT 8 of 9,146 over, worst 79.3 ps | TT 7 of 9,159 over, worst 76.5 ps, missed, as the README says (known issue 3) |
| added area | under 2% | 425.2 um2, 5.39% (flow 425.2); 425.2 um2, 5.39% (flow 425.2); 425.4 um2, 5.39% (flow 425.4) | 141.0 um2, 1.86% (tool 106.0, flow 35.0), met |
| routed scan wire | not above stock | 21,297.6 um; 21,314.9 um; 21,271.1 um | 19,321.5 um (-9.3%), met |

## Expected failures

* revB-baseline: the stock chains end on a scan-out hop (scan_out[0]) that misses shift hold at FF, and 3 to 5 scan hops miss hold at FF in both modes; clock pins over the typical-corner slew limit where the post-tree hook hangs SRAM clock pins on loaded leaves; scan ports without a buffer; the stock step leaves the clock gates' test pins tied low, so most chains do not shift
* revB-noise1: the stock chains and back end, as the baseline (this run's sign-off has not run on the new start)
* revB-noise2: the stock chains end on a scan-out hop (scan_out[0]) that misses shift hold at FF, and 3 to 5 scan hops miss hold at FF in both modes; clock pins over the typical-corner slew limit where the post-tree hook hangs SRAM clock pins on loaded leaves; scan ports without a buffer; the stock step leaves the clock gates' test pins tied low, so most chains do not shift
* revB-scan: the post-tree hook leaves clock pins over the typical-corner slew limit (known issue 3), which the clock-pin slew bar judges against the baseline; one clk_core scan hop behind a clock gate misses hold at FF in both modes by 2.5 ps (known issue 20)

Verdict: every bar that the README states as met is met, and every failure is listed for its run.
