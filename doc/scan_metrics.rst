============
Scan metrics
============

Two of the release bars are judged on the routed block by a script of their own: the routed wire
that the scan chains cost, and the cell area that they added. ``tcl/alnasl/metrics.tcl`` reads the
final database in a fresh OpenROAD process, together with the database that the tool started from,
and writes both figures with the details behind them. It takes no part in building the chains and
shares no code with the tool.

Running
=======

The script takes its inputs from the environment::

    SCAN_METRICS_FINAL=build/run/6_final.odb \
    SCAN_METRICS_START=build/run/3_place.odb \
    SCAN_METRICS_CHANGES="build/run/scan1/changes.tcl build/run/scan2/changes.tcl" \
    SCAN_METRICS_LIBERTY="$(make -s ... print-SLOW_LIB_FILES | sed 's/^SLOW_LIB_FILES: //')" \
    SCAN_METRICS_OUT=build/run/metrics.txt \
    openroad -exit -no_init -threads 4 tcl/alnasl/metrics.tcl

=========================  ========  ===========================================================
variable                   needed    meaning
=========================  ========  ===========================================================
``SCAN_METRICS_FINAL``     yes       routed database to judge
``SCAN_METRICS_START``     yes       database before any stitching (the frozen ``3_place.odb``)
``SCAN_METRICS_LIBERTY``   yes       Liberty files of every standard cell in the design, plain or
                                     ``.gz``, separated by spaces
``SCAN_METRICS_OUT``       yes       figures file; the detail files are written beside it
``SCAN_METRICS_CHANGES``   no        change lists of the tool's passes, separated by spaces
``SCAN_METRICS_ESTIMATE``  no        1 allows estimates for nets without detailed routing
                                     (default 0)
``SCAN_METRICS_SCAN_IN``   no        glob of the scan-in ports (default ``scan_in*``)
``SCAN_METRICS_SCAN_OUT``  no        glob of the scan-out ports (default ``scan_out*``)
=========================  ========  ===========================================================

The Liberty is needed to find the scan-in pin of each flop and the data pin of each latch. Every
standard cell of the design with an output must be found in it, or the script stops. Macros need no
Liberty and carry no scan pin.

Scan pins
=========

Both figures rest on one notion, the scan pin. It is a load that only the shift path uses.

* The scan-in pin of a scan flop. The script reads the flop's ``next_state`` and looks for a pin X
  such that next_state follows another pin Y (or its complement) when X is 1 and does not depend on
  Y when X is 0. Y is the scan-in pin. On ASAP7 this gives ``SI`` for ``SDFHx1`` and ``SDFLx1``.
* A scan-out port.
* The data input of a buffer, inverter, delay cell or latch whose every load is a scan pin. This
  covers the lockup latches, the tool's delay cells and buffers, and the hold buffers that the flow
  puts on a hop. Such a cell is called scan-only below.

The clock pin of a lockup latch is not a scan pin, so the clock tree wire to lockup latches is not
counted as scan wire. Scan enable pins are not scan pins either.

Scan wirelength
===============

Because an ASAP7 scan flop has only ``QN``, most hops start on a functional net. So we count wire by
the pins it serves, net by net.

The wire of each routed net is decoded with ``dbWireDecoder``. The router writes every segment and
via as a path of its own, so segments are joined where their ends meet on one layer, split where
another point of the net lies inside them, and overlapping pieces are counted once. A via joins its
two layers at zero length. A pin is attached to every point of the wire that lies inside one of its
shapes on the same layer, or, when there is none, to a segment that runs across a shape. The graph
is rooted at the driver, and each segment counts as scan wire when every pin beyond it, away from
the driver, is a scan pin and there is at least one such pin. Nets driven by a scan-only cell or by
a scan-in port count whole, stubs included. Lengths are measured along the centre line between
points, without the end extensions of the wire.

Take a ``QN`` net that runs 4 um from the flop to a branch point, then 2 um to a functional load
and 6 um to the ``SI`` pin of the next flop::

    QN ---- 4 um ----+---- 6 um ---- SI
                     |
                   2 um
                     |
                 functional load

The net has 12 um of wire, of which 6 um is scan wire. The first 4 um also serve the functional load
and are not counted. If the router had run the trunk over the ``SI`` pin and dropped a via stack onto
it, the branch would hold only vias and the net would add nothing. If the flow had put a hold buffer
in front of ``SI``, the 6 um would lead to the buffer's input, which is a scan pin, and the buffer's
output net would count whole.

A few cases are handled apart:

* Wire that leads to no pin at all (a stub) is not counted on a net with a functional load.
* Where the wire closes a loop, which happens when one pin shape is reached at two points, the
  segment that closes it counts only if the parts at both of its ends serve scan pins alone.
* Nets driven by a tie cell (the ``SI`` of a flop left off the chains) carry no shift data. Their
  wire is reported as ``scan_tie_wire_um`` and is not part of the scan wire.
* A net that has a scan pin but no detailed routing stops the script. With
  ``SCAN_METRICS_ESTIMATE=1`` it is instead estimated by a rectilinear spanning tree over the pin
  centres, grown from the driver, with the same rule applied. The estimate is reported separately
  and ``scan_wire_basis`` says that it is there. The estimate is not taken from global routing.

The total routed wirelength of the design is the sum of the same decoded lengths over every net with
a wire, so the two figures can be compared directly.

Scan area
=========

The area figure counts cells added since the start that serve only the chains. A cell of the final
database is added if no instance of the start database has its name. An added cell serves only the
chains if every load of its outputs is a scan pin, or the input of another added cell (not a flop)
that itself serves only the chains, and it has at least one load.

The added cells are counted in two groups:

========  ============================================================================================
group     cells
========  ============================================================================================
tool      cells added by an ``alnasl::add_inst`` line of a change list and not removed by a later
          ``alnasl::remove_inst``; without a change list, cells named ``scan_lockup_*``,
          ``scan_hold_*``, ``scan_buffer_*`` and ``scan_port_*``
flow      other added cells that serve only the chains, such as the flow's hold buffers on a hop
========  ============================================================================================

A tool cell is counted even if it does not serve only the chains, and ``tool_cells_not_scan_only``
reports how many of them do not, since any such cell points at a fault in the tool. The scan enable
tree that placement built is in the start database and is not counted. Cells of the start database
that are gone from the final one are reported but not subtracted.

Areas are LEF footprints (width by height). The percentage is taken against the standard-cell area
of the final design, which leaves out macros, pads and the ``CORE_SPACER`` cells (fillers and
decaps) and keeps well taps. Note that the ASAP7 Liberty areas are smaller than the footprints for
some cells (``SDFHx1`` is 0.2916 um² in the Liberty against a 0.3645 um² footprint), so a figure
taken from the Liberty would differ.

Output
======

The figures file holds one ``key: value`` line each.

============================  ====================================================================
key                           meaning
============================  ====================================================================
``scan_wire_um``              scan wire, routed and estimated
``scan_wire_nets``            nets with scan wire above zero
``scan_wire_whole_nets``      of those, nets counted whole
``scan_wire_estimated_um``    part of the scan wire that is estimated
``scan_wire_estimated_nets``  nets with a scan pin that were estimated
``scan_wire_basis``           ``detailed routing`` or ``partly pin-tree estimate``
``scan_tie_wire_um``          wire of tie nets to scan-in pins
``total_wire_um``             routed wire of the design
``routed_nets``               nets with a wire
``unrouted_nets``             nets with two or more pins and no wire
``wire_loops``                segments that close a loop on nets with scan pins
``scan_in_pins``              scan-in pins on nets not driven by a tie cell
``scan_in_pins_tied``         scan-in pins on tie nets
``scan_data_pins``            scan-only buffers, delay cells and latches
``scan_out_ports``            connected scan-out ports
``scan_area_um2``             tool and flow area
``scan_area_percent``         scan area over standard-cell area
``std_cell_area_um2``         standard-cell area of the final design
``tool_cells``                tool cells, with ``tool_area_um2`` and ``tool_masters``
``tool_cells_not_scan_only``  tool cells with a load that is not a scan pin
``tool_cells_missing``        change-list cells not in the final design
``flow_cells``                flow cells, with ``flow_area_um2`` and ``flow_masters``
``added_cells``               instances not in the start, of any kind
``removed_cells``             start instances not in the final design
============================  ====================================================================

The masters are listed as ``MASTER=COUNT`` pairs. Three ``note_`` lines state that vias count as
zero length, that the scan enable tree is not counted, and how the area is taken.

Beside the figures file, ``NAME_nets.txt`` has a line per net with a scan pin (name, ``whole``,
``branch``, ``tie`` or an ``_estimate`` kind, scan um, total um, loads, scan loads, loops), and
``NAME_cells.txt`` a line per added cell that has signal pins (name, master, group or ``other``,
area, whether it serves only the chains).

Errors
======

The script stops with a message on standard error that starts with ``scan-metrics:`` and exits
with status 1 in these cases:

* a variable that is needed is not set, or an input file is missing or unreadable
* a database cannot be read or holds no design
* a change list line is not an ``alnasl::`` command
* a Liberty function cannot be read, a cell has no Liberty, or a flop has two candidate scan-in pins
* the design has no scan-in pin driven by anything but a tie cell
* a net with a scan pin has no detailed routing and estimates are not allowed
* a net with a scan pin has other than one driver, or a wire that cannot be decoded (unknown opcode,
  diagonal segment, a pin that does not touch the wire, a pin not connected to the driver)

Any other Tcl error is reported as an internal error and also exits with status 1.

Tests
=====

``tests/metrics/run.sh`` builds the ``plain`` small case to placement, stitches it into two chains
with ``tests/metrics/stitch.tcl`` (one lockup latch, one delay cell and one scan-out buffer, written
to a change list in the tool's format), and takes it through the ORFS clock tree and routing stages
under ``build/metrics``. The hold margin is raised to 30 ps so that the flow's own repair puts hold
buffers on the hops. The route is reused while its inputs are unchanged.

Setting ``SCAN_METRICS_SCRIPT`` runs the tests against another copy of the script, which is how
we check that a planted fault is caught. The checks are:

* On the routed design the figures are all present, the scan wire is positive and below the total,
  the total is within 1% of the sum that ``report_wire_length`` gives, and every net counted whole
  matches ``report_wire_length`` for that net within 0.2 um or 3%.
* The nets from both scan-in ports and from the three tool cells count whole, and the net into the
  lockup latch counts a branch above zero and below its total.
* The tool cells are the three of the change list, and the flow cells equal the list that
  ``tests/metrics/flow_cells.tcl`` draws up by pin names alone.
* Without the change list the same tool cells are found by name.
* ``tests/metrics/hand_wires.tcl`` redraws three nets as stars of known geometry (the lockup latch
  output, its input with a 777 nm stub, and an ordinary hop). Each branch is
  ``|x - x_junction| + |y - y_junction|`` long, and the script's figures for these nets must equal
  the hand sums exactly.
* The clock tree database runs with estimates allowed and reports them as such.
* Each error case above that concerns inputs or routing is run once and must fail with its
  message: a missing final or start database, a file that is not a database, the placed and the
  clock tree databases without estimates, the unstitched start as the final design, a net whose
  wire touches none of its pins, a bad change list line, Liberty without the combinational cells, a
  missing Liberty file and a bad estimate setting.

Figures of the test design from the last run (they move whenever the small case or the flow
changes, because the route is redone):

============================  ===============================================
figure                        value
============================  ===============================================
scan wire                     501.1 um on 218 nets (125 counted whole)
total routed wire             1624.3 um (``report_wire_length`` 1627.3 um,
                              the router's log 1624 um)
tie wire to ``SI``            0.6 um (one flop left off the chains)
tool cells                    3, 0.350 um² (``BUFx2``, ``DLLx1``, ``HB1xp67``)
flow cells                    120 ``BUFx2``, 8.748 um²
scan area                     9.098 um², 9.56% of 95.15 um²
hand-drawn nets               3.909 of 3.909 um, 6.589 of 17.937 um and
                              2.068 of 6.722 um, all equal to the hand sums
run time                      about 2 s per run, about 3 min for the whole
                              test when the route is redone
============================  ===============================================

The area is far above the bar only because of the raised hold margin, which puts a hold buffer on
almost every hop of this tiny block.

Limits
======

The tests run the script on the small test design only. Its run time on a full-size block has not
been measured, and the decoding is in Tcl (under 1 ms per net here). The router in use writes no
junction, short or virtual wire opcodes. The hand-drawn wires exercise junctions, but short and
virtual wires and block vias are decoded by code that no test reaches. Patch rectangles are
ignored. Designs with macros, falling-edge flops, inverters on a hop and several change lists have
not been tried in the tests.
