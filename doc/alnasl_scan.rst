===========
alnasl-scan
===========

alnasl-scan builds the scan chains of a placed ASAP7 block. It runs inside OpenROAD on a database whose
flip-flops are already scan flops (``SDFHx1`` and ``SDFLx1``), decides which flop goes on which chain and
in what order, places lockup latches where a chain changes clock, buffers the scan ports and opens
every clock gate in shift from the scan-enable tree. It runs a second time after clock tree
synthesis, reorders with the real clock arrivals and puts delay cells on the shift hops that are
still short of hold, before detailed routing.

Each pass writes the edited database and Verilog, a SCANDEF, a replayable change list and a chain report
that gives a reason for every flop left off a chain.

The tool has four parts.

=============  ===============================  ========================================================
part           where                            job
=============  ===============================  ========================================================
extractor      ``tcl/alnasl/extract.tcl``       writes a snapshot of the design and the chain spec
planner        ``src/planner`` (alnasl-plan)    makes every decision and writes a plan
applier        ``tcl/alnasl/apply.tcl``         applies the plan through the edit layer, legalizes,
                                                times the result and writes the outputs
edit layer     ``tcl/alnasl/edit.tcl``          the only code that changes the database; each edit is
                                                also written to the change list
=============  ===============================  ========================================================

The planner does not link OpenROAD. It reads a snapshot and writes a plan, so it can be tested from
snapshot files alone. The shift checker (``tools/shiftcheck``) and the scan metrics
(``tcl/alnasl/metrics.tcl``) judge a result and take no part in making it.

Running the tool
================

In OpenROAD, with the design's Liberty, database and functional SDC loaded::

    source tcl/alnasl/alnasl.tcl
    alnasl_scan -spec chains.tcl -pass 1 -out build/run/scan1 \
        [-planner build/planner/alnasl-plan] [-odb out.odb] [-verilog out.v]

``-pass 1`` runs after placement and ``-pass 2`` after clock tree synthesis. Pass 2 reads the chains
that pass 1 built from the database itself and needs no other input from pass 1. The folder given by
``-out`` receives:

=================  ============================================================
file               contents
=================  ============================================================
``snapshot.txt``   the snapshot that the planner read
``plan.txt``       the planner's plan
``changes.tcl``    the change list
``scan.def``       SCANDEF
``report.txt``     the chain report
=================  ============================================================

A second planner round in pass 2 writes ``snapshot_2.txt`` and ``plan_2.txt`` beside them.

``alnasl_scan -noedit [-shuffle SEED] -odb out.odb`` reads and writes the design without an edit. With
``-shuffle`` the instances are written in a random order, which is how the noise runs of the stock back
end are made.

``alnasl_scan -trace -spec chains.tcl -out DIR`` writes the SCANDEF of the chains in the database as
it stands, and ``-previous FILE`` gives either pass the chains of a previous revision (Netlist drop).

``alnasl_replay -changes changes.tcl`` applies a change list to the database that the pass started from.
The netlist that results equals the pass's output.

Chain spec
==========

The chain spec is a Tcl file of SDC-like commands, written by the block owner. The extractor sources it
in a safe interpreter that knows only these commands, so any other command is an error.

===============================================  ==============================================================
command                                          meaning
===============================================  ==============================================================
``set_scan_chain_count N``                       number of chains, which must equal the number of port pairs
``set_scan_ports -in LIST -out LIST``            scan-in and scan-out ports, chain ``i`` from ``in[i]`` to
                                                 ``out[i]``
``set_scan_enable PORT``                         scan enable, 1 in shift
``set_test_mode PORT``                           test mode, 1 in test
``set_shift_case PORT VALUE``                    one constant of the shift case analysis (repeatable); scan
                                                 enable and test mode are set to 1 implicitly
``set_shift_period PS``                          shift clock period
``set_scan_mix -classes LIST``                   one mixing group: classes that may share a chain, each
                                                 ``CLOCKPORT/rise`` or ``CLOCKPORT/fall``; repeatable
``set_scan_mix -all``                            every class may share a chain with every other
``set_scan_exclude -inst NAME -reason TEXT``     keep a flop off the chains (``excluded``)
``set_scan_dont_touch -inst NAME -reason TEXT``  treat as dont_touch (``dont_touch``)
``set_scan_synchronizer -inst NAME``             treat as a synchronizer stage (``synchronizer``)
``set_scan_option NAME VALUE``                   a planner setting from the table below
===============================================  ==============================================================

A class that no ``set_scan_mix`` names forms a group of its own. ``NAME`` may hold ``*``.

========================  =========  =====================================================================
option                    default    meaning
========================  =========  =====================================================================
``channel_min_um``        10         a channel between macros narrower than this costs a penalty
``channel_penalty_um``    30         the penalty added to a hop for entering such a channel
``route_margin``          1.2        routed length over grid length, used for the hop limit
``slack_margin_ps``       20         a driver within this of the worst functional setup slack is protected
``hold_target_ps``        20         hold slack each hop must reach in pass 2 at the fast corner, as the
                                     shift view measures it with the SDC's uncertainty and derates; a
                                     block sets it to its flow's own hold margin
``lockup_rise``           DLLx1      lockup latch after an ``SDFHx1`` launcher (open while clock low)
``lockup_fall``           DHLx1      lockup latch after an ``SDFLx1`` launcher (open while clock high)
``delay_cells``           see below  cells that pass 2 may use to fix hold, shortest first
``change_cost_um``        see below  with ``-previous``, the cost of breaking a previous hop between two
                                     survivors, in um of hop cost (planner specification, Change cost)
``move_cost_um``          3          with ``-previous``, the cost of moving a survivor to another chain for
                                     wire, in um (planner specification, Wire moves)
========================  =========  =====================================================================

Masters in the options are given without the library suffix; the extractor matches ``NAME_*``. The
default delay cells are ``BUFx2``, ``HB1xp67``, ``HB2xp67``, ``HB3xp67`` and ``HB4xp67`` (the platform's
dont-use list bars the ``HB`` cells from the flow's own repair, not from this tool).

Snapshot
========

The snapshot is a text file of lines, each a keyword followed by fields separated by spaces.
Names never contain white space, and the extractor stops with an error if one does. A field of the
form ``key="text"`` may contain spaces inside its quotes but no quote. Lengths and coordinates are
integer database units, times are ps, capacitances fF, resistances ohm and areas um². ``#`` starts a
comment line. Lines may come in any order within the header, library and design sections, and the
planner rejects any keyword it does not know.

Header::

    alnasl-snapshot 1
    design link_ctrl
    stage place                    # place or cts
    dbu 1000
    die 0 0 150000 150000
    core 1080 1080 148920 148920
    row 270 54                     # row height and site width
    wire_rc 32.3 0.173             # signal wire ohm/um and fF/um, from the flow's set_wire_rc

Library. Every master in the design appears, and every buffer, inverter, delay cell and latch of the
loaded Liberty, so the planner can choose new cells::

    libcell SDFHx1_ASAP7_75t_R 0.2916 1296 270 core
    lpin SDFHx1_ASAP7_75t_R CLK input clock cap=0.62
    lpin SDFHx1_ASAP7_75t_R SI input cap=0.55 max_slew=320
    lpin SDFHx1_ASAP7_75t_R QN output function="IQN" max_cap=46.08
    lseq SDFHx1_ASAP7_75t_R ff state=IQN clocked_on="CLK" next_state="(!D * !SE) + (!D * !SI) + (SE * !SI)"
    lseq DLLx1_ASAP7_75t_R latch state=IQ enable="!CLK" data_in="D"
    lseq ICGx1_ASAP7_75t_R clock_gate type=latch_posedge_precontrol clock=CLK enable=ENA test=SE out=GCLK
    ldelay BUFx2_ASAP7_75t_R 28 14 0.5 # slow ps, fast ps, input cap fF

``libcell`` gives the area (um²), the width and height (dbu) and the LEF class (``core``, ``block``,
``pad``, ``cover`` or ``other``). ``lpin`` gives direction (``input``, ``output``, ``inout``), an
optional ``clock`` flag, and whatever of ``function``, ``cap``, ``max_cap``, ``max_slew`` and
``max_fanout`` the Liberty has. Asynchronous pins appear in ``lseq`` as ``clear="..."`` and
``preset="..."``. Functions use Liberty syntax (``!``, ``*``, ``&``, ``+``, ``|``, ``^``, spaces,
parentheses, constants ``0`` and ``1``). Library values are from the slow corner.

Design::

    port scan_in[0] input 20500 0 scan_in[0]      # name, direction, pin centre, net
    inst u_lane[0].u_tx.crc_q[3] SDFHx1_ASAP7_75t_R 10260 8640 N placed
    inst u_ram0 fakeram7_256x32 20000 60000 R0 fixed halo=2000,2000,2000,2000
    inst u_sync.stage1 SDFHx1_ASAP7_75t_R 30000 8640 N placed dont_touch
    net clk_core clock @ clk_core u_icg_3 CLK u_lane[0].u_tx.crc_q[3] CLK

``inst`` gives the lower left corner, orientation, placement status (``placed``, ``fixed``,
``unplaced``; ``firm`` counts as ``fixed``) and flags (``dont_touch``, and ``halo=L,B,R,T`` for a macro).
``net`` gives name, signal type (``signal``, ``clock``, ``reset``, ``scan``, ``tieoff``, ``power``,
``ground``) and then pairs of instance and pin, driver first. The instance ``@`` stands for a top port,
with the port name as the pin. A net with no driver starts with ``- -``. Power and ground nets are not
written.

Constraints and spec, from the functional SDC and the chain spec::

    clock clk_core 800 clk_core        # SDC clock, period, source ports
    async_clocks clk_core clk_tx       # the SDC does not time these two together
    async_input rst_rx_n               # no input delay, or a false path or maximum delay from it
    spec chains 16
    spec scan_in scan_in[0] scan_in[1] ...
    spec scan_out scan_out[0] scan_out[1] ...
    spec scan_enable scan_en
    spec test_mode test_mode
    spec case test_mode 1
    spec shift_period 10000
    spec mix 0 clk_core/rise clk_core/fall clk_tx/rise
    spec mix_all
    spec exclude u_dbg_q "read by the debug port only"
    spec dont_touch u_x "analog trim"
    spec synchronizer u_foo.meta
    spec option hold_target_ps 20

Timing figures. After placement the functional view gives slack and drive. After the tree the shift
view adds arrivals and the sequential arcs of each chained element::

    slack u_lane[0].u_tx.crc_q[3] QN -35    # worst functional setup slack through this output pin
    drive u_lane[0].u_tx.crc_q[3] QN 4.1 46.08 38 320   # load fF, max_cap, slew ps, max_slew (slow)
    arrival u_lane[0].u_tx.crc_q[3] CLK 310 402   # shift view, rising edge at the pin, fast and slow
    clk2q u_lane[0].u_tx.crc_q[3] 41 87           # fast and slow
    hold u_lane[0].u_tx.crc_q[3] SI 6             # fast
    setup u_lane[0].u_tx.crc_q[3] SI 38           # slow

Arrival is the rising edge of the port clock at the pin, whatever the cell's edge; the planner adds half
the shift period for a falling-edge element. Clock-to-output includes the cell derate of the shift view
(early at the fast corner, late at the slow one).

After the tree the shift view also gives, at the fast corner, the late arrival at each chained
element's clock pin, and the early and late arrival at the driver of every net of the clock tree. The
clock tree nets are those met on the way back from the clock pins of flops, latches and clock gates to
the clock ports, through buffers, inverters, clock gates and clock muxes. A net driven by a port has
no ``clocknet`` line, because its spread is zero. The planner takes the capture side of a hold check
from these lines, and reads a snapshot without them by its older rule::

    arrival_late u_lane[0].u_tx.crc_q[3] CLK 331.5   # late, fast corner
    clocknet clk_core_leaf_12 281.0 310.0           # early and late at the net's driver, fast corner

The shift view keeps the input and output delays that the written SDC sets on the scan ports, and
after the tree it gives each scan port with a delay a line of its own. A scan-in port gets the arrival
of its data at the pin, the earliest at the fast corner and the latest at the slow one. A scan-out
port gets what its checks ask at the pin: the earliest arrival that hold allows at the fast corner,
and the latest that setup allows at the slow one. Each figure is a time after the port clock's edge
that the delay names (``rise``, or ``fall`` for a delay given with ``-clock_fall``), the setup
requirement after the edge of the setup check. A delay referred to a register's clock pin includes
that pin's arrival, and a requirement includes the clock uncertainty of its check, as the ``hold``
and ``setup`` lines do::

    port_arrival scan_in[0] rise 305.0 1236.0     # edge, fast and slow arrival after it
    port_required scan_out[0] rise 315.0 -309.0   # edge, hold requirement (fast), setup requirement (slow)

In this example the delays are 0 ps minimum and 760 ps maximum against a register clock pin that the
tree reaches at 305 ps (early, fast corner) and 476 ps (late, slow corner), with 10 ps of hold and 25
ps of setup uncertainty. A port without a delay has no line. The planner predicts the hops at the
ports from these lines, and a snapshot without them is read by the older rule, which leaves those
hops to a measured round.

The snapshot of a second round in pass 2 also holds the slacks that the shift view measured on the
first round's result, at the scan input of each chained element. A ``-`` stands for a slack that the
view does not give::

    measured u_lane[0].u_tx.crc_q[3] SI 12.5 4870.2   # fast hold slack, slow setup slack
    measured_port scan_out[3] 31.0 5120.4            # at a scan-out port, the same two slacks

At the first element of a chain the hold slack is that of the hop from the scan-in port, and on a
``measured_port`` line that of the hop into the port. For these two hops it is the lower of the fast
and the slow corner's hold slack.

In pass 2 the snapshot also holds the chains as built, read from the database::

    chain 0 scan_in[0] scan_out[0]
    elem 0 u_lane[0].u_tx.crc_q[3] SI QN 1
    elem 0 u_lockup_0_1 D Q 0

Plan
====

The plan is written in the same line format. The applier executes the edit lines in file order::

    alnasl-plan 1
    design link_ctrl
    pass 1
    chain 0 scan_in[0] scan_out[0]
    elem 0 u_lane[0].u_tx.crc_q[3] SI QN 1 clk_core/rise
    elem 0 scan_lockup_0_1 D Q 0 clk_core/rise
    cell scan_port_in_0 BUFx2_ASAP7_75t_R 20358 1080 port
    cell scan_lockup_0_1 DLLx1_ASAP7_75t_R 10800 8640 lockup
    net scan_net_port_in_0
    net scan_net_0_1
    connect scan_port_in_0 A scan_in[0]
    connect scan_port_in_0 Y scan_net_port_in_0
    connect u_lane[0].u_tx.crc_q[3] SI scan_net_port_in_0
    connect scan_lockup_0_1 D u_lane[0].u_tx.crc_q[3]_QN_net
    connect scan_lockup_0_1 CLK clk_core_leaf_12
    connect scan_lockup_0_1 Q scan_net_0_1
    disconnect u_icg_3 SE
    connect u_icg_3 SE se_tree_4
    remove scan_hold_7
    off u_sync.stage1 synchronizer "first stage from clk_rx"
    hop 0 u_a QN u_b SI 12.4 15    # chain, driver, load, estimated length um, predicted hold slack ps
    stat longest_chain 563

``elem`` gives chain, instance, in pin, out pin, bits (0 for a lockup latch) and class. ``cell`` gives a
new instance, its master, its intended lower left corner and its role (``lockup``, ``hold``,
``buffer``, ``port``). ``connect`` first disconnects the pin if it is connected. The instance ``@``
names a top port. Nets that exist are named as in the snapshot. New instances are named
``scan_lockup_*``, ``scan_hold_*``, ``scan_buffer_*`` and ``scan_port_*`` after their role, and new
nets ``scan_net_*``. A ``port`` cell is the buffer between a scan port and its chain, and a clock
gate's test pin is connected to a net of the scan-enable tree (here ``se_tree_4``), as the planner
specification gives them. ``remove`` names a cell that the tool added, or a tie cell whose every load
(scan-out ports included) the plan moves to a scan net, which is how the tie-low cells of the SI pins
go away once the chains are stitched. A net left with no pin is removed too.
A ``hop`` line gives ``-`` as the hold slack in pass 1, and a hop from a scan-in port or to a
scan-out port names the port as ``@`` and the port name.

Change list
===========

The change list is a Tcl file of edit commands, one primitive edit per line, in the order applied. It
is replayed with ``alnasl_replay`` on the database that the pass started from::

    alnasl::add_inst scan_lockup_0_1 DLLx1_ASAP7_75t_R 10800 8640 R0
    alnasl::add_net scan_net_0_1
    alnasl::connect scan_lockup_0_1 D {u_lane[0].u_tx.crc_q[3]_QN_net}
    alnasl::disconnect u_icg_3 SE
    alnasl::connect_port scan_out[0] scan_net_0_9
    alnasl::move_inst scan_lockup_0_1 10854 8640 R0
    alnasl::remove_inst scan_hold_7
    alnasl::swap_master u_x BUFx4_ASAP7_75t_R

``move_inst`` records where legalization put a new cell. ``alnasl::remove_net`` removes a net of the
tool's own that the plan left without a connection, or the net of a removed tie cell once no pin is
left on it.

SCANDEF
=======

The SCANDEF is DEF 5.8 with a header and only a ``SCANCHAINS`` section. Each chain is ordered from its
scan-in port to its scan-out port, and names are as the database gives them. A lockup latch is an
element of ``BITS 0``::

    VERSION 5.8 ;
    DIVIDERCHAR "/" ;
    BUSBITCHARS "[]" ;
    DESIGN link_ctrl ;
    SCANCHAINS 16 ;
    - chain_0
      + START PIN scan_in[0]
      + ORDERED
        u_lane[0].u_tx.crc_q[3] ( IN SI ) ( OUT QN )
        scan_lockup_0_1 ( IN D ) ( OUT Q ) ( BITS 0 )
      + STOP PIN scan_out[0] ;
    END SCANCHAINS
    END DESIGN

Chain report
============

The chain report is text. It has a line per chain (length in scan flops, classes in chain order, lockup
latches, delay cells, buffers, port buffers, estimated wire in um, longest hop in um, worst predicted
hold slack), then a line per off-chain flop with its reason code and detail, then totals (scan
flops, off-chain flops by reason, chains, longest chain, longest over mean, added cells and their
area).

Netlist drop
============

A netlist drop is a new revision of a block, synthesized and placed again by the stock flow on the
same floorplan. Most flops keep their names, some are new and some are gone, and the survivors sit
where the new placement put them. The owner has the previous revision's chains, often edited by hand
after the tool ran, and wants the new chains to differ from them as little as the bars allow, so that
the test program's chain map, the diagnosis files and the hand edits carry over.

The previous chains are given to both passes as a SCANDEF with ``-previous FILE``. Without it each
pass works as described above, which is the same planner with a change cost of zero.

Tracing the chains
------------------

::

    alnasl_scan -trace -spec chains.tcl -out build/revA/trace

writes ``scan.def`` in the ``-out`` folder from the database as it is loaded, hand edits included,
and changes nothing. Each chain is followed from its scan-in port through the nets to its scan-out
port: a scan flop is entered at its scan input and left at its scan output, a lockup latch
(``scan_lockup_*``) at its data pin, and buffers are passed through. This is the code with which
pass 2 reads the chains as built, but pass 2 passes only the tool's own delay cells, buffers and
port buffers (``scan_hold_*``, ``scan_buffer_*``, ``scan_port_*``), while a trace also passes any
other buffer that leads to exactly one scan input, tool latch or the chain's own scan-out port
(within eight buffers). A routed database holds the flow's hold buffers on scan hops, and an owner
may add buffers by hand, so a trace must pass them. A chain that ends, forks, loops or reaches a
port other than its own scan-out port is the error broken chain, and no SCANDEF is written.

Matching
--------

The previous SCANDEF's elements of ``BITS 0`` (lockup latches) are dropped when it is read, since the
tool plans latches, delay cells and buffers afresh. Every other element is a previous flop, and it
matches the instance of the same name in the design. A matched flop is a survivor when the new
classification puts it on the chains and its class is allowed on its previous chain. Otherwise:

============================  ===================================================================
case                          treatment and report
============================  ===================================================================
no instance of that name, or  gone, reason ``not_found``
an instance that is not a
flop
off the chains now            gone, with its off-chain reason code (``synchronizer``,
                              ``dont_touch`` and so on)
its class is not allowed on   assigned like an added flop, reported as a class change (reason
its previous chain            ``class``)
============================  ===================================================================

A flop on no previous chain that the classification puts on the chains is an added flop. A previous
hop is the hop between two previous flops next to each other on a previous chain, in shift order;
the hops from the ports are not counted. A hop between survivors is kept when the two are still next
to each other on one chain and in the same order, with nothing between them but latches, delay
cells and buffers. That chain is usually their previous one, but two survivors that a wire move took
to another chain together keep their hop too. ``tools/drop_compare.py`` counts the two kinds apart
from the SCANDEFs alone.

The chain spec must keep the previous chain count and the ports of each chain, and the previous
chains must belong to this design. The checks, with their errors in the table of errors below, are:

* the previous SCANDEF parses (previous chains unreadable);
* it holds as many chains as the spec (previous chain count);
* each previous chain runs from one of the spec's scan-in ports to the scan-out port of the same
  pair, and no pair is used twice (previous ports);
* at least half of the previous flops match an instance (previous chains do not match);
* no previous chain is split by the spec's mixing groups (previous chain split).

A chain's group is the mixing group of most of its survivors' classes, ties going to the group that
sorts first. A chain is split when more than a quarter of its matched chainable flops lie outside
that group. A drop that moves a few registers to another clock leaves them as class changes, while a
chain spec that keeps apart what a previous chain mixed splits many of its flops at once, and such a
spec is a new test-access plan, so the tool stops rather than guess.

Snapshot lines
--------------

The extractor writes the previous chains into the snapshot of both passes, flops only, in shift
order::

    previous_chain 0 scan_in[0] scan_out[0]
    previous 0 u_lane[0].u_tx.crc_q[3]

Plan lines
----------

With previous chains the plan adds the change figures, which the report prints::

    survivor u_lane[0].u_tx.crc_q[3] 0 0        # instance, previous chain, chain
    moved u_lane[1].u_rx.crc[4] 5 6 balance     # instance, from, to, reason
    added u_lane[0].u_tx.g_output_stage.pos_out[2] 3 new   # instance, chain, new or class
    gone u_lane[2].u_core_rx.output_queue[3].data[7] 2 not_found
    broken 2 u_a u_b gone                       # previous chain, driver, load, reason
    change 3 survivors_kept 531 moved_in 2 moved_out 0 added 14 gone 6 hops_survivors 522 hops_kept 497
    stat change_hops_previous 8712

``moved`` lines give ``balance`` or ``wire`` in pass 1 and ``wire`` or ``hold`` in pass 2. A ``change`` line gives a
chain's figures, as the report prints them.

A pass-2 plan, and each further round's plan, lists in its ``moved`` and ``broken`` lines only what
that round changed against the chains as built: the survivors it moved between chains and the
previous hops that the chains as built kept and that it broke. Its ``change_moves`` and
``change_broken_REASON`` stats count those lines. Every other figure (the ``change`` lines, the
survivors, added and gone flops, ``change_hops_kept``) is the state of the chains that the round
leaves, against the previous chains, and ``change_hops_kept_before`` is that of the chains as built.

=====================================  ==========================================================
stat                                   value
=====================================  ==========================================================
``change_previous_flops``              flops of the previous chains
``change_matched``                     of them, matched by name
``change_survivors``                   survivors
``change_survivors_kept``              survivors on their previous chain
``change_balance_moves``               survivors moved by the balance rule (pass 1; pass 2 applies none)
``change_balance_minimum``             the sum of the chains' excess survivors
``change_moves``                       survivors moved between chains other than by the balance rule
``change_added``                       added flops, class changes included
``change_class``                       of them, class changes
``change_gone_CODE``                   gone flops by reason, one line per reason
``change_hops_previous``               previous hops
``change_hops_survivors``              previous hops between two survivors
``change_hops_kept``                   of them, kept
``change_hops_kept_before``            pass 2: of them, kept in the chains as built
``change_hops_rejoined``               pass 2: of them, broken in the chains as built and joined again
``change_broken_REASON``               broken previous hops by reason, one line per reason
``change_cost_um``                     the change cost used
``change_move_cost_um``                pass 1: the move cost used
=====================================  ==========================================================

Every previous hop is kept or has exactly one reason, and the first that holds is given:

=============  =====================================================================================
reason         the hop is broken because
=============  =====================================================================================
``gone``       one of its flops is gone
``class``      one of its flops changed class, or the class order of the chain puts its flops in
               different pieces
``balance``    one of its flops was moved to another chain by the balance rule
``added``      an added flop or a balance move was put between its flops
``limit``      it is longer than its driver's hop limit
``slack``      its driver is protected and the hop is longer than the protection allows
``wire``       the reorder found a shorter chain that saved more than the change cost, or one of its
               flops was moved to another chain for wire
``hold``       pass 2 broke it to save delay cells or hold deficit worth more than the change cost
=============  =====================================================================================

In pass 2 the reasons are ``added`` (a flop new since pass 1 put between them), ``limit``,
``slack``, ``wire`` and ``hold``, given to previous hops that the chains as built kept and pass 2
broke. The broken hops of a whole drop are those of pass 1 with pass 2's added, each with its one
reason, and its kept hops are those that pass 2 leaves.

Report
------

With previous chains the chain report adds a line per chain and the plan's lists, then the totals::

    change 3 survivors_kept 531 moved_in 2 moved_out 0 added 14 gone 6 hops_survivors 522 hops_kept 497
    moved u_lane[1].u_rx.crc[4] 5 6 balance
    added u_lane[0].u_tx.g_output_stage.pos_out[2] 3 new
    gone u_lane[2].u_core_rx.output_queue[3].data[7] 2 not_found
    broken 2 u_a u_b gone
    total change survivors 8452 kept 8448 balance_moves 4 balance_minimum 4 added 372 class 0
    total change gone not_found 276
    total change hops_previous 8712 hops_survivors 8168 hops_kept 7390 share 0.9048
    total change broken gone 530

``share`` is the kept hops over the previous hops between survivors. In pass 2 the ``moved`` and
``broken`` lines are those of every round in turn, the ``moves`` and ``broken`` totals add up the
rounds, and the other figures are those that the last round leaves; ``hops_kept_before`` in the
``hops_previous`` line gives the kept hops of the chains as built, and ``hops_rejoined`` those that
pass 1 broke and pass 2 joined again. Such a hop is kept at the end and no longer counts its
pass-1 reason, so the broken hops of a whole drop are pass 1's less the rejoined ones plus pass 2's.

Off-chain reason codes
======================

Every flop is on a chain or has exactly one code.

========================  ==================================================================================
code                      meaning
========================  ==================================================================================
``synchronizer``          a stage of a synchronizer, found by structure or listed in the spec
``dont_touch``            dont_touch in the database or listed as such
``no_scan_cell``          not a scan flop, and the library has no scan twin (asynchronous set or reset flops)
``clock_uncontrolled``    in shift its clock does not come from a scan clock port (divider output, gate that
                          stays closed)
``shift_uncontrolled``    SE does not reach 1 under the shift case analysis
``excluded``              listed by the owner with a reason
========================  ==================================================================================

Errors
======

Bad or unsupported input stops the tool with a message that starts with ``alnasl-scan:`` and names the
cause. The database is written only after every check has passed, so an error leaves it untouched.
The planner exits with status 2 and a message on standard error that starts with ``alnasl-plan:``
and names the same error, and writes no plan. The applier passes that message on.

=================================================  ========================================================
error                                              when
=================================================  ========================================================
unknown port                                       a spec port is not a top port
port count                                         scan-in and scan-out lists differ in length, or from the
                                                   chain count
chain count above scan flops                       fewer chainable flops than chains
class without a chain                              the mixing rules leave a class with no chain
unplaced design                                    an instance is unplaced
no clock arrival                                   pass 2: a chained element has no arrival in the shift view
unconstrained hop                                  pass 2: a scan hop is not timed for hold in the shift view
unknown command                                    the spec uses a command the tool does not know
bad snapshot or plan                               an unknown keyword, a missing field, a name with a space
broken chain                                       ``-trace``: a chain ends, forks, loops or reaches another
                                                   port than its own scan-out port
previous chains unreadable                         the ``-previous`` SCANDEF does not parse (the message
                                                   names its line)
previous chain count                               the previous SCANDEF holds another number of chains
                                                   than the spec
previous ports                                     a previous chain does not run between the ports of one
                                                   spec pair, or two use the same pair
previous chains do not match                       fewer than half of the previous flops match an instance
previous chain split                               more than a quarter of a previous chain's matched
                                                   chainable flops lie outside its group
=================================================  ========================================================
