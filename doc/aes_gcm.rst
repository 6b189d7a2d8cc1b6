==============
AES-GCM engine
==============

The AES-GCM engine is the second test block of alnasl-scan. It encrypts and decrypts messages in
the Galois/Counter Mode with AES-128 or AES-256 keys, computes the authentication tag, and on
decryption checks the tag that the host supplies. A host writes keys, IVs, additional
authenticated data (AAD) and text as 128-bit beats on the bus clock, and reads text and tags back
the same way. The cipher, GHASH and the message logic run on a core clock of their own, and two
asynchronous FIFOs with Gray pointers join the domains.

The RTL is in ``tests/cases/aes_gcm/rtl`` (the file list is ``rtl/files.f``), the testbench and its
reference model in ``tests/cases/aes_gcm/tb``, and the published known-answer cases in
``tests/fixtures/aes_gcm``. The top is ``aes_gcm``. Its four parameters have defaults from macros
of the same names with an ``AES_GCM_`` prefix, which is how the testbench builds the smaller
configurations.

=====================  ==========  =========  ===============================================
parameter              full size   reduced    meaning
=====================  ==========  =========  ===============================================
``ROUND_STAGES``       2           1          round units in the cipher's ring
``ROUND_COLUMNS``      1           1          state columns a round unit computes per cycle
``GHASH_DIGIT``        8           4          bits of the GHASH operand multiplied per cycle
``FIFO_DEPTH_LOG2``    1           1          log2 of the entries of each FIFO
=====================  ==========  =========  ===============================================

Operation
=========

Messages
--------

Every input beat has a type, a byte count and 128 bits of data. Byte 0 of a block is its leftmost
byte, ``in_data[127:120]``, as in the standard's strings, and ``in_bytes`` is the index of the last
valid byte, 15 for a whole block. Bytes past it are ignored.

====  ====================  ===========================================================
type  name                  data
====  ====================  ===========================================================
0     ``KEY128``            an AES-128 key
1     ``KEY256_FIRST``      bytes 0 to 15 of an AES-256 key
2     ``KEY256_SECOND``     bytes 16 to 31 of an AES-256 key, right after the first half
3     ``ENCRYPT``           starts an encryption; the 96-bit IV in bytes 0 to 11
4     ``DECRYPT``           starts a decryption; the 96-bit IV in bytes 0 to 11
5     ``AAD``               a block of additional authenticated data
6     ``TEXT``              a block of plaintext (encryption) or ciphertext (decryption)
7     ``TAG``               ends the message; on decryption, the expected tag
====  ====================  ===========================================================

A message is a start beat, its AAD beats, its text beats and a tag beat, in that order. Either
part may be empty, and only the last beat of each part may be a partial block. For example, a
message with 20 bytes of AAD and 40 bytes of plaintext is six beats: ``ENCRYPT``, ``AAD`` with
``in_bytes`` 15, ``AAD`` with 3, ``TEXT`` with 15, ``TEXT`` with 15, ``TEXT`` with 7, and ``TAG``.
It returns three text beats with the same counts and then a tag beat. The engine takes beats only
while its results are taken, so a host must read results while it writes a message.

===============  =========================================================================
output           meaning
===============  =========================================================================
``out_tag``      0 for a text beat, 1 for the tag beat that ends a message
``out_bytes``    last valid byte of a text beat (bytes past it are 0), 15 on a tag beat
``out_data``     the text, or on a tag beat the tag of an encryption that did not fail; 0 otherwise
``out_fail``     on a tag beat, the message failed (see below)
===============  =========================================================================

Only 96-bit IVs and full 128-bit tags are supported. The first counter block is the IV followed by
a 32-bit 1 (J0), the text uses J0 + 1 onwards, and the tag is GHASH over the zero-padded AAD, the
zero-padded ciphertext and the two lengths in bits, XORed with E(K, J0). AAD and text must each stay
below 2^32 blocks, so that neither the counter nor the 36-bit byte counts wrap.

On decryption the plaintext comes out block by block before the tag has been checked, so the host
must hold it back until the tag beat arrives and discard it when ``out_fail`` is 1. The tag beat of
a decryption never carries the computed tag, so that a wrong guess teaches a caller nothing.

Keys
----

A key load waits until every block of the previous messages has left the cipher and GHASH is idle,
then takes the key and sends the zero block through the cipher to get H. Beats behind it wait for
H. The key stays until the next load or a core reset, which clears it. A ``KEY256_FIRST`` that
is not followed by ``KEY256_SECOND`` leaves no key, and the beat that came instead is then
handled as usual. A message started with no key fails as a whole: its AAD and text beats are
dropped and its tag beat reports a failure.

Failures
--------

``out_fail`` is 1 on the tag beat of a message that had no key, that broke the beat order, or
(decryption only) whose tag did not match. A beat that breaks the order inside a message is dropped
and marks the message failed. The rest of the message runs as usual, so its other text beats still
come out. A beat outside a message, other than a key or a start, is dropped without a result.

==================================================  ===========================================
beat                                                 result
==================================================  ===========================================
``AAD`` after a ``TEXT``, or after a partial AAD     dropped, message fails
``TEXT`` after a partial ``TEXT``                    dropped, message fails
start, key or ``KEY256_SECOND`` inside a message     dropped, message fails, the key is unchanged
``AAD``, ``TEXT``, ``TAG``, ``KEY256_SECOND``        dropped, nothing comes out
outside a message
==================================================  ===========================================

Datapath
========

.. code-block:: text

   in_*  -> input FIFO -> input register -> sequencer -> round pipeline -> finisher -> output FIFO -> out_*
            (bus | core)                    key, IV,      ring of          GHASH, H,     (core | bus)
                                            counter       ROUND_STAGES     tag mask,
                                                          round units      lengths

The sequencer takes one beat at a time from the input register, which holds the head of the input
FIFO. It turns each message into pipeline entries: J0, one entry for every AAD block, one for every
text block with its counter block, and an end entry that carries the expected tag. AAD and end
entries go through the cipher too, only to keep the order, so the finisher sees every message's
blocks in sequence.

The round pipeline is a ring of ``ROUND_STAGES`` round units, each computing from a register of its
own. A block enters register 0 after the first AddRoundKey, gets one round from each unit it passes,
and leaves from the register it reaches after its 10th or 14th round, so several blocks can be in
flight. A unit computes ``ROUND_COLUMNS`` columns of its round per cycle, and the ring moves on the
last column. Every block carries its last two round keys, and each unit expands the next round key
word by word beside the data, so there is no round-key store and a key load only has to wait for
the ring to drain. When the finisher cannot take a finished block, the whole ring holds.

The S-boxes invert in the tower field GF((2^4)^2) over GF(2^4) with w^4 + w + 1. The constant of
the upper field's polynomial y^2 + y + nu and the two basis changes are found by constant functions
at elaboration (nu comes out as 8). Measured alone in a plain Yosys run with the flow's ABC script,
this S-box took 432 cells against 530 for a table. A full-width unit has 20 S-boxes (16 for the state, 4 for the key)
and a one-column unit has 8.

GHASH multiplies ``GHASH_DIGIT`` bits of (Y xor X) by H per cycle, highest powers first (Horner's
rule). H times x^j for every bit of a digit is wired from the H register, and the partial product is
multiplied by x^digit with one reduction, which holds for digits up to 64 bits. The finisher keeps
the tag mask E(K, J0), XORs text with its key stream, counts both lengths in bytes, hashes the
length block at the end entry and writes the tag beat.

Rates
-----

A move takes 4 / ``ROUND_COLUMNS`` cycles, and the ring takes rounds + 1 moves, rounded up to a
multiple of ``ROUND_STAGES``, for every ``ROUND_STAGES`` blocks. GHASH takes 128 / ``GHASH_DIGIT``
cycles a block. The slower of the two sets the rate, and every message adds its J0 block and its
length block.

===================  ===============  ===============  ===========================
configuration        AES-128 block    AES-256 block    GHASH block
===================  ===============  ===============  ===========================
full size            24 core cycles   32 core cycles   16 core cycles
reduced              44 core cycles   60 core cycles   32 core cycles
===================  ===============  ===============  ===========================

At the full size and a 2.3 ns core clock that is 128 bits every 55.2 ns, about 2.3 Gbit/s, with
AES-128.

Ports
=====

=================  ===  =====  ======  =========================================================
port               dir  width  domain  meaning
=================  ===  =====  ======  =========================================================
``clk_bus``        in   1              bus clock
``clk_core``       in   1              core clock
``rst_bus_n``      in   1      bus     bus reset, asserted low, asynchronous assertion
``rst_core_n``     in   1      core    core reset, the same
``in_valid``       in   1      bus     a beat is offered
``in_ready``       out  1      bus     the engine takes the beat offered
``in_type``        in   3      bus     beat type
``in_bytes``       in   4      bus     index of the last valid byte
``in_data``        in   128    bus     beat data, byte 0 in bits 127 to 120
``out_valid``      out  1      bus     a result beat is offered
``out_ready``      in   1      bus     the host takes it
``out_tag``        out  1      bus     tag beat
``out_fail``       out  1      bus     the message failed (tag beats only)
``out_bytes``      out  4      bus     index of the last valid byte
``out_data``       out  128    bus     text or tag
``scan_in``        in   10             scan inputs, read by no logic until stitching
``scan_out``       out  10             scan outputs, tied low until stitching
``scan_en``        in   1              scan enable, read by no logic until stitching
``test_mode``      in   1              makes each reset pin drive its resets directly
=================  ===  =====  ======  =========================================================

A beat moves on a bus edge where valid and ready are both high. ``in_valid`` may fall, and the beat
change, before it is taken. There is no combinational path from a port's valid to its ready or back.

Clocks
======

The two clocks are asynchronous to each other. The core clock runs just above the stock flow's
limit, which a placed trial found, as for the link controller.

=========  ==========  ======================================================================
clock      period      set by
=========  ==========  ======================================================================
clk_core   2.3 ns      the stock flow's limit at placement, 2,296.6 ps (below)
clk_bus    1.0 ns      our choice for the host bus; its logic is a FIFO side and the ports
=========  ==========  ======================================================================

Clock periods
-------------

The trial (``make aes-trial``) ran synthesis, floorplan and placement at full size with the core
clock relaxed to 2.8 ns and the bus clock at 1.0 ns. We then took the worst setup path at
placement, slow corner, ideal clocks, placement parasitics and the 5% derate. The worst core path
runs from the cipher's step counter, which picks the column that each one-column unit works on,
through the column select and the round logic into ring register 0:

===================================  ===========
item                                 ps
===================================  ===========
data arrival                         2229.3
library setup                        42.3
clock uncertainty (setup)            25.0
limit                                2296.6
core period                          2300
===================================  ===========

So the core clock runs at 2.3 ns, 3.4 ps above the limit. With the tighter clock the flow's own
repair in floorplan and placement brought the worst core arrival down to 2,132.6 ps, and the
start has 100.2 ps of setup slack. The worst bus path in the trial was an output, 483.2 ps from
``u_output_fifo.read_binary`` to ``out_data`` against 575 ps required (the 400 ps output budget
and the uncertainty), so 1.0 ns holds with 91.8 ps to spare.

Resets
======

Each reset pin is asserted asynchronously and released through a two-flop reset synchronizer
(``aes_gcm_reset_sync``) in each domain, so four synchronizers serve the block. Their flops have an
asynchronous clear, which no ASAP7 scan flop has, so they stay off the chains. Their outputs reset
the flops behind them synchronously. In test mode each pin drives its resets directly, so that scan
test controls them.

==============  ===================  ================================================
pin             synchronized into    instances
==============  ===================  ================================================
``rst_core_n``  core, bus            ``u_core_reset_sync``, ``u_core_reset_bus_sync``
``rst_bus_n``   bus, core            ``u_bus_reset_sync``, ``u_bus_reset_core_sync``
==============  ===================  ================================================

Either pin therefore holds both sides of both FIFOs clear from the moment it asserts, and the core
domain's message logic with them. A reset of one domain alone does this:

==============================  ==============================  ====================================
                                core reset only                 bus reset only
==============================  ==============================  ====================================
ports                           closed (see below)              closed (see below)
both FIFOs                      emptied on both sides           emptied on both sides
input register, pipeline,       cleared; the message under      cleared; the message under way is
GHASH, sequencer                way is lost without a result    lost without a result
key, H                          cleared (zeroized), no key      kept if its load had finished; a
                                                                load that the reset cut short
                                                                leaves no key. A key load begins
                                                                when the sequencer takes the key
                                                                beat, once the previous messages
                                                                have left the cipher. A key beat
                                                                that the reset finds still waiting
                                                                in the input FIFO or the input
                                                                register is lost, and the previous
                                                                key stays.
==============================  ==============================  ====================================

No port accepts a transfer while the logic behind it is in reset. ``in_ready`` and ``out_valid``
fall as soon as either pin asserts, since the bus domain sees both pins through synchronizers with
an asynchronous clear. They stay low until the core has left reset and the bus side has seen it. The
core leaves reset on its second edge after the last pin is released, raises ``core_up`` on the
next, and the bus side sees that through a two-flop synchronizer (``u_core_up_sync``). So the ports
open no sooner than two core cycles and a bus cycle after the release, and never in the first bus
cycle after it. In test mode they open a bus cycle after the release at the soonest.

A reset pin must stay low for at least three cycles of the slower clock. Each side of a FIFO then
clears its pointers on an edge of its own during the reset, and the other side's synchronizer holds
the cleared pointer before that side runs again, also in test mode, where release is not delayed.

Sizes
=====

The counts come from the stock ORFS synthesis with this block's flow settings (clock gates inferred
as ``ICGx1``, the link controller's dont-use list, which leaves ``DFFHQNx1`` as the only plain
flop), run as ``make aes-sizes`` and ``make aes-synth-reduced`` (the flow file is
``tests/cases/aes_gcm/flow/aes_gcm.mk``). The scan flop counts and the paths come from
``flow/synth_report.tcl`` on the synthesized database.

==================  ===========  ==========
figure              full size    reduced
==================  ===========  ==========
cells               21,518       15,478
flops               3,362        2,549
of them with an     8            8
asynchronous reset
clock gates         13           14
standard-cell area  2,895.2 um2  2,078.7 um2
==================  ===========  ==========

Pipeline depth and GHASH width
------------------------------

The engine is to be pipelined and about 25,000 cells, so the full size has at least two round
stages. GHASH has to keep up with the cipher, so each ring gets the narrowest digit whose block
time does not exceed the ring's AES-128 block time. We synthesized the candidates with the flow's
settings and the size report (``make aes-sizes`` with ``AES_FULL`` and ``AES_BUILD`` overridden):

=================  ======  =============  ===========  ============  ===============
stages x columns   digit   AES-128 block  GHASH block  cells         against 25,000
=================  ======  =============  ===========  ============  ===============
2 x 1              8       24 cycles      16 cycles    21,518        13.9% under
2 x 2              16      12 cycles      8 cycles     28,748        15.0% over
3 x 1              16      16 cycles      8 cycles     30,189        20.8% over
2 x 4              32      6 cycles       4 cycles     over 33,275   over a third over
=================  ======  =============  ===========  ============  ===============

The last row was synthesized earlier with a 16-bit digit (33,275 cells), which does not keep up, so
the 32-bit digit it needs would only add to it. Two stages of one column with an 8-bit digit come
nearest, and they are the full size. We did not add or remove logic to meet the figure. Note that
this ring is pipelined but not fast: it takes 24 cycles for an AES-128 block, where a single
full-width stage took 11 (23,963 cells with a 16-bit digit), because a one-column unit needs four
cycles a round. Two stages of two columns would take 12 cycles for 15% more cells than the plan.
The three-stage ring was synthesized with a 16-bit digit, although at 16 cycles a block an 8-bit
digit would keep up with it.

The reduced configuration computes one column per cycle in one stage and multiplies four bits at a
time. It is about three quarters of the full size, not less, because the FIFOs, the key, the IV
and GHASH's registers do not shrink. Its synthesis takes about two minutes.

Scan flops
----------

Every flop is rising-edge. The dont_touch flops (below) include the 8 with an asynchronous reset.

=====================  ==========  ==========  ==========  ===========
class                  flops       dont_touch  scan flops  reduced
=====================  ==========  ==========  ==========  ===========
clk_core, rising       3,072       13          3,059       2,246
clk_bus, rising        290         14          276         276
total                  3,362       27          3,335       2,522
=====================  ==========  ==========  ==========  ===========

With every class mixed, the 10 chains hold 333 or 334 flops, and the longest is 0.12% over the
mean of 333.6, inside the 1% bar. The bus domain holds under a tenth of the flops (its FIFO sides
and the pointer synchronizers), so chains of one domain each cannot be balanced. About three
quarters of the core's flops are the ring (1,046 in its two registers and 487 for the columns done
in earlier cycles) and the 128-bit registers of the key (two), H, the tag mask, the finisher's
pending block and GHASH's accumulator.

The 13 clock gates gate the two ring registers (1,046 flops), the columns done in earlier cycles
(487), each FIFO entry (four gates of 134 or 135), the input register (135), the IV (97), the tag
mask (128), the finisher's pending register (132), GHASH's operand (120), and two single flops of
the finisher (the direction and the failure of the message whose tag is pending). These counts are
the loads of each gate's output in the placed start.

Core size
---------

The scan swap makes every plain flop 0.073 um2 larger and adds a tie cell for each SI, and
placement adds taps and buffers. As a first estimate we took the link controller's placed ratio,
1.20 times the synthesized area, then 2,890.1 um2 (before the finisher's pending register, which
added 5 um2 and kept the core). The full-size block then needs 2,890.1 x 1.20 = 3,468 um2 of
cells, and at 65% of the rows 5,336 um2, a core of 73 um square. The clock trial was placed on
that core and held 3,194.8 um2 of cells on 5,294.7 um2 of rows, 60.3%. That is 1.105 times the
synthesized area, lower than the link controller's, probably because a smaller share of this
block's cells are flops that the swap enlarges.
At the real ratio 65% needs 3,194.8 / 0.65 = 4,915 um2 of rows, so the core is 70 um square. The
start holds 3,237.2 um2 of cells on 4,871.3 um2 of rows, 66.5%. There are no macros.

The reduced block still uses the first estimate, 2,094 x 1.20 / 0.65 = 3,866 um2, 62 um square
(2,094 um2 before the pending register).
It has not been placed.

Dont-touch flops
================

The 27 flops below carry the attribute ``dont_touch`` and stay off the chains. Yosys keeps the
attribute on only some nets, so the flow finds them by name. A synchronizer's second stage is
renamed after the module's output, so after synthesis the names end in ``stage1[n]``, ``q[n]``,
``release_stage[n]`` or ``key_valid``, followed by Yosys's flop suffix, for example
``u_input_fifo.u_write_pointer_sync.stage1[0]$_DFF_P_``.

================================================================  =====  ===========================
instances                                                         flops  why the owner keeps them
================================================================  =====  ===========================
``u_input_fifo``, ``u_output_fifo``: ``u_read_pointer_sync``,     16     synchronizer stages of the
``u_write_pointer_sync`` (2-bit Gray pointers, two stages)               Gray pointers
``u_core_up_sync``                                                2      synchronizer of core_up
``u_*_reset_sync.release_stage``                                  8      reset synchronizers
``u_core.u_sequencer.key_valid``                                  1      key-valid flag
================================================================  =====  ===========================

A synchronizer stage must stay a single flop with nothing but wire to the next stage, so that the
first stage's settling time is not spent in logic or buffers, and so that crossing checks and the
stitcher recognise it. The reset synchronizers' flops have an asynchronous clear and no scan twin.
``key_valid`` says that the key register holds a finished load, and every key beat and start beat
reads it. We keep it a single flop that synthesis may not merge or copy, and off the chains, so that
no pattern shifted in can mark a zeroized key register as a loaded key.

Clocks and constraints
======================

The flow reads ``constraints/aes_gcm.sdc`` in functional mode. Signoff is to read it with
``constraints/aes_gcm_test_off.sdc``, which holds ``test_mode`` at 0, and
``constraints/aes_gcm_shift.sdc`` for shift mode. All are in ps and fF. Every clock gets 25 ps of
setup and 10 ps of hold uncertainty, cells and nets are derated by 5% early and late, inputs are
driven by ``BUFx4`` and outputs see 4 fF, as in the link controller.

Port budgets
------------

Each budget counts from the mean clock arrival at the registers (``at_mean_arrival``).

======================================  ========  ======  ========  ========
ports                                   clock     edge    max       min
======================================  ========  ======  ========  ========
``in_*``, ``out_ready``                 clk_bus   rising  400 ps    0
``in_ready``, ``out_*``                 clk_bus   rising  400 ps    0
``scan_in``, ``scan_out``               clk_core  rising  920 ps    0
======================================  ========  ======  ========  ========

Exceptions
----------

=============================================  ===========================  ============================
paths                                          functional mode              reason
=============================================  ===========================  ============================
between the two clocks, both ways              max delay 1.0 ns, no hold    Gray pointers, core_up and
                                                                            FIFO storage read across
``rst_core_n``, ``rst_bus_n``                  max delay 2.3 ns, no hold    asynchronous assertion,
                                                                            synchronized release
``scan_en``, ``test_mode``                     max delay 2.3 ns, no hold    held at 0 in operation
to SI pins and lockup-latch D pins             max delay 2.3 ns             SI is selected only in shift
=============================================  ===========================  ============================

Every crossing is bounded with ``set_max_delay -ignore_clock_latency`` at the faster period, 1.0 ns,
so the skew between the bits of a Gray pointer stays under one bus cycle, and has
``set_false_path -hold``. The FIFO storage is read through a multiplexer in the other domain. On the
core side it goes straight into the input register, and on the bus side to ``out_data``, whose
output delay counts against the same bound. The reset pins are bounded at the core period, because
the test-mode bypass, which the functional mode leaves free, takes them straight into the core's
clear logic. There are no clock groups and no full false paths.

``scan_en`` and ``test_mode`` are not held by case analysis in the functional SDC, so the flow
repairs shift hold along with everything else. The scan hops are held only to the longer period,
2.3 ns, which a hop of a few hundred ps meets with room to spare. The shift mode checks their setup
at 10 ns. The bound leaves out SI pins that are still tied low, because before stitching it would
otherwise match no path, which the sign-off reports as a fault.

Shift mode
----------

In shift mode both clocks run at 10 ns, in phase at their ports, with ``test_mode`` and ``scan_en``
at 1 by case analysis. ``SDFHx1`` keeps its hold check on D while SE is 1, and with the clocks in
phase every functional crossing would then be timed for hold. So the crossing bounds are written
from each clock to the D pins of the other domain's flops, not between clocks, and scan hops, which
end on SI, stay timed for setup and hold. The port budgets are the functional ones. The reset pins
reach flops directly in test mode and keep their bound without a hold check. They also get an input
delay at the core clock's edge, because ``core_up``'s D sees nothing but the two pins in this mode
and would otherwise be unconstrained.

Flow
====

The block goes through stock ORFS on asap7 with the link controller's shared flow scripts. Clock
gates are inferred in synthesis as ``ICGx1``, the plain flops become ``SDFHx1`` right after the
floorplan with SE on ``scan_en`` and SI tied low, and the scan ports go in pairs on the south edge.
The settings are in ``tests/cases/aes_gcm/flow/config.mk``.

==============================  =================================================================
target                          what it does
==============================  =================================================================
``make aes-start``              synthesis, floorplan with the scan swap, placement; each stage
                                runs only when the content of its inputs has changed
``make aes-start-report``       the start's cells, scan flops by domain and edge, areas, timing
                                and a placement picture, under ``build/aes_gcm/start/report``
``make aes-trial``              the start's stages with the core clock relaxed to 2.8 ns, under
                                ``build/aes_gcm/trial``
``make aes-baseline``           the stock scan step on a copy of the start, then clock tree,
                                routing and final, under ``build/aes_gcm/baseline``
``make aes-noise``              the baseline's back end twice more on the stitched database after
                                a no-edit pass that shuffles the instances (seeds 1 and 2, under
                                ``build/aes_gcm/noise1`` and ``noise2``)
``make aes-results``            sign-off of those three runs, the shift checker on the stock
                                chains and the scan metrics
==============================  =================================================================

The start's ``3_place.odb`` is frozen before the stitcher is tuned on the block.

Back end
--------

The stages after placement read ``tests/cases/aes_gcm/flow/backend.mk``. It takes ``config.mk``
as it is, so the start is not rebuilt, and adds the run-time flop libraries of the stock scan step
and the link controller's hooks before the clock tree (``flow/pre_cts.tcl``) and before global
routing (``flow/pre_global_route.tcl``). The block has no macros, so the macro clock-pin steps of
those hooks find nothing to do: no clock pin is held off the tree or hung back on it, and
``flow/macro_hold.tcl`` sets its hold uncertainty on an empty pin list, which leaves the clocks'
own 10 ps. What the hooks still do here is free the ``HBxp67`` delay cells for hold repair and cap
the hold buffers at 10% of the instances, with the cap's error kept as a warning.

The repair after the tree and at global routing works on every endpoint below a setup margin, as
in the link controller's second back end. There the margin came from routed runs of that block (its
worst sign-off endpoint plus what routing took from it) and is 150 ps, 7.9% of its 1,900 ps core
period. This block had no routed run to measure before its baseline, so we keep the same share of
its own period:

=========================================  ========
item                                       ps
=========================================  ========
link controller's margin                   150
link controller's core period              1,900
this block's core period                   2,300
2,300 x 150 / 1,900                        181.6
setup margin, rounded up                   182
=========================================  ========

The margin (``AES_SETUP_MARGIN`` in ``tests/cases/aes_gcm/flow/aes_gcm_baseline.mk``) and the
macro hold uncertainty of 30 ps go to the tree, routing and final stages as ``SETUP_SLACK_MARGIN``
and ``MACRO_HOLD_UNCERTAINTY``. Detailed routes run through ``flow/slot.sh`` with at most three at
once; ``AES_ROUTE_SLOTS`` names the slot folder, which other runs on the machine can share.

Verification
============

The testbench (``tests/cases/aes_gcm/tb/aes_gcm_tb.sv``) drives the bus ports and checks every
result beat against a reference model in SystemVerilog (``tb/aes_gcm_model.sv``). The model shares
no code with the RTL: its S-box comes from a search for each inverse and the affine map, its key
schedule is the standard's word by word, and its GHASH multiplies bit by bit as the standard gives
it. Before the engine runs the published cases, the model must reproduce them in both directions.

The published cases are Test Cases 1 to 4 (AES-128) and 13 to 16 (AES-256) of "The Galois/Counter
Mode of Operation (GCM)" by D. A. McGrew and J. Viega, Appendix B, typed into
``tests/fixtures/aes_gcm/gcm_vectors.txt``. They cover empty text and AAD, one block, four blocks,
and a 60-byte text with 20 bytes of AAD, where both end in partial blocks.

The source offers beats with random stalls and holds each offered beat until it is taken, and the
sink takes results with random stalls and stretches of up to 300 cycles of back-pressure. The bus
clock wanders within 0.5% of its period. These checks run in every cycle of every run:

* Every result beat equals the next one expected, and none comes when none is expected.
* Neither port is open while a reset pin is low, in the first bus cycle after a release, or before
  two core cycles and a bus cycle have passed since it (a bus cycle in test mode).
* A watchdog fails the run when nothing moves for 20,000 bus cycles while work is waiting.

==================================  ================================================================
run                                 what it does and checks in addition
==================================  ================================================================
vectors                             the published cases through the model, then through the engine
                                    as encryption, decryption and decryption with a wrong tag
errors                              a message before any key, beats outside a message, each
                                    out-of-order beat of the table above, a first key half alone
random                              40 messages with random keys of both sizes, lengths from 0 to
                                    about 100 bytes (often 0, whole blocks or one byte short), and
                                    one decryption in ten with a wrong tag
random, bus period 2.9 ns           the same with the bus slower than the core
random, heavy stalls                70% input and 85% output stalls
reset_core (twice)                  two core resets in mid-traffic, the second in test mode; the
                                    first message after each must fail for want of a key
reset_bus (twice)                   two bus resets in mid-traffic, the second in test mode, after
                                    which the old key must still serve; then a bus reset eight core
                                    cycles after a key beat is taken, which must leave no key
rate, and with the bus at 0.4 ns    no stalls: a message of 200 text blocks with each key size, whose
                                    text beats must come at the rate of Rates within 2%, and 40
                                    short messages back to back (an AAD block and two text blocks),
                                    each no slower than five blocks at that rate
==================================  ================================================================

In each reset the first beat of the next traffic is offered in every cycle from the assertion on.
It must be refused until the ports open and taken in the first cycle they are open, and its message
must come out right. The reset runs count these first accesses and fail without them. The two reset
runs and the random run are repeated with the bus slower than the core, so each side leaves reset
first in some run.

``make aes-bench`` builds the bench with Verilator and runs every entry of ``design.json``, in the
reduced configuration and in a ring of three stages of two columns with an 8-bit digit, whose blocks
leave from middle stages (rounds 10 and 14 end in stages 1 and 2). It then runs the vectors test on
a copy of the cases with one tag bit flipped, which must fail. ``AES_BENCH=full`` runs the full
size. ``make aes-lint`` runs ``verilator --lint-only -Wall`` (waivers in ``tb/lint.vlt``) and
Yosys's slang elaboration on all three configurations.

These were run on the RTL of this document.

==============================================  ===================================================
run                                             result
==============================================  ===================================================
all 11 runs, reduced, ring and full size        pass, under 0.4 s each
random, errors, reset_core and reset_bus x      1,086 of 1,086 pass
15 seeds x bus periods of 0.7, 1.0 and 2.9 ns,
and vectors, in reduced, ring, full size and
the rings 2 x 2, 3 x 1 and 2 x 4 of Pipeline
depth and GHASH width
vectors on a flipped tag                        fails at the model's check of case 1, as it must
lint and slang elaboration, three configs       no warning outside the waivers
``make aes-bench`` from a clean build           42 s
==============================================  ===================================================

Faults planted by hand in copies of the RTL, each run through the five tests of the reduced
configuration, the reset tests also with the bus at 2.9 ns (on the RTL before the finisher's pending
register):

==============================================================  ===================================
fault                                                           caught by
==============================================================  ===================================
one term dropped from MixColumns                                every test
one reduction term dropped from GF(2^128) multiplication        every test
text length one byte long in the length block                   every test
``key_valid`` not cleared by the core reset                     reset_core
a partial AAD block does not close the AAD                      errors
key load not aborted by a bus reset                             reset_bus (watchdog)
``in_ready`` and the FIFO write not gated by ``core_up``        every test, at the first release
a block leaves only from the last stage                         vectors in the ring (watchdog);
                                                                no effect with one stage
==============================================================  ===================================

Faults in the finisher's pending register were run through the sweep above in every configuration.
Text let out while a tag waits and a mask entry that does not wait for the tag are caught in every
configuration, and a text block that takes its direction from the previous message is caught only in
the 2 x 4 ring, the one ring that moves in every cycle. An end entry that does not wait for the
previous tag, a hash-key load that does not wait for GHASH, and a sequencer that does not count the
pending register as busy are not caught. We found no input that reaches them, since a key load
already waits for the ring to drain and no message follows an end entry without a mask entry first,
but the logic keeps these waits.

Limitations
-----------

* That the core reset clears the key register and H, beyond ``key_valid``, cannot be seen at the
  ports and is not checked.
* Messages are short, so counter and length wrap-around are not reached.
* The block's stock and tool runs have been stitched, given a clock tree, routed and signed off in
  timing (every mode and corner, with parasitics from the final layout), placement, routing,
  equivalence, structure and crossings. The README gives the runs and the RTL each was built from.
  Sign-off's function checks (design, bench, coverage, mutants and gate-level simulation) and its
  size, RTL, antenna, power, IR, DRC and LVS checks have not been run on this block.
* The reduced configuration has only been synthesized.
