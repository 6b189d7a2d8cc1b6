=============================
alnasl-scan inside OpenROAD
=============================

The OpenROAD side of alnasl-scan is a set of Tcl files in ``tcl/alnasl``. It reads the database
and the timer, writes the snapshot, runs the planner, applies the plan through the edit layer and
writes the outputs. It makes no scan decision of its own. This note describes how a pass runs
inside OpenROAD, where each figure of the snapshot comes from, and what happens on an error. The
commands and formats are those of the alnasl-scan specification.

=================  ==================================================================
file               job
=================  ==================================================================
``alnasl.tcl``     ``alnasl_scan`` and ``alnasl_replay``, the order of a pass
``spec.tcl``       reads the chain spec in a safe interpreter
``liberty.tcl``    reads the Liberty facts that OpenSTA's Tcl does not give
``sdc.tcl``        clocks, unrelated clock pairs and asynchronous inputs of the SDC
``extract.tcl``    snapshot lines, and the chains as built
``views.tcl``      the functional and shift timing views
``apply.tcl``      reads and checks a plan, applies it, legalizes the new cells
``edit.tcl``       the edit layer and the change list
``scandef.tcl``    SCANDEF
``report.tcl``     the chain report
``noedit.tcl``     the read-and-write mode for noise runs
=================  ==================================================================

A pass
======

``alnasl_scan`` is called in a session that has the Liberty, the database and the functional SDC
loaded, as the flow leaves them after placement (pass 1) or in its post-tree hook (pass 2). The
pass runs these steps in order:

1. The chain spec is read and its ports are checked against the block. With ``-previous`` the
   previous SCANDEF is read here too, so a file that does not parse stops the pass before anything
   else. Every instance must be placed.
2. The Liberty facts are read from the slow-corner files (see below).
3. In pass 2 the chains as built are read from the database.
4. The timing views give their figures. In pass 2 the shift view checks the chains as built.
5. The snapshot is written and the planner is run as ``alnasl-plan SNAPSHOT PLAN``. With
   ``-previous`` the snapshot of every round holds the previous chains, their lockup latches left
   out.
6. The plan is read and every edit line is checked against the database, following the names
   that earlier lines create or remove. Nothing has been changed up to here.
7. The edits run in file order through the edit layer, and nets ``scan_net_*`` and nets of removed
   tie cells that the plan left empty are removed.
8. The new cells are legalized, and their final places are recorded with ``move_inst``.
9. The chains are read back from the database and must equal the plan's ``elem`` lines.
10. The result is timed in the shift view. In pass 2 the shift checks run again, and a hop whose
    measured fast hold slack is below ``hold_target_ps`` gives the planner a second round.
11. The change list, SCANDEF and report are written, then the database and Verilog when
    ``-odb`` and ``-verilog`` are given.

A ``remove`` line may name a cell of the tool's own (``scan_*``) or a tie cell, which has no input
pin and one output whose Liberty function is a constant. The tie cell must not be dont_touch, every
other pin on its output net (scan-out ports included) must be moved off the net by a ``connect`` or
``disconnect`` line of the plan, or belong to another removed cell, and no ``connect`` line may put a
pin back on that net. Once the edits are in, the emptied net is removed and ``remove_net`` goes into
the change list. Any other removal is refused at step 6.

Each step prints its run time. On a generated block of 45,600 cells and 11,200 scan flops on 16
chains, pass 1 took 51 s, of which extraction (Liberty, functional view and snapshot) took 27 s.
Pass 2 on the same block after a clock tree took 110 s with a second round, and the extraction of
its first round took 30 s.

Chains as built
---------------

A chain is followed from its scan-in port's net. On each net exactly one of these loads must be
found: an ``SI`` pin of a flop, the data pin of a ``scan_lockup_*`` latch, or the input of a
``scan_hold_*``, ``scan_buffer_*`` or ``scan_port_*`` cell, which is passed through. The chain ends
at the net that holds its scan-out port. A net with none of these loads, or with two, stops the
pass, because the chain is then broken or forked, and so does a net that holds another scan port
of the spec. Delay cells, buffers and port buffers are not chain elements, so they do not appear in
SCANDEF.

``alnasl_scan -trace`` runs the same walk on the database as it is loaded, after reading the spec
and the slow Liberty as a pass does, and writes only ``scan.def``. Its messages start with
``broken chain:``, and on an error no file is written.

Snapshot sources
================

=====================  ==============================================================================
lines                  source
=====================  ==============================================================================
header                 the block, its first row's site, and the session's signal wire RC
``libcell``, ``lpin``  LEF for size, class and pins; the slow Liberty for area, functions, limits
``lseq``               the ``ff``, ``latch`` and clock gate groups of the slow Liberty
``ldelay``             every buffer, as the mean of rise and fall delay at 13 ps input slew and 0.7 fF,
                       times the SDC's early (fast) or late (slow) data-path derate
``port``, ``inst``     the database; a port's place is the centre of its first pin shape
``net``                the database; an input port or an output pin is the driver
``clock``              the session's clocks and their source ports
``async_clocks``       ``set_clock_groups``, and false paths or ``-ignore_clock_latency`` bounds
                       between clocks
``async_input``        inputs without an input delay, or with a false path or bound from them
``slack``, ``drive``   the functional view, slow corner
``arrival`` to         the shift view, both corners (pass 2)
``setup``
``arrival_late``,      the shift view, fast corner (pass 2)
``clocknet``
``measured``           the shift view of the first round's result (second round of pass 2)
``chain``, ``elem``    the chains as built (pass 2)
=====================  ==============================================================================

The library lines cover every master in the block, every buffer, inverter and latch of the loaded
Liberty, and every cell that matches a master named in the options (``NAME_*``). The option
values are passed on as the spec gives them, and the planner picks the suffix.

The SDC facts are read from the session's own constraints, written out with ``write_sdc``. The
written file is run in a safe interpreter in which ``get_ports``, ``get_clocks`` and ``get_pins``
ask OpenSTA, so patterns mean what they mean to the timer. A false path that covers only hold does
not make two clocks unrelated.

Slow and fast Liberty
---------------------

The session may have loaded one corner or two. For each loaded file, a name that carries a corner
tag (``_SS_``, ``_TT_`` or ``_FF_``) is swapped for its ``_SS_`` twin in the slow view and its
``_FF_`` twin in the fast view. A file without a tag, such as a fakeram view, serves both. A missing
twin stops the pass.

Some Liberty files of the kit leave out the semicolon after an attribute, so the reader ends a
statement at a semicolon or at the end of a line.

Timing views
============

Each view and corner is timed by an OpenROAD process of its own, on a copy of the database written
to the ``views`` folder under ``-out``. The session's timer, which the flow goes on to use for its
own repair, is never given another clock or case setting. Each process reads one corner only, as
sign-off does, so no figure mixes corners. The processes of one step run side by side. Their logs,
parameter files and the shift SDC they built stay in the folder. OpenSTA's own modes and scenes
would keep everything in one process, but we did not try them in the flow's session.

Every process reads the Liberty of its corner, the database copy, sets the session's signal and
clock wire RC and estimates placement parasitics.

Functional view
---------------

The block's SDC as the session holds it, at the slow corner. For every output of a flop or latch
it gives the setup slack through the pin, the load on the pin's net and the pin's slew. The
capacitance and slew limits of the ``drive`` line come from the slow Liberty (the pin's own limit,
or the library's default slew limit). An SDC limit tighter than Liberty is not read.

Shift view
----------

Every SDC clock with a port source is put back on its ports at the spec's shift period, rising at
0 and falling at half the period, so that all clocks are in phase. After the tree the clocks are
propagated. Of the functional SDC only the clock uncertainty, the derates and the input and output
delays of the spec's scan ports are kept.

Scan enable, test mode and clock gate test pins are left free, because OpenSTA passes no edge
through a clock gate whose test pin is held at 1, and every flop behind such a gate would then lose
its clock arrival. Case analysis is set only on clock-path pins. These are found by tracing back
from every clock pin of a flop, latch or clock gate, through buffers, inverters and the clock pins
of clock gates, to a port or a sequential output. Every input of another cell met on the way is a
candidate. The process sets the full shift case on the ports (scan enable and test mode at 1, and
the spec's constants), reads which candidates become constant, takes the case off the ports and
sets it on those pins alone. A clock mux select is caught this way, and so is a gate input held by
test mode. The enable and test pins of clock gates are never candidates.

For every flop and latch the view gives:

===========  ==============================================================================
figure       how it is read
===========  ==============================================================================
arrival      the latency of the port clock's rising edge at the clock pin: the earliest (fast)
             or latest (slow) path whose start is a clock port with a rising transition
late         at the fast corner only, the latest such path at the clock pin
arrival
clk2q        the delay of the timing arcs from the clock pin to the chain output, least at the
             fast corner and largest at the slow corner, times the view's early (fast) or late
             (slow) cell derate
hold         the hold time of the check at the chain input (fast)
setup        the setup time of the check at the chain input (slow)
===========  ==============================================================================

After the tree the fast process also gives the earliest and latest arrival of the port clock's
rising edge at the driver of every clock net, for the ``clocknet`` lines. The nets are those that the
trace for the case pins meets, so they cost no second walk of the database. A net that the trace
meets but that carries no clock, such as the cone of a mux select, gets no line, and neither does a
net driven by a port. On the link controller after its tree (9,009 elements, 1,814 ``clocknet``
lines) the timing views took 30 to 31 s with these lines, as before them.

OpenSTA gives an arc's delay without the derate, while the timer derates the launch's
clock-to-output like any data-path cell, so the view multiplies it by the factor of the kept
``set_timing_derate -early`` (fast) or ``-late`` (slow) command. Only a command without objects and
without ``-clock``, ``-net_delay`` or ``-cell_check`` counts, and a later one replaces an earlier one.
On the link controller this took out a bias of 1.9 ps (5% of a 38.6 ps clock-to-output) between the
predicted and the measured hold slack of every hop.

A clock pin on a net that reaches no clock port has no ``arrival`` line, even though OpenSTA gives
such a pin an unclocked arrival. The view also gives the hold slack (fast) and setup slack (slow) at
each chain input, the hold slack at the slow corner, and the same three slacks at each scan-out port.
They go into the chain report and, for a second round, into the ``measured`` and ``measured_port``
lines of its snapshot. A slack that OpenSTA reports as infinite, such as at an input that no timed
path reaches, is written as ``-``, and an element with neither slack gets no line.

Shift checks
------------

In pass 2 every chained element must have a clock arrival at both corners, and every hop between
two elements must be timed for hold at the fast corner. The checks run on the chains as built before
planning and again on the result.

Chain ends
----------

The shift view replays the input and output delays that the written SDC gives the spec's scan ports,
so the hop from a scan-in port into the first element and the hop from the last element into the
scan-out port are timed against the block's own port budgets. On the link controller these put the
ports at a minimum delay of 0 from ``clk_core``, referenced to the register nearest the mean core
clock arrival. The hold slack of a scan-in hop is then about the reference arrival plus the port
wire delay, less the first element's clock arrival, its hold time and the uncertainty, so an element
whose clock comes late misses. Clock latencies are longer at the slow corner, and so is that
difference, so for the two port hops the view also measures hold at the slow corner and the lower
figure stands. In the fourth full-size run, before the port delays were kept, the flow's hold repair
put 186 ``HB4xp67`` on port hops, about eleven a chain, and sign-off still found four scan-in hops
short at the slow corner in shift mode (worst -47 ps) and one scan-out hop short at both corners.

The planner has no arrival for a port and plans no cells on these hops in the first round. A port
hop below ``hold_target_ps`` gives a further round, like any other hop, and that round sizes its
delay cells from the measured slack. The port buffer that pass 1 put on the hop is part of the path
that the view times, so its delay is already in the measured figure.

Legalization
============

New cells are created at the plan's place in orientation R0. Every other instance that is placed is
set to LOCKED, the new cells to PLACED, and ``detailed_placement`` is run. The old statuses are put
back afterwards, whether or not the legalizer succeeded, so fixed cells stay fixed and placed cells
stay placed. The place and orientation that the legalizer chose are recorded with ``move_inst``,
so a replay puts the cell in the same spot without running the legalizer.

Further rounds
==============

When a hop in pass 2 measures below ``hold_target_ps`` (at the fast corner, or at the lower of the
two corners for a port hop), the planner gets another
snapshot of the edited design, with the chains as now built, the new arrivals and the ``measured``
slacks of the last round's result, and its plan is applied on top of the last. The planner keeps the
order as built in such a round and corrects its prediction of every hop by the measured error, so the
delay cells are sized to the measured deficit. Rounds go on while misses remain and each round
removes some, up to four rounds in all, and only while the pass has used less than 600 s. Round N
writes ``snapshot_N.txt`` and ``plan_N.txt``, and the change list holds every round in order. Hops
still below the target are listed as ``hold_miss`` lines in the report. With ``-previous`` the
report keeps the ``moved`` and ``broken`` lines of every round in order, because each round lists
only what it changed, and takes the other change figures from the last round that gives them.

The shift view keeps the clock uncertainty and the derates of the block's own SDC, and the ``hold``
and ``setup`` lines of the snapshot include the largest uncertainty of their check, so the view
measures hold as the flow's repair and sign-off do. On the small case ``mixed`` the first round left
69 hops below the 20 ps target; the next rounds left 8, then 6, then 3, the worst at 19.1 ps.

On the generated block the first round left 112 hops below the 20 ps target, because the planner
had predicted them about 7 ps above what the shift view measured.

==============================  ========================  ========================
second round                    without measured lines    with measured lines
==============================  ========================  ========================
delay cells added               0                         112 ``BUFx2``
hops below the target after     112                       0
worst measured hold slack       14.3 ps                   20.0 ps
==============================  ========================  ========================

Outputs
=======

SCANDEF is written from the chains as read back from the database, not from the plan. Its names
are those of the database, escapes included (``rb\[0\]``).

The chain report has one line per chain, a ``hold_miss`` line per hop below the target (chain,
driver, load, slack; a port stands for the driver or load of a port hop), an ``off`` line per
off-chain flop of the plan, and ``total`` lines. A chain's ``measured_hold_ps`` is the lowest of its
hops, the port hops included::

    chain 1 length 6 classes clk_a/rise,clk_b/rise lockups 1 delay_cells 0 buffers 0 port_buffers 2
      wire_um 11.0 longest_hop_um 3.0 predicted_hold_ps - measured_hold_ps 32.8 measured_setup_ps 4908.1
    off sync0 synchronizer "first stage from async_in"
    total scan_flops 12
    total off_chain synchronizer 2
    total longest_over_mean 1.0000
    total added_cells 1 area_um2 0.2187

(The chain line is one line in the file.) ``delay_cells``, ``buffers`` and ``port_buffers`` count the
``scan_hold_*``, ``scan_buffer_*`` and ``scan_port_*`` cells on the chain as read back. Wire, the
longest hop and the predicted hold slack come from the plan's ``hop`` lines, the measured slacks
from the shift view after the edits. ``added_cells`` counts the cells that this pass added and that
are still in the design, with their Liberty area.

Replay
======

``alnasl_replay -changes FILE`` runs the change list in a safe interpreter that knows only the
``alnasl::`` edit commands, so a line with any other command stops the replay. The commands go
through the same edit layer as the pass. A replay that stops is undone, and the database is left as
it was.

Read and write for noise runs
=============================

``alnasl_scan -noedit -odb out.odb`` writes the database as it is. With ``-shuffle SEED`` the
session writes its database and a DEF, the DEF's ``COMPONENTS`` are put in a random order drawn
from Tcl's ``rand()`` after ``srand(SEED)``, and a second OpenROAD process reads the database copy
for its technology and libraries, drops its chip, reads the shuffled DEF and writes ``out.odb``. The
netlist and every place are kept, only the order of the instances in the database changes, and the
same seed gives the same order. DEF carries no dont_touch flag and reads a FIXED instance back as
FIRM, so the flags and every placement status other than PLACED are set again by name. The block's
routing layer limits (signal and clock) and its properties, which include the repair's sizing
limits, are not in a DEF either and are set again too. Without the limits global routing takes M8
and M9 as routing layers. The session's own database is not changed. The work files go to ``out.noedit`` beside the
output.

Errors
======

Every error message starts with ``alnasl-scan:``. Any error stops the pass and leaves the session's
database as it was at the call and the ``-odb`` and ``-verilog`` files unwritten, so an earlier file
of that name keeps its contents. Errors found before step 7 have changed nothing. From step 7 on,
every edit is also written to an undo log, which is run backwards on an error. A cell that a plan
removed comes back with its master, place, status and connections, although at another position
in the database's instance order. The snapshot, plan and logs written before the error stay in the
``-out`` folder to show the cause, but no change list, SCANDEF or report is written.

===============================================  ========================================================
error                                            when
===============================================  ========================================================
``chain spec: unknown command NAME``             the spec uses any other command, ``set`` and ``source``
                                                 included
``chain spec: ...``                              a spec command with a missing or bad argument
``unknown port NAME``                            a spec port is not a top port
``port count: ...``                              the port lists differ in length or from the chain count
``unplaced design: ...``                         an instance is unplaced, a port has no pin, no rows
``option NAME: no library cell matches ...``     an option names a master that the Liberty lacks
``no Liberty library is loaded``                 the session has no Liberty
``no signal wire RC is set``                     ``set_wire_rc`` was not run
``no slow twin of Liberty file ...``             a corner file is missing (also ``fast``)
``chain N from PORT is broken``, ``ends``,       pass 2: a chain as built cannot be followed
``forks``, ``loops``
``no clock arrival: ...``                        pass 2: a chained element has no arrival in the shift view
``unconstrained hop: ...``                       pass 2: a hop is not timed for hold in the shift view
``timing view failed: ...``                      a timer process stopped; its log is named
``planner ... is not an executable file``        ``-planner`` names no program
planner messages                                 the planner exited with status 2; its message follows
                                                 ``alnasl-scan:``
``bad snapshot or plan: FILE line N: ...``       an unknown keyword, a wrong field count, or an edit on a
                                                 name that does not exist; a removal of a cell that the
                                                 tool did not add and that is no tie cell, of a
                                                 dont_touch tie cell, or of a tie cell whose loads do
                                                 not all leave its net
``legalization of the new cells failed: ...``    ``detailed_placement`` stopped
``chain N as built differs from the plan ...``   the edits did not build the planned chains
``change list FILE line N: ...``                 a replay met a bad line
``internal error: ...``                          any other Tcl error; the edits are undone as well
===============================================  ========================================================

Tests
=====

``tests/openroad/run_all.sh`` places a small netlist of our own (``tests/cases/openroad/tiny.v``,
15 scan flops, two clocks, a clock mux selected by test mode, a clock gate with its test pin on test
mode, a two-stage synchronizer, one tie cell on the SI pins and one on each scan-out port) and runs
each test in a fresh OpenROAD process. The hand-written plans and specs are in
``tests/cases/openroad`` as well. ``test_port_buffers`` places a netlist of its own
(``tests/cases/openroad/tree.v``, 12 scan flops on two chains, ``scan_en`` through an input buffer
and two tree buffers to the SE pins, a clock gate whose test pin is tied low, ``scan_in[0]`` on the
SI of a flop and ``scan_out[0]`` on the output of another). The work goes to ``build/tcl_tests``,
and the whole run takes about three minutes.

=====================  ==================================================================================
test                   what it checks
=====================  ==================================================================================
``test_pass1``         pass 1 with a hand-written plan: snapshot lines, SCANDEF, report, change list,
                       legal placement; the scan-out tie cells and their nets are removed, the SI tie cell
                       that still holds the synchronizers stays
``test_replay``        the change list replayed on the start gives the pass's Verilog and placement, tie
                       removals included; a list with one connect left out gives another netlist; a list
                       with a foreign command is refused and undone; a list with every edit, a tie cell and
                       its net removed among them, is undone in full when its last line fails
``test_errors``        each spec, plan and planner error, and an error after the edits, leave the database,
                       the output path and an existing database file untouched; removals of a tie cell
                       with loads left, of a tie cell whose net gets a pin back, of a dont_touch tie cell
                       and of a logic cell are refused; after an error the removed tie cell is back on its
                       net; the shift checks on made-up figures
``test_pass2``         a clock tree on the pass 1 result, then pass 2 from a procedure as in the flow's hook:
                       a cut clock pin stops the pass; the mux selects get the shift case and the gate pins
                       stay free; the gated flops have arrivals; late arrivals and ``clocknet`` lines of
                       the plain, gated and muxed leaves are written, and the clock-to-output derate is
                       read from global commands only; a delay cell is counted but is no SCANDEF
                       element; the replay equals the pass; a strict hold target gives a second round
``test_measured``      pass 2 on the start of ``test_pass2``, with a hand-written first round that puts four
                       ``HB4xp67`` on one hop and the planner as the second round. A first run finds the
                       hop's measured and predicted slack, and a second run sets the target between them:
                       the planner without the ``measured`` lines keeps the four cells, and with them it
                       replaces them by more delay; the hop's measured slack grows; the change list of
                       both rounds replays to the pass's Verilog
``test_ports``         pass 2 on the start of ``test_pass2`` with input and output delays on the scan
                       ports: both views keep them; the first round plans no cell on a port hop; the
                       measured round gives the hops from ``scan_in[1]`` (short at the slow corner only)
                       and into ``scan_out[0]`` delay cells, which stay; a hop that eight cells cannot
                       fix is a ``hold_miss`` line and sets its chain's measured hold
``test_noedit``        plain and shuffled writes keep netlist and placement; the shuffle changes the order,
                       and two seeds give two orders
``test_planner``       pass 1 with ``build/planner/alnasl-plan`` and its replay; it fails when the planner
                       is not built
``test_port_buffers``  pass 1 and, after a clock tree, pass 2 on ``tree.v`` with the planner: the gate's
                       test pin is on the tree net whose driver is nearest to it; every scan port and
                       ``scan_en`` meet buffers only; each port buffer sits within 5 um of its port and
                       the placement is legal; port buffers are no SCANDEF elements and the report counts
                       them; the change list replays to the pass's Verilog; pass 2 reads the chains
                       through the port buffers and keeps them
=====================  ==================================================================================

Limits
======

* The scan input of a flop is found by the pin name ``SI``, and lockup latches, delay cells,
  buffers and port buffers by the tool's instance prefixes. Chains stitched by another tool are not
  read.
* The ``ldelay`` figures are taken at one slew and load, and the functional view's limits ignore SDC
  limits that are tighter than Liberty. A string of delay cells drives each other with slower edges
  than 13 ps, and the measured rounds take that out.
* Port hops get their delay cells only in a measured round, and the reference of the port delays is
  the one that the flow's SDC chose, which sign-off may choose again in its own shift mode (see Chain
  ends).
* The Liberty reader handles the constructs of the kit's files. Bus pins take the bus group's
  attributes, and a cell with a ``statetable`` but no clock gate attribute is treated as logic.
* The second round corrects each hop by the error measured on it as a whole. When it replaces the
  cells of a hop, an error that grows with the number of cells is only partly taken out. In
  ``test_measured`` four ``HB4xp67`` measured 41 ps below their ``ldelay`` sum, and the hop with its
  new cells ended 0.6 ps below the target. There is no third round.
* A timer process has no time limit of its own.
* The shuffle rebuilds the block from DEF, so anything a DEF does not carry and that is not set
  again by name (dont_touch flags, placement status, routing layer limits, block properties) is
  lost, properties of instances and nets for example. On the link controller's stitched baseline the
  shuffled database was compared with its input by instance, net, special wire, port, blockage,
  row, track, routing layer limit and block property, and only the order differed.
