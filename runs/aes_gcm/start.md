# AES-GCM engine: frozen start

The start is the placed database `build/aes_gcm/start/results/asap7/aes_gcm/base/3_place.odb`,
built by `make aes-start` (stock ORFS on asap7: synthesis, floorplan with the scan swap, placement).
Every back end (the stock baseline, the noise reruns and the stitcher's runs) starts from a copy of
it.

## Sources

| item | value |
|---|---|
| block hash (`tools/block_hash.sh aes_gcm`) | `b7ab4bd15d1c2d2cd20c62389d11be3474eeb2c19879e03e3f24560b59322f45` (the sources and settings of `00dfec3`) |
| `3_place.odb` (SHA-256) | `c5d13ad76a14982a3c75dd7e3b198b5edd7c8883c5313cebe3cf3bc3f099fe21` |
| full size | `ROUND_STAGES=2 ROUND_COLUMNS=1 GHASH_DIGIT=8 FIFO_DEPTH_LOG2=1` |
| clocks | core 2.3 ns, bus 1.0 ns |
| core side | 70 um |
| tools | OpenROAD 26Q2, Yosys 0.69+post, ORFS in `$FLOW_HOME` |

The hash script takes the block's name only as a folder under `tests/cases/`, and this block has
the `rtl/`, `constraints/` and `flow/` it reads, so it served unchanged. The stage stamps under
`build/aes_gcm/start/stamps/` list the content hash of every input of each stage.

This start was built on 2026-12-24 at `bf02a95`, the commit that gave the finisher a pending
register so that GHASH overlaps the ring (141 more flops). No later commit changed an input of its
stages. The configuration and the clock trial below were chosen on the earlier RTL, and the earlier
start is described by this record as it stood at `1a6d49f`.

## Configuration

The full size was picked from these syntheses, each with the narrowest GHASH digit that keeps
pace with its ring (`make aes-sizes` with `AES_FULL` and `AES_BUILD` overridden):

| stages x columns, digit | cells | standard-cell area | flops | worst core arrival, synthesis |
|---|---|---|---|---|
| 2 x 1, 8 bits | 21,613 | 2,890.1 um2 | 3,221 | 2,188.5 ps |
| 2 x 2, 16 bits | 28,748 | 3,655.7 um2 | 3,165 | 2,094.9 ps |
| 3 x 1, 16 bits | 30,189 | 3,973.7 um2 | 3,988 | 2,218.7 ps |

Two stages of one column are nearest the 25,000 cells of the plan, 13.5% under. Two stages of
two columns are 15.0% over, and three stages of one column 20.8% over. The bench's nine runs and a
sweep of 180 more pass on the chosen configuration (see the block's specification, Verification).

## Clock trial

`make aes-trial` built the same stages on the 73 um core of the first size estimate with the core
clock relaxed to 2.8 ns. At placement, slow corner, ideal clocks, placement parasitics and 5%
derate, the worst core path runs from `u_core.u_cipher.step[1]` to `u_core.u_cipher.slot[0][441]`:

```
  0.0    0.0 ^ u_core.u_cipher.step[1]$_SDFFE_PP0N_/CLK (SDFHx1_ASAP7_75t_R)
...
 71.0 2229.1 ^ _32367_/Y (OA211x2_ASAP7_75t_R)
  0.1 2229.3 ^ u_core.u_cipher.slot[0][441]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
       2229.3   data arrival time
 -25.0 2775.0   clock uncertainty
 -42.3 2732.7   library setup time
        503.4   slack (MET)
```

| item | ps |
|---|---|
| data arrival | 2229.3 |
| library setup | 42.3 |
| clock uncertainty (setup) | 25.0 |
| limit | 2296.6 |
| core period | 2300 |

The worst bus path was the output `out_data[23]` from `u_output_fifo.read_binary[0]`, 483.2 ps
against 575 ps required, 91.8 ps of slack at 1.0 ns, so the bus period stayed. The trial held
3,194.8 um2 of cells on 5,294.7 um2 of rows (60.3%), 1.105 times the synthesized area, against the
1.20 that the size estimate had taken from the link controller. The core went from 73 to 70 um,
so `make aes-trial` now places on 70 um. `make aes-trial AES_FULL='2 1 8 1 73'` repeats the trial
as it was run.

## Size

| item | value |
|---|---|
| instances | 24,550 |
| cells after synthesis | 21,518 |
| core | 69.930 x 69.660 um (4,871.3 um2), die 74 x 74 um |
| standard-cell area | 3,237.2 um2 (taps and ties included) |
| row area | 4,871.3 um2 |
| utilization of the rows | 66.5% |

| cells by type | count |
|---|---|
| logic gates | 14,837 |
| tie cells (`TIELOx1` 3,377, `TIEHIx1` 12) | 3,389 |
| scan flops (`SDFHx1`) | 3,354 |
| inverters | 1,292 |
| buffers | 881 |
| taps | 776 |
| clock gates `ICGx1` | 13 |
| asynchronous-clear flops `DFFASRHQNx1` (reset synchronizers, no scan twin) | 8 |

No plain flop is left: the swap step checks it (`scan_swap: 3354 flops replaced by scan flops`).
Each SI is tied low through its own tie cell, so 3,354 of the tie cells go away once the chains are
stitched.

## Scan flops by domain and edge

Domain and edge come from the clock net of each flop's CLK pin, traced back through buffers,
inverters and clock gates to a port (`tools/placed_report.tcl`).

| domain | edge | scan flops | kept off the chains |
|---|---|---|---|
| clk_core | rising | 3,068 | 9 (8 pointer synchronizer stages, `key_valid`) |
| clk_bus | rising | 286 | 10 (8 pointer and 2 `core_up` synchronizer stages) |
| total | | 3,354 | 19 |

That leaves 3,335 flops to stitch, 333 or 334 on each of the 10 chains. None of the 19 carries
`dont_touch` in the database, so the chain spec has to name them.

## Timing at placement

Functional mode, placement parasitics, ideal clocks, 5% derate:

| corner | worst setup slack | total negative setup slack | worst hold slack |
|---|---|---|---|
| slow | +133.8 ps | 0 | +20.0 ps |
| fast | +333.6 ps | 0 | +4.3 ps |

Hold is left to the repair after the clock tree.

## Early sign-off

`signoff run signoff/aes_gcm.toml -D variant=start --early .../3_place.odb` reads both modes'
constraints on the start and checks the tap rule. Its first run, on the trial's database, failed
one item: the bound on the scan hops (`set_max_delay` to the SI pins) matched no path, because
every SI was still tied low. The SDC now puts the bound only on SI pins that are not driven by a
tie cell. On the trial's database, with one SI joined in memory to a flop's QN and one to
`scan_in[0]`, the list held exactly those two pins, and before that edit it was empty.

| run | exceptions | sdc | constrained | placement | verdict |
|---|---|---|---|---|---|
| trial, SI bound on every SI | 2 of 3 (`set_max_delay at aes_gcm.sdc:76` matches no path) | 23 of 23 | 19 of 19 | 2 of 2 | FAIL |
| trial, bound on untied SI only | 3 of 3 | 23 of 23 | 19 of 19 | 2 of 2 | PARTIAL |
| start of the earlier RTL | 3 of 3 | 23 of 23 | 19 of 19 | 2 of 2 | PARTIAL |
| this start | 3 of 3 | 23 of 23 | 19 of 19 | 2 of 2 | PARTIAL |

The start's run notes that `rst_bus_n`, `rst_core_n` and `scan_en` are timed by their
`set_max_delay` alone, with no port budget, as on the link controller. Whether the scan-hop bound
matches paths can only be judged after stitching.

## Run times

On 4 threads, beside the link controller's starts and tree stages: synthesis 138 s, floorplan 184 s,
placement 224 s.

![placement](start_placement.png)

The picture shows scan flops in red and other cells in blue.
