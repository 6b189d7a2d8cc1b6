<!-- written by tools/verdicts.py link_ctrl on the runs of runs/rtl_mends.md, made in /work/main with an empty build folder; build paths as they were there -->
# Verdicts of the link controller's routed runs

Results in `build`, variants and bars in `tests/cases/link_ctrl/flow/expected.tsv`. A failure marked expected is a result of its run, and one in capitals is a miss, with the items that its row does not list in bold. Slack is in ps.

| variant | role | slack | setup SS / FF / TT, flop to flop and inputs (ps) | setup, worst | hold SS / FF / TT | shift setup SS / FF | shift hold SS / FF | clocks | electrical | corners, parasitics, sdc, constrained, exceptions | placement | routing | equiv | structure | crossings | shift checker | scan area | routed scan wire | replay |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| baseline | baseline | fail (expected): hold/func FF; hold/shift SS FF | +216.8 / +750.9 / +606.3 | +206.8 / +672.8 / +523.3 | +7.6 / -2.3 / +4.1 | +399.5 / +786.8 | -3.3 / -10.6 | fail (expected): slew/func TT; TT 10 of 9,054 over, worst 74.8 ps | fail (expected): port_buffers | pass | pass | pass | pass | pass | pass | fail (expected): 2 of 16 chains, balance 1.2139 | 479.0 um2, 6.06% (flow 479.0) | 20,816.6 um | - |
| noise1 | noise | fail (expected): hold/func FF; hold/shift SS FF | +225.6 / +744.8 / +601.3 | +214.8 / +679.5 / +528.7 | +10.6 / -2.4 / +5.0 | +393.1 / +783.9 | -2.1 / -11.3 | fail (expected): slew/func TT; TT 10 of 9,054 over, worst 74.8 ps | fail (expected): port_buffers | pass | pass | pass | pass | pass | pass | fail (expected): 2 of 16 chains, balance 1.2139 | 479.0 um2, 6.06% (flow 479.0) | 20,800.3 um | - |
| noise2 | noise | fail (expected): hold/func FF; hold/shift SS FF | +221.1 / +745.1 / +603.8 | +208.1 / +677.3 / +523.3 | +13.4 / -3.7 / +4.2 | +393.8 / +783.3 | -2.4 / -13.1 | fail (expected): slew/func TT; TT 11 of 9,054 over, worst 74.8 ps | fail (expected): port_buffers | pass | pass | pass | pass | pass | pass | fail (expected): 2 of 16 chains, balance 1.2139 | 478.9 um2, 6.06% (flow 478.9) | 20,821.5 um | - |
| scan | tool | fail (expected): hold/shift SS FF | +219.4 / +751.0 / +605.4 | +196.1 / +691.0 / +515.9 | +16.8 / +1.5 / +11.1 | +388.3 / +783.3 | -2.1 / -1.2 | fail (expected): slew/func TT; TT 10 of 9,057 over, worst 74.8 ps | pass | pass | pass | pass | pass | pass | pass | pass: 16 of 16 chains, balance 1.0000 | 143.3 um2, 1.90% (tool 108.0, flow 35.2) | 19,274.3 um | pass: equal, equal |

## Bars

| bar | target | stock runs: baseline; noise1; noise2 | scan |
|---|---|---|---|
| chain count | 16 | 16; 16; 16 | 16, met |
| chains shift (shift checker, routed netlist) | every chain | 2 of 16; 2 of 16; 2 of 16 | 16 of 16, met |
| balance (longest over mean) | at most 1.01 | 1.2139; 1.2139; 1.2139 | 1.0000, met |
| shift hold SS / FF | no violations | -3.3 / -10.6 ps; -2.1 / -11.3 ps; -2.4 / -13.1 ps | -2.1 / -1.2 ps, missed, as the README says (known issue 4) |
| shift setup SS / FF | met | +399.5 / +786.8 ps; +393.1 / +783.9 ps; +393.8 / +783.3 ps | +388.3 / +783.3 ps, met |
| functional setup, worst at SS / FF / TT | floor +198.7 / +666.2 / +517.9 ps | +206.8 / +672.8 / +523.3 ps; +214.8 / +679.5 / +528.7 ps; +208.1 / +677.3 / +523.3 ps | +196.1 / +691.0 / +515.9 ps, missed, as the README says (known issue 25) |
| slew, capacitance, fanout (electrical check) | no worse than baseline | no pin over a limit; no pin over a limit; no pin over a limit | no pin over a limit, met |
| clock-pin slew (clocks check) | no worse than baseline | TT 10 of 9,054 over, worst 74.8 ps; TT 10 of 9,054 over, worst 74.8 ps; TT 11 of 9,054 over, worst 74.8 ps | TT 10 of 9,057 over, worst 74.8 ps, missed, as the README says (known issue 3) |
| added area | under 2% | 479.0 um2, 6.06% (flow 479.0); 479.0 um2, 6.06% (flow 479.0); 478.9 um2, 6.06% (flow 478.9) | 143.3 um2, 1.90% (tool 108.0, flow 35.2), met |
| routed scan wire | not above stock | 20,816.6 um; 20,800.3 um; 20,821.5 um | 19,274.3 um (-7.4%), met |

## Expected failures

* baseline: the stock chains start on scan-in hops that miss shift hold at SS and FF, and one stock scan hop misses functional hold at FF; clock pins over the typical-corner slew limit where the post-tree hook hangs SRAM clock pins on loaded leaves; scan ports without a buffer; the stock step leaves the clock gates' test pins tied low, so most chains do not shift
* noise1: the stock chains and back end, as the baseline
* noise2: the stock chains and back end, as the baseline
* scan: the same post-tree hook leaves clock pins over the typical-corner slew limit (known issue 3), which the clock-pin slew bar judges against the baseline; the scan-in hop from scan_in[4] into a clk_rx flop misses shift hold at SS and FF (known issue 4)

Verdict: every bar that the README states as met is met, and every failure is listed for its run.
