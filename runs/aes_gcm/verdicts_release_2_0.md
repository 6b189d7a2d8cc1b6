<!-- written by tools/verdicts.py aes_gcm in the release 2.0 clean clone (runs/release_2_0.md); build paths as they were there -->
# Verdicts of the AES-GCM engine's routed runs

Results in `build`, variants and bars in `tests/cases/aes_gcm/flow/expected.tsv`. A failure marked expected is a result of its run, and one in capitals is a miss. Slack is in ps.

| variant | role | slack | setup SS / FF / TT, flop to flop and inputs (ps) | setup at data outputs | setup at scan-out ports | hold SS / FF / TT | shift setup SS / FF | shift hold SS / FF | clocks | electrical | corners, parasitics, sdc, constrained, exceptions | placement | routing | equiv | structure | crossings | shift checker | scan area | routed scan wire | replay |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| baseline | baseline | fail (expected): output_setup/func SS FF TT | +211.1 / +393.4 / +332.6 | +195.4 / +370.2 / +307.1 | -116.6 / -15.6 / -51.8 | +23.6 / +3.2 / +10.7 | +760.7 / +891.5 | +23.6 / +3.2 | pass: TT 0 of 3,221 over, worst 28.9 ps | fail (expected): slew/func SS; slew/shift SS; port_buffers | pass | pass | pass | pass | pass | pass | fail (expected): 0 of 10 chains, balance 1.0179 | 73.6 um2, 2.21% (flow 73.6) | 8,072.5 um | - |
| noise1 | noise | fail (expected): output_setup/func SS FF TT | +216.1 / +394.9 / +335.5 | +196.6 / +369.7 / +305.9 | -117.6 / -16.1 / -52.4 | +25.9 / +4.2 / +12.3 | +759.7 / +891.2 | +25.9 / +4.2 | pass: TT 0 of 3,221 over, worst 26.5 ps | fail (expected): slew/func SS; slew/shift SS; port_buffers | pass | pass | pass | pass | pass | pass | fail (expected): 0 of 10 chains, balance 1.0179 | 73.6 um2, 2.21% (flow 73.6) | 8,085.6 um | - |
| noise2 | noise | fail (expected): output_setup/func SS FF TT | +202.6 / +391.0 / +330.4 | +192.9 / +367.1 / +304.1 | -115.0 / -14.6 / -50.6 | +25.9 / +4.2 / +12.4 | +761.5 / +891.8 | +25.9 / +4.2 | pass: TT 0 of 3,221 over, worst 26.3 ps | fail (expected): slew/func SS; slew/shift SS; port_buffers | pass | pass | pass | pass | pass | pass | fail (expected): 0 of 10 chains, balance 1.0179 | 73.6 um2, 2.21% (flow 73.6) | 8,079.0 um | - |
| scan | tool | pass | +211.7 / +395.5 / +335.1 | +184.9 / +364.0 / +300.1 | +1,133.9 / +1,249.7 / +1,210.3 | +33.8 / +6.4 / +16.3 | +786.3 / +900.8 | +33.8 / +6.4 | pass: TT 0 of 3,222 over, worst 25.0 ps | pass | pass | pass | pass | pass | pass | pass | pass: 10 of 10 chains, balance 1.0016 | 22.2 um2, 0.67% (tool 15.9, flow 6.2) | 5,049.2 um | pass: equal, equal |
| scan_key_off | tool | pass | +217.5 / +395.1 / +334.8 | +188.0 / +366.5 / +302.8 | +1,133.6 / +1,251.9 / +1,209.6 | +24.6 / +4.1 / +11.5 | +789.4 / +902.0 | +24.6 / +4.1 | pass: TT 0 of 3,222 over, worst 24.7 ps | pass | pass | pass | pass | pass | pass | pass | pass: 10 of 10 chains, balance 1.0019 | 22.1 um2, 0.67% (tool 16.3, flow 5.9) | 5,042.4 um | pass: equal, equal |

## Bars

| bar | target | stock runs: baseline; noise1; noise2 | scan | scan_key_off |
|---|---|---|---|---|
| chain count | 10 | 10; 10; 10 | 10, met | 10, met |
| chains shift (shift checker, routed netlist) | every chain | 0 of 10; 0 of 10; 0 of 10 | 10 of 10, met | 10 of 10, met |
| balance (longest over mean) | at most 1.01 | 1.0179; 1.0179; 1.0179 | 1.0016, met | 1.0019, met |
| shift hold SS / FF | no violations | +23.6 / +3.2 ps; +25.9 / +4.2 ps; +25.9 / +4.2 ps | +33.8 / +6.4 ps, met | +24.6 / +4.1 ps, met |
| shift setup SS / FF | met | +760.7 / +891.5 ps; +759.7 / +891.2 ps; +761.5 / +891.8 ps | +786.3 / +900.8 ps, met | +789.4 / +902.0 ps, met |
| functional setup SS / FF / TT, flop to flop and inputs | floor +189.0 / +387.1 / +325.2 ps | +211.1 / +393.4 / +332.6 ps; +216.1 / +394.9 / +335.5 ps; +202.6 / +391.0 / +330.4 ps | +211.7 / +395.5 / +335.1 ps, met | +217.5 / +395.1 / +334.8 ps, met |
| functional setup at the data outputs SS / FF / TT (scan-out ports apart) | floor +189.3 / +364.0 / +301.2 ps | +195.4 / +370.2 / +307.1 ps; +196.6 / +369.7 / +305.9 ps; +192.9 / +367.1 / +304.1 ps | +184.9 / +364.0 / +300.1 ps, missed, as the README says (known issue 18) | +188.0 / +366.5 / +302.8 ps, missed, as the README says (known issue 18) |
| functional setup at the scan-out ports SS / FF / TT | met | -116.6 / -15.6 / -51.8 ps; -117.6 / -16.1 / -52.4 ps; -115.0 / -14.6 / -50.6 ps | +1,133.9 / +1,249.7 / +1,210.3 ps, met | +1,133.6 / +1,251.9 / +1,209.6 ps, met |
| slew, capacitance, fanout (electrical check) | no worse than baseline | 2 slew pins over at SS; 2 slew pins over at SS; 2 slew pins over at SS | no pin over a limit, met | no pin over a limit, met |
| added area | under 2% | 73.6 um2, 2.21% (flow 73.6); 73.6 um2, 2.21% (flow 73.6); 73.6 um2, 2.21% (flow 73.6) | 22.2 um2, 0.67% (tool 15.9, flow 6.2), met | 22.1 um2, 0.67% (tool 16.3, flow 5.9), met |
| routed scan wire | not above stock | 8,072.5 um; 8,085.6 um; 8,079.0 um | 5,049.2 um (-37.5%), met | 5,042.4 um (-37.5%), met |

## Expected failures

* baseline: the stock bus chain ends on an input FIFO word, whose path into scan_out[9] misses functional setup at every corner; two slew pins over at SS and ten scan ports without a buffer; the stock step leaves the clock gates' test pins tied low, so no chain shifts
* noise1: the stock chains and back end, as the baseline
* noise2: the stock chains and back end, as the baseline

Verdict: every bar that the README states as met is met, and every failed check is listed.
