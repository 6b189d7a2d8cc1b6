# AES-GCM engine: every result rebuilt by `make aes-full` in a clean clone

`make aes-full` was run in a clean clone of the project (`/var/cache/aesfull/alnasl-scan`, empty
build folder and home folder) at `6d1d38b`, from 22:44 UTC on 2026-12-22 to 00:48 on 2026-12-23,
with the detailed routes sharing three slots with the link controller's noise run 1. It built the
start, the stock baseline, its two noise reruns, the released tool's unchanged run (`scan`) and the
run with `key_valid` kept off the chains (`scan_key_off`), then judged each with both parts of
sign-off (`aes-judge-VARIANT`, configuration of `b5aa2d4`), ran the shift checker, the scan
metrics and, for the tool's runs, the replay of both change lists. The target ended with status 0.

## Agreement with the records

Every figure below equals, to the 0.1 ps or 0.1 um of the records, the figure of the same run in
`baseline.md`, `tool_release_1_0.md` and `tool_key_off.md`. The baseline and the unchanged tool
run were first built on an earlier machine; the noise reruns and the `key_valid` run were first
built in `/work/main` on this one. The stock shift checker's counts are the baseline record's
(chain 0: 41 of 72 stream checks and 10,112 of 20,800 state checks bad; 0 of 10 chains pass).

| figure | baseline | noise 1 | noise 2 | tool, unchanged | tool, `key_valid` off |
|---|---|---|---|---|---|
| functional setup SS / FF / TT, flop to flop and inputs (ps) | +211.1 / +393.4 / +332.6 | +216.1 / +394.8 / +335.5 | +202.6 / +391.0 / +330.3 | +214.7 / +396.2 / +336.3 | +221.0 / +397.8 / +338.1 |
| functional setup at outputs SS / FF / TT (ps) | -116.6 / -15.6 / -51.8 | -117.6 / -16.1 / -52.4 | -115.0 / -14.6 / -50.6 | +189.0 / +355.7 / +297.6 | +188.2 / +357.3 / +298.8 |
| functional hold SS / FF / TT (ps) | +23.6 / +3.2 / +10.7 | +25.9 / +4.2 / +12.3 | +25.9 / +4.2 / +12.4 | +26.4 / +6.1 / +13.5 | +26.2 / +4.8 / +13.2 |
| shift setup / hold, SS and FF (ps) | +760.7, +891.5 / +23.6, +3.2 | +759.7, +891.2 / +25.9, +4.2 | +761.5, +891.8 / +25.9, +4.2 | +791.0, +902.9 / +26.4, +6.1 | +789.8, +902.6 / +26.2, +4.8 |
| shift checker | 0 of 10 | stock chains | stock chains | 10 of 10, 1.0016 | 10 of 10, 1.0019 |
| routed scan wire (um) | 8,072.5 | 8,085.6 | 8,079.0 | 4,999.4 | 5,015.4 |
| cells on scan-only nets | 73.6 um2, 2.21% | 73.6 um2, 2.21% | 73.6 um2, 2.21% | 22.7 um2, 0.69% | 23.2 um2, 0.70% |
| sign-off electrical | 2 slew pins at SS, 10 ports unbuffered | same | same | passes | passes |
| sign-off placement, routing, equivalence, structure, crossings | pass | pass | pass | pass | pass |
| replay of both change lists | | | | equal (9,756 and 3,988 edits) | equal (9,753 and 4,028 edits) |

Noise run 1's FF setup reads +394.8 ps here and +394.9 ps in the baseline record's table: the
same 394.85 ps rounded two ways, not a difference (likewise noise run 2's TT, 330.35 ps).

With the configuration of `b5aa2d4` (entries for each stitching, the merged Gray bit listed, the
FIFO words' receivers named), structure and crossings pass on all five runs, the baseline and the
unchanged tool run included. Sign-off's timing group fails on every stock run (the `scan_out[9]`
output path, two slew pins, the port-buffer rule) and passes in full on both tool runs.

## Run times

Start: 89 s synthesis, 104 s floorplan, 182 s placement. The stage lines of the shared log are
assigned to runs by the end times of the stage stamps.

| stage | baseline | noise 1 | noise 2 | tool, unchanged | tool, `key_valid` off |
|---|---|---|---|---|---|
| stitch, shuffle or pass 1 | 28 s | 25 or 23 s | 25 or 23 s | 50 or 52 s | 50 or 52 s |
| tree with repair (and pass 2) | 141 s | 150 s | 142 s | 242 s | 267 s |
| global and detailed routing | 4,156 s | 2,291 s | 2,318 s | 2,090 s | 4,170 s |
| final | 198 s | 164 s | 159 s | 175 s | 212 s |

The baseline's and the `key_valid` run's routing times include about half an hour's wait for a route
slot; the unchanged tool run's route stage started only once a job of `make -j4` was free (five
back ends for four jobs), and then found a slot.
