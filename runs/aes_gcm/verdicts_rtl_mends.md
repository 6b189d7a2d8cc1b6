<!-- written by tools/verdicts.py aes_gcm on the runs of runs/rtl_mends.md, made in /work/main with an empty build folder; build paths as they were there -->
# Verdicts of the AES-GCM engine's routed runs

Results in `build`, variants and bars in `tests/cases/aes_gcm/flow/expected.tsv`. A failure marked expected is a result of its run, and one in capitals is a miss, with the items that its row does not list in bold. Slack is in ps.

| variant | role | slack | setup SS / FF / TT, flop to flop and inputs (ps) | setup at data outputs | setup at scan-out ports | hold SS / FF / TT | shift setup SS / FF | shift hold SS / FF | clocks | electrical | corners, parasitics, sdc, constrained, exceptions | placement | routing | equiv | structure | crossings | shift checker | scan area | routed scan wire | replay |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| baseline | baseline | fail (expected): output_setup/func SS FF TT | +120.9 / +371.0 / +302.5 | +0.2 / +270.2 / +175.5 | -127.0 / -19.5 / -57.8 | +33.9 / +7.4 / +17.4 | +769.7 / +892.2 | +33.9 / +7.4 | pass: TT 0 of 3,362 over, worst 23.7 ps | fail (expected): port_buffers | pass | pass | pass | pass | pass | pass | fail (expected): 0 of 10 chains, balance 1.0198 | 72.0 um2, 2.12% (flow 72.0) | 8,190.2 um | - |
| noise1 | noise | fail (expected): output_setup/func SS FF TT | +121.6 / +372.1 / +302.5 | -4.0 / +268.3 / +174.4 | -127.7 / -19.6 / -58.2 | +33.9 / +7.3 / +17.9 | +770.0 / +892.3 | +33.9 / +7.3 | pass: TT 0 of 3,362 over, worst 21.2 ps | fail (expected): port_buffers | pass | pass | pass | pass | pass | pass | fail (expected): 0 of 10 chains, balance 1.0198 | 72.0 um2, 2.12% (flow 72.0) | 8,195.6 um | - |
| noise2 | noise | fail (expected): output_setup/func SS FF TT | +119.4 / +372.5 / +303.9 | -1.3 / +269.8 / +175.4 | -127.4 / -19.5 / -58.1 | +34.5 / +6.3 / +18.1 | +772.0 / +893.2 | +34.5 / +6.3 | pass: TT 0 of 3,362 over, worst 21.4 ps | fail (expected): port_buffers | pass | pass | pass | pass | pass | pass | fail (expected): 0 of 10 chains, balance 1.0198 | 72.0 um2, 2.12% (flow 72.0) | 8,207.8 um | - |
| scan | tool | pass | +200.9 / +388.1 / +323.3 | +158.9 / +327.9 / +264.7 | +1,100.9 / +1,240.1 / +1,188.7 | +27.1 / +5.3 / +14.3 | +774.4 / +894.4 | +27.1 / +5.3 | pass: TT 0 of 3,363 over, worst 23.3 ps | pass | pass | pass | pass | pass | pass | pass | pass: 10 of 10 chains, balance 1.0012 | 21.1 um2, 0.63% (tool 15.2, flow 5.8) | 5,082.2 um | pass: equal, equal |
| scan_key_off | tool | pass | +199.5 / +388.7 / +322.5 | +176.9 / +356.0 / +291.0 | +1,109.8 / +1,241.4 / +1,191.5 | +26.9 / +5.8 / +13.8 | +774.9 / +894.5 | +26.9 / +5.8 | pass: TT 0 of 3,363 over, worst 21.2 ps | pass | pass | pass | pass | pass | pass | pass | pass: 10 of 10 chains, balance 1.0015 | 21.1 um2, 0.63% (tool 15.1, flow 5.9) | 5,074.0 um | pass: equal, equal |

## Bars

| bar | target | stock runs: baseline; noise1; noise2 | scan | scan_key_off |
|---|---|---|---|---|
| chain count | 10 | 10; 10; 10 | 10, met | 10, met |
| chains shift (shift checker, routed netlist) | every chain | 0 of 10; 0 of 10; 0 of 10 | 10 of 10, met | 10 of 10, met |
| balance (longest over mean) | at most 1.01 | 1.0198; 1.0198; 1.0198 | 1.0012, met | 1.0015, met |
| shift hold SS / FF | no violations | +33.9 / +7.4 ps; +33.9 / +7.3 ps; +34.5 / +6.3 ps | +27.1 / +5.3 ps, met | +26.9 / +5.8 ps, met |
| shift setup SS / FF | met | +769.7 / +892.2 ps; +770.0 / +892.3 ps; +772.0 / +893.2 ps | +774.4 / +894.4 ps, met | +774.9 / +894.5 ps, met |
| functional setup SS / FF / TT, flop to flop and inputs | floor +117.1 / +369.4 / +301.0 ps | +120.9 / +371.0 / +302.5 ps; +121.6 / +372.1 / +302.5 ps; +119.4 / +372.5 / +303.9 ps | +200.9 / +388.1 / +323.3 ps, met | +199.5 / +388.7 / +322.5 ps, met |
| functional setup at the data outputs SS / FF / TT (scan-out ports apart) | floor -8.3 / +266.4 / +173.3 ps | +0.2 / +270.2 / +175.5 ps; -4.0 / +268.3 / +174.4 ps; -1.3 / +269.8 / +175.4 ps | +158.9 / +327.9 / +264.7 ps, met | +176.9 / +356.0 / +291.0 ps, met |
| functional setup at the scan-out ports SS / FF / TT | met | -127.0 / -19.5 / -57.8 ps; -127.7 / -19.6 / -58.2 ps; -127.4 / -19.5 / -58.1 ps | +1,100.9 / +1,240.1 / +1,188.7 ps, met | +1,109.8 / +1,241.4 / +1,191.5 ps, met |
| slew, capacitance, fanout (electrical check) | no worse than baseline | no pin over a limit; no pin over a limit; no pin over a limit | no pin over a limit, met | no pin over a limit, met |
| added area | under 2% | 72.0 um2, 2.12% (flow 72.0); 72.0 um2, 2.12% (flow 72.0); 72.0 um2, 2.12% (flow 72.0) | 21.1 um2, 0.63% (tool 15.2, flow 5.8), met | 21.1 um2, 0.63% (tool 15.1, flow 5.9), met |
| routed scan wire | not above stock | 8,190.2 um; 8,195.6 um; 8,207.8 um | 5,082.2 um (-37.9%), met | 5,074.0 um (-38.0%), met |

## Expected failures

* baseline: the stock bus chain ends on the output FIFO's read pointer, whose path into scan_out[9] misses functional setup at every corner, and at SS the data outputs end within a few ps of zero; eight scan ports without a buffer; the stock step leaves the clock gates' test pins tied low, so no chain shifts
* noise1: the stock chains and back end, as the baseline
* noise2: the stock chains and back end, as the baseline

Verdict: every bar that the README states as met is met, and every failure is listed for its run.
