=============
Shift checker
=============

The shift checker shows in simulation that every scan chain of a gate-level netlist shifts the way its
SCANDEF says. It reads the SCANDEF, the netlist and the chain spec, writes a Verilator testbench around
the netlist, puts the design in shift mode and pushes a pseudo-random stream through every chain at
once. It then compares each scan-out stream with the stream the SCANDEF predicts, and reads the state
of every chain element to see that it holds the bit the SCANDEF puts there. It also reports the chain
count and balance bars. It takes no part in building the chains, so it shares no code with the
stitcher.

The checker is Tcl (``tools/shiftcheck/shiftcheck``) and needs ``tclsh``, ``yosys``, ``verilator``
and the ASAP7 Liberty of the ORFS platform.

How it works
============

Cell models
-----------

Models are made at run time in the work folder from the kit's Liberty (the typical corner, since only
the functions matter). Nothing from the kit is copied into the repository.

===================================  ==============================================================
cells                                model
===================================  ==============================================================
combinational (AO, OA, INVBUF,       Yosys ``read_liberty`` and ``write_verilog``
SIMPLE groups)
flip-flops (``SDFHx1``, ``SDFLx1``,  written by the checker from the Liberty ``ff`` group: the
``DFF*``)                            clocked edge, ``next_state``, clear and preset
latches (``DLLx1``, ``DHLx1``)       written from the Liberty ``latch`` group, assigned with ``<=``
clock gates (``ICG*``)               written by the checker: ``GCLK = CLK & IQ``, where ``IQ``
                                     follows ``ENA | SE`` while ``CLK`` is low
macros (``fakeram7_256x32``)         ports from the macro's Liberty, every output held at 0
fill, tap and decap cells            empty modules (they have no signal pins in the netlist)
===================================  ==============================================================

The cell flavor comes from the name suffix (``_R``, ``_L``, ``_SL``), so mixed threshold netlists work.

The latch models need care. A lockup latch opens on the same clock edge on which the next flop
captures, and in silicon that flop takes the latch's old value. A latch written as a blocking
``always @*`` lets the new value race through in Verilator, and a rising-to-falling hop through a
``DLLx1`` then loses a cycle. The checker writes latches as ``always @(negedge CLK or D) if (!CLK) IQ
<= D``, so the flop samples before the latch updates. The clock gate's enable latch is written the
same way.

Shift mode
----------

The testbench drives the top ports as follows.

=====================================  ===========================================================
port                                   value in shift
=====================================  ===========================================================
clock ports                            one clock, every port in phase, at the spec's shift period
scan enable, test mode                 1
ports of ``set_shift_case``            the given constant
scan-in of each SCANDEF chain          its pseudo-random stream
every other input                      0
=====================================  ===========================================================

The clock ports are taken from ``-clocks`` when it is given. Without it they are the ports named in the
chain spec's ``set_scan_mix -classes`` lists. A spec that uses only ``set_scan_mix -all`` names no
ports, so the checker then stops with an error and asks for ``-clocks``.

Each shift cycle of period P runs as below. All cells have zero delay.

=============  ================================================================================
time           event
=============  ================================================================================
0              every clock port rises
P/2            every clock port falls
5P/8           every scan-out is sampled, then the next scan-in bits are driven
7P/8           the state of every chain element is read (in the last ``-window`` cycles, 64 by default)
=============  ================================================================================

Sampling at 5P/8 means that a rising-edge flop and a falling-edge flop each add exactly one cycle,
so a correctly built chain of N flops delays its stream by N cycles whatever its mix of edges.

Each chain's stream comes from a 31-bit maximal LFSR (x^31 + x^28 + 1). Each chain starts from its own
seed, a hash of the run's ``-seed`` and the chain index, so the chains sit at unrelated offsets of the
same sequence. The run lasts the longest chain plus 72 cycles.

Clock paths
-----------

Before the simulation, the clock pin of every chain element is traced back through the netlist to a
clock port. A cell is passed when its Liberty function (read from the same files as the models), with
its other inputs at their shift values, makes the output follow or invert exactly one input. Buffers
and inverters pass this way, and so does a clock multiplexer that the shift case holds on one input. A
clock gate is passed from ``CLK`` to ``GCLK`` when its enable or test pin is at 1 in shift. The shift
values are the port values of the table above, carried forward through combinational cells. Register
outputs count as unknown, and so does any net more than 64 cells deep, which can only make a trace
fail. Assigns and module ports are followed, so hierarchical netlists are traced too.

An odd number of inversions on the way turns the element around. For example, an ``SDFHx1`` behind a
clock inverter captures on the falling edge of its port, and a ``DLLx1`` clocked from that inverted net
is open while the port clock is high. Every rule below uses the edge at the port, both for the stream
and for the element states.

An element whose clock pin does not reach one of the clock ports fails its chain. The message names the
place where the trace stopped, such as the output of a divider flop, a clock gate that stays closed, a
port that is not a clock port, or a net with no driver. The ``clock paths`` line of the report counts
the traced elements, how many of them are inverted and how many could not be traced.

What the SCANDEF predicts
-------------------------

An element with ``BITS 1`` must be a flip-flop and adds one cycle. An element with ``BITS 0`` must be a
latch and adds none. Whether an element inverts is worked out from its Liberty functions with ``SE``
at 1, from its ``IN`` pin to its ``OUT`` pin. ``SDFHx1`` and ``SDFLx1`` have only ``QN``, so every flop
inverts, and ``DLLx1`` and ``DHLx1`` do not.

For a chain of N flops, with ``in[k]`` the bit driven in cycle k, the scan-out sampled in cycle k must
equal ``in[k-N]``, inverted once for each inverting element. Sampling starts in cycle N.

For the element states, flop number m (counting flops from scan-in) must hold ``in[k-m]`` with the
inversions up to and including itself. A latch is read while the clock is low, and its state follows
from its phase at the port and from the node before it.

=========================  ===========================================  ===========================
latch at the port          node before it                               state at the read
=========================  ===========================================  ===========================
open while low             any                                          that node's current value
open while high            rising-edge flop                             that node's current value
open while high            falling-edge flop, or the scan-in port       that node one cycle back
=========================  ===========================================  ===========================

The open-high latch closed at the falling edge, so it holds its input as it was then. With no inverter
in the tree, ``DLLx1`` is open while low and ``DHLx1`` while high. The state of a latch that follows
another latch is not predicted, and such a chain is failed.

The checker also works out from the port edges which bit each flop takes from the node before it. A
rising-edge flop takes what its input held at the end of the previous cycle, and a falling-edge flop
what its input held while the clock was high. A flop whose bit disagrees with its place in the SCANDEF
fails the chain, and the message names the hop. For example, a falling-edge flop straight after a
rising-edge flop loses a cycle, and a rising-edge flop after an open-high latch that follows a
falling-edge flop gains one. The scan-out, which is sampled after the fall, is checked the same way.
The simulation shows such a chain failing too, but without the cause.

The state check runs over 64 consecutive cycles. Two flops of one chain that trade places always
disagree with the prediction in some cycle of that window, because the XOR of two shifts of an
m-sequence is another shift of it, and a degree-31 m-sequence has no run longer than 31.

Chain and bar verdicts
----------------------

A chain passes when its static checks pass, its scan-out matches in every sampled cycle and every
element holds its predicted state in every read. Before the simulation each chain must also pass
these static checks:

- ``START PIN`` is an input port and ``STOP PIN`` an output port, and no other chain uses them.
- The two ports are a pair of the chain spec (the same index in ``set_scan_ports``).
- Every element is an instance of the netlist and appears once. It is a flip-flop or latch whose
  ``IN`` and ``OUT`` pins exist and whose ``BITS`` agree with its kind.
- Every element's clock pin traces to a clock port.
- Every flop, and the scan-out, takes the bit that the SCANDEF gives it from the node before it.
- The chain holds at least one flop.

The report gives the chain count, each chain's length in flops, the total scan flops and the longest
chain over the mean (total over count). The chain count bar is checked when ``-chains`` is given and
the balance bar when ``-balance`` is given (1.01 for the project's blocks). A SCANDEF whose chain count
differs from the chain spec's port pairs always fails.

With ``-report FILE``, the stitcher's chain report, the checker also confirms that every flop that the
classification puts on the chains is on exactly one chain. Every flip-flop instance of the netlist must
be either an element of exactly one SCANDEF chain or named on exactly one ``off`` line of the report,
and not both. A flop on neither, on both, or on two chains fails the check, and the message names the
first five such flops. The report line ``flops`` gives the netlist's flops, the chained ones and the
off-chain ones. A report that is missing, holds no ``total scan_flops`` line, or whose count differs
from the flops on the SCANDEF fails too.

Running it
==========

::

    tools/shiftcheck/shiftcheck -scandef scan.def -netlist design.v -spec chains.tcl \
        [-clocks "clk_core clk_tx clk_rx"] [-chains 16] [-balance 1.01] \
        [-report report.txt] [-work build/shiftcheck/run]

========================  ========================================================================
option                    meaning
========================  ========================================================================
``-scandef FILE``         the SCANDEF to check
``-netlist FILE``         the gate-level Verilog; repeat for several files
``-spec FILE``            the chain spec (scan enable, test mode, shift case, shift period, ports)
``-clocks PORTS``         the clock ports of the chains (see Shift mode)
``-top MODULE``           the top module, when more than one module is never instantiated
``-chains N``             expected chain count, checked as a bar
``-balance LIMIT``        limit on longest chain over mean, checked as a bar
``-liberty FILE``         Liberty of a macro that is not in the platform folder; repeatable
``-platform DIR``         folder of the kit's Liberty (default ``$FLOW_HOME/platforms/asap7/lib/NLDM``)
``-work DIR``             models, testbench, logs and the Verilator build (default
                          ``build/shiftcheck/work``)
``-seed N``               stream seed (default 1), also passed to Verilator's random start state
``-window CYCLES``        cycles of element state checks, at least 32 (default 64)
``-jobs N``               Verilator and compile jobs (default 4)
``-optimize fast``        the default build settings; ``default`` gives Verilator's own
========================  ========================================================================

The output for the small test case with a falling-edge and a rising-edge flop swapped looks like this::

    shiftcheck: design shift_small, SCANDEF build/shiftcheck/tests/case/edge_swap.scandef
    shift mode: clocks clk_core clk_rx clk_tx (from the chain spec's mixing classes) at 10000 ps, ...
    clock paths: 43 elements traced to a shift clock, 4 of them inverted, 0 not traced
    times: inputs 0.0 s, models 1.2 s, clock trace and chain checks 0.0 s, Verilator build 4.5 s, ...

    chain        ports                         flops latches stream         state          result
    chain_0      scan_in[0] -> scan_out[0]        13       2 ok             70/960 bad     FAIL
    chain_1      scan_in[1] -> scan_out[1]        13       1 ok             ok             pass
    chain_2      scan_in[2] -> scan_out[2]        13       1 ok             ok             pass

    chain_0: u_rx.clk_rx_fall_q[2] (falling-edge flop on clk_rx) follows u_core.clk_core_rise_q[1]
    (rising-edge flop on clk_core), so the chain loses a cycle here
    chain_0: element 11 u_core.clk_core_rise_q[2] holds 1 at cycle 21, expected 0
    chain_0: element 14 u_rx.clk_rx_fall_q[2] holds 0 at cycle 21, expected 1
    ...
    chains 3, scan flops 39, longest 13, mean 13.00, longest over mean 1.0000
    chain count: not checked (no -chains)
    balance: not checked (no -balance)
    verdict: FAIL
    2 passed, 1 failed

The stream passes because the netlist itself is stitched correctly. Only the SCANDEF's order is wrong.
Long lines are wrapped here.

Element numbers count every element of the chain from 0, latches included. The last line counts
chains. When the checker stops on an error it counts every chain of the SCANDEF as failed, or one
failure when no chain could be read.

==============  ========================================================================================
exit status     meaning
==============  ========================================================================================
0               every chain passed and every bar that was asked for was met
1               a chain failed, or a bar was missed
2               an input is missing or cannot be read (including a SCANDEF that does not parse), or
                Verilator or the testbench failed
==============  ========================================================================================

The work folder keeps ``shiftcheck_bench.sv``, the models, ``verilator.log`` and ``bench.log`` for a
closer look. To rerun the simulation alone, run ``obj/shiftcheck_bench`` there with the same
``+verilator+seed`` as in the checker.

What it does not check
======================

- Timing. Every cell has zero delay and every clock port switches at the same instant, so shift hold
  and setup, clock skew and the lockup latches' timing margins are left to sign-off timing in shift
  mode.
- Capture. Only shift mode is simulated, so the functional ``D`` paths and scan enable at 0 are not
  exercised.
- Unknown values. Verilator is two-state. Registers start from random values, and a chain is
  judged only once its stream has flushed that start out.
- Clock trees that the trace cannot follow. A clock that passes a macro, a register, a cell that is
  not a buffer or inverter in shift, a clock gate other than the ``latch_posedge`` kind or a port
  connected by a part-select fails the element. So does a side input that is constant only through
  more than 64 levels of logic.
- SCANDEF features. ``FLOATING`` elements, ``START`` or ``STOP`` on an instance pin and ``BITS`` above 1
  are rejected. ``PARTITION`` is read and ignored.
- Netlist forms. The netlist must be structural Verilog without power pins (``write_verilog`` without
  ``-include_pwr_gnd``), without instance arrays, and with constant port ranges. Hierarchical
  netlists work when the SCANDEF names follow the ``DIVIDERCHAR``.
- Macros. Their outputs are held at 0, which is enough as long as no chain passes through a macro.
- Other inputs. Every input that is not a clock, the scan enable, test mode, a shift case port or a
  scan-in is held at 0. A block that needs another constant in shift must name it with
  ``set_shift_case``.

A lockup choice the checker will flag: a ``DHLx1`` between an ``SDFLx1`` and a following ``SDFHx1``
(all on uninverted clocks) opens on the very edge on which the ``SDFHx1`` captures, so the chain gains
a cycle. The hop check names the ``SDFHx1``, and the stream disagrees with the SCANDEF, which counts
the latch as zero cycles.

Tests
=====

``tests/shiftcheck/run.sh`` (or ``tclsh tests/shiftcheck/run.tcl``) generates the small case with
``tests/cases/shiftcheck/make_case.tcl`` and runs the checker on it nineteen times. The case has 39
chained flops on three clocks (``clk_core``, ``clk_tx`` and a ``clk_rx`` that passes a divider bypass
only when ``clk_bypass`` and ``test_mode`` are 1). Most are ``SDFHx1`` and ``SDFLx1`` flops on buffered
leaves, but the three at the head of chain 0 are ``SDFHx1`` flops behind a clock inverter on
``clk_tx``, so they capture on the falling edge. A lockup latch sits at every domain change between
like edges. It is clocked from the leaf net of the flop before it and follows that flop's cell, a
``DLLx1`` after an ``SDFHx1`` and a ``DHLx1`` after an ``SDFLx1``. The ``DLLx1`` after the inverted flops
is on the inverted net, so it is open while ``clk_tx`` is high. The case also has three ``ICGx1`` gates
on ``clk_core`` leaves with ``SE`` on the scan enable tree, hold buffers on some hops, a
``fakeram7_256x32``, fill and tap cells, and one scan flop left off the chains.

=====================  =====================================================  ===============
test                   input                                                  expected
=====================  =====================================================  ===============
``good``               correct SCANDEF, ``-chains 3 -balance 1.01``           pass, exit 0
``inverted_clock``     correct SCANDEF, ``-clocks`` given                     43 elements
                                                                              traced, 4
                                                                              inverted, pass,
                                                                              exit 0
``swapped``            first and last flop of chain 0's largest class         chain 0 fails
                       swapped                                                on state, exit 1
``edge_swap``          last falling-edge and last rising-edge flop of chain   chain 0 fails at
                       0 swapped                                              the hop and on
                                                                              state, exit 1
``short``              chain 1 lists one flop less than the netlist has       chain 1 fails,
                                                                              exit 1
``long``               chain 2 lists the off-chain scan flop as well          chain 2 fails,
                                                                              exit 1
``count_bar``          correct SCANDEF, ``-chains 4``                         bar not met,
                                                                              exit 1
``no_shift_case``      spec without ``set_shift_case clk_bypass 1``           chains 0 and 2
                                                                              fail, their
                                                                              ``clk_rx`` flops
                                                                              trace to the
                                                                              divider, exit 1
``missing_clock``      ``-clocks`` without ``clk_rx``                         chains 0 and 2
                                                                              fail, exit 1
``truncated``          SCANDEF cut in half                                    exit 2
``missing_netlist``    netlist path that does not exist                       exit 2
``bad_spec``           spec with an unknown command                           exit 2
``verilator_error``    netlist with a pin the cell does not have              exit 2
=====================  =====================================================  ===============

The driver ends with ``N passed, N failed`` over these tests and exits non-zero on any miss. It takes
about a minute, most of it in the small Verilator builds. The checker as it was before the clock trace
fails chain 0 of the correct SCANDEF on this case (the inputs of ``good``), at the state of the
``DLLx1`` on the inverted net.

Full size
---------

``tests/shiftcheck/run.sh -large`` runs the checker at full size, on the correct SCANDEF and on one
with a swap, in about four minutes. ``make_case.tcl -size large`` writes its synthetic block of 44,615
cells: 9,000 chained flops in 16 chains of 562 or 563, random logic between them, 12 SRAM macros, 2,500
fill and tap cells and 461 hold buffers. It has no inverted clocks. On it the checker passed the
correct SCANDEF and failed chain 0 of the swapped one. With the clock trace, each run took 107 to 108 s
of wall time with 4 jobs (inputs 2 s, models 1.4 s, clock trace and chain checks 4 to 5 s, Verilator
build 99 s, simulation 0.2 s). Memory was 1.2 GB in the runs before the trace was added and has not
been measured since.

Build settings were chosen on that block (same machine, 4 jobs):

======================================================================  ==========
settings                                                                build
======================================================================  ==========
state checks inside the initial block, Verilator defaults, ``-Os``      999 s
state checks in their own blocks, split output, C++ ``-O1``             126 s
as above with Verilator ``-O0``                                         1871 s
as above with ``-fno-reorder -fno-dfg`` and C++ ``-O0`` (the default)   96 s
======================================================================  ==========

The first row is one 460,000-line coroutine, which the C++ compiler cannot split. Most of what remains
is Verilator's own scheduling of the flat netlist, about 65 s.
