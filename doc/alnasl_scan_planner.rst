=====================
alnasl-scan planner
=====================

The planner ``alnasl-plan`` makes every decision of alnasl-scan. It reads one snapshot, classifies the
flops, decides which flop goes on which chain and in what order, plans the lockup latches, the clock
gate fixes, the buffers, the port buffers and the delay cells, and writes one plan. It links no
OpenROAD code, so it is tested from snapshot files alone. This document gives the rules that the planner follows. The formats
of the snapshot and the plan are those of the alnasl-scan specification and are not repeated here.

Running it
==========

::

    alnasl-plan SNAPSHOT PLAN

=======  ===================================================================================
status   meaning
=======  ===================================================================================
0        the plan was written
2        bad or unsupported input; one line starting ``alnasl-plan:`` is written on standard
         error and no plan file is written
=======  ===================================================================================

The plan is first written to ``PLAN.tmp`` and renamed when complete. A failed run removes both that
file and any plan left at ``PLAN`` by an earlier run, so it never leaves a plan behind. The same
snapshot always gives the same plan byte for byte, whatever the order of its lines, because the only
random numbers are those of the reorder's kicks, drawn from a generator with a fixed seed, and every
sort breaks its ties by name or position (the nearest flops of a flop by distance, then name). On a synthetic snapshot of about 45,000 instances,
9,000 scan flops, 12 macros and 16 chains, pass 1 takes about 5 s and pass 2 about 6 s, in about
150 MB of memory.

The pass follows the snapshot's ``stage`` line: ``place`` is pass 1 and ``cts`` is pass 2. Pass 2
needs the ``chain`` and ``elem`` lines of the chains as built, and pass 1 rejects them and any
``measured`` line.

Reading the snapshot
====================

Every line is checked. A line whose keyword is unknown, that lacks a field, has a field too many, has
a number that does not parse, or names an instance, master, pin or net that the snapshot does not
define stops the planner. Fields may be separated by runs of spaces, and a field that begins with
``#`` starts a comment to the end of the line, so the annotated examples of the specification are
read as they stand. The keys of ``lpin`` are ``function``, ``cap``, ``max_cap``, ``max_slew`` and
``max_fanout``, and the keys of ``lseq`` are ``state``, ``clocked_on``, ``next_state``, ``enable``,
``data_in``, ``clear``, ``preset``, ``type``, ``clock``, ``test`` and ``out``. Any other key is an
error. A ``-`` in the ``max_cap`` or ``max_slew`` field of a ``drive`` line stands for a limit that
Liberty does not give, and the Liberty pin or the default below is used instead. A ``-`` in a slack
field of a ``measured`` line stands for a slack that was not measured, and a second ``measured`` line
for the same pin is an error. So is a second port line for one port, a ``port_arrival`` line for a
port that is not an input, a ``port_required`` line for one that is not an output, and an edge other
than ``rise`` or ``fall``. A name may appear once as an instance, once as a net and once as a port.

The message names the error of the specification's error table, then the cause::

    alnasl-plan: bad snapshot or plan: line 212: unknown keyword 'instance'
    alnasl-plan: unknown port: scan_in lists scan_in[16], which is not an input port
    alnasl-plan: port count: 16 chains, 16 scan-in ports, 15 scan-out ports
    alnasl-plan: chain count above scan flops: 16 chains, 9 chainable flops
    alnasl-plan: class without a chain: 17 mixing groups hold flops, 16 chains
    alnasl-plan: unplaced design: instance u_core.q[3] is unplaced
    alnasl-plan: no clock arrival: chain 2 element u_tx.q[0] has no arrival line
    alnasl-plan: unconstrained hop: chain 2 hop into u_tx.q[1] SI has no hold line

The planner stops at the first check that fails, in the order of the examples. In pass 2 the
elements are checked in chain order, each for its arrival before its hold figure.
The spec lines ``chains``, ``scan_in``, ``scan_out`` and ``scan_enable`` and the header lines
``alnasl-snapshot 1``, ``design``, ``stage``, ``dbu``, ``die``, ``core`` and ``wire_rc`` are required.
Pass 2 also needs ``shift_period``. A ``spec mix`` class is written ``PORT/rise`` or ``PORT/fall``,
and a ``PORT`` that is not a top port is an unknown port.

Shift case analysis
===================

The planner works out the constant value of every net in shift by its own propagation over the
Liberty functions. The constants come from the ``spec case`` lines, from scan enable and test mode
(both 1 in shift), and from cells whose output function is ``0`` or ``1`` (tie cells). A net driven by
a combinational output takes the value of that output's function with three-valued logic (0, 1 and
unknown) over the values of its input nets. Outputs of flops, latches and clock gates are unknown,
and so are undriven nets and input ports without a case value. A loop of combinational cells is
unknown.

Classification
==============

Clock tracing
-------------

The clock pin of a flop is the pin named in its ``clocked_on`` function. From that pin the planner
follows the net back to its driver, over and over, until it reaches a top port:

* A combinational driver is passed when, with its constant inputs set, its output follows exactly one
  input (as that input or its inverse). An inverse adds one to the inversion count. This covers
  buffers, inverters and muxes whose select is constant. An output that is constant, or that depends
  on more than one unknown input, stops the clock.
* A clock gate (``lseq ... clock_gate``) is passed from its ``out`` pin to its ``clock`` pin. It passes
  the clock in shift if its ``test`` or ``enable`` pin is 1 under the case analysis, or if the planner
  may drive its ``test`` pin from scan enable, which is the case unless the gate is dont_touch.
* A flop, a latch or an undriven net stops the clock.

The port reached must be the source of a ``clock`` line of the snapshot, otherwise the clock is
stopped. The port is the flop's domain. Its edge is ``rise`` when the number of inversions on the
path plus one for a negated ``clocked_on`` (``"!CLK"``) is even, and ``fall`` otherwise. The class of
the flop is ``DOMAIN/EDGE``, for example ``clk_tx/fall``. A latch is traced the same way, and its
opening edge is the port edge at which its ``enable`` function becomes true.

Scan flops
----------

A flop is a scan flop when its ``next_state`` function holds a scan select. The planner tries each
input pin of the function as the select. With that pin at 1 the function must reduce to exactly one
other pin or its inverse, which is SI. With it at 0 the function must reduce to a third pin or its
inverse, which is D. The select is SE. For ``SDFHx1`` (``"(!D * !SE) + (!D * !SI) + (SE * !SI)"``) this
gives SE, SI and D, and the next state is ``!SI`` in shift. The scan output is the output pin whose
function is the ``state`` variable or its inverse (QN for ``SDFHx1``). A flop with a ``clear`` or
``preset`` function, or without a scan select, is ``no_scan_cell``.

Off-chain reasons
-----------------

Each flop is checked against these rules in this order, and the first that holds gives its reason
code. A flop that meets none is chainable.

=====  ======================  ========================================================================
order  code                    rule
=====  ======================  ========================================================================
1      ``excluded``            named by ``spec exclude``; the detail is the owner's reason
2      ``synchronizer``        named by ``spec synchronizer``, or found by structure as below
3      ``dont_touch``          flagged ``dont_touch`` on its ``inst`` line or named by
                               ``spec dont_touch``
4      ``no_scan_cell``        a ``clear`` or ``preset`` function, or no scan select
5      ``clock_uncontrolled``  the clock trace stops, or reaches a port that is no clock source
6      ``shift_uncontrolled``  its SE net is not 1 under the shift case analysis
=====  ======================  ========================================================================

Names in ``spec`` lines may hold ``*``, which matches any run of characters.

Synchronizers
-------------

Asynchrony is read from the constraint lines of the snapshot. Two clocks named on an
``async_clocks`` line are asynchronous, in either order. The clocks of a flop are the ``clock`` lines
whose source ports include its domain. A port named on an ``async_input`` line is asynchronous to
every flop.

The D pin of a flop is traced back through buffers and inverters (cells with one input whose output is
that input or its inverse). The flop is a first stage when that trace ends at an asynchronous input
port, or at the output of a flop any of whose clocks is asynchronous to one of its own. A flop with a
``clear`` or ``preset`` pin traced the same way to an asynchronous input port, and whose D traces to a
constant, is a first stage too (a reset synchronizer). A flop of the same domain whose D traces the
same way to the output of a first stage is its second stage, provided that every net on the way has
no other load than the next cell, not counting SI pins. A third stage follows a second stage by the
same rule. A fourth is an ordinary flop.

An input register fed from a port that has an input delay is not a synchronizer, because such a port
is not on an ``async_input`` line. The detail of a found stage names the source, for example
``first stage from clk_rx`` or ``stage 2 after u_sync.meta``.

Chain allocation
================

Mixing groups
-------------

Each ``spec mix`` line forms a group of classes. Groups that share a class are merged, and a class
that no ``spec mix`` names is a group of its own. ``spec mix_all`` puts every class in one group. A
group without chainable flops is dropped. More groups than chains is the error class without a chain.

Chain counts
------------

Each group gets one chain. Every further chain goes to the group whose ceil(flops / chains) is
largest, with ties going to the group with more flops and then to the group whose first class name
sorts first. The longest chain is therefore as short as the mixing rules allow. Within a group of F
flops on C chains, the first F mod C chains of the cut (below) take ceil(F / C) flops and the others
floor(F / C).

For example, 5,000 core, 2,010 transmit and 1,990 receive flops on 16 chains with the domains kept
apart start at 1, 1 and 1 chains. The thirteen further chains go, in order, to core, core, transmit,
receive, core, core, transmit, core, receive, core, core, transmit and receive. The counts end at 8, 4
and 4 and the chains hold at most 625, 503 and 498 flops. With every class in one group, 9,000 flops
on 16 chains give eight chains of 563 and eight of 562.

Port order and group placement
------------------------------

The scan ports of all chains are taken to sit on one die edge, the edge nearest to most of them. The
axis along that edge is the port axis. Chains are put in port order by the mean position of their
scan-in and scan-out ports along the axis, ties by chain number. Groups are put in order of the mean
position of their flops along the axis and take consecutive runs of chains in port order.

Class order and cut
-------------------

Within a group the classes are laid end to end: every ``fall`` class before every ``rise`` class, and
classes of one edge in order of the mean position of their flops along the port axis. The sequence is
then cut into the group's chain lengths. A chain therefore holds one or more class pieces, always with
its fall pieces ahead of its rise pieces. A rise flop followed by a fall flop of the same shift clock
would move data two stages in one cycle, and the cut never builds that order. The chains of the cut
get their port pairs from the group's run only after the geometry below is known (Port pairs).

Geometry
--------

The flops of a class are split among the chains that hold its pieces by strips perpendicular to the
port edge. They are sorted along the port axis (ties by the other coordinate, then by name) and handed
out in piece order, each piece taking its count from one end. The sweep direction decides which end
goes first. The first class of a group sweeps up the port axis, so the first chain of the cut takes
the lowest strip. Every later class sweeps in the direction that puts the centre of its first piece
nearer to the centre of the piece before it on the same chain, so that the two pieces at a class
boundary lie in neighbouring strips rather than on opposite sides of the die. A class whose first
piece starts a fresh chain sweeps up the axis, and so do ties.

After ordering, flops are exchanged between the pieces of one class on chains that are neighbours in
the cut. An exchange swaps two flops and puts each at its cheapest place in the other piece, so
the counts never change. A flop is tried only when the nearest flop of the other piece is nearer to it
than the nearest flop of its own piece. It tries the five flops of the other piece nearest to it, and
the places tried are those beside the eight flops nearest to the incoming flop. An exchange is kept
when it shortens the two chains together by more than 0.1 um, and the two chains are then improved
again as below. Exchanges stop after three rounds or when a round keeps nothing.

Port pairs
----------

A class that sweeps back after a class boundary runs against the port axis, so the cut's chains do not
lie in port order, and a chain given the pair of the same rank can sit far to one side of it. Before
ordering, the group's run of port pairs is therefore dealt out to the chains of its cut by a
minimum-cost assignment. The cost of a pair for a chain is the hop cost from the pair's scan-in port
to the nearest flop of the chain's first piece plus the hop cost from the nearest flop of its last
piece to the scan-out port, a hop past the flop's limit included at 1,000 um more. These are the
flops that the ordering starts from. Costs are compared to 0.001 um, and of the assignments of least
cost the one nearest to port order (the least sum of the differences between a chain's place in the
cut and its pair's rank) is taken, so a group whose strips already lie over their pairs keeps port
order. A pair never leaves its group's run, and the pieces and counts of every chain stay as the cut
made them. With previous chains every chain keeps its own pair (Netlist drop).

This cost can miss the ends that the ordering then chooses. When any pair moves, the pass is
therefore made twice, with the pairs by cost and with every pair in port order, each through the
ordering and the exchanges, and the pairs by cost are kept only when the hop costs of all chains come
out more than 0.01 um lower with them. A fresh pass 1 thus never plans more hop cost than port order
would, for about twice its ordering time (pass 1 of the full-size link controller went from 2 s to
4 s).

For example, take four port pairs on the south edge at x = 20, 50, 80 and 110 um, 20 receive fall
flops at the east end (x = 114 to 127 um, y = 60 to 62 um) and 100 receive rise flops in 20
columns from x = 10 to 124 um (y = 20 to 42 um), all in one group. The first chain of the cut takes
the 20 fall flops and 10 rise flops, and the rise class then sweeps west from the fall piece, so the
cut's chains lie from east to west:

=============  ==================  ==============  =========  ==============  =========
chain of cut   flops along x (um)  pair by rank    port hops  pair by cost    port hops
=============  ==================  ==============  =========  ==============  =========
0              114 to 127          0 (20 um)       272.5 um   3 (110 um)      92.5 um
1              82 to 112           1 (50 um)       110.6 um   2 (80 um)       50.6 um
2              46 to 76            2 (80 um)       54.0 um    1 (50 um)       47.2 um
3              10 to 40            3 (110 um)      185.8 um   0 (20 um)       50.6 um
=============  ==================  ==============  =========  ==============  =========

The port hops fall from 622.9 um to 240.9 um and the scan wire from 1,213.0 um to 831.0 um. By rank
the scan-in hop of the first chain of the cut runs 154.7 um, past the hop limit, and the plan takes
five hop-limit buffers where by cost it takes one. On the full-size pass-1 snapshots the planner's
``wire_um`` is:

===============================================  ==============  ==============  ====================
snapshot                                         pairs by rank   pairs by cost   port hops
===============================================  ==============  ==============  ====================
link controller, revision A                      11,837.8 um     11,301.2 um     1,166.0 to 623.8 um
link controller, revision B, no previous chains  12,320.4 um     11,509.5 um     1,179.0 to 504.5 um
AES-GCM engine                                   3,933.3 um      3,933.3 um      104.2 um, unchanged
===============================================  ==============  ==============  ====================

On the link controller the receive rise class swept east to west over the pairs of chains 0 to 5,
and the assignment moves twelve of the sixteen chains to another pair. The AES-GCM engine's strips
already lie over their pairs, and its plan is unchanged.

Pass 2 still tries its swaps between chains that are neighbours in port order, which after the
assignment are neighbours on the die but not always in the cut. On the link controller's pass-2
snapshot with its ports and port buffers moved to the pairs above, swaps between neighbours in the
cut gave 65 um less wire and 32 more delay cells (2.0 um2), about the same cost at the reorder's
area weight, so the rule of pass 2 was left as it was.

Hop cost
========

The cost of a hop is its estimated route length in um. A coarse grid covers the core. Its pitch is the
larger of 1 um and the longer core side divided by 128. Block instances, grown by their halos, are
obstacles. A free grid cell is a channel cell when the free run through it, across or along, between
two obstacles is narrower than ``channel_min_um``. When the bounding box of a hop holds no obstacle
or channel cell, or when either L-shaped route between its ends crosses none, the route length is
the Manhattan distance. Otherwise it is the larger of the Manhattan distance and the shortest grid
path that avoids obstacles, in which each step from a free cell into a channel cell adds
``channel_penalty_um`` rounded to whole grid steps. A hop with no grid path at all costs its
Manhattan distance plus 500 um. Instance centres stand for pins, and a port's location is its pin
centre.

Hop limit
---------

A driver may take a hop only while its output stays within the capacitance and slew limits at the
slow corner. A hop of grid length L is routed as ``route_margin`` times L. It adds the wire
capacitance of that routed length and the input capacitance of the loading pin to the load on the
driver's ``drive`` line. The capacitance, with the hop added, must not exceed ``max_cap``.

The slew at the driver is taken to rise in proportion to the load plus 1.3 fF, a fit to the x1
outputs of the ASAP7 library, scaled so that it passes through the ``drive`` line's load and slew. The
wire adds a slew of ln 9 times its Elmore delay with the loading pin at its end. The two add as the
root of the sum of their squares, and the result must not exceed ``max_slew``. Where a driver has no
``drive`` line its load is the sum of its loads' pin capacitances plus the wire of its net's bounding
box, its slew slope is 13.8 ps per fF and its limits come from the Liberty pins, with 320 ps where
Liberty gives no slew limit.

For an ``SDFHx1`` with 4 fF of functional load, 73 ps of slew, an SI pin of 0.54 fF and a
``wire_rc`` of 32.3 ohm and 0.173 fF per um, the slew limit binds first, at about 82 um of grid
length, long before the 46 fF capacitance limit (about 200 um).

During ordering a hop longer than the limit of either of its ends costs 1,000 um more, so the order
avoids it. A hop that still exceeds its driver's limit gets a buffer next to the driver, and further
buffers evenly spaced along the hop while the rest of the hop is longer than the limit of an
unloaded x1 driver. The buffer master is the first delay cell. The hop into a scan-out port is
judged up to the centre of its port buffer (the one as built, or the place that a new one would
take), with the input capacitance of the first delay cell as the loading pin. In pass 2 the same
limit holds, with the load of the hop that the driver has now taken off first.

Ordering
========

Each chain is a path from its scan-in port through its pieces in order to its scan-out port. The
planner builds it twice. The first start takes the nearest flop, piece by piece, from the scan-in
port on. The second is a serpentine: each piece is cut into bands along the port edge, an even number
of them about 1.7 mean flop spacings wide, and the bands are walked away from the edge and back in
turn, starting from the end nearer the flop before the piece, so that the piece returns to the port
side. Each start is improved by 2-opt (reversing a run of flops) and Or-opt (moving a run of one to
three flops, as it is or reversed, to another place), and the shorter result is kept. Every move stays
inside one piece so that the class order holds. A flop's candidates are the ten flops of its piece
nearest to it and the two ends of the piece. Moves are kept when they save more than 0.01 um, and
passes repeat until none is kept, at most 30 times. The last flop of a piece and the first flop of the
next, the bridge, are chosen by the same moves, because both moves may change the ends of a piece.

Functional slack
================

Every SI pin loads a functional output net, because ``SDFHx1`` has no separate scan output. The worst
functional setup slack is the lowest value on any ``slack`` line. A driver whose slack is within
``slack_margin_ps`` of it is protected. A protected driver whose hop is more than 5 um longer than
the Manhattan distance to its nearest other flop of the same piece gets a buffer next to it, so that
its functional net sees only the buffer's input. A buffer is placed with its lower left corner against
the driver's right side in the same row, or against its left side at the core edge. In pass 2 no move
may lengthen the hop of a protected driver.

Functional timing reaches the planner only through this load. The functional and flow constraints
carry setup-only false paths to SI pins and lockup latch D pins, so the setup of a hop itself is
judged only in the shift view at the shift period.

Lockup latches
==============

Hops within one class need no latch. At the boundaries between pieces inside a chain:

=================================  ===============================================================
boundary                           latch
=================================  ===============================================================
rise piece to rise piece           a latch after the last flop of the first piece
fall piece to fall piece           a latch after the last flop of the first piece
fall piece to rise piece           none, because the hop has half a shift period of margin
rise piece to fall piece           never built
=================================  ===============================================================

Pieces of one domain never need a latch, because a chain changes class only where the domain or the
edge changes. The latch is clocked from the launching flop's own clock pin net, and its type follows
that flop's cell, not the class edge. A launcher whose ``clocked_on`` is positive (``SDFHx1``) takes
``lockup_rise`` (``DLLx1``, open while its clock is low), and one whose ``clocked_on`` is negated
(``SDFLx1``) takes ``lockup_fall`` (``DHLx1``, open while its clock is high). A transmit register on
an inverted clock is class fall but its ``SDFHx1`` still takes ``DLLx1`` on its own inverted net.
Masters given without a suffix are matched to the library cell that starts with the name and an
underscore, preferring the suffix of the launcher's master.

The latch is placed with its lower left corner against the launcher's right side in the same row, or
against its left side if that would leave the core. Its D pin joins the launcher's output net, its
enable pin joins the launcher's clock net, and its output drives a new net to the next SI.

Port buffers
============

Sign-off wants every port to meet a buffer rather than a flop, so the planner puts a port buffer
between each scan port and the chain wherever the two would otherwise meet directly. In pass 1 every
scan-in port gets one in front of its first element, and every scan-out port gets one behind its
last element unless the hop into the port already holds buffers (for a hop limit or a protected
driver). The master is the first delay cell (``BUFx2`` by default) and the role is ``port``. The
buffer of chain C is named ``scan_port_in_C`` or ``scan_port_out_C`` and drives a new net
``scan_net_port_in_C`` or ``scan_net_port_out_C``, and a name that the snapshot already holds takes
a suffix ``_1``, ``_2`` and so on. The input of a scan-in buffer joins the port's own net (or the
new net ``scan_net_in_C`` when the port has none), and a scan-out port moves to its buffer's output
net.

The buffer's lower left corner is put at the port's pin centre less half the cell's width and
height, pulled inside the core and rounded down onto the row and site grid measured from the core's
lower left corner. The legalizer then moves it with the other new cells. For a port at (19000, 0)
on a core from (1080, 1080) with 270 by 54 sites, a ``BUFx2`` of 270 by 270 goes to (18846, 1080).

In pass 2 a port buffer of the chains as built is never removed. It keeps its place and its output
net and stays next to its port, and when the reorder gives the chain a new first or last element,
only its input or the new element's scan input is moved so that it follows. A port without a port
buffer as built gets a new one in pass 2 only when its end element changed and nothing else is
planned on the hop. Delay cells of a scan-in hop go between the port buffer and the first element,
and those of a scan-out hop between the last element and the port buffer.

Clock gates
===========

Every clock gate on the clock path of a chained flop whose ``test`` pin is not 1 under the shift case
analysis gets that pin connected to a net of the scan-enable tree. The tree is made of the nets that
are reached from the scan-enable port's own net through buffers only (one input, one output whose
function is that input). The candidates are the nets of the tree, other than the port's own net,
that drive an SE pin of a chained flop. When none does, every net of the tree below the port's own
net is a candidate. A gate takes the candidate whose driver is nearest to it, by the Manhattan
distance between instance centres, with ties going to the net name that sorts first. When the port
drives no buffer, its own net goes straight to the SE pins and is the only candidate. Once the flow
has put an input buffer behind the port, the port itself drives no test pin.

For example, take a placed block whose ``scan_en`` drives only the flow's input buffer, whose net
``se_in`` feeds three more buffers: one driving ``se_west`` to the SE pins of the western flops, one
driving ``se_east`` to those of the eastern flops, and one beside a gate in the middle whose net
drives only an excluded flop. The gate in the middle takes ``se_east`` when that driver is nearer
than the driver of ``se_west``. It never takes ``scan_en``, ``se_in`` or the excluded flop's net.

Gates whose test pin is already held at 1, for example by test mode, are left alone. A dont_touch
gate is never edited, and the flops behind it are ``clock_uncontrolled`` unless its enable or test
pin is 1 in shift.

Pass 2, after the clock tree
============================

Hold prediction
---------------

Each element has a launch and a capture offset within the shift period T, in port-clock terms:

=============================  ==================  ==================
element                        launch offset       capture offset
=============================  ==================  ==================
rise flop                      0                   0
fall flop                      T/2                 T/2
latch                          its opening edge    its closing edge
=============================  ==================  ==================

A hop from element A to element B has the predicted hold slack

    (a + arr_A + c2q_A + d_hop) - (b + cap_B + h_B)

where a is A's launch offset, b is the latest capture time of B (its capture offset plus a whole
number of periods) that is not later than a, arr_A is the fast ``arrival`` at A's clock pin, cap_B the
capture arrival of B (below), c2q the fast ``clk2q``, h the fast ``hold`` of B's scan input, and d_hop
the fast delay of the cells on the hop (from ``ldelay``) plus the Elmore delay of its wire. A hop from a
fall flop into a rise flop thus gains T/2, and a hop out of a core ``DLLx1`` into a transmit flop whose
clock arrives 300 ps later keeps about 4.7 ns at a 10 ns period. The setup check uses the slow figures
against the next capture time after a, and ``setup`` of B.

The timer checks hold with the launch's early clock arrival against the capture's late one, and gives
back the late-minus-early spread at the last point that the two clock paths share (clock reconvergence
pessimism removal). Under a derate, two flops on one leaf net keep almost all of their spread, while
two flops on different leaves keep only that of the buffer where the leaves part. The planner does the
same when the snapshot holds ``clocknet`` lines and B has an ``arrival_late`` line:

    cap_B = late_B - (late_N - early_N)

where late_B is B's ``arrival_late`` and N is the deepest clock net on both clock paths. A clock path
is the list of nets from the element's clock pin back to its port, as the clock tracing of the
classification follows it. N is the last net that the two lists share, counted from the port. If N has
no ``clocknet`` line, the nearest net above it that has one is used. Elements of different ports share
no net and get no credit, and a negative spread counts as zero. In any other case cap_B is the fast
``arrival`` of B, which is the rule for snapshots without the late lines.

For example, take a 5% derate, ``clk2q`` 45 ps, ``hold`` 15 ps (uncertainty included) and 0.5 ps of
wire. A leaf buffer drives its net at 281 ps early and 310 ps late, and the trunk buffer above two
leaves at 150 and 165 ps. Every flop's clock pin sees 300 ps early and 331.5 ps late.

=====================  =========  ==================  =======================================
hop                    N          cap_B               predicted hold slack
=====================  =========  ==================  =======================================
within one leaf        leaf net   331.5 - 29 = 302.5  300 + 45 + 0.5 - (302.5 + 15) = 28.0 ps
between two leaves     trunk net  331.5 - 15 = 316.5  300 + 45 + 0.5 - (316.5 + 15) = 14.0 ps
early rule (no lines)  none       300                 300 + 45 + 0.5 - (300 + 15) = 30.5 ps
=====================  =========  ==================  =======================================

Against a 20 ps target the hop between leaves is 6 ps short and takes a delay cell, while the hop
within the leaf needs nothing.

Port hops
---------

A hop from a scan-in port or into a scan-out port is predicted from the port's line in the snapshot,
like a hop between two elements. The scan-in port launches at the edge that its line names (offset 0
for ``rise``, T/2 for ``fall``), and its data arrival at the fast corner takes the place of arr_A +
c2q_A. The scan-out port captures at its edge, and its hold requirement takes the place of cap_B +
h_B::

    from a scan-in port:   (a + arrival_port + d_hop) - (b + cap_B + h_B)
    into a scan-out port:  (a + arr_A + c2q_A + d_hop) - (b + required_port)

b follows the rule above, and d_hop counts the port buffer with the other cells on the hop. The wire
runs to the port's pin centre and is loaded by the element's scan input or by the port buffer's
input. The setup check takes the slow figures against the next capture: the port's slow arrival, or
its setup requirement after the capture edge a period on.

The timer gives a port hop no reconvergence credit, even when the port's delay is referred to a
register's clock pin, because it takes that pin's early arrival for the hold launch and its late
arrival for the setup launch. cap_B is therefore B's late arrival without credit, and the
reference's arrival is already in the port's figures. For example, take a scan budget of 0 ps
minimum delay against a ``clk_core`` register that the tree reaches at 305 ps (early, fast corner),
a port buffer of 13.7 ps, and a ``clk_rx`` flop at the chain's start whose clock arrives at 318 ps
(late) with a hold time of 10 ps. With the wire left out, the hop is 305 + 13.7 - (318 + 10) = -9.3
ps and takes one ``HB3xp67`` (30.3 ps) to reach 21.0 ps against a 20 ps target.

A port without a line (no delay in the SDC) is not predicted. Its hops carry no slack and get no
delay cells until a round measures them.

A chained element without an ``arrival`` line is the error no clock arrival, and a hop into an element
whose scan input has no ``hold`` line is the error unconstrained hop. An element without a ``clk2q``
line is a bad snapshot.

Reorder
-------

Pass 2 takes the chains as the ``chain`` and ``elem`` lines give them. A piece is a run of flops of
one class, and a latch ends a piece. A flop on a chain stays chainable whatever its reason code would
be, so it gets no ``off`` line. A chainable flop on no chain (a netlist change between the passes) is
put at the cheapest place in a piece of its class that lengthens no protected hop and no hop past its
limit, or at the cheapest place of all when there is none.

The cost of a hop in pass 2 is its route length, plus 1,000 um when it is longer than its driver's
limit, plus a charge for its predicted hold slack without delay cells. A predicted port hop is
charged the same way, with its port buffer as built counted in the slack, so the reorder can put a
flop whose clock arrives early enough at a chain's start. A hop that falls short of ``hold_target_ps`` is charged 40 um for every um2 of the delay
cells that the deficit would take (chosen as below), plus 0.1 um for every ps of the deficit. An
``HB1xp67`` of 0.058 um2 thus weighs about 2.3 um of wire. The cell charge counts what the hop really costs, since a
hop 1 ps short takes the same cell as one 15 ps short, and the small charge per ps steers the search
towards hops that are nearly met. Without a usable delay cell the charge is 1 um per ps. The weight of
40 um per um2 was set on a full-size pass-2 snapshot, as the one at which both the cells and the scan
wire were expected to come out within their bars after routing (see Limits). The hop limit counts the
load of the driver's present hop off first.

Within each piece the planner tries, for every flop and each of the twenty flops of the piece nearest to
it, in chain order, a swap of the two, a reversal of the run from the flop after the earlier one up to
the later one (so that the two become neighbours), and segment moves. A segment of one to six flops
that begins at either of the two and runs on along the chain is moved to just after or just before
the other, first as it is and then reversed, shorter segments first; a move of one flop is not
reversed. The first move that saves cost is kept. Between
pieces of the same class on chains that are neighbours in port order it tries swaps with the five
nearest flops, so the count of every piece holds. A move is kept when it saves more than 0.01 um of
cost, and rounds repeat until none is kept, at most 20 times. A move is refused when it lengthens the
hop of a protected driver, or lengthens a hop that is past its driver's limit. The last flop before a
lockup latch stays in place, because the latch sits beside it and shares its clock net.

The moves stop in a local optimum, so the rounds are followed by kicks, one for each flop in pieces of
at least 12 flops and at most 8,000. A kick picks such a piece at random and three cuts in it, after
positions a < b < c with c at most 30 flops after a, and lets the runs between a and b and between b
and c change places. The flops at positions a, a + 1, b, b + 1, c and c + 1 (those inside the piece)
are then improved with the moves above, and each flop that takes a move puts the five around it
back on the list, for at most 300 flops. The piece keeps the result only when the cost of its hops,
the hops into and out of it included, fell by more than 0.01 um and no protected driver's hop, and
no hop past its driver's limit, is longer than before the kick. Otherwise it is put back as it
was. Pieces and cuts come from a Mersenne Twister seeded with 1. The last flop before a lockup latch
is never cut away from it.

The chains read must run between the spec's ports, every chain must have a ``chain`` line and at least
one element, and every scan input must be driven by the element before it, through nothing but
``scan_hold_*``, ``scan_buffer_*`` and ``scan_port_*`` cells. Anything else is a bad snapshot. A
``scan_port_*`` cell next to a port is that port's buffer, and any other is taken as a delay cell.

Leaf clusters
-------------

With the late arrivals, a hop within one leaf keeps its whole spread as credit, while a hop between
leaves (a bridge) keeps only the spread where the leaves part. Inside a leaf no hop on the full-size
link controller falls short of a 10 ps target, and most bridges do, so the delay cells go almost
entirely to bridges. A bridge gains the difference of the two arrivals when it runs from the later leaf
to the earlier one. The reorder therefore has two moves that work on runs of one leaf (flops next to
each other in the chain on the same leaf net, at most 16 of them):

* A flop and a candidate on the same leaf net: the run of that leaf around the flop is moved to just
  after or just before the candidate, as it is or reversed, so that runs of one leaf join.
* Two neighbouring runs of different leaves change places, each as it is or reversed. Of the four
  arrangements the cheapest is kept, which turns the bridge between them where that costs less wire
  than the delay cell it saves.

Both are kept by the same rule as the other moves, and a run that holds a flop which must stay in
place is not moved.

For example, take two leaves of three flops in two rows 1.08 um apart, with the chain's ports at the
lower left. Leaf ``a`` (a0 to a2) has its clock at 300 ps early and leaf ``b`` (b0 to b2) at 304 ps.
Every late arrival is 30 ps above the early one, ``clk2q`` is 45 ps and ``hold`` 5 ps. The trunk above
the two leaves spreads 2 ps, which is all the credit a bridge gets. Against a 10 ps target, with the
wire delay of about 0.1 ps left out:

=====================  =============  ================================  ===========
order                  bridge         bridge slack                      delay cells
=====================  =============  ================================  ===========
a0 a1 a2 b2 b1 b0      a2 to b2       300 + 45 - (334 - 2 + 5) = 8 ps   1 BUFx2
b0 b1 b2 a2 a1 a0      b2 to a2       304 + 45 - (330 - 2 + 5) = 16 ps  none
=====================  =============  ================================  ===========

Both orders are 107.9 um long. The moves on single flops stop at the first, and the swap of the two
runs reaches the second in one step.

Delay cells
-----------

A hop whose predicted slack is still below ``hold_target_ps`` gets delay cells for the deficit. They
are the set of at most eight cells from ``delay_cells`` with the least total area whose fast delays
add up to the deficit, with fewer cells and then less delay breaking ties; with no such set, eight of
the longest cell. On ASAP7 ``HB1xp67`` gives 15.0 ps at the fast corner for 0.058 um2 where
``BUFx2`` gives 13.7 ps for 0.073 um2, so a deficit up to 15.0 ps takes one ``HB1xp67``. The
reorder's area charge uses the same choice. Cells are dropped from the longest while the shift setup
check at the slow corner would fail. The cells are placed in the row of the capturing element, side by
side to the left of it (to its right at the core edge), or to the right of the driver when the driver
is protected. The cells of a port hop go beside the element at the port: to the left of the first
element, or to the right of the last. A hop that still misses keeps its predicted slack on its ``hop`` line. Buffers for hop
limits and protected drivers are planned as in pass 1 before the delay cells, and their fast delay
counts towards the hold slack.

Existing ``scan_hold_*`` and ``scan_buffer_*`` cells on a hop are kept when the hop joins the same two
elements as before, the cells are still needed (the hop is untimed, holds a buffer, is short of the
target without them, or was measured) and the hop meets the target with them. A measured hop that
meets the target keeps its cells whatever the model says of it without them, because the cells'
real delay differs from their ``ldelay``: in the sixth full-size run a third round took the cells
off 19 hops that measured 25 to 30 ps, on the strength of ``ldelay``, and they then measured 8.4 to
9.9 ps. On any other hop they are removed and
the hop is planned again.

Measured slack
--------------

The applier gives the planner further rounds while a hop of the result measures below
``hold_target_ps``, and the snapshot of each such round carries ``measured`` lines. A round with
``measured`` lines keeps the chains in the order as built, so that every hop is the hop that was
measured. Flops new since the chains were built are still inserted. A hop that joins the same
two elements as in the chains as built is the hop that was measured, so its prediction is corrected by
the measured error. The predicted hold slack of the hop as built is the formula above plus the fast
``ldelay`` of the cells now on it. The corrected slack without cells is therefore the measured hold
slack minus the fast delay of those cells, and it stands in for the prediction in every rule of the
delay cells above: whether the present cells are needed and enough, the deficit that new cells must
cover, and the slack on the ``hop`` line. The shift setup check is corrected the same way, by adding
the measured setup slack minus the predicted setup slack of the hop as built (slow figures, with the
slow delay of the present cells).

For example, with fast delays of 11 ps for ``BUFx2``, 20 ps for ``HB1xp67`` and 45 ps for ``HB4xp67``,
a hop predicted at 40 ps that measures 12 ps with no cell is 8 ps short of a 20 ps target and gets a
``BUFx2``, where the prediction alone would have added nothing. A hop that holds one ``HB1xp67`` and
measures 15 ps is taken as -5 ps bare. The old cell is removed and one ``HB4xp67`` covers the 25 ps
deficit.

A hop whose capturing element has no ``measured`` line keeps the model's prediction.

A port hop that joins the same element and port as in the chains as built is timed in a round with
measured slack by its measured figures alone: the first element's ``measured`` line for the hop from
the port, and the ``measured_port`` line for the hop into it. Without a measured figure it keeps its
prediction from the port's line. Its deficit is covered by delay cells as above. The cells are
dropped from the longest while the measured setup slack, less their slow delay, would fall below
zero. Cells already on a port hop stay while the hop measures at or above the target, since the
figure may be the slow corner's, from which the cells' fast delay cannot be taken to give the hop
without them. The measured figure of a port hop is the lower of the two corners' hold slack, while
the first round predicts the fast corner only. A port budget set at the registers' mean clock
arrival grows with the latencies at the slow corner, so a hop into a flop whose clock is late can
be short there alone, and then only a measured round gives it cells.

The port buffer is on the hop when it is measured, so it counts among the cells now on the hop, and
the hop without cells is its measured slack less the fast delay of the port buffer and of the delay
cells. The port buffer stays, so its fast delay is added back before the deficit is taken, like that
of a buffer for a hop limit, and its slow delay counts against the setup slack. With the figures of
the delay cells above and a ``BUFx2`` of 13.7 ps, a scan-in hop that measures 5 ps through its port
buffer against a 20 ps target is -8.7 ps bare and 5 ps with the buffer. It is 15 ps short, and one
``HB1xp67`` of 15.0 ps after the port buffer brings it to 20 ps.

Netlist drop
============

With ``previous_chain`` and ``previous`` lines in the snapshot, both passes change the previous chains
as little as the bars allow. The matching, the checks and the reasons of the change figures are those
of the alnasl-scan specification (Netlist drop). Without those lines every rule below falls away and
the passes are the fresh ones above.

Change cost
-----------

Breaking a previous hop between two survivors costs ``change_cost_um`` on top of the hop's own cost,
in both passes, in the unit of the hop cost and of the reorder's area weight. A hop is counted as the
previous hop only in its previous direction, so a move that reverses a run of kept hops pays for each
of them. The default is derived below (Change cost of the link controller).

Pass 1
------

1. **Groups and chain counts.** Each previous chain keeps its group (see the specification), so the
   chain counts of the groups are those of the previous chains. A previous chain with no survivor
   goes to the group that the fresh rule of chain counts would give the next chain. A group with
   chainable flops and no chain is the error class without a chain.
2. **Balance bound.** Only the longest chain is bounded, at ``B = max(floor(1.01 F / C), ceil(Fg /
   Cg))``, where F and C are the chainable flops and chains of the block, and Fg and Cg those of the
   chain's group. Shorter chains may stay short, because the balance bar asks no more and every move
   breaks hops. Chain lengths are exact after pass 1, since pass 2 moves flops between chains only
   by swaps, so the bound needs no margin.
3. **Balance moves.** A chain whose survivors exceed B gives exactly its excess to chains of its group
   with room, where room is B less the survivors and the balance moves already taken. The moves are
   made one at a time, each the pair of a survivor of an over-full chain and a chain with room that
   has the least distance from the survivor to the nearest flop of its class on the receiving chain,
   ties by instance name and chain number. A receiving chain without a flop of the survivor's class is
   taken only when no chain with room holds the class, at the distance to its nearest flop plus the
   distance back, the two bridges of a new piece. The balance moves therefore equal the sum of the
   excesses, which is the minimum.
4. **Added flops.** Added flops, class changes included, are assigned to chains of their group with
   the room left, by a minimum-cost assignment (a min-cost flow over flops and chains, whose
   capacities are the rooms). The cost of a chain for a flop is the distance to the chain's nearest
   survivor of the same class. A chain without a survivor of that class costs the bridges of a new
   piece at the cheapest boundary between pieces that the class order allows (a fall piece only
   ahead of every rise piece, a rise piece only after every fall piece, the ports counting as ends):
   the hops into and out of the flop there less the hop they replace. A new piece is
   allowed only where both bridges are within the flop's hop limit; where no chain with room allows
   one, the nearest chain with room takes it at 1,000 um more. Because the rooms add up to at least the added flops, no
   added flop forces a survivor to move.
4a. **Wire moves.** A second membership is built beside the one of steps 3 and 4. Every chainable
   flop of a group, survivors and added flops alike, goes to the group's chains by one minimum-cost
   assignment with capacity B. A chain's geometry is the strip that a fresh pass would cut for it
   (the fresh cut's strips, each given to the chain whose survivors it holds most of), and a flop's
   cost for a chain is its distance to the nearest flop of its class in that strip, or the new-piece
   cost of step 4 where the strip lacks the class. A survivor pays ``move_cost_um`` for any chain
   but its previous one. Of the survivors that leave an over-full chain, exactly its excess, those
   that gain least, are balance moves, so the balance moves still equal the minimum; every other
   survivor that changes chain is a wire move (reason ``wire`` in its ``moved`` line, counted by
   ``change_moves``). Both memberships are ordered by step 5, and the wire moves are kept only when
   their chains come out cheaper, change costs included.
5. **Order.** Each chain keeps its survivors in their previous order, in pieces of one class. Where
   a class appears in more than one run, or a fall run comes after a rise run, the runs are joined in
   the fresh rule's class order (fall pieces first, then by first appearance on the chain), and the
   hops that this breaks have reason ``class``. A gone flop's neighbours are joined. Each added or
   moved flop, in order of instance name, is inserted where it adds the least hop cost within its
   class piece, and a flop of a class that the chain lacks starts a new piece in class order, at the
   place of least bridge cost. The order is then improved by the 2-opt and Or-opt moves of a fresh
   pass 1, with the change cost added to the cost of every hop that breaks a kept hop. The same
   moves also start from the fresh pass's two constructions of the same pieces, and the cheapest of
   the three results, change costs included, is kept. The two fresh constructions are improved
   once without the change cost before they are improved with it, since the credits otherwise hold
   the moves near a poor start. The exchanges between neighbouring chains of a fresh pass are not
   made, because the wire moves of step 4a take their place.
6. **Rules.** The class order, the hop limit and the functional slack rule apply to kept hops as to
   new ones. A kept hop longer than its driver's limit, or from a protected driver and more than 5 um
   longer than the distance to the driver's nearest flop of the same piece, earns no change cost, so
   the reorder breaks it where it can (reason ``limit`` or ``slack``) and the fresh rule's buffer goes
   on it where it cannot. Lockup latches, clock gate test pins and port buffers are planned afresh from
   the new chains by the rules above.

Pass 2
------

Pass 2 reads the same previous chains and adds the change cost to ``hop2Cost`` for every hop that
breaks a previous hop kept in the chains as built. Its moves list every hop they change in its
direction, so a run that is turned pays for each kept hop inside it. The delay cells of a hop are
charged by area at the reorder's area weight (40 um per um2) in the same unit, so a turn that breaks
previous hops is taken when the cells and hold deficit that it saves are worth more than the change
cost it pays. A swap between neighbouring chains moves two survivors, each reported as a ``moved``
line with ``hold`` when one of the hops it changes is short of the target before the move, and
``wire`` otherwise. A previous hop that pass 2 breaks has reason ``hold`` by the same test, ``limit``
or ``slack`` as in pass 1, and ``wire`` otherwise. Pass 2 holds each chain's count, as without
previous chains.

Wire moves on the link controller
---------------------------------

Revision B of the link controller was placed afresh, and its flops moved a median 12 um from
revision A, more than the width of a chain's strip (about 8 um), while 425 added flops sit in bunches
at the lanes' pins and each chain has about 10 flops of room under the bound. On revision B's pass-1
snapshot (change cost 0.6 um), with the fresh pass at 12,320 um of estimated scan wire while it gave
port pairs by rank:

======================================  ============  ===================  ===============
membership                              scan wire     kept previous hops   survivors moved
======================================  ============  ===================  ===============
survivors on their chains, kept order   19,435 um     25.2%                0
the same, best of three starts          17,193 um     23.9%                0
wire moves, ``move_cost_um`` 20         15,408 um     23.4%                792
wire moves, ``move_cost_um`` 3          12,857 um     21.3%                2,589
wire moves, ``move_cost_um`` 0          12,757 um     21.2%                3,752
======================================  ============  ===================  ===============

Keeping every survivor on its chain costs 40% more scan wire than a fresh pass, far past the wire
bar's margin of about 3%, while the wire moves give up only a few points of the kept share. The
default of ``move_cost_um`` is 3 um. From the runs at change cost 0, a survivor left off its chain's
strip by d um costs about 0.14 um of wire per um of d; at 3 um the survivors that stay sum to 1,634
um of d, which predicts 232 um of wire (146 um measured), within the 261 um of half the wire margin
that the change cost's derivation uses. Unlike the change cost, this figure was measured on revision
B's snapshot after its start was frozen. At 3 um the estimate is 4.4% above the fresh pass, and the
change cost of 0.6 um costs about 390 um of it, against the 209 um that its derivation expected.
The fresh pass now gives port pairs by cost (Port pairs) and comes to 11,510 um. A drop keeps every
chain on its previous pair, so the 675 um that the pairs save on the port hops of the fresh pass is
out of its reach.

Change cost of the link controller
----------------------------------

The default of ``change_cost_um`` is 0.6 um. It was set from the link controller's revision A and
the frozen start of its revision B, before the tool ran on revision B, as the largest cost at which
the hops that a kept order holds on to stay within half of the wire bar's margin.

The wire bar's margin on revision A was 659 um of 20,415 um routed (3.2%, the release run). Half of
it, taken on the planner's own estimate of revision A's pass 2 (16,173 um), is 261 um. Revision A's
pass-2 chains hold 8,712 hops between flops, with a mean of 1.74 um on revision A's placement. On
revision B's placement (``tools/drop_hops.tcl``), 8,242 of them join two flops that are still there,
with a mean of 6.6 um and a median of 3.2 um, since the new placement moved each flop a median of
12 um. A kept hop costs its length less the 1.74 um of a fresh hop, and the reorder keeps a hop
whose excess is below the change cost:

===========  ===========  ======================  ==================
change cost  hops kept    share of the 8,242      excess wire (um)
===========  ===========  ======================  ==================
0.4 um       3,149        38.2%                   91.5
0.5 um       3,281        39.8%                   150.4
0.6 um       3,387        41.1%                   209.2
0.7 um       3,491        42.4%                   278.1
1.0 um       3,734        45.3%                   484.6
===========  ===========  ======================  ==================

At 0.6 um the excess (209 um) stays within the 261 um, and at 0.7 um it does not. The cost is far
below the charge for the smallest delay cell (``HB1xp67``, 0.058 um2 at 40 um per um2, 2.3 um), so
pass 2 still turns a hop to save a cell whenever the turn breaks at most three kept hops, which
covers the leaf-run moves. Revision A's pass 2 broke 6,728 of the 8,712 hops that its pass 1 built
(it kept 22.8%), nearly all of them for hold, since it lengthened the estimate from 11,838 um to
16,173 um. The drop's area budget therefore stays that of revision A's tool run, and the hold
breaks are priced, not forbidden.

Plan contents
=============

A tie cell (no input pin and one output whose function is ``0`` or ``1``) whose output net loses every
load to the plan's ``connect`` lines, scan-out ports included, is removed. Examples are the tie-low
cell that held an SI pin before stitching and the one that held a scan-out port. The plan lists the
chains and their elements first, then the edits in the order ``remove``, ``cell``, ``net``,
``connect``, then the ``off`` lines sorted by instance, the ``hop`` lines and the ``stat`` lines. New
instances are named ``scan_lockup_C_K``, ``scan_hold_C_K`` and ``scan_buffer_C_K`` for the K-th of its
kind on chain C, and their output nets ``scan_net_C_K``, ``scan_net_hold_C_K`` and
``scan_net_buffer_C_K``. A name already in the snapshot moves K on. Port buffers are named as in
Port buffers. A scan input is connected only when it is not already on the right net. The scan-in
port's own net starts each chain, and the output net of the last element, or of the last cell on
the hop into the port, is connected to the scan-out port. A scan-in port without a net gets a new
net ``scan_net_in_C``, and an element whose output pin has no net gets ``scan_net_out_C_K`` (K its
position in the chain). The ``hop`` lines give ``-`` as the hold slack in pass 1, and a port end as
``@`` with the port name. The length of a port hop runs to the port's pin centre, whatever buffer
stands beside the port.

==========================  ====================================================================
stat                        value
==========================  ====================================================================
``scan_flops``              chained flops
``chains``                  chains
``longest_chain``           flops on the longest chain
``shortest_chain``          flops on the shortest chain
``lockup_latches``          latches on the chains
``buffers``                 ``scan_buffer_*`` cells
``port_buffers``            ``scan_port_*`` cells
``hold_cells``              ``scan_hold_*`` cells
``wire_um``                 estimated length of every hop, summed
``longest_hop_um``          estimated length of the longest hop
``worst_hold_slack_ps``     pass 2: lowest predicted hold slack, ``-`` in pass 1
``off_CODE``                off-chain flops with that reason code, one line per code
==========================  ====================================================================

Limits
======

The planner estimates wire from instance centres and a coarse grid, and its slew model is a fit, so
the applier's timing of the result is what counts. Pass 2 predicts hold from the snapshot's figures
and the model above. The correction of a second round is made per hop, not per cell. When the round
replaces the cells of a hop, the new cells are sized with the error that the old ones showed, so an
error of the ``ldelay`` figures that grows with the number of cells is only partly taken out. On the
OpenROAD-side test, four ``HB4xp67`` that measured 41 ps below their ``ldelay`` sum were replaced by
cells for the corrected deficit, and the hop still ended 0.6 ps below its target. Hops from scan-in
ports and into scan-out ports are predicted at the fast corner only, and a port without a delay in
the SDC not at all, so a port hop that only the slow corner finds short gets its delay cells from a
measured round. A flop that is chainable in
pass 2 but not on a chain (a netlist change between the passes) is inserted into a chain that holds
its class, which can leave that chain one flop above the ceiling of the mean. A hop driven by a new
lockup latch is not checked against a limit of its own, since the bridge is costed against the
launcher's limit during ordering. A clock gate test pin that is driven by logic which is not constant
in shift is reconnected to the scan-enable tree, and that logic no longer reaches the pin.

The test pins that a gate adds to a net of the scan-enable tree are not checked against the
capacitance, slew or fanout limits of the buffer that drives it. The nearest driver keeps the added
wire short, but a tree net that is already near a limit can pass it, and the flow's repair after
the tree is left to fix that. A scan-in port buffer drives the whole hop to the first element,
which is not checked against the limit of the buffer. The hop is part of the chain's cost during
ordering, which keeps it short, but no limit bounds it. Port buffers add area (a ``BUFx2`` of
0.073 um2 at up to two ports a chain) that counts towards the bar for added cells.

The reconvergence credit assumes that the clock paths in the snapshot are those that the timer
follows. A port's own net has no ``clocknet`` line and counts a spread of zero, which is wrong only
when the SDC gives the clock a source latency with an early and a late figure. The wire delay is not
derated, which the measured rounds take out.

The weight of 40 um per um2 of delay cells trades scan wire against cell area, and it is one figure for
every block. On the full-size link controller (16 chains of about 546 flops, 1,090 leaf nets of about
eight flops, most of them below a clock gate) most hops join two leaves, and the delay cells go almost
entirely to those bridges. On the pass-2 snapshot of the fourth full-size run, with the delay figures
above and a 10 ps target, the planner gave 1,990 cells (134.2 um2) at 15,881 um with ten candidates a
flop and 1,689 cells (113.6 um2) at 16,662 um with twenty. The seventh run's first pass-2 snapshot
gives the same 1,689 cells at 16,662 um without segment moves, and with them:

==========================================  ===========  ==========  ==============
reorder, twenty candidates                  delay cells  area (um2)  scan wire (um)
==========================================  ===========  ==========  ==============
no segment moves, weight 55                 1,689        113.6       16,662
no segment moves, weight 45                 1,849        123.1       16,157
segments of up to 3, weight 45              1,442        95.2        16,412
segments of up to 6, weight 35              1,550        100.6       15,953
segments of up to 6, weight 40 (as built)   1,423        93.6        16,264
segments of up to 6, weight 45              1,331        87.7        16,602
segments of up to 6, weight 50              1,249        82.5        16,938
==========================================  ===========  ==========  ==============

The rows are without the kicks. At the same scan wire the segment moves plan about 25 um2 less. The
weight was chosen from the sixth run's figures after routing and the seventh run's after global
routing: the routed scan wire was 1.234 times the planner's, the measured rounds added 17 to 19 um2
to the first round's cells, and the flow's repair added 16 to 18 um2 after the tree and another 23
um2 at global routing. At weight 40 the first round must then stay near 94 um2 and 16,260 um for both
bars to hold, which the segment moves alone just reach. The kicks take the plan at weight 40 to
1,270 cells (82.3 um2) at 16,191 um, for about 2.5 minutes more on a loaded machine, which is the
margin the tool runs with (3,000 kicks gave 88.3 um2, and 20,000 about 80 um2 in 16 minutes). Fifty
candidates a flop with segments of up to 6 moved the results by about 1 um2 at twice the run time. A
cost that also charged hops predicted within 2 ps above the target, by the share of such hops that
measured short in the second round, planned 3.3 um2 more for an expected 2.9 um2 fewer second-round
cells, and is not used.

The scan wire is Manhattan distance between instance centres. The pin-tree estimate of the scan metrics
after the tree runs about 22% above it, plus about 0.6 um for each delay cell, and it put the stock stitching with its
3,535 hold buffers at 20,064 um after the same tree, so both bars stay close. Every 1 um2 of delay
cells saved by a heavier weight cost about 50 um of scan wire. Two other ways of ordering a piece were
tried on the same snapshot and are not used. Rebuilding each piece by a walk that takes the cheapest
of the 24 nearest flops at each step (then 2-opt on its long hops and the moves above) planned
73 um2 at 19,544 um, and cutting each class again into pieces of whole leaves planned 49 um2 at
28,850 um: the leaves of a piece overlap, so keeping a leaf's flops together costs wire. The leaf run
moves only turn or join runs of at most 16 flops next to each other.
