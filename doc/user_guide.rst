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
``SCAN_ENABLE_PORT``        ``scan_en``                      the port that the swap connects to SE
``ALNASL_ROOT``             the checkout                     where the hooks find ``tcl/alnasl``
``RUN_SCRIPT``              ``flow/alnasl_pass1.tcl``        pass 1, through ORFS's ``run`` target
``SKIP_CTS_REPAIR_TIMING``  1                                leaves the repair after the tree to the hook
``POST_CTS_TCL``            ``flow/post_cts.tcl``            the post-tree hook
==========================  ===============================  ============================================

The first four and ``RUN_SCRIPT`` are given on the make command line by ``link_scan.mk``, and the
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

   $ signoff run signoff/link_ctrl.toml -D variant=lanes1-scan --early build/link_ctrl/lanes1-scan/results/asap7/link_ctrl/base/3_place.odb -j 4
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
32 min on four threads and peaked at 4.9 GB (``5_2_route.log``).

.. code-block:: console

   $ make link-scan LINK_LANES=1 LINK_CORES=4
   ...
   stage.sh: 5_route done in 2171 s
   ...
   stage.sh: 6_final done in 160 s
   $ SHIFT_CHECK_JOBS=4 tests/cases/link_ctrl/flow/shift_check.sh lanes1-scan 6_final
   ...
   verdict: PASS
   16 passed, 0 failed
   $ signoff run signoff/link_ctrl.toml -D variant=lanes1-scan --only timing -j 4
   ...
   FAIL  slack        34 of 35 items passed, 78 s
           fail hold/shift/FF: -0.007716 ns (at least 0), scan_in[3] to u_lane[0].u_rx.pos_half[21]$_DFF_P_/SI; 5 of 4605 endpoints miss, by 0.02023 ns in all
   ...
   SIGNOFF FAIL link_ctrl-lanes1-scan (not signed off): 7 passed; failed: slack; ...

The last command exits 1. Its worst slacks (``build/signoff/link_ctrl-lanes1-scan/report.json``):

==============  ===================  ===================
mode, corner    worst setup slack    worst hold slack
==============  ===================  ===================
func, SS        +241.5 ps            +22.0 ps
func, FF        +698.7 ps            +7.6 ps
func, TT        +534.0 ps            +13.9 ps
shift, SS       +520.7 ps            +5.4 ps
shift, FF       +892.7 ps            **-7.7 ps**
==============  ===================  ===================

Electrical limits, clocks, corners, parasitics and the constraint checks pass. The five misses are
the hops from ``scan_in[1]`` to ``scan_in[5]`` into the first flop of their chains, which are
rising-edge flops of ``clk_rx`` (slacks -7.7, -6.4, -4.8, -1.3 and 0.0 ps). Pass 2 had measured
each of them at 10.0 ps or more in its shift view. The scan ports are timed against ``clk_core``,
and the functional SDC has no hold check from ``clk_core`` to ``clk_rx``, so in the flow's own
view these hops are unconstrained for hold and the repair at global routing never sees them. The
margin that pass 2 left was then lost to the routed wires. The full-size run of the README met
shift hold, and this is listed under Known limits.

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

A few more messages come from the session rather than the input. ``no signal wire RC is set`` and
``no Liberty library is loaded`` mean that the pass was called outside a session loaded as ORFS
loads it. ``no slow twin of Liberty file`` (or ``fast``) means that one corner's Liberty is
missing, and the block needs ``CORNERS = slow fast``. ``option NAME: no library cell matches`` names
a master in the spec's options that the Liberty lacks. ``planner ... is not an executable file``
means that the planner is not built. The alnasl-scan inside OpenROAD document lists every message.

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

Known limits
============

The README's known issues list everything that is open, with reasons. For a block owner they
come down to these:

* The block's flops must map to ``DFFHQNx1`` and ``DFFLQNx1`` and be swapped before placement.
  Flops with an asynchronous set or reset have no scan twin and stay off. A register that samples
  another domain's flop directly counts as a synchronizer first stage and stays off too.
* A netlist drop needs a new pass 1. The tool cannot yet start from an earlier SCANDEF and keep the
  old chains.
* Pass 2 sees placement parasitics only. The flow still adds some hold buffers on scan hops after
  the tree and at global routing, where the routed clock moves the skew, so the final scan area is
  the tool's and the flow's together.
* Hops from a scan-in port and into a scan-out port get delay cells only in a measured round, and
  the reorder cannot pick an early-clocked flop to start a chain.
* The test pins of the clock gates add load to the scan-enable tree, which no rule of the tool
  checks.
* Functional setup after routing can come out below the stock flow's even where the chains cost
  the worst path nothing, because the flow's repair then takes other decisions. On the full-size
  link controller it was 25 ps below at SS.
* The reorder's settings were chosen on the link controller alone, and pass 2 on the full-size
  block took about six minutes.
* A hop from a scan-in port into a flop of a clock other than the port's reference clock is not
  timed for hold by the functional SDC, because the crossing's hold exception covers it. Only pass
  2's target protects it, and on the reduced block five such hops missed shift hold at FF after
  routing (see Sign-off). Check the routed shift mode before a release.
* The shift checker has zero delay. Shift timing is judged by sign-off.
