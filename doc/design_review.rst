=============
Design review
=============

The plan of alnasl-scan and of its first test block was read by reviewers who had no part in it, with
only the requirements and the plan in hand. They worked concrete cases through it and reported the
faults they could show. The table keeps each fault, how bad it was, what we changed, and the test or
run that covers it. A row whose cover has not run yet says so.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - In shift the clocks are in phase, and ``SDFHx1`` keeps its hold check on D whatever SE is. A
       Gray bit launched on the transmit tree 160 ps before the core tree reaches a core synchronizer
       with about 100 ps of hold missing. About 175 such endpoints per block are not scan hops, so no
       pass repairs them.
     - serious
     - The shift SDC writes each crossing bound to the receiving registers' D pins. The functional
       SDC keeps it between clocks.
     - signoff timing, mode shift, on the routed baseline and tool's run (see the README for the
       runs); the early sign-off of the reduced block in CI checks the constraints
   * - R2
     - A clock gate whose test pin is tied to test mode passes no edge in OpenSTA once test mode is
       held at 1, so its flops get no arrival and their hops go untimed.
     - serious
     - The tool's shift view holds only the traced clock-mux selects. A chained element without an
       arrival, or an untimed hop, stops the tool.
     - small case ``mixed``: the gate tied to test mode is left alone and its flops keep their
       arrivals; bad-input case ``no_clock_arrival`` stops the tool (both in CI)
   * - R3
     - On ASAP7 each ``DFFHQNx1`` copy passes an inverter, so a buffers-only rule misses every
       synchronizer, never catches the last stage, and calls an input register with an input delay a
       first stage.
     - serious
     - Asynchrony comes from the functional SDC. Buffers and inverters are transparent, and later
       stages are followed up to three.
     - planner unit tests (two- and three-stage, reset synchronizer, input register), in CI;
       signoff crossings on the routed tool's run
   * - R4
     - Yosys maps every flop to ``DFFHQx4``, which has no scan twin, so nothing would be swapped.
     - serious
     - ``DFFHQx4`` and ``DFFLQx4`` are dont-use on make's command line, and the swap script fails on
       any flop without a twin.
     - the swap script's failure on a netlist with ``DFFHQx4``; cell counts in the start record
   * - R5
     - A transmit register behind a clock inverter is a fall-edge class. Typing the lockup latch by
       class edge picks ``DHLx1`` on the flop's own inverted net, which is open right after launch:
       about 88 ps of hold missing.
     - serious
     - The latch is clocked from the launching flop's clock pin net, and its type follows that flop's
       cell.
     - planner unit test; small case ``mixed`` through the shift checker, whose clock trace
       follows the inverter (both in CI)
   * - R6
     - The flow's hold repair added about 800 buffers on 2,900 scan flops, and the metric counted the
       scan enable tree. Together about 3.5% against the 2% bar.
     - serious
     - Pass 2 runs before the flow's repair and orders hops by arrival. The metric counts only cells
       added since the start that serve the chains.
     - scan metrics on the routed tool's run; the tool's own shift view now carries the SDC's
       hold uncertainty and derate, and its prediction the timer's CRPR (full-size runs 2 to 4)
   * - R7
     - A no-edit rerun gives the same database, so the noise is zero, and a 10 um hop on the worst
       launching flop costs about 10 ps.
     - serious
     - Pass 1 protects drivers near the worst slack. The noise comes from reruns that change only the
       instance order.
     - the noise runs of ``make full`` (two reruns of the baseline's back end after a no-edit
       shuffle); the functional comparison takes the lowest of the baseline and its reruns, less
       their spread
   * - R8
     - The sizes did not fit: 9,000 ``SDFHx1`` take 3,281 um² alone, and twelve SRAMs with 10 um
       halos do not fit a 122 um core.
     - serious
     - Sizes follow the synthesized count and the macro footprints with halos.
     - the start record
   * - R9
     - With every class swept in port order, a bridge between class pieces joins the far strip of one
       class to the near strip of the next, 100 to 170 um, about 450 ps of slew at the slow corner.
     - moderate
     - Each class's sweep direction puts boundary pieces side by side, and the hop limit comes from
       the slow-corner slew.
     - longest hop in the chain report (179 um, buffered, on the full-size runs); signoff
       electrical on the routed tool's run
   * - R10
     - Largest-remainder allocation of 16 chains to 5,000, 2,010 and 1,990 flops gives 9/4/3 and 664
       flops on the longest, where 8/4/4 gives 625.
     - moderate
     - One chain per group, then each further chain to the group with the largest ceil(flops/chains).
     - planner unit test
   * - R11
     - The hold prediction ignored edges. A core latch into a transmit flop 300 ps later has about
       4.7 ns of margin, but an edge-blind sum gives -280 ps and buys delay cells.
     - minor
     - Launch and capture edges enter the prediction.
     - planner unit test
   * - R12
     - Classes of 7,000, 700, 700, 300 and 300 flops give 14 chains at a maximum length of 700 and 17
       at 699, never 16.
     - minor
     - The baseline also sets a maximum chain count per class, and the arithmetic is recorded.
     - the baseline's run record

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A reset of the core domain alone sends its FIFO read pointer to 0 while the write pointer
       stays at 5, so five stale words are read as new. It also restarts frame numbering, which the
       far receiver rejects, and replay repeats without end.
     - serious
     - A domain reset clears both sides of its FIFOs, both link ends renumber by a handshake, and the
       user ports stay not ready until that ends. The replay model includes it.
     - replay model (``make model``); bench runs ``reset_core``, ``reset_tx``, ``reset_rx`` and
       ``far_restart``, in CI
   * - S2
     - With the receive buffer and its FIFO full, a good frame 7 is acknowledged with nowhere to
       store it, and the sender frees it for good.
     - serious
     - A frame is acknowledged, and the expected number advanced, only after space for it is
       reserved. The model has a full receiver.
     - replay model; bench run ``full``, in CI
   * - S3
     - With scan enable free in the flow SDC, every SI pin is timed for setup at the functional period,
       so a fall-to-rise hop with 5 ns in shift gets 250 ps, and repair buffers paths that never run
       at that speed.
     - serious
     - The functional and flow SDC bound every scan hop's data path at the longest crossing
       period (see T2), which a hop meets with room to spare, so repair never works on it. Their
       hold stays timed, and their setup is signed off in the shift view at 10 ns.
     - the scan-hop bound of the functional SDC; early sign-off of the reduced block in CI, and
       signoff timing in modes func and shift on the routed runs

Review of the netlist drop
==========================

The plan for the netlist drop was read in the same way before its code was written. The first
reading stopped after its first fault, so the plan was read again from the start, and both
readings are in the table.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - 9,000 flops on 16 chains of 562 or 563. The drop takes 90 core flops out of chain 3's strip
       and adds 180, of which 120 transmit flops sit beside chain 12. Giving each added flop to its
       nearest chain leaves chain 3 at 476 and chain 12 at 686, so about 110 survivors must move,
       though no chain's survivors exceed the bound and the added flops alone could have been
       shared out.
     - serious
     - Added flops go to chains with room by a minimum-cost assignment whose capacities are the
       rooms, so they never force a survivor to move.
     - small drop case ``bunched``: pass 1 moves no survivor; planner unit case; the drop run's
       report (moves against the minimum)
   * - D2
     - Chain 12 holds 590 and chain 5 holds 545. Twenty moves would do, but handing the excess on
       from border to border across seven chains moves 140 survivors, seven times the minimum.
     - serious
     - Excess survivors go straight to the nearest chain of their group with room that holds their
       class. Pass 1's balance moves equal the sum of the excesses, and pass 2's moves are counted
       apart with their reasons.
     - planner unit case with the excess far from the short chain; small drop case
       ``far_excess``; the drop run's report
   * - D3
     - Transmit and receive may mix and core stays apart. The drop moves a 16-bit status register
       from the transmit clock to the core clock. Its flops match by name but may not stay on their
       chain, so they count as gone, and only survivors and added flops are placed: 16 flops end on
       no chain with no reason, and no bar sees it, because balance and shift are measured on the
       SCANDEF's flops.
     - serious
     - Such a flop is assigned like an added flop and reported as a class change. A spec whose
       groups would split a previous chain is rejected. The shift checker confirms that every flop
       that the classification puts on the chains is on exactly one chain.
     - small drop case ``class_change``; error case ``split``; the shift checker's count check,
       seen to fail on a netlist with one chained flop left off
   * - D4
     - Chain 3 holds only core rise flops, from its south port up to y = 130 um. Twenty added
       transmit fall flops at y = 100 um are nearest to it. Fall pieces come first, so the new piece
       sits between the scan-in port and the first core flop, and its exit hop runs about 100 um
       back, past the 90 um hop limit.
     - serious
     - An added flop is costed against a chain's nearest flop of its own class. A chain without its
       class costs the two bridges of a new piece and takes one only where the bridge is within the
       hop limit.
     - small drop case ``new_class``; planner unit case
   * - D5
     - 9,090 flops on 16 chains give a mean of 568.1, and the bar allows 573. A removal of 25 flops
       leaves chain 5 at 545 and the others at 569 or 570. The bar holds with no move, but a window
       of half the bar around the mean (566 to 570) needs 21 moves and breaks about 60 hops.
     - moderate
     - Only the longest chain is bounded, at floor(1.01 x flops / chains), or at the group's
       ceiling of the mean where mixing rules ask more.
     - planner unit case with one short chain and no move; small drop case ``one_short``
   * - D6
     - The drop's tree is built afresh, so about half of the kept hops between leaf clusters run
       from the earlier clock to the later one. A kept core hop whose capture clock is 100 ps later
       misses hold by about 60 ps at the fast corner. A fresh pass 2 turns it, but with a change
       cost the turn breaks kept hops and saves no wire, so a delay cell goes in instead, which the
       area budget did not allow for.
     - moderate
     - Pass 2 charges delay cells by area at the reorder's area weight, in the unit of the change
       cost, and takes a turn when it costs less than the cells it saves. The drop's area budget is
       redone from the hops that revision A's pass 2 turned.
     - planner unit case where a turn is cheaper than the cells; the drop run's area bar and the
       report's count of hops broken for hold
   * - D7
     - Found on the first trial of the drop, after the plan was fixed. Revision B of the link
       controller is placed afresh, and its flops moved a median 12 um, more than a chain's strip
       is wide. With every survivor kept on its previous chain, pass 1 estimated 17,193 um of scan
       wire against 12,320 um for a fresh pass, 40% more where the wire bar leaves about 3%, and
       the bunched added flops each took a long detour to the few chains with room.
     - serious
     - Survivors may move to another chain for wire at a move cost (``move_cost_um``, 3 um), by one
       assignment of every flop to the strips of a fresh cut. Such moves are reported with reason
       ``wire`` apart from the balance moves, which stay at the minimum, and are kept only when the
       chains come out cheaper. The drop's kept-hop targets were not changed.
     - planner unit case ``drop_interleaved``; revision B's pass-1 snapshot (12,857 um); the drop
       run's routed scan wire, not made yet

Found in the runs
=================

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - Pass 2 predicted hold from the early clock arrival at both ends, so every hop between leaf
       clusters lost the derate on its non-common clock path unseen. On the full-size link
       controller the prediction was 11 ps optimistic in the median and up to 31 ps, and 6,084
       hops then measured below the target.
     - serious
     - The capture side uses the late arrival less the CRPR credit at the deepest common clock
       net, and clk-to-output carries the block's derate.
     - planner internal tests; full-size runs 3 and 4 (error within 0.1 ps)
   * - T2
     - A stitched chain joins domains through lockup latches, and the functional SDC's setup false
       path on SI pins left those crossings unbounded, which sign-off's constrained check fails.
     - moderate
     - The functional SDC bounds every scan hop at the longest crossing period instead.
     - early sign-off of the reduced block after pass 1, in CI (``make constraints-test``)
   * - T3
     - A flop moved to a neighbouring chain by the pass 2 reorder left its old delay cell on the
       old driver's net, so the chain forked and the pass stopped.
     - serious
     - Old cells are kept only with a hop that is kept; every other old cell is removed.
     - ``moved_cells`` unit tests (written from the specification; seen to fail with the fix
       taken out); the full-size runs
   * - T4
     - The shift view gave the scan ports no delays, so the hops from scan-in ports and into
       scan-out ports were never checked. In the fourth full-size run the flow's repair put 186
       delay cells on them, and sign-off still found four scan-in hops short at the slow corner
       (worst -47 ps) and one scan-out hop short at both corners in shift mode.
     - serious
     - The shift view keeps the scan ports' delays of the written SDC and times the port hops at
       both corners; a measured round gives them delay cells.
     - ``test_ports`` and the planner's port cases (written from the specification); the sixth
       full-size run, where every port hop met hold at sign-off
   * - T5
     - Delay-cell delays were taken at 30 ps input slew and 1 fF without the derate, 4.8 ps above
       what 1,907 hops with cells measured in the fourth run, so a second round added 265 cells.
     - moderate
     - The figures are taken at a scan flop's output slew into a scan input and carry the derate.
     - the sixth full-size run: its second round found 303 hops short, against 885 in the fourth
   * - T6
     - In shift mode the clocks are in phase, and a receive FIFO's storage feeds an SRAM's write
       data directly, so 124 crossing paths into SRAM pins were timed for hold at the fast corner.
     - moderate
     - The shift SDC's crossing bound and hold exception reach the SRAMs' data pins as they
       reach flop D pins.
     - sign-off of runs 4 and 6 and of the baseline in shift mode
   * - T7
     - A measured round took the delay cells off hops that met the target when the model, with
       the cells' ``ldelay`` taken off the measured slack, said they were not needed; in the sixth
       full-size run 19 such hops then measured 8.4 to 9.9 ps, and the rounds stopped.
     - moderate
     - A measured hop that meets the target keeps its cells.
     - a planner unit case written from the specification; the planner on run 6's third-round
       snapshot removes none of the 19; no full-size run yet
   * - T8
     - The flow repaired setup only below zero, so the final slack depended on whether an endpoint
       happened to fail after the tree. The stock hops left 9 failing endpoints in the baseline,
       whose repair upsized a cell shared with a clock-gate enable path; run 10 had none, sized
       nothing, and ended 25 ps below the baseline at SS on that path.
     - serious
     - The back end's second version repairs every endpoint below a 150 ps setup margin after the
       tree and at global routing, in every branch; the start is unchanged.
     - the release run of ``make full``: at SS the tool's run ends at +201.1 ps against +197.2
       and +196.0 ps for the baseline and its second rerun
   * - T9
     - The flow's last hold repair sees global routing's parasitics, which put more delay on the
       long nets into the SRAM pins than extraction finds: run 10's worst SRAM input ended at
       +0.5 ps at FF and run 6's at -1.9 ps, against a 10 ps repair margin.
     - moderate
     - The flow repairs hold at the SRAM clock pins to a 30 ps uncertainty, which the sign-off
       constraints do not carry.
     - the release run of ``make full``: no SRAM input among the 15 worst hold paths at FF
       (the 15th at +13.8 ps)
   * - T10
     - Pass 2 had no arrival for a scan port, so its first round neither predicted nor fixed a
       hop from a scan-in port or into a scan-out port, and the reorder could not steer a flop
       with a late clock away from a chain's start. Only a measured round saw such a hop, with
       placement parasitics, and the functional constraints give the flow no hold check into
       ``clk_rx`` and ``clk_tx`` flops. On the routed reduced link controller five scan-in hops
       into those flops missed shift hold at FF by up to 7.7 ps.
     - serious
     - The shift view gives each scan port its data arrival or its hold and setup requirement
       from the port delays (``port_arrival`` and ``port_required`` lines), and pass 2 predicts,
       charges and fixes the port hops in its first round like any other hop. Measured rounds
       keep their rules for port hops.
     - planner cases ``port_predicted`` and ``port_predicted_out`` and the OpenROAD-side
       ``test_ports_late`` (a scan-in hop into a gated flop fixed in the first round, with no
       measured round after it), each seen to fail with the earlier planner; pass 2 run with
       the earlier and the new tool on the same database of the reduced block after its tree,
       where 9 and 2 port hops measured below the 10 ps target after the first round (worst
       -55.0 and +6.8 ps); the routed sign-off not yet repeated
