# Link controller revision B: frozen start of the netlist drop

Revision B is the parameter set `OUTPUT_LOG2=1 TX_OUTPUT_STAGE=1 RX_INPUT_STAGE=1` of the link
controller's RTL (block specification, Revisions). Its start is
`build/link_ctrl/revB-start/results/asap7/link_ctrl/base/3_place.odb`, built by
`make link-start LINK_REVISION=B` with revision A's floorplan settings, SRAM places and pin places
(the same `config.mk`, `macros.tcl` and `scan_pins.tcl`), synthesized and placed afresh by the stock
flow. Every back end of the drop starts from a copy of it. It was frozen before the tool ran on it.

## The start of the Gray count, not yet used

Revision B's start was built again on 2026-12-24 at `a1cdf1b`, the commit that made protocol errors
cross to the receive domain as a 4-bit Gray count, beside revision A's new start
(`runs/link_ctrl/start.md`). No back end of the drop has run on it yet. The rest of this record
describes the earlier start, on which the drop's runs of `runs/link_ctrl/drop.md` and
`runs/release_2_0.md` were made.

| item | value |
|---|---|
| `3_place.odb` (SHA-256) | `fc65c92c9e46267232642b57eb5d00e44853161220bd691b7b90d9d54154228f` |
| instances | 51,836 |
| scan flops | 9,132: clk_core 5,168 rising; clk_rx 3,048 rising, 184 falling; clk_tx 548 rising, 184 falling |
| chainable flops | 8,844 (288 synchronizer stages off) |
| standard-cell area, utilization of the rows | 6,953.6 um2, 65.8% |
| worst setup / hold at placement, slow | +153.7 / +29.6 ps |
| worst setup / hold at placement, fast | +681.5 / -12.5 ps |

Against revision A's new start (9,040 scan flops, 8,752 chainable) the drop still adds 368 flops in
the transmit and receive domains and removes 276 in the core domain.

## Sources

| item | value |
|---|---|
| commit | `a964721` |
| block hash (`tools/block_hash.sh link_ctrl` at `a964721`) | `26c88977fd53e6cc97262fabda79a9e2b26b0be89aa5004a630101f9e1efa036` |
| settings | `LINK_LANES=4 LINK_REVISION=B` (stage settings `lanes=4 revision=B`) |
| core clock | 1.9 ns (transmit and receive 3.8 ns), as revision A |
| tools | OpenROAD 26Q2, Yosys 0.69+post, ORFS in `$FLOW_HOME` |

The start was built in `/work/main` and copied, stamps included, into the clean worktree at
`a964721` in which the drop's back ends run. Its floorplan and placement stamps were written there
again with `STAGE_RESTAMP=1`, because a stamp hashes the absolute path of the synthesized netlist and
the placed database, and only the folder differed. The synthesis stamp matched as it was.

Revision A's start was rebuilt at the same commit from the parameterized RTL. Its `3_place.odb` is
byte for byte the frozen start of `runs/link_ctrl/start.md`, and its synthesized netlist equals the
frozen one with the source attributes stripped. One form of the receive capture (the capture
registers fed through a wire that a generate block selects) changed ABC's mapping of revision A, so
the capture registers are written once in each branch of the generate block instead.

## Size

| item | revision A | revision B |
|---|---|---|
| instances | 51,947 | 51,416 |
| cells after synthesis | 38,656 | 37,906 |
| core | 129.924 x 129.600 um | the same |
| standard-cell area (taps and ties included) | 6,937.6 um2 | 6,889.7 um2 |
| SRAM area | 4,213.4 um2 | the same |
| utilization of the rows | 65.6% | 65.2% |

| cells by type | revision A | revision B |
|---|---|---|
| logic gates | 22,371 | 21,467 |
| tie cells | 9,317 | 9,401 |
| scan flops (`SDFHx1`, `SDFLx1`) | 8,992 (8,808, 184) | 9,084 (8,716, 368) |
| taps | 4,565 | 4,565 |
| inverters | 4,514 | 4,751 |
| buffers | 1,874 | 1,842 |
| clock gates `ICGx1` | 288 | 280 |
| `DFFASRHQNx1` (reset synchronizers) | 14 | 14 |
| SRAMs | 12 | 12 |

## Scan flops by domain and edge

From `make link-start-report LINK_REVISION=B` (`tools/placed_report.tcl`).

| domain | edge | revision A | revision B | change |
|---|---|---|---|---|
| clk_core | rising | 5,432 | 5,156 | -276 (output queue: two entries of 33 bits, and a bit of each of its two pointers, a lane) |
| clk_rx | rising | 2,920 | 3,012 | +92 (input register, low halves) |
| clk_rx | falling | 92 | 184 | +92 (input register, high halves) |
| clk_tx | rising | 456 | 548 | +92 (output register, low halves) |
| clk_tx | falling | 92 | 184 | +92 (output register, high halves) |
| total | | 8,992 | 9,084 | +368, -276 |

The synchronizer stages are unchanged. Against revision A's 8,728 chained flops the drop adds 368
(4.2%, against at least 2%) in the transmit and receive domains and removes 276 (3.2%, against at
least 1%) in the core domain. The removed registers are inside the core receive side of each lane,
and the added ones sit at each lane's serial pins, 92 to a lane.

Names follow the registers, not the function. In revision A the transmit high half was synthesized
under its output's name (`u_tx.tx_neg`); in revision B that name goes to the new output register
and the high half keeps its own (`u_tx.high_half`), so the drop matches 23 flops a lane of another
register by name. Synthesis also renamed a few flops (two more `u_core_tx.send_seq` bits a lane, two
fewer anonymous flops).

Of revision A's 8,992 scan flops, 8,659 have an instance of the same name in revision B. The
placement is new: a matched flop moved a median of 12.2 um (mean 14.7 um, 90th percentile 28.3 um,
Manhattan distance), while two nearest neighbours of revision A (median 0.54 um apart) are a median
of 0.97 um apart in revision B (mean 3.6 um, 90th percentile 8.7 um). Local order survives in most
places, not everywhere.

## Timing at placement

Functional mode, placement parasitics, ideal clocks, 5% derate:

| corner | worst setup slack | total negative setup slack | worst hold slack |
|---|---|---|---|
| slow | +142.8 ps (revision A +146.6 ps) | 0 | +26.3 ps |
| fast | +713.0 ps (revision A +712.9 ps) | 0 | -12.6 ps |

## Run times

On 6 threads, beside a second start: synthesis 119 s, floorplan 105 s, placement 262 s.

![placement](drop_start_placement.png)

SRAMs in green, scan flops in red and other cells in blue.
