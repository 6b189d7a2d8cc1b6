=======================
alnasl-scan user guide
=======================

A block that uses alnasl-scan goes through the stock ORFS flow on ASAP7 with four additions: scan
flops swapped in right after the floorplan, a chain spec written by the block owner, two hooks that
run the tool, and a shift-mode SDC for sign-off. Synthesis, placement, the clock tree, routing and
the flow's own repair steps stay as they are.

The tool runs twice. Pass 1 runs on the placed database as a step of its own, between placement and
the clock tree. It decides which flop goes on which chain and in what order, puts a lockup latch
wherever a chain changes clock or edge, buffers the scan ports, and connects the test pin of every
clock gate to the scan-enable tree so that the gates pass the clock in shift. Its result replaces
the flow's ``3_place.odb``. Pass 2 runs in the flow's post-tree hook, before the flow's own timing
repair. It reorders the chains with the clock arrivals of the built tree and puts delay cells on the
hops that are still short of shift hold. The flow then repairs functional timing as usual, and
routing and the finish stage follow unchanged.

=================  ================================================  =====================================
flow stage         scan work                                         set by
=================  ================================================  =====================================
synthesis          clock gates inferred as ``ICGx1`` with SE tied    ``SYNTH_SCRIPT``, ``CLOCK_GATE_ARGS``
                   low; plain flops only
floorplan          every plain flop becomes its scan twin, SE on     ``POST_FLOORPLAN_TCL``,
                   the scan enable, SI tied low; scan pins placed    ``IO_CONSTRAINTS``
placement          none                                              stock
pass 1             chains, lockup latches, port buffers, clock       ``flow/alnasl_pass1.tcl``
                   gate test pins
clock tree         pass 2 in the post-tree hook, then the flow's     ``POST_CTS_TCL``,
                   repair                                            ``SCAN_POST_CTS_TCL``
routing, finish    none                                              stock
sign-off           functional and shift modes, shift checker, scan   ``signoff/link_ctrl.toml``,
                   wire and area                                     ``tests/cases/link_ctrl/flow/*.sh``
=================  ================================================  =====================================

Each pass writes a folder of its own with the snapshot and plan that the planner read and wrote,
the change list, the SCANDEF and the chain report. The formats are given in the alnasl-scan
specification.

The worked example
==================

We use the link controller (see the Link controller document) in its reduced configuration: one
lane, three SRAMs, three clocks and 16 chains. Its make targets, in
``tests/cases/link_ctrl/flow/link_ctrl.mk`` and ``link_scan.mk``, are those of the full-size block,
with ``LINK_LANES=1``. Every command below runs from the top of a checkout, in the order given, with
the tools of the machine's image (see the README) and ``FLOW_HOME`` naming the ORFS flow folder. The
figures quoted are those of one run of these commands on a fresh clone, on a machine busy with other
work, with ``LINK_CORES=4`` (four threads). CI runs the same flow up to the tree as ``make
link-reduced-test`` and the early sign-off as ``make constraints-test``, with eight threads.

Build the planner and check both versions first:

.. code-block:: console

   $ cmake -S . -B build/planner -DCMAKE_BUILD_TYPE=Release >/dev/null
   $ cmake --build build/planner -j4 --target alnasl-plan
   $ build/planner/alnasl-plan --version
   alnasl-plan 2.0.0
   $ openroad -exit -no_init -no_splash <<'EOF'
   source tcl/alnasl/alnasl.tcl
   alnasl_scan -version
   EOF
   alnasl-scan 2.0.0

The two halves of the tool carry one version. The change list, the chain report and the SCANDEF
give it in their first line, so a result can always be traced to the tool that wrote it.

Preparing the netlist
=====================

Scan ports in the RTL
---------------------

The scan ports are written into the RTL from the start, so that the block's pinout never changes
and the SDC can name them before the chains exist. Until pass 1 they are read by no logic, and the
scan-out ports are tied low.

=============  =====  ==========  ======================================================
port           dir    width       in the link controller
=============  =====  ==========  ======================================================
``scan_in``    in     16          one per chain, read by nothing until stitching
``scan_out``   out    16          one per chain, ``assign scan_out = '0;``
``scan_en``    in     1           read by nothing until the swap connects every SE pin
``test_mode``  in     1           bypasses the reset synchronizers, so the reset pins
                                  drive the flops directly in test
=============  =====  ==========  ======================================================

The port names are free. The chain spec names them, and ``flow/scan_pins.tcl`` places every pair
``scan_in[i]``, ``scan_out[i]`` side by side on the south edge, spread evenly. A block whose scan
ports have other names needs its own pin script.

Clock gates and flops in synthesis
----------------------------------

``flow/synth.tcl`` runs the stock ORFS synthesis script with Yosys's ``clockgate`` just ahead of flop
mapping. With ``CLOCK_GATE_ARGS = -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE`` every inferred gate
is an ``ICGx1`` whose SE pin is tied low. Pass 1 later moves that pin onto the scan-enable tree.

Synthesis must map every flop to a cell that has a scan twin. On ASAP7 those are ``DFFHQNx1``
(twin ``SDFHx1``) and ``DFFLQNx1`` (twin ``SDFLx1``). The dont-use list on make's command line bars
the others. It goes on the command line because the platform's configuration sets
``DONT_USE_CELLS`` itself.

=========================================  =========================================================
pattern                                    reason
=========================================  =========================================================
``*x1p*_ASAP7*``, ``*xp*_ASAP7*``           the platform's own list of weak cells
``SDF*``, ``ICG*``                          no scan flop or clock gate from synthesis or repair; the
                                            swap and ``clockgate`` insert them
``DFFHQx4*``, ``DFFLQx4*``                  Yosys's default flops, which have no scan twin
``DFFHQNx2*``, ``DFFHQNx3*``,               larger flops that repair would size up to, without a
``DFFLQNx2*``, ``DFFLQNx3*``                scan twin
=========================================  =========================================================

The stock floorplan step repairs timing without applying ``DONT_USE_CELLS``, so
``PRE_FLOORPLAN_TCL = flow/pre_floorplan.tcl`` applies it first. Flops with an asynchronous set or
reset (``DFFASRHQNx1``) have no scan twin and stay as they are. The tool reports them off the chains.

The scan swap
-------------

``POST_FLOORPLAN_TCL = flow/scan_swap.tcl`` rebuilds every ``DFFHQNx1`` and ``DFFLQNx1`` as its scan
twin with the same name, place and nets, connects SE to the port named by ``SCAN_ENABLE_PORT`` and
ties SI low through the platform's tie cell (one tie cell for each pin after
``repair_tie_fanout``). It stops with ``FLW-0904`` if any flop without a twin is left, other than
the asynchronous set and reset flops. At the end it reads the SDC again, because the SDC's scan hop
exceptions name SI pins, which exist only from here on.

Build the reduced start (synthesis, floorplan with the swap, placement):

.. code-block:: console

   $ make link-start LINK_LANES=1 LINK_CORES=4
   ...
   stage.sh: 1_synth done in 67 s
   ...
   stage.sh: 2_floorplan done in 125 s
   ...
   stage.sh: 3_place done in 172 s
   $ grep FLW-0903 build/link_ctrl/lanes1-start/logs/asap7/link_ctrl/base/2_1_floorplan.log
   [INFO FLW-0903] scan_swap: 2248 flops replaced by scan flops

Each stage runs through ``flow/stage.sh``, which hashes the stage's inputs and settings and runs
the stage again only when they change. A second ``make`` of the same target prints ``is up to
date`` for every stage.

The chain spec
==============

The chain spec is a short Tcl file of SDC-like commands. The tool reads it in a safe interpreter
that knows only its own commands, so ``set``, ``source`` and loops are errors and every list is
written out. ``tests/cases/link_ctrl/chains.tcl`` is the link controller's::

    set_scan_chain_count 16
    set_scan_ports \
        -in  {scan_in[0] scan_in[1] ... scan_in[15]} \
        -out {scan_out[0] scan_out[1] ... scan_out[15]}
    set_scan_enable scan_en
    set_test_mode test_mode
    set_shift_period 10000

    # Every domain and edge may share a chain; lockup latches join them.
    set_scan_mix -all

    set_scan_option hold_target_ps 10

(The file lists all 16 ports of each kind.)

===============================================  ==============================================================
command                                          meaning
===============================================  ==============================================================
``set_scan_chain_count N``                       number of chains, which must equal the number of port pairs
``set_scan_ports -in LIST -out LIST``            scan-in and scan-out ports; chain ``i`` runs from ``in[i]``
                                                 to ``out[i]``
``set_scan_enable PORT``                         scan enable, 1 in shift
``set_test_mode PORT``                           test mode, 1 in test
``set_shift_case PORT VALUE``                    one more constant of the shift case analysis, for example
                                                 a clock mux select (repeatable); scan enable and test mode
                                                 are 1 without it
``set_shift_period PS``                          shift clock period in ps, needed by pass 2
``set_scan_mix -classes LIST``                   one mixing group of classes that may share a chain, each
                                                 ``CLOCKPORT/rise`` or ``CLOCKPORT/fall`` (repeatable)
``set_scan_mix -all``                            every class may share a chain with every other
``set_scan_exclude -inst NAME -reason TEXT``     keep a flop off the chains (reason ``excluded``)
``set_scan_dont_touch -inst NAME -reason TEXT``  treat as dont_touch (reason ``dont_touch``)
``set_scan_synchronizer -inst NAME``             treat as a synchronizer stage (reason ``synchronizer``)
``set_scan_option NAME VALUE``                   a planner setting from the table below
===============================================  ==============================================================

``NAME`` may hold ``*``. A class that no ``set_scan_mix`` names forms a group of its own, and every
group needs at least one chain.

The tool sees ``dont_touch`` only as the database's flag on an instance, and synthesis need not
carry an RTL ``dont_touch`` attribute to the flop it maps: the AES-GCM engine's netlist lost it on
``key_valid``, which went onto a chain in the tool's first run on that block. List every flop that
the block's owner keeps off the chains with ``set_scan_dont_touch`` (or ``set_scan_exclude``), as
``tests/cases/aes_gcm/chains_key_off.tcl`` does.

========================  =========  =====================================================================
option                    default    meaning
========================  =========  =====================================================================
``hold_target_ps``        20         hold slack that every hop must reach in pass 2 at the fast corner,
                                     measured like the flow's repair, with the SDC's uncertainty and
                                     derates
``slack_margin_ps``       20         a driver within this of the worst functional setup slack is
                                     protected: its hop is kept short or buffered
``route_margin``          1.2        routed length over grid length, used for the capacitance and slew
                                     limit of a hop
``channel_min_um``        10         a channel between macros narrower than this costs a penalty
``channel_penalty_um``    30         the penalty added to a hop for entering such a channel
``lockup_rise``           DLLx1      lockup latch after an ``SDFHx1`` launcher
``lockup_fall``           DHLx1      lockup latch after an ``SDFLx1`` launcher
``delay_cells``           see below  cells that pass 2 may use to fix hold, shortest first
========================  =========  =====================================================================

Masters are given without the library suffix. The default delay cells are ``BUFx2``, ``HB1xp67``,
``HB2xp67``, ``HB3xp67`` and ``HB4xp67``.

Some choices for a new block:

* Start from ``set_scan_mix -all``. It gives the best balance (the longest chain within one flop of
  the mean) and the tool puts the lockup latches in. Restrict mixing only when the tester needs it,
  for example ``set_scan_mix -classes {clk_core/rise clk_core/fall}`` to keep the core clock's flops
  among themselves.
* Set ``hold_target_ps`` to the flow's own hold margin (``HOLD_SLACK_MARGIN``, 10 ps here), since
  the flow's repair after the tree works to that margin with the same uncertainty and derates. The
  README's known issues record why a higher target did not pay on the link controller.
* Give ``set_shift_case`` for every pin that must be constant for the clocks to reach the flops in
  shift, such as a divider bypass. A flop whose clock does not trace to a port in shift stays off the
  chains as ``clock_uncontrolled``.
* Synchronizers are found by structure from the SDC's asynchronous clocks and inputs. List a stage
  that the structure does not show with ``set_scan_synchronizer``, and anything else that must stay
  off with ``set_scan_exclude`` and a reason, which the report repeats.

Hooks and flow settings
=======================

Pass 1
------

Pass 1 runs as a step of its own on a copy of the start. The make target copies the start's
results folder into the run's folder, renames ``3_place.odb`` to ``3_place_start.odb`` and runs
``flow/alnasl_pass1.tcl`` through ORFS's ``run`` target (``RUN_SCRIPT``). The script loads the
placed database and SDC as every ORFS step does (both Liberty corners, the wire RC), runs
``alnasl_scan -pass 1`` and writes the result as ``3_place.odb``, where the clock tree step reads it.

Pass 2
------

Pass 2 needs a place between the clock tree and the flow's repair. ORFS gives one when the stock
repair after the tree is skipped and the post-tree hook does the repair itself:

* ``SKIP_CTS_REPAIR_TIMING = 1`` skips the repair in ORFS's tree step.
* ``POST_CTS_TCL = flow/post_cts.tcl`` runs afterwards. It reads the SDC again with
  ``::clock_tree_built`` set, so the clocks are propagated, sources the file named by
  ``SCAN_POST_CTS_TCL`` when it is set, and then runs the flow's repair (``repair_timing_helper``),
  detailed placement and ``check_placement``.
* ``SCAN_POST_CTS_TCL = flow/alnasl_pass2.tcl`` saves the database as ``pass2_start.odb``, runs
  ``alnasl_scan -pass 2`` and saves the result as ``pass2_end.odb``, both in ``SCAN_OUT``.

A run without ``SCAN_POST_CTS_TCL`` (the stock baseline) gets the same repair, so the two back ends
differ only by the tool. Pass 2 reads the chains that pass 1 built from the database itself and
needs nothing else from pass 1.

Variables
---------

==========================  ===============================  ============================================
variable                    link controller                  meaning
==========================  ===============================  ============================================
``SCAN_SPEC``               ``chains.tcl`` of the case       the chain spec, both passes
``SCAN_PLANNER``            ``build/planner/alnasl-plan``    the planner program, both passes
``SCAN_OUT``                ``build/link_ctrl/VARIANT/``     folder for ``pass1``, ``pass2`` and the
                            ``alnasl``                       two databases of pass 2
``SCAN_POST_CTS_TCL``       ``flow/alnasl_pass2.tcl``        the scan step of the post-tree hook; empty
                                                             for a run without pass 2
``SCAN_PREVIOUS``           empty (``LINK_PREVIOUS``)        a netlist drop's previous chains, given to
                                                             both passes as ``-previous``
``SCAN_ENABLE_PORT``        ``scan_en``                      the port that the swap connects to SE
``ALNASL_ROOT``             the checkout                     where the hooks find ``tcl/alnasl``
``RUN_SCRIPT``              ``flow/alnasl_pass1.tcl``        pass 1, through ORFS's ``run`` target
``SKIP_CTS_REPAIR_TIMING``  1                                leaves the repair after the tree to the hook
``POST_CTS_TCL``            ``flow/post_cts.tcl``            the post-tree hook
==========================  ===============================  ============================================

The first five and ``RUN_SCRIPT`` are given on the make command line by ``link_scan.mk``, and the
rest are set in the case's ``flow/config.mk``. Every block sets ``ALNASL_ROOT`` in its own
configuration.

Back-end settings
-----------------

The back end is the stock one with these settings, by stage. They apply to the baseline and to the
tool's run alike.

=============  =======================================  =====================================================
stage          setting                                  why
=============  =======================================  =====================================================
clock tree     ``PRE_CTS_TCL`` with                     the SRAM clock pins are held off the tree while it
               ``MACRO_CLOCK_PINS = clk``               is built, then put on the nearest register leaf
clock tree,    ``HOLD_SLACK_MARGIN = 10``               hold margin of the flow's repair (ps)
routing
clock tree,    ``SETUP_SLACK_MARGIN = 150``             the repair works on every endpoint below 150 ps, so
routing,                                                the final setup slack does not hang on whether an
final                                                   endpoint happened to fail after the tree
clock tree,    ``MACRO_HOLD_UNCERTAINTY = 30``          a larger hold uncertainty at the SRAM clock pins,
routing                                                 for the flow's repair only (``flow/macro_hold.tcl``)
clock tree     ``HB*xp67`` allowed after the tree       the hold repair may use the delay cells that the
                                                        platform bars
clock tree,    repair capped at 10% of the instances    a hold repair that stalls ends with a warning
routing        (``flow/repair_cap.tcl``)
routing        ``PRE_GLOBAL_ROUTE_TCL``                 SRAMs off the track grid are moved onto it
=============  =======================================  =====================================================

``SETUP_SLACK_MARGIN`` and ``MACRO_HOLD_UNCERTAINTY`` go on the command line of the tree, routing
and final stages only (``LINK_BACKEND`` in ``link_ctrl.mk``), so the start is not rebuilt when they
change. The Link controller document derives both figures.

Make targets
------------

===========================  ====================================================================
target                       runs
===========================  ====================================================================
``link-start``               synthesis, floorplan with the swap, placement
``link-scan-pass1``          pass 1 on a copy of the start
``link-scan-cts``            the clock tree with pass 2 and the flow's repair
``link-scan-route``          global and detailed routing
``link-scan-final``          the finish stage; ``link-scan`` is the same
``link-drop-previous``       revision A's chains after the hand edits (``LINK_HAND_EDITS``), traced
                             for a netlist drop
===========================  ====================================================================

Each target runs the ones before it when their inputs have changed. ``LINK_LANES`` (4 by default)
selects the configuration, ``LINK_CORES`` the threads of each ORFS step, and ``LINK_SCAN`` the run's
folder under ``build/link_ctrl`` (``lanes1-scan`` here). Detailed routes take a slot of
``flow/slot.sh``, at most ``LINK_ROUTE_SLOTS`` (3) at once.

Running both passes
-------------------

.. code-block:: console

   $ make link-scan-cts LINK_LANES=1 LINK_CORES=4
   ...
   alnasl-scan: pass 1 done in 23 s
   stage.sh: 3_scan done in 58 s
   ...
   alnasl-scan: 104 hops below the hold target, planning round 2
   ...
   alnasl-scan: 1 hops below the hold target, planning round 3
   ...
   alnasl-scan: pass 2 done in 89 s
   stage.sh: 4_cts done in 236 s

The start took 6 min 5 s, and pass 1 with the tree 4 min 57 s. The second and third
rounds of pass 2 are normal. After the first round the tool times its result in the shift view, and
every hop that measures below the target goes back to the planner with its measured slack. The pass
ends when no hop misses, when a round removes no miss, after four rounds or after 600 s. The run
leaves:

===========================================================  ==========================================
file under ``build/link_ctrl/lanes1-scan``                   contents
===========================================================  ==========================================
``results/asap7/link_ctrl/base/3_place_start.odb``           the start, as pass 1 read it
``results/asap7/link_ctrl/base/3_place.odb``                 after pass 1
``alnasl/pass1/``, ``alnasl/pass2/``                         snapshot, plan, change list, SCANDEF,
                                                             report; ``views*`` hold the timing views'
                                                             logs and scripts
``alnasl/pass2_start.odb``, ``alnasl/pass2_end.odb``         before and after pass 2
``results/asap7/link_ctrl/base/4_cts.odb``                   after the flow's repair
===========================================================  ==========================================

The flow's repair after the tree found no setup endpoint below its 150 ps margin and inserted 246
hold buffers (``4_1_cts.log``). It works on every hold path that the functional SDC times, scan
hops included, and the shift checker and sign-off below judge what it leaves.

Reading the chain report
========================

``report.txt`` has a line for each chain, a ``hold_miss`` line for each hop below the target, an
``off`` line for each flop left off the chains, and totals. The first chain of the reduced block
after pass 2 (one line in the file)::

    chain 0 length 137 classes clk_rx/fall,clk_tx/fall,clk_rx/rise lockups 1 delay_cells 23
      buffers 0 port_buffers 2 wire_um 278.6 longest_hop_um 27.2 predicted_hold_ps 10.2
      measured_hold_ps 10.2 measured_setup_ps 4100.1

=====================  ===========================================================================
field                  meaning
=====================  ===========================================================================
``length``             scan flops on the chain (lockup latches not counted)
``classes``            clock port and edge of each run of flops, in chain order
``lockups``            lockup latches
``delay_cells``        delay cells for shift hold (``scan_hold_*``)
``buffers``            buffers for long hops and protected drivers (``scan_buffer_*``)
``port_buffers``       buffers next to the scan-in and scan-out ports (``scan_port_*``)
``wire_um``            the planner's estimate of the chain's wire
``longest_hop_um``     the longest hop in that estimate
``predicted_hold_ps``  the planner's lowest predicted hold slack (``-`` in pass 1)
``measured_hold_ps``   the lowest hold slack that the shift view measured, port hops included
``measured_setup_ps``  the lowest shift setup slack that the shift view measured
=====================  ===========================================================================

The chain above starts with the falling-edge flops of the receive and transmit clocks and ends on
rising-edge receive flops. Its one lockup latch sits between the ``clk_rx/fall`` and ``clk_tx/fall``
runs. Falling-edge flops always come first on a chain, so a fall-to-rise change needs no latch.

The totals of the two passes of the reduced block:

=============================  ======================  ======================
figure (from ``report.txt``)   pass 1                  pass 2
=============================  ======================  ======================
scan flops, chains             2,182 on 16             2,182 on 16
longest chain, over the mean   137, 1.0046             137, 1.0046
flops off the chains           80 ``synchronizer``     80 ``synchronizer``
lockup latches                 3                       3
port buffers                   32                      32
delay cells                    0                       427
cells added by the pass        35, 2.9889 um2          427, 25.5879 um2
lowest measured hold slack     -3.9 ps                 10.0 ps
``hold_miss`` lines            12                      0
lowest measured setup slack    4,154.2 ps              4,100.1 ps
planner's wire estimate        3,385.6 um              4,108.6 um
=============================  ======================  ======================

Hold in pass 1 is measured with ideal clocks, before the tree exists, so its ``hold_miss`` lines
are for information only. Pass 2's figures are the ones that count. The wire figures are the
planner's estimates, and the routed scan wire is measured after routing (see below).

Off-chain flops
---------------

Every flop is on a chain or has exactly one reason code, and the first rule that holds gives it:

======================  =========================================================  ==========================================
code                    the flop is                                                what to do
======================  =========================================================  ==========================================
``excluded``            listed by ``set_scan_exclude``                             nothing; the detail is the owner's reason
``synchronizer``        a stage of a synchronizer, by structure or by the spec     check that the source named is truly
                                                                                   asynchronous
``dont_touch``          dont_touch in the database or by the spec                  clear the flag if the flop may be chained
``no_scan_cell``        not a scan flop, and the library has no scan twin          expected for asynchronous set or reset
                                                                                   flops; otherwise the swap missed it
``clock_uncontrolled``  a flop whose clock does not reach a clock port in shift    add ``set_shift_case`` for the mux or
                        (a divider output, a gate that stays closed)               divider bypass, or accept it
``shift_uncontrolled``  a flop whose SE is not 1 under the shift case analysis     connect SE to the scan enable
======================  =========================================================  ==========================================

On the reduced block all 80 flops off the chains are synchronizer stages. The detail names the
source::

    off u_core_reset_sync.release_stage\[0\]$_DFF_PN0_ synchronizer "first stage from port rst_core_n"
    off u_core_reset_sync.release_stage\[1\]$_DFF_PN0_ synchronizer "stage 2 after u_core_reset_sync.release_stage\[0\]$_DFF_PN0_"

The reset synchronizers (``DFFASRHQNx1``) report ``synchronizer`` rather than ``no_scan_cell``
because the synchronizer rule comes first. Either way they stay off.

Checking the result
===================

The shift checker
-----------------

The shift checker simulates the netlist in shift mode against the SCANDEF, so it shows that every
chain shifts as written, lockup latches and clock gates included. On the post-tree database:

.. code-block:: console

   $ SHIFT_CHECK_JOBS=4 tests/cases/link_ctrl/flow/shift_check.sh lanes1-scan
   ...
   chain        ports                         flops latches stream         state          result
   chain_0      scan_in[0] -> scan_out[0]       137       1 ok             ok             pass
   ...
   chain_15     scan_in[15] -> scan_out[15]     136       0 ok             ok             pass

   chains 16, scan flops 2182, longest 137, mean 136.38, longest over mean 1.0046
   chain count: 16, expected 16: met
   balance: 1.0046, limit 1.01: met
   verdict: PASS
   16 passed, 0 failed

The script writes the netlist of the stage (``4_cts`` unless a second argument names another) and
checks it against pass 2's SCANDEF with the chain count and the 1.01 balance bar. It exits 0 only
when every chain passes and both bars are met. ``SHIFT_CHECK_JOBS`` sets the jobs of its Verilator
build (8 unless given). The checker has zero delay, so it says nothing about timing, which is
sign-off's job.

Constraints for scan
--------------------

The tool reads only the block's functional SDC. It builds its own shift view from it and from the
chain spec, so the shift-mode SDC is for sign-off alone. Both SDCs need some lines for scan.

In the functional SDC (``constraints/link_ctrl.sdc``):

* The scan ports get budgets like any other port, here against ``clk_core`` from the mean clock
  arrival. The tool's shift view keeps these budgets, so the hops from a scan-in port and into a
  scan-out port are timed for hold. Note that the crossings from ``clk_core`` to the other clocks
  carry no hold check, so in the flow's own view a scan-in hop into a transmit or receive flop is
  not timed for hold (see Sign-off).
* ``scan_en`` and ``test_mode`` get a maximum delay and no hold check, but no case analysis, so
  the scan hops stay timed for hold in the flow.
* Every SI pin and lockup latch D pin gets a maximum delay at the longest crossing bound
  (3.8 ns). An SI pin is selected only in shift, where the clocks run at 10 ns, so its setup at the
  functional period means nothing. A bound rather than a false path keeps the hops that join two
  domains bounded like every other crossing.
* ``set_propagated_clock`` is set when ``::clock_tree_built`` is 1, which the post-tree hook sets.

In the shift-mode SDC (``constraints/link_ctrl_shift.sdc``):

* Every clock runs at the spec's shift period (10 ns), in phase at its port.
* ``test_mode`` and ``scan_en`` are held at 1 by case analysis.
* Uncertainty, derates, drivers, loads and every port budget are the functional ones, because the
  D pins of ``SDFHx1`` and ``SDFLx1`` keep their hold check while SE is 1.
* The bounds of the clock crossings go to the receiving registers' D pins (and the SRAMs' data
  pins), not between clocks. With the clocks in phase, a bound between clocks would time every
  functional crossing for hold. Scan hops end on SI pins, so a hop from one domain to another stays
  timed for setup and hold.

``constraints/link_ctrl_test_off.sdc`` adds ``test_mode`` at 0 to the functional mode for
sign-off.

Sign-off
--------

``signoff/link_ctrl.toml`` names the run by ``variant`` and the database by ``stage`` (``6_final``
unless given). It times two modes: ``func`` (the functional SDC with test mode off) at SS, FF and
TT, and ``shift`` at SS and FF. Right after pass 1 its early checks judge the constraints (the SDC
against the specification's limits, every path constrained, every exception justified) on the
stitched but unrouted block:

.. code-block:: console

   $ signoff run signoff/link_ctrl.toml -D variant=lanes1-scan -D start=lanes1-start --early build/link_ctrl/lanes1-scan/results/asap7/link_ctrl/base/3_place.odb -j 4
   ...
   PASS  placement    2 of 2 items passed, 2 s
   PASS  exceptions   3 of 3 items passed, 26 s
   PASS  sdc          24 of 24 items passed, 26 s
   PASS  constrained  19 of 19 items passed, 26 s
   ...
   SIGNOFF PARTIAL link_ctrl-lanes1-scan (not signed off): 4 passed; ...

An early run never ends better than ``PARTIAL``. Slack, clocks and the electrical limits are judged
on the routed block with extracted parasitics, so we route the reduced block, run the shift checker
again on the routed netlist and time both modes. The detailed route of the reduced block took
62 min on two threads, beside three full-size routes, and peaked at 4.3 GB (``5_2_route.log``).

.. code-block:: console

   $ make link-scan LINK_LANES=1 LINK_CORES=2
   ...
   stage.sh: 5_route done in 4148 s
   ...
   stage.sh: 6_final done in 186 s
   $ SHIFT_CHECK_JOBS=2 tests/cases/link_ctrl/flow/shift_check.sh lanes1-scan 6_final
   ...
   verdict: PASS
   16 passed, 0 failed
   $ signoff run signoff/link_ctrl.toml -D variant=lanes1-scan -D start=lanes1-start --only timing -j 2
   ...
   FAIL  slack        34 of 35 items passed, 109 s
           fail hold/shift/FF: -0.008298 ns (at least 0), scan_in[5] to u_lane[0].u_rx.pos_half[21]$_DFF_P_/SI; 3 of 4605 endpoints miss, by 0.01276 ns in all
   ...
   SIGNOFF FAIL link_ctrl-lanes1-scan (not signed off): 7 passed; failed: slack; ...

The last command exits 1. Its worst slacks (``build/signoff/link_ctrl-lanes1-scan/report.json``):

==============  ===================  ===================
mode, corner    worst setup slack    worst hold slack
==============  ===================  ===================
func, SS        +244.8 ps            +35.4 ps
func, FF        +699.2 ps            +5.3 ps
func, TT        +535.1 ps            +18.4 ps
shift, SS       +521.8 ps            +6.3 ps
shift, FF       +894.7 ps            **-8.3 ps**
==============  ===================  ===================

Electrical limits, clocks, corners, parasitics and the constraint checks pass. The three misses
are the hops from ``scan_in[5]``, ``scan_in[6]`` and ``scan_in[1]`` into the first flop of their
chains, which are rising-edge flops of ``clk_rx`` (slacks -8.3, -4.1 and -0.3 ps). Pass 2 predicted
each of them at 10 ps or more from the shift mode's port delays. The scan ports are timed against
the mean ``clk_core`` arrival, and the functional SDC has no hold check from ``clk_core`` to
``clk_rx``, so in the flow's own view these hops are unconstrained for hold and the repair at global
routing never sees them. After routing the mean ``clk_core`` arrival fell and the ``clk_rx`` leaves
came later than pass 2 saw, so the margin it left was lost. This is listed under Known limits.

Scan wire and area
------------------

``tests/cases/link_ctrl/flow/scan_metrics.sh`` measures the routed scan wire and the cells that the
chains added since the start, split into the tool's cells and the flow's. It takes the run's
folder name and the change lists of both passes:

.. code-block:: console

   $ tests/cases/link_ctrl/flow/scan_metrics.sh lanes1-scan build/link_ctrl/lanes1-scan/alnasl/pass1/changes.tcl build/link_ctrl/lanes1-scan/alnasl/pass2/changes.tcl
   ...
   scan_wire_um: 5156.988
   ...
   total_wire_um: 46832.776
   ...
   scan_area_um2: 39.5555
   scan_area_percent: 2.107
   std_cell_area_um2: 1877.1604
   tool_cells: 462
   tool_area_um2: 28.5768
   tool_masters: BUFx2_ASAP7_75t_R=32 DHLx1_ASAP7_75t_R=1 DLLx1_ASAP7_75t_R=2 HB1xp67_ASAP7_75t_R=391 HB2xp67_ASAP7_75t_R=26 HB3xp67_ASAP7_75t_R=9 HB4xp67_ASAP7_75t_R=1
   ...
   flow_cells: 133
   flow_area_um2: 10.9787
   flow_masters: BUFx2_ASAP7_75t_R=89 HB4xp67_ASAP7_75t_R=44
   ...

The tool's 462 cells are the 32 port buffers, the three lockup latches and the 427 delay cells of
the chain reports. The flow added 133 more on scan-only nets, in its repair after the tree and at
global routing. Together they come to 2.107% of the standard-cell area, above the 2% that the
release bar allows on the full-size block. The reduced block is not judged against that bar, but
its figure shows the same split as known issue 2 of the README. The Scan metrics document defines
both figures.

When the tool stops
===================

Bad or unsupported input stops the tool with a message that starts with ``alnasl-scan:`` and names
the cause. The database is written only after every check has passed, so an error leaves it as it
was. In the flow the step then fails, its stamp is not written, and the next ``make`` runs it again.
The snapshot, the plan and the views' logs written before the error stay in the pass's folder.

=================================  ================================================  ==========================================
error                              cause                                             what to do
=================================  ================================================  ==========================================
``unknown port``                   a spec port is not a port of the block            check the name and the bus form
                                                                                     (``scan_in[2]``) against the RTL
``port count``                     the scan-in and scan-out lists differ in length,  give one scan-in and one scan-out port
                                   or from the chain count                           for every chain
``chain count above scan flops``   fewer chainable flops than chains                 check the swap's ``FLW-0903`` count and
                                                                                     any ``*`` in the exclusions
``class without a chain``          the mixing rules leave more groups than chains    join classes with ``set_scan_mix`` or
                                                                                     raise the chain count
``unplaced design``                an instance is unplaced                           run the pass after placement, and place
                                                                                     cells that a script added later
``no clock arrival``               pass 2: a chained flop gets no clock in the       find where its clock stops (the message
                                   shift view                                        names the flop), and add
                                                                                     ``set_shift_case`` for a mux or bypass
``unconstrained hop``              pass 2: a hop is not timed for hold in the        remove the false path or case analysis
                                   shift view                                        that covers the SI pin in the SDC
``unknown command``                the spec uses a command it does not know,         write the lists out in full
                                   ``set`` and ``source`` included
``bad snapshot or plan``           a name with a space, or a fault in the tool       rename; otherwise keep the pass's folder
                                                                                     and report it
=================================  ================================================  ==========================================

A netlist drop adds six errors of its own (see Netlist drop). A few more messages come from the
session rather than the input. ``no signal wire RC is set`` and ``no Liberty library is loaded``
mean that the pass was called outside a session loaded as ORFS loads it.
``no slow twin of Liberty file`` (or ``fast``) means that one corner's Liberty is missing, and the
block needs ``CORNERS = slow fast``. ``option NAME: no library cell matches`` names a master in the
spec's options that the Liberty lacks. ``planner ... is not an executable file`` means that the
planner is not built. The alnasl-scan inside OpenROAD document lists every message.

The bad-input cases show seven of these errors on the small test blocks (``unconstrained hop`` and
``bad snapshot or plan`` are not among them). Each case runs the tool in its own session and checks
the message, and that neither the database, Verilog nor a plan was written. The script builds the
small blocks first when their inputs have changed:

.. code-block:: console

   $ tests/cases/errors/run.sh
   ...
   PASS chain_count: alnasl-scan: chain count above scan flops: 2 chains, 0 chainable flops
   PASS class_without_chain: alnasl-scan: class without a chain: 6 mixing groups hold flops, 4 chains
   PASS no_clock_arrival: alnasl-scan: no clock arrival: chain 1 element valid_q$_SDFF_PP0_ has no clock at CLK in the shift view
   PASS port_count: alnasl-scan: port count: 2 scan-in and 1 scan-out ports for 2 chains
   PASS unknown_command: alnasl-scan: chain spec: unknown command set_scan_max_length in ...
   PASS unknown_port: alnasl-scan: unknown port scan_in[2]
   PASS unplaced: alnasl-scan: unplaced design: instance valid_q$_SDFF_PP0_ is unplaced

(The message of ``unknown_command`` ends with the spec's full path.) The messages are the ones a
block owner sees, and ``tests/cases/errors/README.rst`` gives the fault behind each.

Replaying a change list
=======================

Every edit of a pass goes through one edit layer and is written to the change list, one primitive
edit per line, with the place that the legalizer chose for each new cell. ``alnasl_replay`` applies
the list to the database that the pass started from, in a safe interpreter that knows only the edit
commands, and undoes everything if a line fails.

======  ===================================  ==================================  ==============================
pass    start from                           change list                         gives
======  ===================================  ==================================  ==============================
1       ``results/.../3_place_start.odb``    ``alnasl/pass1/changes.tcl``        ``results/.../3_place.odb``
2       ``alnasl/pass2_start.odb``           ``alnasl/pass2/changes.tcl``        ``alnasl/pass2_end.odb``
======  ===================================  ==================================  ==============================

To replay pass 2 of the reduced block and compare the result with the pass's own:

.. code-block:: console

   $ mkdir -p build/replay
   $ openroad -exit -no_init -no_splash <<'EOF'
   read_db build/link_ctrl/lanes1-scan/alnasl/pass2_start.odb
   source tcl/alnasl/alnasl.tcl
   alnasl_replay -changes build/link_ctrl/lanes1-scan/alnasl/pass2/changes.tcl
   write_verilog build/replay/replayed.v
   write_def build/replay/replayed.def
   EOF
   $ openroad -exit -no_init -no_splash <<'EOF'
   read_db build/link_ctrl/lanes1-scan/alnasl/pass2_end.odb
   write_verilog build/replay/pass2_end.v
   write_def build/replay/pass2_end.def
   EOF
   $ cmp build/replay/replayed.v build/replay/pass2_end.v && cmp build/replay/replayed.def build/replay/pass2_end.def && echo same
   same

The netlist and every place are the same. A replay does not run the planner or the timer, so it
takes about a second. Use it to bring the chains to a copy of the design that was taken before the
pass. A database that differs from the pass's start (a netlist drop, a hand edit) may make a line
fail, and the replay is then undone as a whole.

Netlist drop
============

A netlist drop is a new revision of the block, synthesized and placed again on the same floorplan.
Most flops keep their names, some are new and some are gone. The test program's chain map, the
diagnosis files and any hand edits refer to the previous revision's chains, so the new chains
should differ from them as little as the bars allow. Both passes then take the previous chains as a
SCANDEF with ``-previous``. A previous flop that the new netlist still has under the same name, and
still puts on the chains, is a survivor. Each survivor stays on its previous chain and two survivors
that were neighbours stay neighbours, unless a rule of the tool breaks the hop between them or
breaking it saves more wire or delay cells than the change cost (``change_cost_um``, 0.6 um). New
flops go to the chains with room, and the neighbours of a gone flop are joined. Without
``-previous`` each pass is the fresh one described above.

The reduced drop case is revision B of the one-lane link controller against revision A's chains.
Revision B (Revisions in the Link controller document) adds a register stage on each edge at the
transmit outputs and at the receive inputs, and halves the core's output queue. The drop takes four
steps: trace revision A's chains after the hand edits, build revision B's start, run both passes
with the previous chains, and check the result. CI runs the same steps without hand edits as
``make link-drop-reduced-test``. The figures in this section are those of one run on a fresh clone
with ``LINK_CORES=2`` (two threads), after the planner build of the worked example.

The previous chains
-------------------

The previous chains are taken from the database as the owner left it, not from pass 2's SCANDEF.
The flow's repair after the tree puts hold buffers on some scan hops, and an owner may move flops
by hand, so only the nets show the chains that the tester will shift. ``alnasl_scan -trace -spec
chains.tcl -out DIR`` follows each chain from its scan-in port through the nets to its scan-out
port and writes ``DIR/scan.def``. It passes the tool's cells and any other buffer that leads to
exactly one scan input, lockup latch or the chain's own scan-out port, and it changes nothing. A
chain that ends, forks, loops or reaches another port stops it with ``broken chain`` (see When a
drop stops).

Hand edits are written by flop name, because the scan nets between the flops are renamed by every
run. ``flow/hand_edits.tcl`` reads a file with one edit a line, the names written as in the SCANDEF
(brackets escaped):

=============  =========================================================================
edit           effect
=============  =========================================================================
``swap A B``   flops A and B trade places, on one chain or on two
``move F``     F leaves its chain and goes in ahead of the nearest flop of its class on
               another chain that starts its chain or follows a flop of the class
=============  =========================================================================

The script takes the classes from the pass-2 plan of the run whose database is loaded, and writes
the edits as a change list of ``alnasl::connect`` lines for that database, which ``alnasl_replay``
then applies. Each SI pin that changes takes the hop net of its new predecessor, so the delay cells
and buffers of a hop stay with the flop that drives it. The script stops before it writes anything
when an edit would put two classes next to each other without a lockup latch, would change the last
element of a chain, or names a flop that is on no chain. For a move, both neighbours of the flop on
its own chain must be flops of its class (or one of them the chain's start).

``make link-drop-previous`` does all of this for revision A. It runs revision A's
``link-scan-cts`` when its inputs have changed, copies the tree stage's database into the folder
``lanes1-drop-previous``, and runs ``flow/alnasl_trace.tcl`` there. That script makes and replays
the change list of the edits file named by ``LINK_HAND_EDITS``, writes the edited database as
``4_cts_edited.odb`` and traces it. The full-size block's edits are in
``tests/cases/link_ctrl/drop/hand_edits.txt``, and the reduced block has none unless they are
given. We give it the same two edits, made on lane 0, in a file under ``build``:

.. code-block:: console

   $ cat > build/hand_edits.txt <<'EOF'
   swap u_lane\[0\].u_core_tx.row_queue\[0\]\[33\]$_DFFE_PP_ u_lane\[0\].u_core_tx.row_queue\[0\]\[2\]$_DFFE_PP_
   move u_lane\[0\].u_flush_leader.state\[1\]$_SDFF_PP0_
   EOF
   $ make link-drop-previous LINK_LANES=1 LINK_CORES=2 LINK_HAND_EDITS=build/hand_edits.txt
   ...
   alnasl-scan: pass 2 done in 58 s
   stage.sh: 4_cts done in 172 s
   ...
   hand edits: swap u_lane\[0\].u_core_tx.row_queue\[0\]\[33\]$_DFFE_PP_ (chain 14) with u_lane\[0\].u_core_tx.row_queue\[0\]\[2\]$_DFFE_PP_ (chain 13)
   hand edits: move u_lane\[0\].u_flush_leader.state\[1\]$_SDFF_PP0_ from chain 7 to chain 8 ahead of u_lane\[0\].u_message_fifo.storage\[3\]\[20\]$_DFFE_PP_ (9.3 um away)
   hand edits: 7 connections in .../build/link_ctrl/lanes1-drop-previous/trace/hand_edits_changes.tcl
   alnasl-scan: traced 16 chains of 2182 flops into .../build/link_ctrl/lanes1-drop-previous/trace/scan.def
   stage.sh: trace done in 23 s

From a fresh clone the target builds revision A's start and runs both passes first, which took
9 min 3 s here. After the worked example above only the trace runs. The edits name flops of our
run of revision A, and another run may put them elsewhere. An edit that no longer fits stops the
trace with a message that starts with ``hand edits:`` and names it. The swap changes four
connections and the move three, and the traced SCANDEF differs from revision A's pass-2 SCANDEF
only where the edits put the three flops.

Running both passes with the previous chains
--------------------------------------------

Revision B gets a start of its own, with revision A's floorplan, SRAM places and pin places.
``LINK_REVISION=B`` puts its folders under ``build/link_ctrl/lanes1-revB-*``, and ``LINK_PREVIOUS``
names the traced SCANDEF:

.. code-block:: console

   $ make link-start LINK_LANES=1 LINK_REVISION=B LINK_CORES=2
   ...
   stage.sh: 3_place done in 123 s
   $ make link-scan-cts LINK_LANES=1 LINK_REVISION=B LINK_CORES=2 LINK_PREVIOUS=build/link_ctrl/lanes1-drop-previous/trace/scan.def
   ...
   alnasl-scan: pass 1 done in 16 s
   stage.sh: 3_scan done in 34 s
   ...
   alnasl-scan: 114 hops below the hold target, planning round 2
   ...
   alnasl-scan: pass 2 done in 54 s
   stage.sh: 4_cts done in 149 s

The start took 4 min 15 s and the two passes with the tree 3 min 5 s. ``LINK_PREVIOUS`` reaches
both hooks as ``SCAN_PREVIOUS``, and each adds ``-previous`` to its ``alnasl_scan`` line. The
SCANDEF is an input of both stages, so a new trace runs both passes again. The run leaves the same
files as any other (see Running both passes) in ``build/link_ctrl/lanes1-revB-scan``. The snapshot
of each pass also lists the previous chains, and the plan and chain report of each pass add the
change figures.

Reading the change figures
--------------------------

With previous chains, the chain report adds a ``change`` line for each previous chain, a line for
every flop that moved between chains, was added or is gone, a ``broken`` line for every previous
hop that the pass broke, and totals. Previous chain 0 after pass 1::

    change 0 survivors_kept 69 moved_in 69 moved_out 0 added 1 gone 67 hops_survivors 53 hops_kept 7

==================  ============================================================================
field               meaning
==================  ============================================================================
``survivors_kept``  survivors of this previous chain that are still on it
``moved_in``        survivors of other previous chains that are now on it
``moved_out``       survivors of this previous chain that are now on another
``added``           flops on it that no previous chain held
``gone``            flops of this previous chain that the design no longer chains
``hops_survivors``  previous hops of this chain between two survivors (port hops not counted)
``hops_kept``       of them, those whose two flops are still next to each other in shift order
==================  ============================================================================

Revision A's chain 0 held the output queue that revision B halved, so it lost 67 flops and took in
69 survivors from other chains to fill the room. The other lines name the flop and the chain, and
give a reason::

    moved u_lane\[0\].u_core_control.phase\[0\]$_DFF_P_ 7 0 wire
    added _16247_ 0 new
    gone u_lane\[0\].u_core_rx.output_queue\[2\]\[3\]$_DFFE_PP_ 0 not_found
    broken 0 u_lane\[0\].u_core_rx.output_queue\[0\]\[3\]$_DFFE_PP_ u_lane\[0\].u_core_rx.output_queue\[2\]\[3\]$_DFFE_PP_ gone

A ``moved`` line gives the flop, the chain it came from and the chain it is on. An ``added`` line
gives the chain and ``new`` (or ``class`` for a flop whose clock or edge changed), a ``gone`` line
the previous chain and the reason, which is ``not_found`` or the flop's off-chain code. A ``broken``
line gives the previous chain and the two flops of the hop in shift order. Every previous hop is
kept or has exactly one reason:

=============  ======  ==========================================================================
reason         pass    the hop was broken because
=============  ======  ==========================================================================
``gone``       1       one of its flops is gone
``class``      1       one of its flops changed class, or the class order of the chain separates
                       them
``balance``    1       one of its flops was moved to another chain by the balance rule
``added``      1, 2    an added flop or a balance move was put between its flops (in pass 2, a
                       flop new since pass 1)
``limit``      1, 2    it is longer than its driver's hop limit
``slack``      1, 2    its driver is protected for functional setup and the hop is too long
``wire``       1, 2    a shorter order, or a move of one of its flops to another chain, saved more
                       than the change cost
``hold``       2       breaking it saved delay cells or hold deficit worth more than the change
                       cost
=============  ======  ==========================================================================

Pass 2 reads the chains that pass 1 built. Its ``moved`` and ``broken`` lines are only what pass 2
changed against them, and its ``hops_kept_before`` and ``hops_rejoined`` give the hops that pass 1
had kept and those that pass 1 broke and pass 2 joined again. The totals of both passes:

===================================  ===========================  ===========================
figure (from ``report.txt``)         pass 1                       pass 2
===================================  ===========================  ===========================
previous flops                       2,182                        2,182
survivors                            2,098                        2,098
survivors on their previous chain    1,219                        1,173
balance moves (minimum)              0 (0)                        none, swaps only
other moves                          879 ``wire``                 37 ``wire``, 42 ``hold``
added flops                          107                          107
gone flops                           84 ``not_found``             84 ``not_found``
previous hops                        2,166                        2,166
of them, between survivors           2,055                        2,055
kept                                 527 (``share`` 0.2564)       376 (``share`` 0.1830)
kept as built                        \-                           527
joined again                         \-                           67
broken in the pass                   111 ``gone``, 11 ``added``,  185 ``hold``, 33 ``wire``
                                     1,517 ``wire``
scan flops                           2,205                        2,205
longest chain over the mean          1.0086                       1.0086
lockup latches                       9                            9
delay cells                          0                            396
planner's wire estimate              3,566.7 um                   4,010.4 um
===================================  ===========================  ===========================

``share`` is the kept hops over the previous hops between survivors. Revision B's parameters add
92 flops and remove 68. The other 15 added and 16 gone flops are those that synthesis names
differently in the two revisions, mostly by number (``_16929_``). Revision B
was placed afresh, so most survivors sit far from their previous chain's neighbours, and 879 of
them moved to another chain for wire. The hops that pass 1 breaks are nearly all ``wire``, and
those that pass 2 breaks nearly all ``hold``. Pass 2 applies no balance rule, so its
``balance_moves`` is 0.

To see what became of the hand edits, look for their flops in the ``moved`` and ``broken`` lines
of both reports:

.. code-block:: console

   $ grep -E '^(moved|broken)' build/link_ctrl/lanes1-revB-scan/alnasl/pass1/report.txt build/link_ctrl/lanes1-revB-scan/alnasl/pass2/report.txt | grep -F -e 'row_queue\[0\]\[33\]$' -e 'row_queue\[0\]\[2\]$' -e 'flush_leader.state\[1\]'
   build/link_ctrl/lanes1-revB-scan/alnasl/pass1/report.txt:moved u_lane\[0\].u_core_tx.row_queue\[0\]\[2\]$_DFFE_PP_ 14 13 wire
   build/link_ctrl/lanes1-revB-scan/alnasl/pass1/report.txt:moved u_lane\[0\].u_flush_leader.state\[1\]$_SDFF_PP0_ 8 0 wire
   build/link_ctrl/lanes1-revB-scan/alnasl/pass1/report.txt:broken 8 u_lane\[0\].u_data_fifo.write_gray\[0\]$_SDFFE_PP0P_ u_lane\[0\].u_flush_leader.state\[1\]$_SDFF_PP0_ wire
   build/link_ctrl/lanes1-revB-scan/alnasl/pass1/report.txt:broken 8 u_lane\[0\].u_flush_leader.state\[1\]$_SDFF_PP0_ u_lane\[0\].u_message_fifo.storage\[3\]\[20\]$_DFFE_PP_ wire
   build/link_ctrl/lanes1-revB-scan/alnasl/pass1/report.txt:broken 13 u_lane\[0\].u_core_tx.row_queue\[0\]\[3\]$_DFFE_PP_ u_lane\[0\].u_core_tx.row_queue\[0\]\[33\]$_DFFE_PP_ wire
   build/link_ctrl/lanes1-revB-scan/alnasl/pass1/report.txt:broken 14 u_lane\[0\].u_core_tx.row_queue\[0\]\[35\]$_DFFE_PP_ u_lane\[0\].u_core_tx.row_queue\[0\]\[2\]$_DFFE_PP_ wire
   build/link_ctrl/lanes1-revB-scan/alnasl/pass1/report.txt:broken 14 u_lane\[0\].u_core_tx.row_queue\[0\]\[2\]$_DFFE_PP_ u_lane\[0\].u_data_fifo.storage\[11\]\[32\]$_DFFE_PP_ wire
   build/link_ctrl/lanes1-revB-scan/alnasl/pass2/report.txt:broken 13 u_lane\[0\].u_core_tx.row_queue\[0\]\[33\]$_DFFE_PP_ u_lane\[0\].u_core_tx.row_queue\[0\]\[34\]$_DFFE_PP_ hold

Neither edit survived. Pass 1 sent ``row_queue[0][2]`` back to chain 13 and moved
``state[1]`` on to chain 0, both for wire, and pass 2 broke the last hop of the swap for hold. The
tool cannot tell a hand edit from any other previous hop, so an edit that costs more than the
change cost is undone like one. An edit that must stay is made again on the new revision.

Checking the drop
-----------------

The shift checker judges the new chains as it judges any run, and ``drop_check.sh`` checks the
change figures of both reports against each other:

.. code-block:: console

   $ SHIFT_CHECK_JOBS=2 tests/cases/link_ctrl/flow/shift_check.sh lanes1-revB-scan
   ...
   chains 16, scan flops 2205, longest 139, mean 137.81, longest over mean 1.0086
   chain count: 16, expected 16: met
   balance: 1.0086, limit 1.01: met
   flops: 2285 in the netlist, 2205 on chains, 80 off the chains: met
   verdict: PASS
   16 passed, 0 failed
   $ tests/cases/link_ctrl/flow/drop_check.sh lanes1-revB-scan
   met    balance moves at the minimum: 0 moves, minimum 0
   met    pass 1: a moved line for every balance and wire move: 879 moved lines, reasons ['wire']
   ...
   met    pass 2 starts from the chains of pass 1: 527 kept hops as built, 527 after pass 1
   met    both passes count the same previous hops: 2166 and 2166 previous hops
   met    drop: every previous hop kept or broken once, with one reason: 376 kept + 1639 broken in pass 1 - 67 joined again + 218 broken in pass 2, of 2166 previous hops; by reason added 11 gone 111 hold 185 wire 1550

The shift checker's ``flops`` line shows that every flop of the netlist is on exactly one chain or
off the chains with a reason. ``drop_check.sh`` passes its further options to
``tools/drop_check.py``, whose ``--share1`` and ``--share2`` judge the kept share after each pass
against a target, as the full-size drop does with the targets of the Link controller document
(Drop targets). The reduced block has no share target. It exits 0 when every check is met, 1 when
one is missed and 2 when a report lacks a figure.

A fresh restitch of the same start shows what the new chains would keep by chance. We stitch
revision B again without the previous chains, under another run name, and compare each result with
the previous chains by ``tools/drop_compare.py``, which reads the SCANDEFs alone:

.. code-block:: console

   $ make link-scan-cts LINK_LANES=1 LINK_REVISION=B LINK_CORES=2 LINK_SCAN_NAME=fresh
   ...
   stage.sh: 4_cts done in 143 s
   $ tools/drop_compare.py build/link_ctrl/lanes1-drop-previous/trace/scan.def build/link_ctrl/lanes1-revB-fresh/alnasl/pass2/scan.def
   previous flops 2182 on the new chains 2098 on the same chain 567
   new flops not on the previous chains 107
   previous hops 2166 between flops still chained 2055 kept 62 share 0.0302
   previous hops kept on another chain, both flops moved together 158
   $ tools/drop_compare.py build/link_ctrl/lanes1-drop-previous/trace/scan.def build/link_ctrl/lanes1-revB-scan/alnasl/pass2/scan.def
   previous flops 2182 on the new chains 2098 on the same chain 1173
   new flops not on the previous chains 107
   previous hops 2166 between flops still chained 2055 kept 229 share 0.1114
   previous hops kept on another chain, both flops moved together 147

======================================  ==============  ==============
after pass 2                            fresh           drop
======================================  ==============  ==============
survivors on their previous chain       567             1,173
previous hops kept on the same chain    62              229
kept on another chain                   158             147
kept in all, share                      220, 10.7%      376, 18.3%
======================================  ==============  ==============

The chain report's ``hops_kept`` counts both kinds, so its 376 is the 229 and 147 here. The fresh
pass gives the port pairs by cost, so its chain numbers have no tie to the previous ones and few
of its hops stay on the same chain.

When a drop stops
-----------------

The drop adds six errors to those of When the tool stops. An unreadable SCANDEF and a broken chain
are found while the design is read, and the planner makes the other checks before it plans, so each
of them stops the pass before any edit and leaves the database as the pass found it:

=================================  =================================================  ==========================================
error                              cause                                              what to do
=================================  =================================================  ==========================================
``previous chains unreadable``     the SCANDEF does not parse (the message names the  give the SCANDEF that the trace wrote,
                                   file and line)                                     whole
``previous chain count``           the SCANDEF holds another number of chains than    keep the previous chain count in the spec
                                   the spec
``previous ports``                 a previous chain does not run between the ports    keep the spec's port lists as they were,
                                   of one spec pair, or two use the same pair         so that each pair is a previous chain's
``previous chains do not match``   fewer than half of the previous flops are          check that the SCANDEF is of this block
                                   instances of the design                            and that synthesis kept the register
                                                                                      names
``previous chain split``           more than a quarter of a previous chain's          keep the previous mixing rules in the
                                   matched chainable flops lie outside its mixing     spec
                                   group
``broken chain``                   ``-trace``: a chain ends, forks, loops or reaches  repair the hand edit at the net that the
                                   a port other than its own scan-out port            message names
=================================  =================================================  ==========================================

A spec with a new chain count, new port pairs or new mixing rules is a new test-access plan, and
such a block is stitched afresh, without ``-previous``. To see an error on the reduced block, we
give pass 1 of revision B a SCANDEF that was cut short, under a run name of its own so that the
drop's run is not touched:

.. code-block:: console

   $ head -n 30 build/link_ctrl/lanes1-drop-previous/trace/scan.def > build/cut.def
   $ make link-scan-pass1 LINK_LANES=1 LINK_REVISION=B LINK_CORES=2 LINK_SCAN_NAME=cut LINK_PREVIOUS=build/cut.def
   ...
   Error: alnasl_pass1.tcl, 14 alnasl-scan: previous chains unreadable: .../build/cut.def line 30: the file ends where "+" or ";" in chain chain_0 was expected
   ...
   $ ls build/link_ctrl/lanes1-revB-cut/results/asap7/link_ctrl/base/3_place*
   build/link_ctrl/lanes1-revB-cut/results/asap7/link_ctrl/base/3_place.sdc
   build/link_ctrl/lanes1-revB-cut/results/asap7/link_ctrl/base/3_place_start.odb
   $ rm -rf build/link_ctrl/lanes1-revB-cut build/cut.def

Make exits with status 2, ``3_place.odb`` is not written, and neither is the stage's stamp, so the
next ``make`` runs the pass again. The drop cases on the small blocks (``make drop-test``, or the
script alone) show every one of the six errors. Each runs the tool on a private copy of a placed
database and checks the message, that the copy is unchanged and that no plan or SCANDEF was
written:

.. code-block:: console

   $ NUM_CORES=2 tests/cases/drop/run.sh -jobs 2
   PASS broken_chain: alnasl-scan: broken chain: chain 0 from scan_in[0] ends at net _028_
   ...
   PASS chain_count: alnasl-scan: previous chain count: 1 previous chains, 2 chains in the spec
   ...
   PASS not_matching: alnasl-scan: previous chains do not match: 42 of 105 previous flops match a flop of the design
   ...
   PASS ports: alnasl-scan: previous ports: previous chain 0 runs from scan_in[0] to scan_out[1], which is not a scan-in and scan-out pair of the spec
   PASS split: alnasl-scan: previous chain split: previous chain 0 (scan_in[0] to scan_out[0]) has 24 of its 69 matched chainable flops outside its mixing group (clk_a/fall clk_a/rise)
   ...
   PASS unreadable: alnasl-scan: previous chains unreadable: .../build/drop/previous/unreadable.def line 13: "(" where ")" was expected
   drop cases took 254 s
   60 passed, 0 failed

The paths in these messages are full paths, shortened here. ``tests/cases/drop/README.rst``
describes each case.

Known limits
============

The README's known issues list everything that is open, with reasons. For a block owner they
come down to these:

* The block's flops must map to ``DFFHQNx1`` and ``DFFLQNx1`` and be swapped before placement.
  Flops with an asynchronous set or reset have no scan twin and stay off. A register that samples
  another domain's flop directly counts as a synchronizer first stage and stays off too.
* A netlist drop keeps the previous chains only as far as the new placement allows. On the reduced
  drop pass 1 kept a quarter of the previous hops between survivors and pass 2 kept 18%, and a hand
  edit is undone like any other previous hop when it costs more than the change cost. The README's
  known issues give the full-size figures.
* Pass 2 sees placement parasitics only. The flow still adds some hold buffers on scan hops after
  the tree and at global routing, where the routed clock moves the skew, so the final scan area is
  the tool's and the flow's together.
* Pass 2 plans a port hop's delay cells from the shift mode's port delays in its first round, but
  scan-out predictions run a few ps pessimistic, and the reorder cannot pick an early-clocked flop
  to start a chain.
* The test pins of the clock gates add load to the scan-enable tree, which no rule of the tool
  checks.
* Functional setup after routing can come out below the stock flow's even where the chains cost
  the worst path nothing, because the flow's repair then takes other decisions. On the full-size
  link controller it was 25 ps below at SS.
* The reorder's settings were chosen on the link controller alone. Pass 2 on the full-size block
  takes about three minutes.
* A hop from a scan-in port into a flop of a clock other than the port's reference clock is not
  timed for hold by the functional SDC, because the crossing's hold exception covers it. Only pass
  2's target protects it, and on the reduced block three such hops missed shift hold at FF after
  routing (see Sign-off). Check the routed shift mode before a release.
* The shift checker has zero delay. Shift timing is judged by sign-off.
