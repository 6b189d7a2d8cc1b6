===============
Link controller
===============

The link controller is the first test block of alnasl-scan. It carries a stream of 32-bit words from
a user on one chip to a user on another over a source-synchronous double data rate link of ``LANES``
lanes. Each lane cuts the stream into frames, protects every frame with a CRC-32 and every beat with
a BCH code, numbers the frames, and keeps them in an SRAM replay buffer until the far end acknowledges
them, so frames that the link corrupts or drops are sent again. The far end checks each frame,
reserves room for it in its SRAM receive buffer, acknowledges it and hands it to its user in order.

The block runs on three clocks. The core clock carries the user ports, the sequence numbers and the
three SRAMs of each lane. The transmit clock sends the link on both edges, and the receive clock,
which arrives with the data, captures it on both edges. Asynchronous FIFOs with Gray pointers join
the domains, and each domain has its own reset. The full-size block has four lanes and twelve SRAMs.
The reduced configuration, which runs in CI, has one lane and three SRAMs.

The RTL is in ``tests/cases/link_ctrl/rtl`` (the file list is ``rtl/files.f``), the testbench in
``tests/cases/link_ctrl/tb``, and the replay protocol's model in ``tests/cases/link_ctrl/model``.
``LANES`` is a parameter of the top, ``link_ctrl``. Its default comes from the macro
``LINK_CTRL_LANES`` (4 when it is not defined), which is how the testbench is built for one lane
without overriding a parameter.

Operation
=========

A lane, seen from its user
--------------------------

The user offers words on ``in_data`` with ``in_valid`` and marks the last word of a packet with
``in_last``. A word is taken in a core cycle where ``in_valid`` and ``in_ready`` are both high.
Packets may have any length. The lane cuts them into frames of at most 64 words, and the far end
delivers the words again with ``out_last`` on the packet's last word, so the cut does not show.
A frame ends at its packet's last word or at its 64th word, so the words of an unfinished packet
wait for one of them. ``in_valid`` may fall, and ``in_data`` change, before the word is taken.
``out_valid``, ``out_ready`` and ``out_data`` work the same way on the receive side.

While the lane stays up, both streams carry every word in order and exactly once. ``lane_up`` falls
during every restart of the lane, and every word that was taken but not yet delivered when it fell
is lost. The first word delivered after a restart that the core reset did not cause carries
``out_error``. It tells the user that words before it may be missing and that an unfinished packet
before it was cut. A core reset gives no flag, since the user's own logic in the core domain
normally shares that reset and knows already.

Datapath of a lane
------------------

.. code-block:: text

   in_*  -> link_core_tx -----> data FIFO ------> link_tx -> tx_pos, tx_neg
            replay buffer       message FIFO -->  framer, CRC-32, BCH encoder
                 ^                   ^
                 | ACK, NAK    link_core_control
                 |                   ^
   out_* <- link_core_rx <----- receive FIFO <--- link_rx <- rx_pos, rx_neg
            receive buffer                        BCH decoder, deframer, CRC check

``link_core_tx`` packs the user's words two to a 64-bit row of the replay buffer, which is two
``fakeram7_256x32`` macros side by side (256 rows, 512 words). The buffer is divided into eight slots
of 32 rows, one maximum-length frame each, and a frame's slot is its sequence number modulo 8. A frame
is sent only when it is complete, because its SOF word carries its length. The sender reads it back a
row at a time and pushes an SOF entry and the data words into the data FIFO. The replay buffer has a
single port. A written row, which comes at most every second cycle, goes first, and the reads take the
cycles in between, so the user can stream one word per core cycle while the sender reads one word per
cycle.

``link_tx`` sends one 46-bit beat per transmit cycle. Control words from the message FIFO go first,
even in the middle of a frame. Otherwise it sends the frame from the data FIFO, and IDLE when there is
nothing to send. ``link_rx`` puts each beat together again, corrects it, checks it, and passes SOF,
data, end and control entries to the core through the receive FIFO.

``link_core_rx`` takes one entry from the receive FIFO in every core cycle and writes data words
into the receive buffer (one macro, 256 words) ahead of any read. The receive FIFO therefore drains
at the core clock and cannot fill while the core clock is faster than the link's beat rate. Words of
a frame go into room that was reserved when its SOF arrived, and the frame becomes visible to the
reader only when its end arrives good. A bad end moves the write pointer back to the end of the last
good frame. The reader uses the cycles in which nothing is written, and an output queue of four words
covers the SRAM's read latency.

``link_core_control`` runs the restart handshake and chooses the next control word for the message
FIFO.

Link format
===========

A beat is a 34-bit message and 12 BCH check bits. The message's two low bits are its sync header
and the other 32 its payload.

======  ==========  ==============================================================
header  beat        payload
======  ==========  ==============================================================
01      data        one word of the frame
10      control     kind (4 bits), fields (20 bits), CRC-8 of the 24 bits above
11      end         the inverted CRC-32 of the frame
00      never sent  taken as an error
======  ==========  ==============================================================

The check bits come from BCH(63,51) shortened to 46 bits, over GF(64) built on x^6 + x + 1, with
the generator (x^6 + x + 1)(x^6 + x^4 + x^2 + x + 1). The message is bits 45 to 12 of the beat and the
check bits are bits 11 to 0. The code corrects any two flipped bits in a beat. The decoder marks a
beat uncorrectable when the roots of its error locator do not match the locator's degree, and the
deframer treats such a beat like one with header 00. A pattern of three or more errors may also be
corrected to a wrong message, which the CRC-8 or the frame's CRC-32 then catches. The code lets a
link with scattered bit errors run without replays, and its decoder is the largest combinational
block of the lane.

Bits 22 to 0 of the beat leave on ``tx_pos`` from flops on the rising edge of ``clk_tx``, and bits 45
to 23 leave on ``tx_neg`` from flops on the falling edge, half a cycle later. The pad multiplexes the
two onto the wire outside the block. At the far end ``rx_pos`` is captured on the rising edge of
``clk_rx`` and ``rx_neg`` on the falling edge after it, and the decoder takes both halves on the next
rising edge.

==========  ====  =========================================================================
kind        code  fields
==========  ====  =========================================================================
IDLE        0000  none
SOF         0011  sequence number (bits 19 to 12), length minus one (11 to 6), packet end (5)
ACK         0101  the receiver's next expected sequence number (bits 19 to 12)
NAK         0110  the receiver's next expected sequence number (bits 19 to 12)
RESYNC      1001  none
RESYNC_ACK  1010  none
==========  ====  =========================================================================

The receiver ignores field bits that a kind does not have. The control kinds differ in at least two
bits, and the CRC-8 has polynomial 07 and start value FF. A
frame is an SOF control word, its data words and an end word. The CRC-32 (polynomial 04C11DB7, start
value FFFFFFFF, most significant bit first) runs over the 24 content bits of the SOF, zero-extended
to a word, and then over each data word. Any control word may come between the words of a frame.

For example, a frame of two words with sequence number 5 that ends a packet is sent as four beats:
SOF with the fields 05, 01 and 1, the two data words, and an end word. An ACK or an IDLE may come
between any two of them.

The receiver counts as an error every beat that the code had to correct, every beat it could not
correct, every header 00, every control word whose CRC-8 fails, and every frame that ends bad: one
whose end word does not carry its CRC, whose length does not match its SOF, that is cut by another
SOF, or that found the receive FIFO full. A beat counts once, however many of these faults it
shows, and a corrupt beat ends the frame it cuts without a second count. Data and end words outside
a frame are discarded uncounted. Beats that arrive while a reset or flush holds the receive side
clear are discarded uncounted, with any frame under way. Each corrupt beat is passed to the core as a
bad end, since it may have been part of a frame. Protocol errors found in the core (an ACK or NAK outside the
window, an SOF number outside both windows, a RESYNC_ACK while open) cross to the receive domain as
a 4-bit Gray-coded count and are counted too, each once. The count wraps at 16, which is far more
than the errors one receive cycle can bring.
``error_count`` holds the sum, saturating at 255.

Replay protocol
===============

.. include:: link_ctrl_replay.rst

Protocol in the RTL
-------------------

The RTL follows the rules above with these sizes and timers.

==============================  ========================  ===========================================
item                            value                     where
==============================  ========================  ===========================================
sequence number                 8 bits                    ``SEQ_BITS``
window ``W``                    8 frames                  the replay buffer's 8 slots
receive space for a frame       64 words, reserved        ``link_core_rx``, at the SOF
committed frames held           16                        ``link_core_rx``, frame queue
``T_REPLAY``                    1024 core cycles          ``REPLAY_CYCLES``
``T_DRAIN``, ``T_RESYNC``       512 core cycles           ``RESYNC_CYCLES``
==============================  ========================  ===========================================

An SOF is sorted against the expected number when it arrives (take, duplicate, gap or drop), and the
frame's end decides what happens. An SOF outside both windows gets no answer. Its frame is dropped,
and the SOF counts as one protocol error. A good end commits a taken frame and owes an ACK, and a bad end
rolls the write pointer back and owes a NAK. ACK and NAK free slots at once. A replay moves ``send``
back to ``base`` only between frames, because a frame that has begun must be finished for the framer.
The writer never starts filling the slot that the sender is reading, which can only happen when an
ACK has passed the frame on its way out.

Control words do not wait behind data, since the message FIFO has priority in the framer. The round
trip of a control word at a link clock of half the core clock is therefore about 90 core cycles:
7 transmit cycles to pass the message FIFO with three words ahead of it and leave the framer, 4
receive cycles of capture, decoding and deframing, 18 core cycles through the receive FIFO with 15
entries ahead, and 2 core cycles to answer, which is 22 + 20 core cycles each way, plus the flight
time. ``T_DRAIN`` and ``T_RESYNC`` are more than five times that, so they hold while the far end's
core clock is no more than five times slower than ours. ``T_REPLAY`` also covers a maximum-length
frame (66 beats, 132 core cycles) in front of the acknowledgement.

Ports
=====

Widths marked per lane are multiplied by ``LANES``, with lane 0 in the low bits.

==================  ===  ===========  ======  =====================================================================
port                dir  width        domain  meaning
==================  ===  ===========  ======  =====================================================================
``clk_core``        in   1                    core clock
``clk_tx``          in   1                    transmit clock
``clk_rx``          in   1                    receive clock, arrives with ``rx_pos`` and ``rx_neg``
``rst_core_n``      in   1            core    core reset, asserted low, asynchronous assertion
``rst_tx_n``        in   1            tx      transmit reset, the same
``rst_rx_n``        in   1            rx      receive reset, the same
``in_valid``        in   1 per lane   core    a word is offered
``in_ready``        out  1 per lane   core    the lane takes the word offered
``in_data``         in   32 per lane  core    the word
``in_last``         in   1 per lane   core    the word ends a packet
``out_valid``       out  1 per lane   core    a word is delivered
``out_ready``       in   1 per lane   core    the user takes it
``out_data``        out  32 per lane  core    the word
``out_last``        out  1 per lane   core    the word ends a packet
``out_error``       out  1 per lane   core    the first word after a restart, see above
``tx_pos``          out  23 per lane  tx      beat bits 22 to 0, from rising-edge flops
``tx_neg``          out  23 per lane  tx      beat bits 45 to 23, from falling-edge flops
``rx_pos``          in   23 per lane  rx      beat bits 22 to 0, captured on the rising edge
``rx_neg``          in   23 per lane  rx      beat bits 45 to 23, captured on the falling edge
``lane_up``         out  1 per lane   core    the lane is open and its ports may move words
``error_count``     out  8 per lane   rx      received and protocol errors, cleared by the rx reset
``replay_count``    out  8 per lane   core    NAKs inside the window and replay timeouts, cleared by the core reset
``scan_in``         in   16                   scan inputs, read by no logic until stitching
``scan_out``        out  16                   scan outputs, tied low until stitching
``scan_en``         in   1                    scan enable, read by no logic until stitching
``test_mode``       in   1                    makes each reset pin drive its domain's reset directly
==================  ===  ===========  ======  =====================================================================

Both counters saturate at 255 and change slowly, so a user in another domain may sample one without a
synchronizer if it reads it twice and takes two equal values.

Clocks
======

The three clocks are asynchronous to each other. The transmit and receive clocks have the same
nominal rate, since the far end's transmit clock becomes this end's receive clock, and they run at
half the core clock's rate. At that ratio the single port of the receive buffer can write every word
the link brings and read as many for the user, and the receive FIFO never fills.

=========  =============================  ==============================
clock      period                         set by
=========  =============================  ==============================
clk_core   near the stock flow's limit    the flow's trial
clk_tx     twice the core period          the core period
clk_rx     twice the core period          the core period
=========  =============================  ==============================

The flow's trial fills in the periods, in ``design.json`` and in the constraints. In shift mode all
three clocks run at 10 ns, in phase at their ports.

The transmit and receive domains each have falling-edge flops: ``tx_neg`` is launched from them, and
``rx_neg`` is captured by them. The paths between them and the rising-edge flops of their domain get
half a cycle.

Resets
======

Each reset pin is asserted asynchronously and released through a two-flop reset synchronizer
(``link_reset_sync``). Its flops have an asynchronous clear, which no ASAP7 scan flop has, so they stay
off the scan chains. Its output resets the flops behind it synchronously. In test mode the pin drives
the reset directly, so that scan test controls it.

A pin is synchronized into its own domain and into every domain that shares a FIFO with it, so seven
synchronizers serve the block.

================  ===================================  ===========================================
pin               synchronized into                    instances
================  ===================================  ===========================================
``rst_core_n``    core, transmit, receive              ``u_core_reset_sync``, ``u_core_reset_tx_sync``,
                                                       ``u_core_reset_rx_sync``
``rst_tx_n``      transmit, core                       ``u_tx_reset_sync``, ``u_tx_reset_core_sync``
``rst_rx_n``      receive, core                        ``u_rx_reset_sync``, ``u_rx_reset_core_sync``
================  ===================================  ===========================================

Both sides of each FIFO are therefore held from the moment either of its domains' resets asserts.
Every lane also has a flush sequencer in the core domain (``link_flush_leader``) and a follower in each
of the other two domains (``link_flush_follower``), which make both sides of each FIFO start again from
empty pointers whichever domain was reset.

1. A reset of any domain puts that domain's lane logic into reset at once, and holds the FIFO sides of
   the domains that share a FIFO with it clear. A follower whose own domain was reset keeps its side
   clear after the reset ends, and raises a request to the leader.
2. The leader, on a reset or a request, holds the core side of the lane clear and raises ``flush``.
   Each follower clears its side while it sees ``flush``, and then reports done.
3. When both followers report done and no reset is asserted, the leader drops ``flush``. The followers
   release their sides and stop reporting done, and only then does the leader release the core side.
4. The lane is then in DRAIN, and the restart handshake renumbers both ends before ``lane_up`` rises.

A RESYNC that arrives while the lane is open uses the same flush, but the lane comes out of it open and
owes a RESYNC_ACK, as the restart rules require.

Every level that crosses between domains comes from a flop and passes a two-stage synchronizer. Each
side stays clear for at least two of its own cycles while the other side is already clear, so the
pointer synchronizers hold zeros before either side runs again.

So a reset of one domain alone clears every FIFO of every lane on both sides, discards the replay and
receive buffers, and closes the lanes until their restart handshakes are done. ``in_ready``,
``out_valid`` and ``lane_up`` fall as soon as any reset pin asserts, because its assertion reaches the
core domain through a synchronizer's asynchronous clear, and they stay low until the handshake is over.
The core cycle after a pin is released still finds them low, since release takes two more cycles and
the handshake much longer. The error and replay counters are cleared only by the reset of their own
domain.

Memories
========

Each lane has three ``fakeram7_256x32`` macros, all on the core clock, twelve in the full-size block.

=======================================================  ======  =====================================
instance                                                 words   use
=======================================================  ======  =====================================
``u_lane[i].u_core_tx.u_replay_ram.g_bank[0].u_ram``     256     replay buffer, low word of each row
``u_lane[i].u_core_tx.u_replay_ram.g_bank[1].u_ram``     256     replay buffer, high word of each row
``u_lane[i].u_core_rx.u_receive_ram.g_bank[0].u_ram``    256     receive buffer
=======================================================  ======  =====================================

The kit's behavioural model ORs every write into the old word, so the testbench builds a copy under
``build/`` that writes plainly. The model's read data is unknown after a cycle without ``ce_in``, so
every read is taken in the cycle right after it was issued.

Sizes
=====

The counts below come from the stock ORFS synthesis with this block's flow settings (clock gates
inferred as ``ICGx1``, the DFFHQx4 and DFFLQx4 cells and the x2 and x3 flops set dont-use), run as
``make -C $FLOW_HOME DESIGN_CONFIG=tests/cases/link_ctrl/flow/config.mk synth`` with ``LINK_LANES``
set to 1 and 4.

==================================  ==========  ==========
figure                              LANES=1     LANES=4
==================================  ==========  ==========
cells, SRAMs and clock gates in     9,853       38,215
flops                               2,274       9,054
rising-edge flops (DFFHQNx1)        2,214       8,856
falling-edge flops (DFFLQNx1)       46          184
reset synchronizer flops            14          14
clock gates (ICGx1)                 72          288
SRAMs                               3           12
standard-cell area                  1,473 um2   5,732 um2
SRAM area                           1,032 um2   4,128 um2
==================================  ==========  ==========

The reset synchronizer flops are ``DFFASRHQNx1`` (asynchronous set and clear). The plan asked for about
45,000 cells and 9,000 flops at four lanes. The flops meet it. The cells fall 15% short, mostly because
the inferred clock gates replace the hold multiplexers of every register with an enable, which is most
of the FIFO storage. We did not add logic to close the gap. A three-error BCH code would have added an estimated
1,200 cells a lane, but Yosys's ABC speed script did not finish mapping a single such decoder within four
minutes, so the two-error code stayed.

The split by domain and clock edge comes from a separate Yosys mapping of the same RTL without clock
gates, which does not change the flops.

==========  =============  =============  ============  =============  ============
domain      rising, 1      falling, 1     rising, 4     falling, 4     reset sync
==========  =============  =============  ============  =============  ============
core        1,361          0              5,444         0              6
transmit    114            23             456           92             4
receive     739            23             2,956         92             4
==========  =============  =============  ============  =============  ============

The columns give the lane count. The transmit domain is small (the framer, the encoder and the read
side of two FIFOs), and the core domain holds three fifths of the flops, so chains of one domain each
cannot be balanced. The receive domain holds the storage of the receive FIFO and the decoder. The
flow derives the core size from these counts and the macros' footprints with their halos.

Almost half of the flops are the storage of the two 16-entry FIFOs of each lane, and the largest
combinational blocks are the BCH code (about 1,100 cells a lane with its encoder), the FIFOs' read multiplexers and
the two CRC-32 engines.

Revisions
=========

The block has two revisions, which are parameter sets of the same RTL (``tests/cases/link_ctrl/flow/revisions.mk``).
Revision A is the first, with every parameter at its default. Revision B serves a package whose serial
pins lie farther from the lanes, and a host whose receive port takes a word in every cycle but a rare
few. The longer package traces leave no room in the board budget for logic between a pin and its
register, so each half of the transmit beat leaves from a register on its own edge, and each half of
the received beat first lands in one. The output queue of the core receive side then needs only two
entries, because the host stalls so seldom that two cover the SRAM read in flight.

=====================  =========  ==========  =============================================================
parameter              A          B           effect in B, per lane
=====================  =========  ==========  =============================================================
``TX_OUTPUT_STAGE``    0          1           23 rising and 23 falling transmit flops added; the beat
                                              leaves one transmit cycle later
``RX_INPUT_STAGE``     0          1           23 rising and 23 falling receive flops added; the beat is
                                              decoded one receive cycle later
``OUTPUT_LOG2``        2          1           output queue of two entries instead of four: 66 core flops
                                              and a bit of each queue pointer removed
=====================  =========  ==========  =============================================================

The extra cycles on the link are far inside the replay timer, and the output queue still issues a
read whenever an entry is free, so every bench run passes at revision B as at revision A, at one and
four lanes (``make -f tests/cases/link_ctrl/tb/Makefile run LINK_REVISION=B LANES=4``). The bench
takes the same three parameters. Revision B keeps revision A's floorplan, SRAM places and pin places,
since all of them come from the flow settings and not from the netlist. The flop counts of both
revisions at full size are in the drop's start record (``runs/link_ctrl/drop_start.md``).

Drop targets
------------

The drop from revision A to revision B is judged against every bar of the first release, measured
against its own stock baseline and two noise reruns from revision B's start, and against these change
targets. They were fixed after revision B's start was frozen and before the tool ran on it.

==========================================  ================  ==============================================
change figure                               target            derivation
==========================================  ================  ==============================================
balance moves of pass 1                     the minimum       the sum of the chains' excess survivors
every other move, every broken hop          one reason each   the reasons of the tool's specification
flops classified onto the chains            each on exactly   the shift checker's count check
                                            one chain
previous hops between survivors kept,       at least 35%      below
after pass 1
of those, kept by pass 2                    at least 22.8%    below
previous hops between survivors kept,       at least 8.0%     35% of 22.8%
after pass 2
==========================================  ================  ==============================================

Revision B holds 8,844 chainable flops (9,132 scan flops less the 288 synchronizer stages), so the
balance bound is max(floor(1.01 x 8,844 / 16), ceil(8,844 / 16)) = 558. Revision A's chains hold 547
flops and lose flops in the drop, so no chain's survivors can exceed the bound and the minimum
is zero balance moves. The bound leaves room for about 450 added flops against 368.

At the default change cost of 0.6 um, the derivation of the planner specification (Change cost of
the link controller) expects a kept order to hold 41.1% of the 8,242 previous hops between two
flops that revision B still has. Each of the 368 added flops can break one more (4.5%), which leaves
36.6%, so the target after pass 1 is 35%. Pass 2 has a reason to break a kept hop only where the
move gains more than the change cost, and a fresh pass 2 on revision A kept 22.8% of its pass 1's
hops, so pass 2 with the change cost must keep at least that share of the kept hops it gets. The
tool without the previous chains on the same start shows what a restitch keeps by chance, and has
no target.

Dont-touch flops
================

The two stages of every synchronizer (module ``link_sync``, registers ``stage1`` and ``stage2``) and
the two flops of every reset synchronizer (``link_reset_sync``, register ``release_stage``) carry the
attribute ``dont_touch``. Synthesis and repair must keep each of them a single flop, with nothing but
wire between the first and second stage, so that the settling time of the first stage is not spent in
logic or buffers, and so that crossing checks and the stitcher recognise them. The stitcher leaves
them off the chains. Yosys keeps the attribute on only some of the nets, so the flow finds the flops
by name. After synthesis they are the instances whose names end in ``stage1[n]``, ``stage2[n]`` or
``release_stage[n]`` followed by Yosys's flop suffix, for example
``u_lane[0].u_data_fifo.u_read_pointer_sync.stage1[0]$_DFF_P_``.

=================================================================  =====  ======================================
instances, per lane                                                flops  crossing
=================================================================  =====  ======================================
``u_data_fifo.u_write_pointer_sync``, ``u_read_pointer_sync``       20    data FIFO pointers, 5 bits, both ways
``u_message_fifo.u_write_pointer_sync``, ``u_read_pointer_sync``    12    message FIFO pointers, 3 bits
``u_receive_fifo.u_write_pointer_sync``, ``u_read_pointer_sync``    20    receive FIFO pointers, 5 bits
``u_flush_leader.u_status_sync``                                     8    requests and done levels to the core
``u_tx_flush.u_flush_sync``, ``u_rx_flush.u_flush_sync``             4    flush level to tx and rx
``u_rx.u_protocol_error_sync``                                       8    protocol error count, 4 bits
=================================================================  =====  ======================================

That is 72 synchronizer flops a lane, plus the 14 flops of the block's seven reset synchronizers.

Verification
============

The testbench (``tests/cases/link_ctrl/tb/link_ctrl_tb.sv``) loops each lane's transmit pins back to
its receive pins through a channel model. The channel sees each beat whole and sends it on one
transmit cycle later, which lets it corrupt bits, drop whole frames, drop control words, and stand in
for a far end that restarts (it goes silent, sends a RESYNC of its own and swallows the answer).
``clk_rx`` is ``clk_tx`` a quarter period later, and the core clock drifts by up to 0.5% against them.
Each lane's source offers packets of random length with random stalls, and the sink takes them with
random stalls.

The reference is the stream of words each lane's source gave. Every delivered word must be the next
one of that stream, with ``out_last`` where the source had ``in_last``. When ``lane_up`` falls, the
words not yet delivered are dropped from the reference, and the first word after the restart must
carry ``out_error`` unless the core reset caused it. These checks run in every cycle of every run.

* No port is open (``in_ready`` or ``out_valid``) while ``lane_up`` is low.
* ``lane_up`` rises only after a RESYNC_ACK reached the lane, except after a far-end restart.
* RESYNC leaves no sooner than ``T_RESYNC`` after the last one, and ``T_DRAIN`` after a reset.
* No RESYNC reaches a lane that still owes the answer to the last one.
* The first frame after a restart is numbered 0.
* No control word has bits set in fields that its kind does not have.
* No ACK acknowledges more than 16 frames or 256 words beyond what the user has taken and the output
  queue holds.
* A watchdog fails the run when no lane delivers a word or restarts in 20,000 core cycles.

The runs, listed in ``design.json`` but for ``error_pairs``, which ``make link-bench`` runs beside
them on revisions A and B (sign-off's bench check takes at most 12 runs):

===============  ================================================================================
run              what it does and checks in addition
===============  ================================================================================
basic            clean link, no error counted and no replay
correctable      one or two bits flipped in 10% of beats, errors counted and no replay
errors           up to six bits flipped in 0.4% of beats, 3% of frames and 3% of ACK and NAK
                 dropped, errors counted and replays
full             the sink stops for 4,000 cycles, so frames find no room and are replayed
gap              model case 1: a corrupt frame, one numbered 255, and frames 100 to 106 dropped
                 with 107 arriving, each answered by exactly one NAK and replayed within 400
                 core cycles of it
lost_ack         model case 3: the ACK of a single frame is lost and the duplicate must be answered,
                 then words that break the protocol (an ACK outside the window, a RESYNC_ACK while
                 open, a frame numbered outside both windows, a duplicate that runs past its
                 length) must each be counted once, then every ACK and NAK is lost for 3,072
                 cycles
resync           model cases 4 and 5: the first RESYNC_ACK is lost, a transmit reset, a receive
                 reset, and a core reset while a RESYNC is on the link
far_restart      model cases 6 and 7: a far-end RESYNC while open, which must be answered, and a
                 far end that goes silent after a frame and restarts, with every frame that passed
                 delivered first
overrun          the link at 1.25 times the core clock, with copies of the last frame filling the
                 idle beats of 192 in every 256, so the receive FIFO fills and entries are lost
reset_core       model case 6: two core resets in mid-traffic, the second in test mode
reset_tx         the same with the transmit reset
reset_rx         the same with the receive reset
error_pairs      one lane open with no traffic, the core at 1.964 ns and the link about 2% slower
                 than half of it (``clk_tx`` 3.997 ns, ``clk_rx`` 4.009 ns with a phase of its
                 own), and 400 times an ACK numbered 200 and one numbered 201 on the next beat,
                 both outside the window, with 0 to 20 core cycles and 0 to 2 IDLE beats between
                 pairs: ``error_count`` must rise by exactly 2 for every pair; a second run at
                 1.8, 3.69 and 3.672 ns with another phase and seed
===============  ================================================================================

In ``error_pairs`` the channel's beats cross to ``clk_rx`` through an elastic buffer that drops or
repeats only IDLE beats, and the run clears ``error_count`` with a receive reset before it saturates.
Model case 2 (receive buffer full) is the run ``full`` together with the acknowledgement check. In each
reset the ports are asked in every cycle, and the first core cycle after the pin is released must
find every lane closed. The reset runs also count an access in the first cycle in which each lane is
up again.

``make -C tests/cases/link_ctrl/tb run LANES=1 RUNS=...`` builds the bench with Verilator under
``build/link_ctrl_tb/`` and runs it (``RUNS`` takes the plusargs of each run, separated by spaces,
with commas between the plusargs of one run). ``make -C tests/cases/link_ctrl/tb lint`` runs
``verilator --lint-only -Wall`` with the waivers in ``tb/lint.vlt``, ``make -C
tests/cases/link_ctrl/tb elaborate`` reads the RTL with Yosys's slang frontend as the flow does, and
``make -C tests/cases/link_ctrl/tb fec`` runs the unit testbench of the BCH decoder
(``tb/link_fec_tb.sv``). It feeds every pattern of up to two errors on four random messages and 2,000
random patterns of three, and fails unless the first are corrected and none of the second comes out
as sent.

These were run on the RTL of this document.

==========================================  =========================================================
run                                         result
==========================================  =========================================================
all 14 runs, one lane, revisions A and B    pass
all 14 runs, four lanes                     pass
error_pairs on the RTL before the Gray      fails: 14 and 20 of 400 pairs counted 0 (revision A),
count of protocol errors                    20 and 14 (revision B), 10 a lane at four lanes
BCH decoder unit bench                      pass, 6,329 patterns; it failed on two planted decoder
                                            faults, which were then removed
lint, one and four lanes                    no warning outside the waivers
slang elaboration, one and four lanes       pass
signoff bench                               pass, 17 of 17 items, 35 s for the 12 runs
signoff design                              fails on one item: the bench sets the revision
                                            parameters of ``link_ctrl``
signoff coverage                            lines 99.7% (365 of 366), branches 99.5% (217 of 218)
signoff mutants and gatesim                 cannot build the bench, which sets parameters that the
                                            mutated RTL and the netlists do not have
==========================================  =========================================================

The line and branch not covered are the leader's return from RELEASE to FLUSH when a new reset arrives in the
few cycles of RELEASE. The mutant and gate-level runs last passed before the bench took revision B's
parameters. Of the seven mutants that survived then, three are in the owed-answer logic of
``link_core_control`` (setting and clearing the owed RESYNC_ACK, and ``control_sent`` while a RESYNC_ACK
is sent), one is that unreached RELEASE branch, two let the deframer or a full receive FIFO pass
entries that the core or the CRC then rejects, and one lets ``link_core_rx`` write stray data words
that no committed frame covers. Gate-level runs of the final netlist need the routed database and
were not run.

Limitations
-----------

* The far end is the lane itself, or the channel standing in for a restart. No second,
  independently written implementation of the protocol talks to the block, so a mistake shared by
  both directions of the lane would not be seen.
* Entries lost in the receive FIFO are reached only by ``overrun``, which fills idle beats with copies,
  since in loopback the sender's own rate limits what arrives. A probe used while writing the run
  counted 138 lost entries in one lane.
* A reset that arrives during the leader's RELEASE state is not reached.
* Flips of SRAM bits, and the kit's OR-writing SRAM model, are outside the runs.

Clocks and constraints
======================

The flow reads ``constraints/link_ctrl.sdc`` in functional mode, and signoff reads
``constraints/link_ctrl_shift.sdc`` as well for shift mode. Both are in ps and fF.

Clock periods
-------------

The core period is set just above the stock flow's limit. We found the limit with one trial at
full size: synthesis, floorplan and placement with a relaxed core clock of 2.5 ns (5 ns on the link
clocks), then the worst setup slack at placement, slow corner, with the 5% derate. The worst path
runs from a receive FIFO read pointer through the replay bookkeeping to ``replay_timer``:

===================================  ===========
item                                 ps
===================================  ===========
data arrival                         1802.3
library setup                        43.0
clock uncertainty (setup)            25.0
limit                                1870.3
core period                          1900
===================================  ===========

So the core clock runs at 1.9 ns, 30 ps (1.6%) above the limit, and ``clk_tx`` and ``clk_rx``
at twice that, 3.8 ns. The trial had ideal clocks, and the flow's own repair after the clock tree
works against the tree's skew, so the margin is meant to be small.

Every clock gets 25 ps of setup and 10 ps of hold uncertainty. Cells and nets are derated by 5%
early and late, and the SRAM's delays by 10%, since its library has a single typical view that the
flow reads for both corners. Inputs are driven by ``BUFx4`` and outputs see 4 fF.

Port budgets
------------

Each budget counts from the mean clock arrival at the registers (``at_mean_arrival``), so after the
clock tree it follows the tree.

====================================================  ========  ===========  ========  ========
ports                                                 clock     edge         max       min
====================================================  ========  ===========  ========  ========
``in_*``, ``out_*``, ``lane_up``, ``replay_count``    clk_core  rising       760 ps    0
``scan_in``, ``scan_out``                             clk_core  rising       760 ps    0
``tx_pos``                                            clk_tx    falling      760 ps    0
``tx_neg``                                            clk_tx    rising       760 ps    0
``rx_pos``                                            clk_rx    falling      760 ps    190 ps
``rx_neg``                                            clk_rx    rising       760 ps    190 ps
``error_count``                                       clk_rx    rising       1520 ps   0
====================================================  ========  ===========  ========  ========

The pad's DDR mux takes ``tx_pos`` at the falling edge after its launch and ``tx_neg`` at the next
rising edge, so each half of the beat has half a transmit period. The receive data is
centre-aligned: ``rx_pos`` changes at the falling edge before the rising edge that captures it, and
``rx_neg`` the other way round.

Exceptions
----------

=============================================  ===========================  ============================
paths                                          functional mode              reason
=============================================  ===========================  ============================
between any two of the three clocks            max delay, no hold           Gray pointers and
                                                                            synchronized levels
``rst_core_n``, ``rst_tx_n``, ``rst_rx_n``     max delay of the domain's    asynchronous assertion,
                                               period, no hold              synchronized release
``scan_en``, ``test_mode``                     max delay 1.9 ns, no hold    held at 0 in operation
to SI pins and lockup-latch D pins             max delay 3.8 ns             SI is selected only in shift
=============================================  ===========================  ============================

Every crossing is bounded with ``set_max_delay -ignore_clock_latency`` at the smaller of the two
periods (1.9 ns), so the skew between the bits of a Gray pointer stays under one core cycle, and has
``set_false_path -hold``. There are no clock groups and no full false paths.

``scan_en`` and ``test_mode`` are not held by case analysis in the functional SDC. The scan hops are
then timed for hold in the flow, which repairs shift hold along with everything else. Their setup at
the functional period is never exercised: an SI pin is selected only while ``scan_en`` is 1, and
then every clock runs at the 10 ns shift period. The shift mode checks it at 10 ns. In the
functional SDC each hop is held only to a bound on its data path, the longest crossing bound
(3.8 ns), which a hop of a few hundred ps meets with room to spare, so repair never works on it. A
bound rather than a setup-only false path keeps the hops that join two domains bounded like every
other crossing. The same holds for the D pin of a lockup latch, which sits only on a scan path.

Shift mode
----------

In shift mode all three clocks run at 10 ns, in phase at their ports, with ``test_mode`` and
``scan_en`` at 1 by case analysis. ``SDFHx1`` and ``SDFLx1`` keep their hold check on D while SE is
1, and with the clocks in phase every functional crossing would then be timed for hold. So the
crossing bounds are written from each clock to the D pins of the other domains' flops, not between
clocks. Scan hops end on SI, so a hop from one domain to another stays timed for setup and hold.
The port budgets are the functional ones. The reset pins reach flops directly in test mode and keep
their bound without a hold check.

Core size
---------

The core was set from the synthesized size and the macro footprints, before the Gray count of
protocol errors added 12 flops a lane. Synthesis then gave 38,656 cells with 8,992 plain flops, 14
asynchronous-reset flops and 288 clock gates, 5,768 um2 of standard cells. The scan swap makes every plain flop 0.073 um2 larger and adds a tie cell for each SI, and
placement adds taps and buffers, so the placed trial held 6,939 um2 of cells (1.20 times the
synthesized area). At 65% of the rows that needs 10,676 um2 of rows.

The twelve SRAMs stand in six columns of two along the north edge, each column with a 13 um
channel on its west side for its pins. The rows are cut 2 um around each macro, so a column takes
(8.36 + 2 x 2) x (2 x 42 + 2) = 1,063 um2 of rows, 6,378 um2 for the six. The core then needs
10,676 + 6,378 = 17,054 um2, and we use 130 um square (16,900 um2). The placed start has
10,572 um2 of rows and 6,910 um2 of cells on them, 65.4%.

Back end
--------

The flow repairs timing after the clock tree (``flow/post_cts.tcl``) and again at global routing,
hold to a 10 ps margin (``HOLD_SLACK_MARGIN``). The first version of the back end repaired setup
only at endpoints below zero, so the final setup slack depended on whether an endpoint happened to
fail after the tree. In the stock baseline nine did, at down to -38.3 ps, because a stock scan hop
loaded the QN of ``u_lane[0].u_receive_fifo.read_binary[1]`` with 25.7 fF against 13.2 fF in the
tool's tenth run. The repair upsized four cells there, ``_39290_`` among them, and that also sped up
the clock-gate enable paths next to them. In the tenth run no endpoint failed and nothing was sized.

The second version repairs every endpoint below a setup margin of 150 ps in the tree's view
(``LINK_SETUP_MARGIN`` in ``flow/link_ctrl.mk``, passed as ``SETUP_SLACK_MARGIN`` to the tree,
routing and final stages only, so the start is not rebuilt). The margin has to take in every
endpoint that can end up worst at sign-off, in every branch:

=====================================================================  ========
item                                                                   ps
=====================================================================  ========
run 10, enable of ``_65500_``, tree's view after the tree's repair     +120.5
run 10, same endpoint at SS sign-off (worst of the block)              +81.2
taken by routing, later hold buffers and extracted wires               39.3
baseline, worst at SS sign-off                                         +106.8
baseline's worst plus what routing took                                146.1
margin (7.9% of the 1,900 ps core period)                              150
=====================================================================  ========

In the tree's view of run 10, 24 endpoints lie below 150 ps, so the repair stays small.

Hold into the SRAMs was the other place where the flow's view and sign-off's parted. The last hold
repair runs at global routing, with that router's parasitics, and sign-off extracts the detailed
routes. On the two worst SRAM inputs of run 10 at FF the two views gave:

================================================  ===========  ===========
SRAM input (lane 1)                               global route  extracted
================================================  ===========  ===========
``g_bank[0]`` ``addr_in[4]``, hold slack          +17.8 ps      +0.5 ps
``g_bank[1]`` ``wd_in[7]``, hold slack            +13.2 ps      +3.1 ps
================================================  ===========  ===========

Most of the loss is on the data side, where the global router's estimate puts more delay on the
long nets into the macro pins than extraction finds, and a few ps come from the clock arriving
later at the SRAM than at the launching flop. The flow therefore repairs hold at the SRAM clock pins
to a 30 ps uncertainty (the clocks' 10 ps plus 20 ps, more than the 17.3 ps lost), set by
``flow/macro_hold.tcl`` before the repair after the tree. ``write_sdc`` carries it into the
global-routing stage. Sign-off reads the committed constraints, which do not have it.
