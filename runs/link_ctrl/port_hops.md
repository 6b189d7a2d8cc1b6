# Port hops of run 10

Run 10's picture shows straight lines between chain ends and the south-edge ports, so we measured
what the port hops take of the routed scan wire and what the planner could win there. Nothing was
changed in the tool on the strength of it for the first release.

## What was run

`tools/port_hops/measure.tcl` (openroad, `read_db` only) read run 10's routed `6_final.odb` and
pass 2's SCANDEF of `build/link_ctrl/scan10`, traced every hop from an element's scan output to the
next scan input or port (through single-input cells), and decoded every net's routed length with
`dbWireDecoder`. `tools/port_hops/analyse.py` put the scan metrics' own per-net scan wire on the
traced nets (`metrics/metrics_nets.txt`) and made the estimates below. The decoded lengths agree
with the scan metrics on all 11,073 nets with a scan pin (within 0.01 um), and the chains' nets add
up to the metrics' 19,732.1 um with no scan net left over. Both scripts were seen to exit 1 on a
bad input (a wrong total, a SCANDEF naming a missing instance).

## Figures

| | Manhattan | routed scan wire | cells |
|---|---|---|---|
| 16 scan-in hops | 604.8 um | 661.9 um | 39 hold cells, 3.40 um2 |
| 16 scan-out hops | 604.0 um | 602.1 um | 6 hold cells, 2 `BUFx2` (hop limit), 0.63 um2 |
| all port hops | 1,209.0 um | 1,264.0 um, 6.41% of 19,732.1 um | 47 cells, 4.02 um2 |

Only two port hops are 100 um or longer (chain 5's scan-in, 106.1 um, and chain 0's scan-out,
102.0 um); the two other hops of that length are inside chains 0 and 4. Sixteen hops are 60 um or
longer, eight of them port hops.

The long port hops do not come from where each order ends. With every class mixed there is one
group, its classes are laid end to end, and the cut hands the pieces to chains 0 to 15 in port
order. The rx/rise strips sweep east to west over chains 0 to 5 while the ports run west to east,
and core/rise starts again in the west and trails the ports of chains 5 to 10 by 25 to 40 um. A
chain whose flops lie 40 to 80 um east or west of its port pair has to come back to it whatever
flop ends the chain.

| change (estimated on run 10's placement) | port hops, Manhattan | saving |
|---|---|---|
| best end flop of each chain (tail reversal or a move of 1 to 6 flops), own ports | 1,209.0 to 1,160.9 um | 48 um, about 0.25% of the scan wire |
| ends free at the nearest flops, no cost inside the chain (bound) | 1,209.0 to 1,105.7 um | 103 um |
| port pairs assigned among the chains (pairs kept, orders unchanged) | 1,209.0 to 733.6 um | 475 um, about 500 um routed, 2.5% |

The pair assignment was solved exactly over all orders of the 16 pairs. It leaves balance, lockup
latches and every hop inside the chains as they are. A rough Elmore estimate puts four scan-in hops
below the 10 ps hold target after it, about one `HB1xp67` each, so the area hardly changes. On run
10 it would take the scan wire from 19,732 to about 19,235 um against the stock 20,069 um.

## Decision

A change to how each chain's end is chosen is not worth making. Assigning port pairs in pass 1 (a
minimum-cost assignment of chains to pairs from the distances of each chain's first and last piece
to the pair's ports, with the exchanges between pieces then pairing chains with neighbouring
strips rather than neighbouring ports) is worth about 2.5% of the scan wire. It was not made for
release 1.0, whose run had started on the tool as it stood, and it is listed in the README's known
issues. All gains above are estimates; the planner was not rerun and nothing was routed.
